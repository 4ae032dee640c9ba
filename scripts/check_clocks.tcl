set insertion_limit 350.0                ;# ps, clk_core and hclk sinks in func mode
set port_spread_limit 80.0               ;# ps, port registers of one clock
# A sink further than this from its clock's mean is checked as a skewed sink.
# Half the port window, so a port register inside it cannot break the window alone.
set offset_threshold 40.0                ;# ps
set capped_clocks {clk_core hclk}
set excluded_ports {clk_core hclk scan_clk scan_mode scan_en rst_core_n hresetn}
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

# OFFSET RULE
# A cell on a clock path that is neither one of the tree builder's buffers and
# gate copies nor one of the design's root muxes and clock gates was put there
# by the flow or by repair, and gives every sink below it an offset. Every
# macro clock pin counts as well, because the flow chooses its net.
set tree_cell_pattern {^(clkbuf|clone)_}
set design_clock_cell_pattern {(\.u_icg|_clock_mux\.u_(func|scan|out)_nand)$}
set flow_cell_pattern {^macro_clock_buffer}
set macro_clock_pins {rclk {macro read clock, early by design} wclk {macro write clock, at mean}}
set macro_count 8                        ;# two clock pins each
set spare_prefix spare_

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
set table_columns {pin clock latency offset port kind added setup_in hold_in setup_out hold_out}

# SKEW SCHEDULE
# This step runs in plain Tcl after the func sessions of both corners. It joins
# their sink tables, the cells log and the tree builder's skew target into the
# report. Nothing is written unless every input reads cleanly.
if {[env_or CLOCK_STEP analyse] eq "schedule"} {
  set schedule $out_dir/skew_schedule.txt
  file delete $schedule

  # Sink tables
  set sinks [dict create]
  set layouts {}
  foreach corner {SS FF} {
    set table $out_dir/func_$corner.sinks.tsv
    if {![file readable $table]} {
      verdict schedule_table_$corner missing readable 1
      continue
    }
    set channel [open $table]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set unparsed 0
    if {[regexp {^# layout (\S+), parasitics (.+)$} [lindex $lines 0] -> layout parasitics($corner)]} {
      lappend layouts $layout
    } else {
      incr unparsed
    }
    if {[lindex $lines 1] ne [join $table_columns \t]} {
      incr unparsed
    }
    set rows 0
    foreach line [lrange $lines 2 end] {
      set fields [split $line \t]
      lassign $fields pin clock latency offset port kind added
      set slacks [lrange $fields 7 end]
      set valid [expr {[llength $fields] == [llength $table_columns] && $clock ne "" && $added ne ""
                       && [string is double -strict $latency] && [string is double -strict $offset]
                       && $port in {0 1} && $kind in {register macro}}]
      foreach slack $slacks {
        if {$slack ne "-" && ![string is double -strict $slack]} {
          set valid 0
        }
      }
      if {$valid && [dict exists $sinks $pin]} {
        set known [dict get $sinks $pin]
        if {[dict exists $known $corner] || [dict get $known clock] ne $clock || [dict get $known port] ne $port
            || [dict get $known kind] ne $kind || [dict get $known added] ne $added} {
          set valid 0
        }
      }
      if {!$valid} {
        incr unparsed
        continue
      }
      dict set sinks $pin clock $clock
      dict set sinks $pin port $port
      dict set sinks $pin kind $kind
      dict set sinks $pin added $added
      dict set sinks $pin $corner [list $offset {*}$slacks]
      incr rows
    }
    verdict schedule_unparsed_lines_$corner $unparsed 0 [expr {$unparsed > 0}]
    verdict schedule_sinks_$corner $rows 1 [expr {$rows < 1}]
  }
  if {[llength $layouts] == 2} {
    verdict schedule_tables_of_one_layout [lsort -unique $layouts] [lindex $layouts 0] \
      [expr {[lindex $layouts 0] ne [lindex $layouts 1]}]
  }

  # Hold buffers
  set cells_log [env_or CELLS_LOG ""]
  set cells_source ""
  set hold_share ""
  set hold_note ""
  if {[file readable $cells_log]} {
    set channel [open $cells_log]
    while {[gets $channel line] >= 0} {
      regexp {^NOTE source (\S+)$} $line -> cells_source
      regexp {^CHECK hold_buffer_area_pct (\S+) (\S+) } $line -> hold_share hold_limit
      regexp {^NOTE (\d+) hold buffers .*, (\S+) um2 of (\S+) um2} $line -> hold_count hold_area cell_area
    }
    close $channel
  }
  verdict schedule_hold_share [expr {$hold_share eq "" ? "missing" : $hold_share}] "$cells_log" \
    [expr {![string is double -strict $hold_share]}]
  if {[llength $layouts] > 0} {
    verdict schedule_cells_log_layout [expr {$cells_source eq "" ? "missing" : $cells_source}] [lindex $layouts 0] \
      [expr {$cells_source ne [lindex $layouts 0]}]
  }

  # Skew band
  # The tree builder's own skew target bounds the spread of the ordinary sinks.
  set settings [env_or CLOCK_SETTINGS [file join [file dirname [info script]] .. flow settings.tcl]]
  set band ""
  if {[file readable $settings]} {
    set channel [open $settings]
    while {[gets $channel line] >= 0} {
      regexp {^\s*set\s+clock_max_skew\s+([0-9.]+)} $line -> band
    }
    close $channel
  }
  verdict schedule_skew_band_ps [expr {$band eq "" ? "missing" : $band}] $settings [expr {$band eq ""}]
  if {$failed > 0} {
    exit 1
  }

  # Listed sinks
  set macro_pins {}
  set registers {}
  foreach pin [lsort [dict keys $sinks]] {
    if {[dict get $sinks $pin kind] eq "macro"} {
      lappend macro_pins $pin
    } elseif {[dict get $sinks $pin added] ne "-"} {
      lappend registers $pin
    }
  }
  set listed [concat $macro_pins $registers]
  set expected_pins [expr {$macro_count * [dict size $macro_clock_pins]}]
  foreach corner {SS FF} {
    set found 0
    foreach pin $macro_pins {
      incr found [dict exists $sinks $pin $corner]
    }
    verdict schedule_macro_clock_pins_$corner $found $expected_pins [expr {$found < $expected_pins}]
  }
  set without_figures {}
  foreach pin $listed {
    foreach corner {SS FF} {
      if {![dict exists $sinks $pin $corner] || [lsearch -not -exact [lrange [dict get $sinks $pin $corner] 1 end] -] < 0} {
        lappend without_figures "$pin at $corner"
      }
    }
  }
  verdict schedule_listed_sinks_without_figures [llength $without_figures] 0 [expr {[llength $without_figures] > 0}]
  foreach item [lrange $without_figures 0 9] {
    puts "NOTE no offset or slack for $item"
  }
  if {$failed > 0} {
    exit 1
  }

  # Intent
  foreach pin $listed {
    set added [dict get $sinks $pin added]
    set repaired [lsearch -all -inline -not -regexp [expr {$added eq "-" ? {} : [split $added ,]}] $flow_cell_pattern]
    if {[dict get $sinks $pin kind] eq "macro"} {
      set intent [expr {[dict exists $macro_clock_pins [file tail $pin]]
                        ? [dict get $macro_clock_pins [file tail $pin]] : "macro clock pin"}]
      if {[llength $repaired] > 0} {
        append intent ", repair"
      }
    } elseif {[llength $repaired] > 0} {
      set intent repair
    } else {
      set intent "flow buffer"
    }
    dict set sinks $pin intent $intent
  }

  # Tree spread
  set spread_lines {}
  set worst_lines {}
  foreach clock $capped_clocks {
    foreach corner {SS FF} {
      set offsets {}
      dict for {pin row} $sinks {
        if {[dict get $row clock] eq $clock && [dict get $row kind] eq "register" && [dict get $row added] eq "-"
            && [dict exists $row $corner]} {
          lappend offsets [list $pin [lindex [dict get $row $corner] 0]]
        }
      }
      if {[llength $offsets] == 0} {
        lappend spread_lines [format "%-9s %-6s %7d %8s %8s %8s %8s" $clock $corner 0 - - - -]
        continue
      }
      set values [lmap item $offsets {lindex $item 1}]
      set count [llength $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
      set sum_squares 0.0
      foreach value $values {
        set sum_squares [expr {$sum_squares + ($value - $mean) ** 2}]
      }
      set beyond [llength [lmap value $values {expr {abs($value) > $band ? 1 : [continue]}}]]
      lappend spread_lines [format "%-9s %-6s %7d %+8.1f %+8.1f %8.1f %8d" $clock $corner $count \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {sqrt($sum_squares / $count)}] $beyond]
      set ranked [lsort -real -decreasing -index 1 [lmap item $offsets {list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1]}]]
      foreach item [lrange $ranked 0 2] {
        lassign $item pin magnitude value
        lappend worst_lines [format "%-9s %-6s %+8.1f  %-6s %s" $clock $corner $value \
          [expr {$magnitude > $band ? "beyond" : "inside"}] $pin]
      }
    }
  }

  # Report
  set sink_width [tcl::mathfunc::max 4 {*}[lmap pin $listed {string length $pin}]]
  set intent_width [tcl::mathfunc::max 6 {*}[lmap pin $listed {string length [dict get $sinks $pin intent]}]]
  set lead [format "%-*s %-9s %-4s %-*s" $sink_width "" "" "" $intent_width ""]
  set group [format "%7s   %-13s   %-13s" "" "-- capture --" "-- launch ---"]
  set names [format "%7s %7s %7s %7s %7s" offset setup hold setup hold]
  set corner_width [string length $names]
  set rule [string repeat - [expr {[string length $lead] + 2 * (2 + $corner_width) + 13}]]

  set channel [open $schedule w]
  puts $channel "Skew schedule of aplite_hse"
  puts $channel "Generator   scripts/check_clocks.tcl, schedule step of make check-clocks"
  puts $channel "Layout      [lindex $layouts 0]"
  puts $channel "Parasitics  SS $parasitics(SS)"
  puts $channel "            FF $parasitics(FF)"
  puts $channel "Cells log   $cells_log"
  puts $channel ""
  puts $channel "A sink is listed when it is a macro clock pin, whose net the flow chooses, or when its clock path"
  puts $channel "from the port passes a cell that is neither a tree buffer or gate copy of the tree builder (clkbuf_*,"
  puts $channel "clone_<N>_*) nor a root mux or clock gate of the design (*_clock_mux.u_*_nand, *.u_icg). Cells"
  puts $channel "named macro_clock_buffer* are placed by the clock tree script. Any other such cell is taken as repair"
  puts $channel "and is named in the last column. Every other sink is an ordinary tree sink."
  puts $channel ""
  puts $channel "Offsets are late rising clock arrivals less the mean arrival of every sink of the same clock at that"
  puts $channel "corner, in ps. Slacks are the worst setup and hold slacks, in ps, of the paths captured at the sink"
  puts $channel "and of those launched from it. A dash means that no constrained path exists on that side."
  puts $channel ""
  puts $channel "LISTED SINKS"
  set corner_rule [string repeat - [expr {$corner_width - 3}]]
  puts $channel [string trimright [format "%s  SS %s  FF %s" $lead $corner_rule $corner_rule]]
  puts $channel [string trimright [format "%s  %-*s  %s" $lead $corner_width $group $group]]
  puts $channel [format "%-*s %-9s %-4s %-*s  %s  %s  %s" $sink_width sink clock port $intent_width intent $names $names "added cells"]
  puts $channel $rule
  set listed_ports 0
  foreach pin $listed {
    set row [dict get $sinks $pin]
    set figures {}
    foreach corner {SS FF} {
      lassign [dict get $row $corner] offset setup_in hold_in setup_out hold_out
      lappend figures [format "%+7.1f %7s %7s %7s %7s" $offset $setup_in $hold_in $setup_out $hold_out]
    }
    set port [expr {[dict get $row port] ? "yes" : "no"}]
    incr listed_ports [dict get $row port]
    puts $channel [format "%-*s %-9s %-4s %-*s  %s  %s  %s" $sink_width $pin [dict get $row clock] $port \
      $intent_width [dict get $row intent] {*}$figures [string map {, " "} [dict get $row added]]]
  }
  puts $channel ""
  puts $channel [format "%-18s %5d" "Listed sinks" [llength $listed]]
  puts $channel [format "%-18s %5d" "Macro clock pins" [llength $macro_pins]]
  puts $channel [format "%-18s %5d" "Registers" [llength $registers]]
  puts $channel [format "%-18s %5d" "Port registers" $listed_ports]
  puts $channel ""
  puts $channel "TREE SPREAD"
  puts $channel "Ordinary tree sinks of the capped clocks. The band is the tree builder's skew target of $band ps,"
  puts $channel "applied to the offset about the clock's mean."
  puts $channel ""
  puts $channel [format "%-9s %-6s %7s %8s %8s %8s %8s" clock corner sinks min max "std dev" beyond]
  puts $channel [string repeat - 59]
  foreach line $spread_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Largest offsets of ordinary sinks, three for each clock and corner:"
  puts $channel ""
  puts $channel [format "%-9s %-6s %8s  %-6s %s" clock corner offset band sink]
  puts $channel [string repeat - 59]
  foreach line $worst_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "HOLD BUFFERS"
  if {[info exists hold_count]} {
    puts $channel [format "%s hold buffers take %s um2 of %s um2 of standard-cell area, %s%% against a limit of %s%%." \
      $hold_count $hold_area $cell_area $hold_share $hold_limit]
  } else {
    puts $channel "Hold buffers take $hold_share% of the standard-cell area, against a limit of $hold_limit%."
  }
  close $channel
  puts "NOTE [llength $listed] sinks listed, written to $schedule"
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
set macro_pin [dict create]
set sink_pins [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      dict set macro_pin [get_full_name $pin] 1
      if {$pin ni $sink_pins} {
        lappend sink_pins $pin
      }
    }
  }
}

# USED SPARES
# A fix lists the spares that it takes into the function, one name a line.
set used_spares [dict create]
set used_file [env_or USED_SPARES ""]
if {$used_file ne ""} {
  set channel [open $used_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] > 1} {
      error "$used_file:$number: more than one name"
    }
    foreach name $words {
      if {![string match $spare_prefix* $name] || [[ord::get_db_block] findInst $name] eq "NULL"} {
        error "$used_file names $name, which is no spare of $source"
      }
      dict set used_spares $name 1
    }
  }
  close $channel
  puts "NOTE [dict size $used_spares] spares listed as used in $used_file"
}

# Spare flops are tied off until an ECO uses them. Their clock pins are left
# out of the sinks and of the unclocked count, and no clock may reach them. A
# used spare flop is an ordinary sink.
set unclocked {}
set spare_pins 0
set used_pins 0
set clocked_spares {}
set latency [dict create]
set sink_clock [dict create]
foreach pin $sink_pins {
  set clocks [get_property $pin clocks]
  set inst_name [get_full_name [$pin instance]]
  if {[dict exists $used_spares $inst_name]} {
    incr used_pins
  } elseif {[string match $spare_prefix* $inst_name]} {
    incr spare_pins
    if {[llength $clocks] > 0} {
      lappend clocked_spares [get_full_name $pin]
    }
    continue
  }
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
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
    lappend unclocked [get_full_name $pin]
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
foreach name [lrange $unclocked 0 9] {
  puts "NOTE no clock reaches $name"
}
verdict unclocked_sinks_${mode}_$corner [llength $unclocked] 0 [expr {[llength $unclocked] > 0}]
if {$used_pins > 0} {
  puts "NOTE $used_pins used spare flops are counted as sinks"
}
if {$spare_pins > 0} {
  puts "NOTE $spare_pins spare flops are left out of the sinks and of the unclocked count"
  if {$mode eq "shift"} {
    puts "NOTE scan shift: the $spare_pins spare flops have their clock pins tied low until an ECO uses them, and unclocked_sinks_${mode}_$corner leaves them out"
  }
}
foreach name [lrange $clocked_spares 0 9] {
  puts "NOTE spare flop clocked at $name"
}
verdict spare_flops_clocked_${mode}_$corner [llength $clocked_spares] 0 [expr {[llength $clocked_spares] > 0}]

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

# CELLS ON THE CLOCK PATHS
# Every cell between the clock port and a sink that the offset rule picks out.
# Only func mode is traced, because in shift mode every path passes the scan
# clock's port buffer.
proc added_cells {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::added_above $name]} {
    return [dict get $::added_above $name]
  }
  set cells {}
  if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![regexp $::tree_cell_pattern $inst] && ![regexp $::design_clock_cell_pattern $inst]} {
      lappend cells $inst
    }
  }
  # The pulse width checks of a clock pin are edges onto itself.
  dict set ::added_above $name {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set from [[$edges next] from_pin]
    if {$from ne $pin && [sta::is_clock $from]} {
      lappend cells {*}[added_cells $from]
    }
  }
  $edges finish
  set cells [lsort -unique $cells]
  dict set ::added_above $name $cells
  return $cells
}

if {$mode eq "func"} {
  set added_above [dict create]
  set given 0
  set given_ports 0
  dict for {name pin} $sink_object {
    dict set added $name [added_cells $pin]
    if {[dict exists $macro_pin $name] || [llength [dict get $added $name]] > 0} {
      incr given
      incr given_ports [dict get $is_port $name]
    }
  }
  puts "NOTE $given sinks given an offset by the flow or by repair, [dict size $macro_pin] macro clock pins and $given_ports port registers among them"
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
puts $channel "# layout $source, parasitics $parasitics"
puts $channel [join $table_columns \t]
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
    [expr {[dict exists $macro_pin $name] ? "macro" : "register"}] \
    [expr {[llength [dict get $added $name]] > 0 ? [join [dict get $added $name] ,] : "-"}] \
    [format_slack $worst(setup,in)] [format_slack $worst(hold,in)] \
    [format_slack $worst(setup,out)] [format_slack $worst(hold,out)]] \t]
}
close $channel

exit [expr {$failed > 0}]
