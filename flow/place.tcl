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

# SPARE CELLS
# Clusters on the plan's grid, created after global placement and repair, set
# in rows about their centre, legalized with the logic and then locked. Every
# input of a cluster is tied low by a tie cell of its own cluster, outputs stay
# open. Gates, ties and tie nets are held with dont_touch, or repair gives each
# tied pin a tie cell of its own. The flops are left free of it, since a held
# flop stops the tree builder, and the lock keeps them in place.
set spares {}
if {$spares_on} {
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  proc spare_grid {lo hi pitch} {
    set count [expr {int(ceil(($hi - $lo) / $pitch - 1e-9)) + 1}]
    lmap index [lsearch -all [lrepeat $count x] x] {expr {$lo + $index * ($hi - $lo) / ($count - 1)}}
  }
  set columns [spare_grid [expr {$cx0 + $spare_clear_west}] [expr {$cx1 - $spare_clear_east}] $spare_pitch_max]
  set grid_rows [spare_grid [expr {$cy0 + $spare_clear_south}] [expr {$cy1 - $spare_clear_north}] $spare_pitch_max]

  # One cluster's cells in order, flops first, then its tie cells.
  set members {}
  set flop_pins 0
  set gate_pins 0
  foreach {master count} $spare_mix {
    set m [[ord::get_db] findMaster $master]
    if {$m eq "NULL"} { error "spare master $master not in the libraries" }
    for {set i 0} {$i < $count} {incr i} {
      lappend members $m
      foreach mterm [$m getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          if {[regexp $scan_cell_pattern $master]} {
            incr flop_pins
          } else {
            incr gate_pins
          }
        }
      }
    }
  }
  set flop_ties [expr {int(ceil(double($flop_pins) / $spare_tie_pins))}]
  set gate_ties [expr {int(ceil(double($gate_pins) / $spare_tie_pins))}]
  set tie_count [expr {$flop_ties + $gate_ties}]
  set flop_per_tie [expr {int(ceil(double($flop_pins) / $flop_ties))}]
  set gate_per_tie [expr {int(ceil(double($gate_pins) / $gate_ties))}]
  set tie_master [[ord::get_db] findMaster $spare_tie_master]
  set width_total 0
  foreach m $members {
    incr width_total [$m getWidth]
  }
  incr width_total [expr {$tie_count * [$tie_master getWidth]}]
  set row_target [expr {int(ceil(double($width_total) / $spare_cluster_rows))}]
  set box_w [expr {($row_target + 4 * $site_w) / double($dbu)}]
  set box_h [expr {$spare_cluster_rows * $row_h / double($dbu)}]

  # Macros with their halo, and their pin channel on the west, are kept clear.
  set keepouts {}
  lassign $macro_halo halo_x halo_y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    lappend keepouts [list [expr {[$b xMin] / double($dbu) - $macro_channel - $halo_x}] [expr {[$b yMin] / double($dbu) - $halo_y}] \
      [expr {[$b xMax] / double($dbu) + $halo_x}] [expr {[$b yMax] / double($dbu) + $halo_y}]]
  }

  set clusters 0
  set col_index 0
  foreach x $columns {
    set row_index 0
    foreach y $grid_rows {
      set cluster c${col_index}_r${row_index}
      incr row_index
      set bx0 [expr {$x - $box_w / 2}]
      set by0 [expr {$y - $box_h / 2}]
      set bx1 [expr {$x + $box_w / 2}]
      set by1 [expr {$y + $box_h / 2}]
      set blocked 0
      foreach k $keepouts {
        lassign $k kx0 ky0 kx1 ky1
        if {$bx0 < $kx1 && $bx1 > $kx0 && $by0 < $ky1 && $by1 > $ky0} {
          set blocked 1
        }
      }
      if {$blocked} {
        puts "spare cluster $cluster at [format %.2f $x] [format %.2f $y] left out: it meets a macro keep-out"
        continue
      }
      incr clusters
      # Cells in rows from the box's south-west corner, on the site and row grid.
      set row_y [expr {[$core yMin] + int(round(($by0 - $cy0) * $dbu / $row_h)) * $row_h}]
      set start_x [expr {[$core xMin] + int(round(($bx0 - $cx0) * $dbu / $site_w)) * $site_w}]
      set pos_x $start_x
      set row 0
      set names {}
      set counts [dict create]
      set insts {}
      set all_members [concat $members [lrepeat $tie_count $tie_master]]
      foreach m $all_members {
        if {$pos_x + [$m getWidth] > $start_x + $row_target + 2 * $site_w && $row < $spare_cluster_rows - 1} {
          incr row
          set pos_x $start_x
        }
        set kind [string tolower [regsub {_ASAP7_75t_\w+$} [$m getName] {}]]
        dict incr counts $kind
        set name ${spare_prefix}${cluster}_${kind}_[expr {[dict get $counts $kind] - 1}]
        set inst [odb::dbInst_create $block $m $name]
        $inst setLocation $pos_x [expr {$row_y + $row * $row_h}]
        $inst setPlacementStatus PLACED
        lappend insts $inst
        incr pos_x [$m getWidth]
      }
      # Ties: the flops' inputs on the first tie cell, the gates' on the rest.
      set ties [lmap inst $insts {expr {[$inst getMaster] eq $tie_master ? $inst : [continue]}}]
      set tie_nets {}
      foreach tie $ties {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
      }
      set tie_index 0
      set on_tie 0
      set flop_inputs 1
      foreach inst $insts {
        set master [$inst getMaster]
        if {$master eq $tie_master} continue
        set is_flop [regexp $scan_cell_pattern [$master getName]]
        if {!$is_flop && $flop_inputs} {
          set flop_inputs 0
          incr tie_index
          set on_tie 0
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          if {$on_tie >= ($flop_inputs ? $flop_per_tie : $gate_per_tie)} {
            incr tie_index
            set on_tie 0
          }
          if {$tie_index >= [llength $tie_nets]} { error "cluster $cluster needs more than $tie_count tie cells" }
          $iterm connect [lindex $tie_nets $tie_index]
          incr on_tie
        }
      }
      foreach inst $insts {
        if {![regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
        lappend spares [list $inst $cluster]
      }
      foreach net $tie_nets {
        $net setDoNotTouch 1
      }
    }
    incr col_index
  }
  puts [format "spare cells: %d clusters of %d cells (%d tie cells each), columns %s, rows %s" $clusters \
    [llength [concat $members [lrepeat $tie_count x]]] $tie_count \
    [join [lmap v $columns {format %.2f $v}] " "] [join [lmap v $grid_rows {format %.2f $v}] " "]]
}

detailed_placement
check_placement

# The spares keep their legal places from here on, and the stage writes them
# as the plan of record for the spare-cell check.
if {$spares_on} {
  set planned [open $reports_dir/spares_planned.tsv w]
  puts $planned "# name\tcell\tx_um\ty_um\torient\tcluster"
  foreach record $spares {
    lassign $record inst cluster
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] lx ly
    puts $planned [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [$inst getOrient] $cluster]
  }
  close $planned
}
foreach name [ports_on_logic] {
  lappend problems "port $name meets logic with no buffer"
}

# PORT BUFFER LOCK
# A level may hold its port buffers at their pins through the later stages.
if {$lock_port_buffers} {
  foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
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
