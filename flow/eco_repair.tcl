source [file join [file dirname [info script]] settings.tcl]

# Repair after the functional ECO, on the patched layout as the sign-off
# extracts it. Released cells keep their size and place, so repair sizes only
# new cells and adds buffers.
read_db $results_dir/1_patch.odb
read_corner_libraries
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set summary [open $reports_dir/2_repair.rpt w]
read_spef $::env(ECO_SPEF)
puts $summary "after the patch, sign-off extraction"
puts $summary [slack_summary]
flush $summary

# RELEASED CELLS
set released {}
set names [open $::env(ECO_RELEASED)]
foreach name [split [read $names] \n] {
  dict set released $name 1
}
close $names
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $released [string map {\\ ""} [$inst getName]]]} continue
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

# REPAIR
global_route -start_incremental
repair_design
# The release keeps 30 ps of setup slack at SS, and so must the ECO's paths.
set eco_setup_margin 35
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_extra_options
detailed_placement
check_placement
foreach entry $held {
  lassign $entry inst status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}

# ROUTE
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports_dir/2_repair_drc.rpt

write_db $results_dir/2_repair.odb
write_def $results_dir/2_repair.def
# CHAIN LIST
# Each chain is traced from its scan_in port through buffers and SI pins to
# scan_out, in the format of the release's chain list.
proc next_on_chain {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::scan_cell_pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUFx|HB[0-9]|INVx)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  error "chain lost after net [$net getName]"
}
set chains_file [open $reports_dir/chains.txt w]
puts $chains_file "# Every SDFH has only QN, so each flop inverts: a bit that passes an odd number of flops leaves scan_out inverted."
puts $chains_file "# chain scan_in scan_out flops, then the flops from scan_in to scan_out"
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops {}
  set step [next_on_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    lappend flops [$inst getName]
    set step [next_on_chain [[$inst findITerm QN] getNet]]
  }
  puts $chains_file "chain $index scan_in\[$index\] [lindex $step 1] [llength $flops]"
  foreach name $flops {
    puts $chains_file "  $name"
  }
  puts $summary "chain $index: [llength $flops] flops"
}
close $chains_file

puts $summary "\nafter repair, before extraction"
puts $summary [slack_summary]
puts $summary [cell_summary]
close $summary
