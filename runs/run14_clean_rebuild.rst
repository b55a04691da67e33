Run 14: rebuild of run 11 from a clean checkout
===============================================

Commit ``cdbab35`` was cloned into a new folder with an empty work folder,
to see how far ``make`` rebuilds the signed-off layout of run 11 from
committed files alone.

Synthesis to global routing
---------------------------

``make cts NUM_CORES=6``, then the flow's global routing stage at 6
threads, took 52 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Compared with run 11's database
   * - synthesis
     - 2:23
     - netlist ``1_2_yosys.v`` identical (SHA-1)
   * - floorplan, macros, taps, grid
     - 3:12
     - ``2_1_floorplan.odb`` and ``2_floorplan.odb`` identical
   * - placement
     - 15:09
     - ``3_place.odb`` identical
   * - clock trees and repair
     - 9:09
     - ``4_cts.odb`` identical
   * - global routing and repair
     - 21:10
     - the stage's log equals run 11's line for line apart from folder
       names and the thread count (6 here, 8 there): 122 buffers in 76
       nets, 359 hold buffers, 517,065 um of wire; DEF files written from
       both databases are identical, while the ``.odb`` files' checksums
       differ (the cause was not looked for)

So the committed flow rebuilds run 11's layout through global routing.

Detailed routing and the ECO stage
----------------------------------

Detailed routing was not run again: it takes about 5 hours at 8 threads
(``run11_route.rst``). Run 11's detailed routing, made at 8 threads from
the same global routing, was copied in with its violation report (two
violations), and ``make final NUM_CORES=12`` ran from there: fill, then
the ECO stage at the committed flow, whose first pass on run 11 had run
before the pass buffered slow input ports.

The first pass read what it read on run 11 (setup -20.6 ps, hold -2.4 ps,
2 nets in router violations, 235 clock pins over 60 ps, 570 pins over their
maximum transition, one lane's input registers over 110 ps), added the lane
delay buffer and 24 clock buffers, and now also buffered the ``test_mode``
port (438.8 ps at its five loads), which run 11 did only in its second
pass. Repair then added or resized 154 cells and left 296 nets to route
again. The router stopped on a pin without an access point (DRT-1231) of a
cell that repair had not touched, three times, each on another cell:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires dropped before routing
     - Router
   * - 1
     - none besides the 296 nets
     - stopped in its first pass on ``u_lane_merge/partial_block[0][63]``,
       pin SE (the same pin as run 11's first attempt)
   * - 2
     - 82 nets around 1 cell
     - 4,614 and 1,096 violations after its first two passes, then stopped
       in the third on ``u_map_buffer/g_write_entry[1].held_block[73]``,
       pin SE
   * - 3
     - 158 nets around 2 cells
     - 4,792 and 1,083 violations, then stopped in the third pass on
       ``g_lane[1].u_lane_rx/marker_pending``, pin D
   * - 4
     - 231 nets around 3 cells
     - 5,024, 1,104, 883, 450, 389, 329, 305, 293, 292, 292, 292, 207,
       172, 126, 76, 66 and 66 violations after its first 17 passes; still
       routing when it was stopped at the end of the session, 2 h 18 min
       after the attempt began

The three stopped attempts took 30, 45 and 54 minutes, each about 10 of
them for loading the database and repair.

So the committed flow does not yet rebuild the signed-off layout by itself:
the ECO stage's first pass differs from the one that run 11 had (the
``test_mode`` buffer), and its router's fallback for DRT-1231, which drops
the wires around the listed cells and routes again in a new session, needed
four attempts here. The second pass, the threshold swaps, the finish stage
and the sign-off run were not reached.
