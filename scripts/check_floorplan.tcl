# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root flow outline.tcl]
source [file join $root flow netlist.tcl]
source [file join $root constraints xcdr_scan_chains.tcl]

set failures 0

# Report one check, counting it if it failed
proc check {passed message} {
  global failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Convert database units to microns
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Take the database given by -db, else the placed one
if {[ord::get_db_block] eq "NULL"} {
  set database [file join $root build flow results asap7 xcdr base 3_place.odb]
  puts "Reading $database"
  read_db $database
}
set block [ord::get_db_block]
puts "Checking [$block getName] from [ord::get_db]"
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_max [$die xMax]
set notch [expr {round($notch_side * $dbu)}]

# Outline
puts "Checking the outline"
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point x] [$point y]]
}
if {[llength $outline] > 1 && [lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set corners [lsort -unique $outline]
set die_dbu [expr {round($die_side * $dbu)}]
set l_corners [lsort [list [list $notch 0] [list $die_dbu 0] [list $die_dbu $die_dbu] [list 0 $die_dbu] [list 0 $notch] [list $notch $notch]]]
check [expr {$corners eq $l_corners}] \
  "die is an L in a $die_side um square without the $notch_side um notch ([llength $corners] corners: [lmap corner $corners {lmap value $corner {um $value}}])"

# Utilization of the L
puts "Checking utilization of the L"
set cell_area 0
set macro_area 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set l_area 0.0
foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set l_area [expr {$l_area + double([lindex $from 0]) * [lindex $to 1] - double([lindex $to 0]) * [lindex $from 1]}]
}
set l_area [expr {abs($l_area) / 2}]
set used [expr {($cell_area + $macro_area) / $l_area}]
puts [format "  cells and taps %.0f um2, macros %.0f um2, L %.0f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]]
check [expr {abs($used - $utilization) <= 0.03}] \
  [format "utilization of the L is %.1f%%, planned %.0f%% within 3 points" [expr {100 * $used}] [expr {100 * $utilization}]]
check [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"

# Notch keep-out
puts "Checking the notch keep-out"
proc inside_notch {box} {
  global notch
  return [expr {[$box xMin] < $notch && [$box yMin] < $notch && [$box xMax] > 0 && [$box yMax] > 0}]
}
proc covers_notch {box} {
  global notch
  return [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $notch && [$box yMax] >= $notch}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [inside_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
check [expr {![llength $intruders]}] "no instance in the notch ([llength $intruders] found: [lrange $intruders 0 4])"
set rows_inside 0
foreach row [$block getRows] {
  if {[inside_notch [$row getBBox]]} {
    incr rows_inside
  }
}
check [expr {$rows_inside == 0}] "no row in the notch ($rows_inside found)"
set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
    set hard_blockage 1
  }
}
check $hard_blockage "a hard placement blockage covers the notch"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer $name] && [covers_notch [$obstruction getBBox]]} {
      set covered 1
    }
  }
  check $covered "a routing obstruction covers the notch on $name"
}
set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_notch $box]} {
        incr wires_inside
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getXMin] < $notch && [$shape getYMin] < $notch} {
        incr wires_inside
      }
    }
  }
}
check [expr {$wires_inside == 0}] "no wire in the notch ($wires_inside found)"

# Routing layers
puts "Checking routing layers"
set config [open [file join $root flow config.mk]]
set settings [read $config]
close $config
check [regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings] "the flow routes no higher than M7"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
check [expr {$high_shapes == 0}] "no pin or supply wire above M7 ($high_shapes found)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
check [expr {[lsort -unique $supply_layers] eq "M7"}] "supply pins lie on M7 straps ([lsort -unique $supply_layers])"

# Pin sides and order
puts "Checking pin sides and order"
set pin_place [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    dict set pin_place [$bterm getName] {}
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  dict set pin_place [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName]]
}

# Name the edge a pin touches, with its layer
proc pin_side {name} {
  global pin_place notch die_max
  set place [dict get $pin_place $name]
  if {![llength $place]} {
    return unplaced
  }
  lassign $place x_min y_min x_max y_max layer
  if {$x_min == $notch && $y_max <= $notch} {
    return "notch_vertical $layer"
  }
  if {$y_min == $notch && $x_max <= $notch} {
    return "notch_horizontal $layer"
  }
  if {$x_max == $die_max} {
    return "east $layer"
  }
  if {$y_max == $die_max} {
    return "north $layer"
  }
  return "elsewhere $layer"
}

# Lane pins in order from the inner corner, as the plan lists them
proc lane_pins {lane} {
  set pins {}
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend pins "rx${lane}_blk\[$bit\]"
  }
  lappend pins rx${lane}_valid
  if {$lane == 0} {
    for {set bit 0} {$bit < 40} {incr bit} {
      lappend pins "rx0_w40\[$bit\]"
    }
    lappend pins rx0_w40_valid
  }
  lappend pins rx_rst_n$lane rx_clk$lane
  return $pins
}

# Check a group's side, then its order by distance from a point
proc check_group {label pins side corner_x corner_y} {
  global pin_place
  set wrong {}
  foreach pin $pins {
    if {[pin_side $pin] ne $side} {
      lappend wrong "$pin ([pin_side $pin])"
    }
  }
  check [expr {![llength $wrong]}] "$label: [llength $pins] pins on the $side side ([llength $wrong] elsewhere: [lrange $wrong 0 3])"
  set distances {}
  foreach pin $pins {
    lassign [dict get $pin_place $pin] x_min y_min x_max y_max
    if {$x_min eq ""} {
      lappend distances 1e12
    } else {
      lappend distances [expr {abs(($x_min + $x_max) / 2 - $corner_x) + abs(($y_min + $y_max) / 2 - $corner_y)}]
    }
  }
  return $distances
}

foreach {first second side} {0 1 "notch_vertical M4" 2 3 "notch_horizontal M5"} {
  set near [check_group "lane $first" [lane_pins $first] $side $notch $notch]
  set far [check_group "lane $second" [lane_pins $second] $side $notch $notch]
  check [expr {[tcl::mathfunc::max {*}$near] < [tcl::mathfunc::min {*}$far]}] \
    "lane $first pins lie nearer the inner corner than lane $second pins"
  foreach lane [list $first $second] distances [list $near $far] {
    set pins [lane_pins $lane]
    set sorted [lsort -real $distances]
    set rank [lsearch -exact -real $sorted [lindex $distances end]]
    set middle [expr {([llength $pins] - 1) / 2.0}]
    check [expr {abs($rank - $middle) <= 1}] "rx_clk$lane is in the middle of its lane's pins (rank $rank of [llength $pins])"
  }
}

set mapper_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set mapper_top [expr {max($mapper_top, [[$inst getBBox] yMax])}]
  }
}
set map_pins {map_valid map_ready}
for {set bit 0} {$bit < 257} {incr bit} {
  lappend map_pins "map_blk\[$bit\]"
}
check_group "mapper" $map_pins "east M4" $die_max 0
set below {}
foreach pin $map_pins {
  if {[lindex [dict get $pin_place $pin] 1] ne "" && [lindex [dict get $pin_place $pin] 1] < $mapper_top} {
    lappend below $pin
  }
}
check [expr {![llength $below]}] "mapper pins lie north of the mapper buffer macros ([llength $below] below)"

set north_pins {core_clk core_rst_n scan_en test_mode mgmt_in_valid mgmt_in_ready mgmt_out_valid mgmt_out_ready}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "mgmt_in_data\[$bit\]" "mgmt_out_data\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
check_group "management, core clock and scan" $north_pins "north M5" 0 $die_max
set planned [concat [lane_pins 0] [lane_pins 1] [lane_pins 2] [lane_pins 3] $map_pins $north_pins]
set unplanned {}
foreach pin [dict keys $pin_place] {
  if {$pin ni $planned} {
    lappend unplanned $pin
  }
}
check [expr {![llength $unplanned]}] "every port has a planned side ([llength $unplanned] not: [lrange $unplanned 0 4])"

# Abstract
# Write the abstract from this database as the hand-off does, unless
# XCDR_ABSTRACT names a LEF to check instead
puts "Checking the abstract"
source [file join $root flow abstract_lef.tcl]
if {[info exists ::env(XCDR_ABSTRACT)] && $::env(XCDR_ABSTRACT) ne ""} {
  set abstract $::env(XCDR_ABSTRACT)
} else {
  set abstract [file join $root build check_floorplan [$block getName].lef]
  file mkdir [file dirname $abstract]
  write_outline_abstract $abstract
}
puts "Reading $abstract"
set lef [open $abstract r]
set lines [split [read $lef] "\n"]
close $lef

# Collect the macro's size, its pin shapes and its obstructions by layer
set size {}
set pin_shapes [dict create]
set obstructions [dict create]
set section ""
set layer ""
set unread {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set pin $name
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    switch $section {
      pin { dict lappend pin_shapes $pin [list $layer $x1 $y1 $x2 $y2] }
      obs { dict lappend obstructions $layer [list $x1 $y1 $x2 $y2] }
      default { lappend unread $line }
    }
  } elseif {[regexp {^\s*(POLYGON|VIA)\s} $line]} {
    lappend unread $line
  }
}
check [expr {![llength $unread]}] "every shape of the abstract is read ([llength $unread] not: [lrange $unread 0 1])"

# Area that a list of rectangles covers, overlaps counted once
proc covered_area {rectangles} {
  set xs [lsort -real -unique [concat {*}[lmap box $rectangles {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $rectangles {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      foreach box $rectangles {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

# Tell whether a rectangle in microns reaches into the notch
proc in_notch {box} {
  global notch_side
  lassign $box left bottom right top
  return [expr {$left < $notch_side - 0.0005 && $bottom < $notch_side - 0.0005 && $right > 0.0005 && $top > 0.0005}]
}

# Take the L's area from the outline script, not from the database, so that
# a square database cannot vouch for its own abstract
set l_microns [expr {$die_side * $die_side - $notch_side * $notch_side}]
check [expr {[llength $size] == 2 && abs([lindex $size 0] - $die_side) < 0.001 && abs([lindex $size 1] - $die_side) < 0.001}] \
  "abstract SIZE is the L's bounding box, $die_side um square ($size)"
set overlap [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
set overlap_area [covered_area $overlap]
set overlap_notch [llength [lsearch -all -inline -not [lmap box $overlap {in_notch $box}] 0]]
check [expr {[llength $overlap] && abs($overlap_area - $l_microns) < 0.01 && !$overlap_notch}] \
  [format "abstract overlap geometry is the L (%d rectangles, %.1f of %.1f um2, %d in the notch)" \
    [llength $overlap] $overlap_area $l_microns $overlap_notch]
set in_notch_shapes {}
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    if {[in_notch $box]} {
      lappend in_notch_shapes "$layer $box"
    }
  }
}
check [expr {![llength $in_notch_shapes]}] \
  "no abstract obstruction reaches into the notch ([llength $in_notch_shapes] do: [lrange $in_notch_shapes 0 2])"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set area [expr {[dict exists $obstructions $name] ? [covered_area [dict get $obstructions $name]] : 0.0}]
  check [expr {abs($area - $l_microns) < 0.01}] [format "abstract obstructions on %s cover exactly the L (%.1f um2 against %.1f)" $name $area $l_microns]
}
set pins_in_notch {}
set on_vertical 0
set on_horizontal 0
dict for {name shapes} $pin_shapes {
  foreach shape $shapes {
    if {[in_notch [lrange $shape 1 4]]} {
      lappend pins_in_notch $name
    }
    lassign $shape layer x1 y1 x2 y2
    if {abs($x1 - $notch_side) < 0.0005 && $y2 <= $notch_side} {
      incr on_vertical
    }
    if {abs($y1 - $notch_side) < 0.0005 && $x2 <= $notch_side} {
      incr on_horizontal
    }
  }
}
check [expr {![llength $pins_in_notch]}] "no abstract pin shape lies in the notch ([llength $pins_in_notch] do: [lrange $pins_in_notch 0 3])"
set lanes_vertical [llength [concat [lane_pins 0] [lane_pins 1]]]
set lanes_horizontal [llength [concat [lane_pins 2] [lane_pins 3]]]
check [expr {$on_vertical == $lanes_vertical && $on_horizontal == $lanes_horizontal}] \
  "abstract lane pins stand on the notch's edges ($on_vertical of $lanes_vertical vertical, $on_horizontal of $lanes_horizontal horizontal)"

# Macros
puts "Checking macros"
set register_files {}
set mapper_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend register_files $inst }
    fakeram_256x128 { lappend mapper_macros $inst }
  }
}
check [expr {[llength $register_files] == 4}] "four 128x64 register files ([llength $register_files])"
check [expr {[llength $mapper_macros] == 2}] "two 256x128 mapper buffer macros ([llength $mapper_macros])"

foreach inst $register_files {
  check [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] is R0 or MY, never turned ([$inst getOrient])"
}
set columns [dict create]
foreach inst $register_files {
  set box [$inst getBBox]
  set clock [clock_port_of [$inst findITerm wclk]]
  dict lappend columns [$box xMin] [list $clock [$inst getOrient] [$box yMin] [$box yMax] [$box xMax]]
}
set edges [lsort -integer [dict keys $columns]]
check [expr {[llength $edges] == 2}] "register files form two columns ([llength $edges] found)"
if {[llength $edges] == 2} {
  lassign $edges west_x east_x
  foreach x $edges side {west east} clocks {{rx_clk2 rx_clk3} {rx_clk0 rx_clk1}} orient [list MY R0] {
    set column [dict get $columns $x]
    check [expr {[llength $column] == 2}] "$side column holds two register files"
    check [expr {[lsort [lmap entry $column {lindex $entry 0}]] eq $clocks}] \
      "$side column holds the lanes of [join $clocks { and }] ([lmap entry $column {lindex $entry 0}])"
    check [expr {[lsort -unique [lmap entry $column {lindex $entry 1}]] eq $orient}] \
      "$side column is $orient, pins facing the channel ([lmap entry $column {lindex $entry 1}])"
    set spans [lsort -integer -index 2 $column]
    check [expr {[llength $spans] == 2 && [lindex $spans 0 3] == [lindex $spans 1 2]}] "$side column is stacked without a gap"
  }
  set channel [um [expr {$east_x - [lindex [dict get $columns $west_x] 0 4]}]]
  check [expr {$channel >= 14 && $channel <= 30}] "channel between the columns is $channel um, within 14 to 30"
  set elbow_middle [expr {($notch + $die_max) / 2}]
  set bottom [tcl::mathfunc::min {*}[lmap entry [concat {*}[dict values $columns]] {lindex $entry 2}]]
  check [expr {$west_x >= $notch && $bottom >= $notch && $west_x < $elbow_middle && $bottom < $elbow_middle}] \
    "register files start in the southwest quarter of the elbow ([um $west_x], [um $bottom])"
}

set east_flush 0
foreach inst $mapper_macros {
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is R0, pins facing west ([$inst getOrient])"
  check [expr {[$box yMin] == 0}] "[$inst getName] is flush with the south edge"
  if {[$box xMax] == $die_max} {
    incr east_flush
  }
}
check [expr {$east_flush == 1}] "one mapper buffer macro is flush with the east edge"

# Rows beside macros
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 14 * $dbu} {
    incr short_rows
  }
}
check [expr {$short_rows == 0}] "no row is narrower than 14 um ($short_rows found)"

# Scan flops and chains
puts "Checking scan flops and chains"
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC)} $master] && [module_of $inst] ne "xcdr_reset_sync"} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {$scan_flops > 0}] "scan flops are present ($scan_flops)"
check [expr {![llength $plain_flops]}] "every flop outside the reset synchronizers can shift ([llength $plain_flops] cannot: [lrange $plain_flops 0 3])"

# Follow a net through buffers to the pins it finally drives
proc final_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set loads [concat $loads [final_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set chained 0
set lengths [dict create]
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "an open link"
      break
    }
    set next ""
    set ends 0
    foreach load [final_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set ends 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      if {!$ends} {
        set problem "no way on after [llength $flops] flops"
      }
      break
    }
    if {[clock_port_of [$next findITerm CLK]] ne $clock} {
      set problem "[$next getName] is not on $clock"
    }
    lappend flops $next
    if {[llength $flops] > $scan_flops} {
      set problem "a loop"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$problem eq "" && [module_of [lindex $flops end]] eq "xcdr_sync"} {
    set problem "it ends on a synchronizer flop"
  }
  check [expr {$problem eq ""}] "chain $index on $clock: [llength $flops] flops from scan_in to scan_out $problem"
  incr chained [llength $flops]
  dict lappend lengths $clock [llength $flops]
}
check [expr {$chained == $scan_flops}] "chains hold every scan flop ($chained of $scan_flops)"
dict for {clock counts} $lengths {
  check [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1}] "chains on $clock are balanced ($counts)"
}

puts "Floorplan check: $failures failed"
exit [expr {$failures > 0}]
