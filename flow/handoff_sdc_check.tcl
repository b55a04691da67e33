# Hand-off SDC in plain OpenSTA

foreach name {XCDR_NETLIST XCDR_SPEF XCDR_LIBS XCDR_HANDOFF_SDC XCDR_SLACKS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "Hand-off SDC check: $name is not set"
  }
}
set sdc $::env(XCDR_HANDOFF_SDC)

# Load the netlist with the parasitics that the generator read
foreach library $::env(XCDR_LIBS) {
  read_liberty $library
}
read_verilog $::env(XCDR_NETLIST)
link_design xcdr
read_sdc $sdc
read_spef $::env(XCDR_SPEF)
puts "Hand-off SDC check: [file tail $sdc] read in plain OpenSTA, without the sign-off installation"

# Compare each port's slacks, and the design's worst and total negative
# slack, with those of the sign-off SDC
set file [open $::env(XCDR_SLACKS)]
set expected [read $file]
close $file
set compared 0
set failures 0
set worst 0.0
foreach {port side slack} $expected {
  switch -- $port {
    design:worst { set found [sta::time_sta_ui [sta::worst_slack_cmd $side]] }
    design:total { set found [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] }
    default { set found [get_property [get_ports $port] slack_$side] }
  }
  incr compared
  if {$found eq $slack} continue
  if {![catch {expr {abs($found - $slack)}} difference] && $difference <= 0.01} {
    set worst [expr {max($worst, $difference)}]
    continue
  }
  incr failures
  if {$failures <= 10} {
    puts "  $port $side slack $found ps, sign-off SDC $slack ps"
  }
}
if {!$compared} {
  error "Hand-off SDC check: no port slacks in $::env(XCDR_SLACKS)"
}
if {$failures} {
  puts "FAIL [file tail $sdc]: $failures of $compared slacks differ from the sign-off SDC's by more than 0.01 ps"
  exit 1
}
puts [format "PASS %s: %d slacks equal the sign-off SDC's (largest difference %.4f ps)" [file tail $sdc] $compared $worst]
