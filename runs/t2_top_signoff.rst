.. ==========================================================================
.. t2_top_signoff.rst : the top's second layout and whole sign-off run
.. ==========================================================================

============================================
T2: the top's second layout and sign-off run
============================================

T2 took the fixes for the eight failing checks of T1 through the top's whole
flow (commits ``0ea3a1b`` to ``9a730f8``) and ran the sign-off command in
full on the result. The lane was the database of L1.

1 Changes
=========

The changes are listed below, each with the check of T1 that it answers.

=================  ==============================================================
Check of T1        Change
=================  ==============================================================
crossings          The reset synchronizer's test bypass is built from an
                   INVx1 and an AO22x1 instantiated in its wrapper, so that no
                   consensus term passes the raw reset with test_mode at 0.
slack (shift)      Both resets are held released by case analysis in the shift
                   constraints, as the tester holds them through a shift.
routing, drc, lvs  Pins stand on M4 (west) and M3 (south) only, so none meets a
                   strap, and the south pins keep clear of the M3 pads of the
                   via stacks from the M2 rails to the M5 straps.
electrical         A 4.32 um strip on each outer edge holds rows, and each of
                   the 256 lane scan ports gets a BUFx4 level with its lane pin.
ir                 M9 stands in threes under each bump column, and M8 is an
                   even mesh. The grid script writes the feed points, which
                   signoff/fitzroy.bumps.toml carries.
=================  ==============================================================

Two changes to the clock tree came from reading the first pass of T2. Its
routed setup was -7.1 ps, on a path from ``u_regs`` (clk_cfg) to
``u_hub.u_dealer`` (clk_core) that carried 13 hold buffers. The capture
clock read 465.6 ps at global routing and 382.3 ps once extracted, because
the tree builder's double-spacing rule on its upper nets lowered their
extracted capacitance by about 25% (70.6 fF against 56.3 fF on
``clkbuf_1_0__f_clk_core``), which global routing's estimate does not know.
Hold had been repaired against the late estimate. The upper nets now keep
the default rule. The SRAMs are also clocked 29 to 44 ps ahead of their
flops, since the tile banks' inputs alone had taken some 5,000 hold buffers.

===============================  =========  =========
Figure                           Before     After
===============================  =========  =========
hold buffers                     12,307     6,334
cells after global routing       68,567     63,295
worst setup at SS, extracted     -7.1 ps    +119.6 ps
worst hold at FF, extracted      +10.5 ps   +11.1 ps
router markers off the notch     3          0
===============================  =========  =========

The 600 markers that the router still counts lie on the pins along the
notch, where each pin meets the outline. The sign-off routing check does not
count them.

2 Sign-off run
==============

The whole run took 80 minutes, 72 of them in DRC on 231 of the die's 1,152
windows. It ended SIGNOFF FAIL with 21 checks passed. Seven of the eight failures
are the pending rows of T1 (crossings, routing, ir, drc, lvs, slack and
electrical), which now pass and only ask for the rows to go::

    FAIL  crossings    3 of 4 items passed
          fail pending/*: nothing fails under the pending row fitzroy:crossings: remove the row
    FAIL  levels       0 of 1 items passed
          fail lane: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  record       0 of 1 items passed

The levels check fails because no lane run had judged the lane's GDS in
this build folder. The figures of the run are listed below.

===============================  ======================================
Figure                           T2
===============================  ======================================
setup slack, func, SS            +115.1 ps
hold slack, func, FF             +11.2 ps
setup and hold, shift            +4,315 ps, +11.2 ps
clock skew, port skew            55.2 ps, 19.9 ps
static IR drop, VDD and VSS      0.95%, 1.09%
power (workload)                 59.6 mW, without the lanes (T3)
DRC                              0 (171,000 markers in stock rules)
router violations                0
placed cells, own synthesis      63,295, 42,097
===============================  ======================================

Not run in T2: the lane's own whole run on this GDS, the record, and the
project's own checks, which came after it (run records in runs.rst).
