source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/3_scan.odb
read_libraries

# CONSTRAINTS
# The constraints carry the clocks, the port budgets and the OCV derates. A
# clean file reads without a warning, so any warning counts as a constraint
# that matches nothing.
set problems {}
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems "constraints: $line"
  }
}
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  lappend problems "unconstrained endpoints: [string trim $unconstrained]"
}

# TIMING SETUP
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS
# Synthesis leaves many ports straight on logic: the ingress inputs load both
# skid entries, the ready inputs drive their select trees, and ing_tready is
# its register ANDed with the reset. Each gets a buffer at its pin before the
# repair, which must not take it out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach name [ports_on_logic] {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set cell [expr {$name in $fast_buffer_ports ? $fast_buffer_cell : $port_buffer_cell}]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && [output_feeds_inside $net]} {
    # insert_buffer would drive the inside loads from the new buffer too, so
    # the driver and the inside loads move to a net of their own, and the
    # port's net, which keeps the port's name, is left to the buffer alone.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_out$port_buffers]
    set inside_net [odb::dbNet_create $block port_net_out$port_buffers]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inside_net
    }
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  } else {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
  puts "port buffer $cell on $name"
}
if {$port_buffers > 0} {
  set_dont_touch [get_cells port_buffer*]
}

# Later repair would otherwise move loads back onto a port net. The chain
# ports are left free, since the chains are stitched after placement.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $name ni {clk_core hclk scan_clk} && $name ne $scan_enable_port
      && ![string match scan_in* $name] && ![string match scan_out* $name]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design

detailed_placement
check_placement
foreach name [ports_on_logic] {
  lappend problems "port $name meets logic with no buffer"
}

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "$open_supplies supply pins of cells are on no net"
}

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/placed.v

# REPORTS
estimate_parasitics -placement
set report $reports_dir/4_place.rpt
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_design_area}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# A global route estimates congestion only; the placed database is already written.
tee -file $reports_dir/4_place_route.log {global_route -allow_congestion -verbose}

# DROP ESTIMATE
# An estimate only. Before the clock tree a clock driver feeds every sink on
# its own, so the cells take the planned power spread by area, once as planned
# and once four times over, and each macro takes 2 mW. The kit gives M8 and M9
# no resistance, so they take that of M7 (0.4 ohm a square).
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set cell_areas {}
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cell_areas [$inst getName] $area
  set total_area [expr {$total_area + $area}]
}
foreach cell_power $drop_estimate_cell_power {
  foreach {name area} $cell_areas {
    set_pdnsim_inst_power -inst $name -power [expr {$cell_power * $area / $total_area}]
  }
  foreach net {VDD VSS} {
    tee -file $reports_dir/4_place_ir_${net}_[expr {round($cell_power * 1000)}]mW.rpt \
      [list analyze_power_grid -net $net -vsrc $reports_dir/$net.vsrc]
  }
}

# VERDICT
foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
