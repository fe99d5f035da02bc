.. ==========================================================================
.. release.rst : releases 1.0 and 1.1 of fitzroy
.. ==========================================================================

============================
Fitzroy-JTX releases
============================

1 Release
=========

Release 1.0 hands Fitzroy-JTX to chip integration as a hard macro with its
hardened partition. It is the tree of commit ``e3f04e0``, and its RTL is
that of the freeze commit. The commits are listed below.

=============  ============  ===========================================================
Item           Commit        Content
=============  ============  ===========================================================
RTL freeze     ``9e2ef1f``   last change to ``rtl/``
outline goals  ``2a746c8``   the outline of the frozen design joins the locked limits
release        ``e3f04e0``   the tree that was built and judged by runs V3 and V4
=============  ============  ===========================================================

The commits after the release change only ``README.md``, ``doc/`` and the
run records in ``runs/``, which no make target reads. They leave
``runs/signoff.csv``, which the sign-off command's record check reads, as
it is. Checking out the last of them over V3's build folder, ``make
final-lane final-fitzroy`` redid no stage.

The design is **not signed off**. The sign-off command passes at both
levels, with and without its release bars, but one of the project's own
checks, the parasitic correlation, misses its spread at both levels
(section 4).

2 Verdicts
==========

The release was judged by the two runs listed below, in one clean clone of
the release commit with an empty home folder, placed where the
specification's locked limits are found so that the lock check compared
them.

====  ===========================================  ===============================================================
Run   Command                                      Result
====  ===========================================  ===============================================================
V3    ``make signoff``                             SIGNOFF PASS at both levels; own checks fail on the correlation
V4    ``signoff run signoff/NAME.toml --release``  SIGNOFF PASS at both levels, with the release bars
====  ===========================================  ===============================================================

The verdict of each level and the project's own checks are listed below.

===========================  =======================  =======================
Check                        lane                     fitzroy
===========================  =======================  =======================
sign-off command, V3         SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
sign-off command, V4         SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
setup at SS, hold at FF      +113.6 ps, +9.0 ps       +107.5 ps, +12.9 ps
static IR drop (limit)       0.88% (1.0%)             1.18% (2.0%)
scan shift of every chain    pass, 32 chains          pass, 168 chains
floorplan and scan checks    pass, 12 items           pass, 12 items
stage margins (limit 30 ps)  pass, gap -7.7 ps        pass, gap +14.3 ps
parasitic correlation        fail, 48.9% within 15%   fail, 56.8% within 15%
===========================  =======================  =======================

Two own checks cover the whole block. The four-state reset check passed
with 729 core and 727 register samples, and flat timing passed with setup
+106.4 ps at SS and hold +10.5 ps at FF.

The main figures and the report lines are in runs/release_runs.rst.

3 Views
=======

The views handed on are built by ``make handoff`` from the release commit
and listed, with their make targets and build paths, in section 2 of the
integration notes. For each level they are the GDS, the routed DEF, the
LEF abstract, Liberty timing models at SS, TT and FF, the routed netlist
with scan, the synthesized netlist without scan, the netlist with
supplies, the SPEF and the constraints of the function and shift modes.
Every view was read back in V3's clone (section 2.1 of the integration
notes). All 18 read-backs passed, and the timing read from the handed-off
netlist, SPEF and constraints alone matched the flow's own figures to
0.0 ps.

Figures that rest on the SRAMs use the kit's typical-only views, derated
by 10%, and are estimates.

4 Open items
============

The items below are open in release 1.0. Each stands in
``signoff/pending`` with its figure and in ``runs/`` with its record
(runs/p2_route_layers.rst and runs/e2_survivor_proofs.rst).

========================  ================================================  ==================================================================
Item                      Best figure                                       Cause
========================  ================================================  ==================================================================
parasitic correlation     mean -0.6% and +0.2%, 48.9% and 56.8% within 15%  the detailed router chooses each net's layers again
lane's surviving mutants  27 of 30 and 19 of 20 caught, 4 without a proof   one changes only the pace, one an idle SRAM pin, two got no answer
========================  ================================================  ==================================================================

The correlation was missed by four trials (T2, T3, P1, P2), so it stays
listed with its best figures.

Two checks pass, but each depends on conditions outside the design. The
stage-margin gap follows how far the setup repair after global routing
carries the worst paths, which moved the top's routed slack by tens of ps
between trials, so the check must be run again after any change to repair
or placement. The bench's runs took 15.0 s (top) and 17.2 s (lane) in V3,
but 42 s in M4 beside other runs, against the plan's 40 s.

Timing is signed off on extracted parasitics, so the correlation miss bears
on the flow's estimates and not on the delivered timing.

5 Release 1.1
=============

Release 1.1 refuses writes to the job registers ``IMAGE``, ``FORMAT`` and
``RESTART`` while a pass runs, with SLVERR, and reads ``ID`` as
0x465A0101 (interface description, sections 5.1 and 8). It was made as an
ECO on release 1.0: the frozen RTL, the 1.0 scripts and the 1.0 databases
are unchanged, and ``make`` still rebuilds them. The commits are listed
below.

=============  ============  ===========================================================
Item           Commit        Content
=============  ============  ===========================================================
base           ``e3f04e0``   release 1.0, whose top's final database the ECO starts from
specification  ``b298db9``   the 1.1 behaviour, and the RTL and bench patches
release        ``876ebd5``   the tree that was built and judged by run V5
=============  ============  ===========================================================

5.1 The ECO
-----------

``eco/config_lock/rtl.patch`` and ``bench.patch`` are applied to a copy of
the RTL and bench, which is synthesized by the top's script. The changed
cones are found by comparing both synthesized netlists register by
register, and only they are carried into a copy of the released top's
final database, with every other cell fixed (runs/x1_config_lock_eco.rst).
The ECO's figures are listed below.

==============================  ================================================
Figure                          Value
==============================  ================================================
register inputs changed         66 (64 job register bits, ``bresp_error``,
                                ``rdata_q[0]``)
cells added                     111 (96 of the cones, 15 repair buffers)
cells removed                   90
cells resized, cells moved      0 and 0
nets rerouted                   542
setup at SS, before and after   +101.8 ps and +94.4 ps (flow), +108.3 ps
                                (sign-off)
hold at FF, before and after    +12.7 ps and +12.9 ps (flow), +12.9 ps
                                (sign-off)
router markers, antennas        0 and 0, before and after
==============================  ================================================

5.2 Verdicts
------------

Run V5 ran ``make signoff`` in a clean clone of the release commit with an
empty home folder, placed where the locked limits are found. It built
release 1.0's lane and top, signed both off, ran the own checks of 1.0,
then built the ECO and signed it off with ``signoff/fitzroy_config_lock.toml``
and the own checks that apply to it.

It took 88 minutes. The verdicts are listed below.

==================================  ========================================================
Check                               Result in V5
==================================  ========================================================
sign-off, lane                      SIGNOFF PASS, 29 checks
sign-off, top of release 1.0        SIGNOFF PASS, 30 checks
sign-off, ECO of release 1.1        SIGNOFF PASS, 31 checks, the lock and record included
frozen check of the ECO             pass, 90 removed cells excepted, targets met
own checks of release 1.0           pass but the parasitic correlation (48.9% and 56.8%)
floorplan and scan checks, ECO      pass, 12 items
scan shift of every chain, ECO      pass, 168 chains, 41,429 flops
four-state reset check, ECO         pass, 729 core and 727 register samples
flat timing with the lane, ECO      pass, setup +94.4 ps at SS, hold +10.5 ps at FF
==================================  ========================================================

``make signoff`` ended with ``make signoff: FAIL: own-checks``, the
correlation of release 1.0 alone. The ECO's database in V5 is identical,
byte for byte in its DEF, to the one of runs X1 and X2, so the figures of
section 5.1 are V5's.

5.3 Views
---------

``make handoff`` builds the views of both releases. The 1.1 views come
from the ECO's final database and stand in ``build/config_lock/handoff/``,
with the same files as 1.0's (section 3) and the lane's views of 1.0
(integration notes, section 10). All 18 read-backs of the 1.1 views passed
on V5's build, with the timing from the handed-off netlist, SPEF and
constraints equal to the flow's figures to 0.0 ps. The 1.1 abstract equals
1.0's line for line.

5.4 Open items
--------------

The items of section 4 stay open in release 1.1: the parasitic
correlation, which the ECO does not route globally and which stays listed
with release 1.0's figures, and the lane's four surviving mutants, since
the lane is not touched. The design is **not signed off**, because the
correlation own check fails.

Run V6 ran the ECO's configuration with the release bars (``--release``)
on V5's build, with its reports in a folder of their own: SIGNOFF PASS, 31
checks, report ``"release": true``.
