source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/7_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $reports_dir/8_eco.rpt
set summary [open $report w]

# REPAIR AND REROUTE
repair_routed
check_placement

write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def

# AFTER
time_extracted $reports_dir/8_eco.spef
puts $summary "\nafter the ECO, extracted"
puts $summary [slack_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
report_path_causes $reports_dir/8_eco_failing.tsv
