.. ==========================================================================
.. t3_fitted_wires.rst : wire values fitted to extraction, L2 and T3
.. ==========================================================================

========================================================
T3 and L2: wire values fitted to extraction, both levels
========================================================

The project's own checks, first run on the layouts of T2, failed in two
places. The parasitic correlation put the global-route estimate 16.3%
(lane) and 12.8% (top) above the extracted wire delay, and the stage-margin
check found the extracted worst slack 40.5 ps (lane) and 70.1 ps (top)
above the post-CTS slack less its 30 ps margin. The per-layer values were
still the platform's.

1 Fit
=====

``make fit-rc`` probes each level's global-route estimate with one layer at
a unit value at a time, and fits per-layer R and C and the placement wire to
the final SPEF of both levels by least squares, over nets with more than
20 um of global route (2,237 lane nets and 15,971 top nets of T2). The
extractor takes via resistance from the same ``set_layer_rc -via`` setting,
since its rules hold none: a first fit that also fitted the vias raised
V1 to V3 from 17 to 30 ohm over two rounds and moved the extraction with
it, and one such layout lost hold at FF (-9.9 ps flat). The vias therefore
keep the platform's values. A refit on the layouts that the fitted values
gave moved no layer by more than 5%.

======  ==================  ==================
Layer   R (kohm/um)         C (fF/um)
======  ==================  ==================
M2      0.0283 (0.0462)     0.168 (0.185)
M3      0.0239 (0.0363)     0.160 (0.154)
M4      0.0182 (0.0203)     0.162 (0.189)
M5      0.0196 (0.0193)     0.163 (0.172)
M6      0.0133 (0.0119)     0.153 (0.176)
M7      0.0167 (0.0125)     0.167 (0.147)
======  ==================  ==================

The platform's values are in brackets. With the fitted values, routing and
extraction gave slack back after the tree at both levels, so the setup
margin after the tree became 0 and after global routing 5 ps, each with its
reason in flow/tech.tcl.

The rebuilt top's clock-tree stage first stopped on its own clock-cell
check: ``repair_clock_nets`` had put a BUFx3 on the long leaf net
``clknet_leaf_12_clk_core``. Such buffers now become BUFx4f, and the check
stays.

2 Layouts and own checks
========================

The stages of both levels at commit ``44306e6`` are listed below, with
setup at SS and hold at FF.

=======  =======  ========  =========  ========  ================
Level    Stage    Cells     Setup      Hold FF   Router markers
=======  =======  ========  =========  ========  ================
lane     cts      28,937    +60.0 ps   +10.0 ps  -
lane     grt      31,729    +83.6 ps   +15.0 ps  -
lane     route    31,729    +84.8 ps   +10.9 ps  0
top      cts      61,746    +47.7 ps   +10.0 ps  -
top      grt      66,581    +62.9 ps   +15.0 ps  -
top      route    66,581    +74.6 ps   +9.8 ps   600, at the notch
=======  =======  ========  =========  ========  ================

The project's checks on these layouts gave the results below.

=====================  =========================================  ======
Check                  Figure                                     Result
=====================  =========================================  ======
flat timing            func: setup +76.6 ps SS, hold +9.8 ps FF;  pass
                       shift: +4,276.6 ps, +9.8 ps
margins, lane          60.0 - 0 ps against 84.8 ps (+24.8 ps)     pass
margins, top           47.7 - 0 ps against 74.6 ps (+26.9 ps)     pass
correlation, lane      mean -1.1%, 49.4% of nets within 15%       fail
correlation, top       mean -0.2%, 55.0% of nets within 15%       fail
scan shift             32 lane chains, 168 top chains             pass
four-state reset       729 core and 727 register samples          pass
floorplan and scan     both levels                                pass
=====================  =========================================  ======

The correlation now meets its mean but not its spread (95% of nets within
15%). The cause is scatter between each net's global and detailed route,
which no per-layer value removes: only 66 to 77% of the nets have a total R
within 15% of the extracted one, and 80% a total C. Nets with 32 sinks or
more (scan enables) are 15% of the lane's nets and 19% of its misses, and
nets with 9 to 31 sinks come out 9 to 12% low. The platform's values (T2)
and the fitted values (T3) are two attempts. The item stays in
signoff/pending.

3 Sign-off runs
===============

L2 ran the lane's whole sign-off with ``--record`` on this layout and ended
SIGNOFF PASS::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =========================
Figure                     L2
=========================  =========================
setup slack, SS            +90.7 ps
hold slack, FF             +11.6 ps
clock skew, port skew      22.6 ps, 9.6 ps
static IR drop             0.88% (limit 1.0%)
coverage                   99.8% lines, 99.3% branches
mutants                    27 of 30, 19 of 20
synthesized cells          24,128
power                      22.9 mW
=========================  =========================

T3 then ran the top's whole sign-off with ``--record``. Every check passed
but record, which failed only on the pending list that the run had read at
its start::

    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row fitzroy:record: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fitzroy (not signed off): 29 passed; failed: record

The row was taken off signoff/pending during the run.

=========================  ==========================================
Figure                     T3
=========================  ==========================================
setup slack, func, SS      +72.1 ps
hold slack, func, FF       +8.9 ps
setup and hold, shift      +4,272 ps, +8.9 ps
clock skew, port skew      55.9 ps, 35.7 ps
static IR drop             1.10% on VDD and on VSS (limit 2.0%)
DRC, router violations     0, 0 (LVS pass)
coverage                   99.9% lines, 99.6% branches
mutants                    28 of 30, 19 of 20
synthesized cells          42,119 (own logic), 66,581 placed
power                      151.2 mW, 140.4 mW of it in the macros
=========================  ==========================================

Power is 151.2 mW against 59.6 mW in T2. A hardened block counts with the
power of its own level's run, and T2 had no lane run in its build folder,
so its macro power of 48.8 mW left the lanes out. T2's drop figures are
therefore low; T3's include the lanes.


4 Whole sign-off from a clean checkout
======================================

M1 ran ``make signoff`` in a fresh clone of commit ``8bd5b66``, with build/ a
plain folder. It rebuilt both levels to GDS, ran the sign-off command at the
lane and then at the top, and then the project's own checks, in 53.5
minutes. Both levels gave SIGNOFF PASS, with figures equal to L2 and T3, and
the record check passed against runs/signoff.csv::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fitzroy: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat-timing: PASS
    correlation-lane: FAIL, see build/correlation/lane.rpt
    correlation-fitzroy: FAIL, see build/correlation/fitzroy.rpt
    make signoff: FAIL: own-checks

The scan shift of every chain, the four-state reset check, the floorplan and
scan checks of both levels, flat timing and the stage margins passed. The
parasitic correlation failed at both levels with the figures of section 2,
so the design is not signed off. Lock was not applicable, since the clone
has no locked copy beside it.
