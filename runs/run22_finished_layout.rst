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

The first pass's worst hold miss is clock skew that the pass itself
made. On its extracted result at the fast corner (a session with both
corners loaded, on a copy), lane 3's write pointer synchronizer reads
-30.1 ps from ``first_stage[6]`` to ``q[5]`` (scan input) and -19.3 ps to
the same register's data input: the launching register hangs on
``clkbuf_leaf_52`` (clock at 173.4 ps), the capturing one on
``clock_leaf_split_19``, a leaf buffer that the pass added, whose input
wire and cell take 66.9 ps (clock at 243.0 ps). The other 76 endpoints
under zero are the mapper buffer memories' write data inputs (up to
-8.3 ps) and a few scan inputs in the mapper buffer and the lane buffers'
read side.

ECO stage, pass 2
-----------------

The second pass swapped one clock cell (a leaf buffer of the first pass)
to SLVT, added 3 clock buffers, and put repeaters on two nets whose
extracted wire broke 280 ps: ``map_blk[217]``, an output port's net
(356.8 ps over 115.7 um, 2 repeaters), and ``test_mode_buffered``, the
``test_mode`` buffer's net to the five reset synchronizers (411.7 ps over
162.8 um, 5 repeaters). Repair then gave 69 cells added or resized, and
129 nets went to the router at 20:24.

The router read 640 violations after its first pass, then 216, 212, 1
and none after its fifth (47 min in the router, 25.0 GB peak). The pass
ended at 21:08, an hour after the first. Extracted, its result read setup
+1.7 ps, hold -9.5 ps, no clock pin over 60 ps and 19 pins over 280 ps at
the slow corner; no net was left for the repeaters.

The third pass
--------------

Make went on into the third pass, which on the second pass's result found
nothing to mend but hold (no clock pin, lane, port or long net; repair
estimated setup +1.7 ps and hold -9.5 ps). With a third pass, the swaps,
the final steps and the sign-off run would not have ended within the
session, so make was stopped at 21:12, before the pass changed the
database (``5_route.odb`` was still the second pass's, byte for byte its
copy ``5_route_before_eco_pass3.odb``), and started again as ``make
signoff NUM_CORES=12 ECO_PASSES="1 2"``, which goes on to the threshold
swaps on the second pass's result.

Threshold swaps and the final steps
-----------------------------------

The swaps read setup +1.68 ps and hold -9.51 ps (both corners in one
session). They swapped 106 cells, among them the mapper buffer's
``g_write_entry[0].held_block`` registers from LVT to RVT, which raised
the memory write data inputs' hold from -9.5 to about -1.4 ps, and ended
at setup +13.77 ps and hold -1.58 ps; no swap mended
``u_map_buffer/u_ram_low`` ``wd_in[67]``, ``[72]``, ``[62]``, ``[25]`` and
``[19]`` (those registers already had the slowest of the three threshold
variants, RVT). Fill, the final report (static IR drop 1.25%
in the flow's own analysis), the GDS and the extraction followed;
``6_final.odb`` was written at 21:16, 6 h after the run started.

Sign-off
--------

``signoff run`` (12 threads, from 21:22) ended in SIGNOFF FAIL; the
groups' lines are in ``signoff_run22.txt``. 24 groups passed, DRC, LVS,
equivalence, routing, IR, power, crossings and clocks among them; lock,
frozen, antenna, rebuilt, levels and faults did not apply. Four failed:

* ``slack``: hold -1.6 ps at the fast corner in both modes, at five write
  data inputs of the mapper buffer's low memory (``wd_in[67]``, ``[72]``,
  ``[62]``, ``[25]``, ``[19]``), launched by
  ``u_map_buffer/g_write_entry[0].held_block`` registers; the next
  endpoint, lane 0's register file, meets hold by 2.2 ps. Setup +27.8 ps
  (func) and +4.7 ps (shift) at the slow corner; hold at the slow and
  typical corners met (+17.0 ps and +14.9 ps at the least).
* ``electrical``: the input of ``clock_leaf_split_1``, a clock leaf buffer
  that the ECO stage's first pass added, reaches 330.7 ps (slow), 334.4 ps
  (typical) and 344.0 ps (fast), and ``clock_leaf_split_0``'s 325.3 ps at
  the fast corner, against the 320 ps limit. The split buffer sits by its
  sinks and takes its input from the parent leaf's net, so that net gains
  a long branch. The clock pins themselves are within 60 ps (``clocks``
  passed).
* ``gatesim``: test ``fc8`` with seed 2 fails on both netlists (synthesis
  and final), 22 of 24 items passing. The same test with seed 2 fails on
  the RTL in the testbench binary that ``signoff`` built (``+test=fc8
  +verilator+seed+2``, with or without random register start values): an
  error block at 8GFC where words 1097 and 1098 carry no injected error,
  and lane 0's counters read 17 header errors where the test expects 18.
  Seeds 1 and 3 pass, and the ``bench`` group runs seed 1 only. This is a
  functional fault of the RTL or the testbench found by this run, not a
  fault of the layout. A reading of the testbench and decoder, not
  confirmed in simulation, points at the testbench: its code-error
  character ``000011 1101`` after a character ending in ``110`` forms a
  K28.5 comma off the word offset, on which the decoder drops word sync
  as the specification requires; the injections at words 1091 and 1101
  sit either side of the error block. Simulation later confirmed this at the
  decoder, and the testbench was mended (``run23_mended_decoder.rst``).
* ``record``: cell area, wire length, exceptions and excepted endpoints
  differed from the recorded figures, which were run 15's.
  ``runs/signoff.csv`` now holds this run's figures from sign-off's
  report.

Measurements and hand-off
-------------------------

``make measure``, the last step of ``make signoff``, ran on the final
database and parasitics. Passed: a clock at all 10,022 clock pins in
func and shift mode; utilization of the L 56.0% (cells and taps 7,833
um2, macros 3,933 um2), within the 2-point tolerance; SLVT cells 748 of
52,200 (1.4%); Gray-bus spread at most 169.9 ps and latest arrival 546.3
ps (core to lane 1 read pointer, slow corner); 16 scan chains shifting
(24,056 checks); no unknown control output in 600 core cycles after
reset. Failed, the clock report, at the slow corner: core_clk skew 93.9
ps and insertion 368.1 ps (80 and 350 allowed), lane skew 131.1 to
178.4 ps, lane insertion 258.8 to 338.7 ps (met), and lane input
registers 125.7 to 163.1 ps against 90; at the fast corner core_clk skew
87.9 ps and lane skew 105.4 to 165.4 ps.

``make handoff NUM_CORES=3``, run beside the sign-off run, wrote each
corner's Liberty view, the abstract as two rectangles of the die (the
south-west notch outside) with 20 obstructions clipped to it, the four
standalone SDCs, each of whose 1,364 port slacks was within 0.001 ps of
the sign-off SDC's in plain OpenSTA, and the pin order (680 pins on four
edges). Its make reran the GDS merge step of the final stage (same
inputs) while sign-off ran; sign-off's DRC and LVS passed.
