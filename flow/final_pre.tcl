# Notch keep-outs off for the final layout

source $::env(XCDR_OUTLINE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch [expr {round($notch_side * $dbu)}]

# Remove the notch's placement blockage before the final database and DEF
# are written. The notch lies outside the die, and KLayout would stream the
# blockage into the notch of the GDS as a PLACEMENT_BLK shape.
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $notch && [$box yMax] == $notch} {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "Outline: found $removed notch blockages in the final layout, expected one"
}
puts "Outline: notch blockage removed from the final layout"

# Clear the reserved mark of the floorplan's obstructions over the notch,
# one on every layer, since the final report stage deletes all obstructions
# before it writes the DEF and stops on a reserved one
set released 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
puts "Outline: $released reserved obstructions released for deletion"
