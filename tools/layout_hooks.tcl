# CLOCK TREE
# laypnr copies the stage clock gates down to the leaves when allowed, and
# bounds the skew that it would otherwise spend on timing.
set tree_extra_options [list -clone_clock_gates -max_skew $clock_max_skew]

# SCAN ENABLE
# laypnr leaves a port under case analysis unbuffered unless told.
set enable_repair_extra_options {-case_ports}

# HOLD REPAIR
# laypnr pads endpoints that meet the hold margin narrowly, for coupling and
# variation that the sign-off timing does not count. Only the margin is kept.
set hold_repair_extra_options {-hold_missed_only}

# REPORTS
proc report_path_causes {file} {
  report_failing_paths -format tsv -file $file
}

# EXTRACTION ENGINE
# laypnr offers the extraction of older OpenROAD commits beside its own.
proc set_extraction_engine {version} {
  set_extraction_version $version
}
