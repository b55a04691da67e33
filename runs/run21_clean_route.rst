Run 21: the present design from a clean clone to detailed routing and the ECO stage
===================================================================================

Run 21 is ``make signoff NUM_CORES=12`` in a clean clone of commit
``b694987``, with ``build`` linked to an empty folder. Its RTL,
constraints and flow are those of runs 18 and 19, with run 19's global
routing figures for M2 and M3. From the ECO stage on, the clone was
brought to commit ``500a4e5`` (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - synthesis
     - 02:49
     - 2 min
     -
   * - floorplan
     - 02:51
     - 2 min
     -
   * - placement
     - 03:03
     - 11 min
     - ``3_place.odb`` byte for byte run 18's
   * - clock trees
     - 03:10
     - 7 min
     - ``4_cts.odb`` byte for byte run 18's
   * - global routing
     - 03:48
     - 38 min
     - no overflow; 17 setup buffers and 567 hold buffers, one setup miss
       left (-21.7 ps at the mapper buffer's skid clock gate copy), as in
       run 19
   * - detailed routing
     - 06:11
     - 2 h 23 min (2 h 16 min in the router)
     - no violation after the 21st pass
   * - fill
     - 06:12
     - 1 min
     -

Detailed routing
----------------

The router's counts are run 19's pass for pass through the 12th (run 19
ran on 8 threads, run 21 on 12), and run 21 went on to the end:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after each pass
     - Passes began
   * - 0 to 3
     - 21,554; 4,554; 4,766; 956
     - 03:48, 04:22, 04:45, 05:00
   * - 4 to 10
     - 502; 342; 190; 127; 105; 105; 66
     - 05:12 to 05:33, 3 to 4.5 min each
   * - 11 to 16
     - 60; 60; 8; 5; 4; 4
     - 05:37 to 05:57; the 13th, on stubborn tiles, took 12 min
   * - 17 to 21
     - 4; 4; 2; 2; 0
     - 05:57 to 06:07

The report after the tenth pass placed all 66 violations at x = 140.9 to
142.4 um, beside the west edge of the east register file column, on M2
and M3 (shorts, spacing and end-of-line rules), between the lane 0 write
side's flag nets and the read side's nets. The router used 19 h 13 min of
CPU time in 2 h 16 min and peaked at 22.3 GB.

The routed database (``5_route.odb``, kept by the ECO stage as
``5_route_before_eco.odb``) reads 55.9% of the L in ``make utilization``
(standard cells and taps 7,812 um2, macros 3,933 um2), within the 2-point
tolerance over 54%.

ECO stage, pass 1
-----------------

On the extracted routed database, after the stage swaps the 713 clock
tree cells to their SLVT variants, the first pass read setup -10.0 ps,
hold -2.0 ps, 242 clock pins over 60 ps and 348 pins over their maximum
transition at the slow corner, and lane 0's input registers over 110 ps
before the lane's mean arrival.

The first attempt stopped in setup repair with GRT-0703 ("No segment was
found in the routing that connects to the pin position"), after ten
iterations at -0.4 ps. The error comes from the global router's merge of
two nets' routes, which repair asks for when it takes back a buffer that
it tried; on a routed database the routes need not have a segment that
ends at the buffer's pin. Commit ``500a4e5`` leaves buffering, gate
cloning and buffer removal out of the stage's setup repair, which then
only sizes cells, swaps threshold voltages and swaps pins; hold and slew
repair still add buffers.

The second attempt added one buffer in front of lane 0's input branch, 20
clock buffers on slow leaves, a buffer for the ``test_mode`` port (its net
reached 400.4 ps), 27 slew buffers, 20 hold buffers, and swapped two
cells to a faster threshold voltage, which met setup on estimated wires.
76 cells were added or resized, 52,055 held in place during legalization,
and 150 nets routed again. The router read 2,839 violations after its
first pass and 588 after its second.

After its router's 21st pass the first pass read no violation. Its result,
extracted, read setup +1.8 ps and hold -30.1 ps (44 endpoints), 8 clock
pins over 60 ps and 25 pins over their maximum transition, and the
second pass added 3 clock buffers and 59 hold buffers and routed 120 nets
again (no violation after its router's fourth pass). The third pass was
routing when this record was written.

Sign-off on the first pass's result
-----------------------------------

A copy of the work folder after the first pass was finished without the
later passes or the threshold swaps (the flow's fill, report and GDS
steps), and ``signoff`` ran on it with ``--only logic,layout,decks,timing``
(4 threads, 41 minutes). It ended in SIGNOFF FAIL: 17 checks passed
(placement, size, structure, grid, equiv, lvs, power, routing, macros,
parasitics, corners, ir, constrained, exceptions, sdc, drc, rtl), and
four failed:

* ``crossings``, ``unlisted/shift``: 89 crossings in shift mode with no
  entry, from the asynchronous resets to registers and clock gate enables
  (``core_rst_n`` to ``u_mgmt.u_config_gate.u_icg.ENA``, ``rx_rst_n0`` to
  ``u_fc8_decode.u_pair_gate.u_icg.ENA``, ``rx_rst_n1`` to
  ``g_lane[1].u_lane_rx.write_payload[37]`` and more). Shift mode now
  clocks the gated registers, and these crossings had not been seen
  before. Neither the design nor the crossing list has been changed for
  them yet.
* ``slack``: hold -1.2 ps at the slow corner and -30.1 ps at the fast one
  (78 endpoints at the fast corner, the worst in lane 3's write pointer
  synchronizer), in both modes; setup +1.8 ps.
* ``electrical``: 3 or 4 pins over the 320 ps data slew limit at each
  corner, the worst ``g_lane[0]`` and ``g_lane[1].u_lane_reset/_10_/A``
  at 411.7 ps (slow corner).
* ``clocks``: 3 clock pins over 60 ps at the typical corner, the worst
  ``u_map_buffer/g_fifo_entry[1].stored_block[254]`` at 94.3 ps.

The ECO stage's second and third passes are meant for the last three;
the crossings need a mend of their own.

With a crossing entry for shift mode (``signoff/xcdr.toml``: scheme
``other`` for the reset pins, which ``test_mode`` passes straight through
their synchronizers), ``signoff --only crossings`` on the same copy
passed; signoff prints that entry as taken on its reason and not
verified.
