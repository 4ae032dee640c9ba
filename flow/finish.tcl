source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FINISH_DB)
read_corner_libraries
set ::clock_tree_built 1
if {$port_reference_rule ne "per_corner"} {
  read_modes
}
source $platform_dir/setRC.tcl

# FILL
# Fill cells carry only the rails, so they go in after routing without
# touching a signal wire. Every row is filled, as the rule deck asks.
# A level's keep-off blockages over one-sided row ends go first, since
# their rows are filled too.
if {$one_sided_keep_off > 0} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbBoolProperty_find $blockage keep_off] ne "NULL"} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set problems {}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  lappend problems "$antenna_nets nets break an antenna rule"
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "$open_supplies supply pins of cells are on no net"
}
foreach name [ports_on_logic] {
  lappend problems "port $name meets logic with no buffer"
}

# FINAL VIEWS
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_pg.v

# FINAL TIMING
# Fill adds no wire, so the extraction of the ECO's result stands.
read_spef $::env(FINAL_SPEF)
if {$port_reference_rule eq "per_corner"} {
  read_modes
}
set report $reports_dir/final.rpt
set summary [open $report w]
puts $summary [slack_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
