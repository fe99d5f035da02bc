.. ==========================================================================
.. s5_lane_survivors.rst : survivors of the lane's mutant draw
.. ==========================================================================

=======================================
S5: survivors of the lane's mutant draw
=======================================

The lane's draw runs the top testbench with each mutant planted in all four
lanes, and it left four survivors. Each was traced from the changed signal
to the lane's ports as the design plan gives them in sections 5.1 and 5.2.
Three change no port in any cycle. Survivor 14 only lets the lane take its
next block one cycle sooner after an interval's flush, with every byte the
same. No requirement bounds that timing from below, so it got no test
either, and the bench is unchanged. The table below gives the trace of each.

========  ============================  =========================================================
Survivor  Place                         Result
========  ============================  =========================================================
14        lane_symbolizer2.sv:123       Timing only. The mutant holds ``gap`` at 0, and its one
                                        reader is ``hold_take`` (line 83), so the first block
                                        of the next interval can be taken in the cycle after
                                        the flush instead of one cycle later. The bytes cannot
                                        change. The flush clears the packer's fill
                                        (lane_packer.sv:98), and the DC symbol that follows has
                                        at most 16 + 11 bits, too few to complete a 32-bit word
                                        (line 115). Nothing reaches the word stage in the cycle
                                        that writes the tail word (line 216), and the first AC
                                        symbol comes a cycle later still.
15        lane_infifo.sv:68             No input reaches it. The mutant is in ``remainder[1]``,
                                        whose source is byte lane 1 only when ``base`` is 0 or
                                        4. Remainder bytes are kept only when ``total`` reaches
                                        8 (line 92), and with 1 to 4 bytes a word a base of 0
                                        or 4 leaves no byte over (line 96). The byte stays above
                                        the packed count and reaches the FIFO only through
                                        ``merged`` (line 61) in the word written with
                                        ``in_last``, after the final marker's second byte. The
                                        front end stops at the marker and drops the rest of
                                        that word (lane_frontend.sv:120 to 133).
16        mem_256x64.sv:14              No input reaches it. The write enable implies the chip
                                        enable (lane_encoder.sv:51 and 57), so the table keeps
                                        the same words, and only ``rd_out`` changes, after a
                                        cycle with no access. Both readers sample it only in
                                        the cycle after an access: the table read data
                                        (line 72) and the code fields (line 100). The packer
                                        uses the code fields with ``code_valid`` alone and
                                        ignores them for a flush (lane_packer.sv:88), whose
                                        lookup is the one symbol that makes no access.
97        lane.sv:412                   No input reaches it. The decode side sets ``pass1_done``
                                        only with every block buffer empty and the decoder and
                                        requantizer idle (lane_decode.sv:498). ``complete`` is
                                        set only for an allocated buffer and clears with
                                        ``busy`` (lane_blockbuf.sv:122 to 134), the idle
                                        requantizer has no event queued and no ``end_valid``
                                        (lane_requant.sv:542), and in the done state the
                                        decoder is given no interval (lane_decode.sv:178
                                        and 230).
                                        No block completes until ``pass1_start``, abort or
                                        reset clears ``pass1_done``, so ``sym_valid``
                                        (lane_blockbuf.sv:221) is 0 whenever it is 1.
========  ============================  =========================================================

The reasons were also checked by simulation. A copy of the RTL outside the
repository was given probes and a switch for each mutant, and ran the
twelve bench runs and the backpressure run of all 19 full cases at three
seeds, 69 runs in all. The source of ``remainder[1]`` was byte lane 1 in
13,144 stores. The encode table's read data was used 137,165 times, never
after a cycle with no access. The decode side's ``pass1_done`` was 1 in
2.6 million lane cycles and never met ``sym_valid``. Each mutant passed all
69 runs. The gap held back a take only in ``density``, twice in lane 0, and
with survivor 14 the data packet of the bench's ``density`` run ends
2 cycles sooner, with 129 of its 230 beats 1 or 2 cycles early and every
byte the same.

The top's draw still leaves the three survivors of S4. With their full
descriptions from the run below, S4's reasons were checked against the RTL,
and all three hold.

* Survivor 5 holds ``total[2]`` at 1 in ``4'(k) < total`` for k = 7. For
  every 4-bit value, 7 is below ``total`` exactly when ``total[3]`` is 1, so
  bit 2 never decides the compare.
* Survivor 15 holds ``first_unit[2]`` at 0 in ``first_unit != UNIT_FILL``.
  ``unit_at`` returns codes 0 to 4 only. Clearing bit 2 leaves 1 to 3 as they
  are and turns 4 into 0, and neither 4 nor 0 is FILL (3), so the compare is
  unchanged inside that branch and outside it.
* Survivor 96 inverts ``out_last_q`` in the drain state's exit. Every entry
  to that state loads a beat with ``out_last_q`` at 1 (top_assembler.sv:218
  with at most 16 bytes, and :222), and in that state only an abort or a
  reset changes it. The mutant therefore stays in the drain state where the
  RTL returns to idle. The two states take no byte, drive the same readies
  and valids, and leave on the same starts, aborts and resets.

The mutant checks were run with ``signoff run signoff/lane.toml --only
mutants -j 4`` and ``signoff run signoff/fitzroy.toml --only mutants -j 4``.
Their figures are listed below, with a hung mutant counted as caught.

================  ========  ========  ==================
Draw              All       Control   Survivors
================  ========  ========  ==================
lane, before      27 of 30  19 of 20  14, 15, 16, 97
lane, after       27 of 30  19 of 20  14, 15, 16, 97
top               28 of 30  19 of 20  5, 15, 96
================  ========  ========  ==================

The lane's check before this record::

    PASS  mutants      2 of 2 items passed, 290 s
        note: all: set aside by rule, without proof, and redrawn: 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 14 (all): rtl/lane_symbolizer2.sv:123: the value after 'if (reset) begin' stuck at 0, in the logic of u_encode.u_symbolizer2.gap
        note: survivor 15 (all): rtl/lane_infifo.sv:68: u_decode.u_infifo.in_data[15] inverted in 'in_data[8 * lane +: 8]', in the logic of u_decode.u_infifo.remainder (Yosys's $shiftx, pin A, bit 15 of 32)
        note: survivor 16 (all): rtl/mem_256x64.sv:14: u_encode.u_encoder.u_table.ce stuck at 1 at pin ce_in of u_encode.u_encoder.u_table.u_macro
        note: survivor 97 (control): rtl/lane.sv:412: u_decode.u_blockbuf.sym_valid stuck at 0 in '~sym_valid', in the logic of pass1_done

Run again after this record, with no bench file changed, it gave the same
lines in 300 s. The top's check::

    PASS  mutants      2 of 2 items passed, 690 s
        note: survivor 5 (all): rtl/lane_infifo.sv:60: u_lane0.u_decode.u_infifo.total[2] stuck at 1 in '4'(k) < total', in the logic of u_lane0.u_decode.u_infifo.g_merge[7].hit (Yosys's $lt, pin B, bit 2 of 4)
        note: survivor 15 (all): rtl/lane_frontend.sv:137: u_lane1.u_decode.u_frontend.first_unit[2] stuck at 0 in 'first_unit != UNIT_FILL', in the logic of u_lane1.u_decode.u_frontend.emitted_count (Yosys's $ne, pin A, bit 2 of 3)
        note: survivor 96 (control): rtl/top_assembler.sv:287: u_assembler.out_last_q inverted in 'out_valid_q && bits_out_tready && out_last_q', in the logic of u_assembler.phase

None of the seven was proved by a tool, because the check's proofs did not
finish, so their cases rest on the traces and the runs above. Survivor 14
remains a real difference in timing. A check that pins the cycle of a data
beat would catch it, but it would test no requirement and fail on any change
of the lane's pace, so none was added. The bench keeps its twelve runs,
which took 26.97 s together.
