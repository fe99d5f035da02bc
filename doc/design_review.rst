.. ==========================================================================
.. design_review.rst : plan review findings and their coverage
.. ==========================================================================

====================
Fitzroy-JTX review
====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. A second set of cases came from
a later reading of the plan and the requirements. Each finding that held is
listed below with its failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Whole-tile hand-off: with 384-block intervals lane 0 fills both of its
       quarters while the other lanes have nothing, the tile never completes
       and the job hangs. A scan without markers and 4n+1 interval counts
       hang the same way.
     - serious
     - The reader takes each quarter when it closes, in close order, and
       reopens it once read. Quarters close at the last whole MCU, the
       interval end or the end of the lane's work.
     - ``workload`` (66-block intervals), ``no_restart``, ``intervals``
   * - DR-2
     - One sequential input stream: at 96-block intervals a lane gets a new
       interval every 12,288 cycles, 128 cycles a block against 56.
     - serious
     - ``bits_in_tdest`` carries the lane of each chunk of at most 256 bytes.
       The parser checks each interval's closing marker.
     - ``workload`` (FIGURE pass1_block_cycles), ``errors`` (chunk of
       interval 1 sent to lane 2)
   * - DR-3
     - A single-port histogram needs 32 cycles a block, and with one block
       buffer a block takes 59 to 75 cycles.
     - serious
     - The symbolizer counts from its own copy of the bitmap and sizes, so a
       buffer is free 8 cycles after its last write.
     - ``workload`` (FIGURE pass1_block_cycles at the chosen single
       buffer); ``tests/block_buffers.sh`` at 2 and 3 buffers
   * - DR-4
     - A table with one symbol gets a code length of 0, and the all-ones code
       can be assigned to a real symbol.
     - serious
     - The Annex K.2 pseudo-symbol joins every table before the code lengths
       and its code is removed after limiting.
     - ``tables`` (one symbol, two symbols, 16-bit limit)
   * - DR-5
     - A 12 um west spine carries about 770 tracks of signals at full use,
       fewer than lanes 0 and 1 need.
     - serious
     - The spine borders the notch and is 32 um wide. Lane scan pins face
       the die edge.
     - Global-route overflow and congestion map of the top's first placement
   * - DR-6
     - A beat offered at the edge where reset is asserted is counted as taken
       by the source and lost by the block.
     - serious
     - Every ready and valid is gated by the domain's synchronized reset, and
       a reset ends the pass (see R-2 and R-5).
     - ``reset_core``, ``reset_cfg``
   * - DR-7
     - Pass 2 from one ordered stream runs one lane at a time, or deadlocks
       when interleaved.
     - serious
     - The dealer writes each output interval into its lane's quarter in
       output order. Output intervals hold at most 32 blocks.
     - ``pass2`` (short and long intervals with backpressure)
   * - DR-8
     - 32-bit counts wrap at 2^32 and the merge overflows.
     - minor
     - Counts saturate at 2^32 - 1 in the lanes and in the merge.
     - ``tables`` (counts near 2^32 loaded into every lane)
   * - DR-9
     - A 6-block MCU is split between two quarters.
     - minor
     - A quarter closes after its last whole MCU (30 slots).
     - ``workload`` (4:2:0, checked block for block)
   * - DR-10
     - The table sort overwrites bitmaps that the reader has not sent yet.
     - minor
     - The sort starts once the reader is idle.
     - ``workload`` (FIGURE table_build_cycles, coefficient output checked)
   * - R-1
     - DC quantizer 16 requantized to 1 turns a white and a black block into
       DC values of +1024 and -1024, a difference of size 12, which has no
       baseline code. An AC value of 64 becomes size 11.
     - serious
     - Rounding, the Q4.10 ratio format and saturation of DC to -1024..1023
       and AC to -1023..1023 are specified.
     - ``saturate``
   * - R-2
     - An asynchronously asserted reset pulls a ready low between clock
       edges, inside the setup window of a neighbour that is not in reset.
     - serious
     - Assertion passes the two-stage synchronizer as well as release.
     - ``reset_core``, ``reset_cfg``; the crossings check of sign-off
   * - R-3
     - A lane whose data is dense fills its FIFO, its next chunk holds
       ``bits_in_tready`` low and starves the other lanes (96 cycles a block).
     - serious
     - ``bits_in_space`` tells the DMA engine which lanes can take a whole
       chunk.
     - ``backpressure`` (chunks started only on ``bits_in_space``) and
       ``density`` (lane 0 at about 190 cycles a block, lanes 1 to 3 at 17;
       no lane with room waits more than three chunks)
   * - R-4
     - A greyscale scan leaves AC table 1 with only the pseudo-symbol, its
       code length is 0 and the pseudo-symbol removal finds no length.
     - serious
     - An AC table with no counted symbol gets a count of 1 for EOB.
     - ``tables`` (greyscale job)
   * - R-5
     - After a core reset in mid-scan the rest of the old stream is taken as
       the start of a new interval.
     - serious
     - Either reset alone ends the pass and sets ``STATUS.ABORTED``. The
       streams stay idle until software starts a new pass.
     - ``reset_core``, ``reset_cfg``

2 900 MHz grade
===============

The grade's plan (section 10 of the plan) was reviewed against its budgets
before it was implemented, in the same way. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - Port budgets given as shares of the period relax them. With the
       compressed streams at 36% of 1.111 ns, an input delay of 400 ps on
       ``bits_in_tdata`` passes, and an input path with 660 ps inside the
       block signs off at +11 ps, yet misses by 39 ps against the 450 ps
       that the sender outside takes. The coefficient streams would hide
       67 ps the same way.
     - serious
     - Every function-mode port budget of the grade stays in ps: 450, 600
       and 1,250 ps, as at 800 MHz. The inside of the block gets 621, 471
       and 932 ps after uncertainty.
     - The sign-off command's sdc check of ``constraints/fitzroy_900_func.sdc``
       against the grade's limits, in CI (``ci-early-900``) and in the whole
       run of ``fitzroy_900``, and the port paths in the grade's timing
   * - G-2
     - Refitting the wire values rebuilds the released designs. The refit
       target fits the 800 MHz layouts and writes the file that the released
       technology set-up reads, so every 800 MHz stage and the ECO of
       release 1.1 run again with new values, their final DEFs change, and
       the released commits no longer describe what the head builds.
     - serious
     - A grade's fit goes to its own build folder, from the grade's own
       layouts, and the released values stay as they are. The 800 MHz
       technology set-up is written byte for byte as released.
     - Checksums of the 800 MHz final DEFs before and after the grade's
       commits (runs/g1_grade_900.rst), and the record checks of
       ``lane``, ``fitzroy`` and ``fitzroy_config_lock`` in ``make signoff``
   * - G-3
     - The grade's constraints are not checked on landing. A grade SDC that
       gives ``coef_in_*`` 500 ps lands with CI green and is caught only by
       the release run hours later, and a synthesis setting that breaks
       equivalence of the grade's placed lane also lands unseen.
     - serious
     - CI runs the sign-off command's early check at both grade levels and
       the equivalence proof of the grade's placed lane.
     - ``ci-900-checks`` in ``make ci``, on every landing

3 Hold-repair recovery
======================

The recovery's plan (section 11 of the plan) was reviewed against its
budgets before its first layout. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - The top's goal is out of reach of its own census. With a first census
       that classified only 7,844 of the 10,393 scan hops (1,639 buffers
       between leaves), removing every such buffer leaves the top at 6,038,
       over a goal of 6,000 before any new crossing costs a buffer.
     - serious
     - The census follows each SI pin through repeaters too, so all 10,393
       hops are classified (2,084 buffers between leaves, 214 on the 40
       scan input hops). The goals are 2,800, 6,400 and 17,600, counted on
       release 1.1's final databases by the same script, and the plan's
       estimate where lower.
     - ``hold-buffers-recovery`` at both levels and for the block, against
       ``hold-buffers-released``
   * - H-2
     - A larger lane minimum input delay moves the buffers into the top. At
       50 ps the lane's 784 port-register buffers go, but a top register
       launches about 20 ps after its clock and crosses a short channel, so
       the top's repair adds about two buffers on each of 4 x 266 paths
       (about 2,100 cells) and flat hold passes because of them.
     - serious
     - The lane's budgets stay as released. A changed budget would be derived
       from the earliest arrival at the lane pins over all four instances at
       FF with OCV, before the top's hold repair, and judged on the block's
       count.
     - The block count, and flat hold at FF in both modes
       (``flat-timing-recovery``)
   * - H-3
     - A launching leaf no earlier than the capturing one still needs a
       buffer. Neighbouring leaves of a sorted chain have nearly equal
       arrivals, so the 10 ps uncertainty and the derate on the two unshared
       clock paths still fail.
     - minor
     - Leaves follow in falling order of early arrival at FF, and the
       estimate counts a buffer for each hop between leaves that stays
       short (64 of 291 in the lane's trial, 3 ps each on average).
     - The hold buffers on hops between leaves before and after, in the
       recovery's run record
   * - H-4
     - The order cannot hold at both ends of a chain. Both scan ports count
       from the mean arrival with a minimum of 0 ps, so a chain sorted
       latest leaf first starts on a late leaf, whose scan input hop needs
       buffers, and ends on an early one.
     - minor
     - The estimate counts the port hops. Turning the chain back at its
       earliest leaf moves the same spread to a hop inside the chain, and a
       lockup latch at the port closes on the same edge as the flop behind
       it, so the port hop keeps its buffers.
     - The hold buffers on the scan port hops in the recovery's run record
   * - H-5
     - CI never sees the new chains. They are made after the clock tree,
       while CI's scan check and early runs read placed or synthesized
       data, so a chain of 301 flops, or one mixing ``clk_cfg`` and
       ``clk_core`` leaves, lands with CI green.
     - minor
     - The stitching stage stops with an error on either, and CI takes the
       recovery's lane through the tree and the new chains with the
       floorplan and scan checks on that database.
     - ``ci-recovery-checks`` in ``make ci``, on every landing
