source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/8_eco.odb
read_corner_libraries
set ::clock_tree_built 1
if {$port_reference_rule ne "per_corner"} {
  read_modes
}
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $reports_dir/9_fix.rpt
set summary [open $report w]

# PARASITICS
# The ECO's result as the sign-off extracts it.
read_spef $::env(FIX_SPEF)
if {$port_reference_rule eq "per_corner"} {
  read_modes
}
puts $summary "before the fix, sign-off extraction"
puts $summary [slack_summary]
set violators [sta::max_slew_violation_count]
puts $summary "pins over their slew limit: $violators"
report_check_types -max_slew -max_capacitance -violators >> $report
flush $summary

# PORT REGISTERS
# Port budgets count from the mean arrival at the registers. The tree stage
# balanced the port registers on estimates, and on the extracted wires a few
# lone ones end late: in the trials a chain's last flop on a leaf at the end
# of a long tree wire, and two window registers. A port register later than
# the limit at SS goes to the nearest leaf of the same clock gate, or of one
# of the gate's copies, or of the same ungated tree, that arrives well
# earlier. A full leaf gives back its nearest register that takes or drives
# no port, so no leaf grows. The new leaf must also lie within the target
# before the mean: a macro clock net, one tree level early, once took a
# chain's last flop 40 ps ahead of the mean.
set port_move_late 11.0                  ;# ps after the mean at SS: half the 25 ps aim, less a guard
set port_move_target 9.0                 ;# ps from the mean, either way, for the new leaf
set port_move_reach 30.0                 ;# um from the register to the new leaf's driver
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc gate_family {net} {
  set inst [driver_inst $net]
  while {$inst ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ungated
    }
    set inst [driver_inst [$input getNet]]
  }
  if {$inst eq "NULL"} {
    return ungated
  }
  regsub {^clone_[0-9]+_} [string map {\\ "" . _ \[ _ \] _} [$inst getName]] {}
}
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arrivals [dict get [::clock_arrival::sinks clk_core] slow]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set leaf_times {}
dict for {pin time} $arrivals {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL"} {
    dict lappend leaf_times [[$iterm getNet] getName] $time
  }
}
set ports [port_registers]
set moved 0
set moved_registers {}
dict for {pin time} $arrivals {
  set name [get_full_name $pin]
  if {![dict exists $ports $name] || $time - $mean <= $port_move_late} continue
  set iterm [$block findITerm $name]
  set old_net [$iterm getNet]
  set family [gate_family $old_net]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance Inf
  dict for {leaf values} $leaf_times {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    if {$leaf eq [$old_net getName] || abs($offset) > $port_move_target} continue
    set net [$block findNet $leaf]
    lassign [[driver_inst $net] getLocation] leaf_x leaf_y
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
    if {$distance < $best_distance && $distance <= $port_move_reach && [gate_family $net] eq $family} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts $summary [format "port register %s: %.1f ps after the mean, no leaf in reach" $name [expr {$time - $mean}]]
    continue
  }
  set sinks [lmap load [$best getITerms] {
    if {[$load isOutputSignal]} continue
    set load
  }]
  set given ""
  if {[llength $sinks] >= $clock_sink_cluster} {
    lassign [[driver_inst $old_net] getLocation] old_x old_y
    set nearest Inf
    foreach load $sinks {
      # The database escapes the brackets of a bus bit, and the port list has
      # the timer's plain names.
      set load_name [string map {\\ ""} [$load getName]]
      if {[dict exists $ports $load_name] || [[$load getMTerm] getName] ne "CLK" || [is_spare [$load getInst]]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $old_x) + abs($load_y - $old_y)}]
      if {$distance < $nearest} {
        set given $load
        set nearest $distance
      }
    }
    if {$given eq ""} {
      puts $summary [format "port register %s: %.1f ps after the mean, %s is full of port registers" $name \
        [expr {$time - $mean}] [$best getName]]
      continue
    }
    $given disconnect
    $given connect $old_net
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  dict set moved_registers $name 1
  puts $summary [format "port register %s: %.1f ps after the mean, moved from %s to %s (%.1f um)%s" $name \
    [expr {$time - $mean}] [$old_net getName] [$best getName] $best_distance \
    [expr {$given eq "" ? "" : ", which gave [$given getName] back"}]]
}
puts $summary "$moved port registers moved to another leaf"
flush $summary

# EARLY REGISTERS
# A level may name registers whose clock should come early: a launch that
# limits a path and has slack on its own input. Each one later than its
# offset from the mean at SS goes to the nearest leaf of the same clock
# gate family within its reach in um whose mean arrival is no later than
# that offset,
# and a full leaf gives back its nearest register in exchange.
set early_moved 0
set arrival_by_name {}
if {[llength $fix_early_registers] > 0} {
  dict for {pin time} $arrivals {
    dict set arrival_by_name [get_full_name $pin] $time
  }
}
foreach {pattern offset reach} $fix_early_registers {
  foreach pin [get_pins -quiet $pattern/CLK] {
    set name [get_full_name $pin]
    if {![dict exists $arrival_by_name $name]} {
      puts $summary "early register $name: no clk_core arrival"
      continue
    }
    set time [dict get $arrival_by_name $name]
    if {$time - $mean <= $offset} {
      puts $summary [format "early register %s: %.1f ps from the mean, left" $name [expr {$time - $mean}]]
      continue
    }
    set iterm [$block findITerm $name]
    set old_net [$iterm getNet]
    set family [gate_family $old_net]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance Inf
    dict for {leaf values} $leaf_times {
      set leaf_offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {$leaf eq [$old_net getName] || $leaf_offset > $offset} continue
      set net [$block findNet $leaf]
      lassign [[driver_inst $net] getLocation] leaf_x leaf_y
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance < $best_distance && $distance <= $reach && [gate_family $net] eq $family} {
        set best $net
        set best_distance $distance
        set best_offset $leaf_offset
      }
    }
    if {$best eq ""} {
      puts $summary [format "early register %s: %.1f ps from the mean, no leaf in reach" $name [expr {$time - $mean}]]
      continue
    }
    set given ""
    set sinks [lmap load [$best getITerms] {
      if {[$load isOutputSignal]} continue
      set load
    }]
    if {[llength $sinks] >= $clock_sink_cluster} {
      lassign [[driver_inst $old_net] getLocation] old_x old_y
      set nearest Inf
      foreach load $sinks {
        set load_name [string map {\\ ""} [$load getName]]
        if {[dict exists $ports $load_name] || [[$load getMTerm] getName] ne "CLK" || [is_spare [$load getInst]]} continue
        lassign [[$load getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $old_x) + abs($load_y - $old_y)}]
        if {$distance < $nearest} {
          set given $load
          set nearest $distance
        }
      }
      if {$given ne ""} {
        $given disconnect
        $given connect $old_net
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr early_moved
    puts $summary [format "early register %s: %.1f ps from the mean, moved from %s to %s (%.1f ps, %.1f um)%s" $name \
      [expr {$time - $mean}] [$old_net getName] [$best getName] $best_offset $best_distance \
      [expr {$given eq "" ? "" : ", which gave [$given getName] back"}]]
  }
}
puts $summary "$early_moved early registers moved to another leaf"
flush $summary

# LATE LEAVES
# A level may also raise the driver of a leaf whose port registers still sit
# late on average on the extracted wires: a leaf buffer or gate clone hangs
# one level higher, on a buffer of its own next to the driver of the net it
# joins, as the tree stage does with gates on its estimates. A driver whose
# input comes straight from a clock gate stays, since it would leave the
# gate. In the third two-lane layout the payload slice's head entries ended
# 16 ps late on leaves full of port registers, so no move could help them.
set raised 0
if {$fix_leaf_late ne ""} {
  unset_dont_use [lindex $clock_buffers 2]
  set leaf_offsets {}
  dict for {pin time} $arrivals {
    set name [get_full_name $pin]
    if {![dict exists $ports $name] || [dict exists $moved_registers $name]} continue
    set driver [driver_inst [[$block findITerm $name] getNet]]
    if {$driver ne "NULL"} {
      dict lappend leaf_offsets [$driver getName] [expr {$time - $mean}]
    }
  }
  dict for {name offsets} $leaf_offsets {
    set late [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$late <= $fix_leaf_late} continue
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set upper [driver_inst [$input getNet]]
    if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
      puts $summary [format "leaf driver %s: port registers %.1f ps late, no buffer above it" $name $late]
      continue
    }
    lassign [$upper getLocation] x y
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    insert_buffer -buffer_cell [lindex $clock_buffers 2] -load_pins [get_pins $name/[[$input getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name fix_leaf_buffer -net_name fix_leaf_net
    incr raised
    puts $summary [format "leaf driver %s: port registers %.1f ps late on average (%d), raised one level" $name $late [llength $offsets]]
  }
}
puts $summary "$raised leaf drivers raised"
flush $summary

# SLEW, LOAD AND SETUP
# The ECO's hold repair runs on the extracted wires but checks no slew, and
# a net that the tree stage's repair left just under the limit on estimates
# can end over it once extracted. repair_design mends such nets with a small
# margin. The same hold repair may spend setup slack down to zero: a hold
# cell on a ready input's stem took 25 ps from the stash head registers in a
# trial. Setup is repaired back to the release's margin, and hold again to
# the ECO's margin without giving setup below it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
repair_timing -setup -setup_margin $fix_setup_margin -skip_last_gasp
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
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports_dir/9_fix_drc.rpt

write_db $results_dir/9_fix.odb
write_def $results_dir/9_fix.def
puts $summary "\nafter the fix, before extraction"
puts $summary [slack_summary]
puts $summary [cell_summary]
close $summary
