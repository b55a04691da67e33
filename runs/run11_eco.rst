Run 11's ECO stage: pins without access point
==============================================

The ECO stage (``flow/eco.tcl``, ``make eco``) reads the routed database of
run 11 with its extracted wires, repairs clock slew, data slew, hold and
setup, legalizes only the new and resized cells and routes the nets whose
pins changed. On run 11 it read a worst setup slack of -20.6 ps and a worst
hold slack of -2.4 ps (the same figures as the sign-off run on the layout
without the stage), 235 clock pins over 60 ps and 570 pins over their
maximum transition at the slow corner, and one lane whose input registers lay
more than 110 ps before the lane's mean arrival.

Each attempt below ran the stage from run 11's routed database, which no
failed attempt changes. The repair before routing is the same in attempts 1
to 3; attempt 4 keeps less hold margin. Its router stopped each time on DRT-1231, a pin without an access
point, on a net that the repair had not changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow commit, threads
     - Repair and nets routed again
     - Router
   * - 1
     - ``1dfe5e6``, 8
     - 1 lane delay buffer, 24 clock leaf splits, 45 slew buffers, 399 hold
       buffers (10 ps margin, 283 endpoints), setup sizing; 932 nets
     - first pass stopped at about 85% with DRT-1231 on the scan enable pin
       of ``u_lane_merge/partial_block[0][63]``; the stage's fallback then
       dropped the wires of 21,800 nets (every net on a cell within 2 um of
       a changed cell) and was stopped at the end of that session
   * - 2
     - ``0da8d82``, 8
     - as attempt 1, and the wires of the 82 nets on and within 1 um of
       that cell dropped beforehand
     - 5,087 violations after the first pass (21 min), 1,150 after the
       second (21 min); the third stopped with DRT-1231 on the scan enable
       pin of ``u_map_buffer/g_write_entry[1].held_block[73]``. A second
       routing in the same session, with 70 more nets dropped, read 28,784
       violations after its first pass (28 min), near a whole routing's
       28,109, and was stopped
   * - 3
     - ``5c4832d``, 8
     - as attempt 1, with the wires of all 322 scan enable nets (9,931 pins)
       and of 142 nets around both cells dropped, in a new session
     - 10,407 violations after the first pass, 1,734 after the second; the
       third stopped with DRT-1231 on the data pin of
       ``g_lane[1].u_lane_rx/marker_pending``

   * - 4
     - ``9d493aa``, 12
     - as attempt 1 but hold repaired to a 2 ps margin (101 endpoints, 137
       buffers); scan enable nets kept; the wires of 232 nets on and around
       the three cells dropped beforehand; 420 nets routed again
     - 4,842 violations after the first pass (16 min), 1,057 after the
       second (16 min), then 909, 420, 257, 243, 231, 197, 197, 192, 179,
       141 and 64 after the third to thirteenth (3 to 6 min each), 21 after
       the 17th, 5 after the 22nd to 26th and none after the 27th (2 h 30
       min from the start of the stage). No pin lost its access point.
       Antenna check: no violation; 60,821 fill cells; database written.
       The stage's own report on wires extracted in the same session then
       read a worst setup slack of -95.8 ps and hold slack of -17.1 ps,
       no clock pin over 60 ps and 53 pins over their maximum transition:
       timing far worse than before the stage, and not yet explained or
       judged by sign-off at that point. The finish stage then ran on it
       (``6_finish.rpt``: setup -95.83 ps, TNS -265.2 ps, hold -17.17 ps);
       sign-off was not run on it, for the causes below.
   * - 5
     - ``edf8382``, 12
     - as attempt 4, with the weak SLVT cells kept out and the nets that the
       clock repair changed (39) estimated from placement, the rest read
       extracted: after the clock repair -34.5 ps setup and -29.0 ps hold;
       47 slew buffers, 76 hold buffers (60 endpoints, repair read +2.2 ps),
       4 cells sized for setup (repair read +5.5 ps); 294 nets routed again
       and the wires of 231 nets around the three cells of attempts 1 to 3
       dropped
     - 4,955 violations after the first pass, 1,089 after the second, none
       after the 20th (1 h 56 min for the stage). No pin lost its access
       point; no antenna violation. Own report on the extracted wires:
       setup +6.0 ps, hold -21.2 ps, no clock pin over 60 ps, 46 pins over
       their maximum transition. A whole sign-off run on the finished layout
       (``runs/signoff_run11_eco1.txt``) passed routing and clocks and
       left hold and data slew open

A diagnostic session (the stage's repair on a copy, stopped before any wire
changed) found that neither of the first two cells had a pin on any of the
930 changed nets. The second had three new hold buffers within 1 um; the
first had no new or resized cell within 1 um. So the router lost the pin
while it ripped up part of a routed net near other new wiring, not at a pin
that the repair had touched, and dropping the scan enable nets did not stop
it.

The stage now lists the cells of such pins and ends, and make runs it again
in a new session, up to four attempts, with the wires on and around every
listed cell dropped before routing.

Attempt 4's timing
------------------

The finish report of attempt 4 and a session that read its database with
the finish stage's extracted wires (setup -95.83 ps, hold -17.06 ps, the
same as the report) showed two causes:

* The worst setup path, from ``u_map_buffer/read_pending`` to the enable of
  mapper FIFO entry 2's clock gate, ended through two long-wire buffers of
  the stage's slew repair, ``wire10869`` and ``wire10868``, both
  ``HB1xp67_ASAP7_75t_SL``, at 213 ps and 150 ps of slew. The stage lifted
  the SLVT pattern (``*_ASAP7_75t_SL``) from the don't-use list so that
  repair could use SLVT cells, and with it the SLVT copies of the weak cells
  that the list keeps out for every threshold. The final netlist had 18
  such buffers, all from the stage.
* Repair ran on the extracted wires, but a net whose pins the repair changed
  lost its extracted values and was read by the wire-load model (the log's
  warning EST-0027). The worst hold path captured at the mapper memory's
  clock through a leaf split of the clock tree stage, whose parent net had
  gained two of the stage's split buffers and reached it at 95.7 ps of slew.
  Hold and setup repair had read both met (+2.1 ps and +0.8 ps).

In the same session, the estimate from placement read -69.4 ps and
-10.8 ps, and reading the extracted file again restored -95.83 ps and
-17.06 ps exactly, so a SPEF read after the estimate replaces it net by net.

The stage (commit ``edf8382``) now sets the weak patterns again after it
lifts the SLVT one, and fails if a new or resized cell has a don't-use
master. After the clock repair it estimates every net from placement and
reads over it a copy of the extracted file without the nets whose pins
changed; nets that repair changes later are estimated anew.

Attempt 5 and the second pass
-----------------------------

Attempt 5 is the stage's first pass on run 11 with those fixes. Its sign-off
run (``runs/signoff_run11_eco1.txt``, ``signoff run --record -j 8``) passed
24 items, among them routing (no violation), DRC, LVS, equivalence, clocks
(clock slew now within 60 ps) and setup in both modes (+5.8 ps). It left
two open:

* Hold: -21.2 ps at the fast corner on 102 endpoints, the worst from
  ``u_ebuf_read/read_address[3][6]`` to lane 3's register file read address.
  Both ends hang from the same parent net of the core_clk tree, the launch
  through a leaf split of this pass (193.7 ps) and the register file's read
  clock through the buffer that this pass gave it beside its pin
  (253.6 ps, reached at 77.7 ps of slew on the parent net). Hold repair had
  read +2.2 ps with those nets estimated from placement. And -4.3 ps at the
  slow corner on 14 of lane 2's input port registers.
* Data slew: 14 pins over 320 ps at the slow corner, the worst six on the
  net of the ``test_mode`` port (432 ps at the reset synchronizers' gates),
  which slew repair had left as it was, and eight of lane 0's write side at
  321 to 323 ps.

So make now runs the stage in two passes for each routing: the second reads
the first's changes extracted. It also buffers an input port whose net is
over the maximum transition.

The second pass (commit ``5fd5301``, 12 threads) read the first pass's
layout extracted: setup +6.0 ps, hold -21.2 ps, no clock pin over 60 ps and
46 pins over their maximum transition. It buffered ``test_mode`` (432.3 ps
at its five loads), inserted 4 slew buffers and hold buffers for 153
endpoints (repair read +1.8 ps), found no setup miss and routed 411 nets
again: 997 violations after the first pass, none after the ninth (1 h 12
min for the stage). Its own report on the extracted wires read setup
+3.8 ps and hold -0.6 ps, 9 pins over the constraints' 280 ps maximum
transition and none over sign-off's 320 ps.

The whole sign-off run on the finished layout
(``runs/signoff_run11_eco2.txt``) passed 26 items, routing, clocks and data
slew among them, and failed electrical only on its pending row, which is
now removed. Hold stays open by 0.6 ps at one endpoint, the mapper memory's
write data bit 4, through a hold buffer that the second pass added and read
from placement estimates. The project's measurements on this layout are in
``runs/measurements.rst``; ``make handoff`` made the hand-off views from it.

A third pass was tried on a copy of the work folder (``make eco
ECO_PASSES="1 2 3"``, flow files of ``5fd5301``, 12 threads). It read setup
+3.8 ps and hold -0.6 ps, added one hold buffer and routed 2 nets again,
but its router read 131 violations after each of its first two passes
(about 10 minutes each), and it was stopped at the end of the session
without a result. The flow's configuration keeps two passes.

Threshold swaps
---------------

The passes cannot mend a fraction of a picosecond without routing again, so
the stage got a last step (``flow/eco_swap.tcl``, flow commit ``cdbab35``,
12 threads). It reads the routed database with the last pass's extracted
wires and, for each endpoint under 2 ps of hold, worst first, swaps a cell of
the path's data part for its slower threshold variant (SLVT to LVT, LVT to
RVT). The ASAP7 variants share outline and pins; only the implant layers
differ, so no wire changes. A swap is kept only where the endpoint's hold
rises, the worst hold does not fall, setup through the cell keeps 10 ps and
the worst setup stays at least at the lower of its first value and 2 ps.

On the second pass's layout it read setup +3.76 ps and hold -0.58 ps (the
flow's timer with sign-off's extracted values of the same layout read
-0.577 ps, as sign-off did) and made two swaps, listed in the stage's report
``5_4_eco_swaps.txt``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Swap
     - Endpoint
     - Hold before and after (ps)
   * - ``u_map_buffer/g_write_entry[0].held_block[132]``
     - ``SDFHx1_ASAP7_75t_L`` to ``_R``
     - ``u_ram_high`` write data bit 4
     - -0.58 to +9.89
   * - ``u_map_buffer/g_write_entry[0].held_block[133]``
     - ``SDFHx1_ASAP7_75t_L`` to ``_R``
     - ``u_ram_high`` write data bit 5
     - +1.99 to +5.84

Setup through both flops keeps over 530 ps. The stage then read setup
+3.76 ps and hold +2.42 ps. The step's first run read the endpoints' slack
in the wrong unit, so its check of setup through the cell passed whatever
the figure; the unit was fixed, the database restored from the copy that
the step keeps, and the step run again with the same two swaps and figures.
On that restore the step stopped once, as it should, because the restored
database was dated after the extracted values.

``make final`` then filled, streamed and extracted the layout again (about 12
minutes). The whole sign-off run on it (``runs/signoff_run11_swap.txt``)
passed slack and every other item, and failed only on the pending row of
hold, which was then removed; the run after that ended in SIGNOFF PASS
(28 checks passed, 28 minutes at ``-j 8``).

``make handoff`` afterwards streamed the GDS once more from the same DEF,
so the file differs from the one that sign-off read. A record-by-record
comparison of that stream with a further stream of the same DEF differed
only in the library's and structures' date records (189 of 8,752,634
records); the shapes were not compared with the signed-off file itself,
which was overwritten.
