# Setup slack of the pass loop's paths at SS, as sign-off times them: one
# corner, the functional constraints read after the sign-off's own SS
# parasitics. The design review (V6) asks for these paths by name at two
# lanes, since the second lane adds a dependent select to the loop:
#   update_to_update  the tracker's update registers to themselves
#   into_update       any path into the update registers (repeat_pass)
#   gate_s2_enable    the enable of the S1-to-S2 clock gate
#   lane_seq          the lane sequence registers
#   bypass_select     any path from the registered bypass select
# Each line is "LOOP name slack_ps from START to END". A group that finds no
# register or no path stops the report with an error, so that a renamed
# register is never read as a slack.

source [file join [file dirname [info script]] .. flow settings.tcl]

set spef $::env(LOOP_SPEF)
set layout_db $::env(LOOP_DB)
foreach file [list $spef $layout_db $::env(SDC_FILE)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_db $layout_db
define_corners slow
foreach lib [concat $::slow_libs $::macro_libs] {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc need {what objects} {
  if {[llength $objects] == 0} {
    error "no $what in the layout"
  }
  return $objects
}

proc loop_line {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no timed path for $name"
  }
  set path [lindex $paths 0]
  puts [format "LOOP %s %.1f from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set update [need "update registers" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_tracker.update_*]]
set gate [need "S1-to-S2 clock gate" [get_cells u_front.u_window.u_gate_s2.u_icg]]
set sequence [need "lane sequence registers" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_tracker.lane_seq_q*]]
set bypass [need "bypass select register" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_conn_table.s2_bypass*]]
puts "update registers [llength $update], lane sequence registers [llength $sequence], bypass select registers [llength $bypass]"

loop_line update_to_update -from $update -to $update
loop_line into_update -to $update
loop_line gate_s2_enable -to [get_pins -of_objects $gate -filter "direction == input && name == ENA"]
loop_line lane_seq -to $sequence
loop_line bypass_select -from $bypass
