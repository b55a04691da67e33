# Cell area and connected pins in areas of the register file columns
#
# A report, not a check: it judges nothing. Run with XCDR_ODB naming a
# database:
#   XCDR_ODB=build/flow/results/asap7/xcdr/base/5_1_grt.odb \
#     openroad -no_init -no_splash -exit scripts/region_density.tcl
# It prints, for the channel between the register file columns, the corridor
# west of the west column, the rows east of the east column and the strip
# above the columns, the share of the area that standard cells cover and the
# connected signal pins per 25 um2, and then the 26 bins of 5 x 5 um with the
# most connected pins in the whole design.

if {![info exists ::env(XCDR_ODB)] || ![file exists $::env(XCDR_ODB)]} {
  puts stderr "Region density: give a database as XCDR_ODB"
  exit 1
}
read_db $::env(XCDR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by their centre
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      incr pins
    }
  }
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] $pins]
}
if {![llength $cells]} {
  puts stderr "Region density: no standard cells in $::env(XCDR_ODB)"
  exit 1
}

proc area_figures {cells x0 y0 x1 y1} {
  set area 0.0
  set pins 0
  set count 0
  foreach cell $cells {
    lassign $cell x y cell_area cell_pins
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set area [expr {$area + $cell_area}]
    incr pins $cell_pins
    incr count
  }
  set size [expr {($x1 - $x0) * ($y1 - $y0)}]
  return [format "%6d cells, %.2f of the area, %4.0f pins per 25 um2" $count [expr {$area / $size}] [expr {$pins * 25.0 / $size}]]
}

# The areas, from the macros' places, inside their keep-out
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend files [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $files] != 4} {
  puts stderr "Region density: found [llength $files] register files, expected four"
  exit 1
}
set west_x0 [tcl::mathfunc::min {*}[lmap f $files {lindex $f 0}]]
set west_x1 [tcl::mathfunc::min {*}[lmap f $files {lindex $f 2}]]
set east_x0 [tcl::mathfunc::max {*}[lmap f $files {lindex $f 0}]]
set east_x1 [tcl::mathfunc::max {*}[lmap f $files {lindex $f 2}]]
set y0 [tcl::mathfunc::min {*}[lmap f $files {lindex $f 1}]]
set y1 [tcl::mathfunc::max {*}[lmap f $files {lindex $f 3}]]
set halo 2.16
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
# The corridor runs from the notch's east edge, which is the lowest y of the
# columns less the keep-out, to the west column
set notch_side [expr {$y0 - $halo}]
puts "Region density: $::env(XCDR_ODB)"
puts "  channel  [area_figures $cells [expr {$west_x1 + $halo}] $y0 [expr {$east_x0 - $halo}] $y1]"
puts "  corridor [area_figures $cells [expr {$notch_side + 0.5}] $y0 [expr {$west_x0 - 0.1}] $y1]"
puts "  east     [area_figures $cells [expr {$east_x1 + $halo}] $y0 [expr {$die_x - 1.1}] $y1]"
puts "  north    [area_figures $cells [expr {$notch_side + 0.5}] $y1 [expr {$die_x - 1.1}] [expr {$y1 + 7.7}]]"

# The bins with the most pins
set bin 5.0
array set bin_area {}
array set bin_pins {}
foreach cell $cells {
  lassign $cell x y cell_area cell_pins
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
    set bin_pins($key) 0
  }
  set bin_area($key) [expr {$bin_area($key) + $cell_area}]
  incr bin_pins($key) $cell_pins
}
set rows {}
set total 0
foreach key [array names bin_pins] {
  lappend rows [list $key $bin_area($key) $bin_pins($key)]
  incr total $bin_pins($key)
}
puts [format "  mean of the %d occupied bins: %.0f pins" [llength $rows] [expr {$total / double([llength $rows])}]]
foreach row [lrange [lsort -decreasing -integer -index 2 $rows] 0 25] {
  lassign $row key area pins
  lassign [split $key ,] bx by
  puts [format "  bin x %5.1f y %5.1f: %.2f of the area, %d pins" [expr {$bx * $bin}] [expr {$by * $bin}] [expr {$area / ($bin * $bin)}] $pins]
}
