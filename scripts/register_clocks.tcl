# Clock at every register

source [file join [file dirname [info script]] timing_session.tcl]

# Collect register and macro clock pins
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
if {![dict size $sinks]} {
  error "Register clocks: [file tail $database] has no register clock pin"
}
puts "Register clocks: [dict size $sinks] register and macro clock pins in $mode mode"

# Find the pins that miss either edge of every clock
# A clock gate whose SE is held at 1 by case analysis passes only the falling
# edge in OpenSTA, so a pin with one edge counts as unclocked.
set unclocked {}
foreach {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL" || ![regexp {\(clock (prop|ideal)\)} [$path tag]]} {
      lappend unclocked $name
      break
    }
  }
}

# Count the unclocked pins by the instance above the register
set groups [dict create]
foreach name $unclocked {
  dict incr groups [join [lrange [split $name /] 0 end-2] /]
}
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "  %6d %s" $count [expr {$group eq "" ? "(top)" : $group}]]
}

if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] of [dict size $sinks] clock pins have no clock in $mode mode, for example [join [lrange $unclocked 0 2] {, }]"
  exit 1
}
puts "PASS every one of [dict size $sinks] clock pins has a clock in $mode mode"
