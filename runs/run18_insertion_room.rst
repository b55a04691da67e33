Run 18: the insertion room mend, laid out from a clean clone
=============================================================

Run 18 lays out the present RTL: run 17's design with the lane merge's
insertion room mend (an idle insertion never takes the last free window
entry, commit ``5e58958``). The flow, constraints and outline are run 17's.
It is ``make route NUM_CORES=12`` in a clean clone of ``5e58958``, with
``build`` linked to an empty folder on a new machine. Run 17's work folder
did not survive the change of machine, so its detailed routing, which had
reached its 18th pass, was lost.

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - synthesis
     - 3:05
     - 
   * - floorplan, macros, taps, grid
     - 2:59
     - 
   * - placement
     - 13:55
     - 49,886 cells, 7,146 um2, worst slack +26.7 ps
   * - clock trees and repair
     - 7:42
     - 3,009 hold buffers, setup -21.6 ps and hold +9.3 ps after the
       stage's repair
   * - global routing and repair
     - 23:21
     - no overflow (27.88% of resources), setup -2.86 ps (TNS -3.55 ps),
       hold +10.0 ps at the fast corner after 1,249 hold buffers, 54,987
       standard cells, 7,750 um2, 55.6% of the L

On the placed database ``make check-floorplan`` passed every check, ``make
register-clocks`` found a clock at every one of 10,022 clock pins in func
and shift mode, and ``signoff run --early`` passed lock, placement,
constrained, exceptions and sdc (SIGNOFF PARTIAL, as an early run is).
``make utilization`` on the global-routed database read 55.6% of the L,
1.6 points over the 54% target and within its tolerance of 2 points.

Detailed routing
----------------

Detailed routing started at 18:24 on 12 threads. Violations and time of
each router pass, from the router's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min:s)
   * - 0
     - 30,124
     - 25:07
   * - 1
     - 8,952
     - 29:13
   * - 2
     - 8,228
     - 23:34
   * - 3
     - 3,631
     - 19:58
   * - 4
     - 2,447
     - 12:12
   * - 5
     - 2,044
     - 11:47
   * - 6
     - 1,671
     - 10:06
   * - 7
     - 1,386
     - 11:12
   * - 8
     - 1,271
     - 13:21
   * - 9
     - 1,192
     - 17:07
   * - 10
     - 950
     - 20:44
   * - 11
     - 807
     - 21:08
   * - 12
     - 676
     - 19:18
   * - 13
     - 512
     - 19:09
   * - 14
     - 460
     - 13:59
   * - 15
     - 425
     - 15:00
   * - 16
     - 407
     - 19:15
   * - 17
     - 2,155
     - 19:42

From the fifth pass on, the router ran on four to five of its twelve
threads (CPU time 46 minutes in a pass of 11 minutes 47 seconds), because
only a few tiles still held violations. The report written after the fifth
pass (``5_route_drc.rpt-5.rpt``) places 1,900 of its 2,044 violations
between x 139 and 143 um, in the east half of the channel between the
register file columns (x 127.4 to 147.4 um), from y 110 to 165 um. By
type, 961 are end-of-line keep-outs, 493 shorts, 224 end-of-line spacing,
196 metal spacing and 148 cut spacing, and by layer 725 lie on M2, 505 on
M3 and 448 on M4. A count of the global-routed database's cells in
1 um columns over the columns' height (y 97 to 164 um) puts 87 to 98% of
the row area under cells from x 138 to 143 um, with 2,700 to 3,400 cell
pins in each column, the most of the die. Both register file columns face
their 424 pins into the channel, which also holds the read side and the
four write sides.

The 17th pass raised the count from 407 to 2,155, and the passes from the
ninth on took 14 to 21 minutes each. After 5 h 40 min the run was
stopped in its 18th pass, since it was not converging and run 19, with
less of M2 and M3 given to global routing, had fewer violations at its
tenth pass (66) than this run at any pass. No routed database was
written.

Two trials take up the channel: global routing with less of M2 and M3
(run 19) and a wider channel (run 20), in ``run19_channel_trials.rst``.

Not run
-------

Since detailed routing was stopped, the ECO stage, fill, GDS, extraction,
the whole sign-off run in both modes, the project's measurements (``make
measure``) and ``make handoff`` have not run on this layout. ``make
handoff-placed`` ran on its placed database and passed.
