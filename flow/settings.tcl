# INPUTS
set design aplite_hse
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$macro_master.lib]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Setup is repaired at SS and hold at SS and FF. The macro has one typical
# view, which serves both corners under its own derate.
proc read_corner_libraries {} {
  if {$::port_reference_rule eq "per_corner"} {
    read_scene_libraries
    return
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# PORT BUDGET REFERENCE
# Port budgets count from the register nearest the mean clock arrival, which
# sign-off takes at each corner in a session of its own. With the rule
# "shared" both corners share one functional mode, whose constraints take one
# register for both. With "per_corner" each corner has a functional mode of
# its own (func at SS, func_fast at FF), and the register is taken from that
# mode's corner alone: sign-off's helper is narrowed to the scenes named in
# port_reference_scenes whenever an SDC sources it.
set port_reference_rule shared

proc read_scene_libraries {{slow_spef ""} {fast_spef ""}} {
  foreach lib [concat $::slow_libs $::macro_libs $::fast_libs] {
    read_liberty $lib
  }
  set_mode func
  define_scene slow -liberty [concat $::slow_libs $::macro_libs] {*}[expr {$slow_spef ne "" ? [list -spef $slow_spef] : {}}]
  set_mode func_fast
  define_scene fast -liberty [concat $::fast_libs $::macro_libs] {*}[expr {$fast_spef ne "" ? [list -spef $fast_spef] : {}}]
  set_mode shift
  define_scene shift_slow -liberty [concat $::slow_libs $::macro_libs] {*}[expr {$slow_spef ne "" ? [list -spef $slow_spef] : {}}]
  define_scene shift_fast -liberty [concat $::fast_libs $::macro_libs] {*}[expr {$fast_spef ne "" ? [list -spef $fast_spef] : {}}]
  set_mode func
}

proc narrow_port_reference {command code result op} {
  if {![info exists ::port_reference_scenes] || ![string match */signoff/sdc.tcl [lindex $command end]]} {
    return
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    rename ::clock_arrival::all_sinks ""
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found [::clock_arrival::all_sinks $clock]
    if {[info exists ::port_reference_scenes]} {
      set found [dict filter $found script {scene pins} {expr {$scene in $::port_reference_scenes}}]
    }
    return $found
  }
}

proc read_functional_sdc {} {
  if {$::port_reference_rule ne "per_corner"} {
    read_sdc -mode func $::env(SDC_FILE)
    note_port_references func
    return
  }
  if {[lsearch [trace info execution source] {leave narrow_port_reference}] < 0} {
    trace add execution source leave narrow_port_reference
  }
  foreach {mode scene} {func slow func_fast fast} {
    set ::port_reference_scenes $scene
    read_sdc -mode $mode $::env(SDC_FILE)
    note_port_references $mode
  }
  unset ::port_reference_scenes
}

# The reference pins that the constraints took, by mode and clock, for the
# stage reports.
proc reference_summary {} {
  set lines {}
  dict for {mode clocks} $::port_references {
    dict for {clock pin} $clocks {
      lappend lines [format "port budget reference %-9s %-8s %s" $mode $clock $pin]
    }
  }
  join $lines \n
}

proc note_port_references {mode} {
  foreach {clock words} [list clk_core [expr {[info exists ::outside_core] ? $::outside_core : ""}] \
      hclk [expr {[info exists ::outside_hclk] ? $::outside_hclk : ""}]] {
    set at [lsearch $words -reference_pin]
    dict set ::port_references $mode $clock [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
  }
}

# FLOORPLAN
set core_utilization 52.0
set core_aspect_ratio 1.5                ;# height over width
set place_site asap7sc7p5t
# The margin and the row count keep both macro rows on M4 tracks: 2.16 um is a
# whole number of rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um), and
# so is every eighth row.
set core_margin 2.16
set row_multiple 8
set core_outline {720 2378}              ;# rows and sites: core 128.41 x 194.40 um, die 132.73 x 198.72 um

# MACROS
set macro_channel 5.6                    ;# west of every macro, for its M4 pins
set macro_halo {2.16 2.16}               ;# x y, kept free of rows
set macro_access_layer M5                 ;# vias into the M4 pins
set macro_track_gap 0.030                 ;# edge to the nearest access track west of it
set macro_bank_pattern {bank\W*([01])}

# PINS
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5 M7}
set pin_track_step 2
set pin_length 0.24
set pin_corner_margin 2.0
set pins_west {ing_*}
set pins_east_upper {stash_*}
set pins_east_lower {pay_*}
set pins_south {clk_core scan_clk hclk rst_core_n hresetn scan_mode scan_en ahb_* scan_in* scan_out*}

# TAPS AND TIES
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14                     ;# shorter pieces, as in the macro channels, get no tap

# POWER GRID
set rail_width 0.018
# layer width pitch offset, pitch between straps of one net
set straps {
  M5 0.12  10.8 2.7
  M6 0.288 5.4  2.7
  M7 0.288 10.8 5.4
  M8 1.6   5.4  1.35
  M9 1.6   5.4  1.35
}
set macro_straps {
  M5 0.12  2.16 0.6
  M7 0.288 4.32 1.0
}
# V6 and V8 arrays at the default pitch break the via spacing rules.
set cut_pitch {M6 {0.34 0.08} M8 0.114}
set supply_voltage 0.7                   ;# typical corner, where the drop is judged
# A level may add M5 straps to the core grid, each over the core's whole
# height: net and the x of its centre line in um.
set extra_m5_straps {}
# It may also add M5 straps over part of the height: net, x of the centre
# line, bottom and top in um.
set extra_m5_segments {}
# A level may keep every cell off the row ends that are fed from one side,
# where both nets have a strap within this many um of the end: a hard
# placement blockage from the end to the farther strap, taken out again
# before the fill. 0 keeps none.
set one_sided_keep_off 0.0

# SCAN
set scan_flop_pattern {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$}
set scan_enable_port scan_en
set scan_chains 16
set scan_cell_pattern {^SDFHx}
set clock_cell_pattern {^(BUF|INV|ICG)x}    ;# cells that a clock passes on its way to the flops
set sync_first_stage_pattern {\.stage1\M}      ;# first flop of every synchronizer
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_enable_max_fanout 32
set scan_order_rise_tolerance 2.0        ;# ps, a later leaf next in a chain at no cost
set scan_order_rise_weight 20.0          ;# um of link per ps beyond it

# PORT BUFFERS
# Every port that switches must meet a buffer or an inverter first. The ready
# inputs drive their whole slice select trees, so they get a strong buffer.
set port_buffer_cell BUFx4_ASAP7_75t_L
set fast_buffer_cell BUFx12f_ASAP7_75t_SL
set fast_buffer_ports {stash_tready pay_tready scan_clk}   ;# the ready select trees and the scan clock root
set port_buffer_pattern {^(BUF|INV|HB)}

# The clock ports and the supplies are left alone, and so is scan_en, whose
# tree is rebuilt when the chains are stitched. Any other port whose net touches
# a logic input, whose output is driven by logic, or whose output net also
# feeds anything inside, is returned. A parent's load on such an output would
# slow the logic behind it, which no timing view can show.
proc output_feeds_inside {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Timing-driven placement puts buffers of its own on a few inputs and
# places them by their loads: in the first two-lane layout six AHB inputs
# drove one buffer 120 to 180 um inside, and the read-back found their hold
# 5.7 to 8.8 ps better in the view. A level may count such a buffer as
# logic by setting a reach. The one-lane releases were laid out without
# one, and are rebuilt the same way.
set port_buffer_reach 1e9                ;# um from the pin's centre to the buffer's origin
set lock_port_buffers 0                  ;# hold port buffers in place after placement
set lock_scan_in_buffers 0               ;# and the scan_in buffers after stitching
proc pin_distance {bterm inst} {
  set box [$bterm getBBox]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}
}

proc ports_on_logic {} {
  # scan_clk feeds both clock muxes, so it gets a buffer of its own like any
  # other port; the functional clocks each feed one mux input.
  set clock_ports [lmap port [get_ports [list clk_core hclk $::scan_enable_port]] {get_full_name $port}]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    if {[$bterm getIoType] eq "OUTPUT" && [output_feeds_inside $net]} {
      lappend found [$bterm getName]
      continue
    }
    # An input must meet one buffer, which placement keeps at the pin. An
    # inverter or gate placed far inside left ahb_haddr[8] with 23 fF of port
    # wire, and the timing view then read its hold 6.5 ps better than the
    # block has it. Hold repair may size a scan_in buffer down to a delay
    # cell, which serves as well.
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm isOutputSignal]} continue
        set iterm
      }]
      if {[llength $loads] > 1
          || ([llength $loads] == 1 && ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])
          || ([llength $loads] == 1 && [pin_distance $bterm [[lindex $loads 0] getInst]] > $::port_buffer_reach)} {
        lappend found [$bterm getName]
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      set drives [$iterm isOutputSignal]
      if {[$bterm getIoType] eq "INPUT" && $drives} continue
      if {[$bterm getIoType] eq "OUTPUT" && !$drives} continue
      if {![regexp $::port_buffer_pattern [$master getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_R *_ASAP7_75t_SL}
set place_density 0.62
set clock_wire_layer M5
set macro_power 0.002                    ;# W
set drop_estimate_cell_power {0.009 0.036}  ;# W, as planned and four times over

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M7 M8 M9}

# CLOCK TREE
set clock_buffers [lmap size {4 8 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_SL}]
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gate_master ICGx5_ASAP7_75t_SL  ;# leaf gates after cloning
set clock_max_skew 30
set clock_sink_cluster 24
set macro_clock_pins {rclk wclk}
set macro_buffer_row_step 0             ;# rows between macro clock buffers at one tap
set trunk_rule clock_trunk
set trunk_levels 2                       ;# nets from the root mux down that get the double-width rule
set port_leaf_early 9                    ;# ps at SS before the mean, beyond which a port leaf is delayed; half a BUFx4
set port_leaf_late 8                     ;# ps at SS after the mean, beyond which its gate is raised
set port_gate_lead_levels 1

# REPAIR AFTER THE TREE
# Repair may use SLVT and the hold cells, which placement leaves alone.
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin 5
set hold_margin 6                        ;# ps, on the sign-off extraction; derived in the plan
set estimate_hold_margin 0               ;# ps, on placement and global-route estimates
set hold_removal_guard 2                 ;# ps
set hold_area_limit 0.08                 ;# of cell area
set hold_delay_on_branches 0             ;# 1: flow/hold_branches.tcl moves hold delay off setup-critical stems
set hold_branch_setup_limit 60           ;# ps of setup slack at SS that makes a load setup-critical
set slvt_share_limit 0.25

# MODES
# Every flop runs on scan_clk in shift mode, so paths between the two functional
# domains get hold checks there. Repair after the tree sees both modes.
# The shift scenes must exist before the shift constraints are read, or the
# port delays find no clock arrival to count from.
# With the per-corner rule every scene is made with the libraries, since a
# scene made after the parasitics are read times its nets without them.
proc read_modes {} {
  read_functional_sdc
  if {$::port_reference_rule ne "per_corner"} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::slow_libs $::macro_libs]
    define_scene shift_fast -mode shift -liberty [concat $::fast_libs $::macro_libs]
  }
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode [expr {$::port_reference_rule eq "per_corner" ? {shift func_fast func} : {shift func}}] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# REPORTS
# The timer takes extracted parasitics only through a SPEF file.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc slack_summary {} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines [format "%-10s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  join $lines \n
}

# Latency at every register clock pin of each clock, at both corners, and the
# spread of the registers that take or drive the data ports.
proc clock_summary {} {
  set port_pins {}
  set inputs [get_ports -filter {direction == input} {ing_* stash_* pay_* ahb_*}]
  set outputs [get_ports -filter {direction == output} {ing_* stash_* pay_* ahb_*}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    dict set port_pins $inst/CLK 1
  }
  set lines {}
  foreach clock {clk_core hclk} {
    set found [::clock_arrival::sinks $clock]
    foreach corner {slow fast} {
      set all {}
      set ports {}
      if {![dict exists $found $corner]} continue
      dict for {pin time} [dict get $found $corner] {
        lappend all $time
        if {[dict exists $port_pins [get_full_name $pin]]} {
          lappend ports $time
        }
      }
      if {[llength $all] == 0} continue
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set line [format "%-8s %-4s latency min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps, %5d sinks" $clock $corner \
        [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
      if {[llength $ports] > 0} {
        append line [format ", port registers %6.1f to %6.1f ps (%d)" [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] [llength $ports]]
      }
      lappend lines $line
    }
  }
  join $lines \n
}

# Registers that take or drive a data or scan port, as clock pin names. The
# scan ports count, as in the own clock check, so the first and last flop of
# each chain are port registers.
set port_register_ports {ing_* stash_* pay_* ahb_* scan_in* scan_out*}
proc port_registers {} {
  set inputs [get_ports -filter {direction == input} $::port_register_ports]
  set outputs [get_ports -filter {direction == output} $::port_register_ports]
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    dict set found [get_full_name [get_cells -of_objects $pin]]/CLK 1
  }
  return $found
}

proc cell_summary {} {
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2" $cells $slvt [expr {100.0 * $slvt / $cells}] $area
}

# SPARE CELLS
# Release 1.3 and later carry clusters of spare cells for metal-only fixes; the
# plan's Spare cells section gives the mix, the grid and their use. SPARES=0
# builds a layout without them, as release 1.1's. Every spare's name starts
# with the prefix, and the scan and clock scripts leave such cells out.
set spares_on [expr {![info exists ::env(SPARES)] || $::env(SPARES) ne "0"}]
set spare_prefix spare_
# Cell mix of one cluster: master and count, all LVT as the logic around them.
# The hold cells are barred from synthesis and placement, not from a fix.
set spare_mix {
  SDFHx1_ASAP7_75t_L  3
  XOR2x1_ASAP7_75t_L  2
  XNOR2x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  NAND3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L  1
  OR2x2_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L  2
  INVx1_ASAP7_75t_L   2
  INVx3_ASAP7_75t_L   1
  BUFx2_ASAP7_75t_L   1
  BUFx4_ASAP7_75t_L   1
  HB3xp67_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pins 24                    ;# most spare inputs on one tie cell
# The grid: cluster centres evenly spaced between the clearances, at most the
# pitch apart. The west clearance keeps clear of the ingress port registers
# (within 6 um of the core's west edge in release 1.1), the east one of the
# stash and payload port registers (within 7 um of the east edge). A centre
# whose cluster box would meet a macro, its halo or its pin channel is left out.
set spare_clear_west 8.84                ;# um from the core's edge to a column centre
set spare_clear_east 12.07
set spare_clear_south 14.84
set spare_clear_north 14.84
set spare_pitch_max 23.5                 ;# um between neighbouring centres
set spare_cluster_rows 3                 ;# rows of sites that one cluster fills

proc is_spare {inst} {
  string match $::spare_prefix* [$inst getName]
}

# ROUTING
set routing_adjustment 0.25
set route_setup_gate -30                 ;# ps, worst setup slack below which detailed routing does not start

# FIX
# Release 1.3 and later run a last scripted fix on the ECO's result.
set fix_slew_margin 5                    ;# percent under each pin's slew limit
set fix_cap_margin 5                     ;# percent under each pin's load limit
set fix_leaf_late ""                     ;# ps after the mean at SS beyond which a level raises a port leaf, empty for none
set fix_setup_margin 40                  ;# ps: the release's 30 ps, the timers' 8 ps and a guard
set fix_early_registers {}               ;# register pattern, ps from the mean and reach in um: clocked no later after the fix

# FINISH
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# LEVEL
# A derivative level's own settings, such as its outline, come last.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

# ROUTER HOOKS
# Options and reports that only the installed router has are kept with its
# make include, which names the file. Without it the stages run on the plain
# commands.
set tree_extra_options {}
set enable_repair_extra_options {}
set hold_repair_extra_options {}
proc report_path_causes {file} {}
proc set_extraction_engine {version} {
  error "no choice of extraction engine without the router's hooks"
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
