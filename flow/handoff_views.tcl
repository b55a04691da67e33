# Hand-off timing view of one corner (CORNERS names exactly one) and the
# abstract LEF, from the final database and its extracted parasitics.
#
# write_timing_model counts an input port's driving cell into every arc of
# that port, the clock port's too, so a top reading these views would see
# each register's hold about one buffer delay better than flat timing. The
# view is therefore written from a copy of the final SDC without its
# set_driving_cell lines; everything else in the SDC stands.

source $::env(SCRIPTS_DIR)/load.tcl

if { [llength $::env(CORNERS)] != 1 } {
  error "handoff_views: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc r]
set sdc_out [open $::env(RESULTS_DIR)/xcdr_views.sdc w]
set dropped 0
while { [gets $sdc_in line] >= 0 } {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
puts "handoff_views: $dropped set_driving_cell lines left out of the view's SDC"
if { $dropped == 0 } {
  error "handoff_views: 6_final.sdc holds no set_driving_cell line; the flow's SDC has changed, look before writing views"
}

load_design 6_final.odb xcdr_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

# What the session holds: no input port may keep a driving cell
set check_sdc $::env(RESULTS_DIR)/xcdr_views_loaded.sdc
write_sdc -no_timestamp $check_sdc
set check_in [open $check_sdc r]
set driven [regexp -all -line {^\s*set_driving_cell\s} [read $check_in]]
close $check_in
if { $driven != 0 } {
  error "handoff_views: $driven input ports still have a driving cell"
}

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Write the abstract as the L
source [file join $::env(XCDR_FLOW) abstract_lef.tcl]
write_outline_abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
