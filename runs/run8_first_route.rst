Run 8: first routed and streamed layout
=======================================

Commit ``8ca9163`` was run with ``make final NUM_CORES=8`` from run 7's
placement, whose inputs are unchanged since ``7e23d32``. The clock tree stage
ran again because the clock gates with little enable slack now stay beside
their enable logic. The machine was shared with a second detailed route of
run 7's database until the fifth pass, which was then stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree and repair
     - 5,007 hold buffers, 51,379 cells, 6 SLVT cells; worst setup slack
       +0.01 ps and hold +8.8 ps with estimated parasitics
   * - global routing
     - no overflow (28.3% of resources used), 64 buffers from design repair
       and 423 hold buffers; worst setup slack -0.45 ps (TNS -0.65 ps)
   * - detailed routing
     - 0 violations after 21 passes and 3 h 25 min, no antenna violation
   * - ECO stage
     - stopped, see below; the layout was finished without it
   * - finish
     - ``6_final.odb``, DEF, netlist and GDS, then extraction (``6_final.spef``)

Detailed routing went from 27,804 violations to 0:

.. code-block:: text

   pass   0      1      2      3      4    5    6    7    8    9
          27,804 6,977  6,589  1,945  1,214 912 700  593  550  469
   pass  10     11     12     13     14    15   16   17   18   19-20
          368    248    172    69     27    23   23   23   4    4, then 0

The early passes took 20 to 35 minutes each, the later ones 1 to 10. The
remaining violations after the fifth pass lay between the register file
columns (x 120 to 160 um, y 100 to 160 um), among the write sides' flag flops
and the read side's flag multiplexers.

ECO stage
---------

On the routed, extracted database the worst setup slack was -21.5 ps and the
worst hold slack -8.2 ps. The stage inserted 67 hold buffers, repaired setup
to +1.8 ps with the extracted parasitics, and marked 378 nets to route again.
The router then reported 859,886 violations at 30% of its first pass, so the
run was stopped. The stage had extracted the parasitics in the same session
before the repair, and extraction rewrites the routed wires that it measures,
so the router saw the whole layout broken. From this commit on, the stage
extracts in a session of its own (``flow/eco_extract.tcl``) and extracts
again only after the database is written. A rerun of the fixed stage on a
copy of run 8's routed database extracted cleanly, found the same -21.5 ps
and -8.2 ps, inserted the same 67 hold buffers and rerouted 378 nets. Its
router left 748 violations after the first pass and 367 after the second,
about 25 minutes a pass, and was still running when this record was written,
so no repaired layout exists yet.

Sign-off
--------

The whole ``signoff run`` on this layout (without the ECO) is summarised in
``runs/signoff_run8.txt``. Its main findings:

* ``equiv`` and ``gatesim``: 146 registers of lane 1's receiver have next
  states that differ from the synthesised netlist. The scan reorder after the
  clock tree traced ``scan_out[n]`` back through a placement buffer that also
  fed functional logic, and moved that buffer onto the chain's new last flop.
  Lane 1's ``input_block[40]`` then lost its loads to ``input_block[53]``.
  The reorder now stops at the first buffer whose output has other loads,
  and it ends with a check that every functional input pin is still driven,
  through buffers, by the same cell. On run 8's placed database the check
  passes with the new tracing and fails with the old one (5 inputs of lane
  1's receiver moved to ``write_payload[35]``).
* ``gatesim`` on the final netlist also stopped on the bench's own check that
  ``scan_out`` is 0 in functional operation, which holds only for the RTL. The
  bench now fails only on an unknown level there.
* ``slack``: setup -21.5 ps at the slow corner (30 endpoints, mapper buffer
  output register), ``mgmt_out_data[22]`` output budget -4.2 ps, hold -8.2 ps
  at the fast corner (5 endpoints at the mapper memory's write data). These
  are the ECO stage's work.
* ``electrical``: 259 pins over the specification's 320 ps slew at the slow
  corner, the worst 496 ps behind a ``BUFx5`` with 48 loads in the read
  side. The flow's constraints gave design repair no maximum transition. From
  ``96aa0a9`` on, the clock tree stage sets 280 ps for the repairs that
  follow, which no run has used yet.
* ``crossings``: the lane overflow level had no entry, and now has one.

Measurements
------------

``make measure`` on the final database with ``6_final.spef`` (the clock
report in one session for each corner and mode):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - clock skew, slow corner
     - core_clk 105.4 ps, rx_clk0 to 3 194.4 to 241.6 ps, against 80 ps
       (fast corner: core_clk 72.5 ps, lanes 133.9 to 185.5 ps)
   * - clock insertion, slow corner
     - core_clk 429.4 ps, lanes 293.6 to 330.2 ps, against 350 ps
   * - lane input registers, slow corner
     - 88.6 to 110.9 ps against 90 ps
   * - Gray buses
     - all eight pass at both corners: spread at most 108.3 ps, latest bit
       541.6 ps at the slow corner
   * - SLVT share
     - 8 of 51,866 cells
   * - utilization of the L
     - 56.3% (cells and taps 7,693 um2, macros 3,933 um2), 2.3 points over
       54%
   * - scan shift
     - 16 chains shift their patterns, 23,995 checks
   * - four-state check
     - no control output unknown in 600 core cycles after reset

Lane clock tree trials
----------------------

To find how far the lane trees can come, trial hooks (not part of the flow)
rebuilt the four lane trees on run 8's placement and were measured with
``make clock-report`` at the slow corner. The flag bank of each lane sits 110
to 145 um from the lane's clock pin, and its branch takes the port ramp, the
pin buffer, a feed buffer, about 40 ps of wire, the clock gate and one leaf
level. That comes to about 175 ps at the lightest, above the 170 ps that the
90 ps input registers leave for an 80 ps skew.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane skew (ps)
     - Lane insertion (ps)
     - Input registers (ps)
     - Hold buffers at the tree
   * - run 8 as built
     - 189 to 204
     - 286 to 304
     - 92 to 114
     - 5,007
   * - separate trees per gate and region, fed from the pin, LVT
     - 150 to 175
     - 242 to 274
     - 92 to 102
     - 3,891
   * - the same with SLVT tree cells
     - 133 to 155
     - 214 to 241
     - 81 to 90.1
     - 3,748
   * - the same with far regions fed from the pin buffer
     - 119 to 133
     - 205 to 216
     - 82 to 91.5
     - 3,485

No construction reached 80 ps with this placement. Meeting it needs the flag
banks near the lane pins, which is a floorplan change.

Hand-off views
--------------

The commands of ``make handoff`` were run on run 8's final database (the
target itself would first run the ECO stage): ``do-generate_abstract`` once
with ``CORNERS=slow`` and once with ``CORNERS=fast``, each in its own session,
and the abstract LEF. The two Liberty views differ as they should, for
example ``map_valid`` rises 488 ps after the clock in the slow view and 291 ps
in the fast one at the smallest load. The views carry run 8's faults and are
not signed off.
