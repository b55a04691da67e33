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
