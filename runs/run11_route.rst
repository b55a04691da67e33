Run 11: detailed routing of run 10, and a sign-off run before the ECO stage
===========================================================================

Commit ``1dfe5e6`` (flow scripts as in ``a49cd5c``) was started with
``make final NUM_CORES=8`` from run 10's global-routed database, copied with
its dates into the flow's work folder, so that the clock tree stage and
global routing of run 10 stand unchanged.

Detailed routing
----------------

Detailed routing took 5 h 10 min at 8 threads (user time 22.9 h) and stopped
at its 30th pass, the flow's limit, with two M3 spacing violations between
two signal nets of lane 0's write side and the VSS rail, in the channel
between the register file columns (141.29, 150.14 and 141.29, 153.34). The
fill stage took 34 s.

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after the pass
     - Minutes per pass
   * - 0 to 3
     - 28,109; 7,791; 6,695; 2,209
     - 35, 37, 29, 24
   * - 4 to 7
     - 1,376; 1,012; 749; 698
     - 10, 7, 7, 5
   * - 8 to 15
     - 564; 521; 385; 305; 189; 149; 119; 100
     - 9, 8, 13, 11, 15, 11, 10, 12
   * - 16 to 21
     - 77; 84; 47; 21; 21; 2
     - 10, 9, 9, 1, 1, 13
   * - 22 to 29
     - 2 each
     - under 1, except 7 (pass 25) and 4 (pass 28)

Run 8 had the same first four passes (27,804 to 1,945 violations, 1 h 52
min) but went from 172 violations at its 12th pass to none at its 21st in
about 30 minutes; here passes 8 to 18 took 10 to 15 minutes each, with only
2 to 3 of the 8 threads busy: the last violations stay in a few tiles of the
channel between the register file columns, where the routing of those tiles
takes the time. The placement there holds about 0.84 of its area in cells
at global routing, with about 535 connected pins per 25 um2, twice the
corridor's and more than twice the design's mean (``runs/run12_channel.rst``).

Sign-off before the ECO stage
-----------------------------

The ECO stage (``make final``) was started on the routed database and did not
end in this session. To have a whole sign-off run on a layout with the fixed
scan reorder, the routed database was copied into a work folder of its own
and taken through the flow's finish stage (fill, GDS, extraction) without the
ECO stage; ``signoff run signoff/xcdr.toml --record`` ran on that, and
``make measure`` on its netlist and extracted parasitics.

The finish stage took 8 minutes at 4 threads. The sign-off run (``-j 6``,
42 minutes; excerpt ``runs/signoff_run11.txt``, figures in
``runs/signoff.csv``) ended SIGNOFF FAIL with 19 groups passed:

* Passed for the first time on a final layout: gate-level simulation of every
  bench test, equivalence of the layout's netlist with the synthesised
  netlist and with the RTL, power (57.04 mW) and static IR drop (1.03% on
  VDD, 1.00% on VSS, ideal supplies on the M7 pins). Those groups failed only
  because their pending rows had nothing left to fail, and the rows are
  removed. The port-register check of the clocks group passes as well.
* routing: the router's 2 M3 spacing violations.
* slack: setup -20.6 ps in func mode at the slow corner (26 endpoints, the
  mapper buffer's skid register to its output register), -29.7 ps in shift
  mode (16 endpoints, lane 0's reset input to its write pointer); hold -2.4
  ps at the fast corner (4 endpoints at the mapper memory's write data).
* clocks: slew up to 76.8 ps on 37 of 9,951 clock pins at the typical corner
  (60 ps allowed).
* electrical: 99 pins over the 320 ps slew limit at the slow corner (worst
  438.8 ps at the lane reset synchronizers' output gates), 58 at the typical
  and 54 at the fast corner (worst 386 ps in the read side).

``make measure`` on the same netlist and parasitics (``build/measure_pre_eco``):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Slow corner
     - Fast corner
   * - core_clk skew, insertion
     - 111.4 ps, 430.0 ps
     - 79.9 ps, 280.4 ps
   * - lane skew
     - 125.0, 133.3, 138.3, 144.5 ps
     - 94.1, 106.2, 101.9, 107.2 ps
   * - lane insertion
     - 282.0, 286.6, 278.5, 295.3 ps
     - 177.3, 191.8, 177.6, 193.8 ps
   * - lane input registers
     - 140.2 to 160.0 ps
     - (judged at the slow corner)
   * - Gray buses: largest spread, latest bit
     - 98.0 ps, 553.6 ps
     - 60.3 ps, 337.9 ps
   * - SLVT share
     - 8 of 50,259 cells
     -
   * - utilization of the L
     - 55.8% (cells and taps 7,587 um2, macros 3,933 um2), within the
       2-point tolerance
     -

Shift mode gives the same clock figures as func mode at both corners.
The scan shift script passed on the final netlist: 16 chains, 0 errors in
23,995 checks. The four-state check on the synthesised netlist found no unknown
control output in 600 core cycles. ``make measure`` ended with status 2, from
the clock report's misses.

The ECO stage on the routed database read -20.6 ps of setup, -2.4 ps of
hold, 235 clock pins over 60 ps and 570 pins over their maximum transition
(all at the slow corner), and one lane's input registers more than 110 ps
before the lane's mean arrival. It added 1 input delay buffer and 24 clock
buffers, repaired slew, hold and setup, and had 932 nets to route again.
Its detailed routing stopped in the first pass with DRT-1231 (lane merge
register ``partial_block[0][63]``'s scan enable pin without an access
point). The stage's fallback then dropped the wires of every net on any cell
within 2 um of a new or changed cell: 21,800 nets, about two fifths of the
design, whose routing was in its first pass (9,641 violations at half of it)
when the session ended. The fallback is too broad: it should drop only the
nets of the cells whose pins lost their access, and try again.
