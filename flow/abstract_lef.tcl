# Abstract LEF of the L

# Split the die polygon into rectangles, in database units, one for each
# band between the polygon's distinct y coordinates, with equal neighbours
# merged
proc die_rectangles {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set vertices {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend vertices [list [$point x] [$point y]]
  }
  if {[lindex $vertices 0] ne [lindex $vertices end]} {
    lappend vertices [lindex $vertices 0]
  }
  set levels [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
  set rectangles {}
  set open {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach from [lrange $vertices 0 end-1] to [lrange $vertices 1 end] {
      lassign $from x1 y1
      lassign $to x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    set crossings [lsort -integer $crossings]
    set spans {}
    foreach {left right} $crossings {
      lappend spans [list $left $right]
    }
    if {[llength $open] && [lmap rectangle $open {lrange $rectangle 0 1}] eq $spans} {
      set open [lmap rectangle $open {lreplace $rectangle 3 3 $high}]
      continue
    }
    foreach rectangle $open {
      lassign $rectangle left right bottom top
      lappend rectangles [list $left $bottom $right $top]
    }
    set open [lmap span $spans {list {*}$span $low $high}]
  }
  foreach rectangle $open {
    lassign $rectangle left right bottom top
    lappend rectangles [list $left $bottom $right $top]
  }
  return $rectangles
}

# Write the abstract with the flow's command, then make it an L: clip every
# obstruction to the die and add the die as overlap geometry. The ASAP7
# technology LEF defines no OVERLAP layer, and write_abstract_lef writes the
# bounding box whatever the die's shape. A reader whose technology lacks the
# layer drops the overlap shapes with a warning and skips any obstruction
# that follows them in the OBS block, so they go last.
proc write_outline_abstract {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  write_abstract_lef -bloat_occupied_layers $file

  set die [die_rectangles $block]
  set microns [lmap rectangle $die {lmap value $rectangle {expr {$value / double($dbu)}}}]
  set overlap "    LAYER OVERLAP ;\n"
  foreach rectangle $microns {
    append overlap [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rectangle]
  }

  set input [open $file r]
  set lines [split [read -nonewline $input] "\n"]
  close $input
  set output {}
  set in_obs 0
  set layer_line ""
  set clipped 0
  set written 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      append output $overlap
      set in_obs 0
      incr written
    } elseif {[regexp {^\s*END\s+\S+\s*$} $line] && !$written && [regexp "^\\s*END\\s+[$block getName]\\s*$" $line]} {
      append output "  OBS\n$overlap  END\n"
      incr written
    } elseif {$in_obs && [regexp {^\s*LAYER\s} $line]} {
      # Hold each layer back until one of its shapes survives the clipping
      set layer_line $line
      continue
    } elseif {$in_obs && [regexp {^\s*POLYGON\s} $line]} {
      error "Abstract: obstruction polygons are not clipped ($line)"
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      foreach rectangle $microns {
        lassign $rectangle left bottom right top
        set low_x [expr {max($x1, $left)}]
        set low_y [expr {max($y1, $bottom)}]
        set high_x [expr {min($x2, $right)}]
        set high_y [expr {min($y2, $top)}]
        if {$low_x < $high_x && $low_y < $high_y} {
          if {$layer_line ne ""} {
            append output "$layer_line\n"
            set layer_line ""
          }
          append output [format "%sRECT  %.3f %.3f %.3f %.3f ;\n" $indent $low_x $low_y $high_x $high_y]
        }
      }
      incr clipped
      continue
    }
    append output "$line\n"
  }
  if {$written != 1} {
    error "Abstract: $file has no single OBS block or macro end to take the outline"
  }

  set result [open $file w]
  puts -nonewline $result $output
  close $result
  puts "Abstract: $file written as [llength $die] rectangles of the die, $clipped obstructions clipped to it"
}
