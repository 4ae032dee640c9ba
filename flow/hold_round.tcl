source [file join [file dirname [info script]] settings.tcl]

# HOLD ROUND
# The fix stage moves port registers to other leaves and raises late leaves
# before its repairs, on the ECO's extraction, so the nets that it changed
# are timed on estimates and its legalization and routing move cells after
# its last hold repair. This stage, where a level asks for it, times the fix
# stage's result as the sign-off extracts it and repairs hold once more to
# the margin without giving setup below the fix stage's margin. Hold repair
# is then the last change to the netlist before the fill.
read_db $results_dir/9_fix.odb
read_corner_libraries
set ::clock_tree_built 1
if {$port_reference_rule ne "per_corner"} {
  read_modes
}
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $reports_dir/9_hold.rpt
set summary [open $report w]

read_spef $::env(HOLD_ROUND_SPEF)
if {$port_reference_rule eq "per_corner"} {
  read_modes
}
puts $summary "before the hold round, sign-off extraction"
puts $summary [slack_summary]
flush $summary

global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $fix_setup_margin {*}$hold_repair_extra_options
if {$hold_delay_on_branches} {
  source [file join [file dirname [info script]] hold_branches.tcl]
  puts $summary [move_hold_to_branches $hold_margin $fix_setup_margin]
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts $summary "[llength $added] cells added: [lrange $added 0 19]"
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports_dir/9_hold_drc.rpt

write_db $results_dir/9_hold.odb
write_def $results_dir/9_hold.def
puts $summary "\nafter the hold round, before extraction"
puts $summary [slack_summary]
puts $summary [cell_summary]
close $summary
