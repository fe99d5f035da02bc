.. ==========================================================================
.. t7_cts_route.rst : stage margins, the tree judged on a global route
.. ==========================================================================

========================================================
T7 and T8: the clock tree stage judged on a global route
========================================================

The stage-margin check compares the post-CTS worst setup slack at SS, less
the CTS margin, with the extracted worst slack after routing. In M3 the gap
was +30.0 ps at the top, exactly at its limit, and +24.8 ps at the lane:
the post-CTS figure was the pessimistic one at both levels.

1 Cause
=======

The M3 databases were timed again, stage by stage, on the same netlists.

* Top. The final netlist timed with the CTS stage's placement estimate gives
  +45.3 ps, as the CTS database did (+45.4 ps), and +75.4 ps extracted.
  Taking only the 512 extracted clock nets into the placement estimate gives
  +68.0 ps, so 22.7 ps of the gap were the clock tree and 7.4 ps the data
  nets. The placement estimate prices a net by the box round its pins. The
  trunk ``clknet_1_0__f_clk_core`` routes 347 um against a 266 um box and
  extracts at 57.9 fF against 42.3 fF estimated, which delays its branch by
  27 ps. About 2,500 registers (parser, assembler, two lane pipelines)
  clocked 20 to 42 ps later than estimated, with a spread of 16.9 ps over
  all registers. The post-CTS worst paths were captured on that branch
  (``unit_pass1_start`` to ``u_parser.interval_start[3][27]``, capture
  clock 30.6 ps early).
* Lane. The clock estimate is off by a common 8.3 ps (spread 1.4 ps), which
  cancels. Of the 24.8 ps, 16.9 ps came from cells changed after the CTS
  report: the CTS hold repair (2,733 buffers) took the worst path from
  +77.6 ps to +60.0 ps, and setup repair after global routing took it back
  to +81.0 ps.
* A global route of the top's CTS database followed the extracted clock
  arrival of each register to 5.2 ps (spread), against 16.9 ps for the
  placement estimate.

2 Fixes and runs
================

T7 ended each clock tree stage with a global route with the routing step's
track reserve, repaired setup and hold again on it and reported on it. The
CTS margin became 5 ps, as after global routing, since both stages are now
judged on global routes. At the top the gap grew to +39.3 ps. The global
routing stage's setup repair, although the worst slack (about +67 ps)
already met its margin of 5 ps, resized 575 cells along the worst path
(``u_control.width_count[3]`` to ``u_control.product_low[20]``) and ended at
+94.9 ps, so the stages after the report again gained what the report did
not foresee.

T8 runs setup repair after the tree's global route and after the global
routing step only where the worst slack is under the stage's margin. Hold
is repaired as before. The figures of both runs are listed below, setup at
SS and hold at FF.

=====  ======  =========  =========  =========  ==========  =========  =======
Run    Level   CTS        Global     Routed     Hold        Gap        Result
                          route                 routed
=====  ======  =========  =========  =========  ==========  =========  =======
M3     lane    +60.0 ps   +83.6 ps   +84.8 ps   +10.9 ps    +24.8 ps   pass
M3     top     +45.4 ps   +73.4 ps   +75.4 ps   +10.4 ps    +30.0 ps   at limit
T7     lane    +95.9 ps   +96.5 ps   +108.2 ps  +7.3 ps     -17.3 ps   pass
T7     top     +67.5 ps   +94.9 ps   +101.8 ps  +12.7 ps    +39.3 ps   fail
T8     lane    +75.5 ps   +73.4 ps   +84.0 ps   +7.5 ps     +13.5 ps   pass
T8     top     +100.6 ps  +70.8 ps   +102.2 ps  +8.7 ps     +6.6 ps    pass
=====  ======  =========  =========  =========  ==========  =========  =======

The gap is the CTS figure less its margin (0 ps in M3, 5 ps since T7) less
the routed one, from ``make margins-lane`` and ``make margins-fitzroy``.
With T8 both levels hold 16 ps or more of room under the limit.

3 Notes
=======

* The top's global routing stage of T8 reports +70.8 ps, 31 ps under both
  its neighbours. Its hold repair (margin 15 ps) runs on those global routes
  and the stage is not judged by the margin check. It was not traced
  further.
* The port budgets take one register near the mean clock arrival as their
  reference pin when the constraints are read. The flow reads them before
  any parasitics and sign-off after its own extraction, so the two can pick
  different registers. Re-reading the constraints after the SPEF moved the
  top's extracted setup slack by -5.9 ps on one build. Sign-off's figures
  are the ones quoted in the README.
* Hold at FF after routing fell from about +10 ps to +7.5 ps (lane) and
  +8.7 ps (top), still above the ECO's margin of 2 ps.
