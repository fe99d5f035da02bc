.. ==========================================================================
.. e2_survivor_proofs.rst : equivalence proofs of the surviving mutants
.. ==========================================================================

=================================================
E2: equivalence proofs of the surviving mutants
=================================================

The sign-off mutant check leaves seven survivors, four in the lane's draw
and three in the top's. S5 traced each of them by reading and found that
six change no output and one (lane 14) changes only the pace of the lane.
None of the seven had been proved by a tool. Each survivor was now written
as a patch of the frozen RTL (commit ``9e2ef1f``) and proved against the
frozen design with the equivalence tool. Three are proved equivalent. The
other four have no proof, for the reasons given in section 3.

1 Method
========

Every patch lies in ``tests/cases/survivors`` and is applied to a copy of
``rtl`` under the build folder. The reference is the frozen RTL as the
synthesis tool reads it. The candidate is the patched copy, synthesized by
the flow's own script with its inner stages kept as hints. The two are
compared after the same synchronous reset from a common reset,
with the macros compared as boxes at their pins. After a pass the same
netlist is proved to implement the patched RTL (as the flow's own netlist
proof does), so that the pass holds for the mutant and not only
for its synthesis. Only exit 0 counts as a pass. Exit 2 (no answer) is
undecided and is no pass.

A survivor is tried on the lane or on the smallest module that holds it,
and on the next unit after no answer. A proof of a submodule leaves its
inputs free, so its pass also holds at the level above, while a
difference there may be unreachable. The units and their settings are
listed in the table below.

=================  ==========  ====================  ======  ===============================
Unit               Clock       Reset                 Cycles  Held at 0
=================  ==========  ====================  ======  ===============================
lane               clk_core    rst_core_n = 0        2       scan_en, test_mode
lane_symbolizer2   clk         reset = 1             2       test_enable
lane_infifo        clk         clear = 1             2       none
top_assembler      clk         rst_n = 0             2       none
fitzroy            both        both resets = 0       4       scan_en, test_mode (lanes boxed)
=================  ==========  ====================  ======  ===============================

Each proof had a wall budget of 1200 s on 3 threads. The lane has about
24,100 cells and 7,759 registers after synthesis. The frozen lane's own
netlist is proved equal to its RTL in 10 s with the same settings, so the
time of a survivor's proof goes into the mutant's difference alone.

2 Results
=========

The table below gives the result of each survivor with the time of its
proof, as written to ``verdicts.txt`` by ``make survivor-proofs``.

==========  ==========================  =========================================  ======
Survivor    Patch                       Unit and result                            Proof
==========  ==========================  =========================================  ======
lane 14     lane_14.patch               lane: undecided (exit 2)                   1063 s
                                        lane_symbolizer2: not equivalent with      17 s
                                        free inputs, ``hold_take`` in frame 38
lane 15     lane_15.patch               lane: undecided (exit 2)                   1086 s
                                        lane_infifo: not equivalent with free      3 s
                                        inputs, FIFO ``wdata_in[15]`` in frame 8
lane 16     lane_16.patch               lane: not equivalent, macro pin            92 s
                                        ``ce_in`` in frame 1
lane 97     lane_97.patch               lane: undecided (exit 2)                   1097 s
top 5       top_5.patch                 lane: equivalent                           17 s
top 15      top_15.patch                lane: equivalent                           18 s
top 96      top_96.patch                top_assembler: equivalent                  146 s
==========  ==========================  =========================================  ======

Each pass was followed by the proof that the netlist implements the patched
RTL, which passed in 19 s, 20 s and 3 s. The whole target took 3,652 s. The
tool's own lines for the passes and misses quoted here are kept in
``tools/proof_excerpts.txt``.


The next table sets these results against the state after S5.

=================  ==============================  =====================================
Survivor           After S5                        After E2
=================  ==============================  =====================================
lane 14            timing only, by reading         undecided at the lane, difference in
                                                   lane_symbolizer2 (expected)
lane 15            no input reaches it, reading    undecided at the lane, difference on
                                                   the FIFO macro's write data
lane 16            no input reaches it, reading    difference at the macro pin ``ce_in``
lane 97            no input reaches it, reading    undecided at the lane
top 5              no input reaches it, reading    proved equivalent at the lane
top 15             no input reaches it, reading    proved equivalent at the lane
top 96             no input reaches it, reading    proved equivalent at top_assembler
=================  ==============================  =====================================

3 Survivors
===========

3.1 Lane 14
-----------

The patch holds the next value of ``gap`` at 0. S5's simulation showed a
real difference at the lane's ports (the ``density`` run ends 2 cycles
sooner), so no proof of this mutant can pass. At the lane the tool found
neither a relation nor a trace.

In lane_symbolizer2 the difference appears at ``hold_take`` in frame 38,
which is the one reader of ``gap``. That this trace is reachable in the
lane rests on S5's simulation, not on a proof.

3.2 Lane 15
-----------

The patch inverts bit 15 of ``in_data`` in the select of ``remainder[1]``.
At the lane the result was no answer, as for lane 14. In lane_infifo the
tool found a difference at the FIFO macro's ``wdata_in[15]`` in frame 8.
Its trace clears the packer and then offers two words of 4 bytes without
``in_last``, and frame 8 takes no word, so the macro's write enable is low
there. The second word leaves a base of 4, so ``remainder[1]`` is stored
from byte lane 1, and ``merged[1]`` shows the stored byte on the write data
in every idle cycle after it. Words of 4 bytes are what the lane receives
(S5 counted 13,144 such stores in the bench runs), so the same difference
is reachable at the lane's FIFO pins. With the macros compared at their
pins, no proof at the lane can pass, and the tool's exit 2 only means that
it did not find that trace. The survivor's case is that the changed byte
reaches the macro only as idle write data or above the count of the word
written with ``in_last``, which the front end drops. That case depends on
the FIFO's and the front end's behaviour and still rests on S5's reading.

3.3 Lane 16
-----------

The patch ties the chip enable of the encode table to 1. The macro is a box
compared at its pins, and ``ce_in`` is one of them, so the proof must find
a difference wherever the encoder makes no access.

This result says only that the mutant reaches the pin. The tool looks only
near the first difference in a design of this size, so it does not even
show that the macro's other pins stay equal. A statement about the lane's
outputs needs the macro's behaviour in both designs. Two trials outside the target tried that. With the
encode table's simulation model in place of its macro in both designs, the
difference moved one stage on, to ``wdata_in[13]`` of the output FIFO's
macro in frame 27 (1089 s). In that trace the packer's ``word_valid``
stays 0, so this is again write data in a cycle with no write, carried by
the packer's data registers, which load in every cycle. With the output
and input FIFOs modelled as well (about 136,000 cells and 49,000
registers), the result was no answer after 1179 s. Note that such a proof
would rest on the model being true to the macro in cycles without an
access, which are the cycles that this mutant changes. Survivor 16
therefore stays with S5's reading, which is also the kind of mutant that
the check sets aside as a change of a RAM's idle pins.

3.4 Lane 97
-----------

The patch holds ``sym_valid`` at 0 in the term ``~sym_valid`` of
``pass1_done``. No macro is involved, so a proof at the lane could pass.
It needs S5's invariant that ``sym_valid`` is 0 whenever the decode side
reports pass 1 done, which spans the decoder, the block buffers and the
requantizer. The tool found no relation between the registers and stopped
at its share of the budget (1097 s). The diagnosis points at the data input
of ``pass1_done`` and names ``u_decode.u_blockbuf.complete`` as a partner,
which is the register of that invariant.

A later trial gave the same proof a budget of 5400 s on 3 threads. It
again found no relation, and the search for one used up its share after
3836 s (exit 2). The diagnosis named the same register,
``u_decode.u_blockbuf.complete``, as the partner of the symbolizer's
``block_valid``.

3.5 Top 5 and top 15
--------------------

Both patches change lane files, so every lane carries the mutant. Both were
proved equivalent at the lane in 17 s and 18 s. Each is a redundancy within
one cycle: for k = 7 the compare is decided by ``total[3]`` alone, and
``unit_at`` returns codes 0 to 4 only, none of which changes the test
against ``UNIT_FILL`` when bit 2 is cleared. The proof assumes
``scan_en`` and ``test_mode`` at 0 and a reset of 2 cycles on
``rst_core_n``, which the top gives its lanes in function mode, so the
result holds for the top with the mutant in ``u_lane0`` or ``u_lane1``
alone.

3.6 Top 96
----------

The patch inverts ``out_last_q`` in the exit of ``DRAIN``. It was proved
equivalent in top_assembler with all inputs free in 146 s. The mutant
stays in ``DRAIN`` where the RTL returns to ``IDLE``, so the two designs
then hold different ``phase`` values, and the pass rests on a relation
between the registers rather than on pairing them by name. A pass with free inputs
holds for any driver, so the top needed no proof of its own.

4 Control
=========

``lane_killed.patch`` holds ``enc_out_data[0]`` at 0 on its way to
``out_data``, a mutant that every full testbench run catches. The proof
reported it as expected, with a difference at ``out_data[0]`` in frame 5
after 110 s.

The same mutant was run once more with the budget given on the command
line (1200 s) and gave the same frame in 106 s.

The first version of the target compared the designs as the flow's own
netlist proof does. There the control came out undecided after the whole
1200 s, and as a difference in frame 143 after 508 s when the budget was
600 s. The tool gives the search for a relation a share of the budget
before it looks for a trace, so a longer budget left too little time for
the trace. The target now compares both designs from a common reset, which
suits a mutant better. The results of both forms are given in the table
below.

=================  =====================================  =====================================
Survivor           As the netlist proof, 1200 s                   From a common reset, 1200 s
=================  =====================================  =====================================
lane 14            undecided (1097 s), difference in      undecided (1063 s), difference in
                   lane_symbolizer2 (23 s)                lane_symbolizer2 (17 s)
lane 15            undecided (1091 s), difference in      undecided (1086 s), difference in
                   lane_infifo (2 s)                      lane_infifo (3 s)
lane 16            difference at ``ce_in``, frame 4       difference at ``ce_in``, frame 1
                   (96 s)                                 (92 s)
lane 97            undecided (1081 s)                     undecided (1097 s)
top 5              equivalent (13 s)                      equivalent (17 s)
top 15             equivalent (13 s)                      equivalent (18 s)
top 96             equivalent (101 s)                     equivalent (146 s)
control            undecided (1200 s)                     difference, frame 5 (110 s)
=================  =====================================  =====================================

Lanes 14, 15 and 97 were also run in the form of the flow's own netlist proof at 600 s, and all
three stayed undecided. Since a longer budget can lose a trace that a
shorter one finds, an undecided result says nothing about whether a
difference exists.

5 Not proved
============

The points below were not proved, or hold only under the stated
conditions.

* Lane 14 is a real difference in pace, which S5 accepted. It has no
  proof, as none can exist, and the submodule's trace is not shown to be
  reachable in the lane.
* Lanes 15 and 16 cannot pass while the macros are compared at their pins,
  because each changes a macro's input in cycles without an access. Their
  cases rest on the macros' behaviour and on S5's reading. The trials with
  models did not decide lane 16, and lane 15 was not tried with models.
* Lane 97 is undecided at budgets of 600 s, 1200 s and 5400 s. It needs an
  invariant across the decode side, and no hint was tried.
* The passes hold for the netlist of the patched RTL against the frozen
  RTL, and that netlist was proved to implement the patched RTL as the
  flow's own netlist proof does. Both designs read the out-of-range table entries of the lane
  as x (any value for an x of the reference), so a pass allows any value there.
* Every lane proof holds ``scan_en`` and ``test_mode`` at 0 and starts from
  2 cycles of reset. Scan mode is not covered, and the control rule is only
  a best-effort guard.
* The unit ``fitzroy`` (both clocks, 4 cycles of reset, lanes as boxes) is
  needed by no survivor. It was run once on top 96 to show that the setting
  is read, and gave no answer after 1105 s.

6 Commands
==========

The technology set-up and the proofs were run from the repository's root,
with ``tools/proofs.mk`` given to make beside the Makefile. The runs were
held to 3 cores, and each proof ran on 3 threads. ::

    make BUILD=/var/cache/fitzroy-hB /var/cache/fitzroy-hB/tech/tech.tcl
    taskset -c 12-14 make -f Makefile -f tools/proofs.mk BUILD=/var/cache/fitzroy-hB survivor-proofs
    taskset -c 12-14 make -f Makefile -f tools/proofs.mk BUILD=/var/cache/fitzroy-hB survivor-control

The trial of lane 97 at 5400 s was run in the same way on a build folder of
its own::

    taskset -c 12-14 make -f Makefile -f tools/proofs.mk BUILD=/var/cache/fitzroy-hF PROOF_BUDGET=5400 survivor-lane_97

The trials of sections 3 and 4 set ``PROOF_BUDGET`` and ``PROOFS`` on the command
line, and the unit of top 96 was set with ``units.top_96=fitzroy``. The
trials with memory models used a copy of the synthesis script that reads
the models instead of the macros' libraries, with the memory limit raised
to 16,384 bits. That script and its results stay in the build folder.
