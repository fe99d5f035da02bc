.. ==========================================================================
.. l1_lane_signoff.rst : the lane routed and signed off
.. ==========================================================================

=====================================
L1: the lane routed and signed off
=====================================

L1 took the lane of R5 through the clock tree, routing, fill and GDS, wrote
its LEF and its SS, TT and FF views from the routed database, one corner per
session, and ran the whole sign-off command with ``--record``. Every check
passed::

    PASS  slack        36 of 36 items passed, 248 s
    PASS  drc          3 of 3 items passed, 942 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  ir           2 of 2 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 979 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stages are listed below, with setup at SS and hold at each corner. Both
corners are loaded from the clock tree on.

===============  =======  ==============  ============  ===========  ============
Stage            Cells    Worst setup     Hold SS / FF  Overflow     Router DRC
===============  =======  ==============  ============  ===========  ============
place (ideal)    25,587   +114.8 ps       -10.3 / -     -            -
cts              28,769   +81.9 ps        23.7 / 10.0   -            -
global route     31,407   +84.7 ps        28.1 / 15.0   0            -
detailed route   31,407   +92.4 ps        21.7 / 8.3    -            0
sign-off         31,407   +98.0 ps        - / +8.0      -            0
===============  =======  ==============  ============  ===========  ============

The sign-off figures of the run are listed below.

========================================  ==================
Figure                                    Value
========================================  ==================
setup slack, func SS                      +98.0 ps
hold slack, func FF                       +8.0 ps
setup slack, shift SS                     +4,599 ps
clock latency, skew, slew                 187 ps, 16.4 ps, 41 ps
port skew                                 7.8 ps
power (workload, TT)                      22.8 mW, 18.0 mW of it macros
static IR drop                            0.88% (6.1 mV), limit 1.0%
lines and branches covered                98.9%, 97.6%
mutants caught                            86.7%, control 95%
DRC violations                            0 (18,820 stock markers)
========================================  ==================

The clock tree has 337 clock buffers and the 140 clock gates, with a skew
bound of 30 ps. The six macros are taken off the clock net before the tree
and each gets a leaf buffer beside the register leaf nearest its clock pin.
Hold repair added 2,988 buffers after the tree and 2,662 at global route,
most of them on scan hops at FF. The hold margin at global route was raised
from 10 to 15 ps, which took final hold at FF from +1.7 to +8.3 ps for about
1,900 more buffers, because flat timing at the top is expected to read a
few picoseconds worse than the lane alone.

Open: the stage-margin target reads 81.9 - 30 = 51.9 ps after the tree
against 92.4 ps extracted, 40 ps apart on worst slack, while both WNS are 0.
The parasitic correlation is not measured yet. The macros' views are typical
only, so the timing, power and IR figures that rest on them are estimates.
