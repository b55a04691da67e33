# Netlist and estimated parasitics of the placed design

foreach library $::env(XCDR_LIBS) {
  read_liberty $library
}
read_db $::env(XCDR_ODB)
source [file join [file dirname [info script]] set_rc.tcl]

# Write what a timer without the database reads
estimate_parasitics -placement -spef_file $::env(XCDR_SPEF)
write_verilog $::env(XCDR_NETLIST)
puts "Placed parasitics: $::env(XCDR_NETLIST) and $::env(XCDR_SPEF) written"
