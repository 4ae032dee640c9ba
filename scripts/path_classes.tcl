# Setup paths at SS by class: the pass loop, the table macro's read, the
# ports, and every other failing path grouped by the units at its ends.
# Sourced by a timed session (the trial's route stage), or run on its own on
# a routed layout with CLASS_DB and CLASS_SPEF, timed at one corner as
# sign-off times it. Each class gives one CLASS line and its path's stages
# go to CLASS_OUT. A class that finds no register or no path stops the
# report with an error.

if {[info exists ::env(CLASS_DB)]} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  foreach file [list $::env(CLASS_DB) $::env(CLASS_SPEF) $::env(SDC_FILE)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $::env(CLASS_DB)
  define_corners slow
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
  read_spef $::env(CLASS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

namespace eval path_class {
  variable out [open $::env(CLASS_OUT) w]
  variable scene [expr {[info exists ::env(CLASS_DB)] ? {} : {-scenes slow}}]
}

proc path_class::need {what objects} {
  if {[llength $objects] == 0} {
    error "no $what in the layout"
  }
  return $objects
}

# Stages of a path: cells after the launch, buffers and inverters among
# them, data delay, clock skew and the three slowest stages.
proc path_class::describe {path} {
  set points [get_property $path points]
  set start [get_full_name [get_property $path startpoint]]
  set launch_inst [lindex [split $start /] 0]
  set previous ""
  set depth 0
  set buffers 0
  set stages {}
  set first ""
  set last ""
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    }
    set last $arrival
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[get_full_name $inst] ne $launch_inst} {
        incr depth
        if {[regexp {^(BUF|INV|HB)} $master]} {
          incr buffers
        }
      }
      lappend stages [list [expr {$arrival - $previous}] "$master [get_full_name $inst]"]
    }
    set previous $arrival
  }
  set slowest [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
  list $depth $buffers [expr {$last - $first}] [join [lmap stage $slowest {format "%s %.1f" [lindex $stage 1] [lindex $stage 0]}] ", "]
}

proc path_class::line {name args} {
  variable out
  variable scene
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$scene {*}$args]
  if {[llength $paths] == 0} {
    error "no timed path for $name"
  }
  set path [lindex $paths 0]
  lassign [describe $path] depth buffers delay slowest
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set text [format "CLASS %-16s %7.1f ps  depth %2d (%2d buffers)  data %6.1f ps  from %s to %s  slowest: %s" \
    $name [get_property $path slack] $depth $buffers $delay $start $end $slowest]
  puts $text
  puts $out $text
  foreach point [get_property $path points] {
    puts $out [format "    %8.1f  %s" [get_property $point arrival] [get_full_name [get_property $point pin]]]
  }
}

# THE PASS LOOP
set update [path_class::need "update registers" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_tracker.update_*]]
set repeat [path_class::need "repeat_pass register" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_tracker.repeat_pass*]]
set gate [path_class::need "S1-to-S2 clock gate" [get_cells u_front.u_window.u_gate_s2.u_icg]]
set sequence [path_class::need "lane sequence registers" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_tracker.lane_seq_q*]]
set bypass [path_class::need "bypass select register" [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_front.u_conn_table.s2_bypass*]]
path_class::line update_to_update -from $update -to $update
path_class::line repeat_to_update -from $repeat -to $update
path_class::line into_update -to $update
path_class::line gate_s2_enable -to [get_pins -of_objects $gate -filter "direction == input && name == ENA"]
path_class::line lane_seq -to $sequence
path_class::line bypass_select -from $bypass

# TABLE MACRO
set macros [path_class::need "table macros" [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]]
path_class::line macro_read -from $macros
path_class::line macro_address -to $macros

# PORTS
path_class::line stash_tready -from [get_ports stash_tready]
path_class::line stash_out -to [get_ports -filter {direction == output} stash_*]
path_class::line pay_tready -from [get_ports pay_tready]
path_class::line pay_out -to [get_ports -filter {direction == output} pay_*]
path_class::line ing_in -from [get_ports -filter {direction == input} ing_*]
path_class::line ing_tready -to [get_ports ing_tready]
path_class::line ahb_in -from [get_ports -filter {direction == input} ahb_*]
path_class::line ahb_out -to [get_ports -filter {direction == output} ahb_*]

# OTHER FAILING PATHS
# Every failing endpoint's worst path, grouped by the units of its start and
# end (two levels of the instance name; ports by their prefix).
proc path_class::unit {name} {
  if {[string first / $name] < 0} {
    return [lindex [split $name _] 0]_*
  }
  set parts [split [lindex [split $name /] 0] .]
  join [lrange $parts 0 [expr {[string match u_* [lindex $parts 1]] ? 1 : 0}]] .
}
set groups {}
foreach path [find_timing_paths -path_delay max {*}$path_class::scene -slack_max 0 -group_path_count 200000 -endpoint_path_count 1] {
  set key "[path_class::unit [get_full_name [get_property $path startpoint]]] -> [path_class::unit [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
set failing 0
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  lassign $value count worst
  incr failing $count
  set text [format "FAILING %-60s %6d endpoints, worst %7.1f ps" $key $count $worst]
  puts $text
  puts $path_class::out $text
}
puts "FAILING total $failing endpoints"
puts $path_class::out "FAILING total $failing endpoints"
close $path_class::out
