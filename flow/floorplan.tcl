# L outline and scan flops

source $::env(XCDR_OUTLINE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set notch [expr {round($notch_side * $dbu)}]

# Check that the die is the L and that no row reaches into the notch
set points [[$block getDieAreaPolygon] getPoints]
set corners [expr {[$points size] - 1}]
set die [$block getDieArea]
if {$corners != 6 || [$die xMax] != round($die_side * $dbu) || [$die yMax] != [$die xMax]} {
  error "Outline: die has $corners corners in [$die xMax] x [$die yMax], expected the L in a $die_side um square"
}
set beside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $notch && [$box yMin] < $notch} {
    error "Outline: row [$row getName] reaches into the notch"
  }
  if {[$box yMin] < $notch} {
    incr beside
  }
}
puts "Outline: L die in a $die_side um square, notch $notch_side um square, $beside rows beside the notch"

# Check that the floorplan's own obstructions keep wires out of the notch.
# initialize_floorplan covers the area outside the L on every layer, marked
# reserved.
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq [$tech findLayer $name] && [$box xMin] <= 0 && [$box yMin] <= 0 \
        && [$box xMax] >= $notch && [$box yMax] >= $notch} {
      set covered 1
    }
  }
  if {!$covered} {
    error "Outline: no obstruction covers the notch on $name"
  }
}

source [file join $::env(XCDR_FLOW) scan_replace.tcl]
