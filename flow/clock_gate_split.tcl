# Split a clock gate whose registers spread over a wide area
#
# Some gated banks spread over most of the L: the mapper buffer's write and
# FIFO entries follow their data from the transcoder in the west leg to the
# macros in the south-east, and the output and skid registers run along the
# east edge. The tree builder roots each gated tree at its gate, so such a
# tree crosses the die below the gate. On the run 10 tree (slow corner,
# parasitics estimated from placement), the write entry 1 gate's registers
# reached from 329.5 to 419.5 ps, which set both ends of core_clk's 90 ps
# of skew, and the output and skid gates' trees, 3 levels deep, were the
# slowest branches, to which the tree builder delayed every other branch.
#
# Each such gate is copied: its registers are cut into groups by location
# until each group spans at most XCDR_CLOCK_GATE_SPAN um (width plus height
# of the registers' bounding box; XCDR_CLOCK_GATE_IN_PLACE_SPAN for a gate
# that stays beside its enable logic), and each group after the first gets a
# copy of the gate, with the same clock, enable and test enable, at the
# group's centroid. The first group keeps the gate. A gate that stays beside
# its enable logic (see cts_pre.tcl) keeps its place and the group nearest to
# it; any other gate moves to its group's centroid. The copies carry the
# gate's name with the suffix _copyN. A gate that stays beside its enable
# logic has little enable slack, and the larger a copy's tree, the earlier
# its clock: on run 11's placement, with groups of 140 um, the skid gate's
# copy of 231 registers missed setup at its enable by 15 ps after the tree
# stage's repair, while copies of 102 and 129 registers (groups of 90 um)
# met it. Sign-off's equivalence checks prove
# clock gates as enables, and copied gates drive the same registers' clocks
# under the same enable.

# The registers' clock pins on a gate's output net
proc gate_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Width plus height of a group's bounding box
proc gate_split_span {group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Centroid of a group
proc gate_split_centroid {group} {
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $group {
    set x_sum [expr {$x_sum + [lindex $sink 1]}]
    set y_sum [expr {$y_sum + [lindex $sink 2]}]
  }
  return [list [expr {int($x_sum / [llength $group])}] [expr {int($y_sum / [llength $group])}]]
}

# Two groups by location: two-means, seeded with the sinks at both ends of
# the wider side of the bounding box
proc gate_split_halves {group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide_x ? 1 : 2}] $group]
  set c0 [lrange [lindex $sorted 0] 1 2]
  set c1 [lrange [lindex $sorted end] 1 2]
  set halves [list $group {}]
  for {set round 0} {$round < 10} {incr round} {
    set g0 {}
    set g1 {}
    foreach sink $group {
      lassign $sink iterm x y
      set d0 [expr {abs($x - [lindex $c0 0]) + abs($y - [lindex $c0 1])}]
      set d1 [expr {abs($x - [lindex $c1 0]) + abs($y - [lindex $c1 1])}]
      if {$d1 < $d0} {
        lappend g1 $sink
      } else {
        lappend g0 $sink
      }
    }
    if {![llength $g0] || ![llength $g1]} break
    set halves [list $g0 $g1]
    set c0 [gate_split_centroid $g0]
    set c1 [gate_split_centroid $g1]
  }
  return $halves
}

# Cut a gate's sinks into groups of at most span_dbu, none under min_sinks
proc gate_split_groups {sinks span_dbu min_sinks} {
  set open [list $sinks]
  set groups {}
  while {[llength $open]} {
    set open [lassign $open group]
    if {[gate_split_span $group] <= $span_dbu || [llength $group] < 2 * $min_sinks} {
      lappend groups $group
      continue
    }
    lassign [gate_split_halves $group] a b
    if {[llength $a] < $min_sinks || [llength $b] < $min_sinks} {
      lappend groups $group
      continue
    }
    lappend open $a $b
  }
  return $groups
}

# Split every wide gate; keep_in_place lists the gates that stay beside their
# enable logic, whose groups span at most in_place_span_um. Returns the number
# of copies made.
proc split_wide_clock_gates {block span_um in_place_span_um min_sinks keep_in_place} {
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set stays [expr {[lsearch -exact $keep_in_place [$inst getName]] >= 0}]
    set span_dbu [expr {($stays ? $in_place_span_um : $span_um) * $dbu}]
    set groups [gate_split_groups [gate_split_sinks $gclk] $span_dbu $min_sinks]
    if {[llength $groups] < 2} continue
    if {$stays} {
      # The group nearest the gate stays on it
      lassign [$inst getLocation] gx gy
      set nearest 0
      set nearest_distance inf
      set index 0
      foreach group $groups {
        lassign [gate_split_centroid $group] cx cy
        set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]
    }
    set index 0
    foreach group $groups {
      lassign [gate_split_centroid $group] cx cy
      if {$index == 0} {
        if {!$stays} {
          $inst setLocation $cx $cy
        }
      } else {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$copy findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr copies
      }
      puts [format "Clock tree: %s group %d, %d registers around (%.1f, %.1f) um, span %.1f um" \
        [$inst getName] $index [llength $group] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
        [expr {[gate_split_span $group] / double($dbu)}]]
      incr index
    }
  }
  return $copies
}
