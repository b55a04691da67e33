# Routed database: last timing misses met by another threshold voltage
#
# The ASAP7 cells of one function and size have the same outline and pins at
# every threshold voltage (SLVT, LVT, RVT); only the implant layers differ. A
# cell on a path that is swapped for a variant therefore changes no wire, and
# the router need not run again. This stage runs after the ECO passes, on the
# parasitics that the last of them extracted from the routed database.
#
# Hold: for each endpoint that misses hold, worst first, it swaps cells of
# the path's data part (the launching register included, the capturing cell
# not) one step slower (SLVT to LVT, LVT to RVT), and keeps a swap only where
# the endpoint's hold slack rises, the worst hold slack does not fall, setup
# through the cell keeps 10 ps and the worst setup slack stays above the
# lower of its first value and 2 ps. Where no data cell mends an endpoint,
# the buffer that drives the launching register's clock pin is tried the
# same way: a slower clock leaf launches later. On run 22 the mapper
# buffer's write entry registers were already RVT, and five write data
# inputs of its memory kept -1.6 ps at the fast corner (the memory's
# 50 ps hold time, its clock about 40 ps after theirs).
#
# Setup: then, for each endpoint under 10 ps of setup slack, worst first, it
# swaps cells of the data part one step faster (RVT to LVT, LVT to SLVT), and
# keeps a swap only where the endpoint's setup slack rises, the worst setup
# slack does not fall, hold through the cell keeps 10 ps and the worst hold
# slack stays above the lower of its value before the setup swaps and 2 ps.
# The 10 ps cover the budgets of the input ports: sign-off times them from
# the register nearest core_clk's mean arrival, chosen in a session with one
# corner, and this session, with both corners loaded, chooses another. On
# run 15 this session read +6.3 ps from mgmt_out_ready to
# u_mgmt/out_data[17] and sign-off -1.8 ps, its reference register 40 ps
# later than the capturing one.
#
# Endpoints that no swap mends stay as they are, and the stage says so.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set db_file $::env(RESULTS_DIR)/5_route.odb
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
  error "ECO swap: no extracted parasitics of the routed database ($spef)"
}
if {[file mtime $spef] < [file mtime $db_file]} {
  error "ECO swap: $spef is older than $db_file, so it was not extracted from it"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set hold_target 2.0
set cell_setup_floor 10.0
proc worst_ps {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
set setup_target 10.0
set cell_hold_floor 10.0
set setup_first [worst_ps max]
set hold_first [worst_ps min]
set setup_floor [expr {min($setup_first, 2.0)}]
puts [format "ECO swap: worst setup slack %.2f ps, hold slack %.2f ps" $setup_first $hold_first]

# The slower variant of a master, or "" where there is none
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return "[string range $name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

# The faster variant of a master, or "" where there is none
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return "[string range $name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

# A swap may not bring in a master that the don't-use list names unless the
# list names the old master too (scan flops and clock gates stay in their
# family at every threshold)
proc swap_allowed {old new} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $new] && ![string match $pattern $old]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $new] ne "NULL" && [llength [get_lib_cells -quiet */$new]]}]
}

proc endpoint_hold_ps {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "ECO swap: no hold path to [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

proc endpoint_setup_ps {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "ECO swap: no setup path to [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# Worst setup (slack_max) or hold (slack_min) slack through any output pin of
# an instance
proc cell_slack_ps {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
proc cell_setup_ps {inst} {
  return [cell_slack_ps $inst slack_max]
}

# The buffer or inverter that drives a path's launching clock pin, or ""
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc launch_clock_cell {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction==input"] {
    if {![dict exists $::register_clock_pins [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        return [get_full_name $cell]
      }
    }
  }
  return ""
}

# The cells of a path's data part: from the startpoint on, without ports
# and without the capturing cell
proc data_cells {path_end} {
  set endpoint [get_property $path_end endpoint]
  set start_name [get_full_name [get_property $path_end startpoint]]
  set end_inst [expr {[get_property $endpoint is_port] ? "" : [get_full_name [get_cells -of_objects $endpoint]]}]
  set cells {}
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start_name} {
      set started 1
    }
    if {!$started || [get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell eq $end_inst || [lsearch -exact $cells $cell] >= 0} continue
    lappend cells $cell
  }
  if {!$started} {
    error "ECO swap: the path to [get_full_name $endpoint] does not pass its startpoint $start_name"
  }
  return $cells
}

set swaps {}
set unmended {}
set tried [dict create]
set report [open $::env(REPORTS_DIR)/5_4_eco_swaps.txt w]
puts $report "# Cells swapped for another threshold voltage by the ECO stage: cell, old master, new master, endpoint, its hold (slower variant) or setup (faster variant) slack before and after (ps)"
if {$hold_first >= 0} {
  puts "ECO swap: hold is met; no hold swap"
}
while {$hold_first < 0 && [llength $swaps] < 200} {
  set hold_now [worst_ps min]
  if {$hold_now >= $hold_target} break
  # The worst endpoint that no earlier round gave up on
  set path_end ""
  foreach candidate [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $hold_target] {
    if {[lsearch -exact $unmended [get_full_name [get_property $candidate endpoint]]] < 0} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} break
  set endpoint [get_property $path_end endpoint]
  set endpoint_name [get_full_name $endpoint]
  set slack_before [get_property $path_end slack]
  set cells [data_cells $path_end]
  set clock_cell [launch_clock_cell $path_end]
  if {$clock_cell ne ""} {
    lappend cells $clock_cell
  }
  set mended 0
  foreach cell $cells {
    if {[dict exists $tried $cell]} continue
    set old [get_property [get_cells $cell] ref_name]
    set new [slower_master $old]
    if {$new eq "" || ![swap_allowed $old $new]} continue
    replace_cell [get_cells $cell] $new
    set slack_after [endpoint_hold_ps $endpoint]
    set hold_after [worst_ps min]
    set setup_after [worst_ps max]
    set cell_setup [cell_setup_ps [get_cells $cell]]
    if {$slack_after > $slack_before && $hold_after >= $hold_now && $setup_after >= $setup_floor && $cell_setup >= $cell_setup_floor} {
      lappend swaps $cell
      puts $report [format "%s %s %s %s %.2f %.2f" $cell $old $new $endpoint_name $slack_before $slack_after]
      puts [format "ECO swap: %s from %s to %s; %s hold %.2f to %.2f ps, worst setup %.2f ps, through the cell %.2f ps" \
        $cell $old $new $endpoint_name $slack_before $slack_after $setup_after $cell_setup]
      set mended 1
      break
    }
    replace_cell [get_cells $cell] $old
    dict set tried $cell 1
  }
  if {!$mended} {
    lappend unmended $endpoint_name
    puts [format "ECO swap: no swap mends %s (hold %.2f ps)" $endpoint_name $slack_before]
  }
}

# Setup: endpoints under the target, worst first
set hold_floor [expr {min([worst_ps min], 2.0)}]
set setup_swaps 0
set unmended {}
set tried [dict create]
while {$setup_swaps < 200} {
  set setup_now [worst_ps max]
  if {$setup_now >= $setup_target} break
  set path_end ""
  foreach candidate [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $setup_target] {
    if {[lsearch -exact $unmended [get_full_name [get_property $candidate endpoint]]] < 0} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} break
  set endpoint [get_property $path_end endpoint]
  set endpoint_name [get_full_name $endpoint]
  set slack_before [get_property $path_end slack]
  set mended 0
  foreach cell [data_cells $path_end] {
    if {[dict exists $tried $cell]} continue
    set old [get_property [get_cells $cell] ref_name]
    set new [faster_master $old]
    if {$new eq "" || ![swap_allowed $old $new]} continue
    replace_cell [get_cells $cell] $new
    set slack_after [endpoint_setup_ps $endpoint]
    set setup_after [worst_ps max]
    set hold_after [worst_ps min]
    set cell_hold [cell_slack_ps [get_cells $cell] slack_min]
    if {$slack_after > $slack_before && $setup_after >= $setup_now && $hold_after >= $hold_floor && $cell_hold >= $cell_hold_floor} {
      lappend swaps $cell
      incr setup_swaps
      puts $report [format "%s %s %s %s %.2f %.2f" $cell $old $new $endpoint_name $slack_before $slack_after]
      puts [format "ECO swap: %s from %s to %s; %s setup %.2f to %.2f ps, worst hold %.2f ps, through the cell %.2f ps" \
        $cell $old $new $endpoint_name $slack_before $slack_after $hold_after $cell_hold]
      set mended 1
      break
    }
    replace_cell [get_cells $cell] $old
    dict set tried $cell 1
  }
  if {!$mended} {
    lappend unmended $endpoint_name
    puts [format "ECO swap: no swap mends %s (setup %.2f ps)" $endpoint_name $slack_before]
  }
}
close $report

set setup_last [worst_ps max]
set hold_last [worst_ps min]
puts [format "ECO swap: %d cells swapped; worst setup slack %.2f ps, hold slack %.2f ps" \
  [llength $swaps] $setup_last $hold_last]
if {[llength $swaps]} {
  file copy -force $db_file $::env(RESULTS_DIR)/5_route_before_eco_swap.odb
  orfs_write_db $db_file
}
