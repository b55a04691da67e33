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
