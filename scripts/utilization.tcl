# Utilization of the L

# The specification's target, and the tolerance this project holds it to
set target 0.54
set tolerance 0.02

# Take the database given by XCDR_ODB
if {![info exists ::env(XCDR_ODB)] || ![file readable $::env(XCDR_ODB)]} {
  error "Utilization: no readable database in XCDR_ODB"
}
set database $::env(XCDR_ODB)
puts "Utilization: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "Utilization: $database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take the area of the L from the die polygon
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point x] [$point y]]
}
if {[llength $outline] > 1 && [lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
if {[llength $outline] != 6} {
  puts "FAIL the die is an L of six corners ([llength $outline] found)"
  exit 1
}
set l_area 0.0
foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set l_area [expr {$l_area + double([lindex $from 0]) * [lindex $to 1] - double([lindex $to 0]) * [lindex $from 1]}]
}
set l_area [expr {abs($l_area) / 2 / $dbu / $dbu}]
puts [format "Utilization: L of %.0f um2 in a %.2f x %.2f um box" $l_area \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Sum standard cells, taps and macros, fill aside
# DECAP cells go with the fill, because the platform's fill list places them.
set cell_area 0.0
set macro_area 0.0
set fill_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Utilization: standard cells and taps %.0f um2, macros %.0f um2, %d fill cells aside" $cell_area $macro_area $fill_count]
if {$unplaced} {
  puts "FAIL every instance is placed ($unplaced are not)"
  exit 1
}

# Judge the figure against the target
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set distance [expr {100 * ($utilization - $target)}]
set message [format "utilization of the L is %.1f%%, %+.1f points from the %.0f%% target, tolerance %.0f points" \
  [expr {100 * $utilization}] $distance [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) <= $tolerance} {
  puts "PASS $message"
  exit 0
}
puts "FAIL $message"
exit 1
