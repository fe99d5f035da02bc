.. ==========================================================================
.. t6_eco_stage.rst : the ECO stage on both levels
.. ==========================================================================

==========================================
T6 to T11: the ECO stage on both levels
==========================================

Each level now has an ECO stage between routing and fill
(``flow/lane/eco.tcl``, ``flow/fitzroy/eco.tcl``). It reads the routed
database with its extraction, counts setup and hold misses at both corners
and slew, capacitance and fanout violations, and repairs what misses the
ECO margins (5 ps setup, 2 ps hold, from the difference between sign-off's
extraction and the flow's in M3). The repair routes and extracts the cells
it changed and takes back a round that made timing worse. The stage then
checks the route, extracts the whole level again and saves its database,
which the fill stage reads. Its report, ``eco/eco.rpt``, gives the figures
before and after and lists every instance added, resized or removed.

1 Runs
======

The stage ran in every layout of this record. The table below gives its
figures, setup at SS before the stage and hold at FF before and after it,
with the violations of the limits that it found. The held runs are the P2 trials, whose
detailed routing without timing left hold misses for the stage to repair.

=======  =====  =========  ===========  ==========  ===========  =====  =======  =======
Run      Level  Setup      Hold before  Hold after  Violations   Added  Resized  Markers
=======  =====  =========  ===========  ==========  ===========  =====  =======  =======
T6       lane   +84.8 ps   +10.9 ps     +10.9 ps    none         0      0        0
T6       top    +77.7 ps   +11.5 ps     +11.5 ps    none         0      0        0
P2 held  lane   +86.9 ps   -0.8 ps      +11.1 ps    1 hold end   145    44       0
P2 held  top    +92.2 ps   -4.8 ps      +11.3 ps    2 hold ends  1,382  138      0
T7       top    +101.8 ps  +11.8 ps     +12.7 ps    1 slew       58     9        0
T8       lane   +84.0 ps   +7.5 ps      +7.5 ps     none         0      0        0
T8       top    +102.2 ps  +8.7 ps      +8.7 ps     none         0      0        0
T11      lane   +108.2 ps  +7.3 ps      +7.3 ps     none         0      0        0
T11      top    +101.8 ps  +11.8 ps     +12.7 ps    1 slew       58     9        0
=======  =====  =========  ===========  ==========  ===========  =====  =======  =======

In every run setup was unchanged by the stage to 0.1 ps, the route stayed
free of markers and antenna violations, and extraction after the stage
gave the figures above. In T7 and T11 the one slew violation was on a top
net, and the repair's hold round then lifted every end under the 2 ps margin.

The report of the P2 held top begins::

    figure                             before        after
    setup_worst_slack_ps_slow            92.2         92.3
    hold_worst_slack_ps_fast             -4.8         11.3
    hold_endpoints_missed                 2.0          0.0
    slew_violations                       0.0          0.0
    router_violations                       -            0
    instances_added                      1382
    instances_resized                     138

2 Notes
=======

The repair aims at its hold margin across the whole level once it works on
hold, so two missed ends at the top brought 1,382 buffers. In the flow as
committed (T11) the stage leaves the lane as it is and, at the top, mends
one slew violation on a net and then lifts the ends under its hold margin,
with 58 cells added and 9 resized. Its figures and route check stand as the
last word on the routed database before fill.
