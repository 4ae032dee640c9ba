# CLOCK TREE
# laypnr copies the stage clock gates down to the leaves when allowed, and
# bounds the skew that it would otherwise spend on timing.
set tree_extra_options [list -clone_clock_gates -max_skew $clock_max_skew]

# SCAN ENABLE
# laypnr leaves a port under case analysis unbuffered unless told.
set enable_repair_extra_options {-case_ports}

# REPORTS
proc report_path_causes {file} {
  report_failing_paths -format tsv -file $file
}

# ECO
# repair_routed_timing extracts, repairs, reroutes and undoes a round that
# loses, which the plain sequence cannot.
proc repair_routed {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1]]
}
