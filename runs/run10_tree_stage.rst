Run 10: clock steps ahead of hold repair, to global routing
============================================================

Commit ``a49cd5c`` was run from the same placement as runs 7 to 9 (placed
database copied into a work folder of its own, its content unchanged) through
the clock tree stage and global routing, at 8 threads, while run 9's detailed
router was still running on two threads. The clock tree stage now delays each
lane's input branch to within 110 ps of the lane's mean arrival and splits slow
clock leaves before hold repair (``03fdd52``). Detailed routing was not
started: it takes over three hours, more than the session had left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - hold buffers, tree stage
     - 5,008
     - 3,389
   * - cells after the tree stage
     - 51,380
     - 49,778
   * - worst slack after the tree stage, setup and hold
     - +0.01 ps, +8.8 ps
     - +0.01 ps, +4.6 ps
   * - global routing: design repair, hold buffers
     - 145 buffers in 88 nets, 973
     - 122 buffers in 76 nets, 359
   * - global routing: overflow, resources used
     - none, 28.4%
     - none, 28.0%
   * - worst setup slack at global routing
     - +1.45 ps
     - +2.67 ps (hold +10.0 ps at the fast corner, the repair margin)
   * - cells after global routing
     - 52,497
     - 50,259
   * - utilization of the L after global routing (``make utilization``)
     - 56.5% (cells and taps 7,749 um2)
     - 55.8% (cells and taps 7,587 um2)

The clock tree of run 10, from ``make``'s clock report script at the slow
corner in func mode with parasitics estimated from placement, on the tree
stage's database (the same figures as the trial in run 9's record):

.. list-table::
   :header-rows: 1

   * - Domain
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - core_clk
     - 329.5
     - 419.5
     - 90.0
   * - rx_clk0
     - 160.5
     - 277.6
     - 117.0
   * - rx_clk1
     - 159.3
     - 277.7
     - 118.4
   * - rx_clk2
     - 143.6
     - 273.7
     - 130.1
   * - rx_clk3
     - 151.9
     - 286.7
     - 134.8

The lane input registers sit at 143.6 to 164.5 ps, against the plan's 90 ps,
so that sign-off's port-register check can pass. Skew still misses 80 ps in
every domain, and core_clk insertion misses 350 ps. Detailed routing, the
ECO stage and finish come next; ``make final`` from this commit rebuilds the
stages before them in the same way.
