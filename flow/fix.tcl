source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/8_eco.odb
read_corner_libraries
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $reports_dir/9_fix.rpt
set summary [open $report w]

# PARASITICS
# The ECO's result as the sign-off extracts it.
read_spef $::env(FIX_SPEF)
puts $summary "before the fix, sign-off extraction"
puts $summary [slack_summary]
set violators [sta::max_slew_violation_count]
puts $summary "pins over their slew limit: $violators"
report_check_types -max_slew -max_capacitance -violators >> $report
flush $summary

# SLEW, LOAD AND SETUP
# The ECO's hold repair runs on the extracted wires but checks no slew, and
# a net that the tree stage's repair left just under the limit on estimates
# can end over it once extracted. repair_design mends such nets with a small
# margin. The same hold repair may spend setup slack down to zero: a hold
# cell on a ready input's stem took 25 ps from the stash head registers in a
# trial. Setup is repaired back to the release's margin, and hold again to
# the ECO's margin without giving setup below it.
set fix_setup_margin 40                  ;# ps: the release's 30 ps, the timers' 8 ps and a guard
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
repair_timing -setup -setup_margin $fix_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $fix_setup_margin {*}$hold_repair_extra_options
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
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports_dir/9_fix_drc.rpt

write_db $results_dir/9_fix.odb
write_def $results_dir/9_fix.def
puts $summary "\nafter the fix, before extraction"
puts $summary [slack_summary]
puts $summary [cell_summary]
close $summary
