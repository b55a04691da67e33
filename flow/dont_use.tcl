# Cells that repair may use
#
# Repair may use SLVT cells (up to the share that slvt_cap.tcl holds), but
# the SLVT pattern (*_ASAP7_75t_SL) also matches the SLVT copies of the
# cells that the don't-use list keeps out for every threshold: the weak
# *xp* and *x1p* cells, scan and clock-gating cells. Lifting the SLVT pattern
# alone let the ECO stage's slew repair on run 11 place 18 HB1xp67_ASAP7_75t_SL
# as long-wire buffers; the worst setup path of that layout passed two of
# them at 213 ps slew. So the other patterns are set again after it.

proc allow_slvt_cells {} {
  unset_dont_use $::env(XCDR_SLVT_CELLS)
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[lsearch -exact $::env(XCDR_SLVT_CELLS) $pattern] >= 0} continue
    set_dont_use $pattern
  }
}

# Masters of the listed instances that the don't-use list, without the
# SLVT pattern, names; returns "instance master" pairs
proc dont_use_instances {insts} {
  set patterns {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[lsearch -exact $::env(XCDR_SLVT_CELLS) $pattern] >= 0} continue
    lappend patterns $pattern
  }
  set found {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        lappend found [list [$inst getName] $master]
        break
      }
    }
  }
  return $found
}
