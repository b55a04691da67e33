# xcdr scan shift mode

set lanes {0 1 2 3}

# core_clk and rx_clk0 to rx_clk3 at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
}

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold the scan flops' SE pins rather than scan_en. OpenSTA passes no rising
# edge through a clock gate that a constant holds open (SE or ENA at 1), so
# with scan_en at 1 the gated registers would have no clock in this mode.
# Timing scan_en as a tester input instead would make its paths into the lane
# domains crossings, which the 940 ps crossing bound cannot hold after the
# 4.0 ns tester delay.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
# The clock gates' SE pins are held at 0, which leaves each gate to its
# enable. The clock then takes the same arc through the gate, and the enables
# are timed as in functional mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
# The reset pins bypass their synchronizers while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so their delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] xcdr_scan_chains.tcl]

# Find each clock's mean register arrival once
set outside [dict create]
foreach clock [concat core_clk [lmap lane $lanes {string cat rx_clk $lane}]] {
  dict set outside $clock [at_mean_arrival $clock]
}

# core_clk: mapper and management ports at the tester budget
set core_inputs [get_ports {map_ready mgmt_in_data[*] mgmt_in_valid mgmt_out_ready}]
set core_outputs [get_ports {map_blk[*] map_valid mgmt_in_ready mgmt_out_data[*] mgmt_out_valid}]
set_input_delay {*}[dict get $outside core_clk] -max 4000 $core_inputs
set_input_delay {*}[dict get $outside core_clk] -min 0 $core_inputs
set_output_delay {*}[dict get $outside core_clk] -max 4000 $core_outputs
set_output_delay {*}[dict get $outside core_clk] -min 0 $core_outputs

# rx_clk0 to rx_clk3: lane inputs at the tester budget
foreach lane $lanes {
  set lane_inputs [get_ports "rx${lane}_*"]
  set_input_delay {*}[dict get $outside rx_clk$lane] -max 4000 $lane_inputs
  set_input_delay {*}[dict get $outside rx_clk$lane] -min 0 $lane_inputs
}

# scan_en at the tester budget
# Every pin that it drives is held above, so it starts no timed path.
set_input_delay {*}[dict get $outside core_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[dict get $outside core_clk] -min 0 [get_ports scan_en]

# Scan chains, each on its own domain's clock
set chain 0
foreach clock $scan_chain_clocks {
  set_input_delay {*}[dict get $outside $clock] -max 4000 [get_ports "scan_in[$chain]"]
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}[dict get $outside $clock] -max 4000 [get_ports "scan_out[$chain]"]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_out[$chain]"]
  incr chain
}

# Gray pointer buses
# Hold every Gray pointer bit under 250 ps from its register to the first
# synchronizer stage, so that the bits of one pointer can never arrive further
# apart than the specified spread.
set_max_delay -ignore_clock_latency 250 -from [get_cells *u_ebuf_write/write_gray*] -to [get_cells *u_write_gray_sync/first_stage*]
# Hold every Gray read pointer bit under 250 ps on its way back to the lanes,
# for the same spread limit.
set_max_delay -ignore_clock_latency 250 -from [get_cells *u_ebuf_read/read_gray*] -to [get_cells *u_read_sync/first_stage*]

# Crossings between core_clk and each lane clock
foreach lane $lanes {
  # Lane to core carries Gray write pointers, status levels and clock-present
  # toggles into synchronizers, and flags, macro words and counter snapshots that
  # a synchronized pointer or acknowledge qualifies. The clocks are asynchronous,
  # so only the data path is bounded, by the Gray pointer limit.
  set_max_delay -ignore_clock_latency 940 -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Hold has no meaning between asynchronous clocks.
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Core to lane carries Gray read pointers, flush and reset flags into
  # synchronizers, and configuration held stable under a request and
  # acknowledge handshake. Bounded like the lane to core direction.
  set_max_delay -ignore_clock_latency 940 -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # Hold has no meaning between asynchronous clocks.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Reset inputs
foreach reset [get_ports {core_rst_n rx_rst_n*}] {
  # A reset pin drives its domain's resets directly through the test bypass, and
  # the tester holds it while the chains shift. Bounded by the crossing limit.
  set_max_delay -ignore_clock_latency 940 -from $reset
  # An asynchronous pin has no hold relation to any clock.
  set_false_path -hold -from $reset
}
