# Split clock tree leaves whose sinks see a slow clock edge
#
# Sign-off holds the slew at every register clock pin to 60 ps at the
# typical corner. On the routed database, a leaf buffer whose sinks spread
# over a long leaf wire can pass 150 ps at its far end. For each such leaf,
# the sinks are split into two groups by location, and the far group gets a
# copy of the leaf buffer, driven from the same parent net, so both groups
# keep the same number of buffers from the root.
#
# Before routing, the copy goes to the far group's centroid. On a routed
# database (reach_um above 0) it goes halfway from the leaf buffer to the
# centroid, and at most reach_um from the leaf buffer. On run 22 the ECO
# stage's copies at the centroid drew long branches of the parent net: one
# copy's input reached 344 ps, over sign-off's 320 ps data slew, and
# another's input wire and cell took 66.9 ps, which skewed its registers
# against their neighbours and missed hold by 30.1 ps.
#
# The limit is read at the worst loaded corner (the slow one), which is never
# faster than the typical corner that sign-off judges.

proc clock_pin_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    lappend slews [list $pin $slew]
  }
  return $slews
}

# Centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Two groups of sink pins by location (two-means, seeded with the sink
# farthest from the driver and the sink farthest from that one)
proc split_by_location {driver_xy sinks} {
  lassign $driver_xy dx dy
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  set far [lindex [lsort -real -decreasing -command [list apply {{dx dy a b} {
    set da [expr {abs([lindex $a 1] - $dx) + abs([lindex $a 2] - $dy)}]
    set db [expr {abs([lindex $b 1] - $dx) + abs([lindex $b 2] - $dy)}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
  }} $dx $dy] $points] 0]
  set c1 [lrange $far 1 2]
  set best -1
  set c0 $c1
  foreach p $points {
    set d [expr {abs([lindex $p 1] - [lindex $c1 0]) + abs([lindex $p 2] - [lindex $c1 1])}]
    if {$d > $best} {
      set best $d
      set c0 [lrange $p 1 2]
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    foreach p $points {
      lassign $p iterm x y
      set d0 [expr {abs($x - [lindex $c0 0]) + abs($y - [lindex $c0 1])}]
      set d1 [expr {abs($x - [lindex $c1 0]) + abs($y - [lindex $c1 1])}]
      set g [expr {$d1 < $d0 ? 1 : 0}]
      lset groups $g [concat [lindex $groups $g] [list $p]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
    set centres {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 1]}]
        set sy [expr {$sy + [lindex $p 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    lassign $centres c0 c1
  }
  # The group whose centre lies farther from the driver moves
  set d0 [expr {abs([lindex $c0 0] - $dx) + abs([lindex $c0 1] - $dy)}]
  set d1 [expr {abs([lindex $c1 0] - $dx) + abs([lindex $c1 1] - $dy)}]
  set move [expr {$d1 >= $d0 ? 1 : 0}]
  set moved {}
  foreach p [lindex $groups $move] {
    lappend moved [lindex $p 0]
  }
  return [list $moved [lindex [list $c0 $c1] $move]]
}

# Point at most limit units from a towards b, and at most halfway
proc toward_point {a b limit} {
  lassign $a ax ay
  lassign $b bx by
  set length [expr {hypot($bx - $ax, $by - $ay)}]
  if {$length == 0} {
    return $a
  }
  set step [expr {min($length / 2.0, $limit)}]
  return [list [expr {$ax + ($bx - $ax) * $step / $length}] [expr {$ay + ($by - $ay) * $step / $length}]]
}

# Split every leaf with a sink over limit_ps; returns the new buffers
proc split_slow_clock_leaves {block limit_ps {reach_um 0}} {
  set leaves [dict create]
  set register_over [dict create]
  set over 0
  set worst 0.0
  foreach item [clock_pin_slews] {
    lassign $item pin slew
    if {$slew <= $limit_ps} continue
    incr over
    set worst [expr {max($worst, $slew)}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict set leaves [$net getName] $net
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set register_over [$net getName] 1
    }
  }
  puts [format "Clock leaves: %d clock pins over %.0f ps (worst %.1f ps) on %d leaf nets" \
    $over $limit_ps $worst [dict size $leaves]]
  set created {}
  set index 0
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Clock leaves: $name has no driving cell"
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      puts "Clock leaves: $name is driven by [$master getName], not a buffer; left as it is"
      continue
    }
    set input [$driver_inst findITerm A]
    set parent [$input getNet]
    if {$parent eq "NULL"} {
      error "Clock leaves: the leaf buffer [$driver_inst getName] has no input net"
    }
    set sinks {}
    set macro_sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_sinks $iterm
      } else {
        lappend sinks $iterm
      }
    }
    # A macro's clock pin is a large load at the end of a long wire: it
    # slows the whole leaf, so it gets a buffer of its own beside the pin,
    # or on a routed database halfway between the leaf buffer and the pin
    # unless halfway falls on the macro. Where a register is over the limit
    # too, the far group of the registers moves as well.
    set driver_xy [inst_centre $driver_inst]
    set units [$block getDbUnitsPerMicron]
    set groups {}
    if {[llength $macro_sinks]} {
      foreach iterm $macro_sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "Clock leaves: no place for the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set macro_box [[$iterm getInst] getBBox]
        set x [expr {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2 * [$master getWidth] : [$macro_box xMax] + 2 * [$master getWidth]}]
        lassign [toward_point $driver_xy [list $x $y] inf] hx hy
        if {$reach_um > 0 && ($hx < [$macro_box xMin] - [$master getWidth] || $hx > [$macro_box xMax] + [$master getWidth]
            || $hy < [$macro_box yMin] || $hy > [$macro_box yMax])} {
          set x $hx
          set y $hy
        }
        lappend groups [list [list $iterm] [list $x $y]]
      }
    }
    if {[dict exists $register_over $name]} {
      if {[llength $sinks] >= 2} {
        lassign [split_by_location $driver_xy $sinks] moved centre
        if {$reach_um > 0} {
          set centre [toward_point $driver_xy $centre [expr {$reach_um * $units}]]
        }
        lappend groups [list $moved $centre]
      } else {
        puts "Clock leaves: $name has [llength $sinks] register, left as it is"
      }
    }
    foreach group $groups {
      lassign $group moved centre
      while {[$block findInst "clock_leaf_split_$index"] ne "NULL" || [$block findNet "clock_leaf_split_net_$index"] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $master "clock_leaf_split_$index"]
      set leaf [odb::dbNet_create $block "clock_leaf_split_net_$index"]
      $leaf setSigType CLOCK
      [$inst findITerm A] connect $parent
      [$inst findITerm Y] connect $leaf
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $leaf
      }
      lassign $centre cx cy
      $inst setOrient [$driver_inst getOrient]
      $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      lappend created $inst
      puts [format "Clock leaves: %s split, %d of %d sinks to %s at %.1f %.1f um" $name \
        [llength $moved] [expr {[llength $sinks] + [llength $macro_sinks]}] [$inst getName] \
        [expr {$cx / [$block getDbUnitsPerMicron]}] [expr {$cy / [$block getDbUnitsPerMicron]}]]
      incr index
    }
  }
  return $created
}
