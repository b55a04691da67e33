# Scan flop replacement

source [file join $::env(XCDR_FLOW) netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, which the clock gates already use
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Replace each plain flop by the scan flop of the same drive, edge and threshold
# voltage. Reset synchronizers keep their plain flops: they are bypassed in test
# mode and must not be loaded through a scan path.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive voltage]} continue
  if {[module_of $inst] eq "xcdr_reset_sync"} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$voltage]
  if {$scan_master eq "NULL"} {
    error "Scan: no scan equivalent for $master of [$inst getName]"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# Fail on any other flop, which could neither shift nor be left out
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master] && [module_of $inst] ne "xcdr_reset_sync"} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
if {[llength $unscanned]} {
  error "Scan: flops left without scan: [lrange $unscanned 0 19]"
}
puts "Scan: replaced $replaced flops by scan flops, kept $kept reset synchronizer flops"
