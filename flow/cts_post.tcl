# Clock tree finish and repair

set block [ord::get_db_block]

# Find the nets below a clock net through the tree's buffers and inverters,
# stopping at clock gates, whose branches are not the register tree
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $nets
}

# Hang each macro clock pin on the nearest leaf net that clocks registers
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach net [tree_nets $root] {
    set driver ""
    set clocks_registers 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] eq "OUTPUT"} {
        set driver $load
      } elseif {[[$load getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$load getInst] getMaster] getName]]} {
        set clocks_registers 1
      }
    }
    if {!$clocks_registers || $driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Hang each lane's input registers on a first branch from the port buffer.
# They lie along the lane's pins, so cut them into runs of at most 20 by their
# place along the edge, each run with a buffer of its own.
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set run_length 20
dict for {lane pins} $::input_register_pins {
  set root_net [$block findNet rx_clk${lane}_root]
  set placed {}
  dict for {name iterm} $pins {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list [expr {$x + $y}] $x $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set runs [expr {int(ceil([llength $placed] / double($run_length)))}]
  for {set run 0} {$run < $runs} {incr run} {
    set members [lrange $placed [expr {$run * [llength $placed] / $runs}] [expr {($run + 1) * [llength $placed] / $runs - 1}]]
    set x_sum 0
    set y_sum 0
    foreach member $members {
      incr x_sum [lindex $member 1]
      incr y_sum [lindex $member 2]
    }
    set branch_net [odb::dbNet_create $block rx_clk${lane}_input_branch_$run]
    $branch_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $branch_master rx_clk${lane}_input_buffer_$run]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $branch_net
    $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      [lindex $member 3] connect $branch_net
    }
  }
  puts "Clock tree: [dict size $pins] rx_clk$lane input registers on $runs first-branch buffers"
}
detailed_placement

# Order the scan chains along the clock leaves
source [file join $::env(XCDR_FLOW) scan_reorder.tcl]

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(XCDR_FLOW_SDC)

# Limit data slew for the repairs from here on. The constraints leave it to
# Liberty, and run 8 ended with 259 pins over the 320 ps that sign-off holds,
# so repair works to 280 ps, below it by the step from estimated to routed
# parasitics. The stage's written SDC carries the limit into routing.
set_max_transition 280 [current_design]
estimate_parasitics -placement

# Bring each lane's input registers to within 110 ps of the lane's mean
# arrival, which sign-off's port-register check needs, and give slow clock
# leaves a second buffer, before hold repair sees the clock. The ECO stage
# does the same on the routed database; here it also spares the hold buffers
# that the early input registers cost. In a trial of the tree stage on the
# placement that runs 7 to 9 share, it inserted 3,389 hold buffers with these
# steps and 5,008 without, and lane skew fell from 189-204 ps to 117-135 ps
# (slow corner, parasitics estimated from placement).
source [file join $::env(XCDR_FLOW) lane_input_delay.tcl]
source [file join $::env(XCDR_FLOW) clock_leaves.tcl]
set lane_delays [delay_lane_input_branches $block 110.0 6]
set leaf_splits [split_slow_clock_leaves $block 60.0]
puts "Clock tree: [llength $lane_delays] buffers in front of the lanes' input branches, [llength $leaf_splits] leaf buffers added"
detailed_placement
estimate_parasitics -placement

# Repair with SLVT allowed, then hold its share under the cap
source [file join $::env(XCDR_FLOW) dont_use.tcl]
allow_slvt_cells
repair_timing_helper
source [file join $::env(XCDR_FLOW) slvt_cap.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
