source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

read_db $results_dir/5_stitch.odb
read_corner_libraries
read_functional_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [concat $clock_buffers $clock_gate_master]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $reports_dir/6_cts.rpt
set summary [open $report w]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops, and hold repair would pay for it at every macro input.
# Their clock pins come off before the tree and go onto its leaves after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    dict set macro_pins [$inst getName]/$pin $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_sink_cluster \
  -apply_ndr root_only {*}$tree_extra_options

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# LEAF GATES
# The gates that drive flops are the tree's last level. ICGx2 LVT is slow at
# a leaf load, so every gate takes the SLVT ICGx5.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_gate_master} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts $summary "$gates clock gates sized to $clock_gate_master"

# HANG THE MACROS
# Each macro clock pin gets a buffer of its own, which stands in for one tree
# level and drives the long wire from the tree to the macro. Its delay and
# that wire's put wclk at the leaves' mean when the buffer hangs one level
# above the nearest ungated leaf driver's input, and rclk early when it hangs
# one level higher still. Buffers placed at the macros instead, with long
# stubs on the tree nets, slowed every sink below those nets, and one buffer
# for a whole bank came out 55 ps late, driving four 25 fF pins at the end of
# a 60 um wire.
set macro_write_lead_levels 1
set macro_read_lead_levels 2
proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# The root net is the first one past the port that fans out.
proc tree_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[llength [loads_of $net]] == 1} {
    set net [[output_of [[lindex [loads_of $net] 0] getInst]] getNet]
  }
  return $net
}

set leaves {}
set pending [list [tree_root clk_core]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* $master]} {
      lappend pending [[output_of [$iterm getInst]] getNet]
    } elseif {[string match SDFH* $master]} {
      incr flops
    }
  }
  set driver [driver_inst $net]
  if {$flops > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver]
  }
}
puts $summary "[llength $leaves] ungated leaf nets on clk_core"
dict for {name iterm} $macro_pins {
  set pin [lindex [split $name /] end]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  lassign $best net driver
  set net [[$driver findITerm A] getNet]
  set tap_driver $driver
  set lead [expr {$pin eq "rclk" ? $macro_read_lead_levels : $macro_write_lead_levels}]
  for {set level 0} {$level < $lead} {incr level} {
    set upper [driver_inst $net]
    if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} break
    set net [[$upper findITerm A] getNet]
    set tap_driver $upper
  }
  dict set tap_location $name [$tap_driver getLocation]
  $iterm connect $net
  puts $summary [format "%-45s on %-30s %5.1f um from its driver" $name [$net getName] [expr {double($best_distance) / $dbu}]]
}

# MACRO CLOCK BUFFERS
# A macro clock pin loads a leaf net like fifty flops, and two of them on a
# small leaf buffer broke the clock slew limit. Each pin gets a buffer of its
# own, placed next to the driver of the net it hangs on, so that net gains
# only a short stub and the buffer drives the long wire to the macro. Placed
# at the macro instead, the stub slowed the tree net and put wclk up to 45 ps
# after the mean.
# Where several share one tap, macro_buffer_row_step stacks them that many
# rows apart, alternately above and below it, so that no rail segment between
# two straps carries them all.
set macro_buffer [lindex $clock_buffers 2]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set taken {}
dict for {name iterm} $macro_pins {
  set tap [dict get $tap_location $name]
  lassign $tap x y
  set x [expr {double($x) / $dbu}]
  set rank [expr {[dict exists $taken $tap] ? [dict get $taken $tap] : 0}]
  dict set taken $tap [expr {$rank + 1}]
  set step [expr {($rank + 1) / 2 * ($rank % 2 ? 1 : -1) * $macro_buffer_row_step}]
  set y [expr {double($y) / $dbu + $step * $row_height}]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
}

# TRUNK
# The nets from the root mux down to the first branches take a double-width
# rule, for the lower resistance that the insertion budget counts on.
create_ndr -name $trunk_rule -width *2 -spacing *2
set trunk_nets {}
foreach port {clk_core hclk} {
  set level_nets [list [tree_root $port]]
  for {set level 0} {$level < $trunk_levels} {incr level} {
    set next {}
    foreach net $level_nets {
      lappend trunk_nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend next [[output_of $inst] getNet]
      }
    }
    set level_nets $next
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts $summary "[llength $trunk_nets] trunk nets at double width"

# TREE BALANCE
# The balance is judged on the placed tree at SS, with the clocks
# propagated through the first constraints.
set ::clock_tree_built 1
if {$port_reference_rule eq "per_corner"} {
  set_mode func_fast
  set_propagated_clock [all_clocks]
  set_mode func
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# The chains were stitched by placement alone. Now that every flop has its
# leaf, each chain runs leaf by leaf, so neighbours share a clock buffer.
# This comes ahead of the port-register balance, which must see the flops
# that now face the scan ports.
order_scan_chains $reports_dir/6_scan_order.rpt

proc latencies {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    error "no $clock latency at $corner"
  }
  dict get $found $corner
}

proc mean_latency {clock corner} {
  set times [dict values [latencies $clock $corner]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# PORT REGISTERS
# Port budgets count from the mean arrival, so every register on a port path
# should sit near it. A leaf whose port registers are early gets a buffer
# ahead of its driver. Where they are late, the clock gate above the leaf,
# or an ungated leaf's own driver, hangs higher on a buffer of its own,
# placed next to the driver of the net it joins, as the macro clock pins do.
# Other registers on the same leaves move with them and are left to the
# timing repair.
# The scan ports count too (port_registers in the settings), so the first
# and last flop of each chain are port registers.

proc port_leaves {corner} {
  set ports [port_registers]
  set mean [mean_latency clk_core $corner]
  set leaves {}
  dict for {pin time} [latencies clk_core $corner] {
    set name [get_full_name $pin]
    if {![dict exists $ports $name]} continue
    set net [[[ord::get_db_block] findITerm $name] getNet]
    dict lappend leaves [$net getName] [expr {$time - $mean}]
  }
  return $leaves
}

proc port_spread {corner} {
  set offsets [concat {*}[dict values [port_leaves $corner]]]
  expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}
}

puts $summary [format "port registers before the balance: spread %.1f ps at SS, %.1f ps at FF" \
  [port_spread slow] [port_spread fast]]
set raised 0
set lowered 0
set gate_feed_buffer [lindex $clock_buffers 2]
set leaf_delay_buffer [lindex $clock_buffers 0]
set before [port_leaves slow]

proc gate_above {inst} {
  while {$inst ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  return $inst
}

# Late gates first, judged by all their port registers
set gate_offsets {}
dict for {name offsets} $before {
  set driver [driver_inst [$block findNet $name]]
  set gate [gate_above $driver]
  if {$gate eq "NULL"} {
    set gate $driver
  }
  dict lappend gate_offsets [$gate getName] {*}$offsets
}
dict for {name offsets} $gate_offsets {
  if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] <= $port_leaf_late} continue
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  for {set level 0} {$level < $port_gate_lead_levels} {incr level} {
    set upper [driver_inst $net]
    if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} break
    set tap_driver $upper
    set net [[$upper findITerm A] getNet]
  }
  if {$level < $port_gate_lead_levels} continue
  lassign [$tap_driver getLocation] x y
  $input disconnect
  $input connect $net
  insert_buffer -buffer_cell $gate_feed_buffer -load_pins [get_pins $name/[[$input getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_gate_buffer -net_name port_gate_net
  incr raised
}
estimate_parasitics -placement

# Then early leaves
dict for {name offsets} [port_leaves slow] {
  if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] >= -$port_leaf_early} continue
  set driver [driver_inst [$block findNet $name]]
  set clock_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $leaf_delay_buffer -load_pins [get_pins [$driver getName]/$clock_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_leaf_buffer -net_name port_leaf_net
  incr lowered
}
estimate_parasitics -placement
puts $summary [format "port registers after the balance: %d clock gates raised, %d leaves given a buffer, spread %.1f ps at SS, %.1f ps at FF" \
  $raised $lowered [port_spread slow] [port_spread fast]]
dict for {name offsets} [port_leaves slow] {
  set old [dict get $before $name]
  puts $summary [format "  %-40s %4d registers, %6.1f to %6.1f ps before, %6.1f to %6.1f ps after" $name [llength $offsets] \
    [tcl::mathfunc::min {*}$old] [tcl::mathfunc::max {*}$old] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
flush $summary

# TIMING BEHIND THE TREE
# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

puts $summary "\nafter the tree"
puts $summary [slack_summary]
puts $summary [reference_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
flush $summary

# REPAIR
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $estimate_hold_margin {*}$hold_repair_extra_options
if {$hold_delay_on_branches} {
  source [file join [file dirname [info script]] hold_branches.tcl]
  puts $summary [move_hold_to_branches $estimate_hold_margin $setup_margin]
}
detailed_placement
check_placement

set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

estimate_parasitics -placement
puts $summary "\nafter repair"
puts $summary [slack_summary]
puts $summary [clock_summary]
puts $summary [cell_summary]
regexp {cell area ([\d.]+)} [cell_summary] -> cell_area
puts $summary [format "hold cells %d, %.1f um2 (%.2f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
report_path_causes $reports_dir/6_cts_failing.tsv

write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def
