.. ==========================================================================
.. runs.rst : table of the implementation runs
.. ==========================================================================

=================
Fitzroy-JTX runs
=================

1 Table
=======

Every run that decided something is listed below. Slack figures are at the
SS corner with scan flops, clock gates, 5% OCV, 10% on the macros' typical
views and 40 ps of setup uncertainty, before the clock tree (ideal clocks),
so hold is not yet repaired, except in the rows of L1, L2, T1 to T4 and
M2, which are after the clock tree with hold at FF. Rows G1 to G5 are the
900 MHz grade at 1.111 ns, after the clock tree, with hold at FF, and rows
K1 to K7 the hold-repair recovery and F1 and F2 release 1.4's top at 1.25
ns, from the flow's final summaries. The DRC column of routed
rows counts the router's markers away from the notch's pins. Rows C1 to C3
are synthesis trials, timed by the synthesis tool's estimate, with WNS in ps
and TNS in ns, and their last column gives cells, not area.

Rows with no commit were trials on a commit's tree with changes that were
not kept: T5 (pins 0.048 um from the notch, the commit before ``56f6ee4``),
P2 (detailed routes held to the global routes' layers, on ``56f6ee4``) and
T7 (the tree's global route with a CTS margin of 5 ps, before ``b85ceb7``;
its layout equals T11's) and T9 (a CTS margin of -20 ps as the tree's repair
aim, before ``66c7d0e``) and F1 (release 1.4's first RTL patch, before
``583eaf1``). The top of T8 kept a placement made with the
lane's earlier views, which its stamps did not list. The DRC column counts the router's markers, the notch's pins
included from T5 on.

The commits of T2 (``9a730f8``), L2 and T3 (``44306e6``) and M1
(``8bd5b66``) were not kept in the history. Their changes landed in commits
``59e0899`` to ``58e34e0``, and M2 rebuilt L2 and T3 from ``58e34e0`` with
equal figures.

====  ==========  =======  =======  =====  ===========  =====  ========  ========  =====  ==============
Run   Commit      Level    Stage    WNS    Worst slack  TNS    Hold      Overflow  DRC    Core area
====  ==========  =======  =======  =====  ===========  =====  ========  ========  =====  ==============
R1    80abf5d     lane     place    0 ps   +170 ps      0      -12.6 ps  not run   n/r    130.8 x 75.6
R1    80abf5d     fitzroy  place    0 ps   +127 ps      0      -11.8 ps  not run   n/r    298.0 x 341.3
R2    a078341     fitzroy  place    0 ps   +125.5 ps    0      -11.8 ps  not run   n/r    298.0 x 341.3
R3    2bb6688     lane     place    0 ps   +130.9 ps    0      -12.6 ps  not run   n/r    127.2 x 71.3
R4    2bb6688     fitzroy  place    0 ps   +99.2 ps     0      -11.8 ps  not run   n/r    290.7 x 332.6
R5    c58e69f     lane     place    0 ps   +114.8 ps    0      -10.3 ps  not run   n/r    138.2 x 79.9
R5    c58e69f     fitzroy  place    0 ps   +116.3 ps    0      -11.9 ps  not run   n/r    312.8 x 352.1
L1    ba0a788     lane     cts      0 ps   +81.9 ps     0      +10.0 ps  -         -      138.2 x 79.9
L1    ba0a788     lane     grt      0 ps   +84.7 ps     0      +15.0 ps  0         -      138.2 x 79.9
L1    ba0a788     lane     route    0 ps   +92.4 ps     0      +8.3 ps   0         0      138.2 x 79.9
T1    f50df8b     fitzroy  cts      0 ps   +84.7 ps     0      +10.0 ps  -         -      312.8 x 352.1
T1    f50df8b     fitzroy  grt      0 ps   +44.4 ps     0      +4.7 ps   0         -      312.8 x 352.1
T1    f50df8b     fitzroy  route    0 ps   +68.3 ps     0      +11.8 ps  0         98     312.8 x 352.1
T2    9a730f8     fitzroy  cts      0 ps   +79.5 ps     0      +10.0 ps  -         -      317.1 x 352.1
T2    9a730f8     fitzroy  grt      0 ps   +114.8 ps    0      +15.0 ps  0         -      317.1 x 352.1
T2    9a730f8     fitzroy  route    0 ps   +119.6 ps    0      +11.1 ps  0         0      317.1 x 352.1
L2    44306e6     lane     cts      0 ps   +60.0 ps     0      +10.0 ps  -         -      138.2 x 79.9
L2    44306e6     lane     grt      0 ps   +83.6 ps     0      +15.0 ps  0         -      138.2 x 79.9
L2    44306e6     lane     route    0 ps   +84.8 ps     0      +10.9 ps  0         0      138.2 x 79.9
T3    44306e6     fitzroy  cts      0 ps   +47.7 ps     0      +10.0 ps  -         -      317.0 x 352.1
T3    44306e6     fitzroy  grt      0 ps   +62.9 ps     0      +15.0 ps  0         -      317.0 x 352.1
T3    44306e6     fitzroy  route    0 ps   +74.6 ps     0      +9.8 ps   0         0      317.0 x 352.1
M2    58e34e0     lane     route    0 ps   +84.8 ps     0      +10.9 ps  0         0      138.2 x 79.9
M2    58e34e0     fitzroy  route    0 ps   +74.6 ps     0      +9.8 ps   0         0      317.0 x 352.1
T4    08db9b2     fitzroy  cts      0 ps   +45.4 ps     0      +10.0 ps  -         -      317.0 x 352.1
T4    08db9b2     fitzroy  grt      0 ps   +73.4 ps     0      +15.0 ps  0         -      317.0 x 352.1
T4    08db9b2     fitzroy  route    0 ps   +76.6 ps     0      +10.4 ps  0         0      317.0 x 352.1
T5    -           fitzroy  route    0 ps   +68.3 ps     0      +10.1 ps  0         300    317.0 x 352.1
T6    56f6ee4     fitzroy  cts      0 ps   +79.2 ps     0      +10.0 ps  -         -      317.0 x 352.1
T6    56f6ee4     fitzroy  grt      0 ps   +77.8 ps     0      +15.0 ps  0         -      317.0 x 352.1
T6    56f6ee4     fitzroy  route    0 ps   +77.7 ps     0      +11.5 ps  0         0      317.0 x 352.1
P2    -           lane     route    0 ps   +86.9 ps     0      -0.8 ps   0         0      138.2 x 79.9
P2    -           fitzroy  route    0 ps   +92.2 ps     0      -4.8 ps   0         0      317.0 x 352.1
T7    -           lane     cts      0 ps   +95.9 ps     0      +10.1 ps  -         -      138.2 x 79.9
T7    -           lane     route    0 ps   +108.2 ps    0      +7.3 ps   0         0      138.2 x 79.9
T7    -           fitzroy  cts      0 ps   +67.5 ps     0      +10.1 ps  -         -      317.0 x 352.1
T7    -           fitzroy  route    0 ps   +105.3 ps    0      +11.8 ps  0         0      317.0 x 352.1
T8    b85ceb7     lane     cts      0 ps   +75.5 ps     0      +10.0 ps  -         -      138.2 x 79.9
T8    b85ceb7     lane     grt      0 ps   +73.4 ps     0      +15.0 ps  0         -      138.2 x 79.9
T8    b85ceb7     lane     route    0 ps   +84.0 ps     0      +7.5 ps   0         0      138.2 x 79.9
T8    b85ceb7     fitzroy  cts      0 ps   +100.6 ps    0      +10.7 ps  -         -      317.0 x 352.1
T8    b85ceb7     fitzroy  grt      0 ps   +70.8 ps     0      +15.0 ps  0         -      317.0 x 352.1
T8    b85ceb7     fitzroy  route    0 ps   +102.2 ps    0      +8.7 ps   0         0      317.0 x 352.1
T9    -           fitzroy  cts      0 ps   +72.8 ps     0      +10.2 ps  -         -      317.0 x 352.1
T9    -           fitzroy  route    0 ps   +46.1 ps     0      +10.8 ps  0         0      317.0 x 352.1
T11   66c7d0e     lane     cts      0 ps   +95.9 ps     0      +10.1 ps  -         -      138.2 x 79.9
T11   66c7d0e     lane     grt      0 ps   +96.5 ps     0      +15.0 ps  0         -      138.2 x 79.9
T11   66c7d0e     lane     route    0 ps   +108.2 ps    0      +7.3 ps   0         0      138.2 x 79.9
T11   66c7d0e     fitzroy  cts      0 ps   +67.5 ps     0      +10.1 ps  -         -      317.0 x 352.1
T11   66c7d0e     fitzroy  grt      0 ps   +94.9 ps     0      +15.0 ps  0         -      317.0 x 352.1
T11   66c7d0e     fitzroy  route    0 ps   +105.3 ps    0      +11.8 ps  0         0      317.0 x 352.1
C1    58e34e0     fitzroy  synth    -217   -217.1 ps    -77.7  n/r       n/r       n/r    42,022 cells
C2    58e34e0     fitzroy  synth    -357   -356.7 ps    -72.9  n/r       n/r       n/r    41,821 cells
C3    58e34e0     fitzroy  synth    -30    -29.8 ps     -2.3   n/r       n/r       n/r    42,572 cells
X1    3082b92     fitzroy  eco 1.1  0 ps   +94.4 ps     0      +12.9 ps  -         0      317.0 x 352.1
G1    6bf2202     lane     final    0 ps   +46.9 ps     0      +12.0 ps  0         0      138.2 x 79.9
G1    6bf2202     fitzroy  final    0 ps   +27.0 ps     0      +12.3 ps  0         0      317.0 x 352.1
G2    f05b721     lane     final    0 ps   +45.1 ps     0      +5.5 ps   0         0      138.2 x 79.9
G2    f05b721     fitzroy  final    0 ps   +51.0 ps     0      +12.4 ps  0         1      317.0 x 352.1
G3    0dd90e5     fitzroy  final    0 ps   +51.0 ps     0      +12.4 ps  0         0      317.0 x 352.1
G4    5b559c6     lane     cts      0 ps   +40.5 ps     0      +10.0 ps  -         -      138.2 x 79.9
G4    5b559c6     lane     final    0 ps   +45.2 ps     0      +10.4 ps  0         0      138.2 x 79.9
G4    5b559c6     fitzroy  cts      0 ps   +22.9 ps     0      +10.2 ps  -         -      317.0 x 352.1
G4    5b559c6     fitzroy  final    0 ps   +8.7 ps      0      +9.5 ps   0         0      317.0 x 352.1
G5    c6a4a8a     fitzroy  final    0 ps   +8.8 ps      0      +9.7 ps   0         0      317.0 x 352.1
K1    11127b7     lane     final    0 ps   +102.2 ps    0      +11.1 ps  0         0      138.2 x 79.9
K1    11127b7     fitzroy  final    0 ps   +114.6 ps    0      +14.3 ps  0         0      317.0 x 352.1
K2    (trial)     fitzroy  final    0 ps   +60.5 ps     0      +12.0 ps  0         0      317.0 x 352.1
K3    6675170     fitzroy  final    0 ps   +54.0 ps     0      +12.7 ps  0         0      317.0 x 352.1
K4    cd34bd4     lane     final    0 ps   +98.1 ps     0      +10.4 ps  0         0      138.2 x 79.9
K4    cd34bd4     fitzroy  final    0 ps   +63.1 ps     0      +9.2 ps   0         0      317.0 x 352.1
K5    0ca09a0     lane     final    0 ps   +98.4 ps     0      +8.5 ps   0         0      138.2 x 79.9
K5    0ca09a0     fitzroy  final    0 ps   +96.0 ps     0      +11.3 ps  0         0      317.0 x 352.1
K6    (trial)     lane     final    0 ps   +94.6 ps     0      +7.8 ps   0         0      138.2 x 79.9
K6    (trial)     fitzroy  final    0 ps   +48.1 ps     0      +9.5 ps   0         0      317.0 x 352.1
K7    33d3772     lane     final    0 ps   +94.6 ps     0      +7.8 ps   0         0      138.2 x 79.9
K7    33d3772     fitzroy  final    0 ps   +61.1 ps     0      +10.8 ps  0         0      317.0 x 352.1
F1    (trial)     fitzroy  final    0 ps   +90.4 ps     0      +10.8 ps  0         0      317.0 x 352.1
F2    583eaf1     fitzroy  final    0 ps   +57.2 ps     0      +11.2 ps  0         0      317.0 x 352.1
====  ==========  =======  =======  =====  ===========  =====  ========  ========  =====  ==============

The sign-off command's runs are listed below. ``runs/signoff.csv`` is
written by the command's ``--record`` option, and its record check compares
later runs with it.

====  ==========  ========  ===========================  ============================================
Run   Commit      Level     Checks                       Result
====  ==========  ========  ===========================  ============================================
S1    1eef503     fitzroy   lock, design, bench          PASS, pass1_block_cycles 52, table_build_cycles 3439
S2    1eef503     fitzroy   mutants                      ERROR, the bench fails on the RTL as Yosys reads it
E1    1eef503     both      early, on the placed DEF     PARTIAL (sdc, constrained, exceptions, taps pass)
S3    ff46f86     fitzroy   mutants                      PASS, 26 of 30 and 17 of 20 caught, 7 survivors
L1    ba0a788     lane      all, with --record           SIGNOFF PASS, setup +98.0 ps, hold +8.0 ps, IR 0.88%
S4    5108a9d     fitzroy   mutants                      PASS, 3 survivors that no input reaches
T1    f50df8b     fitzroy   all                          FAIL: crossings, routing, ir, drc, lvs, slack, electrical, record
T2    9a730f8     fitzroy   all                          FAIL: levels only, besides seven rows to drop; IR 1.09%, DRC 0
L2    44306e6     lane      all, with --record           SIGNOFF PASS, setup +90.7 ps, hold +11.6 ps, IR 0.88%
T3    44306e6     fitzroy   all, with --record           FAIL on a stale pending row alone; 29 checks pass
M1    8bd5b66     both      make signoff, clean clone    SIGNOFF PASS at both levels; own checks fail on correlation
M2    58e34e0     both      make signoff, clean clone    as M1, figures equal; 81 minutes beside other runs
S5    58e34e0     both      mutants                      PASS, lane 27 of 30 and 19 of 20, top 28 of 30 and 19 of 20
M3    38e938e     both      make signoff, clean clone    SIGNOFF PASS at both levels; own checks fail on correlation
E2    63a9415     both      survivor proofs (own)        top's 3 survivors proved equivalent; lane's 4 not (3 no answer, 1 macro pin)
S6    66c7d0e     both      record runs of T11           lane whole run SIGNOFF PASS; top's placement, routing, slack, power and more recorded
M4    33d4052     both      make signoff, clean clone    SIGNOFF PASS at both levels (lane 28, top 29 checks), equal to S6
E3    29ad327     lane      survivor proof, lane 97      undecided at a budget of 5400 s (no relation after 3,836 s)
V1    29ad327     both      make signoff, clean clone    SIGNOFF PASS at both levels (lane 28, top 29 checks); own checks fail on correlation
V2    29ad327     both      all, --release, V1 build     lane SIGNOFF PASS (29 checks); top cut off after gatesim, no verdict
V3    e3f04e0     both      make signoff, clean clone    SIGNOFF PASS at both levels (lane 29, top 30 checks, lock compared); own checks fail on correlation
V4    e3f04e0     both      all, --release, V3 build     SIGNOFF PASS at both levels (lane 29, top 30 checks), figures equal to V3
X1    3082b92     ECO 1.1   all, X1 build                SIGNOFF FAIL, 29 passed; levels (no lane run in the build) and record (no row yet)
X2    160cf4a     ECO 1.1   lane, then all --record      SIGNOFF PASS lane (29 checks) and ECO (30 checks); ECO's rows recorded
V5    876ebd5     all       make signoff, clean clone    SIGNOFF PASS lane (29), top (30), ECO 1.1 (31 checks); own checks fail on correlation
V6    876ebd5     ECO 1.1   all, --release, V5 build     SIGNOFF PASS (31 checks), report release=true
G1    6bf2202     lane 900  all                          FAIL on record alone (no row yet); 28 checks pass
G2    f05b721     lane 900  all, with --record           SIGNOFF PASS (28 checks), setup +43.6 ps, hold +7.5 ps
G2    f05b721     top 900   all                          FAIL: routing, one router marker; stopped after it
G3    0dd90e5     top 900   all, with --record           SIGNOFF PASS (29 checks), setup +53.9 ps, hold +12.2 ps
G3    68a0724     top 900   early, streams at 500 ps     FAIL: sdc, as the review's case G-3 asks
G3    910a8c6     lane 900  all, --release, G2 build     SIGNOFF PASS (29 checks), record included
G4    5b559c6     lane 900  all, with --record           SIGNOFF PASS (28 checks), setup +48.9 ps, hold +11.8 ps
G4    5b559c6     top 900   all                          FAIL: electrical, slew of the scan enable's net; stopped
G5    c6a4a8a     top 900   all, with --record           FAIL: levels alone, the lane's GDS merged again
G5    55e3774     lane 900  all                          SIGNOFF PASS (29 checks) on G5's lane GDS
G5    55e3774     top 900   power, levels, --record      PASS, power 167.0 mW with the lanes counted
G5    1f51a1a     lane 900  all, --release, G5 build     SIGNOFF PASS (29 checks), report release=true
V7    1f51a1a     all       make signoff, clean clone    SIGNOFF PASS at all five; own checks fail on correlation
G5    1f51a1a     top 900   all, --release, G5 build     SIGNOFF PASS (30 checks), report release=true
K1    11127b7     lane rec  all                          FAIL: goals (power 22.886 mW) and record (no row yet)
K3    6675170     top rec   all                          FAIL: equiv and rtl, 3 lane 2 read data pins; stopped
K5    0ca09a0     lane rec  all, with --record           FAIL: electrical, scan_out[8] and [9] meet logic; stopped
K7    33d3772     lane rec  all, with --record           OPEN: goals (power 22.878986 mW against 22.878), 27 pass
K7    33d3772     top rec   all, with --record           FAIL: levels alone, the lane's run still open; 28 pass
V8    988c373     all       make signoff, clean clone    PASS at six of seven; recovery top OPEN goal (power) and FAIL record; own checks fail on correlation and the recovery top's margin
V8    f30b29e     top rec   power, levels, record        on V8's build: record and levels PASS (151.82 mW with the lanes), power goal open
K7    f30b29e     lane rec  all, --release, K7 build     SIGNOFF PASS (29 checks), report release=true
F1    ff41572     lane rec  all, K7 built again          SIGNOFF PASS (29 checks), record included
F1    (trial)     top 1.4   logic, timing, layout        PARTIAL: 17 pass, setup +102.5 ps, hold +10.9 ps
F2    057ed4a     top 1.4   all, with --record           SIGNOFF PASS (29 checks), setup +35.0 ps, hold +11.2 ps
V9    d9b4459     all       make signoff, clean clone    stopped after the 1.0 lane's PASS; lane rec and top 1.4 built byte for byte, lane rec PASS (29)
V9    d9b4459     top 1.4   all, beside the lane's run   FAIL: levels and record alone (no finished lane run yet), 28 pass
V9    d9b4459     top 1.4   power, levels, record        on V9's build after the lane's run: all three PASS, 151.988 mW
====  ==========  ========  ===========================  ============================================

P1, the third trial on the parasitic correlation, ran the correlation check
on the layouts of M2 with global-route estimates from the extraction rules.
It gave 53.8% (lane) and 50.3% (top) of nets within 15%, against 49.4% and
55.0% with the fitted values.

2 Records
=========

* ``r1_first_placement.rst``: R1 and R2, the top's scan chains.
* ``r3_block_buffers.rst``: R3 and R4, the choice of ``BLOCK_BUFFERS``.
* ``r5_lane_utilization.rst``: R5, the lane's starting utilization.
* ``s1_bench.rst``: S1 to S3 and E1.
* ``l1_lane_signoff.rst``: L1, the lane routed and signed off.
* ``s4_survivors.rst``: S4, tests for the surviving mutants.
* ``t1_top_route.rst``: T1, the top through clock tree and routing.
* ``t2_top_signoff.rst``: T2, the fixes of T1 and the top's second whole run.
* ``t3_fitted_wires.rst``: L2 and T3, wire values fitted to extraction, the
  own checks and the whole runs of both levels.
* ``s5_lane_survivors.rst``: S5, the survivors of the lane's mutant draw.
* ``c1_top_cells.rst``: C1 to C3, synthesis trials on the top's cell count.
* ``p1_rule_forecast.rst``: P1, the third trial on the parasitic
  correlation.
* ``t4_supply_pins.rst``: T4 and M3, the top's supply pins and abstract,
  and the whole sign-off from a clean checkout.
* ``t5_notch_markers.rst``: T5 and T6, the router's markers at the notch.
* ``t6_eco_stage.rst``: the ECO stage on both levels, T6 to T11 and P2.
* ``p2_route_layers.rst``: P2, the fourth trial on the parasitic
  correlation, routes compared net by net.
* ``m4_closing_run.rst``: S6 and M4, the closing run from a clean checkout.
* ``e2_survivor_proofs.rst``: E2, equivalence proofs of the seven surviving
  mutants.
* ``t7_cts_route.rst``: T7 to T11, the stage margins and the clock tree
  stage judged on a global route.
* ``release_runs.rst``: V1 to V4, the build and sign-off of release 1.0.
* ``x1_config_lock_eco.rst``: X1, X2, V5 and V6, the job register lock of
  release 1.1 as an ECO on the released top, and its release runs.
* ``g1_grade_900.rst``: G1 to G5 and V7, the 900 MHz grade of release 1.1,
  and its release runs.
* ``k1_hold_recovery.rst``: K1 to K7 and V8, the hold-repair recovery of
  release 1.1 (release 1.3), and its release runs.
* ``f1_top_fixes.rst``: F1, F2 and V9, release 1.4, the top's four faults
  mended and laid out again.
