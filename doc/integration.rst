.. ==========================================================================
.. integration.rst : notes for placing fitzroy in the chip
.. ==========================================================================

==================================
Fitzroy-JTX integration notes
==================================

1 Block
=======

``fitzroy`` is a hard macro with an L-shaped outline. It holds four copies
of the hardened partition ``lane`` and the top's own logic and SRAMs, routes
signals on M1 to M7 and carries power on M8 and M9. The ports and their
behaviour are specified in the interface description, and the floorplan,
clocks and budgets in the design plan. The hand-off state is given in the
README: the block is not signed off, and the open items are listed there
and in signoff/pending.

2 Views
=======

``make handoff`` builds both levels to GDS, collects their views in
``build/handoff/fitzroy/`` and ``build/handoff/lane/`` and reads every view
back (section 2.1). The chip needs only the top's views. The lane's serve
chip-level flat timing and debugging. The views are built and never kept
in the repository.

The top's views are listed below with the make target that builds each and
the build file that it is copied from. The lane's files carry its name in
place of ``fitzroy`` and come from the same steps, except that its abstract
and timing models are built by ``final-lane``.

=====================  ===========================================  ==============  ========================================
File                   Content                                      Target          Build path
=====================  ===========================================  ==============  ========================================
``fitzroy.gds``        layout, lanes and cells merged, SRAMs empty  final-fitzroy   ``build/fitzroy/final/fitzroy.gds``
``fitzroy.lef``        abstract with M9 supply pins, cut to the L   handoff         ``build/fitzroy/views/fitzroy.lef``
``fitzroy_SS.lib``     timing model at SS, 0.63 V, 100 C            handoff         ``build/fitzroy/views/fitzroy_SS.lib``
``fitzroy_TT.lib``     timing model at the typical corner           handoff         ``build/fitzroy/views/fitzroy_TT.lib``
``fitzroy_FF.lib``     timing model at FF                           handoff         ``build/fitzroy/views/fitzroy_FF.lib``
``fitzroy.def``        routed and filled layout                     final-fitzroy   ``build/fitzroy/final/fitzroy.def``
``fitzroy.v``          routed netlist with scan, lanes as cells     final-fitzroy   ``build/fitzroy/final/fitzroy.v``
``fitzroy_noscan.v``   synthesized netlist, before scan             synth-fitzroy   ``build/fitzroy/synth/fitzroy.v``
``fitzroy_power.v``    routed netlist with VDD and VSS              handoff         ``build/fitzroy/handoff/fitzroy_power.v``
``fitzroy.spef``       extracted parasitics, every corner           final-fitzroy   ``build/fitzroy/final/fitzroy.spef``
``fitzroy_func.sdc``   constraints in function mode                 handoff         ``build/fitzroy/handoff/fitzroy_func.sdc``
``fitzroy_shift.sdc``  constraints in scan shift                    handoff         ``build/fitzroy/handoff/fitzroy_shift.sdc``
=====================  ===========================================  ==============  ========================================

Each timing model is written in a session of its own, from the function
mode's constraints without their driving cells, so that the fast model
holds fast clock-to-output delays. Figures that rest on the SRAMs rest on
their typical-only views, derated by 10%, and are estimates.

The flops are swapped for scan flops at the floorplan and stitched into
chains at placement, so no layout netlist exists without scan. The netlist
without scan is therefore the synthesized one, before the clock tree and
timing repair, with the same ports and registers and ``scan_out`` tied low.
The netlist with supplies is the routed netlist with VDD and VSS as ports
and every cell's supply pins connected, for LVS and power analysis. Fillers
and tap cells are left out of both routed netlists.

One SPEF serves SS, TT and FF, because sign-off extracts ASAP7 with a single
set of rules. The constraints are written by the timing tool from the
source constraints and the sign-off helper that they read, so that they
stand alone: clocks are propagated, and each port budget names the
register that stands for the mean clock arrival as its reference pin. That
register is chosen when the constraints are read. They are read in the
order of the final stage, so the files name the same registers as the
flow's own figures. Sign-off extracts again and chooses again, one corner
at a time. Its setup slack at SS was 3.6 ps below the flow's in run M3,
and 5.7 ps above it in run V3, the release build (+107.5 ps at the top
against the flow's +101.8 ps).
The driving cell is given without its library, so the files read at every
corner.

2.1 Read-back
-------------

Each view is read back in a session of its own by the tool that the chip's
flow would use, and the results are written to
``build/handoff/readback.rpt``. The checks are listed below. Slack must
match within 1.0 ps and counts must match exactly, or ``make handoff``
fails.

===================================  ===========  ==========================================================
Views                                Tool         Check
===================================  ===========  ==========================================================
GDS                                  KLayout      one top cell of the level's name, its box within 0.1 um of
                                                  the DEF's outline, the lanes placed as in the DEF, no empty
                                                  cell but the SRAMs
abstract, DEF, timing models         router       DEF routed, abstract of the DEF's size with the same signal
                                                  pins, VDD and VSS on the top power layer, obstructions
                                                  inside the outline, the same pins in every timing model
netlists                             router       linked on the kit's and the lane's abstracts, ports and
                                                  registers as in the final database, no scan flop before
                                                  scan, every cell supplied in the netlist with supplies
netlist, SPEF, constraints           timing tool  setup and hold slack at SS and FF in both modes, with the
                                                  lane's timing models at the top, against the source
                                                  constraints on the final database and, in function mode,
                                                  the flow's summary, with unannotated drivers and
                                                  unconstrained endpoints unchanged
===================================  ===========  ==========================================================

The timing session reads no LEF and no database. It links the netlist from
the kit's Liberty files and, at the top, the lane's timing model of the
same corner, as the chip's timing run does.

3 Placement
===========

The block is placed R0. Its bounding box is 316.980 x 352.08 um, and
the notch of 142.506 x 170.64 um at its north-east corner lies outside the
outline. The notch is meant for the PCIe DMA engine, and no part of the
block lies in it. The abstract's size is the bounding box, since an abstract
is a rectangle, and its obstructions on every layer cover the L alone, so
the notch is free in it too. The outline is listed below, in um from the block's
origin.

============  ============  ============
Corner        x             y
============  ============  ============
south-west    0             0
south-east    316.980       0
notch, east   316.980       181.44
notch, inner  174.474       181.44
notch, north  174.474       352.08
north-west    0             352.08
============  ============  ============

The pins are grouped by interface as listed below. The pins on the
outline's outer edges touch it. The pins on the notch's edges end 0.096 um
short of it, because the router keeps the notch as an obstruction of wide
metal, which needs 0.072 um from a pin. The abstract leaves a strip of the
pin's layer free between these pins and the notch's edge, where the chip's
wires come in.

==================================================================  ================================  ======
Ports                                                               Edge                              Layer
==================================================================  ================================  ======
``bits_in_*``, ``bits_in_space``                                    notch's south edge, from x 175.5  M5
``bits_out_*``                                                      notch's west edge, from y 182.4   M4
``coef_in_*``, ``coef_out_*``                                       west edge, y 0 to 181.44          M4
AXI4-Lite, ``irq``, clocks, resets, ``scan_en``, ``test_mode``      south edge, x 0 to 174.474        M3
``scan_in``, ``scan_out`` 0-63                                      west edge, beside lanes 0 and 1   M4
``scan_in``, ``scan_out`` 64-127                                    east edge, beside lanes 2 and 3   M4
``scan_in``, ``scan_out`` 128-167                                   south edge                        M3
==================================================================  ================================  ======

4 Power
=======

VDD and VSS are brought in on M9 straps, 1.6 um wide, three of each net under
every bump column, 5 um apart. The straps run to the edges of the outline
and are the block's supply pins in its abstract. The straps are set for a bump array of 50 um
pitch for each supply, VDD bumps at x and y of 25 um plus a multiple of 50
and VSS bumps at multiples of 50, each a 16 um pad. The chip's bump array
must keep these places, or the straps must be moved with it by the power
grid script. The feed points that the drop analysis uses are listed in
``signoff/fitzroy.bumps.toml``.

The static drop is 1.18% at the top and 0.88% inside a lane (run V3), within
the 2.0% and 1.0% that the 3% budget of the whole block gives each level.
Power of the workload at the sign-off command's corner is 151.3 mW for the
whole block, the four lanes at their own runs' power included, and 22.9 mW
for one lane (run V3).

5 Clocks and timing
===================

``clk_core`` (1.25 ns) and ``clk_cfg`` (2.5 ns) must come from one source
with their rising edges aligned, because paths between them are timed as
synchronous. Their rising edges must agree at the block's pins within the
clock uncertainty, jitter included (10 ps for hold and 40 ps for setup),
which is the only margin that sign-off gives the paths between the two
clocks. Both enter on the south edge. The clock insertion delay inside
the block is in the timing models, and the chip's tree must balance the
block's clock pins to its own registers with it. The models of the layout
of run V3 give the delays below, from the clock pin to the registers and
macros, at an input transition of 20 ps. The mean clock arrival that the
sign-off run reports at SS is 362 ps for ``clk_core`` and 370 ps
for ``clk_cfg``.

==========  ======  ==============  ==============
Clock       Corner  Earliest (ps)   Latest (ps)
==========  ======  ==============  ==============
clk_core    SS      268.0           388.1
clk_core    FF      168.3           253.0
clk_cfg     SS      365.5           427.8
clk_cfg     FF      219.5           236.8
==========  ======  ==============  ==============

Port budgets are external delays from the mean clock arrival at the port
registers: 450 ps for the compressed streams, 600 ps for the coefficient
streams and 1.25 ns for AXI4-Lite and ``irq``. Every output comes from a
register. The constraints model each port's driver as a BUFx4_ASAP7_75t_L
and its load as 10 fF.

In scan shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at
10 ns, and both resets are held released. The 168 chains hold at most 300
registers each, and each chain stays in one clock domain.

6 Resets
========

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through two-stage synchronizers inside the block, so they need no timing
against the clocks. Their behaviour is specified in the interface
description, section 7.

7 Scan
======

Every register is a scan flop. The chains are listed below by level. Each
chain stays in one clock domain, so no lockup latch is needed, and each
holds at most 300 flops.

=======  ======  ==============  ====================================================
Level    Chains  Longest chain   Ports
=======  ======  ==============  ====================================================
lane     32      243 flops       ``scan_in[31:0]``, ``scan_out[31:0]``, west edge
top      168     268 flops       128 for the four lanes' chains, 40 of its own
=======  ======  ==============  ====================================================

``scan_en`` selects the shift path, and ``test_mode`` bypasses the reset
synchronizers and enables every clock gate. Both must be 1 in shift, which
runs at 10 ns. A shift of a single one and of a 0011 pattern through every
chain of both final netlists is simulated by ``make scan-shift-lane`` and
``make scan-shift-fitzroy``.

8 Rebuilding
============

Every view is built from a clean checkout with the installed tools. ``make
final-lane`` builds the lane from synthesis through the ECO stage and fill to
GDS and its timing views, and ``make final-fitzroy`` builds the top on the
lane's views. ``make handoff`` collects and reads back the views of both
levels, and ``make signoff`` runs the sign-off command at both levels and
the project's own checks, and then builds and signs off releases 1.2, 1.3
and 1.4 (sections 11 to 13). Each stage saves its database under
``build/LEVEL/STAGE/`` and is redone only when its inputs' content changes.

9 Known misses
==============

The items below stand open in ``signoff/pending``, each with its figure.

* The parasitic correlation misses its spread at both levels: mean -0.6% (lane) and +0.2% (top),
  but 48.9% and 56.8% of nets within 15% against 95% (run V3). Four trials have
  missed it, and its cause is the detailed router's choice of layers net by
  net. Timing is signed off on extracted parasitics, so the miss bears on
  the flow's estimates, not on the delivered timing.
* Four surviving mutants of the lane's mutant draw have no proof. One changes
  only the lane's pace by a cycle, two got no answer, and one changes an
  SRAM pin in idle cycles. Each is traced to change no output, and the
  top's three survivors are proved equivalent (runs/e2_survivor_proofs.rst).

10 Release 1.1
==============

Release 1.1 changes the register behaviour alone, as an ECO on the top of
release 1.0. The lane, the ports, the pins and their order, the outline,
the clock tree and the place of every 1.0 cell are those of release 1.0.

10.1 Software
-------------

The changes that a driver sees are listed below (interface description,
sections 5.1 and 8).

===================================================  ===================================  ================================
Item                                                 Release 1.0                          Release 1.1
===================================================  ===================================  ================================
``ID``                                               0x465A0100                           0x465A0101
job register write while ``BUSY1`` or ``BUSY2``      taken, and corrupts the running job  answered with SLVERR, no effect
job register write outside a pass or in core reset   taken                                taken
===================================================  ===================================  ================================

A driver writes the job registers before ``START1``, ``START2`` or
``BUILD``, and prepares the next job once ``DONE1``, ``DONE2``,
``ABORTED`` or ``irq`` has been seen, or ``STATUS`` shows both BUSY bits at
0. Such a write is always taken. A driver that must serve both releases
reads ``ID`` and checks ``BRESP`` of its job register writes, since a
refused write leaves the old value in place.

10.2 Views
----------

The views of release 1.1 come from the ECO's final database, with the same
file names and the same read-back as in section 2.1, and the lane's views
of release 1.0. The ECO is out of the build since release 1.4, so they are
built at commit ``27f2a3c``, where ``make eco-views`` builds them in
``build/config_lock/handoff/fitzroy/`` and ``make eco-handoff`` reads them
back.

11 Release 1.2, the 900 MHz grade
=================================

Release 1.2 is release 1.1 at 900 MHz. Its function, registers and ``ID``
(0x465A0101) are those of release 1.1, and so are its outline, notch, pins
(names, layers, places and order) and bumps, so it drops into the chip's
floorplan in place of 1.1. Its abstract equals 1.1's (section 11.3).

11.1 Clocks and port budgets
----------------------------

The clocks and budgets that differ are listed below. Both clocks still come
from one source with their rising edges aligned.

======================================  ==============  ==============
Item                                    Release 1.1     Release 1.2
======================================  ==============  ==============
``clk_core`` period                     1.25 ns         1.111 ns
``clk_cfg`` period                      2.5 ns          2.222 ns
compressed streams, external delay      450 ps          450 ps
coefficient streams, external delay     600 ps          600 ps
AXI4-Lite and ``irq``, external delay   1,250 ps        1,250 ps
scan shift period                       10 ns           10 ns
======================================  ==============  ==============

The external delays stay in ps, because the logic outside the block does
not speed up with its clock. The chip must therefore meet them at 900 MHz
as at 800 MHz. The insertion delays of the grade's timing models are
listed below, from the clock pin to the registers and macros at an input
transition of 20 ps.

==========  ======  ==============  ==============
Clock       Corner  Earliest (ps)   Latest (ps)
==========  ======  ==============  ==============
clk_core    SS      306.7           413.3
clk_core    FF      195.6           269.1
clk_cfg     SS      388.1           400.3
clk_cfg     FF      231.6           239.8
==========  ======  ==============  ==============

The figures come from the grade's models of run G5. The lanes' abstract
differs from 1.1's only by the SLVT implant layers among its obstructions.

11.2 Power
----------

Power of the workload at TT is 167.0 mW for the whole block and 25.6 mW
for one lane (runs G5 and G4), against 151.8 mW and 22.9 mW at 800 MHz.
Leakage is 1.33 mW and 0.79 mW, against 1.30 mW and 0.78 mW. The static
drop is 1.24% at the top and 0.98% inside a lane, within the 1.8% and 1.2%
that the grade gives each level of the 3% budget. The bump array and straps are those of section 4.

11.3 Views
----------

``make handoff`` also builds the grade's views in
``build/grade_900/handoff/``, with the file names of section 2 and the
read-back of section 2.1 (``build/grade_900/handoff/readback.rpt``). The
target ``handoff-1.2`` builds them alone and compares the top's abstract
with release 1.0's, which it equals, as 1.1's does. The grade's timing models and
constraints replace 1.1's, and the lane's views are the grade's own. The
grade's cells include SLVT (``*_ASAP7_75t_SL``), 2.2% of the lane's and
3.4% of the top's, so the chip's flow must read the kit's SLVT libraries
and layouts as well.

12 Release 1.3, the hold-repair recovery
========================================

Release 1.3 is release 1.1 at 800 MHz with fewer hold buffers. Its
function, registers and ``ID`` (0x465A0101), clocks, modes, constraints
and port budgets are those of release 1.1, and so are its outline, notch,
pins (names, layers, places and order), bumps and abstract, so it drops
into the chip's floorplan in place of 1.1. The items that differ for chip
integration are listed below.

======================================  ======================  ======================
Item                                    Release 1.1             Release 1.3
======================================  ======================  ======================
order of the flops in each scan chain   by location             by clock leaf
hold buffers, lane and top              5,607, 7,677            2,335, 5,999
placed cells, lane and top              31,755, 64,898          28,506, 62,633
power of the workload at TT             22.88 mW, 151.78 mW     22.88 mW, 151.82 mW
leakage at TT                           0.782 mW, 1.304 mW      0.781 mW, 1.303 mW
======================================  ======================  ======================

12.1 Scan
---------

Every chain keeps its ports, its clock domain and its length within 300
flops: 32 chains in each lane and 40 of the top's own, ``scan_in[k]`` to
``scan_out[k]`` as in section 6. The order of the flops inside each chain
is new, so the test patterns of release 1.1 do not apply. They must be
generated again from the release's final netlists
(``build/recovery/handoff/``), whose chains ``make scan-shift-recovery``
traces and shifts.

12.2 Views
----------

``make handoff`` also builds the recovery's views in
``build/recovery/handoff/``, with the file names and read-back of section
2. The target ``handoff-1.3`` builds them alone and compares the top's
abstract with release 1.0's, which it equals, as 1.1's does. The timing models and the
lanes' views are the recovery's own, and its cells are those of release
1.1 (LVT and RVT). The insertion delays of the recovery's timing models
are listed below, from the clock pin to the registers and macros at an
input transition of 20 ps.

==========  ======  ==============  ==============
Clock       Corner  Earliest (ps)   Latest (ps)
==========  ======  ==============  ==============
clk_core    SS      150.9           401.9
clk_core    FF      99.1            256.7
clk_cfg     SS      392.5           404.0
clk_cfg     FF      235.0           242.2
==========  ======  ==============  ==============

The figures come from the models that run V8 built. The earliest
``clk_core`` arrival is that of the tile banks' SRAM clocks, which the
recovery hangs higher in the tree to keep their lead over the registers
that write them. In V8's hand-off every read-back passed (18 checks), and
the top's LEF equalled release 1.1's.

13 Release 1.4
==============

Release 1.4 is release 1.3 with four faults of the top's register and input
logic mended. Its clocks, modes, constraints, port budgets, outline, notch,
pins, bumps and abstract are those of release 1.3, and so are its lanes, so
it drops into the chip's floorplan in place of 1.3.

13.1 Software
-------------

The changes that a driver sees are listed below (interface description,
section 8, and release notes, section 8.1).

======================================================  ================================  ================================
Item                                                    Releases 1.1 to 1.3               Release 1.4
======================================================  ================================  ================================
``ID``                                                  0x465A0101                        0x465A0104
``bits_in_space[j]`` in the cycle after a beat for j    may still read 1                  0
a core reset as a pass ends                             DONE and ABORTED may both be set  exactly one of them
first ``TABLE_DATA`` read after a short register reset  may return the cut read's word    the word that ``TABLE_ADDR`` selects
a core reset of one ``clk_core`` cycle                  may go unseen, and may lock the   seen as ``CORE_RESET``, with
                                                        AXI4-Lite port                    ``ABORTED`` if a pass ran
======================================================  ================================  ================================

The DMA engine may start a chunk on every cycle in which its lane's bit
reads 1. A reset of ``rst_core_n`` for a single ``clk_core`` cycle is
allowed.

13.2 Scan and views
-------------------

The top's chains keep their ports, domains and lengths, but the order of
the flops in them is that of release 1.4's own layout, so test patterns
must be generated again from its final netlists (``build/fixes/handoff/``),
whose chains ``make scan-shift-fixes`` traces and shifts. The lanes' chains
and views are release 1.3's.

``make handoff`` also builds release 1.4's views in ``build/fixes/handoff/``,
with the file names and read-back of section 2. The target ``handoff-1.4``
builds them alone and compares the top's abstract with release 1.0's,
which 1.3's equals. The timing models are release 1.4's own, and their
insertion delays are listed below, from the clock pin to the registers and
macros at an input transition of 20 ps.

==========  ======  ==============  ==============
Clock       Corner  Earliest (ps)   Latest (ps)
==========  ======  ==============  ==============
clk_core    SS      190.0           415.5
clk_core    FF      124.7           261.1
clk_cfg     SS      367.7           378.9
clk_cfg     FF      218.3           227.2
==========  ======  ==============  ==============

The figures come from the models of layout F2. On F2's build the views of
release 1.4 were collected and read back (18 checks passed), and the top's
LEF equalled release 1.3's, built on the same machine from K7's layout.
``handoff-1.4`` itself, which needs release 1.0's views, was not run there.
