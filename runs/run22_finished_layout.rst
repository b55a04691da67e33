Run 22: the present design from a clean clone through the ECO stage
===================================================================

Run 22 is ``make signoff NUM_CORES=12`` in a clean clone of commit
``47961ad``, with ``build`` inside a new folder under ``/var/cache``. It
started at 15:20. Before its ECO stage began, the clone was brought to
commit ``9c41d8c``, which adds the ECO stage's long-net repeaters (from the
second pass on) and their test; nothing before the ECO stage changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - synthesis
     - 15:21
     - 1 min
     -
   * - floorplan
     - 15:23
     - 2 min
     -
   * - placement
     - 15:34
     - 11 min
     -
   * - clock trees
     - 15:42
     - 8 min
     -
   * - global routing
     - 16:17
     - 35 min
     - no overflow; 17 setup buffers and 567 hold buffers, as in run 21
   * - detailed routing
     - 18:53
     - 2 h 36 min (2 h 30 min in the router, 20 h 19 min of CPU time,
       22.9 GB peak)
     - no violation after the 21st pass; the count after each of the 22
       passes is run 21's (21,554 after the first, 4, 4, 2, 2, 0 after
       the last five)
   * - fill
     - 18:54
     - 1 min
     -

The routed database is run 21's: the same counts after each detailed
routing pass, and the same first look in the ECO stage (below).

ECO stage, pass 1
-----------------

On the extracted routed database, after the stage swapped the 713 clock
tree cells to their SLVT variants, the first pass read setup -10.0 ps,
hold -2.0 ps, 242 clock pins over 60 ps, 348 pins over their maximum
transition and lane 0's input registers over 110 ps before the lane's
mean arrival, as run 21 did. It added one buffer in front of lane 0's
input branch, 20 clock buffers on slow leaves and a buffer for the
``test_mode`` port (400.4 ps), and then read setup -19.9 ps and hold
-34.3 ps with the changed nets estimated from placement. Slew, hold and
setup repair followed: 76 cells added or resized, 52,055 held in place,
150 nets routed again. The long-net repeaters do not run in the first
pass.

The router read 2,839 violations after its first pass, then 588, 520, 9,
5, 5 and none after its seventh (1 h 0 min in the router, 24.6 GB peak).
The pass ended at 20:06, 1 h 12 min after the routed database was
written. Extracted, its result read setup +1.8 ps, hold -30.1 ps, 8
clock pins over 60 ps and 25 pins over their maximum transition (the
constraints' 280 ps) at the slow corner, run 21's figures after its first
pass.

ECO stage, pass 2
-----------------

The second pass swapped one clock cell (a leaf buffer of the first pass)
to SLVT, added 3 clock buffers, and put repeaters on two nets whose
extracted wire broke 280 ps: ``map_blk[217]``, an output port's net
(356.8 ps over 115.7 um, 2 repeaters), and ``test_mode_buffered``, the
``test_mode`` buffer's net to the five reset synchronizers (411.7 ps over
162.8 um, 5 repeaters). Repair then gave 69 cells added or resized, and
129 nets went to the router at 20:24.

The second pass was routing when this record was written.
