# xcdr implementation constraints

source [file join $::env(XCDR_HOME) constraints xcdr_func.sdc]

# Free scan_en so that repair also sees the shift paths, whose hold at the fast
# corner needs buffers. Sign-off holds it at 0 in functional mode and the
# scan flops' SE pins at 1 in shift mode.
unset_case_analysis [get_ports scan_en]

# Time scan_en against core_clk, but bound its setup by the shift budget
# instead of the functional period. It is constant in functional operation,
# and at 10 ns with the 4.0 ns tester delay a shift leaves 6 ns, of which the
# flow keeps half.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_en]

# Time the scan ports for hold at their pins, which shifting needs
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
