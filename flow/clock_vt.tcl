# Clock tree cells at SLVT
#
# The tree stage builds the clock trees of LVT buffers and clock gates. On
# run 11's routed layout core_clk then reached its latest registers at 418 ps
# at the slow corner, against the 350 ps that the specification allows, and
# in trials the tree builder's own options did not shorten it (see run 15's
# record). Each ASAP7 cell has the same outline and pins at every threshold
# voltage, so the clock cells can take their SLVT variants on the routed
# database without a new wire. On run 15's global-routed database
# (parasitics estimated from placement, slow corner) this brought core_clk
# from 319.0-364.4 ps to 277.8-317.4 ps and the lanes' latest registers from
# 273.7-285.3 ps to 239.8-252.1 ps, for 679 cells of about 50,600.
#
# The swap is part of the ECO stage's timing repair: the clock insertion is a
# timing target, and the SLVT share that the plan caps (35% of cells) counts
# these cells.

# The buffers, inverters and clock gates that carry a clock from the given
# ports to the registers and macros, found by following the nets from each
# port through every buffer and inverter input and every clock gate's clock
# input
proc clock_tree_cells {block ports} {
  set cells {}
  set seen [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "Clock VT: no net on clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} continue
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend cells $inst
        foreach output {Y GCLK} {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $cells
}

# Swap every LVT or RVT clock tree cell for its SLVT variant; returns the number
# of cells swapped. A cell already at SLVT stays as it is, so a second call
# swaps nothing.
proc swap_clock_cells_to_slvt {block ports} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [clock_tree_cells $block $ports] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL variant]} continue
    set master [$db findMaster $variant]
    if {$master eq "NULL"} {
      error "Clock VT: no SLVT variant $variant of [$inst getName] ($name)"
    }
    if {![$inst swapMaster $master]} {
      error "Clock VT: [$inst getName] did not take $variant"
    }
    incr swapped
  }
  return $swapped
}
