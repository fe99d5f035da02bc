.. ==========================================================================
.. s1_bench.rst : first sign-off runs of the testbench and constraints
.. ==========================================================================

=======================================================
S1, S2 and E1: testbench, mutants and early sign-off
=======================================================

S1 ran ``signoff run signoff/fitzroy.toml --only lock,design,bench``. All
eleven runs passed::

    PASS  bench        15 of 15 items passed, 78 s
    figures: bench_pass1_block_cycles=52 bench_table_build_cycles=3439

The runs took 42 s together in the first run, over the 40 s that the
command advises. Most of the time goes to evaluating the clock-gate models.

S2 ran the mutant check. Before it plants a mutant it runs the bench on the
RTL as Yosys reads it, and the workload failed there::

    error at cycle 12817: DHT packet beat 1 byte 5 (stream byte 5): 00, expected 01

Byte 5 of the DHT packet is BITS[1] of the first table, so the table
builder is read differently by Yosys and by Verilator. The same difference
would reach the synthesized netlist. This is open and listed.

E1 ran the early sign-off on the placed DEF of each level. Lock, taps, sdc,
constrained and exceptions pass at both levels.
