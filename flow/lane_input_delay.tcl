# Delay each lane's input-register branch towards the lane's mean arrival
#
# Sign-off holds every register on a port path within 5% of its clock's
# period (114 ps for the lane clocks) of the mean clock arrival at that
# domain's registers, at every corner. The input registers hang on a first
# branch from the lane's port buffer, while the rest of the lane tree reaches
# the flag banks beside the register files, so run 8's input registers came
# 146 to 155 ps before the mean at the slow corner. Until the lane trees are
# short enough, the branch gets a chain of buffers in front of it, stage by
# stage, until the earliest input register is within target_ps of the mean.
# That costs the input registers' own insertion and some input hold slack
# (about 50 ps in run 8), which hold repair then restores.
#
# Arrivals are the late rising-edge arrivals of the session's worst corner
# (the slow one), with the constraints' derates.

proc late_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
    return {}
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]]
}

# Mean arrival at the lane's registers and the earliest input register
proc lane_input_deviation {lane} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock rx_clk$lane] {
    set found [late_clock_arrival $pin]
    if {[lindex $found 0] ne "rx_clk$lane"} continue
    set sum [expr {$sum + [lindex $found 1]}]
    incr count
  }
  if {!$count} {
    error "Lane input delay: no register is clocked by rx_clk$lane"
  }
  set earliest inf
  foreach cell [get_fanout -from [get_ports "rx${lane}_*"] -endpoints_only -only_cells -flat] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      set found [late_clock_arrival $pin]
      if {[lindex $found 0] ne "rx_clk$lane"} continue
      set earliest [expr {min($earliest, [lindex $found 1])}]
    }
  }
  if {$earliest == inf} {
    error "Lane input delay: lane $lane has no input register on rx_clk$lane"
  }
  set mean [expr {$sum / $count}]
  return [list $mean $earliest [expr {$mean - $earliest}]]
}

proc delay_lane_input_branches {block target_ps max_stages} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "Lane input delay: no BUFx4_ASAP7_75t_L"
  }
  set created {}
  foreach lane {0 1 2 3} {
    lassign [lane_input_deviation $lane] mean earliest deviation
    puts [format "Lane input delay: rx_clk%d mean %.1f ps, earliest input register %.1f ps, %.1f ps apart" \
      $lane $mean $earliest $deviation]
    if {$deviation <= $target_ps} continue

    # The branch buffers that the clock tree stage hung on the lane's root
    set branch_inputs {}
    set x_sum 0
    set y_sum 0
    foreach inst [$block getInsts] {
      if {![string match "rx_clk${lane}_input_buffer_*" [$inst getName]]} continue
      lappend branch_inputs [$inst findITerm A]
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    if {![llength $branch_inputs]} {
      error "Lane input delay: rx_clk$lane has no input branch buffer"
    }
    set x [expr {$x_sum / [llength $branch_inputs]}]
    set y [expr {$y_sum / [llength $branch_inputs]}]

    # Stages that an earlier step added keep their names; new ones follow
    set index 0
    for {set stage 0} {$stage < $max_stages && $deviation > $target_ps} {incr stage} {
      set feed [[lindex $branch_inputs 0] getNet]
      while {[$block findInst rx_clk${lane}_input_delay_$index] ne "NULL" || [$block findNet rx_clk${lane}_input_delay_${index}_net] ne "NULL"} {
        incr index
      }
      set name rx_clk${lane}_input_delay_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      foreach iterm $branch_inputs {
        $iterm disconnect
        $iterm connect $net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend created $inst
      lassign [lane_input_deviation $lane] mean earliest deviation
      puts [format "Lane input delay: rx_clk%d stage %d, earliest input register %.1f ps, %.1f ps from the mean" \
        $lane $stage $earliest $deviation]
    }
    if {$deviation > $target_ps} {
      puts [format "Lane input delay: rx_clk%d still %.1f ps from the mean after %d stages" $lane $deviation $max_stages]
    }
  }
  return $created
}
