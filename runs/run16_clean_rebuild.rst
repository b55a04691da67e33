Run 16: ``make signoff`` from a clean checkout of run 15's flow
===============================================================

Commit ``7cfac0b`` (run 15's flow, with the ECO stage's lost-access lists
kept a pass and the hand-off views written without driving cells) was
cloned into a new folder with an empty work folder, and ``make signoff
NUM_CORES=12`` was started there, to see whether ``make`` alone rebuilds
the signed-off layout of run 15 from committed files, ECO stage included.
Run 15 itself began from run 11's placement in a copied work folder, with
its clock tree stage, detailed routing and ECO passes run on earlier
commits of the same flow content and the cells of its lost pins given by
hand.

Synthesis to global routing
---------------------------

The stages ran at 12 threads, 46 minutes from synthesis to the end of
global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Compared with run 15's database
   * - synthesis
     - 2:11
     - netlist ``1_2_yosys.v`` identical (SHA-1)
   * - floorplan, macros, taps, grid
     - 2:54
     - ``2_floorplan.odb`` identical
   * - placement
     - 15:12
     - ``3_place.odb`` identical
   * - clock trees (14 gate copies) and repair
     - 9:01
     - ``4_cts.odb`` identical
   * - global routing and repair
     - 16:35
     - the stage's log equals run 15's line for line apart from folder
       names, thread count and run times: 123 buffers in 77 nets, 565 hold
       buffers, 513,593 um of wire; the written database's SHA-1, which the
       log prints, is the same

So the committed flow, with its defaults, rebuilds run 15's layout through
global routing, which run 15 reached from run 11's placement with the gate
copies set in the environment.

Detailed routing
----------------

The flow's detailed routing stage (12 threads) took 3 h 29 min, peak
21.7 GB, and stopped at the flow's limit of 30 passes with 7 violations.
Its violations after each pass were those of run 15 to the last pass
(27,441, 7,174, 6,458 ... 11, 7, 7), with 419,732 um of wire and 602,166
vias, and the written ``5_2_route.odb`` is identical to run 15's (SHA-1).
Run 15's routing, at the same thread count, took 3 h 40 min.

So ``make`` from a clean checkout rebuilds run 15's routed database
exactly.

ECO stage, first pass
---------------------

The first pass began with the same readings as run 15's (679 clock cells
swapped to SLVT, setup -33.6 ps and hold -2.5 ps on the routed database, 35
clock pins over 60 ps, 58 cells added or resized, 119 nets to route again).
Its router stopped on a pin without an access point twice, on the same
cells as run 15's, and make ran the pass again each time with the wires
around the listed cells dropped:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Time
     - Router
   * - 1
     - 06:10 to 06:25
     - stopped on ``u_lane_merge/g_window[5].stored[93]``, pin SE
   * - 2
     - 06:25 to 06:42
     - 68 nets dropped around that cell; stopped on
       ``g_lane[0].u_ebuf_write/ram_write_data[42]``, pin SE
   * - 3
     - from 06:42
     - both cells in the pass's list (``5_4_eco_no_access_pass1.txt``),
       196 nets dropped around them; 4,948 violations after the router's
       first pass, as in run 15's third attempt; still routing at 07:15

Run 15's third attempt routed, and its pass, run again with both cells
given from the start, repeated that attempt's figures. If the run stops
before the pass ends, ``make signoff NUM_CORES=12`` in the same checkout
goes on from the routed database, and its first pass starts from both
listed cells, with no value given by hand. That would be the first use of
the kept list on a routed database.
