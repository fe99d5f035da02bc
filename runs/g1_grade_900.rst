.. ==========================================================================
.. g1_grade_900.rst : the 900 MHz grade of release 1.1
.. ==========================================================================

====================================
G1 to G5 and V7: the 900 MHz grade
====================================

The 900 MHz grade is release 1.1's function at ``clk_core`` 1.111 ns and
``clk_cfg`` 2.222 ns, on 1.1's outline, pins and bumps (section 10 of the
plan). It builds in ``build/grade_900`` with the grade's constraints and a
technology variant that admits SLVT. Both levels closed at the first full
run. The runs after it mended what the checks found: a lane outline that
followed the netlist, a synthesis stamp that missed the grade's lane
constraints, one router marker at the top, a stage margin, pins that
followed the netlist, and a slew on the scan enable that only sign-off
saw. G5 is the grade's release layout.

.. image:: images/grade_900_fitzroy_final.png

The picture shows the grade's routed top (G5). Its floorplan, macro
places, pins and power grid are those of release 1.1.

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
stages read the split of the plan's section 10.8. G2's lane netlist is synthesized
from the constraints that its layout reads. G2's lane passed its whole
sign-off run with ``--record``. The top's run failed its routing check on
one router marker and was stopped after it.

G3 rebuilt the grade on ``0dd90e5``, with the ECO stage clearing the
marker, and ran the top's whole sign-off run with ``--record`` and the
grade's own checks. The lane's database of G3 is G2's, byte for byte. The
hand-off of G3 then found the top's abstract unlike release 1.1's: the pin
placer orders pins by the netlist, and had moved 619 of the lane's 688
pins and 654 of the top's 1,261.

G4 rebuilt the grade on ``5b559c6``, whose floorplans copy every signal
pin from the released floorplans, and ran both levels' whole sign-off runs
with ``--record``. With the pins of release 1.1 the top's worst paths, from
the ``clk_cfg`` job registers into the output assembler and the tile
reader's divider, lost 42 ps against G3, since the registers sit where the
AXI4-Lite pins are. G4's lane passed its whole run and wrote its rows. The
top's run failed its electrical check and was stopped::

    FAIL  electrical   11 of 13 items passed, 380 s
        fail slew/func/SS: 8 pins over; worst load_slew44625/A 0.3577 ns (at most 0.32),
             u_hub.u_crossbar.g_bank[2].u_pin_gate.u_icg/SE 0.3552 ns (at most 0.32)

The eight pins are the loads of one net, the OR of ``scan_en`` and
``test_mode`` that seven clock gates' SE pins read, 170 um long on an
OR2x2. Sign-off judges slew without the case constants, and the flow's
timer gave 377 ps without them but 144 ps with both ports at 0, which is
what every repair saw.

G5 rebuilt the top on ``c6a4a8a``, whose routing stage, for a grade that
names such ports (``switching_ports`` in ``flow/grade_900/fitzroy.tcl``),
repairs slew and load once more on the global routes with the ports free
and a 15% margin. One net got one buffer and one cell was resized, and the
flow's timer found no slew miss without the constants on the final
database. The lane of G5 is G4's, byte for byte. G5's top ran its whole
sign-off run with ``--record``.

The flow's figures of each run are listed below, setup at SS and hold at
FF on the extracted final database.

====  ============  =======  ==========  ==========  ===================
Run   Commit        Level    Setup       Hold (FF)   Router markers
====  ============  =======  ==========  ==========  ===================
G1    ``6bf2202``   lane     +46.9 ps    +12.0 ps    0
G1    ``6bf2202``   top      +27.0 ps    +12.3 ps    0
G2    ``f05b721``   lane     +45.1 ps    +5.5 ps     0
G2    ``f05b721``   top      +51.0 ps    +12.4 ps    1
G3    ``0dd90e5``   top      +51.0 ps    +12.4 ps    0
G4    ``5b559c6``   lane     +45.2 ps    +10.4 ps    0
G4    ``5b559c6``   top      +8.7 ps     +9.5 ps     0
G5    ``c6a4a8a``   top      +8.8 ps     +9.7 ps     0
====  ============  =======  ==========  ==========  ===================

2 Worst paths
=============

The setup path classes of section 10.1 of the plan were timed again at SS
on G4's final databases with their own parasitics, by the same scripts
(G5's top differs from G4's by one buffer and one resized cell). No
endpoint is below 0 ps at either level. The classes with the least slack
are listed below, against their 800 MHz figures at 1.25 ns.

===============================  =========  =========  ======  ============  =====  ===============
Lane class                       800 MHz    900 MHz    Stages  Cells (ps)    SLVT   Hold buffers
===============================  =========  =========  ======  ============  =====  ===============
requantizer                      +135.3     +45.2      24      984.8         8
lane input ports                 +122.7     +47.0      9       280.6         4      3, 121.6 ps
decode table address             +108.2     +54.4      29      910.0         11
symbolizer                       +144.6     +68.6      17      954.8         0
lane output ports                +199.2     +88.7      2       179.0         2
decoder                          +137.2     +107.2     27      926.2         11
interval counters                +108.7     +209.3     22      814.8         17
===============================  =========  =========  ======  ============  =====  ===============

===============================  =========  =========  ======  ============  =====  ===============
Top class                        800 MHz    900 MHz    Stages  Cells (ps)    SLVT   Hold buffers
===============================  =========  =========  ======  ============  =====  ===============
``clk_cfg`` into ``clk_core``    +94.4      +8.7       26      991.6         4      5, 174.7 ps
``coef_out_tready``              +114.7     +45.6      12      317.5         8      2, 61.0 ps
compressed input ports           +97.5      +55.9      17      472.9         9      4, 134.2 ps
coefficient input ports          +143.8     +65.2      7       159.4         7
lane pipeline stages             +293.7     +80.3      18      936.4         0      3, 105.9 ps
output assembler                 +269.2     +84.3      18      937.2         0      5, 181.5 ps
parser                           +139.3     +93.5      26      920.5         19
job control                      +113.6     +104.9     27      901.4         20
===============================  =========  =========  ======  ============  =====  ===============

The lane's worst path is the requantizer's product, from ``c_ratio[10]``
into ``d_product_high[17]`` through 24 stages, eight of them SLVT. The
interval counters and the decode table's address, the worst classes at
800 MHz, were built for 1.111 ns by synthesis and took 17 and 11 SLVT
cells. The lane's inputs keep three RVT hold buffers (121.6 ps), which
their minimum delay of 0 ps needs.

The top's worst path runs from ``u_regs.restart_out[0]`` (``clk_cfg``,
whose tree is delayed at its root to meet ``clk_core``'s mean arrival)
into ``u_assembler.interval_next[15]``: a ripple of 18 full adders, most of
them LVT, an AO332 and five hold buffers (174.7 ps) before the capture
register. The compressed input ports now use 565 ps of their 621 ps
inside the block, against 662.5 ps at 800 MHz: four hold buffers take
134.2 ps against seven and 229.2 ps.

3 Changes
=========

Each change, its cause and what it gained are listed below.

=================================  ===============================================  ===============================================
Change                             Cause                                            Gain
=================================  ===============================================  ===============================================
SLVT offered to synthesis and      the 11 lane and 35 top endpoints that fail       every endpoint met at G1, SLVT at 2.0% and 3.4%
repair (technology variant)        at 1.111 ns unchanged (section 10.1)
lane split by port group           the top used up to 770 ps of a lane path and     the lane's ports close at +47.0 ps (G4)
(690, 810, 780 ps)                 the lane 337 ps, more than 1,071 ps together
outline from the grade's settings  the first G1 lane grew to 138.402 um             die_area_um2 11,043.8, as release 1.1
tree margin 0 ps at the grade      lane gap -34.8 ps with -20 ps (G1)               gaps -8.1 ps (lane) and -16.0 ps (top), G3
synthesis stamp names the grade's  G1's lane netlist came from the first split      netlist and layout read one set of constraints
constraints
ECO stage routes marked nets       one V5 cut-spacing marker on the lowest M6       0 markers, slack unchanged
again round the marker             track of the south edge (G2)
SLVT share check skips fill        the top's 535,000 fillers diluted its share      lane 2.0% (643 of 31,983 cells)
                                   to 1.9%
pins copied from the released      619 lane and 654 top pins moved with the         top abstract equal to release 1.1's; the top's
floorplans                         netlist (G3)                                     setup fell from +51.0 to +8.7 ps (G4)
scan enable's nets repaired        sign-off's slew of 358 ps on the OR of scan_en   flow's slew without the constants met (G5)
with the ports free                and test_mode, 144 ps to the flow (G4)
=================================  ===============================================  ===============================================

The SLVT share check, with its bar cut to 1% on a copy, failed on G2's
lane as it should: ``checks failed: slvt_share``.

4 Cells
=======

The cells of each level, without taps, fill and the lanes, are listed
below for release 1.1 and the grade (G5). The hold buffers are the cells
that hold repair added. None of them is SLVT.

=========================  ==============  ==============  ==============  ==============
Figure                     Lane, 1.1       Lane, grade     Top, 1.1        Top, grade
=========================  ==============  ==============  ==============  ==============
synthesized cells          24,128          24,228          42,013          42,170
placed cells               31,755          31,439          64,898          65,324
SLVT                       0               699 (2.2%)      0               2,194 (3.4%)
LVT                        2,194 (6.9%)    2,375 (7.6%)    5,245 (8.1%)    3,818 (5.8%)
hold buffers               5,607           5,203           7,677           7,973
=========================  ==============  ==============  ==============  ==============

5 Power and drop
================

The sign-off command's power of the workload at TT and its static drop are
listed below, for release 1.1 (runs V3 and V5) and the grade (G4 for the
lane, G5 for the top). The top's figures take the four lanes in.

=========================  ==============  ==============  ==============  ==============
Figure                     Lane, 1.1       Lane, grade     Top, 1.1        Top, grade
=========================  ==============  ==============  ==============  ==============
power                      22.88 mW        25.62 mW        151.8 mW        167.0 mW
internal                   20.82 mW        23.40 mW        26.99 mW        30.73 mW
switching                  1.28 mW         1.43 mW         3.97 mW         4.46 mW
leakage                    0.782 mW        0.789 mW        1.304 mW        1.326 mW
static drop (limit)        0.88% (1.0%)    0.98% (1.2%)    1.18% (2.0%)    1.25% (1.8%)
=========================  ==============  ==============  ==============  ==============

Power rose by 12.0% at the lane and 10.0% at the top, against 12.5% for
the clock: the SRAMs count with the fixed power that the specification
gives them. Leakage rose by 0.9% at the lane and 1.7% at the top, since the
macros hold most of it. The 699 SLVT cells of a lane add about 7 uW, and
the 2,194 of the top about 22 uW. The top's drop is that of V7, with the
lanes counted.

6 Sign-off
==========

G2's lane run gave SIGNOFF PASS with 28 checks (setup +43.6 ps, hold
+7.5 ps), and G3's top run SIGNOFF PASS with 29 checks (setup +53.9 ps,
hold +12.2 ps, IR 1.25%, 167.1 mW), each with ``--record``. The lane's
run with the release bars on G2's build passed as well (29 checks, the
record included). Those layouts had pins of their own, so the figures of
release 1.2 are G4's and G5's.

G2's top run failed its routing check alone before it was stopped::

    FAIL  routing      5 of 6 items passed, 989 s
        fail rules/Lef58CutSpacingTable/V5: 1 in .../fitzroy_900/routing/violations.txt: net31827 at 101.148 0.240 um

G4's lane run gave SIGNOFF PASS with 28 checks and wrote the lane's rows::

    setup_slack_ns=0.048931 hold_slack_ns=0.011806 ir_drop_pct=0.981
    power_mw=25.62 lines_percent=99.8 branches_percent=99.3
    mutants_percent=90.0 control_mutants_percent=95.0
    SIGNOFF PASS lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

G5's top run passed every check but one, and wrote the top's rows::

    setup_slack_ns=0.020208 hold_slack_ns=0.009916 drc_violations=0
    lines_percent=99.9 branches_percent=99.7 mutants_percent=93.3 control_mutants_percent=95.0
    FAIL  levels       0 of 1 items passed, 0 s
        fail lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fitzroy_900 (not signed off): 28 passed; failed: levels; ...

G5 had rebuilt the lane, whose DEF was G4's byte for byte but whose GDS was
merged again, so G4's lane run no longer named it, and the top counted
without the lanes' power (64.5 mW). The lane was run again on G5's GDS and
the top's power and levels checks again with ``--record``::

    SIGNOFF PASS lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  power        4 of 4 items passed, 269 s
        note: each lane counts with the 25.62 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=166.99

Every check of the top has thus passed on G5's layout, in one of the two
runs.

Run V7 ran ``make signoff`` in a clean clone of the release commit
``1f51a1a`` (111 minutes). Its grade layouts equal G4's lane and G5's top
byte for byte, and both grade levels passed in whole runs, the records,
the levels check and the lock included::

    SIGNOFF PASS lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fitzroy_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures (top): setup_slack_ns=0.020208 hold_slack_ns=0.009916 power_mw=166.99 ir_drop_pct=1.248
    make signoff: FAIL: own-checks signoff-900

The two own-check misses are the parasitic correlation at 800 MHz and at
the grade. The lane, the top and the ECO of release 1.1 passed with 29, 30
and 31 checks. With the release bars, on the working build of the release
commit whose layouts equal V7's, both grade levels passed::

    SIGNOFF PASS lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fitzroy_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make ci`` passed in a clean clone of ``423cd67`` in 9 minutes.

The top's three surviving mutants are those of release 1.1
(``lane_infifo.sv:60``, ``lane_frontend.sv:137``, ``top_assembler.sv:287``),
and the lane's four are those of release 1.0 (``lane_symbolizer2.sv:123``,
``lane_infifo.sv:68``, ``mem_256x64.sv:14``, ``lane.sv:412``), listed with
the reasons in ``signoff/pending``.

The review's finding G-3 was tried on the grade's top: a copy of its
constraints with the coefficient streams at 500 ps, given to the early run
that CI makes (``-D func_sdc=...``), failed it::

    FAIL  sdc          19 of 21 items passed, 44 s
        fail input_delay/func: coef_in_tdata[0], ... and 255 more: [0, 0.5] ns as written at SS (min at most 0, max at least 0.6)
    SIGNOFF FAIL fitzroy_900 (not signed off): 3 passed; failed: sdc; ...

``make ci`` with the grade's parts passed in clean clones of ``68a0724``
(14 minutes) and ``5b559c6`` (18 minutes), both beside sign-off runs.

7 Own checks
============

The grade's own checks (``make own-checks-900``) on G5's build gave the
results below.

==================================  ======================================================
Check                               Result
==================================  ======================================================
floorplan and scan checks           pass at both levels; SLVT 2.2% (699 of 31,439 cells)
                                    and 3.4% (2,194 of 65,324)
scan shift of every chain           pass, lane and top
four-state reset check              pass
flat timing at 1.111 ns             pass: setup +8.8 ps at SS, hold +9.7 ps at FF
stage margins                       pass: gaps +4.7 ps (lane) and -14.1 ps (top)
parasitic correlation               fail: means -1.3% and -0.5%, 47.7% and 57.7% within 15%
==================================  ======================================================

The correlation misses at the grade as at 800 MHz, for the same cause
(runs/p2_route_layers.rst), and stands in ``signoff/pending`` as
``correlation_900``. G3's own checks gave the same verdicts, with 49.1%
and 55.7% within 15%.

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

The 800 MHz final DEFs were built at each commit below and compared by
checksum: at ``e8fd5d7`` in the build of release 1.1, at ``cc3f3ad`` in a
clean clone, at ``68a0724`` in that clone brought up to date, and at
``1f51a1a`` in run V7's clean clone. Every one equals the DEF of release
1.1's build.

==========================  ============  ============  ============  ============
DEF                         ``e8fd5d7``   ``cc3f3ad``   ``68a0724``   ``1f51a1a``
==========================  ============  ============  ============  ============
lane                        ``b7c5a00a``  ``b7c5a00a``  ``b7c5a00a``  ``b7c5a00a``
top, release 1.0            ``a1f7570e``  ``a1f7570e``  ``a1f7570e``  ``a1f7570e``
top, release 1.1 (ECO)      ``9210b6e9``  ``9210b6e9``  ``9210b6e9``  ``9210b6e9``
==========================  ============  ============  ============  ============

The first eight hex digits of each SHA-256 are given. ``e8fd5d7`` is the
last commit of release 1.1's records, ``cc3f3ad`` the grade's first flow
change, ``68a0724`` a later one, and ``1f51a1a`` the release commit of
1.2. The 800 MHz stages whose scripts the grade's commits changed ran
again and wrote the same DEFs.

10 Not run
==========

Hold at FF by class was not timed again, nor how many of the port paths'
hold buffers could go. The lanes' own cells on top-level paths are hidden
by their timing views. The figures of sections 2 and 4 come from the
flow's timer on the final SPEF, not from the sign-off command's extraction.
