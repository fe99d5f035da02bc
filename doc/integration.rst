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

``make handoff`` builds every level to GDS and collects the views below in
``build/handoff/lane/`` and ``build/handoff/fitzroy/``. The chip needs only
the top's views. The lane's are there for chip-level flat timing and for
debugging.

==============================  ===========================================================
File                            Content
==============================  ===========================================================
``fitzroy.gds``                 layout, lanes and cells merged, SRAMs as the kit's abstracts
``fitzroy.lef``                 abstract: bounding box, pins, obstructions over the L
``fitzroy_SS.lib``              timing model at SS, 0.63 V, 100 C
``fitzroy_TT.lib``              timing model at the typical corner
``fitzroy_FF.lib``              timing model at FF
``fitzroy.v``                   routed netlist, lanes as modules
``fitzroy.spef``                extracted parasitics of the top (lanes in their own SPEF)
``fitzroy_func.sdc``            constraints in function mode
``fitzroy_shift.sdc``           constraints in scan shift
==============================  ===========================================================

Each timing model is written in a session of its own, from the function
mode's constraints without their driving cells, so that the fast model
holds fast clock-to-output delays. Figures that rest on the SRAMs rest on
their typical-only views, derated by 10%, and are estimates.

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

The pins are grouped by interface as listed below. Every pin lies on the
outline, so the chip's wires reach them from outside the block.

=================================  ================================  ======
Ports                              Edge                              Layer
=================================  ================================  ======
``bits_in_*``, ``bits_in_space``   notch's south edge, from x 175.5  M5
``bits_out_*``                     notch's west edge, from y 182.4   M4
``coef_in_*``, ``coef_out_*``      west edge, y 0 to 181.44          M4
AXI4-Lite, ``irq``, clocks,        south edge, x 0 to 174.474        M3
resets, ``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` 0-63     west edge, beside lanes 0 and 1   M4
``scan_in``, ``scan_out`` 64-127   east edge, beside lanes 2 and 3   M4
``scan_in``, ``scan_out`` 128-167  south edge                        M3
=================================  ================================  ======

The layout tool's router reports 600 markers, two for each pin on the
notch's edges, where a pin's end meets the edge of the outline. The
sign-off DRC run finds no error there, and the chip's wires meet the pins
from the notch side.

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

The static drop is 1.18% at the top and 0.88% inside a lane (run M3), within
the 2.0% and 1.0% that the 3% budget of the whole block gives each level.
Power at the sign-off command's corner is 151.2 mW, 140.4 mW of it in the
macros at their specified power (run M3).

5 Clocks and timing
===================

``clk_core`` (1.25 ns) and ``clk_cfg`` (2.5 ns) must come from one source
with their rising edges aligned, because paths between them are timed as
synchronous. Both enter on the south edge. The clock insertion delay inside
the block is in the timing models, and the chip's tree must balance the
block's clock pins to its own registers with it. The models of run M3 give
the delays below, from the clock pin to the registers and macros, at an input
transition of 20 ps. The mean clock arrival that the sign-off run reports
at SS is 367 ps for ``clk_core`` and 373 ps for ``clk_cfg``.

==========  ======  ==============  ==============
Clock       Corner  Earliest (ps)   Latest (ps)
==========  ======  ==============  ==============
clk_core    SS      268.9           397.9
clk_core    FF      171.9           248.5
clk_cfg     SS      369.2           379.9
clk_cfg     FF      220.1           226.2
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
