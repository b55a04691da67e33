Run 17: the mended RTL on the L-shaped die
==========================================

Run 17 lays out the design again after three RTL mends at 128GFC (a short
lane gap closes the stream, a lane move takes effect with its marker row,
an insertion fills the entry to its boundary), the shift-mode constraints
that hold the scan flops' SE pins instead of ``scan_en``, and a die that is
the L itself instead of a square with a blocked notch. It is ``make signoff
NUM_CORES=10`` in a clean clone, with ``build`` linked to an empty folder.

First try: the L sized from the first placement
-----------------------------------------------

Commit ``601ce0b`` kept the outline of the earlier runs, sized from
7,208 um2 of cells at 54%: a 171.72 um box with a 93.96 um notch, an L of
20,659 um2. The stages ran from synthesis to global routing in 31 minutes.
Placement met setup (worst slack +39.2 ps), and global routing had no
overflow, setup +3.23 ps and one hold miss of -10.83 ps (lane 0's register
file at the fast corner, which the ECO stage repairs). But the cells grew
from 7,117 um2 at placement to 7,581 um2 after the clock trees (2,977 hold
buffers) and 7,684 um2 after global routing:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells and taps (um2)
     - Utilization of the L (``make utilization``)
   * - ``3_place.odb``
     - 7,117
     - 53.5%
   * - ``4_cts.odb``
     - 7,581
     - 55.7%
   * - ``5_1_grt.odb``
     - 7,684
     - 56.2%, FAIL (2-point tolerance)

The ECO stage adds buffers, so the finished layout would have missed the
tolerance by about half a point. Detailed routing was stopped 12 minutes
in.

Fix
---

``flow/outline.tcl`` (commit ``e2c1532``) now sizes the L from 7,400 um2 of
cells, midway between the first placement and global routing: a 173.34 um
box, a 95.04 um notch and an L of 21,014 um2, planned to read about 52.6%
placed and 55.4% finished. The run started again from the floorplan.

Second try
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - synthesis
     - 1:28
     - kept from the first try (same RTL and settings)
   * - floorplan, macros, taps, grid
     - 1:40
     -
   * - placement
     - 8:20
     - worst slack +27.25 ps, 52.6% of the L
   * - clock trees and repair
     - 5:18
     - 3,431 hold buffers, 55.1% of the L
   * - global routing and repair
     - 13:42
     - no overflow (27.55% of resources), setup -0.23 ps at one endpoint,
       hold +9.70 ps at the fast corner, 1,022 hold buffers, 54,947
       standard cells, 7,751 um2, 55.6% of the L

On the placed database ``make check-floorplan`` passed every check (the L
with six corners, 52.6% within 3 points of the plan, the notch free of
cells, rows and wires, the abstract's L), ``make register-clocks`` found a
clock at every one of 10,022 register and macro clock pins in both modes,
and ``signoff run --early`` passed lock, placement, constrained,
exceptions and sdc (SIGNOFF PARTIAL, as an early run is).

``.ci/run`` in a clean clone of commit ``15e22d3`` placed the design at 4
threads and wrote a ``3_place.odb`` identical to this run's, placed at 10.

Detailed routing
----------------

Detailed routing started at 04:21 on 10 threads. Violations after each
router pass, as the router's log gives them:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 5
     - 8
     - 11
     - 14
     - 17
   * - Violations
     - 30,074
     - 8,467
     - 3,498
     - 1,621
     - 851
     - 429
     - 286
     - 211

From pass 10 on, the violations stand in the channel between the register
file columns and east of it (x 130 to 150 um, y 120 to 160 um), as on
earlier layouts: 310 end-of-line keep-out, 168 shorts, 76 end-of-line
spacing, 71 metal spacing, 49 cut spacing and 7 others, 681 in all, after
pass 10. A pass now takes
about ten minutes, and the router stops at its 30th pass.

End of the run
--------------

The run ended with its session, with the router in its 18th pass. Its work
folder did not survive the change of machine, so its detailed routing was
lost, and the ECO stage, fill, GDS, extraction, the sign-off run, the
project's measurements and ``make handoff`` never ran on it. Run 18 lays
out the next RTL from the start.
