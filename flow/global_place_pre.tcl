# Notch blockage off for global placement

# Remove the notch's placement blockage while the global placer runs. The
# placer counts every blockage against each fence as well, which leaves the
# receiver fences with no room. No row crosses the notch, so no cell can be
# placed there in the meantime. The floorplan made the blockage for the area
# outside the L and marks it reserved, which forbids its removal, so the
# mark is cleared first.
source $::env(XCDR_OUTLINE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch [expr {round($notch_side * $dbu)}]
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
  error "Outline: found $removed notch blockages, expected one"
}
puts "Outline: notch blockage held back for global placement"

# Cap the cell density of the channel between the register file columns for
# global placement, when XCDR_CHANNEL_DENSITY (percent) is given. Both
# columns' pins face the channel, and the placer filled it to 90% and more,
# with about three times the design's mean pin count per 5 um bin; the
# detailed router spent its last passes there.
if {[info exists ::env(XCDR_CHANNEL_DENSITY)] && $::env(XCDR_CHANNEL_DENSITY) ne ""} {
  lassign [dict get $macro_size fakeregfile_128x64] file_width file_height
  set channel_x0 [expr {$notch_side + $register_file_corridor + $file_width}]
  set channel_x1 [expr {$channel_x0 + $register_file_channel}]
  set channel_y0 [expr {$notch_side + $macro_halo}]
  set channel_y1 [expr {$channel_y0 + 2 * $file_height}]
  set channel_blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]]
  $channel_blockage setMaxDensity $::env(XCDR_CHANNEL_DENSITY)
  puts [format "Outline: channel %.2f %.2f %.2f %.2f held to %s%% density for global placement" \
    $channel_x0 $channel_y0 $channel_x1 $channel_y1 $::env(XCDR_CHANNEL_DENSITY)]
}

# Cap the rows east of the east register file column as well, when
# XCDR_EAST_DENSITY (percent) is given. With the channel alone capped, the
# placer moved the densest bins there, where the rows are about 14 um wide.
if {[info exists ::env(XCDR_EAST_DENSITY)] && $::env(XCDR_EAST_DENSITY) ne ""} {
  lassign [dict get $macro_size fakeregfile_128x64] file_width file_height
  set east_x0 [expr {$notch_side + $register_file_corridor + 2 * $file_width + $register_file_channel + $macro_halo}]
  set east_y0 [expr {$notch_side + $macro_halo}]
  set east_y1 [expr {$east_y0 + 2 * $file_height}]
  set east_blockage [odb::dbBlockage_create $block \
    [expr {round($east_x0 * $dbu)}] [expr {round($east_y0 * $dbu)}] \
    [expr {round($core_high * $dbu)}] [expr {round($east_y1 * $dbu)}]]
  $east_blockage setMaxDensity $::env(XCDR_EAST_DENSITY)
  puts [format "Outline: rows east of the east column %.2f %.2f %.2f %.2f held to %s%% density for global placement" \
    $east_x0 $east_y0 $core_high $east_y1 $::env(XCDR_EAST_DENSITY)]
}
