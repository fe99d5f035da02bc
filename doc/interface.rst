.. ==========================================================================
.. interface.rst : ports, registers and stream formats of fitzroy
.. ==========================================================================

=================================
Fitzroy-JTX interface description
=================================

Fitzroy-JTX transcodes the entropy-coded data of one baseline JPEG scan
without decoding to pixels. It rotates or flips the image in the DCT domain,
requantizes every coefficient and re-encodes the scan with Huffman tables
that it builds from the scan's own statistics. A job runs in two passes.
Software parses the input headers, loads the tables over AXI4-Lite and writes
the output headers itself.

This document gives everything that can be observed at the ports of the top
level, ``fitzroy``. All multi-byte stream data is little-endian by byte lane:
byte 0 of a beat is ``tdata[7:0]`` and comes first in the byte stream.

1 Ports
=======

1.1 Port list
-------------

The top-level ports are listed below. Direction is seen from the block.

============================  =====  ======  ===========================================
Port                          Dir    Width   Function
============================  =====  ======  ===========================================
clk_core                      in     1       core clock, 800 MHz
clk_cfg                       in     1       register clock, 400 MHz, rising edges aligned with clk_core
rst_core_n                    in     1       core reset, active low
rst_cfg_n                     in     1       register reset, active low
bits_in_tdata                 in     128     compressed input data
bits_in_tkeep                 in     16      byte enables
bits_in_tdest                 in     2       lane that the chunk is for
bits_in_tlast                 in     1       last beat of a chunk
bits_in_tvalid                in     1
bits_in_tready                out    1
bits_in_space                 out    4       bit j: lane j can take a whole chunk
bits_out_tdata                out    128     compressed output data
bits_out_tkeep                out    16
bits_out_tlast                out    1       last beat of a packet
bits_out_tvalid               out    1
bits_out_tready               in     1
coef_out_tdata                out    256     coefficient blocks, pass 1
coef_out_tlast                out    1       last beat of a block
coef_out_tvalid               out    1
coef_out_tready               in     1
coef_in_tdata                 in     256     coefficient blocks, pass 2
coef_in_tlast                 in     1       last beat of a block
coef_in_tvalid                in     1
coef_in_tready                out    1
cfg_awaddr                    in     8       AXI4-Lite write address
cfg_awvalid                   in     1
cfg_awready                   out    1
cfg_wdata                     in     32
cfg_wstrb                     in     4
cfg_wvalid                    in     1
cfg_wready                    out    1
cfg_bresp                     out    2
cfg_bvalid                    out    1
cfg_bready                    in     1
cfg_araddr                    in     8       AXI4-Lite read address
cfg_arvalid                   in     1
cfg_arready                   out    1
cfg_rdata                     out    32
cfg_rresp                     out    2
cfg_rvalid                    out    1
cfg_rready                    in     1
irq                           out    1       interrupt, active high, level
scan_en                       in     1       scan shift enable
test_mode                     in     1       test mode: reset synchronizers bypassed
scan_in                       in     168     scan chain inputs
scan_out                      out    168     scan chain outputs
============================  =====  ======  ===========================================

The streams and the core side run on ``clk_core``. The AXI4-Lite port and
``irq`` run on ``clk_cfg``. ``bits_in_space`` is a level on ``clk_core``.

Scan chains 0 to 31 belong to lane 0, 32 to 63 to lane 1, 64 to 95 to lane 2,
96 to 127 to lane 3 and 128 to 167 to the top's own logic. ``scan_en`` and
``test_mode`` must be 0 in function mode.

1.2 Timing at the ports
-----------------------

Every stream follows AXI4-Stream and the register port AXI4-Lite: a beat or
transfer moves on a rising edge where valid and ready are both 1. Port budgets
are given in the plan. All outputs are driven from registers, and no ready
depends combinationally on a valid of the same port.

2 Operation
===========

2.1 Job
-------

A job transcodes one scan. The sequence is:

1. Software writes ``IMAGE``, ``FORMAT`` and ``RESTART`` and loads the decode
   tables and the requantization ratios (section 5).
2. Software writes ``CONTROL.START1``. Pass 1 runs. The DMA engine sends the
   scan's restart intervals as chunks on ``bits_in`` (section 3.1). The block
   sends every requantized, transformed block on ``coef_out`` (section 3.2),
   then builds the four Huffman tables and sends the DHT packet on
   ``bits_out`` (section 3.3). ``STATUS.DONE1`` is set when the DHT packet has
   been sent and the encode tables are written.
3. Software writes ``CONTROL.START2``. Pass 2 runs. The DMA engine sends all
   blocks back on ``coef_in`` in output order. The block sends the
   entropy-coded data packet on ``bits_out``. ``STATUS.DONE2`` is set when the
   packet's last beat has been sent.

A pass-2 job without pass 1 is allowed when software has loaded the encode
tables itself. It sends no DHT packet. ``START1`` clears the histograms of all
lanes before the job's first symbol is counted. It also drops whatever part of
the previous job's input a lane had taken but not decoded, such as the code
byte of a final marker that arrived after the lane had finished its last
interval, so every job starts with empty lane inputs.

``CONTROL.BUILD`` runs the table build of section 4 alone, on the histograms as
they stand, and sends the DHT packet. It counts as pass 1 for ``BUSY1`` and
``DONE1``. Software uses it to build tables from statistics that it has
loaded into the histograms. It leaves the histograms and the ``LANE``
counters as they stand.

Only ``bits_in`` is ready in pass 1 and only ``coef_in`` in pass 2. Outside a
pass every ready and valid of the four streams is 0, except that
``bits_in_tready`` falls two ``clk_core`` cycles after ``BUSY1``.

2.2 Image format
----------------

The image is a whole number of MCUs. Software trims a partial MCU row or
column before the job. The MCU layouts are listed below.

======  ========  ==============  =================  =======================
Code    Name      Luma blocks     Blocks per MCU     Block order in an MCU
======  ========  ==============  =================  =======================
0       grey      1 x 1           1                  Y
1       4:4:4     1 x 1           3                  Y Cb Cr
2       4:2:2     2 x 1           4                  Y0 Y1 Cb Cr
3       4:4:0     1 x 2           4                  Y0 Y1 Cb Cr
4       4:2:0     2 x 2           6                  Y0 Y1 Y2 Y3 Cb Cr
======  ========  ==============  =================  =======================

Luma blocks inside an MCU are in raster order (H x V means H across and V
down). A grey scan is non-interleaved, so its MCU is one block. Component 0
uses DC table 0, AC table 0 and ratio table 0. Components 1 and 2 use DC table
1, AC table 1 and ratio table 1.

2.3 Transform
-------------

``FORMAT.TRANSFORM`` holds three bits, applied in this order: transpose
(bit 2), then horizontal flip (bit 0), then vertical flip (bit 1). The eight
codes give the usual operations.

======  ======================
Code    Operation
======  ======================
0       none
1       flip horizontal
2       flip vertical
3       rotate 180
4       transpose
5       rotate 90 clockwise
6       rotate 270 clockwise
7       transverse
======  ======================

A coefficient at input row v (vertical frequency) and column u moves to
output row u and column v when the transpose bit is set. After that, its sign
is inverted when the horizontal flip is set and its output column is odd, and
inverted again when the vertical flip is set and its output row is odd.

Block positions move with the image. A block at column x and row y of its
component's block grid (width Wc, height Hc) is first transposed to (y, x) on a
grid of Hc by Wc, then mirrored to Wc' - 1 - x' by a horizontal flip and to
Hc' - 1 - y' by a vertical flip, where Wc' and Hc' are the grid's size after
the transpose. With the transpose bit the output's sampling factors are
swapped, so 4:2:2 becomes 4:4:0, and software writes the output frame header
to match.

2.4 Requantization
------------------

Each decoded coefficient c (12-bit two's complement, at input natural position
p = 8 v + u) is multiplied by the ratio r of its position and component class,
an unsigned Q4.10 number (14 bits, 0 to 16383/1024). The product is rounded to
the nearest integer, halves away from zero::

    m = |c| * r
    q = sign(c) * ((m + 512) >> 10)

q is then saturated: the DC coefficient to -1024..1023 and AC coefficients to
-1023..1023. Every DC difference then has a size of at most 11 and every AC
coefficient a size of at most 10, so every value that the block produces has a
baseline code. Sign inversion by the transform (section 2.3) follows the
saturation.

The decoded DC value is the input predictor plus the decoded difference,
kept to 12 bits (modulo 4096). Input predictors restart at 0 at the start of
every input restart interval, one for each component.

2.5 Symbol statistics
---------------------

In pass 1 every lane counts the symbols that pass 2 will encode:

* AC symbols of every output block, in output zigzag order: one run/size
  symbol for each nonzero AC coefficient, ZRL (0xF0) for each run of 16 zeros
  before a later nonzero coefficient, and EOB (0x00) when the last nonzero AC
  coefficient is before position 63. Counts are exact.
* DC sizes of the differences between requantized DC values of consecutive
  blocks of one component in decode order, with predictors restarting at every
  input restart interval. DC size s is counted at histogram address 16 s + 15.

Counts are 32 bits and saturate at 2^32 - 1. Class 0 (component 0) counts are
in bits 31:0 of a histogram word, class 1 in bits 63:32. Pass 2 computes DC
differences in output order, so pass-1 DC counts are an estimate, and every DC
size gets a count of at least one (section 4).

3 Streams
=========

3.1 Compressed input (bits_in)
------------------------------

The input is the entropy-coded data of one scan followed by the EOI marker.
With a restart interval of R MCUs, interval k holds MCUs k R to (k + 1) R - 1
(the last one fewer) and ends with marker RST(k mod 8), or with EOI when it is
the last. With R = 0 the scan is one interval that ends with EOI. Interval k
belongs to lane k mod 4. Fill bytes (0xFF) before a marker are skipped.

The DMA engine sends each interval as a sequence of chunks. A chunk is an
AXI4-Stream packet of at most 256 bytes that carries bytes of one interval
only, with the interval's lane on ``bits_in_tdest`` for all its beats, in
stream order, and ``bits_in_tlast`` on its last beat. ``bits_in_tkeep`` is all
ones except on the last beat, where it has 1 to 16 ones from bit 0 upward. The
interval's last chunk ends with its marker. Chunks of the four lanes' current
intervals may be interleaved in any order, but each lane's chunks come in
stream order. Beats of chunks for different lanes may be interleaved.

``bits_in_space[j]`` is 1 when lane j's input FIFO can take a whole 256-byte
chunk. It may be 0 while the FIFO has room, and the DMA engine then waits. It
is 0 in the cycle after a beat for lane j is taken. The DMA engine must start a chunk for lane j only while ``bits_in_space[j]`` is 1.
A chunk so started is then taken at a rate of one beat per four cycles at
least, and a slow lane never holds back another lane's chunk. A chunk started
while the bit is 0 is still taken, but ``bits_in_tready`` may then stay low
until lane j has drained.

A chunk that ends with a marker other than the one that its lane expects, or
arrives for a lane that has no interval left, sets ``STATUS.ERR_ORDER``
(section 6).

3.2 Coefficient blocks (coef_out, coef_in)
------------------------------------------

A block is a packet of five 256-bit beats. The first beat is the header, and
beats 1 to 4 carry the 64 coefficients.

===========  =========  ==================================================
Beat         Bits       Content
===========  =========  ==================================================
0 (header)   12:0       output block column in the component's block grid
0            28:16      output block row
0            33:32      component (0 Y, 1 Cb, 2 Cr)
0            127:64     nonzero bitmap: bit i is set when coefficient i is not 0
0            others     0
b = 1 to 4   255:0      output rows 2b - 2 and 2b - 1
===========  =========  ==================================================

Inside a data beat, coefficient (row r, column c) is the signed 16-bit value
at bits 16 (8 (r mod 2) + c) + 15 to 16 (8 (r mod 2) + c). Coefficient index
i in the bitmap is 8 r + c of the output block. ``tlast`` is 1 on beat 4 of
every block.

On ``coef_out`` the blocks come in groups. A group holds the blocks of
consecutive whole input MCUs of one input interval, at most 32. Within a group
the blocks leave in output MCU order (for each input MCU in decode order, its
blocks in the order of the output MCU, section 2.2). The order of groups is
free, so every block must be placed by its header. The position fields are the
only ordering information.

On ``coef_in`` the blocks must come in output order: output MCUs in raster
order over the output MCU grid, and within an MCU the order of section 2.2 for
the output layout. The header beat is read for its length only, and its fields
are ignored. The bitmap used in pass 2 is computed from the coefficients.

3.3 Compressed output (bits_out)
--------------------------------

A job sends two packets. Bytes fill each beat from byte 0, and ``tkeep`` has
1 to 16 ones from bit 0 upward on a packet's last beat and all ones elsewhere.

The DHT packet, at the end of pass 1, is one DHT segment: the bytes FF C4, the
segment length (big-endian, 2 + 4 x 17 + the number of symbols), and the four
tables in the order DC 0 (Tc Th = 0x00), AC 0 (0x10), DC 1 (0x01), AC 1
(0x11), each as its Tc Th byte, its 16 BITS counts and its HUFFVAL bytes. A DC
symbol is its size s.

The data packet, in pass 2, is the entropy-coded data of the output scan.
Output interval k is followed by marker RST(k mod 8), except the last, which
is followed by EOI (FF D9). With an output restart interval of R' MCUs,
interval k holds output MCUs k R' to (k + 1) R' - 1.

Inside an interval the coding is baseline JPEG: DC differences in output
order with one predictor per component that starts at 0 in every interval,
then the AC symbols of section 2.5, each symbol's code followed by its
magnitude bits. A 0xFF byte is followed by a stuffed 0x00 byte. The interval's
last byte is padded with 1 bits.

4 Table building
================

At the end of pass 1 the block merges the four lanes' histograms and builds
four optimal Huffman tables limited to 16 bits. Every step below is exact,
and the reference model follows it.

1. Merge. For every address the four lanes' counts are summed with saturation
   at 2^32 - 1.
2. Floors. Each DC size 0 to 11 gets a count of at least 1. An AC table with no
   counted symbol gets a count of 1 for EOB (0x00).
3. Candidates. The DC table's candidates are sizes 0 to 11. The AC table's
   candidates are 0x00, 0xF0 and every address whose low nibble is 1 to 10. A
   candidate with a count of 0 is left out.
4. Sort. The candidates are sorted by count, ascending, with equal counts in
   ascending symbol order. The reserved pseudo-symbol of count 1 is put first,
   ahead of every candidate.
5. Code lengths. The in-place algorithm of Moffat and Katajainen computes the
   optimal code lengths of the sorted list A[0..n-1] (n >= 2)::

       A[0] += A[1]; root = 0; leaf = 2
       for next = 1 to n - 2:
           if leaf >= n or A[root] < A[leaf]:
               A[next] = A[root]; A[root] = next; root += 1
           else:
               A[next] = A[leaf]; leaf += 1
           if leaf >= n or (root < next and A[root] < A[leaf]):
               A[next] += A[root]; A[root] = next; root += 1
           else:
               A[next] += A[leaf]; leaf += 1
       A[n - 2] = 0
       for next = n - 3 down to 0:
           A[next] = A[A[next]] + 1
       avbl = 1; used = 0; depth = 0; root = n - 2; next = n - 1
       while avbl > 0:
           while root >= 0 and A[root] == depth:
               used += 1; root -= 1
           while avbl > used:
               A[next] = depth; next -= 1; avbl -= 1
           avbl = 2 used; depth += 1; used = 0

   A[i] is then the code length of the i-th entry of the sorted list.
6. BITS. BITS[l] counts the entries of length l, for l up to 63.
7. Limiting. The procedure of JPEG Annex K.3 (Figure K.3) runs from length 63
   down to 17, and then removes one code from the longest nonempty length,
   which is the pseudo-symbol's.
8. HUFFVAL. The list is reversed (descending count, equal counts in
   descending symbol order) and the pseudo-symbol, now last, is dropped. The
   first BITS[1] symbols get length 1, the next BITS[2] length 2, and so on.
9. Codes. Canonical codes are assigned in HUFFVAL order as in JPEG Annex C:
   the first code is 0, each next code of the same length is one more, and the
   code is shifted left by one for each step in length.

A symbol that is not in HUFFVAL gets length 0 in the encode table. The table
build takes at most 16,000 cycles from the last pass-1 block written by any
lane to the last encode-table write, with the DHT packet ready to send
(register ``BUILD_CYCLES``), with ``coef_out_tready`` at 1. While ``coef_out``
is held back, the build waits for the last blocks to leave, and
``BUILD_CYCLES`` counts that wait.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide at byte addresses on the AXI4-Lite port. Write
strobes are ignored: every write writes the whole register. An address not in
the map reads 0 and ignores writes, with response OKAY. Address bits 1:0 are
ignored. Bits that the map does not list read 0, ``CONTROL`` reads 0, and a
write to a read-only register is ignored with OKAY.

=======  ==============  ======  ==============================================
Offset   Name            Access  Content
=======  ==============  ======  ==============================================
0x00     ID              RO      0x465A0104
0x04     CONTROL         WO      0 START1, 1 START2, 2 ABORT, 3 BUILD
0x08     STATUS          RO/W1C  see 5.2
0x0C     IRQ_ENABLE      RW      bit n enables sticky STATUS bit n
0x10     IMAGE           RW      12:0 width in MCUs - 1, 28:16 height in MCUs - 1
0x14     FORMAT          RW      2:0 layout (section 2.2), 6:4 TRANSFORM (2.3)
0x18     RESTART         RW      15:0 input interval R in MCUs, 31:16 output interval R' in MCUs
0x20     TABLE_ADDR      RW      15:0 word index, 26:24 table, 29:28 lane (reads)
0x24     TABLE_DATA      RW      table word, low half then high half
0x28     ERROR           RO      7:0 error code, 9:8 lane, 31:16 interval number
0x30     LANE_CYCLES0    RO      lane 0 pass-1 cycles (5.4)
0x34     LANE_CYCLES1    RO
0x38     LANE_CYCLES2    RO
0x3C     LANE_CYCLES3    RO
0x40     LANE_BLOCKS0    RO      lane 0 pass-1 blocks
0x44     LANE_BLOCKS1    RO
0x48     LANE_BLOCKS2    RO
0x4C     LANE_BLOCKS3    RO
0x50     BUILD_CYCLES    RO      cycles of the last table build
=======  ==============  ======  ==============================================

The output interval R' must hold 1 to 32 blocks, that is 1 to floor(32 /
blocks per MCU) MCUs. ``START2`` with any other R' sets ``STATUS.ERR_CONFIG``
and starts nothing.

``IMAGE``, ``FORMAT`` and ``RESTART`` are the job registers. A write to one of
them while a pass runs is answered with SLVERR and has no effect, so software
can prepare the next job only once the current pass has ended. A ``BUILD``
counts as pass 1. The port takes one access at a time, and a write is judged
in the ``clk_cfg`` cycle in which it is taken, by the bits that a ``STATUS``
read taken in that cycle would return. It is refused when ``BUSY1`` or
``BUSY2`` is 1 and ``CORE_RESET`` is 0. This gives the outcomes below where a
write meets the start or the end of a pass.

+--------------------------------------+----------------------------------------------+
| Write taken                          | Outcome                                      |
+======================================+==============================================+
| right after a ``START1``, ``START2`` | refused, because ``BUSY1`` or ``BUSY2``      |
| or ``BUILD`` that started a pass     | reads 1 from the cycle after the command is  |
|                                      | taken, and the next write is taken two       |
|                                      | cycles after it at the earliest              |
+--------------------------------------+----------------------------------------------+
| after a command that started         | taken                                        |
| nothing, such as ``START2`` with R'  |                                              |
| out of range                         |                                              |
+--------------------------------------+----------------------------------------------+
| in the cycle in which ``BUSY1`` and  | taken                                        |
| ``BUSY2`` read 0 again, or later     |                                              |
+--------------------------------------+----------------------------------------------+
| after ``DONE1``, ``DONE2``,          | taken, because these are set no earlier than |
| ``ABORTED`` or ``irq`` is seen       | the cycle in which both BUSY bits read 0     |
+--------------------------------------+----------------------------------------------+
| while the core alone is in reset     | taken, as every other write                  |
+--------------------------------------+----------------------------------------------+

Reads of the job registers, and writes to every other register, are not
affected.

5.2 STATUS
----------

The bits of STATUS are listed below. Sticky bits are cleared by writing 1.

=====  ============  ======  ===================================================
Bit    Name          Kind    Set when
=====  ============  ======  ===================================================
0      BUSY1         level   pass 1 runs
1      BUSY2         level   pass 2 runs
2      CORE_RESET    level   the core is in reset
4      DONE1         sticky  pass 1 has ended and the DHT packet has been sent
5      DONE2         sticky  pass 2 has ended and its packet has been sent
8      ERR_DECODE    sticky  a lane has met a decode error
9      ERR_ORDER     sticky  a chunk ended with the wrong marker or went to a lane with no interval left
10     ERR_CONFIG    sticky  START2 with an output interval out of range
12     ABORTED       sticky  a pass was ended by ABORT or by a reset of either domain
=====  ============  ======  ===================================================

A pass that ends sets exactly one of its DONE bit and ``ABORTED``, also when
a reset or ``ABORT`` meets its end, unless resets of both domains overlap
(section 7).

``irq`` is 1, one ``clk_cfg`` cycle later, while any sticky bit is set
together with its bit in ``IRQ_ENABLE``.

5.3 Table access
----------------

Tables are loaded and read through ``TABLE_ADDR`` and ``TABLE_DATA``, after the
address-and-data scheme of the Elphel x393 compressor channel. A table word is
64 bits. Writing ``TABLE_ADDR`` selects the table and the first word. A
``TABLE_DATA`` write holds the low half, and the next one writes the whole
word to every lane and advances the word index by one. A ``TABLE_DATA`` read
fetches the word at the index from the lane in ``TABLE_ADDR[29:28]``, returns
its low half, then its high half on the next read, and advances the index.
Writing ``TABLE_ADDR`` restarts the half count. ``TABLE_ADDR`` reads back the
word index as ``TABLE_DATA`` accesses have advanced it.

=====  ===============  =====  =============================================
Table  Name             Words  Word content
=====  ===============  =====  =============================================
0      DECODE_VALUES    128    HUFFVAL bytes of the four decode tables, byte b
                               of word w is byte 8 w + b of a 1,024-byte area
1      DECODE_LIMITS    64     word 16 t + l - 1 for table t and length l:
                               15:0 limit, 25:16 offset
2      RATIOS           64     word p (input natural position): 13:0 ratio
                               of class 0, 27:14 ratio of class 1, Q4.10
3      ENCODE           256    word s (symbol): 15:0 code, 20:16 length of
                               class 0; 47:32 code, 52:48 length of class 1
4      HISTOGRAM        256    word s: 31:0 count of class 0, 63:32 of class 1
=====  ===============  =====  =============================================

In the ENCODE and HISTOGRAM tables the word of an AC symbol is the symbol
itself, and the word of DC size s is 16 s + 15, which no AC symbol uses.

Decode tables t are 0 DC 0, 1 DC 1, 2 AC 0 and 3 AC 1. For length l the limit
is (maxcode(l) + 1) shifted left by 16 - l, the exclusive upper bound of
left-aligned 16-bit codes of length l or less. A length with no code has the
limit of the length below it (0 below length 1). The offset is the byte
address of HUFFVAL entry valptr(l), less mincode(l), modulo 1,024. A code is
found at the shortest length l whose limit exceeds the next 16 bits of data,
and its symbol is the byte at offset(l) + code, modulo 1,024. Data whose next
16 bits reach the limit of length 16 is a decode error.

A ``TABLE_DATA`` access while a pass runs, or while the core is in reset, is
answered with SLVERR and has no effect. The builder writes the ENCODE tables
at the end of pass 1, and software writes the HISTOGRAM only to set counts for
a test or for ``BUILD``. A HISTOGRAM write, like every table write, reaches all
four lanes, so the merged count is four times the count written, saturated.

5.4 Performance counters
------------------------

``LANE_CYCLESj`` counts the cycles of ``clk_core`` from lane j's first decoded
symbol to its last block written, and ``LANE_BLOCKSj`` the blocks that it
wrote, in the last pass 1. ``BUILD_CYCLES`` counts the cycles of section 4.
``START1`` clears all of them.

6 Errors
========

The error codes in ``ERROR[7:0]`` are listed below. The first error of a pass
is kept until the next ``START1`` or ``START2``.

======  ====================================================================
Code    Error
======  ====================================================================
0x01    no code matches the next 16 bits (decode)
0x02    AC run goes past position 63 (decode)
0x03    symbol size over 11 for DC or over 10 for AC (decode)
0x04    marker before the interval's last MCU (decode)
0x10    chunk ended with the wrong marker (order)
0x11    chunk for a lane with no interval left (order)
======  ====================================================================

For code 0x11 the interval number is the one that the lane would take next.
An order error does not stop the pass, and a chunk for a lane with no
interval left is dropped.

A lane that meets a decode error stops, and the pass does not end by itself.
Software reads ``ERROR`` and writes ``ABORT``.

7 Resets
========

Each reset is asserted and released through a two-stage synchronizer on its
own clock, so the logic of a domain enters and leaves reset only on that
clock's edges, two cycles after the port changes. Both clocks must run while a
reset is asserted.

====================================  ============================================
Event                                 Effect
====================================  ============================================
rst_core_n alone                      The core logic and all four lanes return to
                                      idle and their FIFOs empty. The decode
                                      limits clear. SRAM tables keep their
                                      contents. If a pass was running,
                                      STATUS.ABORTED is set and BUSY clears.
                                      STATUS.CORE_RESET is 1 while the core is in
                                      reset, for one clk_cfg cycle at least. Every
                                      stream ready and valid is 0.
rst_cfg_n alone                       Every register returns to its reset value
                                      (0, except ID) and the AXI4-Lite port
                                      becomes idle. A running pass is aborted in
                                      the core, which returns to idle. Core tables
                                      keep their contents. If a pass was running,
                                      STATUS.ABORTED is set as the reset ends. A
                                      table read in flight is dropped.
rst_core_n and rst_cfg_n overlapping  Each acts as alone, but STATUS reads 0 once
                                      both have ended, so a pass that they end
                                      sets no ABORTED.
ABORT                                 As a core reset of the datapath, without
                                      clearing the decode limits. Sets
                                      STATUS.ABORTED if a pass was running.
====================================  ============================================

After any of these, every stream stays idle until software writes
``START1`` or ``START2``. A stream transfer that is in flight when the logic
behind it enters reset is lost, and its packet is cut short without
``tlast``. The AXI4-Lite port accepts an access in the first ``clk_cfg``
cycle after its reset ends. While ``clk_cfg`` logic is in reset, ``awready``,
``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq`` are 0.

8 Revisions
===========

The changes between revisions are listed below. Releases 1.2 and 1.3 have
the behaviour of revision 1.1, and release 1.4 that of revision 1.4.

========  ====================================================================
Revision  Change
========  ====================================================================
1.0       ``ID`` reads 0x465A0100. Writes to ``IMAGE``, ``FORMAT`` and
          ``RESTART`` are taken at any time, and one made while a pass runs
          corrupts that pass.
1.1       ``ID`` reads 0x465A0101. Writes to the job registers while a pass
          runs are refused with SLVERR (section 5.1).
1.4       ``ID`` reads 0x465A0104. ``bits_in_space[j]`` is 0 in the cycle
          after a beat for lane j is taken, so no second chunk is started on
          the bit that the first has used (section 3.1). A core reset that
          meets the end of a pass no longer sets ``ABORTED`` beside its DONE
          bit (section 5.2). A table read in flight at a register reset is
          dropped, so the next ``TABLE_DATA`` read returns its own word. A
          core reset of one ``clk_core`` cycle shows as ``CORE_RESET``, sets
          ``ABORTED`` if a pass was running, and no longer leaves a waiting
          ``TABLE_DATA`` read without an answer (section 7).
========  ====================================================================
