.. ==========================================================================
.. k1_hold_recovery.rst : the hold-repair recovery of release 1.1
.. ==========================================================================

==========================================
K1 to K7 and V8: the hold-repair recovery
==========================================

The recovery is release 1.1's function at 800 MHz, with its constraints,
limits, outline, pins and bumps, built in ``build/recovery`` (section 11 of
the plan). The scan chains are stitched again after the clock tree, leaf by
leaf, and the classes of hold buffers that the paths explained were fixed
at their cause. Seven runs led to the release layout, K7. The first showed
that the top's SRAM clocks fell short of their planned lead, the third
moved a buffer that logic shared with a scan output, the next two
shortened the scan wire and lowered the hold margins that flat timing did
not need, and the last two gave a scan output its own buffer and held the
top's SRAM and output registers to their leads at FF.

.. image:: images/recovery_fitzroy_final.png

The picture shows the recovery's routed top (K7). Its floorplan, macro
places, pins and power grid are those of release 1.1.

1 Runs
======

The runs are listed below. Each ran ``make final-lane-recovery
final-fitzroy-recovery`` and ``make hold-buffers-recovery`` on its tree.
Hold buffers are the cells that hold repair names, counted by
flow/checks/hold_buffers.tcl on the final databases.

====  ===========  ==============================================  ==========  =========
Run   Commit       Change                                          Lane        Top
====  ===========  ==============================================  ==========  =========
K1    ``11127b7``  chains by clock leaf                            2,342       7,564
K2    (trial)      SRAM lead from the launching registers          K1's        6,817
K3    ``6675170``  SRAM lead measured, buffer climbs the tree      K1's        5,695
K4    ``cd34bd4``  leaves within 3 ps in order of distance         2,323       8,757
K5    ``0ca09a0``  hold margins 10 ps (global route), 6 ps (ECO)   2,231       5,869
K6    (trial)      buffer at a scan output shared with logic       2,335       8,947
K7    ``33d3772``  SRAM lead at FF, output registers lagged        2,335       5,999
====  ===========  ==============================================  ==========  =========

K1's lane passed every check of its whole sign-off run but the goals
(power 22.886 mW against 22.879) and the record, which had no row yet. Its
top had 2,300 hold buffers on SRAM inputs, against 909 in release 1.1. The
SRAM clock step of the top counted its lead from the nearest register
leaf, while the write data registers of the tile banks sit on gated leaves
up to 30 ps earlier (K3's log). It then climbed the tree to a net whose
driver was early enough, allowing 15 ps for the SRAM's own buffer, but the
wire from that net to the buffer beside the macro took far more. Bank 6
was clocked 25.9 ps ahead of its leaf at SS, not 70 ps, and its write
data took 700 hold buffers in K2. K3 measures the lead once the buffer is
in and moves the buffer's input up the tree until the lead is met, which
took the SRAM inputs to 327 buffers.

K3's top failed the sign-off command's equivalence check::

    FAIL  equiv        5 of 6 items passed, 368 s
        fail macros: 3 of 2650 macro inputs differ from the synthesised netlist:
        u_lane2/rd_rdata[5], u_lane2/rd_rdata[83], u_lane2/rd_rdata[95]

Placement had buffered the last flop of chain 148 with one buffer for the
scan output and the lane 2 read data, and the top's port step kept it with
``dont_touch`` as a buffer at a port. The new stitching took it for the
chain's tail and moved it to the new last flop, so three lane pins were
driven from other registers. Commit ``9586ec5`` stops the walk from a scan
output short of a kept buffer whose output also drives logic. The run was
stopped, and K4 and K5 carry the fix.

K4 orders leaves that arrive within 3 ps of the latest one left by
distance, which took the lane's scan hops from 24.1 to 20.8 mm and its
power from 7.1 to 1.2 uW over release 1.1. The new lane views gave the top
a different placement and tree, whose insertion delay was 458 ps at SS
against 387 ps in K3, and the top needed 8,757 hold buffers, 1,517 of them
at output ports. K5 lowers the hold margins (section 4): 2,231 and 5,869
hold buffers, 14,793 in the whole block.

K5's lane failed one item of its sign-off run::

    FAIL  electrical   12 of 13 items passed, 295 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[8], scan_out[9]

The last flops of chains 8 and 9 also drive logic, and the new stitching
put the scan output on that net. Such a port now gets a buffer of its own
(K6, 32 of them in the lane). The new lane views moved the top again, and
K6's top took 8,947 hold buffers: 1,251 on the coefficient outputs, whose
registers sat on leaves ahead of the mean register arrival from which the
outputs' minimum delay counts, and 558 on tile bank 0, whose SRAM clock kept
70 ps of lead at SS but less than its 50 ps hold time needs at FF. K7 holds
the SRAM lead at 45 ps at FF as well, and gives the registers that launch
outputs from a leaf ahead of the mean at FF a lag buffer on their leaf (256
registers on 13 leaves). It is the release layout: 2,335 and 5,999 hold
buffers, 15,339 in the whole block.

2 Hold buffers by class
=======================

The classes of release 1.1 (``make hold-buffers-released``) and of K7
(``make hold-buffers-recovery``) are listed below.

=============================  ======  ======  ======  ======
Class (end of the chain)       Lane    Lane    Top     Top
                               1.1     K7      1.1     K7
=============================  ======  ======  ======  ======
scan SI pins                   3,260   190     2,289   117
register D pins                1,781   1,587   3,755   4,720
SRAM inputs                    283     279     909     87
lane inputs                    0       0       25      5
output ports                   0       0       116     615
other logic                    283     279     583     455
total                          5,607   2,335   7,677   5,999
=============================  ======  ======  ======  ======

The whole block goes from 30,105 to 4 x 2,335 + 5,999 = 15,339 hold
buffers, against the specification's 17,600 and the plan's estimate of
17,314. The scan hops by the clock leaves of their two flops are listed
below, as hops (hops with buffers, buffers).

=====================  =====================  ==================  =====================  ==================
SI hops                Lane 1.1               Lane K7             Top 1.1                Top K7
=====================  =====================  ==================  =====================  ==================
within one leaf        3,585 (8, 8)           7,436 (7, 7)        6,220 (20, 27)         10,027 (1, 1)
to another leaf        4,142 (3,099, 3,301)   291 (67, 69)        4,133 (1,476, 2,084)   326 (59, 71)
from a scan input      32 (32, 127)           32 (32, 115)        40 (38, 214)           40 (22, 45)
scan hop length        15.1 mm                20.8 mm             41.7 mm                34.9 mm
=====================  =====================  ==================  =====================  ==================

The chains by leaf removed 3,232 buffers from the lane's hops between
leaves and 2,013 from the top's. The 67 lane crossings that still carry a
buffer are those of section 11.3 of the plan, short by a few ps of the
uncertainty and derate, with about one buffer each. The scan input hops
keep their buffers in the lane, as the plan says (finding H-4). The top's
SRAM inputs fell from 909 to 87 with the lead held at SS and FF.

The register D pins did not fall. In the lane they are its input port
registers (881 buffers, the ``(level)`` row of the census) and ``u_encode``
(704), whose causes section 11.4 of the plan gives and which the recovery
left as they are. At the top, ``u_hub.u_dealer`` took 1,485 buffers in K7
against 1,049 in release 1.1, ``u_hub.u_crossbar`` 1,112 against 815 and
``u_hub.u_reader`` 571 against 191. The dealer's entry registers capture
the coefficient input ports, whose minimum delay counts from the reference
register's early arrival, so they pay for any lag of their leaves behind
the mean. This class follows the tree from run to run (1,060 in K3, 1,764
in K4, 2,360 in K5) and stays, with its cause, as the plan's second fix
for a missed goal. Of the buffers ahead of output ports, 505 are on
``coef_out_tdata`` (1,251 in K6, 47 in release 1.1), 110 on ``scan_out``
and 78 on ``bits_out_tdata``: the lag buffers bring the coefficient output
registers past the mean, but by less than the ports' hold needs at FF.

3 Chains
========

Every chain keeps its ports and its domain: 32 lane chains of 242 or 243
flops, and the top's 2 ``clk_cfg`` chains of up to 116 flops and 38
``clk_core`` chains of up to 268. The lane's chains cross 291 times between
leaves, the top's 326. The stitching stage was seen to stop on both faults
that it checks, on the top's placed database: with chains of 200 flops
("10161 flops on clk_core need more than 38 chains of 200") and with a
``clk_cfg`` chain among ``clk_core``'s ("scan flop
u_regs.write_data[16] on clk_cfg lies in a chain of clk_core").

The scan wire grew by 5.7 mm in the lane and fell by 6.8 mm at the top.
Global routing had no overflow at either level, and the detailed router
left no marker.

4 Hold margins
==============

Release 1.1 repaired hold to 15 ps at global routing and to 2 ps on the
extracted routes, and ended with 9.0 ps at FF in the lane, 12.9 ps at the
top and 10.5 ps in flat timing of the whole block (V3). Flat timing takes 4
to 6 ps from a block's own figure, so the recovery repairs to 10 ps at
global routing and to 6 ps in the ECO stage. In K5 this removed 92 hold
buffers from the lane against K4.

Flat timing of the whole block with K7's netlists and parasitics gave the
figures below (``make flat-timing-recovery``). Hold at FF keeps 1.7 ps, the
4 to 6 ps that flat timing takes from the lane's 7.8 ps and some more.

::

    func_SS: func SS setup 61.1 hold 13.5
    func_FF: func FF setup 331.7 hold 1.7
    shift_SS: shift SS setup 4351.9 hold 13.5
    shift_FF: shift FF setup 4652.7 hold 1.7
    flat-timing: PASS

The stage margin check failed at the top in K7 with the released clock tree
margin of -20 ps: the routed slack came out 11.3 ps below the post-tree
figure, where release 1.1 gained 12 to 34 ps, and the lane's 1.9 ps below.
The recovery's margin is their mean loss, rounded to 5 ps (``988c373``),
which leaves gaps of +3.1 ps (lane) and -6.3 ps (top). The clock tree stage
repairs to the global-route margin as before, so the margin changes no
layout: V8's DEFs equal K7's.

V8 still failed the check at the top with -31.3 ps, because the check read
the margin from the technology set-up, where the variant's settings do not
reach. The check now reads the margin that the clock tree stage wrote in
its summary, which equals the technology set-up's at the released levels
(their gaps stay -7.7 and +14.3 ps at 800 MHz and +4.7 ps in the grade's
lane, on V8's build), and gives +3.1 and -6.3 ps on V8's recovery.

5 Power
=======

The workload's power at TT is compared with release 1.1's below, from the
sign-off command's power check.

================  ===========  ===========  ============  ============
Figure            Lane 1.1     Lane K7      Top 1.1       Top K7
================  ===========  ===========  ============  ============
power             22.8790 mW   22.87899 mW   151.782 mW    151.821 mW
leakage           0.78163 mW   0.78144 mW    1.3042 mW     1.3031 mW
================  ===========  ===========  ============  ============

The top's power counts its four lanes at the lane's own figure. The lane
lies 0.03 uW below release 1.1, which is well inside the noise of the
figure, and the top lies 39 uW (0.026%) above it. By the instances' power
of both sign-off runs, the lane's hold buffers and repeaters that went save
some 4.5 uW, but the clock nets gain 2.4 uW and the flops and logic 3.2 uW
through coupling to the longer signal wire (163 mm against 152 mm; the
clock nets' own wire is 30 um shorter). At the top the hold buffers draw
61.8 uW against 29.2 uW in release 1.1, although there are 1,678 fewer,
because those left sit on data paths that switch with the workload (the
coefficient inputs and outputs, the crossbar), while most of release 1.1's
sat on scan hops, and the repeaters draw 37 uW more. Leakage is below
release 1.1's at both levels.

The lane's power was measured in K1 (+7.1 uW), K4 (+1.2 uW), K5 (+1.2 uW)
and K7 (-0.03 uW). The top's was measured in K7 alone, and its miss is
listed in signoff/pending as ``fitzroy_recovery:goals:power_mw``. The fixes
that the plan gives for the data-path classes (the port registers' clock
arrival) would also take most of the top's 61.8 uW, but were not tried.

6 Sign-off
==========

K7's whole runs, with ``--record``, gave SIGNOFF OPEN at the lane (27
checks passed, the power goal then set to 22.878 mW, under which 22.878986
fell) and SIGNOFF FAIL at the top on the levels check alone (28 passed),
since the lane's run was still open when the top's read it. The lane's
goal is now release 1.1's figure to three decimals, 22.879 mW. With the
release bars (``--release``) the lane's run on K7's build gave SIGNOFF PASS
with 29 checks, ``"release": true``. The top was not run with them, since
its power goal is open.

Run V8 ran ``make signoff`` in a clean clone of ``988c373`` with an empty
home folder and ``SIGNOFF_JOBS=12`` (154 minutes). The verdicts are listed
below.

==================================  ========================================================
Check                               Result in V8
==================================  ========================================================
sign-off, lane, top, ECO of 1.1     SIGNOFF PASS, 29, 30 and 31 checks
sign-off, grade's lane and top      SIGNOFF PASS, 29 and 30 checks
sign-off, recovery's lane           SIGNOFF PASS, 29 checks, record included
sign-off, recovery's top            SIGNOFF FAIL: 28 passed, record failed, goals open
own checks of release 1.0           pass but the parasitic correlation
own checks of release 1.1's ECO     pass, the proof of its final top included
own checks of the grade             pass but the parasitic correlation
own checks of the recovery          hold buffers, scan shift of every chain, four-state
                                    reset, floorplan and scan, flat timing and both proofs
                                    pass; the correlation and the top's stage margin fail
==================================  ========================================================

The top's record failed because K7 had recorded its power without the
lanes (60.305 mW), and ``f30b29e`` renews it as 151.821 mW. The top's stage
margin failed because the check read the technology set-up's margin
(``b10018b``, section 4). On V8's build at ``f30b29e`` the top's power,
levels and record checks passed, with the power goal open, and the stage
margins gave +3.1 and -6.3 ps. ``make handoff`` in the same clone then
built the views of all four releases and read them back: every read-back
passed (18 at the recovery), and the tops' LEFs of releases 1.2 and 1.3
equalled release 1.1's.

Run V8's DEFs of the recovery equal K7's, so the figures of this record
stand for the release.

7 Released designs
==================

The final DEFs of releases 1.0, 1.1 and 1.2 were built again from a clean
checkout of the release commit in run V8 and compared by checksum (the
first eight hex digits of SHA-256) with those of release 1.2's run V7
below. V8's recovery DEFs equal K7's, ``2eb6d12b`` (lane) and ``d3d46028``
(top).

===================  ============  ============
DEF                  V7            V8
===================  ============  ============
lane, 800 MHz        ``b7c5a00a``  ``b7c5a00a``
top, release 1.0     ``a1f7570e``  ``a1f7570e``
top, release 1.1     ``9210b6e9``  ``9210b6e9``
lane, 900 MHz        ``f67558fa``  ``f67558fa``
top, 900 MHz         ``cdf97f5e``  ``cdf97f5e``
===================  ============  ============

8 Not run or open
=================

- The top's power of the workload lies 39 uW over release 1.1's, and was
  measured in K7 alone (``fitzroy_recovery:goals:power_mw``).
- The parasitic correlation misses at the recovery as in the other
  releases (``correlation_recovery``).
- Flat hold at FF keeps 1.7 ps, against 10.5 ps in release 1.1.
- The lane's input port registers (881 buffers) and ``u_encode`` (704),
  and the top's ``u_hub.u_dealer`` (1,485), crossbar and reader classes,
  were left as they are. The plan's second fix (the port registers'
  clock arrival) was not tried.
- The top was not run with the release bars, and the whole of ``make
  signoff`` was not run again at ``f30b29e``; the checks that its changes
  touch were run on V8's build.
