Runs 23 and 24: the mended 8GFC decoder from a clean clone
===========================================================

Run 23 is ``make signoff NUM_CORES=12`` in a clean clone of commit
``4dc2ab8`` (the 8GFC comma search in line order, the testbench's
code-error character mended, two ECO passes), started at 09:21. Before its
ECO stage began (10:59), the clone was brought to commit ``124f7bb``, which
changes only ECO-stage files: split clock leaf copies placed at most 20 um
from their leaf buffer (``flow/clock_leaves.tcl``), and the threshold swaps'
launching clock leaf (``flow/eco_swap.tcl``). Its make stopped in the first
ECO pass (below) and went on as a second ``make signoff NUM_CORES=4``.

Run 24 is ``make signoff NUM_CORES=11`` in a clean clone of commit
``f73dd3d``, which mends that stop, started at 11:38 in one make. Before its
sign-off step began, the clone was brought to commit ``9c9dd5b``, which
removes the gate-level ``fc8`` row from ``signoff/pending`` and changes no
other file.

Stages
------

Both runs went through detailed routing count for count alike, and their
ECO stages read the same figures at every step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24
   * - global routing
     - no overflow; 10 setup buffers, hold -30.9 ps left at the stage's
       10 ps margin (placement estimate)
   * - detailed routing
     - violations 21,569, 4,309, 4,386, 715, 215, 134, 68, 31, 20, 18, 3,
       3, 0; routed at 13:17, 1 h 39 min after the start (run 23: 1 h 37
       min on 12 threads; run 22 took 3 h 33 min)
   * - ECO pass 1
     - 780 clock cells to SLVT; routed setup -39.9 ps, hold -21.8 ps, 75
       clock pins over 60 ps on 10 leaves; 13 split leaf copies, the
       ``test_mode`` buffer (396.0 ps); 117 cells added or resized, 214
       nets routed again. Result: setup +9.1 ps, hold -15.1 ps, no clock
       pin over 60 ps, 32 pins over 280 ps
   * - ECO pass 2
     - repeaters on four nets (``u_map_buffer/net5366`` 303.8 ps,
       ``mgmt_out_data[27]`` 300.6 ps, ``mgmt_out_data[26]`` 287.2 ps,
       ``test_mode_buffered`` 331.9 ps; 11 repeaters); 51 cells added or
       resized, 91 nets routed again (violations 533, 237, 235, 0).
       Result: setup +9.1 ps, hold +2.7 ps, 25 pins over 280 ps
   * - threshold swaps
     - setup +8.88 ps and hold +2.50 ps read; one cell swapped; setup
       +11.03 ps, hold +2.50 ps
   * - final database
     - written at 14:43, 3 h 5 min after the start

The first pass's router stopped once on a pin without an access point
(``u_map_buffer/skid_block[77]$_DFF_P_``), as the stage expects, and its
second attempt drops the wires around the listed cell. In run 23 that
attempt stopped at once: make expanded ``$_`` in the cell name, given on
its command line, to the shell's last argument, and the stage did not find
the cell. Commit ``f73dd3d`` doubles each ``$`` there, and the ECO resume
test now lists such a name and fails on the old recipe. In run 24 the second
attempt dropped the wires of 99 nets around the cell and routed clean in
nine router passes.

core_clk's routed tree
----------------------

On the routed database before the ECO stage, the trunk net
``clknet_3_5__leaf_core_clk_root_regs`` (one BUFx24 driving five leaf
buffers and three split copies over about 30 by 30 um) reads 4.4 kOhm in
71 extracted segments. Its western loads see 25 to 75 ps of slew at the
slow corner and its eastern loads 236 to 253 ps, and the eastern leaf
buffers' inputs arrive 75 to 80 ps after the trunk's driver. The tree stage
estimates clock wires as M5 (19.3 Ohm/um); where the routed net's
resistance comes from (layers, vias or detours) was not looked into. The
eastern registers therefore take their clock about
80 ps late, which gave the routed hold miss of -21.8 ps (a scan input of
``u_ebuf_read/group_payload[104]``) and is the likely cause of core_clk's
skew and insertion misses on runs 22 to 24. It is a property of the tree
built before routing, which the ECO stage does not change.

Sign-off
--------

Run 24's ``signoff run`` (11 threads, from 14:47) ended in SIGNOFF FAIL
after 18 min; the groups' lines are in ``signoff_run24.txt``. 27 groups
passed, among them slack, clocks, DRC, LVS, equivalence, routing, IR,
power, bench, gate-level simulation, coverage, mutants and the record;
lock, frozen, antenna, rebuilt, levels and faults did not apply. One
failed:

* ``electrical``: data slew at seven pins at the slow corner in both
  modes, the worst ``u_ebuf_read/_9564_/A`` at 412.3 ps and
  ``u_ebuf_read/_9545_/A`` at 385.3 ps against 320 ps. Their nets
  (``u_ebuf_read/_0438_``, ``_0418_``) are driven by ``SDFHx1`` scan flops
  (``group_payload[9]``, ``[26]``) to two loads spanning about 46 um.
  Slew repair reads such a net from placement, and the long-net repeaters
  take nets over 80 um only. The second ECO pass's own check read 25 pins
  over the constraints' 280 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - setup, slow corner (func, shift)
     - +27.8 ps, +4.7 ps
     - +11.0 ps, +56.0 ps
   * - hold, fast corner
     - -1.6 ps
     - +2.5 ps
   * - data slew over 320 ps
     - 2 pins (split clock leaf copies' inputs, up to 344.0 ps)
     - 7 pins (flop output nets, up to 412.3 ps)
   * - gate-level simulation
     - ``fc8`` fails at seed 2
     - every test passes
   * - static IR drop (VDD)
     - 1.45%
     - 1.45%

Run 23's sign-off (4 threads) was stopped after 24 groups, since run 24
was the same layout; its groups read as run 24's (electrical failed on the
same seven pins, slack, DRC and gate-level simulation passed, and the
gate-level ``fc8`` row of ``signoff/pending`` then had nothing under it).

``make handoff NUM_CORES=3`` (with ``-o final``, so that it did not redo
the final stage while sign-off ran) wrote both corners' Liberty views, the
abstract as two rectangles of the die with 20 obstructions, the four
standalone SDCs, each of whose 1,364 port slacks was within 0.001 ps of the
sign-off SDC's in plain OpenSTA, and the pin order (680 pins on four
edges).

Measurements
------------

``make measure``, the last step of ``make signoff``, ran on the final
database and parasitics. Passed: a clock at all 10,022 clock pins in func
and shift mode; SLVT cells 813 of 52,928 (1.5%); Gray-bus spread at most
99.9 ps and latest arrival 489.7 ps; 16 scan chains shifting (24,056
checks); no unknown control output in 600 core cycles after reset.
Failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 15
     - Run 22
     - Run 24
   * - utilization of the L
     - 54% +- 2 points
     - not read here
     - 56.0%
     - 56.3%
   * - core_clk skew, insertion (slow corner)
     - 80 ps, 350 ps
     - met
     - 93.9 ps, 368.1 ps
     - 96.6 ps, 405.9 ps
   * - lane skew (slow corner)
     - 80 ps
     - 113.4 to 126.6 ps
     - 131.1 to 178.4 ps
     - 117.2 to 159.3 ps
   * - lane input registers (slow corner)
     - 90 ps
     - 121.6 to 135.6 ps
     - 125.7 to 163.1 ps
     - 124.8 to 138.6 ps

At the fast corner core_clk reads 77.1 ps and 287.2 ps, within both
targets. Lane insertion is 248.4 to 294.3 ps at the slow corner.

Testbench
---------

The ``fc8`` test with the mended code-error character passed seeds 1 to
20 on the present RTL (the testbench binary that ``signoff`` built for
commit ``4dc2ab8``'s RTL). The ``fc8`` run of the bench list now also runs
the false comma test (a line error that forms a comma in the same search as
the next ordered set's comma at the word offset, in the second and in the
first word of a pair); it passed at seeds 1 to 3 on the mended decoder and
failed at seeds 1 to 3 on the decoder of commit ``47961ad``, where word
sync returned one ordered set late. Runs 23 and 24 were signed off with the
testbench before that test was added.
