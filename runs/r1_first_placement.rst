.. ==========================================================================
.. r1_first_placement.rst : first placement of both levels
.. ==========================================================================

=========================================
R1 and R2: first placement of both levels
=========================================

R1 took the whole RTL through synthesis, floorplan, power grid, scan swap,
global and detailed placement and scan stitching at both levels, with
``BLOCK_BUFFERS`` at 2. Both levels met 1.25 ns at SS with their scan flops
and clock gates in. The top's flow check failed on its scan chains::

    scan_chains              FAIL  20
        chain 132 holds 508 flops
        chain 133 holds 508 flops

The top's own logic has 10,161 flops on ``clk_core`` and 232 on
``clk_cfg``, against the 24 chains of the interface (20 of them on
``clk_core``). The top's logic is larger than planned because every lane
port has two register stages on the top side and the crossbar registers its
128-bit paths twice. The fix was to give the top 40 chains, two on
``clk_cfg`` and 38 on ``clk_core``, and to widen ``scan_in`` and
``scan_out`` to 168 bits. R2 placed the top again.

========================  ===========  ===========
Top                       R1           R2
========================  ===========  ===========
chains on clk_core        20           38
longest chain             509          268
placed cells              65,290       64,661
worst setup slack         +127 ps      +125.5 ps
flow checks               1 failed     all pass
========================  ===========  ===========

Not checked in these runs: hold (no clock tree yet), routing, extraction.
The top's synthesized size (41,903 cells) is over the specification's
36,000, and placement adds 23,000 buffers on the long wires of the sparse
die. That stays open.
