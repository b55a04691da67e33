# Fences off and scan chains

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
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
    puts "Outline: density cap removed after global placement"
  }
}

# Leave the notch's placement blockage out from here on. The notch lies
# outside the die and no row enters it, so the legalizer keeps cells out,
# and a blockage left in the final DEF would be streamed into the notch of
# the GDS.

source [file join $::env(XCDR_FLOW) scan_stitch.tcl]
