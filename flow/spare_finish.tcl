source [file join [file dirname [info script]] settings.tcl]

# The spliced layout holds the released cells, fill included, and the new
# routes of the touched nets.
read_technology
read_def $::env(RESULTS_DIR)/2_route.def
read_corner_libraries
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl

# CHECKS
set problems {}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  lappend problems "$antenna_nets nets break an antenna rule"
}
set unconnected 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected > 0} {
  lappend problems "$unconnected nets with pins have no wire"
}
foreach name [ports_on_logic] {
  lappend problems "port $name meets logic with no buffer"
}

# FINAL VIEWS
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_pg.v

# FINAL TIMING
read_spef $::env(FINAL_SPEF)
set report $::env(REPORTS_DIR)/final.rpt
set summary [open $report w]
puts $summary [slack_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach pin {D SI} {
  report_checks -path_delay min_max -through [get_pins -of_objects [get_cells spare_*] -filter "direction == input"] \
    -format full_clock_expanded -digits 1 -group_path_count 40 >> $::env(REPORTS_DIR)/spare_paths.rpt
  break
}

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
