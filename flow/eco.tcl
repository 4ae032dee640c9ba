source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/7_route.odb
read_corner_libraries
set ::clock_tree_built 1
if {$port_reference_rule ne "per_corner"} {
  read_modes
}
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $reports_dir/8_eco.rpt
set summary [open $report w]

# PARASITICS
# The routed layout as the sign-off extracts it (flow/extract.tcl).
read_spef $::env(ECO_SPEF)
if {$port_reference_rule eq "per_corner"} {
  read_modes
}
puts $summary "before the ECO, sign-off extraction"
puts $summary [slack_summary]
flush $summary

# HOLD BUFFERS THAT ARE NOT NEEDED
# The tree and routing stages repaired hold on estimates. A hold buffer goes
# when every path through it, at both corners and in both modes, would keep
# the margin and a guard without any hold buffer on that path. The guard
# covers the wire and load that the estimate leaves as they are.
global_route -start_incremental
set block [ord::get_db_block]
set removable {}
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  incr hold_buffers
  set keep 0
  foreach scene [sta::scenes] {
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes [$scene name] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} continue
    set arrivals {}
    foreach point [get_property $path_end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay 0.0
    dict for {pin time} $arrivals {
      if {[regexp {^(hold[0-9]+)/Y$} $pin -> buffer] && [dict exists $arrivals $buffer/A]} {
        set delay [expr {$delay + $time - [dict get $arrivals $buffer/A]}]
      }
    }
    if {[get_property $path_end slack] - $delay < $hold_margin + $hold_removal_guard} {
      set keep 1
      break
    }
  }
  if {!$keep} {
    lappend removable $name
  }
}
puts $summary "[llength $removable] of $hold_buffers hold buffers not needed"
if {[llength $removable] > 0} {
  remove_buffers {*}$removable
}

# REPAIR
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_extra_options
if {$hold_delay_on_branches} {
  source [file join [file dirname [info script]] hold_branches.tcl]
  puts $summary [move_hold_to_branches $hold_margin $setup_margin]
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports_dir/8_eco_drc.rpt

write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def
puts $summary "\nafter the ECO, before extraction"
puts $summary [slack_summary]
puts $summary [cell_summary]
close $summary
