Design review
=============

The plan was reviewed before its RTL was written, by reviewers who saw only the
requirements and the plan, and again by a second review of the same documents.
Changes made during implementation that touched the architecture are listed
with them. Each row gives the case that fails, its severity, the fix now in the
specification and the testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``map_ready`` registered with no logic after the pin cannot tell the
       output register whether its block was taken, so a ready pattern of 1
       then 0 repeats or loses a block, and presenting every other cycle gives
       half the 128GFC rate. The same holds for the management streams.
     - high
     - ``map_ready`` and ``mgmt_out_ready`` are the load enables of an output
       register and a one-entry skid. ``mgmt_in`` has a two-entry skid behind
       its input flops.
     - ``mapper_pause`` (every ready pattern, 1 and 0 alternation),
       ``management`` (back-pressure on both streams)
   * - DR-2
     - Look-ahead flags loaded from entries that the latest lane has not yet
       written, about 301 ns old, can delete a data block or pass a marker.
     - high
     - Flags are read only for entries that the synchronized write pointer of
       every active lane covers, at the registered read address.
     - Murphi read-side model, ``fc128_workload`` (buffers near empty)
   * - DR-3
     - The throughput figure counted columns taken from the buffers, so a slow
       output path still reported 425.
     - medium
     - ``fc128_mblocks_per_s`` counts 257-bit blocks transferred with
       ``map_valid`` and ``map_ready`` high, with every client block checked,
       and ``fc128_adapt_ppm`` bounds insertions and deletions.
     - ``fc128_workload``
   * - DR-4
     - A counter snapshot into a lane whose clock is stopped never completes,
       and in-order responses then stall the management stream.
     - medium
     - Free-running snapshots into core copies, reads answered from the copies,
       a clock-present detector per lane and a time-out on each handshake.
     - ``clock_stop``
   * - DR-5
     - A core reset alone set the read pointer to 0 while the write side kept
       156, so six Gray bits changed in one edge and stale blocks were read
       after the reset.
     - high
     - Buffer reset handshake between the two domains, pointers restart from
       zero on both sides, pointer use gated by the synchronized flags.
     - Murphi buffer reset model, ``resets``
   * - DR-6
     - A lane that stops in mid-frame leaves the mapper buffer to drain, and
       ``map_valid`` drops after about 650 core cycles.
     - high
     - Lane loss (clock stopped, lock lost, write pointer still for 64 cycles,
       alignment lost) closes the frame with an error block and starts idle
       fill at once.
     - ``clock_stop``, ``lane_faults``
   * - DR-7
     - Deletion by whole columns never finds an all-idle column with frames at
       the minimum gap, so +100 ppm overflows the buffers.
     - high
     - Deletion of single idle blocks. The step of five positions that the
       first fix used was replaced after the second review (SR-1).
     - ``rate_adapt``, ``fc128_workload``
   * - DR-8
     - The flag flops and the Gray pointer were written on the same rx edge, so
       the core could use a flag about 115 ps before it settles.
     - medium
     - The Gray write pointer is published one rx cycle after the write.
     - crossing constraints with their reasons, sign-off timing of the flag
       paths
   * - DR-9
     - Lane input hold misses by 43 to 70 ps with a 150 ps lane tree against
       the 100 ps minimum input delay.
     - medium
     - Input registers on the first branch of each lane tree, delay cells at
       the pins for what remains.
     - sign-off hold on the lane inputs at both corners (open until the first
       routed run)
   * - DR-10
     - Two 128x64 macros on the 91 um notch edge left 10 to 24 um for 179 pins.
     - high
     - The four macros form two columns in the elbow with their pins facing a
       shared channel, and both notch edges are kept for pins.
     - ``scripts/check_floorplan.tcl`` in CI
   * - DR-11
     - With writes first, inserted idles starve reads and ``map_valid`` drops
       while the macros hold data.
     - medium
     - A read wins while the output FIFO is low, otherwise reads and writes
       alternate, idles paced to one every two cycles.
     - ``speed_change``, ``mapper_pause``
   * - DR-12
     - Management outputs against 300 to 350 ps of insertion at the pin.
     - none
     - No change. The budgets count from the mean clock arrival at the
       registers, and the port flops are LVT.
     - sign-off port budgets in func mode

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Positions *p* and *p* + 4 lie in one lane, so a step of five can delete
       only idles at one position in four. With frames of 4k+1 blocks and three
       idles between them no idle qualifies, and a fast client overflows the
       buffers after about 6 ms.
     - high
     - The merge tests positions *p* to *p* + 3 of each read, deletes the first
       deletable idle, and the read side always steps by one entry per lane.
     - ``rate_adapt`` (deletion at 128GFC and 32GFC), Murphi read-side
       model
   * - SR-2
     - After a long mapper pause with the mapper buffer near full, reads win
       every cycle, no write is made for about 240 cycles and the earliest
       lane's buffer overflows at full skew.
     - high
     - When a write is waiting it gets at least every second cycle, whatever
       the output FIFO holds.
     - ``mapper_pause`` (long pause, then ``map_ready`` held high)
   * - SR-3
     - A reset asserted asynchronously into synchronously reset flops clears
       some flops of a bank one cycle before others in a running domain.
     - high
     - Two ordinary flops follow each reset synchronizer, so every internal
       reset asserts and releases synchronously.
     - ``resets`` (each reset alone and together in mid-traffic)
   * - SR-4
     - Two lane configuration writes with that lane's clock stopped: the second
       would have to stall, be dropped or change data under an open request,
       and stalling blocks the only management stream.
     - medium
     - Lane settings are held in core registers and answered at once, the
       newest value is sent after each acknowledge, and ``config_pending``
       shows in the lane status.
     - ``clock_stop`` (two ``LANE_CTRL`` writes with the clock stopped)

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IM-1
     - After a core reset with 150 ns of skew, the latest lane stops at a
       marker that the others have passed. The lanes are paired one marker
       period apart and every later marker agrees, so no error shows.
     - high
     - A lane holding more than 96 entries behind its marker while another
       lane searches drops that marker and searches on.
     - ``resets`` (core reset with 152 ns of lane skew), Murphi read-side
       model
   * - IM-2
     - A second flush requested while the core waits for ``flush_ack`` to fall
       takes the old acknowledge as the new one, and the lane rewrites entry 0
       after it resumed. A core reset or a lane reset in the same window fails
       the same way.
     - high
     - ``flush_ack`` echoes the synchronized request through one more flop
       that no reset clears, a new request waits for the fall, and a core reset
       acts as a flush request.
     - Murphi buffer reset model, ``resets``
   * - IM-3
     - Insertions that complete an entry were not counted against the window's
       room, so with the transcoder stalled a fifth entry overwrote one.
     - medium
     - Insertions are counted against the window's room, and an insertion
       needs room for two entries (IM-10).
     - Murphi read-side model, ``mapper_pause``
   * - IM-4
     - ``map_ready`` fanned out to 514 output multiplexers and missed the 420 ps
       input budget by 63 ps after placement.
     - medium
     - ``map_ready`` drives the clock enables of the output and skid banks.
     - placed timing in func mode at the slow corner
   * - IM-5
     - A block dropped by a full lane buffer left the 128GFC lanes out of step
       until the next marker, with no error block and no event.
     - medium
     - An overflow counts as a lost lane, so the frame is closed and the
       buffers are flushed and realigned.
     - ``lane_overflow`` (the mapper stopped at 128GFC until the lane
       buffers overflow, then the lost-lane event, the closed frame, the
       realigned stream and the overflow status bit). A full buffer's write
       pointer also stands still, so the run does not tell the dropped block
       from the 64-cycle pointer time-out as the cause of the loss.
   * - IM-6
     - The register file columns stood against the notch's inner corner and
       spanned the elbow from y 96 um to y 163 um. They block M1 to M4, so
       every net between the west leg and the rest of the L had to cross them
       on M6, pass a 2 um gap at the inner corner or an 8 um band at the north
       edge. Global routing of two placements did not converge, with 1,300 to
       1,850 congested gcells over the west column and the inner corner. The
       channel between the columns also holds only about 1,340 um2, against
       about 1,900 um2 of write sides, flag flops and read side.
     - high
     - The columns keep a 24 um corridor to the inner corner, and the
       buffers' placement fence covers the elbow from 20 um west of the west
       column to the east edge, so the write sides and the read side sit in
       and beside the channel.
     - run 5 (global routing that did not converge), run 6 (the routed
       layout) and ``make check-floorplan``
   * - IM-7
     - At 128GFC, ``rxN_valid`` held low on one lane for 2 to 22 core cycles,
       or its clock stopped for 6 to 25 ns, lost 2 to 10 of its blocks. The
       lane fell behind the others and every read paired blocks of different
       marker rows, with no event, until the next marker closed the stream.
     - high
     - While a lane has block lock at 128GFC, a third low ``rxN_valid``
       cycle within 66 sets the lane's hole flag, a lane toggle that stands
       for four core cycles counts as a stopped clock, and a hole flag seen
       in ``WAIT_LOCK`` flushes and aligns again.
     - ``lane_gap`` (run under ``lane_faults``), with lows at the last
       cycle inside and the first cycle outside the 66-cycle window. A stop
       that loses exactly one block and is seen as a four-cycle toggle
       interval is not detected.
   * - IM-8
     - Two lanes that swapped logical lanes at a marker row passed 3 to 30
       blocks out of order, because the merge applied the new lane map to
       reads of entries written before the moved markers.
     - medium
     - The read side flags the read of the marker row, and the merge loads
       the lane map only with that read.
     - ``lane_move`` (run under ``lane_faults``)
   * - IM-9
     - At 128GFC a 257-bit block that ended in the row after its latest
       block waited for the latest lane's next block, and reached 29.7 core
       cycles of latency against 28.
     - medium
     - An insertion fills the partial entry to its boundary, so with empty
       buffers every 257-bit block ends in the row of its latest block.
     - ``latency`` (run under ``fc128_workload``, largest latency of any
       block on the latest lane)
   * - IM-10
     - An insertion could take the last free window entry. With
       ``REORDER_DEPTH`` 4 and the mapper reading in every cycle, insertions
       every second cycle took each entry that the transcoder freed, no read
       was granted again and a lane buffer overflowed.
     - high
     - An insertion needs room for two entries, so it never takes the last
       free entry. The closing item of a stream close needs room for one.
     - Murphi read-side model, ``insertion_stalls`` at ``REORDER_DEPTH`` 4
       and 10 (``make bench-depth``)
