.. ==========================================================================
.. plan.rst : specification, floorplan and clocking of fitzroy
.. ==========================================================================

=======================
Fitzroy-JTX design plan
=======================

1 Design
========

Fitzroy-JTX rotates, flips and requantizes baseline JPEG in the coefficient
domain. It is closed on ASAP7 at 800 MHz (1.25 ns) at the SS corner (0.63 V,
100 C) with 5% OCV, and hold is also met at FF. The block has two levels. The
lane is a hardened partition placed four times. The top, ``fitzroy``, holds the
four lanes, ten SRAM macros and the shared logic. The ports, registers and
stream formats are given in the interface description, which is the
functional specification. This plan gives the structure, the sizes and the
budgets that follow from it.

A job runs in two passes. In pass 1 the parser steers lane-tagged chunks of
the four current restart intervals to the lanes. Each lane decodes,
requantizes and transforms every block, writes it through the crossbar into
the tile banks and counts its symbols. The tile reader sends the blocks out on
the coefficient stream. The table builder then merges the four lanes'
histograms, builds the four Huffman tables and sends the DHT packet. In pass 2
the blocks come back in output order. The coefficient dealer writes each
output restart interval into the tile-bank quarter of its lane, the lanes
encode, and the output assembler joins the intervals with restart markers.

2 Units and rates
=================

2.1 Lane
--------

The lane units are listed below in data-flow order.

=========================  ==================================  ====================  ========================
Unit                       Function                            Memory                Rate
=========================  ==================================  ====================  ========================
input FIFO                 interval bytes from the parser      64x64 register file   4 bytes per cycle in
front end                  unstuffing, marker, 64-bit window                         ahead of the decoder
Huffman decoder            2 DC and 2 AC tables                128x64 SRAM           1 symbol per 3 cycles
requantizer, transform     12x14 multiply, transpose, sign     64x28 SRAM            1 coefficient per cycle
block buffers              ``BLOCK_BUFFERS`` x 64 x 16 bits    flops
symbolizer                 run/size symbols, histograms        256x64 SRAM           1 count per 2 cycles
encoder and packer         code lookup, packing, stuffing      256x64 SRAM           1 symbol per cycle
output FIFO                interval bytes to the assembler     64x64 register file   4 bytes per cycle out
=========================  ==================================  ====================  ========================

The decoder loop takes three cycles and every symbol goes round it once.
Cycle 1 aligns the 64-bit window by the bits consumed. Cycle 2 compares the
leading 16 bits with the 16 limits of the selected table, held in flops, and
forms the decode-table address. Cycle 3 reads the symbol and adds the code
length and the magnitude size into the bit pointer. Each stage ends in a flop,
so the SRAM read has the whole third cycle after its access time.

2.2 Pass-1 rate
---------------

The pass-1 rate is derived for 16 symbols per block. Decoding takes 3 x 16 =
48 cycles per block. The histogram macro has one port, so a count is a read
and a write, and a block's 16 counts take 32 cycles. The symbolizer therefore
works from its own copy of the bitmap and of the 4-bit size of each
coefficient, taken as soon as the block is finished, and a block buffer is
free again 8 cycles after its last write, once its 8 rows have gone to the
crossbar. With one buffer the next block's first write comes about 6 cycles
into its decode, so the lane stalls for at most 8 cycles a block, which is
the 56-cycle limit. With two or three buffers the block buffers cause no
stall. The four lanes then produce a block every 12 to 14 cycles. The tile
reader also has one bank slot a cycle, so it sends a block of 5 beats every
8 cycles, which keeps up. Placing a quarter takes 13 cycles, which only
quarters of two blocks or more hide, so with one block a quarter (grey with
R = 1) the reader sends a block every 14 cycles on average and holds each
lane to 56 cycles a block.

2.3 Pass-2 rate
---------------

Pass 2 is bounded by the dealer, which has one bank slot in every cycle
and so writes one row a cycle, one block per 8 cycles, and loses one
rotation at the start of each output interval, so an interval of n blocks
takes 8 n + 8 cycles. The coefficient input
stream could bring a block every 5 cycles, so ``coef_in_tready`` is low for
part of the time. A lane encodes one symbol per cycle while it has a block,
about 17 cycles a block, so four lanes keep up with the dealer. The dealer writes in output order, so the lane
that the assembler waits for always has its whole interval in its quarter,
and pass 2 cannot deadlock. An output interval of at most 32 blocks fits a
quarter and, at up to 16 bytes a block, the lane's 512-byte output FIFO.

2.4 Top
-------

The top units are listed below.

====================  =========================================================  ===============
Unit                  Function                                                   Memory
====================  =========================================================  ===============
parser                steers chunks to the lanes, checks each interval's marker
crossbar              four lane ports to eight tile banks by slot rotation       8 x 256x128
tile reader           sends closed quarters in rotated MCU order                 256x64 bitmaps
coefficient dealer    writes output intervals into the lanes' quarters
table builder         merges histograms, builds four tables, DHT packet          256x64 scratch
output assembler      DHT packet, lane intervals with RST markers, EOI
registers             AXI4-Lite slave, table access, interrupt (``clk_cfg``)
====================  =========================================================  ===============

Each tile bank holds one row of 8 coefficients for each of 256 block slots,
so bank b holds row b of every block. Each lane owns a quarter of each of the
two tiles, 32 slots each. In cycle t lane j uses bank (t + j) mod 8 and the
reader or the dealer uses bank (t + 4) mod 8, so a block is written or read in
8 cycles with no conflict and without arbitration.

A lane closes a quarter after its last whole MCU, 30 slots for MCUs of 6 or 3
blocks and 32 for MCUs of 4 or 1, at the end of an interval or at the end of
its work. The reader takes quarters in the order in which they closed, so a
lane waits only for the reader and never for another lane.

2.5 Table build time
--------------------

The table builder has 16,000 cycles for the four tables. The plan per table
is a scan of the merged histogram, a radix sort by count with the scratch and
the bitmap bank as its two buffers, in-place code lengths, length limiting
and canonical codes, then the encode-table writes to all four lanes at once.
The estimate is 1,000 cycles of reader tail, 4,600 cycles for an AC table and
600 for a DC table, about 11,400 in all.

2.6 Block buffer count
----------------------

``BLOCK_BUFFERS`` may be 1 to 3. It is set from the first synthesis of the
full design, whose cell counts are listed below with the workload's pass-1
rate at each count.

=============  ==============  ==========  ==================  ====================
Buffers        Lane cells      Lane flops  Block cells         pass1_block_cycles
=============  ==============  ==========  ==================  ====================
1              24,066          7,759       138,167             52
2              26,431          8,918       147,627             52
3              29,006          10,077      157,927             51
=============  ==============  ==========  ==================  ====================

Block cells are four lanes and the top's own 41,903 cells, before placement.
The planned size is 118,000 placed cells, so one buffer comes nearest to it,
and the rate holds well inside the limit of 56 cycles because the
symbolizer takes its copy of a finished block at once. Three buffers would
also need more than 32 chains of 300 flops. The lane's default is therefore
one buffer.

3 Memories
==========

The 34 macros are the kit's fake SRAMs, each behind a wrapper. The project
writes the simulation models that the kit lacks or that do not match its
views. The kit's timing views are typical only, so timing derates them by
10%, and every figure that rests on them is an estimate.

==================  =================  ===============  ========  =====  ==========
Memory              Macro              Size (um)        Per lane  Top    Power each
==================  =================  ===============  ========  =====  ==========
input, output FIFO  fakeregfile_64x64  8.36 x 28.0      2                1 mW
decode table        fakeram7_128x64    16.72 x 21.6     1                2 mW
ratios              fakeram7_64x28     14.63 x 6.0      1                1 mW
encode, histogram   fakeram_256x64     16.72 x 42.0     2                2 mW
tile banks          fakeram_256x128    16.72 x 84.0               8      3 mW
bitmaps, scratch    fakeram_256x64     16.72 x 42.0               2      2 mW
==================  =================  ===============  ========  =====  ==========

The lane's macros take 2,321 um2 and the top's 12,640 um2.

4 Clocks, resets and modes
==========================

The clocks are listed below for both modes.

=========  ============  ==========  ===============================================
Clock      Function      Shift       Domain
=========  ============  ==========  ===============================================
clk_core   1.25 ns       10 ns       lanes, datapath, macros
clk_cfg    2.5 ns        10 ns       AXI4-Lite, registers, interrupt
=========  ============  ==========  ===============================================

``clk_cfg`` is divided outside the block from the source of ``clk_core``, with
rising edges aligned. Paths between the two clocks are timed as synchronous
paths at 1.25 ns, with no synchronizer, and the sign-off configuration lists
the clocks as related. A command from ``clk_cfg`` is seen by two ``clk_core``
edges, so the core turns it into a single-cycle pulse, and core events reach
``clk_cfg`` as levels.

The modes are ``func`` and ``shift``. In ``shift`` the case analysis sets
``test_mode`` and ``scan_en`` to 1. Setup uncertainty is 40 ps and hold
uncertainty 10 ps in both modes.

Each domain has its own reset, taken through a two-stage synchronizer on its
own clock. Assertion and release both pass the synchronizer, so the logic of a
domain changes state only on its clock edges and a running neighbour never
sees a ready or a response fall between edges. Every flop uses synchronous
reset, because ASAP7's scan flops have no asynchronous reset. In ``test_mode``
the synchronizers are bypassed. What each reset alone does is given in the
interface description, section 7. A reset of either domain ends a running
pass, and the streams stay idle until software starts a new one. From
release 1.4 the core's reset reaches the registers held for one more
``clk_core`` cycle, so that a reset of one cycle meets a ``clk_cfg`` edge,
and the core state that serves the registers (a pending table read, the
events) is cleared by the register reset as well.

Full scan uses chains of at most 300 flops, each within one clock domain, so
no lockup latch is needed. The lane has 32 chains and the top's own logic 40, two of them on ``clk_cfg``.
Clock gates are placed in the RTL through one wrapper around the kit's ICG
cell, with its test enable driven by ``scan_en`` or ``test_mode``.


5 Partition interface
=====================

5.1 Lane ports
--------------

The lane, module ``lane`` with parameter ``BLOCK_BUFFERS`` (1 to 3, 1 by
default, section 2.6), is placed four times as ``u_lane0`` to ``u_lane3``. Its ports are
listed below. Every output is driven by a register and every input is
registered before use, so all paths between the lane and the top run from
register to register.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
clk_core               in     1      core clock
rst_core_n             in     1      synchronized core reset, used synchronously
scan_en                in     1
test_mode              in     1
scan_in                in     32
scan_out               out    32
lane_index             in     2      static lane number j
cfg_layout             in     3      FORMAT layout
cfg_transform          in     3      FORMAT transform
cfg_in_interval        in     16     input restart interval R in MCUs
cfg_total_mcus         in     26     MCUs in the image
pass1_start            in     1      pulse
pass2_start            in     1      pulse
abort                  in     1      pulse
pass1_done             out    1      level, all intervals decoded and quarters closed
first_symbol           out    1      pulse at the first decoded symbol of pass 1
err_valid              out    1      pulse
err_code               out    8      error code (interface section 6)
err_interval           out    16     interval number of the error
in_data                in     32     interval bytes, byte 0 first
in_bytes               in     3      valid bytes 1 to 4, from byte 0 upward
in_last                in     1      word holds the interval's last byte
in_valid               in     1
in_ready               out    1
in_space               out    1      FIFO can take a whole 256-byte chunk
out_data               out    32     interval bytes, byte 0 first
out_bytes              out    3      valid bytes 1 to 4
out_last               out    1      word holds the interval's last byte
out_valid              out    1
out_ready              in     1
bank_phase             in     3      tile bank that a request in this cycle reaches
wr_valid               out    1      pass 1 row write
wr_slot                out    6      tile (bit 5) and slot in the lane's quarter
wr_data                out    128    row bank_phase of the block
close_valid            out    1      pulse: a quarter is closed (pass 1) or consumed (pass 2)
close_tile             out    1
close_blocks           out    6      blocks in the quarter, 1 to 32
close_mcu              out    26     input MCU number of the quarter's first block
grant_valid            in     1      pulse: a quarter is free (pass 1) or filled (pass 2)
grant_tile             in     1
grant_blocks           in     6      pass 2: blocks in the quarter
rd_valid               out    1      pass 2 row read request
rd_slot                out    6
rd_rvalid              in     1      read response
rd_rrow                in     3      row of the response
rd_rdata               in     128
tbl_valid              in     1      table access
tbl_write              in     1
tbl_sel                in     3      table number (interface section 5.3)
tbl_addr               in     8      word index
tbl_wdata              in     64
tbl_rvalid             out    1      read data, 3 cycles after the access
tbl_rdata              out    64
=====================  =====  =====  ==============================================

5.2 Lane protocols
------------------

Pass 1. After ``pass1_start`` lane j decodes intervals k = j, j + 4, j + 8
and so on while k R is below the MCU count (with R = 0 only lane 0 works, on a
single interval). Each interval has R MCUs, the last one fewer. The lane owns
two quarters, one in each tile, and both are free at the start. It fills one
quarter at a time with whole MCUs, up to floor(32 / blocks per MCU) MCUs, in
decode order from slot 0. It closes the quarter when it is full, at the end of
an interval and at the end of its work, but never while it is empty, and then
continues in the other quarter once that is free. A closed quarter is free
again after a ``grant_valid`` for its tile.

A block is written in 8 consecutive cycles with the same ``wr_slot``. In a
cycle with ``bank_phase`` = b the lane presents row b of the block, so the
write can start in any phase. Coefficient (b, c) of the output block is
``wr_data[16 c + 15 : 16 c]``. ``close_valid`` follows the quarter's last row
write by at least one cycle.

Pass 2. After ``pass2_start`` both quarters of the lane are empty. A
``grant_valid`` says that a quarter now holds the ``grant_blocks`` blocks of
the lane's next output interval, in output order from slot 0. The lane encodes
the intervals in grant order. It reads a block by 8 requests on consecutive
cycles, row ``bank_phase`` of slot ``rd_slot`` each, and the rows come back in
request order on ``rd_rvalid`` with their row number. When the lane has read
the last block of a quarter it sends ``close_valid`` for it, and the quarter is
empty again. The interval's bytes, stuffed and padded, leave on ``out_*``
with ``out_last`` on the last word.

Table port. An access is made only while no pass runs and is taken in the
cycle that it is presented. A read returns its word with ``tbl_rvalid`` exactly
3 cycles later. Table 5 (read only) is not used.

Input. The parser presents an interval's bytes in order, with ``in_last`` on
the word that holds the second byte of its final marker. ``in_space`` is 1
while the input FIFO has room for 256 bytes more than the words in flight
between the top's buffer and the FIFO.

5.3 Memories behind wrappers
----------------------------

Every memory is used through a wrapper in ``rtl/``, which instantiates the
kit's macro. A read returns its word on ``rdata`` in the cycle after the
access, and ``rdata`` holds no meaning in other cycles.

=================  =================  ====================================
Wrapper            Macro              Ports
=================  =================  ====================================
mem_256x128        fakeram_256x128    clk, ce, we, addr[7:0], wdata, rdata
mem_256x64         fakeram_256x64     clk, ce, we, addr[7:0], wdata, rdata
mem_128x64         fakeram7_128x64    clk, ce, we, addr[6:0], wdata, rdata
mem_64x28          fakeram7_64x28     clk, ce, we, addr[5:0], wdata, rdata
mem_fifo_64x64     fakeregfile_64x64  clk, wen, waddr[5:0], wdata, ren, raddr[5:0], rdata
clock_gate         ICGx1_ASAP7_75t_L  clk, enable, test_enable, gclk
reset_sync         two flops          clk, rst_in_n, test_mode, rst_out_n
=================  =================  ====================================

Both clocks of the two-clock register file are ``clk_core``. The clock gate's
test enable is driven by ``scan_en`` or ``test_mode``. The reset synchronizer
passes both edges of its input through its two flops, and in ``test_mode`` its
output is the input.

6 Unit interfaces
=================

6.1 Lane decode path
--------------------

``lane_decode`` holds the input FIFO, the front end, the Huffman decoder, the
requantizer and transform, the block buffers, the pass-1 block writer and the
quarter control. It handles tables 0, 1 and 2 of the table port and clears
nothing else. Besides the lane ports of pass 1 and the table port, it passes
each finished block to the symbolizer as a copy, listed below.

=================  =====  =====  =============================================
Port               Dir    Width  Function
=================  =====  =====  =============================================
test_enable        in     1      scan_en or test_mode, for clock gates
sym_valid          out    1      a finished block's copy is offered
sym_ready          in     1      the symbolizer takes it in this cycle
sym_class          out    1      table class of the block's component
sym_dc_size        out    4      size of the DC difference in decode order
sym_bitmap         out    64     nonzero bitmap, output natural order
sym_sizes          out    256    size of each coefficient, 4 bits each, output natural order
=================  =====  =====  =============================================

A block buffer is free for the next block once the copy has been taken and
the block's 8 rows have been written.

6.2 Coefficient hub
-------------------

``coef_hub`` holds the crossbar, the eight tile banks, the bitmap bank, the
tile reader and the coefficient dealer, and the pipeline registers of the
lanes' crossbar ports. Its lane-side ports are the lanes' ports of the same
names, packed with lane j in slice j (``bank_phase[3*j +: 3]``,
``wr_data[128*j +: 128]`` and so on). Its other ports are listed below.

=================  =====  =====  =============================================
Port               Dir    Width  Function
=================  =====  =====  =============================================
clk_core, rst_n    in     1      rst_n is the synchronized core reset
test_enable        in     1
cfg_layout         in     3
cfg_transform      in     3
cfg_width          in     13     width in MCUs - 1
cfg_height         in     13     height in MCUs - 1
cfg_total_mcus     in     26
cfg_out_interval   in     16     R' in MCUs
pass1_start        in     1      pulse
pass2_start        in     1      pulse
abort              in     1      pulse
lanes_done         in     1      every lane has raised pass1_done
reader_idle        out    1      pass 1: every closed quarter has been sent
pass2_dealt        out    1      pass 2: every block has been written to a lane
coef_out_*         out           the coef_out stream
coef_in_*          in            the coef_in stream
bm_grant           in     1      the table builder owns the bitmap bank
bm_ce, bm_we       in     1
bm_addr            in     8
bm_wdata           in     64
bm_rdata           out    64     one cycle after a read
=================  =====  =====  =============================================

6.3 Table builder
-----------------

``table_builder`` holds the 256x64 scratch and runs section 4 of the
interface description. Its ports are listed below.

=================  =====  =====  =============================================
Port               Dir    Width  Function
=================  =====  =====  =============================================
clk_core, rst_n    in     1
test_enable        in     1
start              in     1      pulse
abort              in     1      pulse
busy               out    1
done               out    1      pulse: tables written and DHT packet sent
tbl_valid          out    1      lane table port, written to all lanes
tbl_write          out    1
tbl_sel            out    3
tbl_addr           out    8
tbl_wdata          out    64
tbl_rvalid         in     1      3 cycles after a read (lane 0's)
tbl_rdata          in     256    lane j's word in slice j
bm_ce, bm_we       out    1      bitmap bank, second sort buffer
bm_addr            out    8
bm_wdata           out    64
bm_rdata           in     64     one cycle after a read
dht_data           out    8      DHT packet bytes
dht_valid          out    1
dht_last           out    1
dht_ready          in     1
=================  =====  =====  =============================================

The top passes ``tbl_*`` through pipeline registers of fixed depth in both
directions, so the builder sees read data a fixed number of cycles after its
read. That depth is a parameter ``TABLE_LATENCY`` of the builder, set by the
top.

7 Floorplan
===========

7.1 Sizes
---------

The first floorplan is sized from an estimate of 0.14 um2 a cell and is
recomputed from the first synthesis. A lane holds 25,000 cells, or 3,500 um2,
and 2,321 um2 of macros, so at the starting utilization of 54% its core is
about 10,800 um2, or 140 x 77 um. The top's own cells take about 2,500 um2 and
its macros 12,640 um2.

7.2 Outline
-----------

The outline is an L. The lane's size comes from its first synthesis at the
starting utilization of 54%, and the top's regions are built around four
lanes. The notch at the northeast corner holds the PCIe DMA engine. The
regions are listed below, in um from the southwest corner, as the floorplan
script builds them.

==============  ==============  ==============  ===============================================
Region          x               y               Contents
==============  ==============  ==============  ===============================================
hub             0 to 174.5      0 to 181.4      tile banks, bitmap bank, scratch, crossbar,
                                                table builder, registers
lane 1          4.3 to 142.5    181.4 to 261.4  placed R0, interface pins on its east edge
lane 0          4.3 to 142.5    272.2 to 352.1  placed R0, interface pins on its east edge
west spine      142.5 to 174.5  181.4 to 352.1  lanes 0 and 1 to the hub, along the notch
lane 2          174.5 to 312.7  0 to 79.9       placed MY, interface pins facing the hub
lane 3          174.5 to 312.7  90.7 to 170.6   placed MY, interface pins facing the hub
south spine     174.5 to 317.0  170.6 to 181.4  compressed input, along the notch
notch           174.5 to 317.0  181.4 to 352.1  outside the outline
==============  ==============  ==============  ===============================================

A 4.3 um strip runs beside the lanes on the die's west and east edges. It
holds the buffers of the lanes' scan ports, since the macros' 2 um tap halo
leaves rows only in what lies beyond it.

Channels between lanes are 10.8 um, within the 12 um allowed, so that every
lane edge lies on the 2.16 um grid where rows and M4 tracks meet. The west spine borders the notch and no
other partition. It is 32 um wide because lanes 0 and 1 bring about 1,200
signals through it, and its M3, M5 and M7 tracks give about 2,050 at full use.
It also holds the repeaters and the pipeline registers of those paths. The
tile banks stand in two rows of four, in facing pairs whose pins share a
channel, with their pins toward the crossbar. The parser and the output
assembler sit in the hub's northeast corner, next to both compressed-stream
pin groups and both lane pairs.

7.3 Pins
--------

The coefficient streams are on the west edge of the hub. AXI4-Lite, the
interrupt, the clocks, the resets and the top's own test ports are on the
south edge of the hub. The compressed input is on the notch's south edge next
to the inner corner, and the compressed output on the notch's west edge next
to the inner corner. Each lane has its scan pins on its outer edge, so they
meet the top's scan ports on the die's west edge for lanes 0 and 1 and on its
east edge for lanes 2 and 3, and stay out of the spine.

Macros keep R0 or MY and face their pins toward the logic that uses them.
Inside a lane the macros stand along its west and long edges in data-flow
order, with the interface pins on its east edge and the scan pins on its west
edge.

7.4 Power
---------

The lanes route signals on M1 to M6 and bring VDD and VSS out as M6 straps.
The top routes signals on M1 to M7 and uses M8 and M9 for power only. Its grid
reaches the lanes' M6 straps through M7. M8 is an even mesh, 10.8 um from
one VDD strap to the next. M9 follows the bumps. The top's IR-drop run is fed
from a bump array of 50 um pitch for each supply, VSS offset by half a pitch
from VDD, and each bump is modelled by feed points on the M9 straps under a
16 um pad. Each bump column therefore gets three M9 straps of its net, 5 um
apart, and the columns of the two nets alternate every 25 um.

The static drop limit of 3% is shared between the levels, because their drops
add: 1.0% in the lane and 2.0% at the top. Macro power is 3 mW for each
256x128, 2 mW for each 256x64 or 128x64 and 1 mW for each smaller macro.

7.5 Clock
---------

The clock enters on the south edge of the hub. The top tree drives the four
lane clock pins, the top flops and the ten top macros, balanced to the
insertion delay that the lane views give. The SRAMs are clocked 30 to 45 ps
at SS ahead of the flops around them, from a higher level of the tree,
because they hold their inputs 50 ps after the clock and their writes have
setup to spare. The clk_cfg tree is delayed at its root until its mean
arrival at SS is within 10 ps of clk_core's, since paths between the two
clocks are timed as synchronous.

7.6 Outline at RTL freeze
-------------------------

The outline that the starting utilization of 54% gives at RTL freeze is
listed below. The sign-off command reports the top's die area as its
bounding box, which includes the notch.

=================================  ==================  ===================
Item                               Lane                Top
=================================  ==================  ===================
size (um)                          138.186 x 79.92     316.980 x 352.08
die_area_um2                       11,043.8            111,602.3
outline area without the notch                         87,285.1 um2
notch (um)                                             142.506 x 170.64
=================================  ==================  ===================

8 Layout flow
=============

The layout is run by make from a small library of Tcl scripts in ``flow/``.
Each level has a script for every stage, in ``flow/lane/`` and
``flow/fitzroy/``. The technology set-up stands in ``flow/tech/``. It holds the
cell lists, the routing layers of each level, the R and C of each layer as
fitted to extraction by ``make fit-rc``, and the setup and hold margins of
each stage with their reasons, and it writes ``build/tech/tech.tcl``, which
every stage reads. Shared procedures stand in ``flow/lib/``, for example the
opening and saving of a stage, the scan swap and stitching, and the stage
report. The project's own checks stand in ``flow/checks/`` and the hand-off
scripts in ``flow/handoff/``, each folder with the make include that defines
its targets.

A stage restarts from the database that the stage before it saved, and saves
its own as ``build/LEVEL/STAGE/LEVEL.odb`` with a DEF beside it, where LEVEL
is ``lane`` or ``fitzroy``. The route stage also saves the database after
global routing in ``grt/``, which the correlation and the wire fit read. A
stage is redone when the content of its inputs changes, not their dates. Its
content stamp (``inputs.sha``) holds the hash of its script, the shared
procedures, the technology set-up, the constraints, the database before it
and the tools' versions, and is rewritten only when that hash changes.

The files, the make targets that run them and the databases or reports that
they open and save are listed below. File names count from ``flow/``, and
folders in the last two columns from ``build/LEVEL/`` unless they begin with
``build/`` or ``flow/``.

===================================  =============================  ======================  ===========================
File                                 Make target                    Opens                   Saves
===================================  =============================  ======================  ===========================
``tech/tech.tcl``, ``layer_rc.tcl``  every stage                    ASAP7 kit               ``build/tech/tech.tcl``
``LEVEL/floorplan.tcl``              ``place-LEVEL``                ``synth/LEVEL.v``       ``floorplan/``
``LEVEL/pdn.tcl``                    ``place-LEVEL``                ``floorplan/``          ``pdn/``
``LEVEL/place.tcl``                  ``place-LEVEL``                ``pdn/``                ``place/``
``LEVEL/cts.tcl``                    ``route-LEVEL``                ``place/``              ``cts/``
``LEVEL/route.tcl``                  ``route-LEVEL``                ``cts/``                ``grt/``, ``route/``
``LEVEL/eco.tcl``                    ``final-LEVEL``                ``route/``              ``eco/``
``LEVEL/finish.tcl``                 ``final-LEVEL``                ``eco/``                ``final/`` and its GDS
``LEVEL/views.tcl``                  ``final-lane``, ``handoff``    ``final/``              ``views/`` (LEF, Liberty)
``handoff/write.tcl``                ``handoff``                    ``final/``              ``handoff/`` (SDC, netlist)
``handoff/layout.tcl``               ``handoff``                    ``build/handoff/``      ``build/readback/``
``handoff/netlist.tcl``              ``handoff``                    ``build/handoff/``      ``build/readback/``
``handoff/timing.tcl``               ``handoff``                    ``build/handoff/``      ``build/readback/``
``handoff/gds.py``                   ``handoff``                    ``build/handoff/``      ``build/readback/``
``checks/check.tcl``                 ``ci-flow``, ``signoff``       ``place/``              ``place/checks.rpt``
``checks/flat_timing.tcl``           ``flat-timing``                ``final/``              ``build/flat/``
``checks/correlation.tcl``, ``.py``  ``correlation-LEVEL``          ``grt/``, ``final/``    ``build/correlation/``
``checks/margins.py``                ``margins-LEVEL``              ``cts/``, ``final/``    ``build/margins/``
``tech/fit_rc.tcl``, ``.py``         ``fit-rc``                     ``grt/``, ``final/``    ``flow/tech/layer_rc.tcl``
``lib/picture.tcl``                  ``place-LEVEL``, ``pictures``  ``place/``, ``final/``  picture beside the DEF
===================================  =============================  ======================  ===========================

9 Budgets
=========

The budgets are listed below. Those marked own are measured by the project's
scripts, not by the sign-off command.

===============================================  ============  ============
Item                                             Lane          Top
===============================================  ============  ============
planned cells                                    25,000        42,000
cells setting of the limits (1.5 times allowed)  50,000        36,000
outline, die_area_um2 goal                       11,044 um2    111,603 um2
starting utilization (own)                       54%           from outline
channels between partitions (own)                              12 um
SLVT share of cells (own)                        32% at most   32% at most
static IR drop on VDD and on VSS                 1.0%          2.0%
signal layers                                    M1 to M6      M1 to M7
placed WNS at SS, trial netlist                  -62 ps        -62 ps
===============================================  ============  ============

The top's planned size was first estimated at 18,000 cells and was corrected
to about 42,000 from its first synthesis, with nothing cut from the function
and nothing added. The sign-off size check allows 1.5 times the limits'
``cells`` setting, which is 54,000 at the top. The largest units of the top's
own logic, from a build that keeps the hierarchy (43,640 cells in all, run C1),
are listed below.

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

Port budgets at the top are external delays from the mean clock arrival at the
port registers: 450 ps for the compressed streams, 600 ps for the coefficient
streams and 1,250 ps of the 2.5 ns period for AXI4-Lite and the interrupt,
with minimum delays of 0. Every port is driven by BUFx4_ASAP7_75t_L and loaded
with 10 fF. The parasitic correlation (own) compares global-route net delay
with extracted delay on nets over 20 um, with the mean within 5% and 95% of
nets within 15%, at both levels. Each flow stage has a setup margin written
with its reason, and the post-CTS WNS less its margin must lie within 30 ps
of the extracted post-route WNS.

10 900 MHz grade
================

The 900 MHz grade runs ``clk_core`` at 1.111 ns and ``clk_cfg`` at 2.222 ns
with the corners, derates, uncertainties and port budgets of 800 MHz. SLVT
is allowed on up to 32% of the cells of each level, and the static drop
limits become 1.2% in the lane and 1.8% at the top. The figures below come
from the routed 800 MHz lane and release 1.1's top, timed again at SS and
FF with their own parasitics, and from the kit's Liberty. A path that keeps
its delays loses 139 ps of slack, or 278 ps between ``clk_cfg`` registers.

10.1 Paths at 1.111 ns
----------------------

The lane's path classes at SS are listed below by their worst paths, in ps.
Stages count the cells after the launch register, and cells and wires sum
the data path's delays from the launch register on. Skew is the capture
clock less the launch clock.
Hold gives the delay of the hold buffers and their number, and fail counts
the endpoints whose own worst path falls below 0 ps at 1.111 ns.

=============================  =====  =========  ======  ======  =====  =====  ==========  ====
Lane class                     Slack  At 1.111   Stages  Cells   Wires  Skew   Hold (ps)   Fail
=============================  =====  =========  ======  ======  =====  =====  ==========  ====
decode table address           108.2  -30.8      30      1,021   12.7   -32.6  47.9 (1)    3
interval counters              108.7  -30.3      33      1,053   2.9    -31.6              3
lane input ports               122.7  -16.3      7       274     3.5    -35.7  62.0 (2)    2
requantizer                    135.3  -3.7       21      1,009   2.3    -34.8              2
decoder byte select            137.2  -1.8       29      1,013   20.7   -26.3              1
symbolizer                     144.6  5.6        22      1,009   10.2   -32.4
block writer                   146.1  7.1        31      1,022   3.5    -32.8
front end                      152.4  13.4       28      997     16.1   -33.1
packer                         227.1  88.1       12      949     7.0    -33.2
macro reads                    264.0  125.0      17      886     14.6   -21.0
=============================  =====  =========  ======  ======  =====  =====  ==========  ====

The top's classes are listed below in the same form. The skew of a path
from or into a lane is left out, because the lane's own tree lies inside
its timing view.

=============================  =====  =========  ======  ======  =====  ======  ==========  ====
Top class                      Slack  At 1.111   Stages  Cells   Wires  Skew    Hold (ps)   Fail
=============================  =====  =========  ======  ======  =====  ======  ==========  ====
clk_cfg into clk_core          94.4   -44.6      22      1,032   3.8    -56.0   60.2 (2)    19
compressed input ports         97.5   -41.5      15      594     2.3    -54.5   229.2 (7)   2
job control                    113.6  -25.4      29      1,055   4.8    -48.4               7
coef_out_tready                114.7  -24.3      11      412     13.6   -46.4   66.1 (2)    7
parser                         139.3  0.3        29      1,024   4.2    -49.4
crossbar                       194.7  55.7       16      846     51.8   -84.3
crossbar across the bend       203.7  64.7       15      869     47.3   -57.0
macro reads                    226.1  87.1       14      942     27.0   -2.0
into the lanes                 258.1  119.1      11      699     43.2
from the lanes                 365.7  226.7      10      946     27.5
clk_core into clk_cfg          379.7  240.7      13      742     18.5   -51.7   71.8 (2)
AXI4-Lite                      872.1  594.1      6       223     37.1   -46.3   29.3 (1)
=============================  =====  =========  ======  ======  =====  ======  ==========  ====

Without change, 11 lane endpoints and 35 top endpoints fail. The interval
counters subtract through a ripple of 20 full adders, all LVT already, and
the decode table's address passes six full adders into a macro clocked
33 ps early (section 7.5). The 19 failing paths from ``clk_cfg`` start at
``IMAGE``, ``RESTART`` and the ``clk_cfg`` reset synchronizer. The crossbar
path across the bend spans 252 um, and the read return into lane 0 about
360 um.

10.2 Port paths of the top
--------------------------

Port delays are fixed, so after the uncertainty the inside of the block
gets 621 ps on the compressed streams, 471 ps on the coefficient streams
and 932 ps on AXI4-Lite. The worst input paths are listed below with the
inside time that each takes today. Lead is how far the capture register is
clocked ahead of the mean register arrival that the port delays count from.

=================  ======  ========  ==========  ======  ===========
Port               Inside  Used      Hold (ps)   Lead    At 1.111
=================  ======  ========  ==========  ======  ===========
bits_in_tdata      621     662.5     229.2       54.5    -41.5
bits_in_tdest      621     661.7     142.9       54.5    -40.7
coef_out_tready    471     495.4     66.1        46.4    -24.4
cfg_wvalid         932     337.9     29.3        46.3    594.1
=================  ======  ========  ==========  ======  ===========

Five hold buffers follow the port buffer of ``bits_in_tdata[32]``, 156 ps
at SS and 63 ps at FF, with 59 ps of hold slack through them at FF. Three
can go and leave 24 ps of hold, for about 87 ps at SS. The two on
``coef_out_tready`` give 66 ps and leave 26 ps. Both classes' capture
registers may also be clocked up to 30 ps later.

10.3 Closing the classes
------------------------

Synthesis builds adders and comparators by timing. The ripples on the
failing paths met 1.25 ns, and the grade's netlist is synthesized again from
the 1.111 ns constraints. Long ripples sit in the interval counters (21
adder cells), the parser (20), the block writer (17), the requantizer (14)
and the ``clk_cfg`` paths (11). RVT to LVT comes next (25%, outside the SLVT
limit), then SLVT (a further 20%) and the port paths' surplus hold buffers.

The grade's technology variant offers SLVT to synthesis and to layout.
Synthesis prices each threshold's leakage, so it takes SLVT only where a
path needs it, and every repair after it may change a cell's threshold on a
failing path. Clock nets keep the 800 MHz cells. The flow is that of
800 MHz, from the same floorplan, macro places, pins and power grid, with
the grade's constraints, and each change is judged at placement or global
route from its paths.

Two settings of the grade came from its runs (runs G1 to G5). The lane's
outline and both levels' pins are copied from the released floorplans,
because the floorplan would size the lane and the pin placer order the
pins by the grade's netlist. The routing stage repairs slew on the nets of
``scan_en`` and ``test_mode`` once more with their case constants off,
because sign-off judges slew on them without the constants.

Useful skew is kept to named capture registers and to 30 ps, the lane
tree's skew bound, and each register keeps +10 ps on its own paths and
15 ps of hold at FF. On that rule skew alone closes 5 of the lane's 11 and
15 of the top's 35 failing endpoints. The decode table's clock can move
about 9 ps, since its ``addr_in[6]`` has 20 ps of hold at FF. The job
registers cannot change while a pass runs (Fitzroy-JTX interface description,
section 5.1), which would allow a two-cycle exception once every register that they
feed has been checked, but the plan does not count on it. Macro access
(218 ps, derated to 240 ps), macro setup (50 ps) and the SRAM lead do not
improve. A macro read keeps at most 831 ps for logic and wires.

10.4 Threshold flavours
-----------------------

The kit's cells are compared below at SS with a slew of 40 ps and a load of
1.5 fF (the medians on the lane's paths under 150 ps), BUFx4f at 10 fF, a
clock slew of 50 ps and the Liberty's state-independent leakage at TT.

===============  =====  =====  =====  ==========  ==========  ========================
Arc              LVT    RVT    SLVT   SLVT/LVT    SLVT/RVT    TT leakage L, R, SL (nW)
===============  =====  =====  =====  ==========  ==========  ========================
INVx2            13.3   18.4   10.4   -21.9%      -43.6%      1.01, 0.10, 10.2
NAND2xp5         24.7   32.2   19.9   -19.6%      -38.3%      0.47, 0.05, 4.69
NOR2x1           21.3   28.5   16.8   -21.2%      -41.0%      0.81, 0.08, 8.27
AO22x1           35.0   47.2   28.1   -19.9%      -40.6%      1.05, 0.11, 10.7
FAx1 CI to CON   34.2   43.0   28.4   -16.7%      -33.8%      2.02, 0.21, 20.4
BUFx4f           37.3   48.2   30.6   -18.1%      -36.6%      2.68, 0.27, 27.2
SDFHx1 CLK to Q  69.3   94.9   54.3   -21.7%      -42.8%      2.61, 0.27, 26.4
SDFHx1 setup     22.4   31.5   19.6
===============  =====  =====  =====  ==========  ==========  ========================

SLVT leaks ten times LVT at TT and 6.4 times at SS, and LVT ten times RVT.
The SLVT need of each level is listed below. The estimate swaps cells on
every path under 150 ps, worst first and RVT to LVT before LVT to SLVT,
until each path reaches +10 ps at 1.111 ns.

====================================  ===============  ===============
Item                                  Lane             Top
====================================  ===============  ===============
standard cells, no taps or fill       31,755           64,898
RVT share today                       93%              92%
cells on paths under 150 ps           851 (2.7%)       799 (1.2%)
cells on paths under 200 ps           2,531 (8.0%)     2,138 (3.3%)
estimated swaps, SLVT and LVT         16 and 17        8 and 19
SLVT budget (own)                     10%              5%
====================================  ===============  ===============

The top's estimate also removes 25 hold buffers. The budget covers every
cell that the placement repair, with its 50 ps margin, meets on paths under
200 ps, and leaves most of the 32% unspent.

10.5 Hold at FF
---------------

Today 2,200 lane endpoints and 1,237 top endpoints have less than 20 ps of
hold slack at FF, of them 1,756 and 1,136 scan hops, the worst at 10.5 ps
and 13.0 ps. At FF, SLVT is 15% faster than LVT and 33% faster than RVT, and
an SLVT register takes 6 to 16 ps off every scan hop that it launches. With
all cells under 150 ps as SLVT, 19 lane endpoints lose up to 15 ps and one
fails, and 11 top endpoints lose up to 16 ps. The estimated swaps touch six
lane endpoints by 6 ps at most. Hold is repaired after every swap, and scan
hops take their buffers on the scan input, which no function path uses.

10.6 Leakage and static drop
----------------------------

Leakage and power at TT are listed below. The level's leakage is the
timer's with its default activity, the standard cells' comes from the
Liberty, and the workload's power and drop from the sign-off runs. Dynamic
power scales by 900/800, and the drop with the power.

=====================================  =============  ================
Item                                   Lane           Top
=====================================  =============  ================
leakage of own cells and macros        0.780 mW       1.301 mW
standard cells, today                  8.7 uW         17.2 uW
standard cells at the SLVT budget      55.5 uW        63.7 uW
workload power, 800 and 900 MHz        22.9, 25.7 mW  151.8, 170.5 mW
static drop, 800 MHz                   0.88%          1.18%
static drop, 900 MHz (limit)           0.99% (1.2%)   1.33% (1.8%)
=====================================  =============  ================

The top's power and drop take the four lanes in. Leakage is under 4% of
the power, and even 32% SLVT (158 uW and 315 uW) moves either drop by less
than 0.01%.

10.7 Stage margins
------------------

The setup and hold margins of each stage (section 8) carry over, because
each is a change of slack in ps between two stages of this outline and tree
and none depends on the period. They are measured again after the first
full run, since SLVT may enlarge the repair gain that the -20 ps clock tree
margin stands for.

The first full run (G1) kept every margin but that of the clock tree. The
lane's worst paths after routing were then its ``rd_rdata`` inputs, which
gain a hold buffer at global routing and lost 14.8 ps from the tree stage,
while the top's worst paths gained 16.3 ps from repair as at 800 MHz. The
grade's clock tree margin is the mean of the two, rounded to 0 ps, which
leaves each level within 30 ps.

10.8 Lane port budget
---------------------

A lane port path has 1,071 ps after the uncertainty. Today the lane uses at
most 337 ps of its 460 ps (``in_valid``, with a fanout of 72) and the top at
most 651 ps of its 750 ps, except on ``rd_rdata`` (770 ps, while the lane
uses 215 ps) and the scan ports (757 ps). The worst uses add up to
1,107 ps, so no single split fits every port. The split below gives each
group half of its spare on each side.

=============================  =========  ========  ===============  ==========  =========
Ports                          Lane uses  Top uses  Top/lane split   Lane slack  Top slack
=============================  =========  ========  ===============  ==========  =========
function, except rd_rdata      337.3      650.6     690 / 381        43.7        39.4
rd_rdata                       215.4      770.1     810 / 261        45.6        39.9
scan_in, scan_out              260.8      757.4     780 / 291        30.2        22.6
=============================  =========  ========  ===============  ==========  =========

11 Hold-repair recovery
=======================

Release 1.3 builds release 1.1's function at 800 MHz with its constraints,
limits, technology set-up, outline, pins and bumps, and recovers the hold
buffers that pay for the order of the flow rather than for the function.
The figures of this section come from release 1.1's final databases
(``make hold-buffers-released``) and from its post-tree databases, timed at
FF with placement parasitics (``make recovery-estimate``).

11.1 Hold buffers of release 1.1
--------------------------------

Hold repair names its cells ``hold<n>``, and each chain of them is followed
to the pin that ends it. The table below gives the count by class.

===========================  =======  =======
Class (end of the chain)     Lane     Top
===========================  =======  =======
scan SI pins                 3,260    2,289
register D pins              1,781    3,755
SRAM inputs                  283      909
lane inputs                  0        25
output ports                 0        116
other logic                  283      583
total                        5,607    7,677
===========================  =======  =======

A chain that ends on pins of several classes counts once, under the first
(214 in the lane, 55 at the top). The whole block holds 4 x 5,607 + 7,677 =
30,105 hold buffers. Every SI pin is also traced back to the flop or port
that feeds it, and the hops are split by the clock leaf nets of the two
flops, as below.

===========================  =====================  =====================
SI hops (buffered, buffers)  Lane                   Top
===========================  =====================  =====================
within one leaf              3,585 (8, 8)           6,220 (20, 27)
to another leaf              4,142 (3,099, 3,301)   4,133 (1,476, 2,084)
from a scan input port       32 (32, 127)           40 (38, 214)
clock leaf nets              294                    352
scan hop length              15.1 mm                41.7 mm
===========================  =====================  =====================

11.2 Paths behind the classes
-----------------------------

The worst path of each class at FF, before hold repair, is listed below in
ps. Launch and capture are the early and late clock arrivals at the two
flops, data is the delay from the launch clock pin (or the port) to the
endpoint, and the requirement is the library hold time plus the 10 ps
uncertainty less the reconvergence credit of the shared clock path.

================================  ======  =======  =====  ===========  =====
Path                              Launch  Capture  Data   Requirement  Slack
================================  ======  =======  =====  ===========  =====
lane, hop to another leaf         104.1   132.5    29.2   11.3         -10.5
lane, scan input port             108.1   133.1    1.5    19.6         -43.0
lane, input port register         108.1   120.6    0.9    17.4         -28.9
top, hop to another leaf          205.4   250.9    40.1   10.8         -16.2
top, scan input port              211.2   251.3    6.4    18.6         -52.4
top, coefficient input register   211.2   248.0    1.9    14.5         -49.4
================================  ======  =======  =====  ===========  =====

A hop within one leaf shares its clock path up to the leaf buffer, so the
reconvergence credit returns nearly all of the early and late spread, and
the flop's own clock to output (29 ps at FF) covers the hold time and the
uncertainty. A hop between leaves keeps the spread of the paths that the
two flops don't share (28 ps in the lane's example), because the chains
are stitched by location at placement, before the tree exists. Ports count
their delays from the mean early register arrival (the reference register),
with a minimum of 0 ps, while the capturing flop is timed at its late
arrival, so each port register pays the spread between the two and its
hold requirement.

11.3 Chains by clock leaf
-------------------------

The chains are stitched again once the tree is built and before hold
repair, by ``restitch_by_clock_leaf`` in flow/lib/scan.tcl, which the
recovery's settings switch on. The ports, the 32 lane chains and the top's
40, one clock domain each, the 300-flop limit and the rule that no chain
ends on the first stage of a reset synchronizer are kept, and the stage
stops with an error on a chain over 300 flops or on a flop of another
domain.

1. The old chains are traced from their scan outputs, every SI pin is
   freed, and the repeaters that repair put on the chains go once they
   drive nothing. The buffers kept at the top's scan ports stay.
2. The flops of a domain are cut into one band per chain along the edge
   that holds the ports, in the ports' order, as at placement, with whole
   clock leaves taken in the order of their centre. A leaf is cut only
   where a band would run over its share.
3. Inside a chain the flops of one leaf follow each other on a
   nearest-neighbour path, and the leaves follow in falling order of their
   early arrival at FF, so that each hop between leaves is launched no
   earlier than it is captured.

The chain's latest leaf therefore meets the scan input port. Turning the
chain back at its earliest leaf would move the same spread from the port
hop to one hop inside the chain, and a lockup latch at the port would
close at the same rising edge as the flop that it protects, so the port
hop keeps its buffers. The estimate takes release 1.1's post-tree
databases, removes their hold buffers, stitches the chains both ways and
repairs hold to the global-route margin of 15 ps at FF.

======================================  ============  ============  ============  ============
Trial on release 1.1's tree             Lane old      Lane by leaf  Top old       Top by leaf
======================================  ============  ============  ============  ============
hops between leaves                     4,142         291           4,133         350
of them short of the margin             3,078         64            1,210         24
their deficit (ps)                      16,798        184           9,032         164
scan port hops short (deficit, ps)      32 (1,963)    32 (1,407)    38 (2,077)    18 (435)
hold buffers of the trial               4,670         1,822         3,774         2,375
======================================  ============  ============  ============  ============

The trial removes 2,848 hold buffers in the lane and 1,399 at the top. On
release 1.1's final counts that gives the estimate of the recovery: 2,759
in the lane, 6,278 at the top and 4 x 2,759 + 6,278 = 17,314 for the whole
block. The hops between leaves that stay short miss by 3 ps on average,
less than the 10 ps uncertainty and the derate on their unshared clock
paths, and take about one buffer each.

11.4 Classes that stay
----------------------

The other classes are left as released in the first run, each with the
cause that its paths show.

- Input port registers (784 buffers in the lane, ``rd_rdata_q``,
  ``cfg_*_q`` and ``input_entry``, and the top's ``u_hub.u_dealer`` entries
  and ``u_parser`` queue from the coefficient and bit-stream ports). The
  minimum input delay of 0 ps counts from the early reference arrival, and
  the port register's late arrival, hold time and uncertainty stand against
  it. A larger lane budget would move these buffers into the top, whose
  registers launch at the mean arrival with 20 to 30 ps of clock to output.
  Clocking the port registers earlier, within the 30 ps that the port skew
  check allows, is the second fix if the goals are missed. It costs the
  paths that those registers launch the same lead.
- Register D pins behind logic in the lane (``u_encode``, 886 buffers) and
  at the top (``u_hub.u_crossbar``, ``u_control``, ``u_hub.u_reader``, the
  lane pipeline stages ``g_pipe``). These are short register-to-register
  paths between leaves of different depth, such as the ``clk_cfg`` job
  registers into ``u_control``, whose tree is delayed to within 10 ps of
  ``clk_core``'s mean at SS and is then early at FF.
- SRAM inputs. The SRAMs hold their inputs 50 ps after the clock, which the
  70 ps lead of their clock at the top already covers for most pins.

11.5 Scan wire and shift mode
-----------------------------

The new chains visit about ten leaves each at both levels,
where the old ones ran along their bands. The trial's scan hops add up to
27.9 mm in the lane (15.1 mm released) and 49.1 mm at the top (41.7 mm).
A scan hop is a flop's QN net, so the added wire is spread over some 8,000
lane nets and 10,000 top nets, 1.6 um and 0.7 um each on average. The
lane's wire rises from 167 mm to about 180 mm, which the routing reserve
of section 8 takes. Shift mode has the same uncertainty and corners, so
its hold at FF is that of function mode on the same hops, and the flat
timing check runs both modes.

11.6 Goals
----------

The goals of the two configurations are the estimate of section 11.3, which
lies below the specification's 2,800, 6,400 and 17,600 hold buffers. Placed
cells may be at most release 1.1's less the removed hold buffers, and the
workload's power and leakage at TT must lie below release 1.1's.

======================  ==================  ==================
Goal                    Lane                Top
======================  ==================  ==================
hold buffers            2,759               6,278
hold buffers, block     17,314              17,314
placed cells            28,907 (31,755)     63,499 (64,898)
workload power at TT    below 22.88 mW      below 151.8 mW
leakage at TT           below 0.782 mW      below 1.304 mW
======================  ==================  ==================

11.7 Changes after the first runs
---------------------------------

The runs of the recovery (runs/k1_hold_recovery.rst) added the settings
below to ``flow/recovery/``, each with its reason. Each is off for the
released stages.

- The SRAM clock lead counts from the registers that launch the SRAM's
  inputs, is measured once the SRAM's buffer is in, and is held at 45 ps at
  FF as well as 70 ps at SS. The tile banks' write data registers sit on
  gated leaves up to 30 ps ahead of the nearest register leaf, and the wire
  to the SRAM's buffer took far more than the 15 ps allowed for it.
- Leaves that arrive within 3 ps of the latest one left come in order of
  distance. This took the lane's scan hops from 24.1 to 20.8 mm, and its
  power from 7.1 to 1.2 uW over release 1.1's.
- Hold is repaired to 10 ps at global routing and to 6 ps on the extracted
  routes. Release 1.1 ended 9.0, 12.9 and 10.5 ps over hold at FF (lane,
  top and flat timing), where flat timing takes 4 to 6 ps.
- A scan output that shares the last flop's net with logic gets a buffer
  of its own, since no port may meet logic directly.
- A register that launches a top output from a leaf ahead of the mean
  arrival at FF gets a lag buffer on its leaf. The coefficient outputs took
  1,251 hold buffers when their registers sat on early leaves.
- The clock tree stage's margin is 5 ps, since the routed slack came out
  1.9 and 11.3 ps below the post-tree figure, where release 1.1 gained 12
  to 34 ps.

The top's hold buffers then follow its tree from run to run: between 5,695
and 8,947 in the runs before the last two settings, and 5,999 in the
release layout. The classes of section 11.4 stay.
