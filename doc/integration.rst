Zapateado-XCDR integration notes
================================

``xcdr`` is placed on the chip top as a hard block, one for each of the
sixteen client ports, beside the quad SerDes whose PCS macro feeds its four
lanes. These notes give what the top must provide around the block: the room
for its outline, its clocks and modes, its resets and the timing at its ports.
The ports themselves are described in the interface document, and the design
behind them in the specification.

Outline and placement
---------------------

The block is an L. Its bounding box and notch are derived in the
specification (Floorplan), and its corners, in um from the lower left corner
of the bounding box, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - x
     - y
   * - south-east of the notch
     - 95.04
     - 0
   * - south-east
     - 173.34
     - 0
   * - north-east
     - 173.34
     - 173.34
   * - north-west
     - 0
     - 173.34
   * - west end of the notch
     - 0
     - 95.04
   * - inner corner
     - 95.04
     - 95.04

The south-west notch, 95.04 x 95.04 um, lies outside the block. The top must
place the SerDes PCS macro in it, against the two notch edges, because the
lane pins lie on those edges: lanes 0 and 1 on the notch's vertical edge and
lanes 2 and 3 on its horizontal edge, with each lane's pins next to each other
and lane 0 and lane 2 nearest the inner corner. The mapper pins leave on the
east edge north of the mapper buffer memories, and the management, core
clock, core reset and scan pins on the north edge. Route the SerDes lanes
straight across the notch edges, since the lane input budgets below assume
that the PCS is adjacent.

The block uses M1 to M7 and has its own power grid, with its supply pins on
M7, so the top can route across it only on higher layers.

Clocks and modes
----------------

The top provides five clocks, all asynchronous to each other:

.. list-table::
   :header-rows: 1

   * - Pin
     - Source at the top
   * - ``core_clk``
     - the chip PLL, 1.0625 GHz
   * - ``rx_clk0``
     - the PCS's lane 0 recovered clock, at the rate of the client
   * - ``rx_clk1`` to ``rx_clk3``
     - the PCS's recovered clocks of lanes 1 to 3, used at 128GFC

Their periods and uncertainties in each mode are given in the specification
(Clocks, modes and resets). The block has two modes, and its constraints come
for each:

* Functional (``func``): ``scan_en`` and ``test_mode`` must be held low.
* Scan shift (``shift``): every clock runs at 10 ns from the tester,
  ``scan_en`` and ``test_mode`` are high, and the 16 chains shift from
  ``scan_in`` to ``scan_out``. Each chain stays on one clock, as listed in
  the specification (Scan), so the top must drive every chain's clock while
  it shifts.

Each clock pin is loaded by one buffer at the pin, and the block's own trees
start there. Skew between the top's trees and the block's registers counts
against the port budgets below.

Resets
------

The top drives five active-low resets, ``core_rst_n`` and ``rx_rst_n0`` to
``rx_rst_n3``, one for each clock. Each may be asserted asynchronously and
must stay low for at least 40 ns (specification, Minimum reset lengths). You
can drive all five from one system reset. The block releases each reset
synchronously in its own domain, so the top needs no synchronizer. In shift
mode ``test_mode`` passes the reset pins straight to the registers, and the
tester holds them.

Port budgets
------------

The functional budgets below are the specification's, as the sign-off
constraints apply them. The mapper and management budgets count from the ``core_clk`` arrival at one
register of the block, the one whose arrival lies nearest the mean arrival of
all ``core_clk`` registers at that corner. The lane budgets count from each
lane's clock at its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Counted from
   * - ``rxN_blk``, ``rxN_valid``, ``rx0_w40``, ``rx0_w40_valid``
     - ``rx_clkN``
     - 100 ps and 1,000 ps
     -
     - ``rx_clkN`` at its pin
   * - ``map_ready``
     - ``core_clk``
     - 0 and 420 ps
     -
     - the reference register
   * - ``map_blk``, ``map_valid``
     - ``core_clk``
     -
     - 0 and 470 ps
     - the reference register
   * - ``mgmt_in_data``, ``mgmt_in_valid``, ``mgmt_out_ready``
     - ``core_clk``
     - 0 and 520 ps
     -
     - the reference register
   * - ``mgmt_in_ready``, ``mgmt_out_data``, ``mgmt_out_valid``
     - ``core_clk``
     -
     - 0 and 520 ps
     - the reference register

An input budget means that the top delivers the input within that time after
the clock edge reaches the reference register. An output budget is the time
that the top needs after the port, before the next edge reaches the reference
register. So the top must place its ``core_clk`` registers for the mapper and
the management fabric with their clock arrival matched to the block's
reference register, or take the difference from these budgets. The reset pins
have no budget and are bounded only inside the block.

In shift mode every data and scan port has 4,000 ps each way on its own clock
(the chain's clock for ``scan_in`` and ``scan_out``), also counted from the
reference register of that clock.

The reference register and its early and late arrival at each corner are
written at the top of each hand-off SDC. In that SDC the arrival is already
added to each input delay and taken from each output delay, so that every
delay counts from the clock edge at the block's pin. For example, with a late
arrival of 300 ps the 420 ps budget of ``map_ready`` is written as an input
delay of 720 ps. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded
with 4 fF in both modes.

Hand-off set
------------

``make handoff`` writes the hand-off set from the final layout into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout
   * - ``xcdr.lef``
     - abstract
   * - ``xcdr_slow.lib``, ``xcdr_fast.lib``
     - timing views of the slow and fast corners
   * - ``6_final.v``
     - netlist
   * - ``6_final.spef``
     - extracted parasitics
   * - ``xcdr_func_slow.sdc``, ``xcdr_func_fast.sdc``,
       ``xcdr_shift_slow.sdc``, ``xcdr_shift_fast.sdc``
     - constraints of each mode and corner
   * - ``xcdr_pin_order.txt``
     - pin order

The hand-off SDCs are generated from the sign-off constraints
(``flow/handoff_sdc.tcl``) and read in any SDC timer on their own, with the
netlist. They keep the sign-off constraints' comments, so each exception
carries its reason. ``make handoff`` reads each one again in plain OpenSTA
with the netlist and parasitics, and stops unless every port's setup and hold
slacks, and the design's worst and total negative slack, equal those of the
sign-off constraints within 0.01 ps.

The pin order is written from the final database (``flow/handoff_pins.tcl``).
It lists every port with its edge, its order along that edge, its layer and
the centre of its pin in um, in five groups: lanes 0 and 1, lanes 2 and 3,
the mapper, management, and the core clock, core reset and test pins. Each
lane's clock and reset are in its lane's group. Edges are named by the way
that they face, and the two notch edges, which face the PCS macro, are
``notch west`` and ``notch south``. Order counts from 1 towards larger x on
the north- and south-facing edges and towards larger y on the east- and
west-facing ones.

``make handoff-placed`` writes the same constraints and pin order from the
placed database into ``build/handoff_placed``, with parasitics estimated from
placement, so that you can look at them before the final layout exists.
