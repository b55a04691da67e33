Run 12: density cap on the register file channel, to global routing
=====================================================================

Run 11's detailed router spent its passes from the 8th on in a few tiles of
the channel between the register file columns. A count of cells and connected
pins in 5 um bins on run 10's global-routed database
(``scripts/region_density.tcl``, a report that judges nothing) put 23 of the
26 bins with the most pins in that channel or the corridor beside the west
column, with 599 to 821 pins per bin at 72% to 99% cell area, and the other
three east of the east column (623 to 680 pins at 69% to 73%), against a mean
of 260 pins for an occupied bin. Both columns' pins face the channel, which holds the write sides, flag
flops and read side of all four buffers.

``flow/global_place_pre.tcl`` now puts a partial placement blockage over the
channel (between the columns, over their height) for global placement when
``XCDR_CHANNEL_DENSITY`` gives a maximum density in percent, and
``flow/global_place_post.tcl`` removes it after global placement. Run 12 took
the floorplan of runs 9 to 11 through placement, the clock tree stage and
global routing with ``XCDR_CHANNEL_DENSITY=65`` on make's command line, at 4
threads, in a work folder of its own, beside run 11's detailed router. It was
not routed in detail.

Cells and connected pins per 25 um2 in four areas (x from 128.5 to 144.2 um
is the channel, 94.5 to 117.9 the corridor, 156.9 to 170.6 east of the east
column, all from y 96.1 to 163.3; north is the strip above the columns):

.. list-table::
   :header-rows: 1

   * - Area
     - Run 10 placement
     - Run 12 placement
     - Run 10 global routing
     - Run 12 global routing
   * - channel
     - 0.79, 509 pins
     - 0.63, 384 pins
     - 0.84, 535 pins
     - 0.69, 415 pins
   * - corridor
     - 0.50, 321 pins
     - 0.54, 353 pins
     - 0.53, 334 pins
     - 0.57, 368 pins
   * - east of the east column
     - 0.32, 232 pins
     - 0.44, 315 pins
     - 0.33, 233 pins
     - 0.44, 316 pins
   * - north strip
     - 0.20, 142 pins
     - 0.22, 157 pins
     - 0.22, 150 pins
     - 0.24, 167 pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - hold buffers, tree stage
     - 3,389
     - 3,347
   * - global routing: design repair
     - 122 buffers in 76 nets
     - 106 buffers in 61 nets
   * - global routing: hold buffers
     - 359
     - 1,063 (worst at the mapper memory's write data)
   * - global routing: overflow, resources used
     - none, 28.0%
     - none, 27.9%
   * - worst setup slack at global routing
     - +2.67 ps
     - +1.92 ps (setup repair took 15 minutes against 2)
   * - global routing, whole step at 8 and 4 threads
     - 19 min
     - 42 min
   * - utilization of the L at global routing (``make utilization``)
     - 55.8%
     - 56.0% (cells and taps 7,628 um2)

The cap moves about a fifth of the channel's cells into the corridor and east
of the east column, and the channel's pin count at global routing falls by a
fifth. But the same report puts the four bins with the most pins of run 12
east of the east column (x 160 um, y 135 to 150 um): 708 to 846 pins at 80%
to 98% of the area, against 623 to 680 pins in run 10. The rows there are
only about 14 um wide, so the cap moved the densest spot rather than removing
it, and it cost about 700 hold buffers at global routing and 0.2 points of
utilization. Whether detailed routing ends sooner is not known until it is
routed. The flow's configuration does not set the cap; a next trial would cap
the rows east of the east column as well, or hold the channel at a milder
density.
