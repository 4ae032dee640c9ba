# INPUTS
set role $::env(READBACK_ROLE)
set corner $::env(READBACK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK_DIR)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set design aplite_hse
set block_figures $work_dir/readback_block_$corner.tsv
file mkdir $work_dir

# SPECIFICATION
# Port budgets in ps, in and out, counted from the mean clock arrival at the
# block's registers. The minimum delay is 0 from the same point. A level with
# other periods or budgets gives its own in READBACK_PERIODS and
# READBACK_BUDGETS, in the same form.
set periods {clk_core 1000 hclk 2000 scan_clk 10000}
set budgets {ing clk_core 400 stash clk_core 550 pay clk_core 450 ahb hclk 900}
foreach {name variable} {periods READBACK_PERIODS budgets READBACK_BUDGETS} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}
set setup_uncertainty 30
set hold_uncertainty 8

# The Liberty tables are sampled at a few slews and loads and read back by
# interpolation, and the view lumps each port's wire into one capacitance, so
# the driver into it and its slew differ slightly from the extracted block.
set tolerance 5.0                        ;# ps, either way

proc ps {value} {
  if {$value eq "" || [string match -nocase *inf* $value]} {
    return -
  }
  format %.1f $value
}

# The worst slack and the port that it is found at.
proc worst_slack {direction args} {
  set worst {- -}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
      set port [get_full_name [$end pin]]
      if {$direction eq "in"} {
        foreach pin [[$end path] pins] {
          if {[string first / [get_full_name $pin]] < 0} {
            set port [get_full_name $pin]
          }
        }
      }
      set worst [list $slack $port]
    }
  }
  list [ps [lindex $worst 0]] [lindex $worst 1]
}

# Worst setup and hold slack of each interface, inputs from the port and
# outputs from a clock, so that the reset's path to ing_tready is left out.
proc interface_figures {} {
  set rows {}
  foreach {interface clock budget} $::budgets {
    foreach {direction type} {in input out output} {
      set ports [get_ports -quiet -filter "direction == $type" ${interface}_*]
      foreach {check side} {setup max hold min} {
        if {![llength $ports]} {
          set worst {- -}
        } elseif {$direction eq "in"} {
          set worst [worst_slack in -from $ports -path_delay $side]
        } else {
          set worst [worst_slack out -from [all_clocks] -to $ports -path_delay $side]
        }
        lappend rows [concat $interface $direction $check $worst]
      }
    }
  }
  return $rows
}

set failed 0
proc verdict {name value limit fail} {
  puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$fail ? "FAIL" : "PASS"}]]
  if {$fail} {
    set ::failed 1
  }
}

proc finish {} {
  puts [expr {$::failed ? "READBACK FAIL" : "READBACK PASS"}]
  exit $::failed
}

if {$role eq "block"} {
  # BLOCK
  # The routed block, flat, with the sign-off parasitics and the stand-alone
  # constraints, read in a session that has no arrival procedure loaded.
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
  read_db $results_dir/final.odb
  foreach lib [concat [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] $macro_libs] {
    read_liberty $lib
  }
  set sdc $handoff_dir/${design}_${mode}_$corner.sdc
  if {[catch {read_sdc $sdc} message]} {
    puts "ERROR $sdc: $message"
    verdict readback_block_reads_${mode}_$corner 1 0 1
    finish
  }
  verdict readback_block_reads_${mode}_$corner 0 0 0
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  puts [format "NOTE %s %s worst setup %.1f ps, hold %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$mode ne "func"} {
    finish
  }

  # An output whose net also drives the buffers of other outputs passes its
  # load on to them, and the view bounds their arcs at the largest load that
  # the first port allows.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr others [llength [lmap port [[$output getNet] getBTerms] {
            if {[$port getIoType] ne "OUTPUT"} continue
            set port
          }]]
        }
      }
    }
    if {$others} {
      puts "NOTE output [$bterm getName] drives $others other outputs through their buffers"
    }
  }

  set figures [open $block_figures.tmp w]
  foreach port [get_ports *] {
    puts $figures [join [list port [get_full_name $port] [get_property $port direction] \
      [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]] \t]
  }
  foreach row [interface_figures] {
    puts $figures [join [concat interface $row] \t]
  }
  close $figures
  file rename -force $block_figures.tmp $block_figures
  finish
}

# ABSTRACT
# The parent's view: the kit, the LEF and the Liberty of one corner, and a
# wrapper whose ports are the block's, taken from the hand-off netlist.
set liberty [expr {[info exists ::env(READBACK_LIBERTY)] ? $::env(READBACK_LIBERTY) : "$handoff_dir/${design}_$corner.lib"}]
set kit_lib $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
set wrapper $work_dir/readback_wrapper_$corner.v
set problems {}
foreach {command file} [list read_lef $platform_dir/lef/asap7_tech_1x_201209.lef \
                             read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                             read_lef $handoff_dir/$design.lef \
                             read_liberty $liberty \
                             read_liberty $kit_lib] {
  if {![file readable $file]} {
    lappend problems "cannot read $file"
  } elseif {[catch {$command $file} message]} {
    lappend problems "$command $file: $message"
  }
}

# WRAPPER
set ports {}
if {[catch {open $handoff_dir/final.v} netlist]} {
  lappend problems $netlist
} else {
  set header 0
  while {[gets $netlist line] >= 0} {
    if {[regexp "^\\s*module\\s+$design\\M" $line]} {
      set header 1
    } elseif {$header && [regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [concat $direction $range $name]
    } elseif {$header && [regexp {^\s*(wire|endmodule|\w+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist
}
if {![llength $ports]} {
  lappend problems "$handoff_dir/final.v declares no port of $design"
}
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join [lmap port $ports {lindex $port end}] {, }]);"
foreach port $ports {
  puts $file "  [join $port { }];"
}
puts $file "  $design u_block ([join [lmap port $ports {string cat . [lindex $port end] ( [lindex $port end] )}] {, }]);"
puts $file "endmodule"
close $file
if {![llength $problems] && [catch {read_verilog $wrapper; link_design ${design}_wrapper} message]} {
  lappend problems "link: $message"
}
foreach problem $problems {
  puts "ERROR $problem"
}
verdict readback_reads_$corner [llength $problems] 0 [llength $problems]
if {$failed} {
  finish
}

# LINKS
# Every port bit of the netlist must meet a LEF pin and a Liberty pin of the
# block, and neither view may have a pin that the netlist lacks.
set bits {}
foreach port $ports {
  set name [lindex $port end]
  if {[regexp {\[(\d+):(\d+)\]} [lindex $port 1] -> high low]} {
    for {set index $low} {$index <= $high} {incr index} {
      lappend bits "$name\[$index\]"
    }
  } else {
    lappend bits $name
  }
}
set master [[ord::get_db] findMaster $design]
set lef_pins [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $mterm getName
}]
set liberty_pins [lmap pin [get_lib_pins $design/*] {
  if {[$pin is_bus]} continue
  get_name $pin
}]
set unlinked {}
set block [get_cells u_block]
set cell [$block liberty_cell]
if {$cell eq "NULL" || [get_name $cell] ne $design} {
  lappend unlinked "u_block has no Liberty cell $design"
}
foreach bit $bits {
  set pin [get_pins -quiet u_block/$bit]
  if {$pin eq "" || [$pin liberty_port] eq "NULL"} {
    lappend unlinked "u_block/$bit has no Liberty pin"
  }
}
foreach {view names} [list LEF $lef_pins Liberty $liberty_pins] {
  foreach bit $bits {
    if {$bit ni $names} {
      lappend unlinked "$bit is not in the $view view"
    }
  }
  foreach name $names {
    if {$name ni $bits} {
      lappend unlinked "$name of the $view view is no port of the netlist"
    }
  }
}
foreach line [lrange $unlinked 0 19] {
  puts "ERROR $line"
}
verdict readback_unlinked_pins_$corner [llength $unlinked] 0 [llength $unlinked]

# ARCS
# A port that has a path in the block needs the arcs for it: a setup arc or a
# hold arc into an input, unless the input is a clock or drives an arc of its
# own, and an arc into an output. One check arc per clock, and two arcs per
# clock into an output (early and late), make one arc set.
if {![file readable $block_figures]} {
  puts "ERROR no block figures in $block_figures"
  verdict readback_block_figures_$corner 0 1 1
  finish
}
set block_ports {}
set block_rows {}
set source [open $block_figures]
foreach line [split [read -nonewline $source] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port { dict set block_ports [lindex $fields 1] [lrange $fields 2 end] }
    interface { dict set block_rows [join [lrange $fields 1 3] " "] [lrange $fields 4 5] }
  }
}
close $source

set missing {}
set repeated {}
set untimed {}
dict for {name figures} $block_ports {
  lassign $figures direction setup hold
  if {$setup eq "-" && $hold eq "-"} {
    lappend untimed $name
    continue
  }
  set pin [get_pins -quiet u_block/$name]
  if {$pin eq ""} {
    continue
  }
  set sets {}
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq "wire"} continue
    dict incr sets "[get_full_name [$edge from_pin]] [$edge role]"
  }
  set drives 0
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] ne "wire"} {
      set drives 1
    }
  }
  set roles [lmap key [dict keys $sets] {lindex $key end}]
  if {$direction eq "input"} {
    if {!$drives && $setup ne "-" && "setup" ni $roles && "recovery" ni $roles} {
      lappend missing "$name: no setup arc"
    }
    if {!$drives && $hold ne "-" && "hold" ni $roles && "removal" ni $roles} {
      lappend missing "$name: no hold arc"
    }
  } elseif {![dict size $sets]} {
    lappend missing "$name: no arc from a clock"
  }
  dict for {key count} $sets {
    if {$count > ([regexp {(setup|hold|recovery|removal)$} $key] ? 1 : 2)} {
      lappend repeated "$name: $count arcs $key"
    }
  }
}
foreach line [concat [lrange $missing 0 19] [lrange $repeated 0 19]] {
  puts "ERROR $line"
}
puts "NOTE [llength $untimed] ports have no path in the block and need no arc: [join $untimed { }]"
verdict readback_missing_arcs_$corner [llength $missing] 0 [llength $missing]
verdict readback_repeated_arcs_$corner [llength $repeated] 0 [llength $repeated]

# CONSTRAINTS
# Each clock at its period on its wrapper port. The budgets count from a
# virtual clock late by the clock's mean arrival at the block's registers,
# which the stand-alone constraints state.
set means {}
set source [open $handoff_dir/${design}_func_$corner.sdc]
set constraints [split [read -nonewline $source] \n]
close $source
foreach line $constraints {
  if {[regexp {^# Mean clock arrival at the registers \(ps\):((?:\s+\w+\s+[0-9.]+)+)\s*$} $line -> pairs]} {
    set means $pairs
  }
}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock [lsort -unique [lmap {interface clock budget} $budgets {set clock}]] {
  if {![dict exists $means $clock]} {
    puts "ERROR the functional constraints give no mean arrival of $clock"
    verdict readback_mean_arrival_$corner 0 1 1
    finish
  }
  create_clock -name ${clock}_at_registers -period [dict get $periods $clock]
  set_clock_latency [dict get $means $clock] [get_clocks ${clock}_at_registers]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The block's sign-off drivers, loads and global derates, from its constraints,
# so that the two figures compare. The view's check arcs carry the block's
# derates and its clock-to-output arcs carry none. A global derate, as a parent
# sets its own, falls on cell and net delays and not on checks, so each is
# counted once.
foreach line $constraints {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $line] || [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line]} {
    eval $line
  }
}

foreach {interface clock budget} $budgets {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  set reference [get_clocks ${clock}_at_registers]
  if {[llength $inputs]} {
    set_input_delay -clock $reference -max $budget $inputs
    set_input_delay -clock $reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $reference -max $budget $outputs
    set_output_delay -clock $reference -min 0 $outputs
  }
}

# SLACK AGAINST THE BLOCK
puts [format "%-9s %-9s %-5s %-6s %10s %13s %10s  %s" interface direction check corner "block ps" "abstract ps" "diff ps" result]
set differ 0
set notes {}
foreach row [interface_figures] {
  lassign $row interface direction check slack port
  set key "$interface $direction $check"
  lassign [expr {[dict exists $block_rows $key] ? [dict get $block_rows $key] : {- -}}] reference block_port
  if {$reference eq "-" || $slack eq "-"} {
    set difference -
    set fail [expr {$reference ne $slack}]
  } else {
    set difference [format %.1f [expr {$slack - $reference}]]
    set fail [expr {abs($difference) > $tolerance}]
  }
  incr differ $fail
  puts [format "%-9s %-9s %-5s %-6s %10s %13s %10s  %s" $interface $direction $check $corner $reference $slack $difference \
    [expr {$fail ? "FAIL" : "PASS"}]]
  if {$fail} {
    lappend notes "NOTE $key $corner: worst at $port in the view, at $block_port in the block"
  }
}
foreach note $notes {
  puts $note
}
verdict readback_slack_rows_$corner $differ 0 $differ
finish
