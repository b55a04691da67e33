Zapateado-XCDR interface
========================

This document gives what you see at the ports and in the registers of
``xcdr``. It is complete enough to verify the block from. The design behind it
is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - asynchronous
     - core reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - lane recovered clocks
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - asynchronous
     - lane resets, active low
   * - ``rxN_blk[65:0]``, ``rxN_valid``
     - in
     - ``rx_clkN``
     - 66-bit block of lane N and its valid
   * - ``rx0_w40[39:0]``, ``rx0_w40_valid``
     - in
     - ``rx_clk0``
     - 8GFC 40-bit word and its valid
   * - ``map_blk[256:0]``, ``map_valid``
     - out
     - ``core_clk``
     - 257-bit block to the mapper
   * - ``map_ready``
     - in
     - ``core_clk``
     - the mapper takes the block
   * - ``mgmt_in_data[31:0]``, ``mgmt_in_valid``
     - in
     - ``core_clk``
     - management request stream
   * - ``mgmt_in_ready``
     - out
     - ``core_clk``
     - the block takes the request word
   * - ``mgmt_out_data[31:0]``, ``mgmt_out_valid``
     - out
     - ``core_clk``
     - management response stream
   * - ``mgmt_out_ready``
     - in
     - ``core_clk``
     - the fabric takes the response word
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - scan chains; ``scan_out`` is 0 in the RTL, and the chains are added by
       the flow

Every data input goes straight into a flop and every output comes straight
from a flop, apart from ``map_ready`` and ``mgmt_out_ready``, which are the load
enables of their output stages.

Lane inputs
-----------

A block is taken on each rising edge of ``rx_clkN`` with ``rxN_valid`` high.
Blocks follow the format of the specification: the sync header in bits 1:0 and
the scrambled payload in bits 65:2, with bit 2 first in time. At 128GFC the
transmitter stripes the client stream over the four lanes in turn, stream
position *p* on logical lane *p* mod 4, and inserts a lane marker on every lane
at the same point of the stream. The physical lane that carries a logical lane
is free. At 16GFC and 32GFC only lane 0 is used. At 8GFC ``rx0_w40`` is used and
``rx0_blk`` is ignored. The inputs of lanes that the speed does not use are
ignored, and their clocks may be stopped.

A lane's input is taken only after its reset has ended and its configuration
for the current speed has been acknowledged. Blocks before the lane gains block
lock are not passed on.

At 128GFC ``rxN_valid`` must follow the 64b/66b gearbox, low in exactly two of
every 66 consecutive cycles, as the gearbox gives. A lane with more low cycles
is taken to have lost blocks, and the stream is cut as for any lost lane, even
if the transmitter held the lane without losing a block. A clock stop that
loses two blocks or more is a lost lane at once. One that loses exactly one
block can go unseen, and the lane is then out of step, with misordered blocks
at the output, until the next marker gives an alignment error.

Mapper output
-------------

A block is transferred on each rising edge of ``core_clk`` with ``map_valid``
and ``map_ready`` high. ``map_valid`` does not fall while a block is waiting,
and ``map_blk`` does not change until the block is taken. Blocks are never lost
or repeated. The output carries the client's 66-bit blocks, transcoded four at
a time in stream order, with these changes:

* idle blocks may be deleted (never the first idle after a non-idle block) or
  inserted (only after an idle block), to follow the mapper's rate;
* lane markers are removed;
* blocks with an invalid header, and 8GFC words with a code or disparity error,
  become error blocks;
* at 16GFC and 32GFC, after a gap in the lane's input (``rxN_valid`` low or
  ``rx_clk0`` stopped while the client went on sending), the first block can be
  garbled, because the descrambler is self-synchronizing, and its sync header
  is kept; at 128GFC a gap on a lane cuts the stream, except for the clock
  stop that loses exactly one block (see Lane inputs);
* when the stream is cut (speed change, lane loss), one error block follows
  unless the last block passed on was an idle block, and the 257-bit block is
  completed with idle blocks;
* outside ``RUN``, idle 257-bit blocks are sent.

After a core reset, ``map_valid`` rises within 20 core cycles and then stays
high for as long as the mapper takes at most one block every two cycles.
During a speed change it stays high under the same condition. If the mapper
takes blocks faster than the client supplies them, ``map_valid`` can fall
between blocks.

Rate adaptation follows the mapper buffer's fill, which you set with the
``MARKS`` register. Idle blocks are deleted while the fill is above the high
mark, and inserted while it is below the low mark. With the marks apart by at
least 16 blocks, a client within ±100 ppm of the mapper's rate causes at most
250 inserted and deleted idle blocks per million client blocks. An insertion
adds one to four idle blocks, up to the next 257-bit block boundary.

Latency at 128GFC, from the sampling edge of a block on the latest lane to the
cycle in which its 257-bit block is presented on ``map_blk``, is at most 28 core
cycles when the elastic buffers and the mapper buffer are empty, that is when
the mapper takes every block at once.

Management stream
-----------------

Both streams transfer a word on each rising edge of ``core_clk`` with valid and
ready high. ``mgmt_in_ready`` comes from a flop. ``mgmt_out_valid`` does not
fall, and ``mgmt_out_data`` does not change, until the word is taken. A request
is a header word, followed by one data word for a write.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode: ``0x1`` write, ``0x2`` read
   * - 27:24
     - zero
   * - 23:16
     - tag, returned in the response
   * - 15:0
     - register address

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - ``0x9`` write response, ``0xA`` read response, ``0xF`` error response
   * - 27:24
     - status: 0 done, 1 unknown address, 2 read-only register, 3 unknown
       opcode or request bits 27:24 not zero, 4 value out of range
   * - 23:16
     - tag of the request
   * - 15:0
     - register address of the request

Write and error responses are one word long. A read response is followed by
one data word, which is 0 when the status is not 0. A request with an unknown
opcode, or with bits 27:24 not zero, is one word long and gets an error
response. Writes to read-only registers and to unknown addresses change
nothing.

Requests are executed one at a time in order of arrival, and responses leave in
the same order. With ``mgmt_out_ready`` high and no earlier response waiting, a
response is complete within 4 core cycles of the request's last word. A write
is complete when its response is sent, so a read of a register that follows a
write to it returns the new value. A management request never waits for a
lane: lane settings are held in the core and sent to the lane later, and lane
status and counters are read from core copies.

Registers
---------

All registers are 32 bits wide. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x58434452``
     - block identifier
   * - ``0x0001``
     - ``SPEED``
     - RW
     - 0
     - 2:0 speed: 0 off, 1 8GFC, 2 16GFC, 3 32GFC, 4 128GFC; values 5 to 7
       are refused with status 4
   * - ``0x0002``
     - ``RATE_STATUS``
     - RO
     - 0
     - 2:0 speed in ``RUN`` (0 outside it); 5:4 state: 0 ``FILL``,
       1 ``CONFIGURE``, 2 ``WAIT_LOCK``, 3 ``RUN``; 8 lanes aligned (128GFC
       only, 0 at the other speeds)
   * - ``0x0003``
     - ``MARKS``
     - RW
     - low 8, high 200
     - 8:0 low mark, 24:16 high mark, in 257-bit blocks
   * - ``0x0004``
     - ``EVENTS``
     - RW1C
     - 0
     - 0 lane lost, 1 alignment error (a read found ``marker_follows`` on
       some lanes only, which also sets bit 0), 2 frame closed with an error
       block; each bit is set by its event and cleared by writing 1
   * - ``0x0005``
     - ``LANE_MAP``
     - RO
     - 0
     - 2k+1:2k logical lane of physical lane k, from its last marker
   * - ``0x0006``
     - ``IDLE_INSERTED``
     - RO
     - 0
     - idle blocks that the merge inserts in ``RUN`` only, not the idle
       257-bit blocks sent outside ``RUN`` nor the idle blocks that complete a
       closing 257-bit block; counts up and wraps
   * - ``0x0007``
     - ``IDLE_DELETED``
     - RO
     - 0
     - idle blocks deleted, counting up and wrapping
   * - ``0x0010`` + N
     - ``LANE_CTRL`` N
     - RW
     - 0
     - 0 ``invert`` (invert every bit of the block), 1 ``bypass`` (no
       descrambling); both act on 66-bit blocks and have no effect at 8GFC
   * - ``0x0014`` + N
     - ``LANE_STATUS`` N
     - RO
     - 0
     - 0 clock present, 1 block lock (word sync at 8GFC), 2 marker seen,
       4:3 lane number from the last marker, 5 buffer overflow since the last
       snapshot, 6 ``config_pending``, 7 ``snapshot_stale``
   * - ``0x0018`` + N
     - ``LANE_COUNTERS`` N
     - RO
     - 0
     - 15:0 header errors (words with a code or disparity error at 8GFC),
       31:16 marker errors; both count up and wrap, and are cleared by a lane
       reset

Lane status and counters are copies that are renewed at least every 512 core
cycles while the lane clock runs. After a lane reset the copy shows the cleared
counters within one renewal after the lane clock runs again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write then read of one register
     - the read returns the written value
   * - two writes of ``LANE_CTRL`` N while lane N's clock is stopped
     - both are answered at once; the register holds the second value, which
       is sent when the lane acknowledges; ``config_pending`` is 1 until then
   * - write of ``SPEED`` during a speed change
     - the change restarts with the newest value; ``map_valid`` does not fall
   * - write of ``SPEED`` with its current value in ``RUN``
     - the path is closed and started again
   * - ``EVENTS`` write of 1 in the cycle that the event recurs
     - the bit stays set
   * - mapper buffer read and write wanted in one cycle
     - they alternate, a waiting write gets at least every second cycle
   * - idle insertion and a read in one cycle
     - no insertion in that cycle
   * - a reset of one domain during a transfer between clocks
     - the transfer is dropped; pointers restart from zero on both sides; see
       the specification for the order of events
   * - core reset during a management request
     - the request is dropped and no response is sent
   * - ``map_ready`` low while a speed change starts
     - the presented block stays until it is taken

Resets
------

Each reset pin is active low and asynchronous, and must be held low for at
least 40 ns. A reset of one domain alone has the effects given in the
specification. Within 20 core cycles after ``core_rst_n`` rises,
``mgmt_in_ready`` rises and the registers hold their reset values. Lane status
reads show the lane as it is after the next snapshot.
