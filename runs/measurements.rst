Project measurements
====================

These scripts measure the targets that ``signoff`` does not. Each runs from a
make target (``make measure`` runs all of them), reads one corner and mode in
each openroad session, and fails on a miss or on an input it cannot read.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it measures
   * - ``register-clocks``
     - ``scripts/register_clocks.tcl``
     - every register and macro clock pin reached by both edges of a clock,
       in each mode at the slow corner (OpenSTA passes no rising edge
       through a clock gate that a constant holds open)
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - latest and earliest rising clock arrival at every register and macro
       clock pin of each domain, in the late analysis, against 80 ps of skew
       and 350 ps of insertion, and each lane's input registers against
       90 ps at the slow corner, for both corners and both modes
   * - ``gray-report``
     - ``scripts/gray_report.tcl``
     - for each of the eight Gray buses and each corner, the arrival at the
       first synchronizer stage from the launching edge at the clock source,
       its spread over the bus against 250 ps and its latest bit against
       940 ps; writes the report table
   * - ``slvt-share``
     - ``scripts/slvt_share.tcl``
     - SLVT cells among all cells except macros, taps, fill and decap,
       against 35%
   * - ``utilization``
     - ``scripts/utilization.tcl``
     - cells, taps and macros over the area of the L-shaped die, against
       54% within 2 points
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - traces each chain from ``scan_in`` to ``scan_out`` in the netlist and
       shifts a pattern through all 16 in Verilator with the kit's cell
       models, counting the inversions on the way
   * - ``xcheck``
     - ``scripts/xcheck.py``
     - four-state simulation in Icarus Verilog of the synthesized netlist for
       600 core cycles after every reset is released at its minimum length,
       failing on any unknown output

``set_max_transition`` is not applied to clock paths in either mode's
constraints, so no clock slew script is needed. Icarus Verilog 13 cannot
elaborate the RTL's genvar-indexed clock-gate outputs in
``xcdr_map_buffer``, so the four-state check runs on the synthesized netlist.

Each script was seen failing on a damaged input:

.. list-table::
   :header-rows: 1

   * - Script
     - Damaged input
     - Result
   * - register clocks
     - the shift-mode constraints of commit ``2abf2cd``, which held
       ``scan_en`` at 1, on the synthesized netlist
     - ``FAIL 6042 of 9965 clock pins have no clock in shift mode``
   * - clock report
     - a placed database without a tree
     - ``FAIL core_clk has a clock tree (0 of 6528 sinks behind a buffer or
       inverter)``
   * - Gray report
     - a first-stage data pin disconnected
     - ``FAIL ... first_stage[5] is fed by one pointer register (0)``
   * - SLVT share
     - 40% of cells swapped to SLVT
     - ``FAIL ... 18252 of 45630 cells, 40.0%, limit 35%``
   * - utilization
     - a placed database with a square die
     - ``FAIL the die is an L of six corners (4 found)``
   * - scan shift
     - two scan inputs swapped inside chain 3; one flop's scan enable tied
       to 0
     - ``FAIL 100 scan flops are on no chain``; ``Scan shift: 534 errors in
       23995 checks``
   * - four-state check
     - the core reset synchronizer's input tied inactive
     - ``X check: 600 errors in 600 core cycles``

Results on run 25's final layout after two ECO passes and the threshold
swaps (``make measure``, the last step of ``make signoff`` in a clean
clone routed at commit ``612749e`` and finished at commit ``a1bb052``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - register clocks
     - passes: a clock at all 10,022 clock pins in func and shift mode
   * - clock report
     - fails at the slow corner: core_clk skew 96.6 ps and insertion
       405.8 ps; lane skew 117.2 to 159.1 ps (insertion 248.4 to 294.1 ps
       passes), lane input registers 124.8 to 138.6 ps. At the fast corner
       core_clk passes (77.1 ps, 287.1 ps) and lane skew is 95.9 to
       137.8 ps
   * - Gray report
     - passes: spread at most 99.9 ps, latest bit 489.8 ps
   * - SLVT share
     - passes: 813 of 52,937 cells (1.5%)
   * - utilization
     - fails: 56.3% (cells and taps 7,895 um2, macros 3,933 um2, on an L of
       21,014 um2), 2.3 points over 54%
   * - scan shift
     - passes: 16 chains, 24,056 checks
   * - four-state check
     - passes on the synthesized netlist: no unknown control output in 600
       core cycles

Results on run 24's final layout after two ECO passes and the threshold
swaps (``make measure``, the last step of ``make signoff`` from a clean
clone of commit ``f73dd3d``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - register clocks
     - passes: a clock at all 10,022 clock pins in func and shift mode
   * - clock report
     - fails at the slow corner: core_clk skew 96.6 ps and insertion
       405.9 ps; lane skew 117.2 to 159.3 ps (insertion 248.4 to 294.3 ps
       passes), lane input registers 124.8 to 138.6 ps. At the fast corner
       core_clk passes (77.1 ps, 287.2 ps) and lane skew is 95.9 to
       138.0 ps
   * - Gray report
     - passes: spread at most 99.9 ps, latest bit 489.7 ps
   * - SLVT share
     - passes: 813 of 52,928 cells (1.5%)
   * - utilization
     - fails: 56.3% (cells and taps 7,894 um2, macros 3,933 um2, on an L of
       21,014 um2), 2.3 points over 54%
   * - scan shift
     - passes: 16 chains, 24,056 checks
   * - four-state check
     - passes on the synthesized netlist: no unknown control output in 600
       core cycles

Results on run 15's final layout after the whole ECO stage, three passes and
the threshold swaps (``make -k measure`` with ``MEASURE_SPEF`` set to the
finish stage's extracted parasitics, flow commit ``554190b``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report
     - fails for the lanes at the slow corner: lane skew 113.4 to 126.6 ps
       (insertion 243.6 to 253.6 ps passes), lane input registers 121.6 to
       135.6 ps; core_clk passes (skew 59.4 ps, insertion 330.7 ps); at the
       fast corner core_clk passes (51.7 ps, 236.4 ps) and lane skew is 93.9
       to 99.8 ps. See ``clock_skew`` and ``lane_input_insertion`` in
       ``signoff/pending``
   * - Gray report
     - passes: spread 62.7 to 84.9 ps and latest bit 456.9 ps at the slow
       corner, spread 37.2 to 56.1 ps at the fast corner
   * - SLVT share
     - passes: 701 of 50,175 cells (1.4%), the clock tree cells
   * - utilization
     - passes: 55.9% (cells and taps 7,622 um2, macros 3,933 um2, on an L of
       20,659 um2), 1.9 points over 54% within the 2-point tolerance
   * - scan shift
     - passes: 16 chains, 0 errors in 23,995 checks
   * - four-state check
     - passes on the synthesized netlist: no unknown control output in 600
       core cycles, ``map_valid`` rises in cycle 10

Results on run 11's final layout after the whole ECO stage, both passes and
the threshold swaps (``make -k measure`` with ``MEASURE_SPEF`` set to the
finish stage's extracted parasitics, flow commit ``cdbab35``; every figure
equals that of the same layout before the swaps, at ``5fd5301``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report
     - fails at the slow corner: core_clk skew 100.6 ps and insertion 418.4
       ps, lane skew 112.2 to 145.7 ps (insertion 278.5 to 296.4 ps passes),
       lane input registers 150.7 to 170.1 ps; at the fast corner core_clk
       passes (74.3 ps, 273.6 ps) and lane skew is 86.9 to 108.2 ps. See
       ``clock_skew``, ``clock_insertion`` and ``lane_input_insertion`` in
       ``signoff/pending``
   * - Gray report
     - passes: spread 68.9 to 92.9 ps and latest bit 534.6 ps at the slow
       corner, spread 37.2 to 54.9 ps at the fast corner
   * - SLVT share
     - passes: 13 of 50,613 cells
   * - utilization
     - passes: 55.9% (cells and taps 7,626 um2, macros 3,933 um2, on an L of
       20,659 um2), 1.9 points over 54% within the 2-point tolerance
   * - scan shift
     - passes: 16 chains of 397 to 815 flops, 0 errors in 23,995 checks
   * - four-state check
     - passes on the synthesized netlist: no unknown control output in 600
       core cycles, ``map_valid`` rises in cycle 10
