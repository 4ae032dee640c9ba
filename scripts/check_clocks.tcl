set insertion_limit 350.0                ;# ps, clk_core and hclk sinks in func mode
set port_spread_limit 80.0               ;# ps, port registers of one clock
# A sink further than this from its clock's mean counts as carrying an offset.
# Half the port window, so a port register inside it cannot break the window alone.
set offset_threshold 40.0                ;# ps
set capped_clocks {clk_core hclk}
set excluded_ports {clk_core hclk scan_clk scan_mode scan_en rst_core_n hresetn}
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc verdict {name value limit fail} {
  set result [expr {$fail ? "FAIL" : "PASS"}]
  puts [format "CHECK %s %s %s %s" $name $value $limit $result]
  if {$fail} {
    incr ::failed
  }
}

proc format_slack {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return "-"
  }
  format %.1f $value
}

set failed 0

# SKEW SCHEDULE
# This step runs after the func sessions of both corners. It joins their sink
# tables into the report of the sinks given an offset, and adds the hold-buffer
# share from the cells check.
if {[env_or CLOCK_STEP analyse] eq "schedule"} {
  foreach corner {SS FF} {
    set table $out_dir/func_$corner.sinks.tsv
    if {![file readable $table]} {
      error "no sink table $table: run the func session at $corner first"
    }
    set channel [open $table]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] pin clock latency offset port setup_in hold_in setup_out hold_out
      dict set sinks $pin clock $clock
      dict set sinks $pin port $port
      dict set sinks $pin $corner [list $offset $setup_in $hold_in $setup_out $hold_out]
    }
    close $channel
  }

  set cells_log $::env(CELLS_LOG)
  set hold_share ""
  set channel [open $cells_log]
  while {[gets $channel line] >= 0} {
    regexp {^CHECK hold_buffer_area_pct (\S+)} $line -> hold_share
  }
  close $channel
  if {$hold_share eq ""} {
    error "no hold_buffer_area_pct in $cells_log"
  }

  set schedule $out_dir/skew_schedule.txt
  set channel [open $schedule w]
  puts $channel "Skew schedule of [env_or CHECK_DEF [env_or CHECK_NETLIST {}]]"
  puts $channel "Offsets are late clock arrivals less the clock's mean, in ps. Slacks are the worst setup and hold"
  puts $channel "slacks, in ps, of paths captured at the sink (in) and launched from it (out)."
  puts $channel ""
  set columns {offset_ss offset_ff setup_in_ss hold_in_ss setup_out_ss hold_out_ss
               setup_in_ff hold_in_ff setup_out_ff hold_out_ff}
  set header [format "%-64s %-8s %4s [string repeat { %12s} 10]" sink clock port {*}$columns]
  puts $channel $header
  puts $channel [string repeat - [string length $header]]
  set listed 0
  foreach pin [lsort [dict keys $sinks]] {
    set row [dict get $sinks $pin]
    if {![dict exists $row SS] || ![dict exists $row FF]} {
      continue
    }
    set offset_ss [lindex [dict get $row SS] 0]
    set offset_ff [lindex [dict get $row FF] 0]
    if {abs($offset_ss) <= $offset_threshold && abs($offset_ff) <= $offset_threshold} {
      continue
    }
    puts $channel [format "%-64s %-8s %4s [string repeat { %12s} 10]" \
      $pin [dict get $row clock] [dict get $row port] $offset_ss $offset_ff \
      {*}[lrange [dict get $row SS] 1 end] {*}[lrange [dict get $row FF] 1 end]]
    incr listed
  }
  puts $channel ""
  puts $channel "$listed sinks carry an offset of more than $offset_threshold ps at SS or FF."
  puts $channel "Hold buffers take $hold_share% of the standard-cell area."
  close $channel
  puts "NOTE $listed sinks with an offset, written to $schedule"
  exit 0
}

# INPUTS
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc_file $::env(CLOCK_SDC)
set def_file [env_or CHECK_DEF ""]
set netlist_file [env_or CHECK_NETLIST ""]
set spef_file [env_or CLOCK_SPEF ""]
set platform_dir [env_or PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
if {$def_file eq "" && $netlist_file eq ""} {
  error "set CHECK_DEF or CHECK_NETLIST"
}
foreach file [list $def_file $netlist_file $sdc_file $spef_file] {
  if {$file ne "" && ![file readable $file]} {
    error "cannot read $file"
  }
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
# The macro has a typical view only, and the constraints derate it.
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

if {$def_file ne ""} {
  read_def $def_file
  set source $def_file
} else {
  read_verilog $netlist_file
  link_design [env_or TOP aplite_hse]
  set source $netlist_file
}

# PARASITICS
# Without a SPEF the clock nets are estimated on M5, where the tree is routed.
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} elseif {$def_file eq ""} {
  set parasitics "none, a netlist has no wires"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# The port budgets in the constraints count from the mean arrival of a built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The timer passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift mode. The enable is freed
# here, so the gated branches of the tree are measured too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
puts "NOTE $mode $corner, $source, parasitics $parasitics"

# SINKS
# Register clock pins and every macro clock pin, each with its late rising
# arrival. That arrival carries the late derate of the constraints.
sta::find_timing_cmd 1
set sink_pins [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin] && $pin ni $sink_pins} {
        lappend sink_pins $pin
      }
    }
  }
}

set unclocked 0
set latency [dict create]
set sink_clock [dict create]
foreach pin $sink_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  dict set latency $name $arrival
  dict set sink_clock $name [get_name [lindex $clocks 0]]
  dict set sink_object $name $pin
}
if {[dict size $latency] == 0} {
  error "no clock reaches a register"
}
puts "NOTE [dict size $latency] sinks timed"
verdict unclocked_sinks_${mode}_$corner $unclocked 0 [expr {$unclocked > 0}]

# CLOCK TREE
# Every pin on a clock path from a source to a sink.
set tree_pins [dict create]
set pending [dict values $sink_object]
while {[llength $pending] > 0} {
  set next {}
  foreach pin $pending {
    set name [get_full_name $pin]
    if {[dict exists $tree_pins $name]} {
      continue
    }
    dict set tree_pins $name $pin
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set from [[$edges next] from_pin]
      if {[sta::is_clock $from]} {
        lappend next $from
      }
    }
    $edges finish
  }
  set pending $next
}
set stop_instances [dict create]
dict for {name pin} $tree_pins {
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set stop_instances [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

# PORT REGISTERS
# Registers reached from an input port, or reaching an output port, through
# combinational cells only. The walk stops at any register, macro or clock gate.
proc cone_registers {nets forward} {
  set found [dict create]
  set seen [dict create]
  set seen_nets [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen_nets [$net getName]]} {
        continue
      }
      dict set seen_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $::stop_instances $name]} {
          dict set found $name 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}
              && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set input_nets {}
set output_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  regsub {\[.*} [$bterm getName] "" base
  if {$base in $excluded_ports || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}
set port_instances [dict merge [cone_registers $input_nets 1] [cone_registers $output_nets 0]]
set is_port [dict create]
dict for {name pin} $sink_object {
  dict set is_port $name [dict exists $port_instances [[sta::sta_to_db_inst [$pin instance]] getName]]
}

# INSERTION AND SPREAD
set clock_names [lsort -unique [dict values $sink_clock]]
foreach clock $clock_names {
  set times {}
  set port_times {}
  dict for {name time} $latency {
    if {[dict get $sink_clock $name] ne $clock} {
      continue
    }
    lappend times $time
    if {[dict get $is_port $name]} {
      lappend port_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set max [tcl::mathfunc::max {*}$times]
  set min [tcl::mathfunc::min {*}$times]
  set clock_mean($clock) $mean
  set tag ${clock}_${mode}_$corner
  puts [format "NOTE %s: %d sinks, %d port registers, latency min %.1f mean %.1f max %.1f ps" \
    $clock [llength $times] [llength $port_times] $min $mean $max]

  if {$mode eq "func" && $clock in $capped_clocks} {
    verdict insertion_mean_ps_$tag [format %.1f $mean] $insertion_limit [expr {$mean > $insertion_limit}]
    verdict insertion_max_ps_$tag [format %.1f $max] $insertion_limit [expr {$max > $insertion_limit}]
  }
  if {[llength $port_times] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
    if {$mode eq "func"} {
      verdict port_spread_ps_$tag [format %.1f $spread] $port_spread_limit [expr {$spread > $port_spread_limit}]
    } else {
      puts [format "NOTE %s port register spread %.1f ps, not limited in %s mode" $clock $spread $mode]
    }
  } elseif {$mode eq "func"} {
    puts "CHECK port_spread_ps_$tag none $port_spread_limit FAIL"
    incr failed
  }
}

# OFFSETS
set offset_sinks {}
set port_offset_sinks {}
set over_cap 0
dict for {name time} $latency {
  set clock [dict get $sink_clock $name]
  set offset [expr {$time - $clock_mean($clock)}]
  dict set offsets $name $offset
  if {abs($offset) <= $offset_threshold} {
    continue
  }
  lappend offset_sinks $name
  if {[dict get $is_port $name]} {
    lappend port_offset_sinks $name
  }
  if {$clock in $capped_clocks && $time > $insertion_limit} {
    incr over_cap
  }
}
puts "NOTE [llength $offset_sinks] sinks depart from their clock's mean by more than $offset_threshold ps"
foreach name [lrange $port_offset_sinks 0 9] {
  puts [format "NOTE port register offset %+.1f ps at %s" [dict get $offsets $name] $name]
}
foreach name [lrange $offset_sinks 0 9] {
  puts [format "NOTE offset %+.1f ps at %s" [dict get $offsets $name] $name]
}
if {$mode eq "func"} {
  set count [llength $port_offset_sinks]
  verdict port_register_offsets_${mode}_$corner $count 0 [expr {$count > 0}]
  verdict offsets_over_cap_${mode}_$corner $over_cap 0 [expr {$over_cap > 0}]
}

# CLOCK SLEW
# The limit is read from the constraints, where set_max_transition -clock_path gives it.
set slew_limit ""
set channel [open $sdc_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
close $channel

set worst_slew 0.0
set worst_pin ""
set over_slew 0
dict for {name pin} $tree_pins {
  set vertex [lindex [$pin vertices] 0]
  set slew [tcl::mathfunc::max [sta::time_sta_ui [$vertex slew rise max]] [sta::time_sta_ui [$vertex slew fall max]]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over_slew
  }
}
if {$slew_limit eq ""} {
  puts [format "NOTE worst clock slew %.1f ps at %s over %d tree pins, and %s sets no clock-path limit" \
    $worst_slew $worst_pin [dict size $tree_pins] $sdc_file]
} else {
  puts [format "NOTE worst clock slew %.1f ps at %s, %d of %d tree pins over" $worst_slew $worst_pin $over_slew [dict size $tree_pins]]
  verdict clock_slew_ps_${mode}_$corner [format %.1f $worst_slew] $slew_limit [expr {$worst_slew > $slew_limit}]
}

# SINK TABLE
# Slack on the capture side is taken at the pins checked against the sink, and
# on the launch side at the pins that it drives. Only the func tables feed the
# skew schedule.
if {$mode ne "func"} {
  exit [expr {$failed > 0}]
}
set channel [open $out_dir/${mode}_$corner.sinks.tsv w]
puts $channel "pin\tclock\tlatency\toffset\tport\tsetup_in\thold_in\tsetup_out\thold_out"
dict for {name time} $latency {
  set pin [dict get $sink_object $name]
  array set worst {setup,in "" hold,in "" setup,out "" hold,out ""}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold recovery removal}} {
      set side in
    } elseif {[$edge role] eq "Reg Clk to Q"} {
      set side out
    } else {
      continue
    }
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property [$edge to_pin] $property]
      if {$worst($kind,$side) eq "" || $slack < $worst($kind,$side)} {
        set worst($kind,$side) $slack
      }
    }
  }
  $edges finish
  puts $channel [join [list $name [dict get $sink_clock $name] [format %.1f $time] \
    [format %.1f [dict get $offsets $name]] [dict get $is_port $name] \
    [format_slack $worst(setup,in)] [format_slack $worst(hold,in)] \
    [format_slack $worst(setup,out)] [format_slack $worst(hold,out)]] \t]
}
close $channel

exit [expr {$failed > 0}]
