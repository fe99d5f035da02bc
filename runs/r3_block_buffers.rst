.. ==========================================================================
.. r3_block_buffers.rst : choice of the block buffer count
.. ==========================================================================

===========================================
R3 and R4: choice of the block buffer count
===========================================

The lane was synthesized at each allowed ``BLOCK_BUFFERS``, and the
workload was run at each count by ``tests/block_buffers.sh``, since the
testbench may not override parameters. The results are listed below.

=======  ==========  ==========  =============  ===================
Buffers  Lane cells  Lane flops  Block cells    pass1_block_cycles
=======  ==========  ==========  =============  ===================
1        24,066      7,759       138,167        52
2        26,431      8,918       147,627        52
3        29,006      10,077      157,927        51
=======  ==========  ==========  =============  ===================

Block cells are four lanes and the top's own 41,903 cells, from synthesis.
One buffer comes nearest the planned 118,000 and meets the pass-1 limit of
56 cycles, because the symbolizer takes its copy of each finished block at
once and the buffer is free 8 cycles after its last row write. Three
buffers would also need more than 32 chains of 300 flops. The lane's
default became 1, and R3 and R4 placed both levels with it.

================  ===========  ===========
Lane              R1 (2)       R3 (1)
================  ===========  ===========
placed cells      28,246       25,632
flops             8,918        7,759
longest chain     279          243
worst slack       +170 ps      +130.9 ps
================  ===========  ===========

The script was also seen to stop on a bad count (4) and, in its first
version, on a workload log whose last line is the simulator's report rather
than the verdict; it now reads the verdict line itself.
