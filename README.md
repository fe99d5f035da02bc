# Fitzroy-JTX

Fitzroy-JTX is a compressed-domain JPEG transcoder. It rotates, flips and
requantizes the entropy-coded data of a baseline JPEG scan without decoding
to pixels, and re-encodes it with Huffman tables built from the scan's own
statistics. It is built for ASAP7 at 800 MHz as four hardened lane partitions
and a top level with 34 SRAM macros in an L-shaped outline.

![Placed top level](runs/images/fitzroy_place.png)

The design is **not signed off**. The lane partition passed its first whole
sign-off run (SIGNOFF PASS, run L1 at commit `ba0a788`). The top level is
routed and meets function-mode timing, but its first whole sign-off run
failed on eight checks (run T1, listed in signoff/pending). The placement figures below come from commit
`c58e69f` and the bench figures from the runs named beside them, which are
recorded in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed WNS at SS, lane (scan, clock gates, OCV, uncertainty) | at least -62 ps | 0 ps (worst slack +114.8 ps) | R5 |
| Placed WNS at SS, top | at least -62 ps | 0 ps (worst slack +116.3 ps) | R5 |
| pass1_block_cycles (workload, worst lane) | at most 56 | 52 | S1 |
| table_build_cycles | at most 16,000 | 3,439 | S1 |
| Lane cells, synthesized (planned 25,000, ceiling 50,000) | | 24,066 | R5 |
| Top cells of its own, synthesized (planned 18,000, ceiling 36,000) | | 41,903, over the ceiling | R5 |
| Lane starting utilization | 54% | 54.0% | R5 |
| Channels between lanes | at most 12 um | 10.8 um | R5 |
| SLVT share of cells, each level | at most 32% | 0% | R5 |
| Scan chains | at most 300 flops | lane 243, top 268 | R5 |
| Lane after routing: setup at SS, hold at FF (extracted) | 0 or better | +98.0 ps, +8.0 ps | L1 |
| Static IR drop, lane and top | 1.0% and 2.0% | lane 0.88%, top 3.52%, over | L1, T1 |
| Parasitic correlation, stage margins | see doc/plan.rst | not run | |
| Mutants caught, top's draw | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | S4 |
| Mutants caught, lane's draw | 85% of 30, 70% of 20 in control | 86.7%, 95% | L1 |
| Sign-off at every level | SIGNOFF PASS | lane PASS, top FAIL | L1, T1 |

Closed so far: the specification and review table (doc/), the reference
model and its cases, the full RTL at both levels, the testbench with both
figures, synthesis and placement of both levels on the planned floorplan
with the floorplan and scan checks, the lane's equivalence proof, the scan
shift simulation of every chain and the four-state reset check, and the
lane's routed database, GDS, views and whole sign-off run.

Open, each with its reason in signoff/pending or runs/:

* three surviving mutants that no input reaches, argued in S4 but not proved;
* the top's own cell count, over the specification's 36,000 (R1);
* the top's sign-off misses of T1: the reset bypass built as an AND-OR
  cell, the strap pitch against the bumps, pins on strap tracks, the shift
  constraints' reset paths and unbuffered lane scan outputs;
* flat timing across the hierarchy, parasitic correlation and stage
  margins, which no script measures yet;
* five surviving mutants of the lane's own draw, which are to get better
  tests;
* coverage, which joins CI at RTL freeze.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench and
mutant checks at both levels, the lane through synthesis, floorplan, power
grid and global placement with the project's floorplan and scan checks, the
equivalence proof of the lane's placed netlist against the RTL, and the early
sign-off runs of both levels. Other targets are `make model` (regenerates
tests/cases), `make synth-lane`, `make synth-fitzroy`, `make place-lane` and
`make place-fitzroy`. Results go to build/, which may be a link to a cache
folder.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD (for pictures), make and Python 3.

## Contents

| Folder | Contents |
|---|---|
| doc/ | the interface description (the functional specification), the design plan and the review table |
| rtl/ | the RTL, one module per file |
| models/ | simulation models of the SRAM macros and the clock gate |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated test cases and the project's own test runs |
| tb/ | the self-checking top-level testbench and unit benches |
| constraints/ | SDC of both levels in function and shift mode |
| flow/ | technology set-up, floorplan, power grid, scan and placement scripts |
| tools/ | everything that names the tools, with their versions |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | the table of runs and their records |
