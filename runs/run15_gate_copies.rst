Run 15: copies of wide clock gates and SLVT clock cells, to sign-off
====================================================================

Run 11's core_clk tree missed both of its targets: 100.6 ps of skew and
418.4 ps of insertion at the slow corner, extracted (run 10's tree stage
read 90.0 and 419.5 ps on estimated parasitics). Run 15 looks for the cause
on run 10's tree and tries a fix at the clock tree stage.

Cause
-----

Arrivals at every core_clk sink of run 10's tree stage (run 11's placement,
slow corner, parasitics estimated from placement), grouped by the clock
gate above each register:

* The write entry 1 gate of the mapper buffer reached its 257 registers
  from 329.5 to 419.5 ps: it held both ends of the domain's 90.0 ps. The
  mapper buffer's write and FIFO entry registers follow their data from the
  transcoder in the west leg to the memories in the south-east, so each of
  those banks spreads over 130 to 150 um of the L (write entry 1: x from 19
  to 148 um, y from 6 to 141 um), and the gated tree below the gate, which
  the tree builder roots at the gate, crosses the die. Without that one
  bank, the domain spread from 355.3 to 409.8 ps.
* The output and skid gates of the mapper buffer, which stay beside their
  enable logic near (75, 136) um, clock registers along the east edge
  through trees three levels deep. Their latest registers, at 408.0 and
  410.3 ps, were the slowest branches without delay buffers; the tree
  builder's latency balancing delayed every other branch to them (the
  ungated registers by five BUFx24 in a row at the root).

Fix
---

``flow/clock_gate_split.tcl`` (commit ``403ba70``) cuts the registers of
each gate into groups by location until each group spans at most a given
width plus height, and gives each group after the first a copy of the gate
with the same clock, enable and test enable, at the group's centroid. The
tree builder then roots a short tree at each copy. The clock tree stage
runs it when ``XCDR_CLOCK_GATE_SPAN`` is set in the environment; the
flow's configuration does not set it, so ``make`` still builds run 11.

Trials on run 11's placement, tree only (no repair), slow corner,
parasitics estimated; the domain's figures come from the project's clock
report where a stage database was written (marked), and from the same
arrivals read by a trial script otherwise:

.. list-table::
   :header-rows: 1

   * - Setting
     - Gate copies
     - core_clk earliest (ps)
     - core_clk latest (ps)
     - Skew (ps)
   * - none (run 10's tree stage, clock report)
     - 0
     - 329.5
     - 419.5
     - 90.0
   * - span 90 um, groups of at least 32, gates beside their enable logic
       left whole
     - 22
     - 346.3
     - 414.2
     - 67.9
   * - span 60 um, as above
     - 37
     - 361.5
     - 438.9
     - 77.4
   * - span 90 um, groups of at least 8, gates beside their enable logic
       left whole
     - 28
     - 361.9
     - 455.1
     - 93.1
   * - span 90 um, groups of at least 8, every gate (first setting, clock report)
     - 32
     - 310.3
     - 362.3
     - 52.0
   * - span 90 um, groups of at least 16, every gate
     - 30
     - 326.7
     - 386.4
     - 59.6

The tree builder's options ``-delay_buffer_derate 0.5`` and ``0.0`` and
``-balance_levels`` changed nothing; ``-no_insertion_delay`` spread the
domain to 235.8 ps; clusters of 30 sinks within 50 um (skew 60.0 ps,
latest 370.7 ps) and macro clusters of 8 within 100 um (56.0 and 364.8 ps)
were worse than the flow's clusters of 40 within 60 um.

Splitting the output and skid gates is what lowers insertion: their
copies sit among the east-edge registers, and the slowest branch without
delay buffers then reads about 337 ps. It costs enable timing. Before
repair, the skid gate's copies read -364 ps of setup at their enable: the
enable comes from ``map_ready`` through an OR2 and a NOR2 beside the gate,
and its net then runs to copies 100 um away. The stage's repair buffered it
and ended at +1.89 ps of setup and +4.63 ps of hold (``make cts`` with
``XCDR_CLOCK_GATE_SPAN=90 XCDR_CLOCK_GATE_MIN_SINKS=8`` at commit
``403ba70``, with dummy loads, 3 threads, 671 s).

Clock report on the first setting's tree stage (``make clock-report`` on
``4_cts.odb``, parasitics estimated from placement):

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow corner, earliest to latest (ps)
     - Slow corner skew (ps)
     - Fast corner skew (ps)
   * - core_clk
     - 310.3 to 362.3
     - 52.0
     - 32.5
   * - rx_clk0
     - 160.5 to 277.6
     - 117.0
     - 88.6
   * - rx_clk1
     - 159.3 to 277.7
     - 118.4
     - 86.5
   * - rx_clk2
     - 143.6 to 273.7
     - 130.1
     - 93.0
   * - rx_clk3
     - 151.9 to 286.7
     - 134.8
     - 95.9

So on estimated parasitics core_clk skew meets 80 ps with 28 ps to spare,
and insertion misses 350 ps by 12.3 ps (it missed by 69.5 ps before). The
lane trees are those of run 10: their skew is the lane input registers,
held within 110 ps of the lane's mean for sign-off's port-register check,
against the rest of the tree at 265 to 287 ps.

Sign-off's equivalence and crossing checks on the copies
--------------------------------------------------------

A copied gate must keep each register's clock and enable. With a scratch
folder whose ``6_final.odb`` names the first setting's tree stage database
and whose
``1_2_yosys.v`` names its synthesised netlist,
``signoff run signoff/xcdr.toml -D results=<folder> --only equiv,crossings``
passed both checks: equiv 6 of 6 items (73 s; clock gates are proved as
enables, compared with ``scan_en`` and ``test_mode`` at 0) and crossings
11 of 11. No other check was run on this database.

Global routing of the first setting
-----------------------------------

The tree stage with ``XCDR_CLOCK_GATE_SPAN=90 XCDR_CLOCK_GATE_MIN_SINKS=8``
went on through the flow's global routing stage (2 threads, 40 min 41 s):
136 buffers in 82 nets and 399 hold buffers (run 11: 122 in 76 nets and
359), 516,593 um of wire (run 11: 517,065 um), no overflow, worst setup
slack +0.91 ps and no setup miss after repair. The clock report read the
same figures as at the tree stage (the stage's repair leaves clock nets
alone).

It costs area. The project's utilization report on the global-routed
database reads 7,767 um2 of cells and taps, 56.6% of the L, against 7,587
um2 and 55.8% for run 11 at the same stage: a miss of 0.6 points over the
2-point tolerance, with the ECO stage still to add about 40 um2. Clock
cells (names ``clkbuf*``, ``delaybuf*``, ``clkload*``) came to 362.7 um2
against 198.6 um2 on run 10's tree. The tree builder clusters the sinks of a
large gated net in groups of 40, but ends the H-tree of each copy's smaller
net at 15 sinks or fewer a branch (``CTS-0032``), so a copy of 129
registers got 17 buffers; and it added 386 dummy loads (63 um2) against
129 on run 10's tree.

Fewer copies and no dummy loads
-------------------------------

Trials as above, every gate, groups of at least 8 (all standard cells
include taps):

.. list-table::
   :header-rows: 1

   * - Setting
     - Gate copies
     - core_clk (ps)
     - Skew (ps)
     - Clock cells (um2)
     - All standard cells (um2)
   * - none (run 10's tree)
     - 0
     - 329.5 to 419.5
     - 90.0
     - 198.6
     - 7,288.1
   * - none, no dummy loads
     - 0
     - 326.7 to 420.2
     - 93.4
     - 168.3
     - 7,257.0
   * - span 90 um
     - 32
     - 310.3 to 362.3
     - 52.0
     - 362.7
     - 7,458.2
   * - span 90 um, no dummy loads
     - 32
     - 308.3 to 362.3
     - 54.0
     - 299.3
     - 7,394.8
   * - span 120 um
     - 23
     - 317.2 to 386.2
     - 68.9
     - 357.3
     - 7,450.9
   * - span 140 um
     - 14
     - 320.6 to 362.1
     - 41.5
     - 261.7
     - 7,352.5
   * - span 140 um, no dummy loads
     - 14
     - 319.0 to 364.4
     - 45.4
     - 227.5
     - 7,318.7
   * - span 180 um, no dummy loads
     - 8
     - 324.2 to 371.4
     - 47.3
     - 244.1
     - 7,334.8

A span of 140 um splits only the mapper buffer's gates (the lane merge
windows, 139 um wide and high together, stay whole) and, without dummy
loads, costs 30.6 um2 over run 10's tree. The flow's configuration then
dropped dummy loads whenever ``XCDR_CLOCK_GATE_SPAN`` was set. It has since
made the copies the default, with a span of 140 um and no dummy loads;
``XCDR_CLOCK_GATE_SPAN=0`` turns both off.

Run 15: span 140 um, no dummy loads, to global routing
------------------------------------------------------

The tree stage with ``XCDR_CLOCK_GATE_SPAN=140 XCDR_CLOCK_GATE_MIN_SINKS=8``
(commit ``9569f2c``'s configuration, which drops dummy loads when the
setting is given) ran on run 11's placement at 4 threads: 14 gate copies,
2,975 hold buffers; after the stage's repair, setup read -15.26 ps at the
enable of the skid gate's copy of 231 registers (-315 ps before repair)
and hold +4.63 ps. The flow's global routing stage then repaired it: 123
buffers in 77 nets and 565 hold buffers, 513,593 um of wire, no overflow,
worst setup slack +0.20 ps and no setup miss (29 min 48 s).

``make clock-report``, ``make utilization`` and the stage's report on both
global-routed databases (parasitics estimated from placement):

.. list-table::
   :header-rows: 1

   * - Measure
     - Run 11 at global routing
     - Run 15 at global routing
   * - core_clk at the slow corner, earliest to latest
     - 329.5 to 419.5 ps
     - 319.0 to 364.4 ps
   * - core_clk skew, slow and fast corner
     - 90.0 and 70.0 ps
     - 45.4 and 29.5 ps
   * - core_clk insertion at the fast corner
     - 277.2 ps
     - 229.9 ps
   * - lane skew, slow corner
     - 117.2 to 134.8 ps
     - 117.2 to 133.4 ps
   * - lane skew, fast corner
     - 86.5 to 95.9 ps
     - 86.5 to 94.9 ps
   * - clock report items failed, slow and fast corner (func mode)
     - 10 and 4
     - 9 and 4
   * - cells and taps, utilization of the L
     - 7,587 um2, 55.8%
     - 7,605 um2, 55.8%
   * - worst setup slack
     - +2.67 ps
     - +0.20 ps

A second trial cut the skid and output gates, which stay beside their
enable logic, into groups of 90 um (``XCDR_CLOCK_GATE_IN_PLACE_SPAN=90``,
16 copies): setup +1.59 ps after the tree stage's repair, but core_clk
320.8 to 386.0 ps (skew 65.2 ps) at the slow corner. It was stopped in
global routing.

At this point run 15 had not been routed in detail. At the ECO stage's growth on run 11
(about 40 um2) it would end near 7,645 um2, 56.0% of the L, at the edge of
the utilization tolerance, and its insertion stays 14.4 ps over 350 ps on
estimated parasitics (run 11's routed figure was 1.1 ps under its estimate).
Its global-routed database was kept for detailed routing (below).

Clock cells at SLVT
-------------------

After the gate copies, core_clk's earliest register still read 319.0 ps:
the earliest arrival that the tree reaches, built of LVT buffers (``BUFx24``, ``BUFx16f``,
``BUFx12f``, ``BUFx4``) and LVT clock gates (``ICGx4``). Each ASAP7 cell has
the same outline and pins at every threshold voltage (the LEF macros differ
only in the implant layers of their obstructions), so the clock cells can
take their SLVT variants on a routed database without a new wire.
``flow/clock_vt.tcl`` finds the cells by following each clock port's net
through buffers, inverters and clock gates' clock inputs, and swaps each LVT
or RVT cell for its SLVT variant.

On run 15's global-routed database (an OpenROAD session at 2 threads, slow corner,
parasitics estimated from placement, so its slacks differ from the global
router's) the swap of 679 cells read:

.. list-table::
   :header-rows: 1

   * - Domain
     - LVT clock cells: earliest to latest, skew (ps)
     - SLVT clock cells: earliest to latest, skew (ps)
   * - core_clk
     - 319.0 to 364.4, 45.4
     - 277.8 to 317.4, 39.6
   * - rx_clk0
     - 160.5 to 277.7, 117.2
     - 136.9 to 243.4, 106.5
   * - rx_clk1
     - 159.3 to 277.7, 118.4
     - 137.2 to 242.9, 105.7
   * - rx_clk2
     - 143.6 to 273.7, 130.1
     - 123.6 to 239.8, 116.2
   * - rx_clk3
     - 151.9 to 285.3, 133.4
     - 131.4 to 252.1, 120.7

Worst setup slack in that session went from -40.1 to -8.3 ps and hold
from +5.3 to +5.9 ps.

On run 14's signed-off layout (the third ECO pass's ``6_final.odb``, with
its extracted ``6_final.spef``; the swap changes no wire), the swap of 687
cells read in the project's clock report at the slow corner: core_clk
insertion 368.4 ps and skew 89.8 ps (419.8 and 100.9 before), lane skew
101.3 to 129.8 ps (112.4 to 145.5), lane insertion 244.6 to 260.6 ps and
lane input registers 130.8 to 147.1 ps (150.8 to 170.2); at the fast corner
core_clk read 261.7 ps and 73.1 ps. Sign-off's slack check on that database
(``signoff run signoff/xcdr.toml -D results=<folder> --only slack -j 2``,
562 s) passed 42 of 42 items with setup +8.49 ps and hold +3.43 ps, against
+4.13 and +2.15 ps before the swap. With a netlist written from the swapped
database, a second run (``--only
equiv,crossings,clocks,electrical,gatesim,structure,power,ir -j 3``, 38 min)
passed all eight checks: equivalence with the synthesised netlist and the
RTL (6 of 6), crossings (11 of 11), clocks (34 of 34, clock slew and port
registers), electrical (13 of 13), gate-level simulation (22 of 22),
structure, power (58.0 mW, against 57.2 mW before the swap) and static IR
drop. Layout, routing, DRC and LVS were not run, since no GDS was streamed
from the swapped database.

The swap alone leaves core_clk 18 ps over its insertion limit and 10 ps over
its skew limit on run 11's tree. With run 15's gate copies it met both on
run 15's final layout (below). The ECO stage's first
pass now begins with the swap (``flow/eco.tcl``). The specification keeps SLVT to
timing repair; the swap repairs the clock insertion miss at the ECO stage,
and the SLVT share counts the swapped cells. The lane targets stay missed:
the lanes' latest registers still read 240 to 252 ps where the specification's
tree stays under 170 ps.

Where the lane trees' time goes, with SLVT clock cells (the same session on
run 15's global-routed database, slow corner, parasitics estimated; arrivals
at each pin of the latest and earliest register's clock path):

* rx_clk1's latest register, a flag flop of lane 1 at 242.9 ps: 23.9 ps at
  the port buffer's input (the port's driver model), 55.9 ps at its output,
  79.2 ps at the tree's root buffer 110 um away across the south leg
  (the port buffer drives that wire alone), 113.2 and 138.2 ps after two
  BUFx24 levels of the root's tree, 140.5 ps at the flag gate's clock pin,
  159.9 ps at its output, and three levels below the gate (fanout 2, 5 and
  40) to 238.9 ps.
* rx_clk3's latest register, the ungated write enable of lane 3's buffer at
  238.6 ps: after the port buffer (56.2 ps), two delay buffers that the
  tree builder added to balance this branch against the gated flag branch
  (to 118.8 ps), then four BUFx24 and BUFx16f levels.
* The earliest registers are the input registers at 131.4 ps (lane 3) and
  137.2 ps (lane 1): port buffer, one delay buffer that holds them within
  110 ps of the lane's mean arrival (about 42 ps), and the first-branch
  buffer.

Without the delay buffer the input registers would read about 90 ps. The
specification's 170 ps for the rest of the tree would leave about 110 ps between the
port buffer's output and the flag flops for the 110 um to the register file
channel, the flag gate and a bank of 384 flops; the built tree spends 185 ps
there, 83 ps of it in the three levels below the gate.

Detailed routing
----------------

The flow's detailed routing stage then ran from run 15's
global-routed database (commit ``628ef0c``'s flow, with
``XCDR_CLOCK_GATE_SPAN=140``, 12 threads, 3 h 40 min, peak 22.6 GB). It
stopped at the flow's limit of 30 passes with 7 violations:

.. code-block:: text

   27441 7174 6458 1976 1164 817 490 398 361 332 325 223 156 127 117
   99 99 99 70 30 19 16 16 16 16 16 11 11 7 7      (violations after each pass)

   Viol/Layer          M2     M3     V4
   CutSpcTbl            0      0      1
   EOL                  1      0      0
   Metal Spacing        0      2      0
   eolKeepOut           3      0      0
   Total wire length = 419732 um.
   Total number of vias = 602166.

Run 11's routing, at 8 threads, took 5 h 10 min and also stopped at 30
passes, with 2 violations. ``make utilization`` on the routed database read
7,605 um2 of cells and taps, 55.8% of the L, as at global routing.

The ECO stage, with the clock cells' swap in its first pass, then started
on this database (``make final NUM_CORES=12``). Its first pass read, on the
extracted wires with 679 clock cells swapped to SLVT:

.. code-block:: text

   ECO: 679 clock tree cells swapped to their SLVT twins
   ECO: routed worst setup slack -33.6 ps, hold slack -2.5 ps
   ECO: 6 signal nets in the router's remaining violations
   ECO: 35 clock pins over 60.0 ps, 401 pins over their maximum transition
   ECO: after the clock and port repair, setup slack -24.1 ps, hold slack -10.9 ps
   ECO: 58 cells added or resized, none of a don't-use master
   ECO: 119 nets to route again

Slew repair inserted 34 buffers in 28 nets, hold repair 9 buffers and setup
repair 1 (worst setup +6.4 ps and hold +3.0 ps on the session's estimates).
The router's first attempt stopped on a pin without an access point
(DRT-1231, ``u_lane_merge/g_window[5].stored[93]``), and make started the
second attempt, with the wires around that cell dropped, unaided. That
attempt stopped on another such pin
(``g_lane[0].u_ebuf_write/ram_write_data[42]``, 196 nets dropped around
both cells in all), and the third attempt routed. Its
router went 4,948, 1,457, 1,159, 427, 377, 290, 262, 244, 223, 172 and 124
violations in its first 11 passes (about 1 h 45 min), the later passes
taking about 10 minutes each, as run 14's first pass did. The run was
stopped there, before the pass ended. The pass was then run again from the
routed database, with both cells
given in ``XCDR_ECO_DROP_INSTS`` from the start, as run 14's continuation
did.

The pass, run again (``XCDR_ECO_DROP_INSTS`` naming both cells, ``make
final NUM_CORES=12``), repeated the third attempt's figures exactly up to
its 11th router pass, as a run at a fixed thread count does, and went on:

.. code-block:: text

   4948 1457 1159 427 377 290 262 244 223 172 124 70 60 60 2 2 1 1 1 ...
   (violations after each router pass; 1 from the 17th to the last)

   Viol/Layer          M3
   Metal Spacing        1
   Total wire length = 419908 um.
   Total number of vias = 603576.
   [INFO ANT-0002] Found 0 net violations.
   ECO: repaired worst setup slack 6.4 ps, hold slack -7.6 ps, 17 clock pins over 60 ps, 29 pins over their maximum transition

The router took 2 h 00 min. The pass left one M3 spacing violation, as run
14's second pass did, and on freshly extracted wires setup +6.4 ps, hold
-7.6 ps, 17 clock pins over the 60 ps clock slew limit and 29 pins over
their maximum transition. The second pass then read one net in the
router's report, added 2 clock buffers, and added or resized 44 cells (89
nets to route again). The variable ``XCDR_ECO_DROP_INSTS`` given on make's
command line reaches every pass, so the second pass also dropped the wires
around the two named cells (205 nets in all), which makes its router's
first passes longer than the repair alone needs.

The project's clock report (``make clock-report``) on a copy of the first
pass's database and its extracted parasitics (``5_4_eco.spef`` written at
the end of the pass), while the second pass ran:

.. code-block:: text

     Domain    Sinks Buffered  Earliest (ps)    Latest (ps)  Skew (ps)
     core_clk   6528     6528          271.4          330.9       59.5     (slow corner)
     core_clk   6528     6528          185.1          236.6       51.5     (fast corner)
   FAIL rx_clk0 skew 116.0 ps, limit 80      (slow; 94.3 fast)
   FAIL rx_clk1 skew 113.3 ps, limit 80      (slow; 94.5 fast)
   FAIL rx_clk2 skew 126.5 ps, limit 80      (slow; 99.7 fast)
   FAIL rx_clk3 skew 122.6 ps, limit 80      (slow; 96.7 fast)
   FAIL rx_clk0 input registers: 108, insertion 132.8 to 135.6 ps, limit 90 at the slow corner
   FAIL rx_clk1 input registers: 67, insertion 130.2 to 134.9 ps, limit 90 at the slow corner
   FAIL rx_clk2 input registers: 67, insertion 121.6 to 126.1 ps, limit 90 at the slow corner
   FAIL rx_clk3 input registers: 67, insertion 131.0 to 133.7 ps, limit 90 at the slow corner
   PASS utilization of the L is 55.9%, +1.9 points from the 54% target, tolerance 2 points

Both modes read the same. core_clk meets both of its targets on a routed
layout for the first time: skew 59.5 ps and insertion 330.9 ps at the slow
corner (run 11: 100.6 and 418.4 ps). The lane insertions (243.6 to 253.6
ps) pass; the lanes' skew and their input registers still miss, about 10
ps better than on run 11. These figures are the first pass's; the layout
that sign-off judges is the one after the last pass.

The second pass's router went 2,409, 553, 458, 74, 55, 43, 36, 36, 4, 4,
1, 1 and 0 violations in 13 passes (1 h 06 min), 419,912 um of wire, no
antenna violation. On freshly extracted wires:

.. code-block:: text

   ECO: repaired worst setup slack 6.3 ps, hold slack -1.7 ps, 0 clock pins over 60 ps, 0 pins over their maximum transition

The third pass found nothing for the router, clock slew or data slew to
repair; hold repair added or resized 2 cells (4 nets to route again, with the
206 nets around the two named cells).

The third pass's router went 1,930, 352, 309, 58, 46, 5, 5 and 0
violations (about 40 minutes). On freshly extracted wires it read setup
+6.3 ps and hold +1.9 ps, no clock or data slew miss. The threshold swaps
then read hold -1.83 ps in their own session, on the same database and a
new extraction of it (the cause of the 3.7 ps between the two readings was
not looked for; sign-off's reading after the swaps is the one reported) and swapped three launching
flops of the mapper memory's write data from LVT to RVT (hold +2.49 ps,
setup +6.28 ps), and the flow finished, streamed and extracted the layout.

First sign-off run on run 15
----------------------------

``signoff run --record -j 11`` on that layout was stopped after 15 minutes,
once two checks had failed:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 167 s
           fail gds/cells: 116536 cells differ between the GDS and the database: u_fc8_decode/hold9424 (BUFx2_ASAP7_75t_R) is not at its place in the GDS, ...
   FAIL  slack        41 of 42 items passed, 236 s
           fail setup/func/SS: -0.00179 ns (at least 0), mgmt_out_ready to u_mgmt/out_data[17]$_SDFFE_PP0P_/D; 2 of 20506 endpoints miss, by 0.001865 ns in all

Every other check that had ended passed: placement, grid, size, structure,
design, equiv, electrical, parasitics, corners, crossings, macros, routing,
coverage and bench. Its figures were not recorded.

The GDS lacked every standard cell: the stream step's KLayout technology
file (``objects/.../klayout.lyt``) names the cell LEFs by paths relative to
the DEF's folder, and it had been written for the folder in which run 15
began; in run 15's work folder, one level deeper, those paths missed, and
KLayout made empty cells with only a warning ("Macro not found in LEF
file"). A build that starts in its own folder, as ``make`` from a clean
checkout does, writes the file there. The file was removed so that the
flow wrote it anew.

The setup miss is an input port path. Sign-off times the management inputs
from the register nearest core_clk's mean arrival, chosen in a session with
only the slow corner; its reference register here
(``u_lane_merge/partial_block[0][123]``) is clocked 40 ps after the
capturing one. The flow's sessions, with both corners loaded, choose
another, and read +6.3 ps on the same path. The threshold swaps now also
meet setup within 10 ps by faster variants (commit ``554190b``, see
``flow/eco_swap.tcl``); run again on this database, after a new extraction,
they swapped one buffer on the path from RVT to LVT:

.. code-block:: text

   ECO swap: worst setup slack 6.28 ps, hold slack 2.49 ps
   ECO swap: hold is met; no hold swap
   ECO swap: u_mgmt/place6933 from BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L; u_mgmt/out_data[17]$_SDFFE_PP0P_/D setup 6.28 to 13.15 ps, worst hold 2.49 ps, through the cell 50.11 ps
   ECO swap: 1 cells swapped; worst setup slack 13.15 ps, hold slack 2.49 ps

The flow then finished, streamed and extracted the layout again, with the
technology file written anew (``Macro not found`` no longer in the stream
step's log).

Sign-off on run 15
------------------

``signoff run --record -j 14`` on that layout (``runs/signoff_run15.txt``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 243 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  power        7 of 7 items passed, 687 s
   PASS  clocks       34 of 34 items passed, 746 s
   PASS  routing      6 of 6 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  gatesim      22 of 22 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1154 s
   SIGNOFF PASS xcdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures: setup +5.08 ps, hold +2.49 ps, 57.99 mW, IR drop
1.03% on VDD and 1.00% on VSS, 419,933 um of wire, 7,516.57 um2 of cell
area by sign-off's count.

``make -k measure`` on the same layout (``6_final.odb``, ``6_final.v``,
``6_final.spef``), slow corner (both modes read the same):

.. code-block:: text

   PASS core_clk insertion 330.7 ps, limit 350
   PASS core_clk skew 59.4 ps, limit 80
   PASS rx_clk0 insertion 248.4 ps, limit 350
   FAIL rx_clk0 skew 115.6 ps, limit 80
   PASS rx_clk1 insertion 243.6 ps, limit 350
   FAIL rx_clk1 skew 113.4 ps, limit 80
   PASS rx_clk2 insertion 248.2 ps, limit 350
   FAIL rx_clk2 skew 126.6 ps, limit 80
   PASS rx_clk3 insertion 253.6 ps, limit 350
   FAIL rx_clk3 skew 122.6 ps, limit 80
   FAIL rx_clk0 input registers: 108, insertion 132.8 to 135.6 ps, limit 90 at the slow corner
   FAIL rx_clk1 input registers: 67, insertion 130.3 to 134.9 ps, limit 90 at the slow corner
   FAIL rx_clk2 input registers: 67, insertion 121.6 to 126.1 ps, limit 90 at the slow corner
   FAIL rx_clk3 input registers: 67, insertion 131.0 to 133.7 ps, limit 90 at the slow corner
   PASS SLVT cells (*_ASAP7_75t_SL) are 701 of 50175 cells, 1.4%, limit 35%
   PASS utilization of the L is 55.9%, +1.9 points from the 54% target, tolerance 2 points
   Scan shift: 0 errors in 23995 checks
   X check: 0 errors in 600 core cycles

At the fast corner core_clk reads 51.7 ps and 236.4 ps, the lanes' skew
93.9 to 99.8 ps. The Gray report passes all eight buses: spread 62.7 to
84.9 ps and latest bit 456.9 ps at the slow corner, spread 37.2 to 56.1 ps
at the fast corner.

So core_clk meets both of its targets on a signed-off layout, at the
fourth attempt; the lanes' skew and their input registers stay open. The
power rose by 0.8 mW over run 11's (57.99 against 57.17 mW), with the SLVT
clock cells and the gate copies; which share is whose was not measured.

Hand-off views
--------------

``make handoff`` (commit ``419c115``, 2 threads, 2 min 37 s) wrote the
hand-off views from run 15's final layout: GDS, abstract LEF, netlist,
SPEF, the constraints of both modes and a Liberty view for each corner. The
Liberty views are written by ``flow/handoff_views.tcl``, one corner to an
OpenROAD session, from the final SDC without its 372 ``set_driving_cell``
lines. The views that the flow's stock abstract step had written before,
from the SDC with its driving cells, were compared with them arc by arc
(the largest table value of each arc, new minus old):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow corner (ps)
     - Fast corner (ps)
   * - clock tree paths, 5 clock ports (minimum and maximum)
     - -15.0 to -11.5
     - -6.9 to -5.6
   * - clock to output, 308 arcs
     - -15.0 to -14.3
     - -6.9 to -6.7
   * - setup at inputs, 370 arcs
     - -68.4 to +6.0
     - -22.0 to +3.2
   * - hold at inputs, 365 arcs
     - -9.6 to +64.6
     - -4.6 to +20.6

So the stock views counted each clock port's driving buffer (about 15 ps
at the slow corner) into the clock paths and every clock-to-output arc,
and each data port's driving buffer into its setup and hold arcs. A top
reading them would have seen hold at this block's inputs up to 64.6 ps
better than it is. Given the unfiltered SDC (a copy of the script whose
filter matched nothing), the script stopped on its own check: "372 input
ports still have a driving cell".
