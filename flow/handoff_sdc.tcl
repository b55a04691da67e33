# Plain hand-off SDC of one mode and corner

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {XCDR_ODB XCDR_MODE XCDR_CORNER XCDR_LIBS XCDR_HANDOFF_SDC XCDR_SLACKS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "Hand-off SDC: $name is not set"
  }
}
set database [file normalize $::env(XCDR_ODB)]
set mode $::env(XCDR_MODE)
set corner $::env(XCDR_CORNER)
set output $::env(XCDR_HANDOFF_SDC)
set sdc [file join $root constraints xcdr_$mode.sdc]
set spef ""
if {[info exists ::env(XCDR_SPEF)] && [string trim $::env(XCDR_SPEF)] ne ""} {
  set spef [file normalize [string trim $::env(XCDR_SPEF)]]
}

# Load the layout with its parasitics
foreach library $::env(XCDR_LIBS) {
  read_liberty $library
}
read_db $database
source [file join $root flow set_rc.tcl]
proc load_parasitics {} {
  global spef
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics

# Read the sign-off SDC on the parasitics, so that at_mean_arrival chooses
# from the layout's arrivals, then the parasitics again, since loads set after
# them are timed wrongly until they are read again
set ::clock_tree_built 1
cd $root
read_sdc $sdc
load_parasitics
sta::worst_slack_cmd max

# Keep each port's slacks, and the worst and total negative slack, under the
# sign-off SDC for the check in plain OpenSTA
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set file [open $::env(XCDR_SLACKS) w]
foreach port [lsort $ports] {
  foreach side {max min} {
    puts $file [list $port $side [get_property [get_ports $port] slack_$side]]
  }
}
foreach side {max min} {
  puts $file [list design:worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $file [list design:total $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $file

# Find the register that at_mean_arrival chose for each clock
if {![array exists ::clock_arrival::chosen]} {
  error "Hand-off SDC: [file tail $sdc] chose no reference register"
}
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  if {[dict exists $references $clock] && [dict get $references $clock pin] ne $label} {
    error "Hand-off SDC: $clock has two reference registers"
  }
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "Hand-off SDC: no $clock arrival at $label"
    }
    dict set references $clock $side [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
  dict set references $clock pin $label
  puts [format "Hand-off SDC: %s counts from %s, %.3f ps early and %.3f ps late" \
    $clock $label [dict get $references $clock min] [dict get $references $clock max]]
}

# Run the sign-off SDC again in an interpreter of its own that writes each
# constraint out as a plain SDC line, each with the comments above it
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set recorder [interp create]
set written {}
set last_line 0

# Write the comments of the paragraph that holds a constraint, once
proc comments_before {line} {
  global lines last_line written
  if {$line <= $last_line} {
    return
  }
  set block {}
  for {set index [expr {$last_line + 1}]} {$index < $line} {incr index} {
    set text [string trim [lindex $lines [expr {$index - 1}]]]
    if {$text eq ""} {
      set block [list ""]
    } elseif {[string index $text 0] eq "#"} {
      lappend block $text
    }
  }
  set last_line $line
  if {$block ne [list ""]} {
    lappend written {*}$block
  }
}

# Quote an object query or a value as SDC
proc sdc_word {word} {
  if {[string match {\[*\]} $word]} {
    return $word
  }
  if {![catch {llength $word} count] && $count == 1 && [string match {\[*\]} [lindex $word 0]]} {
    return [lindex $word 0]
  }
  if {[string is double -strict $word] || [regexp {^[-\w./*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# Record one constraint, with the port delays counted from the clock edge
proc record {command frame args} {
  global references written sdc
  if {[dict get $frame type] eq "source" && [dict exists $frame file] && [file normalize [dict get $frame file]] eq $sdc} {
    comments_before [dict get $frame line]
  }
  if {$command ni {set_input_delay set_output_delay} || "-reference_pin" ni $args} {
    lappend written [join [concat $command [lmap word $args {sdc_word $word}]] " "]
    return
  }
  set words {}
  set sides {}
  set delay ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin {
        set clock [lindex $args [incr index]]
      }
      -clock {
        lappend words $word [lindex $args [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
        } else {
          lappend words [sdc_word $word]
        }
      }
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set latency [dict get $references $clock $side]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $latency}]
    } else {
      set value [expr {$delay - $latency}]
    }
    lappend written [join [concat $command [lrange $words 0 1] -$side [format %.3f $value] [lrange $words 2 end]] " "]
  }
}

# Queries stay as written, so the hand-off SDC keeps the sign-off SDC's patterns
proc query {name args} {
  set words [list $name]
  foreach word $args {
    set quoted [sdc_word $word]
    if {[string index $word 0] ne "-" && [string index $quoted 0] ne "\["} {
      set quoted "{$word}"
    }
    lappend words $quoted
  }
  return [list "\[[join $words " "]\]"]
}
foreach name {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  $recorder alias $name query $name
}
foreach query {all_inputs all_outputs all_clocks all_registers} {
  $recorder alias $query apply {{query} { return [list "\[$query\]"] }} $query
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing set_max_transition} {
  $recorder eval [list proc $command args "record $command \[info frame -1\] {*}\$args"]
}
$recorder alias record record

# Each port budget counts from the chosen register's clock arrival
$recorder alias at_mean_arrival apply {{clock} { list -clock $clock -reference_pin $clock }}

# Leave out the sign-off installation and read the project's own files
$recorder eval {rename source original_source}
$recorder alias source apply {{recorder path} {
  if {[string match /opt/signoff/* $path]} {
    return
  }
  $recorder eval [list original_source $path]
}} $recorder
# Take a bus index in a quoted name as OpenSTA does, such as "scan_in[$chain]"
$recorder eval {
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\d+|\*)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "invalid command name \"[lindex $args 0]\""
  }
}
$recorder eval {set ::clock_tree_built 1}
$recorder eval [list source $sdc]
interp delete $recorder

# Write the hand-off SDC
set reference_lines {}
foreach clock [lsort [dict keys $references]] {
  set reference [dict get $references $clock]
  lappend reference_lines [format "#   %-9s %-60s %9.3f %9.3f" $clock [dict get $reference pin] \
    [dict get $reference min] [dict get $reference max]]
}
set file [open $output w]
puts $file "# xcdr $mode mode at the $corner corner, for any SDC timer"
puts $file "#"
puts $file "# Generated by flow/handoff_sdc.tcl from constraints/xcdr_$mode.sdc on"
puts $file "# [file tail $database] ([expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics [file tail $spef]"}])."
puts $file "# The sign-off SDC counts every port budget from the clock arrival at the"
puts $file "# register nearest its clock's mean arrival. Here that arrival is added to"
puts $file "# each input delay and taken from each output delay, so the delays count"
puts $file "# from the clock edge at the port. The arrivals, in ps after the clock"
puts $file "# edge at this corner (early, late):"
puts $file "#"
foreach line $reference_lines {
  puts $file $line
}
puts $file ""
puts $file "# Units of the kit's Liberty"
puts $file "set_units -time ps -capacitance fF"
foreach line $written {
  puts $file $line
}
close $file
puts "Hand-off SDC: [llength $written] lines written to $output"
