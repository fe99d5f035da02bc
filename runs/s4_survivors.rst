.. ==========================================================================
.. s4_survivors.rst : tests for the surviving mutants
.. ==========================================================================

=====================================
S4: tests for the surviving mutants
=====================================

S3 left seven survivors. Each was traced to the port behaviour that it
changes, and four now fail a run. The other three change nothing that an
input can reach. The table below gives each one.

========  ============================  =========================================================
Survivor  Place                         Result
========  ============================  =========================================================
5         lane_infifo.sv:60             No input reaches it. For k = 7 the compare is decided
                                        by ``total[3]`` alone, over all 16 values of ``total``,
                                        and the other term is always true for a 3-bit base.
6         top_control.sv:136            Caught by ``intervals``: the new case ``split_marker``
                                        is 20 MCUs wide (10100b), and the mutant stops with
                                        error 0x10.
15        lane_frontend.sv:137          No input reaches it. On that branch ``first_unit`` can
                                        only be 1, 2 or 3, all with bit 2 at 0.
17        lane_decode.sv:131            Caught by every full job: ``bits_in_space`` must be 0
                                        while the DHT packet is offered.
90        lane_frontend.sv:127          Caught by ``intervals``: ``split_marker`` ends each
                                        interval so that the last symbol is decoded before the
                                        marker's code byte arrives, and the bench holds back the
                                        chunk's last beat for 64 cycles.
96        top_assembler.sv:287          No input reaches it. The drain state is entered only
                                        with the packet's last beat loaded, and the drain and
                                        idle states drive the same outputs.
103       top_control.sv:496            Caught by ``reset_cfg``: a register reset after a whole
                                        job must clear ``BUILD_CYCLES``.
========  ============================  =========================================================

The mutant check after these tests::

    PASS  mutants      2 of 2 items passed, 462 s
        note: survivor 5 (all): rtl/lane_infifo.sv:60
        note: survivor 15 (all): rtl/lane_frontend.sv:137
        note: survivor 96 (control): rtl/top_assembler.sv:287

The bench's eleven runs took 27.0 s together. ``no_restart`` went from 45 to
24 MCUs and ``pass2_long`` from 42 to 30 MCUs to keep that time, each still
larger than the FIFO or the quarter that it tests. A formal proof of
survivor 96 did not finish in 37 minutes, so its case rests on the reasoning
above. Two points stay open: ``split_marker`` tests the marker path only
while the decoder's latency stays under the 64-cycle hold, and the count of
hung mutants varied between runs with the machine's load.
