Runs 19 and 20: trials on the register file channel
===================================================

Run 18's detailed routing spent its later passes in the east half of the
channel between the register file columns (``run18_insertion_room.rst``),
with most violations on M2 and M3 and passes that ran on four or five of
twelve threads. Two trials ran beside it, each in a clean clone.

Run 19: less of M2 and M3 for global routing
--------------------------------------------

``flow/global_route_pre.tcl`` (commit ``4e9d8f2``, ``PRE_GLOBAL_ROUTE_TCL``)
sets the global router's capacity adjustment to 0.55 on M2 and 0.45 on M3,
against the platform's 0.25 on every layer, so that long wires climb to M4
and above. It is set at global routing only, since the placer would read
the same figures and spread the cells. A global routing of run 18's tree
stage database with these figures alone (no repair, 2 threads) had no
overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, platform figures
     - Demand, trial figures
   * - M2
     - 160,711 (38.8%)
     - 108,975 (47.5% of the reduced capacity)
   * - M3
     - 247,441 (42.0%)
     - 201,068 (50.1%)
   * - M4
     - 133,815
     - 171,292
   * - M5 to M7
     - 189,861
     - 284,436
   * - wire
     - 523,765 um
     - 549,623 um

Run 19 took run 18's work folder through the tree stage and ran the flow's
global routing and detailed routing on 8 threads. Global routing had no
overflow (34.0% of the reduced resources), 567 hold buffers and hold
+10.0 ps at the fast corner, and one setup miss of -21.5 ps at a copy of
the mapper buffer's skid clock gate enable
(``u_map_buffer/u_skid_gate/u_icg_copy1/ENA``), which its repair did not
meet. Detailed routing, against run 18's:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 18 (12 threads)
     - Run 19 (8 threads)
   * - 0
     - 30,124 (25 min)
     - 21,554 (35 min)
   * - 1
     - 8,952 (29 min)
     - 4,554 (49 min)
   * - 2
     - 8,228 (24 min)
     - 4,766 (29 min)
   * - 3
     - 3,631 (20 min)
     - 956 (17 min)
   * - 4
     - 2,447 (12 min)
     - 502 (6.6 min)
   * - 6
     - 1,671 (10 min)
     - 190 (3.9 min)
   * - 8
     - 1,271 (13 min)
     - 105 (4.5 min)
   * - 10
     - 950 (21 min)
     - 66 (6.3 min)
   * - 12
     - 676 (19 min)
     - 60 (4.2 min)

From the fourth pass on, run 19's passes took a third of run 18's time or
less, with a tenth of its violations. Run 18 was stopped in its 18th pass
for it. Run 19 was still routing when this record was written; the setup
miss at the clock gate enable is left to the ECO stage. The flow now sets
these figures (``flow/config.mk``).

Run 20: a wider channel
-----------------------

Commit ``6635d5b`` widens the channel from 20 to 24 um, narrows the corridor
west of the west column from 24 to 21 um, and sizes the L from 7,600 um2 of
cells (a 174.42 um box, 21,287 um2), with run 19's global routing figures.
Placement passed ``make check-floorplan`` at 52.1% of the L, with worst
slack -8.56 ps (run 18: +26.7 ps). The tree stage added 3,981 hold buffers
(run 18: 3,009) and ended at setup +2.14 ps and hold +8.95 ps.

Cell pins in 1 um columns over the register files' height on the placed
databases: the channel's middle emptied, but the cells still pack against
the east column's pins, with 2,946 to 3,184 pins a column from 4 to 8 um
west of it, against 3,017 to 3,378 in run 18. The corridor filled to 81 to
158% in its east columns. The wider channel moves the crowding rather than
removing it, and costs placement slack and hold buffers, so it is not
taken. Run 20 was stopped during hold repair at global routing (no
overflow, 33.2% of resources, setup +0.87 ps before hold repair) and was
not routed.
