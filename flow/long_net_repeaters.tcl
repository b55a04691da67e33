# Repeaters on long signal nets whose routed wire breaks the maximum
# transition. Slew repair judges a net by its placement estimate, which
# on run 21 read the test_mode port buffer's net (five reset synchronizer
# inverters, up to 160 um from the buffer) as met, while its extracted wire
# reached 411.7 ps at the slow corner against sign-off's 320 ps. This
# splits such a net's loads into groups that lie close together, and drives
# each group from a chain of buffers along the Manhattan path from the
# driver, one buffer each step. An output port on such a net stays on it,
# and the net is then driven from the end of its own chain. A slow net
# whose loads lie close together, or that has many loads, is instead driven
# from a buffer beside its driving cell, which mends a weak driver such as
# the smallest scan flip-flop. Legalization and routing follow in the ECO
# stage.

# Location of an instance's centre, in database units
proc long_net_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point at distance d along the path from a to b that runs in x first
proc long_net_path_point {ax ay bx by d} {
  set dx [expr {abs($bx - $ax)}]
  if {$d <= $dx} {
    return [list [expr {$ax + ($bx >= $ax ? $d : -$d)}] $ay]
  }
  set d [expr {$d - $dx}]
  return [list $bx [expr {$ay + ($by >= $ay ? $d : -$d)}]]
}

# Location of a port's first pin shape, in database units
proc long_net_bterm_centre {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "long_net_repeaters: port [$bterm getName] has no pin shape"
  }
  set box [[lindex $bpins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signal nets (clock nets have the CLOCK type here; nets of input ports are
# left to the input port buffers) with a driving cell and a load pin or
# output port over limit_ps in this session. Returns a list of
# {net worst_ps span_um loads}, where span_um is the half perimeter of the
# pins (driver included) and loads counts load pins and output ports.
proc slow_signal_nets {block limit_ps} {
  set units [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set bterms [$net getBTerms]
    set inputs 0
    foreach bterm $bterms {
      if {[$bterm getIoType] ne "OUTPUT"} {
        set inputs 1
      }
    }
    if {$inputs} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength $bterms] < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF"} continue
      set worst [expr {max($worst, $slew)}]
    }
    foreach bterm $bterms {
      set port [get_ports -quiet [$bterm getName]]
      if {![llength $port]} {
        error "long_net_repeaters: port [$bterm getName] is not found by the timer"
      }
      set slew [get_property $port slew_max]
      if {$slew eq "" || $slew eq "INF"} continue
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit_ps} continue
    set xs {}; set ys {}
    foreach iterm $iterms {
      lassign [long_net_inst_centre [$iterm getInst]] x y
      lappend xs $x; lappend ys $y
    }
    foreach bterm $bterms {
      lassign [long_net_bterm_centre $bterm] x y
      lappend xs $x; lappend ys $y
    }
    set span [expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $units}]
    lappend found [list $net $worst $span [expr {[llength $iterms] + [llength $bterms] - 1}]]
  }
  return $found
}

# Slow nets with loads spread over more than min_span_um and at most
# max_loads loads. Returns a list of {net worst_ps span_um}.
proc long_slow_nets {block limit_ps min_span_um max_loads} {
  set found {}
  foreach item [slow_signal_nets $block $limit_ps] {
    lassign $item net worst span loads
    if {$loads > $max_loads || $span <= $min_span_um} continue
    lappend found [list $net $worst $span]
  }
  return $found
}

# Slow nets that long_slow_nets leaves with the same min_span_um and
# max_loads: loads within min_span_um, or more than max_loads loads.
# Returns a list of {net worst_ps span_um loads}.
proc short_slow_nets {block limit_ps min_span_um max_loads} {
  set found {}
  foreach item [slow_signal_nets $block $limit_ps] {
    lassign $item net worst span loads
    if {$loads <= $max_loads && $span > $min_span_um} continue
    lappend found $item
  }
  return $found
}

# Drive a net from a buffer beside its driving cell. The driving cell moves
# to a new net that holds only the buffer's input; the net keeps its name,
# its loads and its output ports, and the buffer drives it. Returns the
# buffer.
proc add_driver_buffer {block net master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "long_net_repeaters: no $master_name"
  }
  set core [$block getCoreArea]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "long_net_repeaters: net [$net getName] has [llength $drivers] driving cells"
  }
  set driver [lindex $drivers 0]
  # Beside the driving pin, which on a macro lies at its edge
  set pin_box [$driver getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set base [string map {\\ {} [ _ ] _ / _ . _} [$net getName]]
  # A later ECO pass may buffer the same net again: take the first free index
  set index 0
  while {[$block findInst ${base}_drive_buffer$index] ne "NULL" || [$block findNet ${base}_driver$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master ${base}_drive_buffer$index]
  if {$buffer eq "NULL"} {
    error "long_net_repeaters: cell ${base}_drive_buffer$index was not made"
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${base}_driver$index]
  if {$driven eq "NULL"} {
    error "long_net_repeaters: net ${base}_driver$index was not made"
  }
  $driver disconnect
  $driver connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Group the net's loads (within group_um of a group's first load) and drive
# each group that lies more than step_um from the driver through a chain
# of buffers step_um apart. A net with an output port keeps its name and
# the port: its driver and loads move to a new net, and a chain of at
# least one buffer drives the net from there. Returns the buffers added.
proc add_long_net_repeaters {block net master_name step_um group_um} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "long_net_repeaters: no $master_name"
  }
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "long_net_repeaters: net [$net getName] has no driving cell"
  }
  lassign [long_net_inst_centre [$driver getInst]] dx dy
  set base [string map {\\ {} [ _ ] _ / _ . _} [$net getName]]
  set root $net
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set index 0
    while {[$block findNet ${base}_driven$index] ne "NULL"} {
      incr index
    }
    set root [odb::dbNet_create $block ${base}_driven$index]
    foreach iterm [concat [list $driver] $loads] {
      $iterm disconnect
      $iterm connect $root
    }
  }
  set groups {}
  foreach load $loads {
    lassign [long_net_inst_centre [$load getInst]] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $group_um * $units} {
        lset groups $i [list $gx $gy [concat $members [list $load]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $load]]
    }
  }
  if {[llength $bterms]} {
    lassign [long_net_bterm_centre [lindex $bterms 0]] px py
    lappend groups [list $px $py {} port]
  }
  set added {}
  foreach group $groups {
    lassign $group gx gy members kind
    set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
    set count [expr {int(ceil(double($distance) / ($step_um * $units))) - 1}]
    if {$kind eq "port"} {
      set count [expr {max($count, 1)}]
    } elseif {$count < 1} {
      continue
    }
    set feed $root
    for {set k 1} {$k <= $count} {incr k} {
      lassign [long_net_path_point $dx $dy $gx $gy [expr {$distance * $k / ($count + 1)}]] x y
      # A later ECO pass may add repeaters to the same net: take the first
      # free index
      set index 0
      while {[$block findInst ${base}_repeater$index] ne "NULL" || [$block findNet ${base}_repeated$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master ${base}_repeater$index]
      if {$buffer eq "NULL"} {
        error "long_net_repeaters: cell ${base}_repeater$index was not made"
      }
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$kind eq "port" && $k == $count} {
        set out $net
      } else {
        set out [odb::dbNet_create $block ${base}_repeated$index]
        if {$out eq "NULL"} {
          error "long_net_repeaters: net ${base}_repeated$index exists"
        }
      }
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      lappend added $buffer
      set feed $out
    }
    foreach load $members {
      $load disconnect
      $load connect $feed
    }
  }
  return $added
}
