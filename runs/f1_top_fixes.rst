.. ==========================================================================
.. f1_top_fixes.rst : release 1.4, the top's reset and input space fixes
.. ==========================================================================

========================================================
F1, F2 and V9: release 1.4, the top's four faults mended
========================================================

Release 1.4 mends four faults of release 1.1's top logic, which releases
1.2 and 1.3 carry: ``bits_in_space`` stayed 1 in the cycle after a beat for
its lane, a core reset at the end of a pass set DONE and ABORTED together,
a register reset left a table read running in the core, and a core reset of
one ``clk_core`` cycle was not seen by the register side. The mends are a
patch of the top's RTL (``eco/fixes/rtl.patch``) after release 1.1's, with
one bench run for each fault (``eco/fixes/bench.patch``). The top was laid
out again on the recovery's flow, outline, pins and lanes in
``build/fixes``. F1 laid out a first version of the patch, F2 the release
version, and V9 is ``make signoff`` from a clean checkout.

.. image:: images/fixes_fitzroy_final.png

The picture shows the routed top of F2. Its floorplan, macro places, pins
and power grid are those of release 1.3.

1 Faults and mends
==================

Each bench run below was written from the interface description and the
failing cases, and was run on the patched copy of release 1.1 (with the
bench's ID set back to 0x465A0101, so that only the new check fails) and on
release 1.4's. The failing lines on release 1.1 are listed below.

====================  ===================================================================================
Run                   First failure on release 1.1
====================  ===================================================================================
``paced_chunks``      bits_in beat 0 of a 2-beat chunk for lane 1 started with room taken after 5
                      cycles, slower than one beat per four cycles (4 errors)
``pass_end``          STATUS is 0x00001020 after rst_core_n asserted at the last beat of the data
                      packet, taken on a clk_cfg edge: DONE2 and ABORTED both set (4 errors)
``cfg_pulse``         rst_cfg_n low for 2 clk_core cycles from 1 cycle after a TABLE_DATA address was
                      taken: the next TABLE_DATA read returns 0x01e18562 OKAY, not 0x03020100 (6 errors)
``core_pulse``        STATUS is 0x00000000 40 cycles after rst_core_n was low for one clk_core edge
                      between clk_cfg edges in pass 1, expected 0x00001000 (4 errors, the port locked
                      at 3 and 5 cycles after a read's address among them)
====================  ===================================================================================

``bits_in_space``. The parser's space flag of lane j was registered from a
quiet count that clears only at the edge after a beat for lane j, so it
read 1 for one cycle after that beat. The flag now also falls in the edge
that takes the beat (``lane_busy`` in its input).

Pass end and core reset. The register side set ABORTED from a core reset
and the BUSY bits of the previous ``clk_cfg`` edge, while the DONE event of
the same pass could reach the same edge. The core's reset also cleared the
events, so a DONE event could be cut short. ABORTED is no longer set by a
core reset in a cycle that brings DONE1 or DONE2. Events are raised only
out of core reset, a core reset no longer cuts them short, and a register
reset clears them.

Register reset and table read. The read in flight, its lane and the
table-read event were cleared only by the core's reset, so the old word
reached the registers as the answer to the next read. The core now takes no
table request while the registers are in reset, clears the pending read and
the events, and drops the late answer of a read that the reset cut off.

Short core reset. The registers sampled the core reset, a ``clk_core``
level, only at ``clk_cfg`` edges, so a reset of one ``clk_core`` cycle
between two of them was never seen. The reset is now held one more
``clk_core`` cycle for the registers (``core_reset_held`` in ``fitzroy``).

``ID`` reads 0x465A0104.

2 Runs
======

The layout runs are listed below. Each ran ``make final-fitzroy-fixes`` on
its tree with the recovery's lane (K7's layout, built again byte for byte
in this build folder, DEF ``2eb6d12b``).

====  ===========  ========================================  ========  =========  =========  ===========  ============
Run   Commit       Patch                                     Setup SS  Hold FF    Placed     Hold bufs    DEF
====  ===========  ========================================  ========  =========  =========  ===========  ============
F1    (trial)      without the events' gate on the core      +90.4 ps  +10.8 ps   64,637     5,998        ``cd4c9ebf``
                   reset
F2    ``583eaf1``  release 1.4                               +57.2 ps  +11.2 ps   65,147     7,862        ``b5453732``
====  ===========  ========================================  ========  =========  =========  ===========  ============

F1's patch passed three of the four runs. With the events no longer
cleared by the core reset, a pass whose last beat fell in the first cycle
of a core reset raised its DONE event from the state of that cycle, after
the register side had already set ABORTED, so ``pass_end`` read DONE2 and
ABORTED at one offset (BUILD, DONE1 and ABORTED, at another). The outputs
are gated by the core reset in that cycle, so the beat is not taken. F2's
patch raises events only out of core reset, and every run of the bench
passed, also with ``BLOCK_BUFFERS`` at 3.

3 Hold buffers
==============

The layout changes with any change of the netlist, and F2's top has 1,864
hold buffers more than F1's and release 1.3's, over the recovery's goal of
6,278 (``make hold-buffers-fixes``)::

    hold-buffers fitzroy: 7862 against goal 6278: FAIL
    hold-buffers block: 17202 against goal 17314: PASS

The classes that grew, against release 1.3 (K7) counted by the same script:

========================  =======  =======
Class                     1.3      1.4
========================  =======  =======
D pins in ``u_parser``    27       606
output ports              615      1,249
lane inputs               5        196
other logic               455      805
scan input ports          45       283
========================  =======  =======

The mean clock arrival of the port registers at FF, to which every port
budget is counted, came out at 235.5 ps against 250.0 ps in release 1.3,
because the hub's reader, dealer and crossbar registers sit on earlier
leaves (means of 237.5, 231.9 and 245.8 ps against 248.9, 250.7 and
253.6). The parser's input registers kept their arrival (254.5 ps against
259.2), so they lie 19 ps behind the mean, not 9, and their inputs, whose
minimum delay is 0, take the hold buffers. No setting of the recovery's
flow aims the input registers at the mean, and none was tried here. The
whole block stays within its goal, and the top's count stays listed
(``hold_buffers_fixes``).

4 Sign-off
==========

F2's top was run with ``signoff run signoff/fitzroy_fixes.toml -j 8
--record`` on the working tree of ``057ed4a``, after the recovery's lane
(``lane_recovery``: SIGNOFF PASS, 29 checks) on the same build.

The run gave SIGNOFF PASS. Lines of its report::

    PASS  bench        16 of 16 items passed, 736 s
    PASS  coverage     7 of 7 items passed, 964 s
    PASS  rtl          7 of 7 items passed, 1045 s
    PASS  power        4 of 4 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 2082 s
    PASS  gatesim      24 of 24 items passed, 2248 s
    PASS  mutants      2 of 2 items passed, 3574 s
    PASS  drc          3 of 3 items passed, 4353 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fitzroy_fixes: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant draw caught 28 of 30 and 19 of 20. Its three survivors are
release 1.0's (``lane_infifo.sv:60``, ``lane_frontend.sv:137``,
``top_assembler.sv:287``), whose proofs ran on the frozen RTL and were not
run again on the patched copy. The bench covers 99.9% of lines and 99.7%
of branches. The rtl check rests 26 compare points on random cycles, as in
every release, and ``make equivalence-fixes`` proves the final netlist
equal to the RTL in full.

5 Before and after
==================

The figures of release 1.3 (K7) and of release 1.4 (F2) are listed below.

=========================================  ==================  ==================
Figure                                     Release 1.3 (K7)    Release 1.4 (F2)
=========================================  ==================  ==================
setup slack at SS, sign-off                +73.5 ps            +35.0 ps
hold slack at FF, sign-off                 +10.9 ps            +11.2 ps
placed cells of the top                    62,633              65,147
hold buffers, top                          5,999               7,862
hold buffers, whole block                  15,339              17,202
workload power at TT, with the lanes       151.821 mW          151.988 mW
leakage at TT                              1.3031 mW           1.3032 mW
static IR drop (limit 2.0%)                1.18%               1.18%
mutants caught, all and control            not recorded        28 of 30, 19 of 20
flat timing, setup at SS, hold at FF       +61.1 ps, +1.7 ps   +42.6 ps, +10.5 ps
stage margin gap of the top (limit 30 ps)  -6.3 ps             +8.6 ps
nets within 15% (correlation, top)         57.3%               57.3%
=========================================  ==================  ==================

6 Open and unchecked
====================

* The parasitic correlation misses at release 1.4 as everywhere
  (``correlation_fixes``): 57.3% of nets within 15% on F2, mean -0.9%.
* The top's hold buffers (section 3).
* A core reset that overlaps the end of a register reset during a pass
  clears the core's pending ABORTED report, and the register side, just out
  of reset, sees no BUSY bit, so neither DONE nor ABORTED is set. The
  pending report needs the core reset to start from a known value at power
  up, so it was left as it is. No bench run covers two overlapping resets.
* ``paced_chunks`` uses a fixed chunk pattern that makes the late beat at
  interval ends, not the long random runs in which about one chunk in 300
  to 3,000 was late. The pass-1 sweep of ``pass_end`` runs on ``BUILD``; a
  pass 1 with input was swept only outside the bench.
* The bench's twelve runs took 28.7 s with the sign-off command's build
  settings on a loaded machine, and 46.2 s with a Verilator build at its
  default optimization, against the plan's 40 s.

7 Clean checkout
================

Run V9 started ``make signoff`` in a clean clone of ``167c53c`` with an
empty home folder, moved to ``d9b4459`` before its release 1.4 steps.
Release 1.0's lane and top came out byte for byte as released (DEFs
``b7c5a00a`` and ``a1f7570e``) and the lane passed (SIGNOFF PASS, 29
checks). The run was stopped during the top's sign-off, because a run
through every release would not have ended within the session. In the
same clone ``make final-fitzroy-fixes`` built the recovery's lane and
release 1.4's top with DEFs equal to K7's and F2's (``2eb6d12b``,
``b5453732``), and the recovery's lane passed (SIGNOFF PASS, 29 checks, the
record included). ``make signoff-fixes`` was started beside the lane's run,
and its run of the top failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 60.472, recorded as 151.99 (within 3.04)
    SIGNOFF FAIL fitzroy_fixes (not signed off): 28 passed; failed: levels, record

The lane's run had not ended when the top's began, so the top found no
finished run of the lane and counted its power without the lanes. Once the
lane's run had ended, the three checks ran again on the same build in a
folder of their own::

    PASS  power        4 of 4 items passed, 562 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s

The own checks of release 1.4 in V9 gave the figures of F2 and failed only
on the correlation and the top's hold buffers. Releases 1.2 and 1.3 were
not signed off again in V9.
