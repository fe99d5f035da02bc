.. ==========================================================================
.. g1_grade_900.rst : the 900 MHz grade of release 1.1
.. ==========================================================================

====================================
G1 to G3: the 900 MHz grade
====================================

The 900 MHz grade is release 1.1's function at ``clk_core`` 1.111 ns and
``clk_cfg`` 2.222 ns, on 1.1's outline, pins and bumps (section 10 of the
plan). It builds in ``build/grade_900`` with the grade's constraints and a
technology variant that admits SLVT. Both levels closed at the first full
run. The runs after it mended what the checks found: a lane outline that
followed the netlist, a synthesis stamp that missed the grade's lane
constraints, one router marker at the top, and a stage margin.

.. image:: images/grade_900_fitzroy_final.png

The picture shows the grade's routed top. Its floorplan, macro places,
pins and power grid are those of release 1.1.

1 Runs
======

G1 ran ``make final-lane-900 final-fitzroy-900`` on ``6bf2202`` and the
grade's own checks and the lane's whole sign-off run on its build. The
first lane of G1 was 138.402 um wide, because the floorplan sized it from
the grade's netlist, which has 0.2% more cell area. ``6bf2202`` takes the
grade's outline from its settings, release 1.1's 138.186 x 79.92 um, and
G1's figures are those of the rebuilt lane. The stage margin check then
missed at the lane by 4.8 ps, and ``1978e3e`` set the grade's tree margin
(section 3).

G2 rebuilt the grade on ``f05b721``. The synthesis stamp had named the
800 MHz lane constraints, so G1's lane kept a netlist synthesized with the
first lane split (611 ps to the top on every port), while its layout
stages read the split of section 10.8. G2's lane netlist is synthesized
from the constraints that its layout reads. G2's lane passed its whole
sign-off run with ``--record``. The top's run failed its routing check on
one router marker and was stopped after it.

G3 rebuilt the grade on ``0dd90e5``, with the ECO stage clearing the
marker, and ran the top's whole sign-off run with ``--record`` and the
grade's own checks. The lane's database of G3 is G2's, byte for byte.

The flow's figures of each run are listed below, setup at SS and hold at
FF on the extracted final database.

====  ==========  =======  ==========  ==========  ===================
Run   Commit      Level    Setup       Hold (FF)   Router markers
====  ==========  =======  ==========  ==========  ===================
G1    ``6bf2202``  lane     +46.9 ps    +12.0 ps    0
G1    ``6bf2202``  top      +27.0 ps    +12.3 ps    0
G2    ``f05b721``  lane     +45.1 ps    +5.5 ps     0
G2    ``f05b721``  top      +51.0 ps    +12.4 ps    1
G3    ``0dd90e5``  top      +51.0 ps    +12.4 ps    0
====  ==========  =======  ==========  ==========  ===================

2 Worst paths
=============

The setup path classes of section 10.1 were timed again at SS on G3's
final databases with their own parasitics, by the same scripts. No
endpoint is below 0 ps at either level. The classes with the least slack
are listed below, against their 800 MHz figures at 1.25 ns.

===============================  =========  =========  ======  ============  =====
Lane class                       800 MHz    900 MHz    Stages  Cells (ps)    SLVT
===============================  =========  =========  ======  ============  =====
lane input ports                 +122.7     +42.3      8       283.0         3
requantizer                      +135.3     +55.2      20      973.7         4
decode table address             +108.2     +56.8      24      923.2         10
lane output ports                +199.2     +60.6      2       204.9         2
decoder                          +137.2     +89.2      25      925.0         9
interval counters                +108.7     +91.4      22      944.1         2
===============================  =========  =========  ======  ============  =====

===============================  =========  =========  ======  ============  =====
Top class                        800 MHz    900 MHz    Stages  Cells (ps)    SLVT
===============================  =========  =========  ======  ============  =====
``clk_cfg`` into ``clk_core``    +94.4      +51.0      24      963.0         1
``coef_out_tready``              +114.7     +53.4      11      348.1         4
job control                      +113.6     +77.2      26      908.8         20
compressed input ports           +97.5      +83.3      15      467.1         5
coefficient input ports          +143.8     +100.7     4       143.4         3
tile reader                      +221.8     +112.6     18      905.1         1
===============================  =========  =========  ======  ============  =====

The lane's worst path runs from ``in_valid`` into ``input_entry[1][13]``:
the port buffer, three SLVT gates and an LVT OAI22, then three RVT hold
buffers (123.4 ps), which the input's minimum delay of 0 ps needs. The
interval counters' worst path went from 33 stages at 800 MHz to 22, since
synthesis built the subtraction for 1.111 ns.

The top's worst path runs from ``u_regs.image_width[0]`` (``clk_cfg``)
into ``u_hub.u_reader.u_divider.remainder[2]``: a ripple of 13 full adders
(11 LVT, 2 RVT), with five hold buffers (163.4 ps), one SLVT cell in all.
The compressed input ports now use 537.7 ps of their 621 ps inside the
block, against 662.5 ps at 800 MHz: four hold buffers take 145.3 ps
against seven and 229.2 ps. The worst ``coef_out_tready`` path ends at the
output FIFO's tail count, not at the reader's credits.

3 Changes
=========

Each change, its cause and what it gained are listed below.

=================================  ===============================================  ===============================================
Change                             Cause                                            Gain
=================================  ===============================================  ===============================================
SLVT offered to synthesis and      the 11 lane and 35 top endpoints that fail       every endpoint met at G1, SLVT at 2.0% and 3.4%
repair (technology variant)        at 1.111 ns unchanged (section 10.1)
lane split by port group           the top used up to 770 ps of a lane path and     the lane's ports close at +42.3 ps
(690, 810, 780 ps)                 the lane 337 ps, more than 1,071 ps together
outline from the grade's settings  the first G1 lane grew to 138.402 um             die_area_um2 11,043.8, as release 1.1
tree margin 0 ps at the grade      lane gap -34.8 ps with -20 ps (G1)               gaps -8.1 ps (lane) and -16.0 ps (top), G3
synthesis stamp names the grade's  G1's lane netlist came from the first split      netlist and layout read one set of constraints
constraints
ECO stage routes marked nets       one V5 cut-spacing marker on the lowest M6       0 markers, slack unchanged
again round the marker             track of the south edge (G2)
SLVT share check skips fill        the top's 535,000 fillers diluted its share      lane 2.0% (643 of 31,983 cells)
                                   to 1.9%
=================================  ===============================================  ===============================================

The SLVT share check, with its bar cut to 1% on a copy, failed on G2's
lane as it should: ``checks failed: slvt_share``.

4 Cells
=======

The cells of each level, without taps, fill and the lanes, are listed
below for release 1.1 and the grade (G3). The hold buffers are the cells
that hold repair added. None of them is SLVT.

=========================  ==============  ==============  ==============  ==============
Figure                     Lane, 1.1       Lane, grade     Top, 1.1        Top, grade
=========================  ==============  ==============  ==============  ==============
synthesized cells          24,128          24,228          42,013          42,170
placed cells               31,755          31,983          64,898          66,220
SLVT                       0               643 (2.0%)      0               2,224 (3.4%)
LVT                        2,194 (6.9%)    2,581 (8.1%)    5,245 (8.1%)    4,155 (6.3%)
hold buffers               5,607           5,510           7,677           9,046
=========================  ==============  ==============  ==============  ==============

5 Power and drop
================

The sign-off command's power of the workload at TT and its static drop are
listed below, for release 1.1 (runs V3 and V5) and the grade (G2 for the
lane, G3 for the top). The top's figures take the four lanes in.

=========================  ==============  ==============  ==============  ==============
Figure                     Lane, 1.1       Lane, grade     Top, 1.1        Top, grade
=========================  ==============  ==============  ==============  ==============
power                      22.88 mW        25.72 mW        151.8 mW        TOP_POWER
internal                   20.82 mW        23.49 mW        26.99 mW        TOP_INTERNAL
switching                  1.28 mW         1.45 mW         3.97 mW         TOP_SWITCHING
leakage                    0.782 mW        0.788 mW        1.304 mW        TOP_LEAKAGE
static drop (limit)        0.88% (1.0%)    0.98% (1.2%)    1.18% (2.0%)    TOP_IR (1.8%)
=========================  ==============  ==============  ==============  ==============

Power rose by 12.4% at the lane against 12.5% for the clock. Leakage
rose by 0.8% at the lane: the macros hold most of it, and the 643 SLVT
cells add about 6 uW.

6 Sign-off
==========

G2's lane run gave SIGNOFF PASS with 28 checks and wrote the grade's lane
rows of ``runs/signoff.csv``. Its main figures::

    setup_slack_ns=0.043648 hold_slack_ns=0.007508 ir_drop_pct=0.981
    power_mw=25.72 lines_percent=99.8 branches_percent=99.3
    mutants_percent=90.0 control_mutants_percent=95.0
    SIGNOFF PASS lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

G2's top run failed its routing check alone before it was stopped::

    FAIL  routing      5 of 6 items passed, 989 s
        fail rules/Lef58CutSpacingTable/V5: 1 in .../fitzroy_900/routing/violations.txt: net31827 at 101.148 0.240 um

TOP_SIGNOFF

7 Own checks
============

The grade's own checks (``make own-checks-900``) on G3's build gave the
results below.

==================================  ======================================================
Check                               Result
==================================  ======================================================
floorplan and scan checks           pass at both levels, SLVT share included
scan shift of every chain           pass, lane and top
four-state reset check              pass
flat timing at 1.111 ns             pass: setup +51.0 ps at SS, hold +11.4 ps at FF
stage margins                       pass: gaps -8.1 ps (lane) and -16.0 ps (top)
parasitic correlation               fail: means -1.2% and -1.0%, 49.1% and 55.7% within 15%
==================================  ======================================================

The correlation misses at the grade as at 800 MHz, for the same cause
(runs/p2_route_layers.rst), and stands in ``signoff/pending`` as
``correlation_900``.

8 Wire values
=============

``make fit-rc-900`` fitted the per-layer values to G3's global routes and
extraction, into the grade's build folder. The released values were kept,
because no layer moved by more than 4.8% (M7's resistance, 1.667e-2 to
1.748e-2 kohm per um), the rest by 3.4% at most, and the placement wire by
0.5%. The spread of the fit's per-net totals on the grade's nets is that of
the released fit on the 800 MHz nets (12.5% and 12.9% for global-route
capacitance at the lane and the top, against 12.0% and 13.4%), so a fit of
its own would not mend the correlation.

9 Released designs
==================

The 800 MHz final DEFs were built from a clean clone of each commit below
and compared by checksum. Every one equals the DEF of release 1.1's build.

==========================  ============  ============  ============
DEF                         ``e8fd5d7``   ``cc3f3ad``   ``68a0724``
==========================  ============  ============  ============
lane                        ``b7c5a00a``  ``b7c5a00a``  ``b7c5a00a``
top, release 1.0            ``a1f7570e``  ``a1f7570e``  ``a1f7570e``
top, release 1.1 (ECO)      ``9210b6e9``  ``9210b6e9``  ``9210b6e9``
==========================  ============  ============  ============

The first eight hex digits of each SHA-256 are given. ``e8fd5d7`` is the
last commit of release 1.1's records, ``cc3f3ad`` the grade's first flow
change, and ``68a0724`` the last commit that changed a flow script before
the release.

10 Not run
==========

Hold at FF by class was not timed again, nor how many of the port paths'
hold buffers could go. The lanes' own cells on top-level paths are hidden
by their timing views. The figures of sections 2 and 4 come from the
flow's timer on the final SPEF, not from the sign-off command's extraction.
