# Test of flow/long_net_repeaters.tcl on a placed or routed database
#
#   run by the flow's make as RUN_SCRIPT (which gives LIB_FILES and
#   PLATFORM_DIR), with XCDR_TEST_ODB (database), XCDR_TEST_SDC (its
#   constraints), XCDR_TEST_LIMIT (ps, the slew that selects long nets),
#   XCDR_TEST_SHORT_LIMIT (ps, the slew that selects the other slow nets)
#   and XCDR_FLOW (the flow folder; XCDR_TEST_REPEATERS may name another
#   copy of long_net_repeaters.tcl)
#
# It estimates wires from placement, selects long nets over the limit,
# adds repeaters and checks that each net's former loads and ports are
# reached from the same driver through the added buffers only, that every
# new net has one driver and at least one load, and that each output port
# keeps its net's name. It then selects the other slow nets over their
# limit, checks that no net is in both lists, adds a buffer beside each
# one's driving cell and checks that the net keeps its name, loads and
# ports and is driven by the buffer alone, and that the driving cell's new
# net holds the buffer's input and nothing else.
# It also checks that a net without a driving cell is refused by both.
# Any failed check stops it with an error.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(XCDR_TEST_ODB)
set block [ord::get_db_block]
read_sdc $::env(XCDR_TEST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# XCDR_TEST_REPEATERS may name another copy of the script under test
if {[info exists ::env(XCDR_TEST_REPEATERS)]} {
  source $::env(XCDR_TEST_REPEATERS)
} else {
  source [file join $::env(XCDR_FLOW) long_net_repeaters.tcl]
}

set limit $::env(XCDR_TEST_LIMIT)
set found [long_slow_nets $block $limit 80.0 16]
puts "test: [llength $found] nets over $limit ps and 80 um"
if {![llength $found]} {
  error "test: no net selected; choose a lower limit"
}
# The other slow nets, listed before any change as the ECO stage lists them
set short_limit $::env(XCDR_TEST_SHORT_LIMIT)
set short_found [short_slow_nets $block $short_limit 80.0 16]
puts "test: [llength $short_found] other nets over $short_limit ps"
if {![llength $short_found]} {
  error "test: no other slow net selected; choose a lower limit"
}
set both [long_slow_nets $block $short_limit 80.0 16]
foreach item $short_found {
  lassign $item net worst span loads
  if {$loads <= 16 && $span > 80.0} {
    error "test: [$net getName] ($loads loads over $span um) is listed as a short net"
  }
  foreach other $both {
    if {[lindex $other 0] eq $net} {
      error "test: [$net getName] is listed both as long and as short"
    }
  }
}
set short_found [lrange $short_found 0 7]
set short_names {}
foreach item $short_found {
  lappend short_names [[lindex $item 0] getName]
}

# Follow a net's loads through buffers added by the repeaters
proc reached_loads {net added_names} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $added_names [$inst getName]] >= 0} {
      set loads [concat $loads [reached_loads [[$inst findITerm Y] getNet] $added_names]]
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port:[$bterm getName]"
  }
  return $loads
}

# Add repeaters to one net and check it
proc check_net {block net worst span} {
  set name [$net getName]
  set driver ""
  set before {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend before "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set had_ports [llength [$net getBTerms]]
  foreach bterm [$net getBTerms] {
    lappend before "port:[$bterm getName]"
  }
  set added [add_long_net_repeaters $block $net BUFx4_ASAP7_75t_R 45 25]
  set added_names {}
  foreach buffer $added {
    lappend added_names [$buffer getName]
  }
  # The driver's net after the change
  set root [$driver getNet]
  if {$had_ports} {
    if {[$root getName] eq $name} {
      error "test: $name has an output port, and its driver is still on it"
    }
    if {![llength [[$block findNet $name] getBTerms]]} {
      error "test: $name lost its output port"
    }
  } elseif {[$root getName] ne $name} {
    error "test: driver of $name moved to [$root getName]"
  }
  set after [reached_loads $root $added_names]
  if {[lsort $after] ne [lsort $before]} {
    error "test: $name reached [lsort $before] before and [lsort $after] after"
  }
  foreach buffer $added {
    set out [[$buffer findITerm Y] getNet]
    set drivers 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "test: net [$out getName] has $drivers drivers"
    }
    if {[llength [$out getITerms]] - $drivers + [llength [$out getBTerms]] < 1} {
      error "test: repeater [$buffer getName] drives nothing"
    }
  }
  puts [format "test: %s (%.1f ps, %.1f um): %d loads reached through %d repeaters" \
    $name $worst $span [llength $after] [llength $added]]
  return $had_ports
}

set checked 0
set ports 0
foreach item [lrange $found 0 7] {
  lassign $item net worst span
  incr ports [check_net $block $net $worst $span]
  incr checked
}
# An output port's net, whether or not it was selected
if {!$ports} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} continue
    incr ports [check_net $block $net 0.0 0.0]
    incr checked
    break
  }
}
if {!$ports} {
  error "test: no output port net was tried"
}

# A buffer beside the driving cell of each listed other slow net
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend sinks "port:[$bterm getName]"
  }
  return [lsort $sinks]
}
# An output port's net is tried too when none is listed: the last output
# port whose net has a driving cell and no repeater
set port_tried 0
foreach item $short_found {
  if {[llength [[lindex $item 0] getBTerms]]} {
    set port_tried 1
  }
}
if {!$port_tried} {
  set port_net ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *_repeat* [$net getName]] || [string match *_driven* [$net getName]]} continue
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match *_repeater* [[$iterm getInst] getName]]} {
        incr drivers
      }
    }
    if {$drivers == 1} {
      set port_net $net
    }
  }
  if {$port_net eq ""} {
    error "test: no output port net to try with a driver buffer"
  }
  lappend short_found [list $port_net 0.0 0.0 [expr {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] - 1}]]
  lappend short_names [$port_net getName]
}
set buffered 0
set buffered_ports 0
foreach item $short_found name $short_names {
  lassign $item - worst span loads
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "test: net $name is gone"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set sinks [net_sinks $net]
  set buffer [add_driver_buffer $block $net BUFx4_ASAP7_75t_R]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "test: net $name lost its name"
  }
  if {[net_sinks $net] ne $sinks} {
    error "test: $name reached $sinks before and [net_sinks $net] after"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$drivers ne [list "[$buffer getName]/Y"]} {
    error "test: $name is driven by $drivers, not by [$buffer getName]"
  }
  set driven [$driver getNet]
  if {$driven eq "NULL" || $driven eq $net} {
    error "test: the driving cell of $name did not move to a net of its own"
  }
  set pins {}
  foreach iterm [$driven getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set expected [lsort [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" "[$buffer getName]/A"]]
  if {[lsort $pins] ne $expected || [llength [$driven getBTerms]]} {
    error "test: net [$driven getName] holds [lsort $pins] and [llength [$driven getBTerms]] ports, not $expected"
  }
  puts [format "test: %s (%.1f ps, %.1f um, %d loads): driven from %s" $name $worst $span $loads [$buffer getName]]
  incr buffered
  if {[llength [$net getBTerms]]} {
    incr buffered_ports
  }
}
if {!$buffered_ports} {
  error "test: no output port net was given a driver buffer"
}

# A net without a driving cell (an input port's net) is refused
set refused 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 1} continue
  if {[catch {add_long_net_repeaters $block $net BUFx4_ASAP7_75t_R 45 25} message]} {
    puts "test: input port net [$net getName] refused: $message"
    set refused 1
  } else {
    error "test: input port net [$net getName] took repeaters"
  }
  if {[catch {add_driver_buffer $block $net BUFx4_ASAP7_75t_R} message]} {
    puts "test: input port net [$net getName] refused a driver buffer: $message"
  } else {
    error "test: input port net [$net getName] took a driver buffer"
  }
  break
}
if {!$refused} {
  error "test: no input port net to try"
}

# The timer reads the changed netlist
estimate_parasitics -placement
report_worst_slack -max
puts "test: $checked nets checked ($ports with an output port), $buffered other slow nets buffered"
puts "test: PASS"
