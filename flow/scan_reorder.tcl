# Scan chain order by clock leaf

# Reorder each chain once the clock tree is built, so that it runs through one
# leaf buffer's flops before it moves on to the next. Neighbours on a chain
# then share a leaf and their shift paths need no hold buffers, except where
# the chain steps from one leaf to another. Each chain keeps its flops.
source [file join $::env(XCDR_FLOW) netlist.tcl]
set block [ord::get_db_block]

# Give each functional input pin the cell that drives it, through buffers
proc functional_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set net [$iterm getNet]
      set source none
      while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq ""} {
          set source port
          break
        }
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
          set source [$driver_inst getName]
          break
        }
        set net [[$driver_inst findITerm A] getNet]
      }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $sources
}
set sources_before [functional_sources $block]

# Find the scan input pin that a net feeds, through any buffers that repair
# has put on it, and note those buffers
proc scan_load {net} {
  global chain_buffers
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend loads $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend chain_buffers $inst
      }
    }
  }
  if {[llength $loads] > 1} {
    error "Scan: net [$net getName] feeds [llength $loads] scan inputs"
  }
  return [lindex $loads 0]
}

# Key a flop by its leaf buffer, then by its own place
proc leaf_key {flop} {
  set clock_net [[$flop findITerm CLK] getNet]
  set leaf_x 0
  set leaf_y 0
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lassign [$iterm getAvgXY] found leaf_x leaf_y
    }
  }
  lassign [[$flop findITerm CLK] getAvgXY] found x y
  return [list [hilbert_key $leaf_x $leaf_y] [$clock_net getName] [hilbert_key $x $y]]
}

set chain 0
set chain_buffers {}
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {

  # Trace the chain from scan_in
  set first [scan_load [$scan_in getNet]]
  if {$first eq ""} {
    error "Scan: scan_in\[$chain\] reaches no scan flop"
  }
  set flops {}
  set iterm $first
  while {$iterm ne ""} {
    set flop [$iterm getInst]
    lappend flops $flop
    set iterm [scan_load [[$flop findITerm QN] getNet]]
  }

  # Sort by leaf, keeping a flop that is not a synchronizer last
  set keyed [lmap flop $flops {list {*}[leaf_key $flop] $flop}]
  set keyed [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keyed]]]
  set ordered [lmap entry $keyed {lindex $entry 3}]
  for {set index [expr {[llength $ordered] - 1}]} {[module_of [lindex $ordered $index]] eq "xcdr_sync"} {incr index -1} {}
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  # Follow scan_out back through the buffers that serve it alone. A buffer
  # whose output also feeds functional logic must stay on its flop, so the
  # new last flop is joined below it.
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_iterm ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set loads [llength [$net getITerms]]
    if {$out_iterm ne "" && $loads > 2} break
    set out_iterm [[$driver getInst] findITerm A]
    set net [$out_iterm getNet]
  }
  set source $net
  while {1} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set old_last [lindex $flops end]
  if {$out_iterm eq "" || $driver eq "" || [$driver getInst] ne $old_last} {
    error "Scan: scan_out\[$chain\] is not buffered from the chain's last flop [$old_last getName]"
  }
  set new_last [lindex $ordered end]

  # Reconnect the scan inputs in the new order
  set first_net [$first getNet]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $out_iterm disconnect
  [[lindex $ordered 0] findITerm SI] connect $first_net
  for {set position 1} {$position < [llength $ordered]} {incr position} {
    set previous [[lindex $ordered [expr {$position - 1}]] findITerm QN]
    [[lindex $ordered $position] findITerm SI] connect [$previous getNet]
  }
  $out_iterm connect [[$new_last findITerm QN] getNet]

  # Remove buffers that fed only scan inputs and now drive nothing
  set gone [dict create]
  set removed 1
  while {$removed} {
    set removed 0
    foreach buffer [lsort -unique $chain_buffers] {
      if {[dict exists $gone $buffer]} continue
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      dict set gone $buffer 1
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }

  # Count the steps between leaves
  set steps 0
  for {set position 1} {$position < [llength $ordered]} {incr position} {
    if {[[[lindex $ordered $position] findITerm CLK] getNet] ne [[[lindex $ordered [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr steps
    }
  }
  puts "Scan: chain $chain reordered, [llength $ordered] flops, $steps steps between clock leaves"
  set chain_buffers {}
  incr chain
}

# Check that no functional input changed its source
set moved 0
dict for {pin source} [functional_sources $block] {
  if {[dict get $sources_before $pin] ne $source} {
    puts "Scan: $pin moved from [dict get $sources_before $pin] to $source"
    incr moved
  }
}
if {$moved} {
  error "Scan: reordering moved $moved functional inputs"
}
puts "Scan: every functional input keeps its source"
