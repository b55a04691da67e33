Run 13: milder channel cap with the rows east of the east column capped too, to global routing
==============================================================================================

Run 12 capped the channel between the register file columns at 65% during
global placement; the channel emptied, but the densest 5 um bins moved to the
rows east of the east column, which are about 14 um wide. Run 13 holds the
channel to a milder 72% and caps those rows as well, at 60%, with the optional
blockage that ``flow/global_place_pre.tcl`` puts there when
``XCDR_EAST_DENSITY`` is given (commit ``5a10908``). Both caps are removed
after global placement.

Run 13 took the synthesis and floorplan of run 11 (copied into a work folder
of its own) through placement, the clock tree stage and global routing with
``XCDR_CHANNEL_DENSITY=72 XCDR_EAST_DENSITY=60`` on make's command line, at 4
threads, beside the ECO stage of run 11. It was not routed in detail: both
detailed routers together would take about 42 GB of the machine's 47 GB.

Cells and connected pins per 25 um2 (``scripts/region_density.tcl``, a report
that judges nothing; areas as in run 12's record):

.. list-table::
   :header-rows: 1

   * - Area
     - Run 10 global routing
     - Run 12 global routing
     - Run 13 placement
     - Run 13 global routing
   * - channel
     - 0.84, 535 pins
     - 0.69, 415 pins
     - 0.57, 347 pins
     - 0.62, 376 pins
   * - corridor
     - 0.53, 334 pins
     - 0.57, 368 pins
     - 0.52, 339 pins
     - 0.56, 355 pins
   * - east of the east column
     - 0.33, 233 pins
     - 0.44, 316 pins
     - 0.41, 294 pins
     - 0.42, 296 pins
   * - north strip
     - 0.22, 150 pins
     - 0.24, 167 pins
     - 0.36, 259 pins
     - 0.37, 263 pins
   * - 26 bins with the most pins
     - 599 to 821 pins
     - up to 846 pins
     - 472 to 739 pins
     - 498 to 730 pins

At global routing the densest bins of run 13 lie in the corridor west of the
west column (x 110 um, 581 to 730 pins) and at the north ends of the columns
(y 155 to 165 um), no longer in the channel or east of the east column; the
densest of them has 730 pins against run 10's 821.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 13
   * - hold buffers, tree stage
     - 3,389
     - 3,289
   * - global routing: design repair
     - 122 buffers in 76 nets
     - 112 buffers in 67 nets
   * - global routing: hold buffers
     - 359
     - 847 (728 endpoints, worst -27.1 ps at the read side's fetch pointer)
   * - global routing: overflow, resources used
     - none, 28.0%
     - none, 27.9%
   * - worst setup slack at global routing (flow's report)
     - +2.67 ps
     - -15.6 ps, after hold repair (setup repair had left -0.8 ps at the
       mapper buffer's skid clock gate)
   * - worst hold slack at global routing
     - +10.0 ps
     - -2.0 ps
   * - global routing step
     - 19 min at 8 threads
     - 25 min at 4 threads
   * - utilization of the L (``make utilization``)
     - 55.8% at global routing
     - 53.3% at placement, 55.9% at global routing (cells and taps 7,621 um2)

The two caps spread the channel's cells without making a new hot spot east of
the east column, and cut the densest bin by a tenth. They cost about 490 more
hold buffers at global routing and 18 ps of setup slack there, which the ECO
stage would have to win back after routing. Whether detailed routing ends in
fewer passes is not known until it is routed; the flow's configuration does
not set either cap.
