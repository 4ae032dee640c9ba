source [file join [file dirname [info script]] settings.tcl]

read_technology
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Every DFFHQN is counted as the SDFH that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($core_utilization / 100.0)}]
# Of the two row counts next to the ideal height, take the one whose width
# for the same area comes closer to the aspect ratio.
set ideal_rows [expr {sqrt($core_area * $core_aspect_ratio) / $row_height / $row_multiple}]
set best_error Inf
foreach candidate [list [expr {int(floor($ideal_rows))}] [expr {int(ceil($ideal_rows))}]] {
  set candidate_rows [expr {$candidate * $row_multiple}]
  set candidate_sites [expr {round($core_area / ($candidate_rows * $row_height) / $site_width)}]
  set error [expr {abs($candidate_rows * $row_height / ($candidate_sites * $site_width) - $core_aspect_ratio)}]
  if {$error < $best_error} {
    set best_error $error
    set rows $candidate_rows
    set sites $candidate_sites
  }
}

# The outline is frozen at release 1.0's, which the die-area goal holds. A
# larger netlist keeps it and runs at a higher utilization.
if {[llength $core_outline] == 2} {
  lassign $core_outline rows sites
}
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $place_site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_mid_x [expr {($core_llx + $core_urx) / 2.0}]
set core_mid_y [expr {($core_lly + $core_ury) / 2.0}]

# MACRO ROWS
# Bank 0 runs along the north edge and bank 1 along the south edge, each macro
# flush with the core edge and its M4 pins facing the channel to its west.
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend named [list [$inst getName] $inst]
  }
}
set macros [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
if {[llength $macros] != 8} {
  error "expected 8 instances of $macro_master, found [llength $macros]"
}

set banks {0 {} 1 {}}
foreach inst $macros {
  if {[regexp $macro_bank_pattern [$inst getName] -> bank]} {
    dict lappend banks $bank $inst
  }
}
if {[llength [dict get $banks 0]] != 4 || [llength [dict get $banks 1]] != 4} {
  puts "Bank not readable from the macro names: the first four by name are taken as bank 0."
  set banks [dict create 0 [lrange $macros 0 3] 1 [lrange $macros 4 7]]
}

set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set row_y [dict create 0 [expr {$core_ury - $macro_height}] 1 $core_lly]

# MACRO GRID
# The router reaches the M4 pins by a via to M5 west of the macro edge. A track
# on the pins or just inside the edge puts the via's M4 end against the supply
# bars 0.048 um in, so every macro is placed with its nearest M5 track
# macro_track_gap west of its edge, and the channels are rounded up to that grid.
set access_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_access_layer]] getGridX]
set track_origin [lindex $access_tracks 0]
set track_pitch [expr {[lindex $access_tracks 1] - $track_origin}]
set site_dbu [$site getWidth]
set core_llx_dbu [$core xMin]
set macro_step_sites 1
while {($macro_step_sites * $site_dbu) % $track_pitch != 0} {
  incr macro_step_sites
}
set macro_grid [expr {$macro_step_sites * $site_dbu}]
set first_site -1
set track_gap [expr {round($macro_track_gap * $dbu)}]
for {set index 0} {$index < $macro_step_sites} {incr index} {
  if {($core_llx_dbu + $index * $site_dbu - $track_origin) % $track_pitch == $track_gap} {
    set first_site $index
    break
  }
}
if {$first_site < 0} {
  error "no site lies $macro_track_gap um east of an $macro_access_layer track"
}
set grid_origin [expr {$core_llx_dbu + $first_site * $site_dbu}]
set first_x [expr {$grid_origin + int(ceil((round(($core_llx + $macro_channel) * $dbu) - $grid_origin) / double($macro_grid))) * $macro_grid}]
set macro_pitch [expr {int(ceil(round(($macro_width + $macro_channel) * $dbu) / double($macro_grid))) * $macro_grid}]

foreach bank {0 1} {
  set slice 0
  foreach inst [dict get $banks $bank] {
    set x [expr {double($first_x + $slice * $macro_pitch) / $dbu}]
    if {$x + $macro_width > $core_mid_x} {
      puts "Warning: bank $bank slice $slice ends at [format %.2f [expr {$x + $macro_width}]] um, east of the core centre"
    }
    place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $bank]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d slice %d at %8.3f %8.3f  %s" $bank $slice $x [dict get $row_y $bank] [$inst getName]]
    incr slice
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width

# PINS
# Pins take every second track of their layers along an edge part, spread in bit
# order. The handshake pair sits in the middle of its interface, because ready
# fans out to the whole output slice.
proc edge_slots {edge low high layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set coordinates [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach coordinate $coordinates {
      set position [expr {double($coordinate) / $dbu}]
      if {$position >= $low && $position <= $high && [incr index] % $::pin_track_step == 0} {
        lappend slots [list $position $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

proc interface_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_full_name $port}]
    set handshake [lsearch -all -inline -regexp $matched {_(tvalid|tready)$}]
    set data [lsearch -all -inline -not -regexp $matched {_(tvalid|tready)$}]
    set data [lsort -command compare_bits $data]
    set middle [expr {[llength $data] / 2}]
    lappend ports {*}[concat [lrange $data 0 $middle-1] $handshake [lrange $data $middle end]]
  }
  return $ports
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> bus_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> bus_b bit_b
  set order [string compare $bus_a $bus_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc place_edge_pins {ports edge low high layers} {
  set slots [edge_slots $edge $low $high $layers]
  if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] pins need more than the [llength $slots] places on the $edge edge from $low to $high"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {double([llength $slots]) / [llength $ports]}]
  set inset [expr {$::pin_length / 2.0}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      west {
        set location [list [expr {double([$die xMin]) / $dbu + $inset}] $position]
        set size [list $::pin_length $width]
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu - $inset}] $position]
        set size [list $::pin_length $width]
      }
      south {
        set location [list $position [expr {double([$die yMin]) / $dbu + $inset}]]
        set size [list $width $::pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

set bank_row_top [expr {$core_lly + $macro_height + [lindex $macro_halo 1]}]
set bank_row_bottom [expr {$core_ury - $macro_height - [lindex $macro_halo 1]}]
place_edge_pins [interface_ports $pins_west] west $bank_row_top $bank_row_bottom $pin_layers_vertical_edge
place_edge_pins [interface_ports $pins_east_upper] east $core_mid_y [expr {$core_ury - $pin_corner_margin}] $pin_layers_vertical_edge
place_edge_pins [interface_ports $pins_east_lower] east [expr {$core_lly + $pin_corner_margin}] $core_mid_y $pin_layers_vertical_edge

# Clock pins come first on the south edge, just east of the bank 1 row.
set south_ports {}
foreach pattern $pins_south {
  lappend south_ports {*}[lsort -command compare_bits [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set bank_row_east [tcl::mathfunc::max {*}[lmap inst [dict get $banks 1] {expr {double([[$inst getBBox] xMax]) / $dbu}}]]
place_edge_pins $south_ports south [expr {$bank_row_east + [lindex $macro_halo 0]}] [expr {$core_urx - $pin_corner_margin}] \
  $pin_layers_horizontal_edge

# TIE CELLS
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict set tie_masters $master 1
  }
}
foreach master [dict keys $tie_masters] {
  set cell [lindex [get_lib_cells */$master] 0]
  set output [lindex [get_lib_pins -of_objects $cell] 0]
  repair_tie_fanout [get_name [get_property $cell library]]/$master/[get_name $output]
}

# SUMMARY
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "core %.2f x %.2f um, %d rows of %d sites" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $rows $sites]
puts [format "cells %.1f um2 with %.1f um2 for scan, macros %.1f um2, utilization %.2f%%" \
  [expr {$cell_area + $scan_growth}] $scan_growth $macro_area [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
