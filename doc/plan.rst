.. ==========================================================================
.. plan.rst : specification, floorplan and clocking of fitzroy
.. ==========================================================================

=============================
Fitzroy-JTX design plan
=============================

.. The sections before 5 are completed from the architecture plan.

5 Partition interface
=====================

5.1 Lane ports
--------------

The lane, module ``lane`` with parameter ``BLOCK_BUFFERS`` (1 to 3, 2 by
default), is placed four times as ``u_lane0`` to ``u_lane3``. Its ports are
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
