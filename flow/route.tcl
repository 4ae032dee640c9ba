source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/6_cts.odb
read_corner_libraries
set ::clock_tree_built 1
if {$port_reference_rule ne "per_corner"} {
  read_modes
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $reports_dir/7_route.rpt
set summary [open $report w]

# GLOBAL ROUTE
# Global routing stops with an error on any overflow.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
if {$port_reference_rule eq "per_corner"} {
  read_modes
}
puts $summary "after global route"
puts $summary [slack_summary]
puts $summary [reference_summary]
flush $summary
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  set ::env(CLASS_OUT) $reports_dir/7_path_classes_before.txt
  source [file join [file dirname [info script]] .. scripts path_classes.tcl]
}

# REPAIR ON GLOBAL ROUTES
# Only what the tree stage left or the routes made worse is repaired here. The
# moved and new cells are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $estimate_hold_margin {*}$hold_repair_extra_options
if {$hold_delay_on_branches} {
  source [file join [file dirname [info script]] hold_branches.tcl]
  puts $summary [move_hold_to_branches $estimate_hold_margin $setup_margin]
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_repaired.rpt
estimate_parasitics -global_routing
puts $summary "\nafter repair on global routes"
puts $summary [slack_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
flush $summary

# TRIAL
# A trial of a new period ends here, on the repaired global routes.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
  set ::env(CLASS_OUT) $reports_dir/7_path_classes.txt
  source [file join [file dirname [info script]] .. scripts path_classes.tcl]
  write_db $results_dir/7_global_route.odb
  write_def $results_dir/7_global_route.def
  exit
}

# GATE
# Detailed routing takes most of the run, so it starts only from a design that
# is nearly met.
set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$worst < $route_setup_gate} {
  close $summary
  write_db $results_dir/7_global_route.odb
  error [format "no detailed route: setup WNS %.1f ps against %.1f ps" $worst $route_setup_gate]
}

# DETAILED ROUTE
# The kit has no antenna rules, so the router's own antenna cure has nothing to do.
proc route_violations {} {
  set count 0
  if {[file exists $::reports_dir/7_route_drc.rpt]} {
    set channel [open $::reports_dir/7_route_drc.rpt]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

set route_options [list -output_drc $reports_dir/7_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
detailed_route {*}$route_options
set violations [route_violations]

# A call stops once its count no longer falls, but a second one starts from the
# wires left and can clear a crowded spot, so one more is given when needed.
if {$violations > 0} {
  puts $summary "router violations after the first call $violations"
  detailed_route {*}$route_options
  set violations [route_violations]
}
puts $summary "antenna violations [check_antennas]"
puts $summary "router violations $violations"

write_db $results_dir/7_route.odb
write_def $results_dir/7_route.def

# TIMING ON EXTRACTED WIRES
time_extracted $reports_dir/7_route.spef
puts $summary "\nafter detailed route, extracted"
puts $summary [slack_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
report_path_causes $reports_dir/7_route_failing.tsv
