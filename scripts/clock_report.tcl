# Clock skew and insertion per domain

source [file join [file dirname [info script]] timing_session.tcl]

# The specification's limits, in ps
set skew_limit 80.0
set insertion_limit 350.0
set input_insertion_limit 90.0
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set lanes {0 1 2 3}

set failures 0

# Report one check, counting it if it failed
proc check {passed message} {
  global failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Collect the sinks: register and macro clock pins, clock gates aside
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
puts "Clock report: [dict size $sinks] sinks"

# Measure each sink's late arrival
set arrivals [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set found [clock_arrival $pin max]
  if {![llength $found]} {
    lappend unclocked $name
    continue
  }
  lassign $found clock arrival buffers
  dict lappend arrivals $clock [list $arrival $buffers $name]
}
check [expr {![llength $unclocked]}] "every sink has a clock ([llength $unclocked] have none)"
if {[llength $unclocked]} {
  puts "  for example [join [lrange $unclocked 0 2] {, }]"
}

# Sum up a list of {arrival buffers name} entries
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set buffered 0
  foreach entry $entries {
    if {[lindex $entry 1] > 0} {
      incr buffered
    }
  }
  return [list [llength $entries] $buffered [lindex $sorted 0] [lindex $sorted end]]
}

# Judge each domain
# Insertion is the latest rising-edge arrival at a sink in the late analysis,
# and skew is that latest arrival minus the earliest one in the same analysis,
# so both ends carry the same derate.
set has_tree 1
puts [format "  %-8s %6s %8s %14s %14s %10s" Domain Sinks Buffered "Earliest (ps)" "Latest (ps)" "Skew (ps)"]
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    check 0 "$clock reaches a sink"
    continue
  }
  lassign [spread [dict get $arrivals $clock]] count buffered earliest latest
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "  %-8s %6d %8d %14.1f %14.1f %10.1f" $clock $count $buffered [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "    earliest [lindex $earliest 2]"
  puts "    latest   [lindex $latest 2]"
  if {2 * $buffered <= $count} {
    set has_tree 0
  }
  check [expr {2 * $buffered > $count}] "$clock has a clock tree ($buffered of $count sinks behind a buffer or inverter)"
  check [expr {[lindex $latest 0] <= $insertion_limit}] [format "%s insertion %.1f ps, limit %.0f" $clock [lindex $latest 0] $insertion_limit]
  check [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps, limit %.0f" $clock $skew $skew_limit]
}

# Judge each lane's input registers, those that capture its rxN_ ports
foreach lane $lanes {
  set entries {}
  set wrong_clock {}
  foreach cell [get_fanout -from [get_ports "rx${lane}_*"] -endpoints_only -only_cells -flat] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      set found [clock_arrival $pin max]
      if {[lindex $found 0] ne "rx_clk$lane"} {
        lappend wrong_clock [get_full_name $pin]
        continue
      }
      lappend entries [list [lindex $found 1] [lindex $found 2] [get_full_name $pin]]
    }
  }
  check [expr {![llength $wrong_clock]}] "rx${lane}_ input registers are all clocked by rx_clk$lane ([llength $wrong_clock] are not)"
  if {[llength $wrong_clock]} {
    puts "  for example [join [lrange $wrong_clock 0 2] {, }]"
  }
  if {![llength $entries]} {
    check 0 "lane $lane has input registers"
    continue
  }
  lassign [spread $entries] count buffered earliest latest
  set message [format "rx_clk%d input registers: %d, insertion %.1f to %.1f ps" $lane $count [lindex $earliest 0] [lindex $latest 0]]
  if {$corner eq "slow"} {
    check [expr {[lindex $latest 0] <= $input_insertion_limit}] "$message, limit [format %.0f $input_insertion_limit] at the slow corner"
  } else {
    puts "INFO $message"
  }
}

# Sum up
if {!$has_tree} {
  puts "NOTE [file tail $database] has no clock tree, so these arrivals come from unbuffered clock nets and are not the figures of a tree"
}
puts "Clock report: $mode mode, $corner corner, parasitics $parasitics: $failures failed"
exit [expr {$failures > 0}]
