# Fences off, notch blockage back and scan chains

# Remove the receiver fences once the cells are placed. They only steer the
# global placer, and the legalizer would otherwise have to fit every later
# repair and clock buffer inside a fence into its group.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "Regions: [$region getName] released after global placement"
  odb::dbRegion_destroy $region
}

# Drop the density caps, which only steer the global placer
source $::env(XCDR_OUTLINE)
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
    puts "Outline: density cap removed after global placement"
  }
}

# Restore the notch's placement blockage, which the clock tree builder
# needs to keep its buffers out of the notch. The final report stage removes
# it again (final_pre.tcl).
set notch [expr {round($notch_side * $dbu)}]
set notch_blockage [odb::dbBlockage_create $block 0 0 $notch $notch]
$notch_blockage setIsSystemReserved 1
puts "Outline: notch blockage restored"

source [file join $::env(XCDR_FLOW) scan_stitch.tcl]
