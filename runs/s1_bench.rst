.. ==========================================================================
.. s1_bench.rst : first sign-off runs of the testbench and constraints
.. ==========================================================================

======================================================
S1 to S3 and E1: testbench, mutants and early sign-off
======================================================

S1 ran ``signoff run signoff/fitzroy.toml --only lock,design,bench``. All
eleven runs passed::

    PASS  bench        15 of 15 items passed, 78 s
    figures: bench_pass1_block_cycles=52 bench_table_build_cycles=3439

The runs took 42 s together in the first run, over the 40 s that the
command advises. Most of the time goes to evaluating the clock-gate models.

S2 ran the mutant check. Before it plants a mutant it runs the bench on the
RTL as Yosys reads it, and the workload failed there::

    error at cycle 12817: DHT packet beat 1 byte 5 (stream byte 5): 00, expected 01

Byte 5 of the DHT packet is BITS[1] of the first table. Running Yosys on one
builder module at a time located it in ``builder_dht``, whose byte packing
used a variable-start part-select write. Yosys reads it correctly but writes
it back as a select that starts at a negative bit, which Verilator misplaces
(Icarus follows the standard). Synthesis was not affected: the netlist is
the same before and after the change, and a gate-level run of all eleven
bench runs on the synthesized top and lane passed. The byte is now written
through a decode of its slot, which Yosys proves equal to the old form.

S3 ran the mutant check again on that RTL::

    PASS  mutants      2 of 2 items passed, 649 s

It caught 26 of 30 mutants (85% needed) and 17 of 20 in control logic (70%
needed). Seven survived, in ``lane_infifo.sv:60``, ``top_control.sv:136``
and ``:496``, ``lane_frontend.sv:127`` and ``:137``, ``lane_decode.sv:131``
and ``top_assembler.sv:287``. Each is to get a better test.

E1 ran the early sign-off on the placed DEF of each level. Lock, taps, sdc,
constrained and exceptions pass at both levels.
