.. ==========================================================================
.. c1_top_cells.rst : the top's own cell count, three synthesis trials
.. ==========================================================================

==============================================
C1 to C3: the top's own cell count
==============================================

The top's own logic synthesizes to 42,119 cells by the sign-off size check
(M1 and M2), against the specification's ceiling of 36,000. The sign-off
command reads the limit's ``cells`` as the planned size and allows 1.5 times
it, so its size check passes. The ceiling of the specification is kept as
the project's own row ``top_cells`` in signoff/pending.

1 Trials
========

Three synthesis settings were tried on the frozen RTL of commit ``58e34e0``,
each against the build of M2, with the same constraints and cell lists. None
was taken into the flow. The figures below are the synthesis tool's own,
with ideal clocks and wires estimated by fan-out.

=====  =============================================  ======  =========  ============
Trial  Setting                                        Cells   Registers  Worst slack
=====  =============================================  ======  =========  ============
M2     balanced, every register kept (the flow)       42,133  10,393     -125.9 ps
C1     built for area                                 42,022  10,393     -217.1 ps
C2     registers free to be merged or dropped         41,821  10,218     -356.7 ps
C3     period left free, area priced at ten times     42,572  10,393     -29.8 ps
=====  =============================================  ======  =========  ============

C2 would also break the sign-off RTL check, which cannot follow merged
registers. No setting moves the count by more than 1%.

2 Cause
=======

A build that keeps the hierarchy (43,640 cells) gives the count of each
unit, listed below for the largest.

=================================  ======
Unit                               Cells
=================================  ======
crossbar                           11,282
table builder, all stages          8,046
parser                             4,856
job control                        3,969
lane pipeline stages, four         2,130
bitmap gather                      2,126
tile-bank slices, eight            2,120
coefficient output FIFO            1,584
output assembler                   1,535
AXI4-Lite registers                1,195
=================================  ======

Of the 42,133 cells, 10,393 are registers, mostly the 128-bit and 256-bit
datapaths of the crossbar, the tile reader's output FIFO, the dealer and the
bitmap gather. The crossbar alone, with its three register stages and the
bank and return selects, is larger than half of the planned 18,000 cells.
The count is set by the frozen RTL, not by synthesis, so the item stays open
with its best figure, 41,821 cells (C2, not usable) or 42,119 by the sign-off
check on the flow's netlist. Meeting the ceiling needs an RTL change to the
crossbar and the stream FIFOs, which the freeze leaves to a later revision.
