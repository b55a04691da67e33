Run 9: the fixed scan reorder and the clock repairs of the ECO stage
====================================================================

Commit ``99669dd`` was run with ``make final NUM_CORES=8`` from the placement
that runs 7 and 8 also used (its inputs are unchanged since ``7e23d32``; the
placed database's content was kept and only its dates were renewed). The
clock tree stage ran again with the fixed scan reorder and the 280 ps data
slew limit. The ECO stage's scripts changed while the run routed (up to
``a49cd5c``), but the run did not reach that stage. The clock tree change of
``03fdd52`` came after the tree stage had run and is not in this layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree and repair
     - 5,008 hold buffers, 51,380 cells; worst setup slack +0.01 ps and hold
       +8.8 ps with estimated parasitics; the scan reorder's own check passed
       ("every functional input keeps its source")
   * - global routing
     - no overflow (28.4% of resources used), 145 buffers from design repair
       in 88 nets and 973 hold buffers; worst setup slack +1.45 ps
   * - detailed routing
     - one violation left from the 22nd pass on, still one after 46 passes
       when this record was last written (see below)
   * - ECO stage
     - not reached
   * - finish
     - not reached

Equivalence before routing
--------------------------

While global routing ran, ``signoff run --only equiv,rtl`` was pointed at the
clock tree stage's database (``-D results=`` a folder holding that database
as the final one and the synthesised netlist). Both checks found every
register's next state equal to the synthesised netlist and to the RTL: the
146 registers of lane 1's receiver that run 8 had miswired are right. Their
only failure was the pending rows for run 8's misses, which that run still
listed.

Detailed routing
----------------

The violation count fell much as in run 8, but one short stayed:

.. code-block:: text

   pass   0      1      2      3      4      5    6    7    8    9
          28,453 7,624  7,029  2,059  1,269  929  758  667  500  438
   pass  10     11     12     13     14     15   16   17   18   19
          334    261    194    163    118    85   68   68   68   20
   pass  20     21     22 to 45
          7      7      1 in each

The short lies on M2 at (139.17, 150.03) um, 0.08 by 0.02 um, between
``flag_bits[117]`` and ``ram_write_address[5]`` of one write side, between
the register file columns where run 8's last violations also lay. Most late
passes take one to five minutes on one thread, and every eighth sweeps the
whole die (up to 15 minutes). The router ends at its 64th pass unless the
short goes first, so the routed database came too late for the ECO stage
and a sign-off run in this session. The ECO stage reads the router's
remaining violations and routes their nets again, so that short is among
the nets it reroutes.

ECO stage on run 8's routed database
------------------------------------

The ECO stage gained three steps while this run routed, each tried on a copy
of run 8's routed database with ``XCDR_ECO_TRIAL=1``, which stops the stage
after the edits and legalisation and before any wire changes:

* Each lane's input-register branch gets buffers in front of it until the
  earliest input register is within 110 ps of the lane's mean clock arrival
  (``flow/lane_input_delay.tcl``). Sign-off holds port registers within
  114 ps of the mean; on run 8 they were 146 to 155 ps before it in
  sign-off's figures and 156 to 167 ps in this session's late arrivals. Two
  BUFx4 stages a lane brought them to 90.5 to 97.8 ps.
* Clock leaves with a pin over 60 ps at the slow corner are split
  (``flow/clock_leaves.tcl``). On run 8 the slow clock pins sat on 23
  leaves, and on most of them a macro clock pin, hung at the far end of a
  register leaf, loaded the whole leaf (the mapper memories' leaf drove at
  92 ps). Each macro pin now gets a buffer of its own beside the macro, and
  the far half of a slow leaf's registers a copy of the leaf buffer from the
  same parent: 32 buffers on run 8. With placement estimates the clock pins
  over 60 ps went from 104 to none.
* Design repair runs where pins exceed the maximum transition (80 nets, 98
  buffers on run 8, whose constraints had no limit yet).

With all three, the trial inserted 325 hold buffers (113 without the input
delay, since the lane inputs had about 50 ps of hold slack) and ended at
+1.0 ps setup and +10.0 ps hold with the parasitics it had. Those figures are
rough: a net whose pins changed keeps its extracted values until it is
routed again. The stage also stopped with an error where it meant to end
early ("return" at the top level of the script); it now exits.

A trial script was changed while a trial was reading it, and that trial
stopped with "incomplete command at end of file": OpenROAD reads its script
as it runs, so no stage script may be edited while a run uses it.

Clock tree stage trial
----------------------

The same two clock steps, moved ahead of the tree stage's repair, were tried
on the placement that runs 7 to 9 share (``flow/cts_post.tcl`` since
``03fdd52``; slow corner, parasitics estimated from placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9's tree stage
     - Trial
   * - hold buffers
     - 5,008
     - 3,389
   * - lane skew
     - 188.8 to 203.7 ps
     - 117.0 to 134.8 ps
   * - lane insertion
     - 286.1 to 304.4 ps
     - 273.7 to 286.7 ps
   * - lane input registers
     - 92.4 to 114.0 ps
     - 143.6 to 164.5 ps
   * - core_clk skew and insertion
     - 97.8 ps, 427.3 ps
     - 90.0 ps, 419.5 ps
   * - worst slack, setup and hold
     - +0.01 ps, +8.8 ps
     - +0.01 ps, +4.6 ps

The hold buffers fall because paths from the early input registers into the
rest of the lane no longer need to cover the whole gap. The input registers'
insertion then misses the plan's 90 ps by more, which the sign-off check on
port registers asks for as long as the rest of each lane tree reaches the
flag banks beside the register files.

The core_clk tree's earliest register lies 329.5 ps from the pin: the port
buffer (39 ps), the root (37 ps), a balancing buffer (27 ps), two levels to a
leaf (59 ps), the clock gate (32 ps) and three levels below it (86 ps) are
about nine stages of 30 ps at the slow corner, so 350 ps of insertion with
80 ps of skew needs fewer levels below the clock gates, not a better
balance.
