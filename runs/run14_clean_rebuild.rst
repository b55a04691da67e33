Run 14: rebuild of run 11 from a clean checkout
===============================================

Commit ``cdbab35`` was cloned into a new folder with an empty work folder,
to see how far ``make`` rebuilds the signed-off layout of run 11 from
committed files alone.

Synthesis to global routing
---------------------------

``make cts NUM_CORES=6``, then the flow's global routing stage at 6
threads, took 52 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Compared with run 11's database
   * - synthesis
     - 2:23
     - netlist ``1_2_yosys.v`` identical (SHA-1)
   * - floorplan, macros, taps, grid
     - 3:12
     - ``2_1_floorplan.odb`` and ``2_floorplan.odb`` identical
   * - placement
     - 15:09
     - ``3_place.odb`` identical
   * - clock trees and repair
     - 9:09
     - ``4_cts.odb`` identical
   * - global routing and repair
     - 21:10
     - the stage's log equals run 11's line for line apart from folder
       names and the thread count (6 here, 8 there): 122 buffers in 76
       nets, 359 hold buffers, 517,065 um of wire; DEF files written from
       both databases are identical, while the ``.odb`` files' checksums
       differ (the cause was not looked for)

So the committed flow rebuilds run 11's layout through global routing.

Detailed routing and the ECO stage
----------------------------------

Detailed routing was not run again: it takes about 5 hours at 8 threads
(``run11_route.rst``). Run 11's detailed routing, made at 8 threads from
the same global routing, was copied in with its violation report (two
violations), and ``make final NUM_CORES=12`` ran from there: fill, then
the ECO stage at the committed flow, whose first pass on run 11 had run
before the pass buffered slow input ports.

The first pass read what it read on run 11 (setup -20.6 ps, hold -2.4 ps,
2 nets in router violations, 235 clock pins over 60 ps, 570 pins over their
maximum transition, one lane's input registers over 110 ps), added the lane
delay buffer and 24 clock buffers, and now also buffered the ``test_mode``
port (438.8 ps at its five loads), which run 11 did only in its second
pass. Repair then added or resized 154 cells and left 296 nets to route
again. The router stopped on a pin without an access point (DRT-1231) of a
cell that repair had not touched, three times, each on another cell:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires dropped before routing
     - Router
   * - 1
     - none besides the 296 nets
     - stopped in its first pass on ``u_lane_merge/partial_block[0][63]``,
       pin SE (the same pin as run 11's first attempt)
   * - 2
     - 82 nets around 1 cell
     - 4,614 and 1,096 violations after its first two passes, then stopped
       in the third on ``u_map_buffer/g_write_entry[1].held_block[73]``,
       pin SE
   * - 3
     - 158 nets around 2 cells
     - 4,792 and 1,083 violations, then stopped in the third pass on
       ``g_lane[1].u_lane_rx/marker_pending``, pin D
   * - 4
     - 231 nets around 3 cells
     - 5,024, 1,104, 883, 450, 389, 329, 305, 293, 292, 292, 292, 207,
       172, 126, 76, 66 and 66 violations after its first 17 passes; still
       routing when it was stopped at the end of the session, 2 h 18 min
       after the attempt began

The three stopped attempts took 30, 45 and 54 minutes, each about 10 of
them for loading the database and repair.

At that point the committed flow had not rebuilt the signed-off layout by
itself: the ECO stage's first pass differs from the one that run 11 had
(the ``test_mode`` buffer), and its router's fallback for DRT-1231, which
drops the wires around the listed cells and routes again in a new session,
needed four attempts here.

Continued to sign-off
---------------------

In the next session the same checkout (with the later commits' records
pulled in; no flow file changed) ran ``make signoff NUM_CORES=12`` from the
routed database, with the three cells of attempts 1 to 3 given in
``XCDR_ECO_DROP_INSTS``, which is how the stage's fourth attempt starts.
The router repeated attempt 4's passes exactly (5,024, 1,104, 883 ...
66 violations) and went on; trial clock trees of run 15 shared the machine
for part of the time.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - first pass (the fourth attempt's start)
     - 3 h 3 min, router 2 h 49 min
     - no pin lost its access point; 31 passes, 7 violations left in 5
       nets; extracted setup +6.0 ps, hold -20.9 ps, 45 pins over their
       maximum transition
   * - second pass
     - 1 h 30 min
     - 222 cells added or resized, 448 nets routed again and 228 around
       the three cells; 31 passes, the last 15 on one M3 spacing
       violation; extracted setup +4.1 ps, hold -2.4 ps, 9 pins over the
       flow's 280 ps transition limit
   * - threshold swaps
     - 2 min
     - three write entry flops from LVT to RVT (among them the two that
       run 11 swapped); hold -2.45 to +2.40 ps, setup +4.15 ps
   * - finish (fill, GDS, extraction)
     - about 5 min
     - done
   * - ``signoff run -j 12``
     - about 26 min
     - SIGNOFF FAIL: 27 checks passed, routing failed on the one M3
       spacing violation (``VSS`` and ``g_lane[0].u_ebuf_write/_1441_`` at
       141.293, 153.360 um); lock N/A, since no specification lock stood
       beside that checkout

Sign-off's figures on the rebuilt layout: setup +4.15 ps, hold +2.40 ps,
power 57.2 mW, static IR drop 1.03%, 50,630 placed cells, DRC and LVS
pass (``runs/signoff_run14.txt``). So ``make signoff`` from a clean
checkout of ``cdbab35``, with detailed routing copied from run 11, reached
a layout that meets timing and passes every check but routing, which keeps
one short-range spacing violation that the second pass's router did not
clear in its last 15 passes. Run 11's second pass, from another first
pass, had ended clean. The ECO stage does not yet run a third pass on
what the second leaves.

``make signoff`` then ran the project's measurements on the same layout:
the Gray buses (0 failed at either corner), SLVT share (13 of 50,630
cells), utilization (7,627 um2 of cells and taps, 56.0% of the L, at the
edge of the 2-point tolerance, which it passes), scan shift (16 chains,
23,995 checks) and the four-state check passed; the clock report failed as
on run 11 (core_clk 317.9 to 418.4 ps, skew 100.5 ps; lane skew 112.2 to
145.7 ps at the slow corner). ``make`` ended with status 2, from the
sign-off run and the clock report.

A third ECO pass
----------------

In the same session, ``make final NUM_CORES=12 ECO_PASSES="1 2 3"`` in that
checkout ran a third pass on the signed-off-but-for-routing layout, with
the same three cells in ``XCDR_ECO_DROP_INSTS``: it resized 1 cell, routed
3 nets again and the 240 nets around the three cells, and its router went
1,043, 154, 134, 1, 1 and 0 violations in 6 passes (53 min for the pass).
Extracted, it read setup +4.1 ps and hold +2.2 ps, so the threshold swap
step found nothing to swap. After fill, GDS and extraction,
``signoff run -j 12`` ended in SIGNOFF PASS: 28 checks passed, setup
+4.13 ps, hold +2.15 ps, power 57.2 mW, static IR drop 1.03%, 50,631
placed cells; lock N/A as above (``runs/signoff_run14_pass3.txt``).

In the session after, ``make -k measure`` (3 threads, the checkout's
scripts at ``628ef0c``, with that layout's ``6_final.odb``, ``6_final.v``,
``6_final.spef`` and ``1_2_yosys.v`` given) ran the project's measurements
on the third pass's layout: the Gray buses (0 failed at either corner),
SLVT share (13 of 50,631 cells), utilization (7,627 um2 of cells and taps,
56.0% of the L, at the edge of the tolerance, which it passes), scan shift
(16 chains, 23,995 checks) and the four-state check passed; the clock
report failed as before: core_clk insertion 419.8 ps and skew 100.9 ps,
lane skew 112.4 to 145.5 ps and lane input registers 150.8 to 170.2 ps at
the slow corner (10 items failed at the slow corner and 4 at the fast one,
in each mode).

The flow's ECO stage now runs three passes (``flow/flow.mk``). The
cells of the first pass's lost access points were given from the start of
each pass of this continuation, where ``make`` alone would find them
again over up to four attempts a pass.
