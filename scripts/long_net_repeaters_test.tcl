# Test of flow/long_net_repeaters.tcl on a placed or routed database
#
#   run by the flow's make as RUN_SCRIPT (which gives LIB_FILES and
#   PLATFORM_DIR), with XCDR_TEST_ODB (database), XCDR_TEST_SDC (its
#   constraints), XCDR_TEST_LIMIT (ps, the slew that selects nets) and
#   XCDR_FLOW (the flow folder; XCDR_TEST_REPEATERS may name another copy
#   of long_net_repeaters.tcl)
#
# It estimates wires from placement, selects long nets over the limit,
# adds repeaters and checks that each net's former loads and ports are
# reached from the same driver through the added buffers only, that every
# new net has one driver and at least one load, and that each output port
# keeps its net's name.
# It also checks that a net without a driving cell is refused. Any failed
# check stops it with an error.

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
  break
}
if {!$refused} {
  error "test: no input port net to try"
}

# The timer reads the changed netlist
estimate_parasitics -placement
report_worst_slack -max
puts "test: $checked nets checked ($ports with an output port)"
puts "test: PASS"
