Models
======

Two parts of Zapateado-XCDR are protocols rather than data paths. The buffer
reset handshake passes flags between the core clock and a lane clock while
either domain can be reset, and the read side of the lane buffers aligns the
lanes, reads them in lockstep and adapts the rate in a pipeline that holds
several reads at once. Both are checked by Murphi models with the explicit
state checker Rumur. A Python reference model covers the data formats of the
specification and writes the test vectors that the testbench reads.

You run all of them with ``make -C model`` (the top-level target ``make model``
calls it). The run is outside CI and takes about six minutes. It needs the
Debian package ``rumur`` and a C compiler. Each Murphi model is turned into C,
compiled with ``cc -O2 -mcx16`` and run with two threads. A model that reports
an error, runs longer than five minutes or cannot be built fails the run.
Generated files and logs go to ``build/model``.

Reference model
---------------

``model/xcdr_model.py`` uses the Python standard library only. It holds the
functions below, written from the specification and the interface document.

.. list-table::
   :header-rows: 1

   * - Function
     - Contents
   * - scrambler and descrambler
     - 1 + x^39 + x^58, payload bit 2 of the block first, markers bypass both
   * - 8b/10b encoder and decoder
     - code tables with running disparity, code and disparity errors
   * - 8GFC decoder
     - comma alignment of 40-bit words, word classes, word pairs to blocks
   * - lane receiver
     - block lock, descrambler, marker detection, flags, error counters
   * - 128GFC transmitter and receiver
     - striping, scrambling by lane, markers, deskew on ``marker_follows``
   * - transcoder and inverse
     - the 257-bit format of the specification, idle and error constants
   * - merge
     - deletion, insertion, packing into entries of four, stream close
   * - adaptation check
     - tells whether a received stream is the sent one under the deletion
       and insertion rules
   * - management
     - request and response packets and the register map

``python3 model/xcdr_model.py --self-test`` checks round trips (scramble and
descramble, encode and decode, transcode and inverse, transmit and receive at
128GFC) and known values (K28.5, D0.0, D21.5 and the alternate D.x.A7 codes,
the idle 257-bit block, marker bytes, block lock thresholds, management
responses). It prints one line a test and exits with status 1 on a mismatch.
The scrambler is also compared bit by bit with the polynomial, so that an error
made in both directions is found. A copy with the descrambler tap moved from 39
to 38 positions fails two tests, and a copy with the data flags of the 257-bit
block reversed fails the transcoder test.

``python3 model/xcdr_model.py --write-cases tests/cases`` writes these vectors.
Each file starts with a comment line that names the command. The vectors are
regenerated, not edited.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``code_8b10b.txt``
     - every data and control character with its codes for both disparities
   * - ``transcode.txt``
     - 256 groups of four 66-bit blocks and their 257-bit block
   * - ``fc128_lanes.txt``
     - four scrambled lanes with markers every 32 blocks, lanes swapped
   * - ``fc128_stream.txt``
     - the client stream that the four lanes carry, after lock and deskew
   * - ``single_lane.txt``
     - a scrambled 16GFC or 32GFC lane and its client blocks
   * - ``fc8_words.txt``
     - 40-bit words shifted by 13 bits and the blocks decoded from them
   * - ``management.txt``
     - requests and their responses after a core reset
   * - ``merge_single_lane.txt``
     - a single-lane merge cycle by cycle with deletion and insertion requests

Decisions where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Only the block right after a marker carries ``marker_follows``. A marker seen
  before block lock marks nothing, because the flag would otherwise land on the
  first block written after lock and pair the lanes wrongly.
* Block lock counts invalid headers in fixed windows of 64 blocks that start
  when lock is gained.
* Three commas in a row means three comma detections at one offset. Words
  without a comma do not break the count. A comma at another offset drops word
  sync until three commas are seen there. Pairing starts with the word after
  the one that completes word sync.
* The decoder starts with negative running disparity. After a code violation
  the running disparity is taken from the received sub-blocks.
* At 128GFC each lane has its own scrambler. A marker period of *M* blocks
  counts the marker, so *M* - 1 client blocks lie between markers. BIP3 is the
  bit-interleaved parity of the lane since the last marker. The design does not
  check it.
* The inverse transcoder restores the type byte of the first control block
  from bits 7:4, using the types of the specification and ``0x66``. A control
  block of any other type leaves the transcoder with the type of that list
  that has the same bits 7:4.
* A write to a read-only register gets a write response with status 2, and an
  access to an unknown address gets its own response type with status 1. Only
  an unknown opcode, or a header with bits 27:24 not zero, gets the error
  response. ``MARKS`` is not range checked, so a low mark above the buffer size
  is accepted.

Buffer reset handshake
----------------------

``model/buffer_reset.m`` models one lane buffer of four entries, with both
pointers, ``flush_request``, ``flush_ack`` and ``lane_in_reset``. The lane
clock and the core clock tick in any order, so any frequency ratio and a
stopped clock are included. Each synchronizer stage is a flop. A bit that
changed since the last sample may show its old value once, and every bit of a
Gray bus decides on its own. The lane and the core can be reset at any time,
and the rate controller's flush rises and falls at any time. The lane writes
when it is offered a block and the synchronized read pointer leaves room, and
the core reads when the synchronized write pointer shows an entry.

The model checks that:

* Every pointer that a side uses holds a value that the other pointer had, with
  no bits mixed from two values.
* The write pointer that the core uses lies at most four entries ahead of its
  read pointer, and the read pointer that the lane uses at most four entries
  behind its write pointer.
* The lane never overwrites an entry that the core has not read, outside a
  flush.
* The core reads only entries that were written after its last flush, once
  each and in order.
* From every state the core can read again (liveness), which rules out
  deadlock.

A lane reset is assumed to last until the core's synchronizer holds a sample
of ``lane_in_reset``. The minimum reset length of the specification gives at
least three core cycles.

The handshake as specified fails. In each sequence below the lane finishes a
flush that the core side has already counted as done, or the core side leaves
a flush that the lane never saw.

1. **Flush while the core side waits for flush_ack to fall.** The core side
   sees ``flush_ack`` and lowers ``flush_request``. The rate controller raises
   its flush before the lane has seen the fall, and the core side raises
   ``flush_request`` again at once. The lane sees the fall, lowers
   ``flush_ack``, leaves its flush and writes entry 0. The core side still sees
   the old ``flush_ack`` high, takes it as the new acknowledge and lowers
   ``flush_request`` after one cycle. The lane catches the one-cycle pulse,
   sets its write pointer back to 0 and writes entry 0 again. The first block
   is lost, and a core that had read it would see the write pointer jump back.
2. **Core reset while the core side waits for flush_ack to fall.** This is the
   same sequence with the core reset in place of the flush. The reset also
   clears the ``flush_ack`` synchronizer, which then samples the falling
   ``flush_ack`` late and shows it high.
3. **Lane reset just after the lane raised flush_ack.** The lane reset clears
   ``flush_ack`` and raises ``lane_in_reset`` in one lane cycle. The core side
   samples both late, sees ``flush_ack`` high with ``lane_in_reset`` low and
   leaves the flush. Its ``flush_request`` synchronizer, cleared by the reset,
   gives the lane the old high and then the low, which the lane takes as the
   rise and fall after its reset. The lane leaves its reset and writes entry 0.
   The core side then sees ``lane_in_reset``, flushes for one cycle, which the
   lane does not see, leaves on the ``flush_ack`` of the lane's last round and
   reads entry 0. The core's flush has flushed nothing.

The model passes with these changes, which the specification needs:

* ``flush_ack`` is the lane's synchronized ``flush_request`` through one more
  flop, in a lane reset too. Neither that synchronizer nor that flop is reset,
  so acknowledges come back in the order of the requests.
* The core side raises ``flush_request`` only while it sees ``flush_ack`` low. A
  flush, a ``lane_in_reset`` or a core reset that comes while it waits for
  ``flush_ack`` to fall waits for the fall and then enters the flush state.
* A core reset drives the core side's state machine like a flush request and
  does not force its state. The core's synchronizers of ``flush_ack`` and
  ``lane_in_reset`` are not reset by the core reset.

Steps 2 to 4 of the specification are kept. Each change is needed. Waiting for
the fall while the lane reset still clears ``flush_ack`` fails as in sequence 3,
and the echoed acknowledge with synchronizers that the core reset clears loses
an entry. ``make -C model`` also builds the model with the level acknowledge
of the specification and expects sequence 1 (the entry overwritten before it
was read), so the check is seen to fail on the written handshake.

The model leaves out the second lane. The lanes' handshakes meet only through
the core reset and the rate controller's flush, which the model drives freely
at any time. A run with two lanes had explored 4.4 million states, with 0.7
million still waiting, when it was stopped at five minutes. The model also
leaves out the flag flops, the configuration and status handshakes, and bus
skew beyond one source cycle, which the specification bounds at 250 ps.

Read side pipeline
------------------

``model/read_pipeline.m`` models the read side and the merge cycle by cycle,
with two lanes of four entries. The lanes carry the stream in turn and a marker
every four columns. Either lane may start up to two blocks late, which can make
it miss its first marker, and one marker may be lost on one lane. The stages
are those of the specification. The read address register feeds the macro
read, whose data and flags are registered in the read data register, and the
merge takes that register in the next cycle. The window holds four entries and
passes them on when the transcoder is ready, bypassing the storage when it is
empty. Each core cycle the transcoder is ready or not, and the fill asks for
deletion, insertion or neither.

Alignment discards, for each lane on its own, the entries ahead of its marker.
Because the read pointer loop holds no flag test, the flag of the entry at the
read pointer is registered with a valid bit, and a lane discards at most one
entry every two cycles. A lane that holds more than two entries behind its
marker while the other lane searches drops the marker, which scales the 96
entries of the specification to a buffer of four. After alignment both lanes
are read in one cycle whenever each has an entry and the window has room for
every read in flight. A read whose ``marker_follows`` flags differ ends the
alignment.

The model checks that:

* The write side writes only entries that the read side has released, and the
  read side reads data and flags only from entries it owns.
* Both lanes of a read come from the same stream column, and no column after
  alignment is lost or read twice, unless a marker was lost.
* At most one block is deleted in a read, and only an idle block whose
  predecessor is idle. Idles are inserted up to the next entry boundary, only
  after an idle when no read arrives, with a free cycle between insertions.
* A window entry is never overwritten, and one cycle never forms two entries.
* From every state window entries can go on being formed (liveness), and no
  state is stuck.
* While the fill stays below the low mark, so that the merge is asked to insert
  in every cycle, from every state a read can still be issued (liveness). A
  rule holds the fill there from any state on. Insertion is otherwise a free
  choice, and a cycle without it would always let a read through.

The block contents are left undefined. The idle flag is chosen when the merge
takes a block, which the read side cannot tell from a choice at the write, and
so non-idle blocks are followed by their stream column. A released entry and
an empty stage hold undefined fields, and Rumur stops on any read of them.

Decisions where the specification is silent:

* A read that ends the alignment is discarded together with the reads behind it
  in the pipeline. Their entries are released.
* "No read arrives" means that no read reaches the merge in that cycle. A read
  discarded by an alignment error counts as none.
* The model clears ``last_idle`` at every alignment, so the block before the
  first block after alignment counts as not idle and that block is never
  deleted. This is stricter than the design, in which the last block passed on
  counts as idle after a core reset or a stream close, so above the high mark
  an idle first block after alignment is deleted. The merge of the reference
  model also starts with the last block not idle, and counts it as idle after
  a close.
* The room test counts the reads in the address, macro and read data stages
  against the free window entries. An entry that the transcoder takes in the
  same cycle is not counted as free.
* In a cycle in which an entry is stored the transcoder takes none. To the
  window this is the design with the transcoder not ready in that cycle.
* A write is visible to the read side at once. A longer synchronizer delay is,
  to the read side, the same as a later write. The lane sees the read pointer
  one core cycle after it is registered, after the macro read of the entry.

The model passes when an insertion is made only while the window has room for
every read in flight and two entries more, and a read in the same cycle counts
the insertion. This is the rule of the specification (Lane merge and reorder
window). Two weaker rules fail.

4. **Insertion into a full window.** Insertions have no room test. The
   transcoder stalls and the fill is below the low mark while the stream
   carries idle blocks. Every second cycle an insertion completes an entry,
   and the fifth overwrites one. In the testbench you get this at 128GFC with
   ``MARKS`` setting the low mark above the mapper buffer size, idle gaps
   between frames and ``map_ready`` held low, or with a shorter stall while
   the fill is below the low mark.
5. **Insertions that shut out the reads.** An insertion may take the last
   free entry. The fill stays below the low mark while the stream carries idle
   blocks, and the window is one entry short of full with no read in flight.
   An insertion takes the last free entry, so no read is issued. The
   transcoder frees an entry in the next cycle, and the next insertion takes
   it. No read is issued again and the lane buffers fill. Entries go on being
   formed, so the first liveness property holds. In the design this rule lets
   a lane buffer overflow at ``REORDER_DEPTH`` 4 with the mapper reading in
   every cycle.

``make -C model`` also builds the model with each of these rules and expects
sequence 4 (the window entry overwritten) and sequence 5 (the second liveness
property violated).

With a marker limit too large to act, the model deadlocks, which confirms the
marker limit of the specification. A lane that misses its first marker
discards while the other lane holds its marker, fills its buffer and stops the
transmitter.

The model leaves out lanes 2 and 3, so a read holds two blocks and an entry is
formed by two reads. It also leaves out the single-lane rates, the lane map
(the Python model and the testbench cover it), the block data, the contents of
the window, the transcoder beyond its ready signal, and the stream close of the
rate controller. Markers come every four columns and lane skew is at most two
blocks.

Results
-------

The reference model's self-test takes about one second and reports 7 passed,
0 failed. The Murphi runs below used two threads, except the runs that end in
an assertion, which used one.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``buffer_reset.m``
     - 780,429
     - 6,262,217
     - 114 s
     - no error
   * - ``buffer_reset.m``, level acknowledge
     - 9,846
     - 48,253
     - under 1 s
     - sequence 1 found (19 steps)
   * - ``read_pipeline.m``
     - 2,172,234
     - 19,161,933
     - 95 s
     - no error
   * - ``read_pipeline.m``, insertion without room
     - 10,029
     - 53,210
     - under 1 s
     - sequence 4 found (17 steps)
   * - ``read_pipeline.m``, insertion into the last free entry
     - 2,255,214
     - 19,813,551
     - 94 s
     - sequence 5 found (55 steps)

Testbench cases
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Sequence
     - Case
     - Outcome
   * - 1
     - a second flush request (``SPEED`` write or lane loss) in the few cycles
       after the core side lowers ``flush_request``
     - no block lost or repeated, pointers restart from zero
   * - 2
     - a core reset at its minimum length in the same window
     - as for sequence 1
   * - 3
     - a lane reset in the lane cycle after ``flush_ack`` rises
     - the core flushes again and reads no entry written before its flush
   * - 4
     - insertion requested while the transcoder stalls and the window is full
     - no window entry lost, no output block repeated
   * - 5
     - insertion requested with idle gaps between frames, the mapper reading
       in every cycle and ``REORDER_DEPTH`` 4
     - reads go on, no lane buffer overflows
