Run 25: buffers beside the drivers of slow nets
===============================================

Run 25 is ``make route NUM_CORES=11`` in a clean clone of commit
``612749e``, started at 12:24, followed by ``make signoff NUM_CORES=11`` in
the same clone once routing ended. Before that second make began, the
clone was brought to commit ``a1bb052``. Between the two commits only
ECO-stage files, the long-net repeater test, the testbench and the README
changed, so every stage up to detailed routing is that of ``a1bb052``, and
the ECO stage onward ran from ``a1bb052`` itself.

Cause
-----

Run 24's sign-off missed data slew at seven pins at the slow corner, in
both modes (412.3 ps at ``u_ebuf_read/_9564_/A`` against 320 ps). Their
nets are driven by ``SDFHx1`` scan flops, the weakest, to two loads about
46 um apart. Slew repair reads a net from its placement estimate and left
them, and the long-net repeaters take only nets of at most 16 loads spread
over more than 80 um, so the second ECO pass left 25 pins over the
constraints' 280 ps.

Fix
---

From the second ECO pass on, every other signal net whose extracted slew
is over 280 ps gets a buffer beside its driving pin (BUFx4, or BUFx8 above
16 loads). The driving cell moves to a new net that holds the buffer's
input, and the net keeps its name, loads and ports
(``flow/long_net_repeaters.tcl``). ``make long-net-repeaters-test`` buffers
eight such nets over 100 ps and one output port's net on the placed
database and checks them. It passed on run 25's placed database and
failed on a copy whose buffer drove the driving cell's net and on one
whose short list also took the long nets.

Stages
------

Every stage up to the end of the first ECO pass read as run 24's: detailed
routing passed through the same violation counts (21,569, 4,309, 4,386,
715, 215, 134, 68, 31, 20, 18, 3, 3, 0) and the first ECO pass gave the
same result. This machine took longer: routed at 15:28, 3 h 4 min after
the start (run 24: 1 h 39 min on 11 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
   * - ECO pass 1
     - 780 clock cells to SLVT; routed setup -39.9 ps, hold -21.8 ps, 75
       clock pins over 60 ps; 13 split leaf copies, the ``test_mode``
       buffer (396.0 ps); 117 cells added or resized, 214 nets routed
       again. The router's first attempt stopped on the pin without an
       access point of ``u_map_buffer/skid_block[77]$_DFF_P_`` after two
       passes; the second attempt dropped the wires of 99 nets around it
       and routed clean (3,361 violations in its first pass). Result at
       17:38: setup +9.1 ps, hold -15.1 ps, no clock pin over 60 ps, 32
       pins over 280 ps
   * - ECO pass 2
     - repeaters on the four nets that run 24's second pass took (11
       repeaters), and buffers beside the driving cells of nine nets, from
       ``u_ebuf_read/_0438_`` (412.1 ps over 46.5 um) and
       ``u_ebuf_read/_0418_`` (382.2 ps over 46.8 um) down to
       ``g_lane[2].u_ebuf_write/_0712_`` (282.0 ps over 57.9 um); 60 cells
       added or resized, 109 nets routed again (violations 980, 330, 302,
       11, 11, 2, 2, 0). Result at 18:49: setup +9.2 ps, hold +2.7 ps, no
       clock pin over 60 ps and no pin over 280 ps (run 24: 25 pins)
   * - threshold swaps
     - setup +9.17 ps and hold +2.46 ps read; one cell swapped; setup
       +11.29 ps, hold +2.46 ps
   * - final database
     - written at 18:51, 6 h 27 min after the start

Sign-off
--------

Sign-off (``runs/signoff_run25.txt``) ended in SIGNOFF PASS on all 28
groups that apply, 33 minutes after it began; lock, frozen, antenna,
rebuilt, levels and faults did not apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - electrical
     - FAIL, 7 pins over 320 ps at the slow corner (412.3 ps worst)
     - PASS, 13 of 13 items
   * - setup, slow corner
     - +11.0 ps func, +56.0 ps shift
     - +11.3 ps func, +55.5 ps shift
   * - hold
     - +2.5 ps fast, +12.3 ps typical, +27.4 ps slow
     - +2.5 ps fast, +12.3 ps typical, +27.4 ps slow
   * - placed cells
     - 52,928
     - 52,937
   * - IR drop
     - 1.45% VDD
     - 1.45% VDD

The mutants passed 28 of 30 (survivors 3 and 13, as on run 24). The
clone has no locked limits beside it, so lock did not apply; the limits
file is the committed one.

``make measure`` then gave run 24's figures to within 0.2 ps and nine
more placed cells: core_clk skew 96.6 ps and insertion 405.8 ps, lane
skew 117.2 to 159.1 ps and lane input registers 124.8 to 138.6 ps at the
slow corner, and utilization 56.3%, all still missed
(``runs/measurements.rst``). ``make -o final handoff NUM_CORES=3`` ran
beside sign-off: the abstract is two rectangles, each of the four
standalone SDCs gave the 1,364 port slacks within 0.001 ps of the sign-off
SDC's, and the pin order lists 680 pins.
