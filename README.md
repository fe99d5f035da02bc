# Fitzroy-JTX

Fitzroy-JTX is a compressed-domain JPEG transcoder. It rotates, flips and
requantizes the entropy-coded data of a baseline JPEG scan without decoding
to pixels, and re-encodes it with Huffman tables built from the scan's own
statistics. It is built for ASAP7 at 800 MHz as four hardened lane partitions
and a top level with 34 SRAM macros in an L-shaped outline.

![Routed top level of release 1.4](runs/images/fixes_fitzroy_final.png)

The design is **not signed off**. Release 1.4 is commit `d9b4459`, release
1.3 with four faults of the top's register and input logic mended: the input
space flag in the cycle after a beat, DONE and ABORTED together when a core
reset meets the end of a pass, the word of a table read that a register
reset cut off, and a core reset of one clk_core cycle that the registers did
not see (doc/release.rst, section 8; runs/f1_top_fixes.rst). `ID` reads
0x465A0104. Only the top was laid out again, with the recovery's flow,
outline, pins and lanes. Its sign-off run on layout F2 gave SIGNOFF PASS (29
checks, setup +35.0 ps, hold +11.2 ps). In a clean checkout (run V9) the
recovery's lane and release 1.4's top were built again byte for byte and the
lane gave SIGNOFF PASS. At the top 28 checks passed and levels and record
failed, because that run was started while the lane's was still going and so
found no finished run of the lane; once the lane's run had ended, power,
levels and record passed on the same build (151.988 mW with the lanes).
`make signoff` through every release was not run to its end in this session.
The top has 7,862 hold buffers against release 1.3's 5,999 and the
recovery's goal of 6,278, a listed miss, while the whole block stays within
its goal (17,202 against 17,314). Release 1.1's ECO on release 1.0's top is
out of the build since release 1.4 and runs at commit `27f2a3c`. Release
1.4's figures are in the first table below.

Release 1.3 is commit `f30b29e`, the
hold-repair recovery of release 1.1: the same function, ID, clocks,
constraints, outline, pins, bumps and abstract at 800 MHz, with the scan
chains stitched again after the clock tree from each flop's clock leaf
(doc/release.rst, section 7). It holds 15,339 hold buffers in the whole
block, against release 1.1's 30,105. `make signoff` from a clean checkout
of `988c373` (run V8, 154 minutes) gave SIGNOFF PASS at the lane, the top
and the ECO of release 1.1, the grade's lane and top, and the recovery's
lane. The recovery's top passed every check but its power goal (151.821
mW with the lanes, 39 uW over release 1.1) and the record of that figure,
which `f30b29e` renews. The commits after `988c373` change only that record,
a check script and documents, so release 1.3's layouts are V8's.
The own checks pass but for the parasitic correlation, and the stage
margin check of the recovery's top, which read the wrong margin and was
mended in `b10018b` (runs/k1_hold_recovery.rst). The recovery's figures
are in the fifth table below.

Release 1.2 is commit `1f51a1a`, the
900 MHz grade of release 1.1: the same function, ID, outline, pins, bumps
and abstract, with clk_core at 1.111 ns and SLVT cells admitted
(doc/release.rst, section 6). `make signoff` from a clean checkout of it
(run V7, 111 minutes) gave SIGNOFF PASS at all five configurations: the
lane, the top and the ECO of release 1.1, and the grade's lane and top.
The own checks pass but for the parasitic correlation, which misses at
both grades. The grade's figures are in the fourth table below.

Release 1.1 is commit `876ebd5`
(doc/release.rst, section 5). It is release 1.0 with one functional ECO on
the top: writes to the job registers `IMAGE`, `FORMAT` and `RESTART` while a
pass runs are refused with SLVERR, and `ID` reads 0x465A0101. `make
signoff` from a clean checkout of it (run V5) gave SIGNOFF PASS at the lane,
the top and the ECO. The project's own checks pass but for the parasitic
correlation, which misses its spread at both levels after four trials. The
ECO's database, GDS and views that `make signoff` and `make handoff` build
from that commit are the ones to hand on, as not signed off. The
integration notes, with what changed for software, are in
doc/integration.rst. Since release 1.4 the ECO is out of the build, and
`make eco-final` and `make eco-handoff` build it at commit `27f2a3c`.

Release 1.0 is commit `e3f04e0`. `make signoff` from a clean checkout of it
(run V3) gave SIGNOFF PASS at both levels, and the sign-off command's
release runs on the same build (V4) passed at both levels. Its RTL, scripts
and databases are unchanged in the later releases, and `make` still
rebuilds them.

The RTL is frozen at commit `9e2ef1f`, the last change to rtl/. The outline
that it gives at the starting utilization of 54% is a lane of 138.186 x
79.92 um (die_area_um2 11,043.8) and a top bounding box of 316.980 x 352.08 um
(die_area_um2 111,602.3, 87,285.1 um2 without the notch), as section 7.6 of
doc/plan.rst states.

Release 1.4 gave the figures below: the top from layout F2 and its
sign-off run, the lanes from the recovery (K7, built again byte for byte
in this session's build), and the own checks as noted
(runs/f1_top_fixes.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, extracted, 5% OCV, 40 ps uncertainty | 0 or better | lane +99.9 ps, top +35.0 ps | K7; F2 |
| Hold slack at FF, extracted | 0 or better | lane +9.9 ps, top +11.2 ps | K7; F2 |
| Flat timing of the whole block, both modes, SS and FF | 0 or better | setup +42.6 ps, hold +10.5 ps | F2 |
| Static IR drop on VDD and VSS, lane and top | 1.0% and 2.0% | lane 0.88%, top 1.18% | K7; F2 |
| Sign-off DRC and LVS, router markers | no error | none, LVS pass, 0 markers | F2 |
| Bench, 12 runs, four of them with the new tests | pass; each new test fails on release 1.1's RTL | pass; paced_chunks, pass_end, cfg_pulse and core_pulse fail on 1.1's | F2 |
| Coverage of lines and branches | at least 90% | 99.9% and 99.7% | F2 |
| Mutants caught, 30 drawn and 20 in control logic | 85% and 70% | 28 and 19 | F2 |
| pass1_block_cycles and table_build_cycles | at most 56 and 16,000 | 52 and 3,391 | F2 |
| Hold buffers, top (1.3: 5,999) | goal 6,278 | 7,862, a listed miss | F2 |
| Hold buffers, whole block (1.3: 15,339) | goal 17,314 | 17,202 | F2 |
| Placed cells of the top (1.3: 62,633) | | 65,147 | F2 |
| Power of the workload at TT, with the lanes (1.3: 151.821 mW) | | 151.988 mW, leakage 1.3032 mW | F2 |
| Stage margin of the top | within 30 ps | +8.6 ps | F2 |
| Parasitic correlation, nets over 20 um | mean within 5%, 95% within 15% | mean -0.9%; 57.3% within 15%, short | F2 |
| Equivalence of the final top with the RTL (eqcheck) | exit 0 | exit 0 | F2 |
| Sign-off | SIGNOFF PASS | lane_recovery PASS (29 checks), fitzroy_fixes PASS (29 checks) | F1; F2 |
| The project's own checks | pass | all pass but the correlation and the top's hold buffers | F2 |

The figures of the table below come from run V3 on commit `e3f04e0`, the
lane and the top of release 1.0, which release 1.1 keeps; the runs are
recorded in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, extracted, 5% OCV, 40 ps uncertainty | 0 or better | lane +113.6 ps, top +107.5 ps | V3 |
| Hold slack at FF, extracted | 0 or better | lane +9.0 ps, top +12.9 ps | V3 |
| Flat timing of the whole block, both modes, SS and FF | 0 or better | setup +106.4 ps, hold +10.5 ps | V3 |
| Static IR drop on VDD and VSS, lane and top | 1.0% and 2.0% | lane 0.88%, top 1.18% | V3 |
| Sign-off DRC and LVS | no error | none at either level, LVS pass | V3 |
| Router markers after routing, ECO and fill | none | 0 at both levels | V3 |
| Coverage of lines and branches | at least 90% | lane 99.8% and 99.3%, top 99.9% and 99.6% | V3 |
| Mutants caught, 30 drawn and 20 in control logic | 85% and 70% | lane 27 and 19, top 28 and 19 | V3 |
| pass1_block_cycles (workload, worst lane) | at most 56 | 52 | V3 |
| table_build_cycles | at most 16,000 | 3,391 | V3 |
| Outline (die_area_um2 goal) | lane 11,044 um2, top 111,603 um2 | lane 11,043.8 um2, top 111,602.3 um2 | V3 |
| Lane starting utilization | 54% | 54% | V3 |
| Channels between lanes | at most 12 um | 10.8 um | V3 |
| SLVT share of cells, each level | at most 32% | 0% | V3 |
| Scan chains | at most 300 flops | lane 243, top 268 | V3 |
| Parasitic correlation, nets over 20 um | mean within 5%, 95% of nets within 15% | mean -0.6% and +0.2%; 48.9% and 56.8% within 15%, short | V3 |
| Stage margins (post-CTS slack less margin against extracted) | within 30 ps | lane -7.7 ps, top +14.3 ps | V3 |
| Lane cells, synthesized (planned 25,000; limits' setting 50,000, 1.5 times allowed) | at most 75,000 | 24,128 | V3 |
| Top cells of its own, synthesized (planned 42,000; limits' setting 36,000, 1.5 times allowed) | at most 54,000 | 42,119 | V3 |
| Power of the workload at TT | | lane 22.9 mW, top 151.3 mW with the four lanes | V3 |
| Sign-off at every level | SIGNOFF PASS | SIGNOFF PASS at the lane (29 checks) and at the top (30 checks) | V3 |
| Sign-off with the release bars (`--release`) | SIGNOFF PASS | lane PASS (29 checks), top PASS (30 checks) | V4 |
| The project's own checks | pass | all pass but the correlation | V3 |

The ECO of release 1.1 on the released top gave the figures below, in run
V5 on commit `876ebd5` (runs/x1_config_lock_eco.rst). Its targets were set
from the size of the changed cones before the ECO was run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added (cones 96, a quarter for repair) | at most 120 | 111 | V5 |
| Cells removed (old cells of the cones) | at most 90 | 90 | V5 |
| Cells moved | 0 | 0 | V5 |
| Nets rerouted (cones 448, a quarter for repair and neighbours) | at most 560 | 542 | V5 |
| Ports, pins, pin order, outline, clock tree, placement of release 1.0 | unchanged | unchanged, 90 removed cells excepted | V5 |
| Setup slack at SS, extracted | 0 or better | +108.3 ps | V5 |
| Hold slack at FF, extracted | 0 or better | +12.9 ps | V5 |
| Static IR drop, top | 2.0% | 1.18% | V5 |
| Equivalence with the patched RTL synthesized anew | proved | the final netlist equal to the synthesized one; the synthesized one equal to the RTL but for 26 compare points on random cycles, which `make eco-equivalence` proves at commit `27f2a3c` (see below the fifth table) | V5; V8 |
| Bench, 12 runs with lock_passes, lock_edge, lock_reset | pass | pass | V5 |
| Coverage of lines and branches | at least 90% | 99.9% and 99.7% | V5 |
| Mutants caught, 30 drawn and 20 in control logic | 85% and 70% | 28 and 19 | V5 |
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS (31 checks, lock and record included) | V5 |
| Sign-off of the ECO with the release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS (31 checks) | V6 |
| Own checks on the ECO'd top | pass | pass: floorplan and scan checks, scan shift of 168 chains, four-state reset check, flat timing (+94.4 ps, +10.5 ps) | V5 |

The 900 MHz grade gave the figures below in run V7 on commit `1f51a1a`,
whose layouts equal those of runs G4 (lane) and G5 (top) byte for byte
(runs/g1_grade_900.rst). Its port budgets stay in ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, 1.111 ns, extracted, 5% OCV, 40 ps uncertainty | 0 or better | lane +48.9 ps, top +20.2 ps | V7 |
| Hold slack at FF, extracted | 0 or better | lane +11.8 ps, top +9.9 ps | V7 |
| Flat timing of the whole block at 1.111 ns, both modes, SS and FF | 0 or better | setup +8.8 ps, hold +9.7 ps | V7 |
| Static IR drop on VDD and VSS, lane and top | 1.2% and 1.8% | lane 0.98%, top 1.25% | V7 |
| SLVT share of cells, each level | at most 32% | lane 2.2%, top 3.4% | V7 |
| Power of the workload at TT (leakage) | | lane 25.6 mW (0.79 mW), top 167.0 mW (1.33 mW); 1.1: 22.9 (0.78) and 151.8 (1.30) | V7 |
| Sign-off DRC and LVS, router markers | no error | none, LVS pass, 0 markers | V7 |
| Coverage of lines and branches | at least 90% | lane 99.8% and 99.3%, top 99.9% and 99.7% | V7 |
| Mutants caught, 30 drawn and 20 in control logic | 85% and 70% | lane 27 and 19, top 28 and 19 | V7 |
| pass1_block_cycles and table_build_cycles | at most 56 and 16,000 | 52 and 3,391 | V7 |
| Outline, pins and top abstract | those of release 1.1 | lane 11,043.8 um2, top 111,602.3 um2; top LEF equal to 1.1's (`make handoff-1.2`, 18 read-backs pass) | V7; G5 |
| Stage margins | within 30 ps | lane +4.7 ps, top -14.1 ps | V7 |
| Parasitic correlation, nets over 20 um | mean within 5%, 95% within 15% | mean -1.3% and -0.5%; 47.7% and 57.7% within 15%, short | V7 |
| Sign-off at both levels | SIGNOFF PASS | lane PASS (29 checks), top PASS (30 checks), records included | V7 |
| Sign-off with the release bars (`--release`) | SIGNOFF PASS | lane PASS (29 checks), top PASS (30 checks) | V7's layouts |
| Own checks at the grade | pass | all pass but the correlation | V7 |

Closed: the specification and review table (doc/), the reference model and
its cases, the RTL of both levels (frozen), the self-checking testbench with
both figures, a dense-lane run and a job whose last input byte arrives after
its lane has finished, coverage in CI, the layout of both levels from
synthesis to GDS on the planned floorplan with scan, clock trees, the fitted
wire values, the bump-fed power grid and an ECO stage on each routed
database, the notch's pins and rails set back so that the router leaves no
marker, SIGNOFF PASS at both levels with the outline goals, the stage
margins with room at both levels, the hand-off views of both levels built
and read back (`make handoff`), the integration notes, the project's own
checks (floorplan and scan targets, scan shift through every chain,
four-state reset check, flat timing, stage margins), `make signoff` and
release 1.0 with the sign-off command's release runs, and release 1.1: the
job register lock specified, patched and tested, the ECO stage on the
released top, its own sign-off configuration with a frozen table and
targets, its own checks, its views read back, and `make signoff` through
it; release 1.2, the 900 MHz grade; and release 1.3: the hold buffers of
release 1.1 counted by class, the chains stitched again by clock leaf, the
SRAM and output register leads, 15,339 hold buffers in the block against
30,105, every hold-buffer goal met, both levels built and signed off from a
clean checkout, the proofs of the final netlists, and its views read back
with the top's abstract equal to 1.1's; and release 1.4: the four faults
mended at their causes, a bench run for each that fails on release 1.1's
RTL and passes on 1.4's, the top laid out again and signed off through its
own configuration.

Open, each with its figure in signoff/pending and its record in runs/:

* the parasitic correlation, which meets its mean at both levels but has
  about half the nets, not 95%, within 15% of the extracted wire delay. The
  global routes' lengths agree with the detailed routes', but the detailed
  router picks each net's layers again, and even nets whose layers agree
  reach only 64%. Four trials missed it (T2, T3, P1, P2), so it stays listed
  with its best figures (runs/p2_route_layers.rst);
* four surviving mutants of the lane's draw: the top's three are now proved
  equivalent (E2), but the lane's four are not. One changes only the
  lane's pace by a cycle, which the specification does not fix, two got
  no answer from the proof, and one changes an SRAM pin in idle cycles,
  which the proof compares as it stands (runs/e2_survivor_proofs.rst);
* in release 1.2, the correlation misses at the grade as well (47.7% and
  57.7% of nets within 15%, run G5), and the lane's four survivors are
  those of release 1.0. The grade's wire values are the released ones,
  since a fit to its own layouts moved no layer by more than 4.8%;
* in release 1.3, the top's power of the workload lies 39 uW (0.026%) over
  release 1.1's, because the hold buffers that stay sit on data paths that
  switch, and was measured in one run (K7); the correlation misses at the
  recovery as well (50.6% and 57.3% within 15%); flat hold at FF keeps
  1.7 ps; the classes of hold buffers on port registers were left as they
  are (runs/k1_hold_recovery.rst, section 8);
* in release 1.4, the correlation misses at the top as well
  (`correlation_fixes`); the top holds 7,862 hold buffers against the
  recovery's goal of 6,278 (`hold_buffers_fixes`), because the mean clock
  arrival of its port registers at FF came out 14.5 ps earlier than
  release 1.3's and the parser's input registers lie 19 ps behind it; the
  top's workload power is 151.988 mW with the lanes, 0.17 mW over release
  1.3's; the bench's twelve runs took 28.7 s with the sign-off command's
  build settings on a loaded machine, but 46.2 s with a Verilator build at
  its default optimization, against the plan's 40 s
  (runs/f1_top_fixes.rst);
* in release 1.1, the correlation stays listed with release 1.0's figures,
  since the ECO routes only its own nets, and the stage margins are those
  of release 1.0, since the ECO builds no clock tree. The
  top's three mutant proofs were not run again on the patched copy, whose
  patch touches none of their modules.

Two checks pass but depend on conditions outside the design. The
stage-margin gap follows how far the setup repair after global routing
carries the worst paths, which moved the top's routed slack by tens of ps
between trials (runs/t7_cts_route.rst), so the CTS margin of -20 ps fits
the flow as it stands and the check must be run again after any change to
repair or placement. The bench's twelve runs took 15.0 s (top) and 17.2 s
(lane) together in V3, but 42 s in M4 beside other runs, against the
plan's 40 s (runs/release_runs.rst).

Run V9 is `make signoff` in a clean clone of commit `167c53c`, with an
empty home folder, placed where the locked limits are found, moved to
`d9b4459` (whose change is the record of fitzroy_fixes) before its release
1.4 steps. It built release 1.0's lane and top, whose DEFs equal the
released ones (`b7c5a00a`, `a1f7570e`), and the lane's run gave SIGNOFF
PASS (29 checks). It was stopped during the top's run, because a run
through every release would not have ended within the session. In the same
clone `make final-fitzroy-fixes` built the recovery's lane and release
1.4's top, whose DEFs equal K7's and F2's (`2eb6d12b`, `b5453732`),
`signoff run signoff/lane_recovery.toml` gave SIGNOFF PASS (29 checks, the
record included), and `make signoff-fixes` was started beside it. At the
top 28 checks passed and levels and record failed, because that run was started while the lane's was still going and so found no finished run of the lane; once the lane's run had ended, power, levels and record passed on the same build (151.988 mW with the lanes). The own checks of release 1.4 passed but for the
correlation and the top's hold buffers. CI passed on `d9b4459` in 18
minutes beside other runs.

Run V3 is `make signoff` in a clean clone of commit `e3f04e0`. It ended
with `make signoff: FAIL: own-checks`, the correlation alone: the sign-off
runs of both levels, the scan shift of every chain, the four-state reset
check, the floorplan and scan checks, flat timing and the stage margins
passed, with the figures above. V4 ran the sign-off command with
`--release` at each level on V3's build (runs/release_runs.rst).

Run V5 is `make signoff` in a clean clone of commit `876ebd5`, release 1.1,
placed where the locked limits are found (88 minutes). It gave SIGNOFF PASS
at the lane (29 checks), the top (30) and the ECO (31), the own checks of
the ECO passed, and it ended with `make signoff: FAIL: own-checks`, the
correlation of release 1.0 alone. `make handoff` on V5's build passed for
both releases, with all 18 read-backs of each (doc/release.rst, section 5).

Run V7 is `make signoff` in a clean clone of commit `1f51a1a`, release
1.2, placed where the locked limits are found (111 minutes). It gave
SIGNOFF PASS at the lane (29 checks), the top (30), the ECO of release 1.1
(31), the grade's lane (29) and the grade's top (30), the own checks of
the ECO passed, and it ended with `make signoff: FAIL: own-checks
signoff-900`, the parasitic correlation of both grades alone. Its 800 MHz
final DEFs equal release 1.1's byte for byte. Both grade levels passed with
the release bars on the same layouts (lane 29 checks, top 30, each report
release=true). CI (`make ci`) passed on commit `423cd67` in 9 minutes.

Run V8 is `make signoff` in a clean clone of commit `988c373`, the
recovery's build, placed where the locked limits are found (154 minutes).
It gave SIGNOFF PASS at the lane (29 checks), the top (30), the ECO of
release 1.1 (31), the grade's lane (29) and top (30) and the recovery's
lane (29). The recovery's top passed 28 checks, with its power goal open
and the record of that figure failed, which `f30b29e` renews. It ended with
`make signoff: FAIL: own-checks signoff-900 signoff-recovery`: the
parasitic correlation of every release, and the stage margin of the
recovery's top, which the check read from the technology set-up (mended in
`b10018b`; +3.1 and -6.3 ps on V8's build). The final DEFs of releases 1.0
to 1.2 equal V7's. `make handoff` in the same clone built and read back the
views of all four releases. CI passed on commit `988c373` in 11 minutes.

The hold-repair recovery gave the figures below on the layouts of run K7
(commit `33d3772`, runs/k1_hold_recovery.rst), which run V8 built again
from a clean checkout of `988c373`, byte for byte. Hold buffers are counted by
flow/checks/hold_buffers.tcl on the final databases, release 1.1's in the
same way.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hold buffers, lane (1.1: 5,607) | at most 2,800; plan 2,759 | 2,335 | K7 |
| Hold buffers, top (1.1: 7,677) | at most 6,400; plan 6,278 | 5,999 | K7 |
| Hold buffers, whole block (1.1: 30,105) | at most 17,600; plan 17,314 | 15,339 | K7 |
| Placed cells (1.1: 31,755 and 64,898) | plan 28,907 and 63,499 | lane 28,506, top 62,633 | K7 |
| Setup slack at SS, extracted, 5% OCV, 40 ps uncertainty | 0 or better | lane +99.9 ps, top +73.5 ps | K7 |
| Hold slack at FF, extracted | 0 or better | lane +9.9 ps, top +10.9 ps | K7 |
| Flat timing of the whole block, both modes, SS and FF | 0 or better | setup +61.1 ps, hold +1.7 ps | K7 |
| Power of the workload at TT (1.1: 22.8790 and 151.782 mW) | below 1.1's | lane 22.87899 mW; top 151.821 mW with the lanes, over | K7 |
| Leakage at TT (1.1: 0.78163 and 1.3042 mW) | below 1.1's | lane 0.78144 mW, top 1.3031 mW | K7 |
| Static IR drop, lane and top | 1.0% and 2.0% | lane 0.88%, top 1.18% | K7 |
| Scan chains, one domain each | at most 300 flops | lane 243, top 268; scan shift of all 168 chains passes | K7 |
| Scan hop wire (1.1: 15.1 and 41.7 mm) | | lane 20.8 mm, top 34.9 mm | K7 |
| SLVT share of cells | at most 32% | 0% | K7 |
| Stage margins | within 30 ps | lane +3.1 ps, top -6.3 ps | V8 |
| Parasitic correlation, nets over 20 um | mean within 5%, 95% within 15% | mean -1.4% and -0.2%; 50.6% and 57.3% within 15%, short | K7 |
| Top abstract | equal to release 1.1's | equal (`make handoff-1.3`, 18 read-backs pass) | V8 |
| Equivalence of the final netlists with the RTL (eqcheck) | exit 0 | lane and top, exit 0 | V8 |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (29 checks); top 28 checks pass, the power goal open and its record renewed after V8 | V8 |
| Sign-off of the lane with the release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS (29 checks, release=true) | K7's build |

The sign-off command's equivalence check passes at every level, but its
rtl check rests 29 of the lane's 24,125 compare points
(`u_decode.u_requant.d_product_high[*]`) and 26 of the top's 34,282
(`u_control.product_high[*]`) on 20,000 random cycles, in every release.
Those cones are proved in full by eqcheck, with the registers free and every
output and macro pin compared: the lane's placed netlist in CI (releases
1.0, 1.1 and 1.3) and its final netlist for the grade and the recovery
(`equivalence-lane-final`), release 1.1's final top
(`make eco-equivalence` at commit `27f2a3c`, 24 s), and the final tops of
the grade, the recovery and release 1.4 (`equivalence-fitzroy-final`,
`make equivalence-fixes`). Release 1.0's own top was not
proved by eqcheck, so its 26 points rest on the random cycles alone.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels and on the patched copy of
release 1.4 (`make ci-bench-fixes`), the lane through synthesis,
floorplan, power grid and global placement with the project's floorplan and
scan checks, the equivalence proof of the lane's placed netlist against the
RTL, and the early sign-off runs of both levels. For the 900 MHz grade it
runs the lock and design checks of both levels, the grade's lane through
global placement with the floorplan and scan checks (the SLVT share
included), the equivalence proof of that placed lane, and the early
sign-off runs of both grade levels (`make ci-900`). For the hold-repair
recovery it runs the lock and design checks of both levels, the
recovery's lane through the clock tree and the new chains with the
floorplan and scan checks on that database, the equivalence proof of its
placed lane, and the early sign-off runs of both levels (`make
ci-recovery`). For release 1.4 it then runs the early sign-off run of the
top on its netlist with the recovery's lane (`make ci-fixes-checks`).

`make signoff` builds both levels from the checkout to GDS, with the ECO
stage on each routed database before fill, runs the sign-off
command in full at the lane and then at the top, and then the project's own
checks: the scan shift simulation of every chain on the final netlists, the
four-state reset check, the floorplan and scan checks of both levels, flat
timing of the whole block (`make flat-timing`), the parasitic correlation
(`make correlation-lane`, `make correlation-fitzroy`) and the stage margins
(`make margins-lane`, `make margins-fitzroy`). It then builds the 900 MHz
grade: both levels built in build/grade_900 (`make final-lane-900
final-fitzroy-900`), signed off with signoff/lane_900.toml and
signoff/fitzroy_900.toml, and its own checks (`make own-checks-900`), and
then the hold-repair recovery: both levels built in build/recovery (`make
final-lane-recovery final-fitzroy-recovery`), signed off with
signoff/lane_recovery.toml and signoff/fitzroy_recovery.toml, and its own
checks (`make own-checks-recovery`: the hold-buffer counts against their
goals, scan shift, the four-state reset check, the floorplan and scan
checks, flat timing, stage margins, correlation and the proofs of both
final netlists), and last release 1.4: its top built in build/fixes
(`make final-fitzroy-fixes`) on the recovery's lane, signed off with
signoff/fitzroy_fixes.toml, and its own checks (`make own-checks-fixes`,
the same checks at the top and for the whole block). It names every step
that failed. `make fit-rc` refits the wire values of flow/tech/layer_rc.tcl after a
layout change. Other targets are `make model` (regenerates tests/cases),
`make synth-lane`, `make place-fitzroy`, `make final-lane`,
`make final-fitzroy`, `make handoff` (the hand-off views of every release,
each read back; `make handoff-1.2`, `make handoff-1.3` and `make
handoff-1.4` for the later releases alone), `make recovery-estimate`,
`make pictures-recovery`, `make pictures-fixes`, `make fit-rc-900`,
`make pictures-900` and `make pictures`. Results go to build/, which may be a
link to a cache folder.

The project needs the sign-off command `signoff`, which is its sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD (for pictures), KLayout (for the GDS merge), ImageMagick,
make and Python 3.

## Contents

| Folder | Contents |
|---|---|
| doc/ | the interface description (the functional specification), the design plan, the review table, the integration notes and the release notes |
| rtl/ | the RTL, one module per file |
| models/ | simulation models of the SRAM macros and of the kit cells that the wrappers instantiate |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated test cases and the project's own test runs |
| tb/ | the self-checking top-level testbench and unit benches |
| constraints/ | SDC of both levels in function and shift mode, and the 900 MHz grade's function mode |
| flow/ | the layout scripts of each level (floorplan, power grid, placement, clock tree, routing, ECO, finishing and views), with the technology set-up and fitted wire values in tech/, shared procedures in lib/, the own checks in checks/, the hand-off views in handoff/, the 900 MHz grade's settings and make rules in grade_900/, the hold-repair recovery's in recovery/, and release 1.4's make rules in fixes/ |
| eco/ | the RTL and bench patches of releases 1.1 (config_lock/) and 1.4 (fixes/) and the make rules of their patched copies (source.mk); release 1.1's cone comparison, ECO stage, make rules and picture script, which run at commit `27f2a3c` |
| tools/ | everything that names the tools, with their versions |
| signoff/ | sign-off configurations (lane, top, the ECO of release 1.1, both levels of the 900 MHz grade and of the hold-repair recovery, and release 1.4's top), the settings that the releases share, the bump list, the locked limits and the pending list |
| runs/ | the table of runs, their records and the layout pictures |
