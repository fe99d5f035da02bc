.. ==========================================================================
.. release.rst : releases 1.0 to 1.4 of fitzroy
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

6 Release 1.2
=============

Release 1.2 is release 1.1 at 900 MHz: ``clk_core`` at 1.111 ns and
``clk_cfg`` at 2.222 ns, with the port budgets of 800 MHz in ps. Its
function, registers and ``ID`` are those of release 1.1, and its outline,
notch, pins, bumps and abstract are 1.1's. It is built from the patched
copy of release 1.1's RTL in ``build/grade_900`` by the same flow, with the
grade's constraints (``constraints/*_900_func.sdc``), a technology variant
that admits SLVT, and its settings in ``flow/grade_900/`` (the released
outline and pins). Releases 1.0 and 1.1 are unchanged: their final DEFs
are built byte for byte as before (runs/g1_grade_900.rst, section 9), and
``make`` still rebuilds them. The commits are listed below.

=============  ============  ===========================================================
Item           Commit        Content
=============  ============  ===========================================================
base           ``876ebd5``   release 1.1
limits         ``b8632a3``   the grade's locked limits
plan           ``1c84c0d``   section 10 of the plan, before the grade was laid out
release        ``1f51a1a``   the tree that was built and judged by run V7
=============  ============  ===========================================================

6.1 What differs
----------------

The items that differ from release 1.1 are listed below, with the grade's
figures from its release layout (runs G4, G5 and V7, runs/g1_grade_900.rst).

==================================  ==========================  ==========================
Item                                Release 1.1                 Release 1.2
==================================  ==========================  ==========================
``clk_core``, ``clk_cfg``           1.25 ns, 2.5 ns             1.111 ns, 2.222 ns
threshold flavours                  LVT, RVT                    LVT, RVT, SLVT
SLVT share, lane and top            0%, 0%                      2.2%, 3.4%
setup slack at SS, lane and top     +113.6 ps, +108.3 ps        +48.9 ps, +20.2 ps
hold slack at FF, lane and top      +9.0 ps, +12.9 ps           +11.8 ps, +9.9 ps
static drop (limits)                0.88%, 1.18% (1.0%, 2.0%)   0.98%, 1.25% (1.2%, 1.8%)
power of the workload at TT         22.9 mW, 151.8 mW           25.6 mW, 167.0 mW
leakage at TT                       0.78 mW, 1.30 mW            0.79 mW, 1.33 mW
==================================  ==========================  ==========================

6.2 Verdicts
------------

Run V7 ran ``make signoff`` in a clean clone of the release commit with an
empty home folder, placed where the locked limits are found, with
``SIGNOFF_JOBS=12``. It built releases 1.0 and 1.1 and signed them off with
their own checks, then built the grade at both levels and signed it off
with its own checks. The verdicts are listed below.

==================================  ========================================================
Check                               Result in V7
==================================  ========================================================
sign-off, lane                      SIGNOFF PASS, 29 checks
sign-off, top of release 1.0        SIGNOFF PASS, 30 checks
sign-off, ECO of release 1.1        SIGNOFF PASS, 31 checks
own checks of release 1.0           pass but the parasitic correlation
own checks of release 1.1's ECO     pass
sign-off, lane of the grade         SIGNOFF PASS, 29 checks, the record included
sign-off, top of the grade          SIGNOFF PASS, 30 checks, the lock, levels and record included
own checks of the grade             pass but the parasitic correlation (47.7% and 57.7% within 15%)
==================================  ========================================================

It took 111 minutes. ``make signoff`` ended with ``make signoff: FAIL:
own-checks signoff-900``, the parasitic correlation of release 1.0 and of
the grade alone. The
grade's final DEFs in V7 equal those of runs G4 and G5 byte for byte, and
the 800 MHz final DEFs equal release 1.1's (runs/g1_grade_900.rst,
section 9).

The sign-off command's release bars (``--release``) were applied to both
grade levels on the working build of the release commit, whose layouts
equal V7's, with their reports in folders of their own: the lane SIGNOFF
PASS with 29 checks and the top SIGNOFF PASS with 30, each report
``"release": true``.

6.3 Views
---------

``make handoff`` builds the grade's views in ``build/grade_900/handoff/``
with the files of section 3 and reads each back. The target
``handoff-1.2`` builds them alone and compares the top's LEF with release
1.0's, which 1.1's equals. On G5's build every read-back passed (18 checks), the top's LEF
equalled release 1.1's, and the lane's differed from 1.1's only by the SLVT
implant layers among its obstructions.

6.4 Open items
--------------

The open items of release 1.1 stay open. The parasitic correlation misses
at the grade as well (``correlation_900`` in ``signoff/pending``), and the
lane's four surviving mutants are those of release 1.0. The design is
**not signed off**, because the correlation own check fails.

7 Release 1.3
=============

Release 1.3 is release 1.1 at 800 MHz with the hold buffers that the flow's
order paid for recovered. Its function, registers and ``ID`` are those of
release 1.1, and so are its clocks, constraints, limits, technology set-up,
outline, notch, pins, bumps and abstract. It is built from the patched copy
of release 1.1's RTL in ``build/recovery`` by the same flow, with its
settings in ``flow/recovery/``: the scan chains stitched again after the
clock tree from each flop's clock leaf, the top's SRAM clocks held to their
lead at SS and FF, the registers that launch the top's outputs given a lag
buffer when they lie ahead of the mean arrival, and hold repaired to 10 ps
at global routing and 6 ps on the extracted routes. Releases 1.0, 1.1 and
1.2 are unchanged: their final DEFs are built byte for byte as before
(runs/k1_hold_recovery.rst, section 7), and ``make`` still rebuilds them.
The commits are listed below.

=============  ============  ===========================================================
Item           Commit        Content
=============  ============  ===========================================================
base           ``876ebd5``   release 1.1
limits         ``c457f2a``   the recovery's locked limits
plan           ``11127b7``   section 11 of the plan, before the recovery was laid out
build          ``988c373``   the tree that was built and judged by run V8
release        ``f30b29e``   the top's power record renewed, the margin check mended
=============  ============  ===========================================================

7.1 What differs
----------------

The items that differ from release 1.1 are listed below, with the
recovery's figures from its release layout (run K7, runs/k1_hold_recovery.rst).

==================================  ==========================  ==========================
Item                                Release 1.1                 Release 1.3
==================================  ==========================  ==========================
scan chain order                    by location, at placement   by clock leaf, after the tree
hold buffers, lane and top          5,607, 7,677                2,335, 5,999
hold buffers, whole block           30,105                      15,339
placed cells, lane and top          31,755, 64,898              28,506, 62,633
setup slack at SS, lane and top     +113.6 ps, +108.3 ps        +99.9 ps, +73.5 ps
hold slack at FF, lane and top      +9.0 ps, +12.9 ps           +9.9 ps, +10.9 ps
flat timing, setup and hold         +94.4 ps, +10.5 ps          +61.1 ps, +1.7 ps
power of the workload at TT         22.8790 mW, 151.782 mW      22.87899 mW, 151.821 mW
leakage at TT                       0.78163 mW, 1.3042 mW       0.78144 mW, 1.3031 mW
static drop (limits)                0.88%, 1.18% (1.0%, 2.0%)   0.88%, 1.18% (1.0%, 2.0%)
==================================  ==========================  ==========================

7.2 Verdicts
------------

Run V8 ran ``make signoff`` in a clean clone of ``988c373`` with an empty
home folder, placed where the locked limits are found, with
``SIGNOFF_JOBS=12`` (154 minutes). It built releases 1.0, 1.1 and 1.2 and
signed them off with their own checks, then built the recovery at both
levels and signed it off with its own checks. The verdicts are listed
below.

==================================  ========================================================
Check                               Result in V8
==================================  ========================================================
sign-off, lane                      SIGNOFF PASS, 29 checks
sign-off, top of release 1.0        SIGNOFF PASS, 30 checks
sign-off, ECO of release 1.1        SIGNOFF PASS, 31 checks
sign-off, grade's lane and top      SIGNOFF PASS, 29 and 30 checks
sign-off, recovery's lane           SIGNOFF PASS, 29 checks
sign-off, recovery's top            28 checks pass; power goal open, its record renewed
own checks of releases 1.0 to 1.2   pass but the parasitic correlation
own checks of the recovery          pass but the correlation and the top's stage margin
==================================  ========================================================

The recovery's final DEFs in V8 equal those of run K7 byte for byte, and
the final DEFs of releases 1.0, 1.1 and 1.2 equal release 1.2's run V7
(runs/k1_hold_recovery.rst, section 7). The release commit ``f30b29e``
renews the top's power record (151.821 mW with the lanes) and comes after
``b10018b``, which has the stage margin check read the margin that the
clock tree stage ran with. On V8's build at ``f30b29e`` the top's record
check and both stage margins passed (+3.1 and -6.3 ps). The lane's run with
the release bars on K7's build gave SIGNOFF PASS with 29 checks,
``"release": true``. The top was not run with them, since its power goal
is open.

7.3 Views
---------

``make handoff`` builds the recovery's views in ``build/recovery/handoff/``
with the files of section 3 and reads each back, and ``handoff-1.3``
compares the top's LEF with release 1.0's. In the clean clone of run V8
``make handoff`` built the views of all four releases: every read-back
passed (18 at the recovery), and the tops' LEFs of releases 1.2 and 1.3
equalled release 1.1's.

7.4 Open items
--------------

The open items of release 1.1 stay open, and the parasitic correlation
misses at the recovery as well (``correlation_recovery`` in
``signoff/pending``). The top's power of the workload lies 39 uW (0.026%)
over release 1.1's, because the hold buffers that stay sit on data paths
that switch (``fitzroy_recovery:goals:power_mw``); it was measured in one
run. The lane's power lies 0.03 uW below release 1.1's, inside the noise of
the figure. The design is **not signed off**, because the correlation own
check fails.

8 Release 1.4
=============

Release 1.4 is release 1.3 with four faults of the top's register and
input logic mended (interface description, section 8). Its lanes, clocks,
constraints, limits, technology set-up, outline, notch, pins, bumps and
abstract are those of release 1.3, and its ``ID`` reads 0x465A0104. The top
is built from release 1.1's patched copy of the RTL with ``eco/fixes``
applied after it, in ``build/fixes``, by the recovery's flow, and its lanes
are the recovery's. Releases 1.0, 1.2 and 1.3 are unchanged and ``make``
still rebuilds them. Release 1.1's ECO on release 1.0's top is out of the
build and runs at commit ``27f2a3c`` (``make eco-final``). The commits are
listed below.

=============  ============  ===========================================================
Item           Commit        Content
=============  ============  ===========================================================
base           ``f30b29e``   release 1.3
patches        ``583eaf1``   the RTL fixes and their bench runs
build          ``057ed4a``   release 1.4's make rules and sign-off configuration
release        ``d9b4459``   the tree that was built and judged by run V9
=============  ============  ===========================================================

8.1 What a driver sees
----------------------

The behaviour that differs from releases 1.1 to 1.3 is listed below.

==========================================  ================================  ================================
Event                                       Releases 1.1 to 1.3               Release 1.4
==========================================  ================================  ================================
``ID``                                      0x465A0101                        0x465A0104
``bits_in_space[j]`` in the cycle after a   still 1, so a chunk started on    0
beat for lane j is taken                    it may be taken late
core reset as a pass ends                   DONE and ABORTED may both be set  exactly one of them
first ``TABLE_DATA`` read after a short     may return the word of the read   returns the word that
register reset during a read                that the reset cut off            ``TABLE_ADDR`` selects
core reset of one ``clk_core`` cycle        may go unseen: no ``CORE_RESET``  ``CORE_RESET`` reads 1,
                                            or ``ABORTED``, and a waiting     ``ABORTED`` is set if a pass ran,
                                            ``TABLE_DATA`` read locks the     and a waiting read is answered
                                            port until a register reset
==========================================  ================================  ================================

A driver that must serve every release reads ``ID``. With releases 1.1 to
1.3 it ignores ``bits_in_space[j]`` in the cycle after a beat for lane j,
treats DONE with ABORTED as DONE, holds ``rst_core_n`` low for two ``clk_core`` cycles at least, and
issues no ``TABLE_DATA`` read across a register reset.

8.2 Verdicts
------------

The top of layout F2 was signed off with ``signoff/fitzroy_fixes.toml``
after the recovery's lane had passed a whole run on the same build, and the
own checks of release 1.4 ran on it (runs/f1_top_fixes.rst). The verdicts
are listed below.

==================================  ========================================================
Check                               Result
==================================  ========================================================
sign-off, recovery's lane           SIGNOFF PASS, 29 checks, the record included
sign-off, release 1.4's top         SIGNOFF PASS, 29 checks, the levels check included
bench on release 1.4's RTL          pass, 12 runs; each new run fails on release 1.1's RTL
hold buffers, lane and block        pass, 2,335 and 17,202 against 2,759 and 17,314
hold buffers, top                   fail, 7,862 against 6,278
floorplan and scan checks           pass
scan shift of every chain           pass
four-state reset check              pass
flat timing with the lanes          pass, setup +42.6 ps at SS, hold +10.5 ps at FF
stage margin of the top             pass, gap +8.6 ps
parasitic correlation               fail, 57.3% within 15%
proof of the final top (eqcheck)    pass, exit 0
==================================  ========================================================

Run V9 is ``make signoff`` in a clean clone of ``167c53c`` with an empty
home folder, placed where the locked limits are found, moved to
``d9b4459`` before its release 1.4 steps. It built release 1.0's lane and
top byte for byte as released and signed off the lane (SIGNOFF PASS, 29
checks), and was stopped during the top's run, since a run through every
release would not have ended within the session. In the same clone ``make
final-fitzroy-fixes`` built the recovery's lane and release 1.4's top byte
for byte as K7 and F2, and the recovery's lane gave SIGNOFF PASS (29
checks). ``make signoff-fixes`` was started while the lane's run was still
going, so its run of the top found no finished run of the lane: 28 checks
passed, and levels and record failed, the latter on the power without the
lanes (60.472 mW). Once the lane's run had ended, power, levels and record
were run again on the same build, in a folder of their own, and passed
(151.988 mW with the lanes). The own checks of release 1.4 passed but for
the correlation and the top's hold buffers. Releases 1.2 and 1.3 were not
signed off again in V9.

8.3 Open items
--------------

The open items of release 1.3 stay open, but for its power goal, which
release 1.4 does not carry. The parasitic correlation misses at release 1.4
as well (``correlation_fixes``), and the top has 7,862 hold buffers against
the recovery's goal of 6,278 (``hold_buffers_fixes``), while the whole block
stays within its goal (runs/f1_top_fixes.rst, section 3). The design is
**not signed off**, because the correlation own check fails.
