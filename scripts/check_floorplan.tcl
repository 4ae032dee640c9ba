source [file join [file dirname [info script]] .. flow settings.tcl]

set utilization_tolerance 1.0            ;# percentage points
set aspect_tolerance 0.025                ;# rows come in eights, which step the ratio by about 0.04
set clock_pin_reach 10.0                 ;# um east of the bank 1 row
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {box llx lly urx ury} {
  expr {[microns [$box xMin]] < $urx && [microns [$box xMax]] > $llx && [microns [$box yMin]] < $ury && [microns [$box yMax]] > $lly}
}

# A later layout of the same floorplan, such as an ECO's, may be checked in
# place of the placement.
set placed_def [expr {[info exists ::env(CHECK_PLACED_DEF)] ? $::env(CHECK_PLACED_DEF) : [file join $results_dir 4_place.def]}]
set floorplan_def [file join $results_dir 3_scan.def]
foreach file [list $placed_def $floorplan_def] {
  if {![file exists $file]} {
    puts "MISS: no $file, so nothing is checked"
    exit 1
  }
}
read_technology
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_mid_x [expr {($core_llx + $core_urx) / 2.0}]

# UTILIZATION AT THE FLOORPLAN
# Cells and macros of the floorplan with its scan flops, taps left out.
set cell_area 0.0
set reading 0
set channel [open $floorplan_def]
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set reading 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$reading && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $channel
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "utilization at the floorplan %.2f%%, core %.2f x %.2f um" $utilization $core_width $core_height]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  miss [format "utilization %.2f%% is not within %.1f of %.1f%%" $utilization $utilization_tolerance $core_utilization]
}
if {abs($core_height / $core_width - $core_aspect_ratio) > $aspect_tolerance} {
  miss [format "core is %.3f times taller than wide, not %.2f" [expr {$core_height / $core_width}] $core_aspect_ratio]
}

# Spare cells come in at placement, after the floorplan, so they are counted
# apart from its utilization.
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$spare_cells > 0} {
  puts [format "spare cells %d, %.2f um2 (%.2f%% of the core), placed after the floorplan and not in its utilization" \
    $spare_cells $spare_area [expr {100.0 * $spare_area / ($core_width * $core_height)}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
if {[llength $macros] != 8} {
  miss "[llength $macros] instances of $macro_master, not 8"
}
set banks {0 {} 1 {}}
foreach inst $macros {
  if {[regexp $macro_bank_pattern [$inst getName] -> bank]} {
    dict lappend banks $bank $inst
  }
}
if {[llength [dict get $banks 0]] != 4 || [llength [dict get $banks 1]] != 4} {
  set banks [dict create 0 [lrange $macros 0 3] 1 [lrange $macros 4 7]]
}

set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set keepouts {}
foreach bank {0 1} {
  set last_x -1
  foreach inst [dict get $banks $bank] {
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [microns [$box xMin]]
    set lly [microns [$box yMin]]
    set urx [microns [$box xMax]]
    set ury [microns [$box yMax]]
    if {[$inst getOrient] ne "R0"} {
      miss "$name is in [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$bank == 0 && abs($ury - $core_ury) > 1e-3} {
      miss "$name of bank 0 is not flush with the north core edge"
    }
    if {$bank == 1 && abs($lly - $core_lly) > 1e-3} {
      miss "$name of bank 1 is not flush with the south core edge"
    }
    if {$urx > $core_mid_x + 1e-3} {
      miss [format "%s ends at %.2f um, east of the core centre at %.2f um" $name $urx $core_mid_x]
    }
    set sites [expr {($llx - $core_llx) / $site_width}]
    if {abs($sites - round($sites)) > 1e-3} {
      miss "$name is off the site grid"
    }
    if {$llx <= $last_x} {
      miss "$name is not east of the macro before it by name"
    }
    set last_x $llx
    lappend keepouts [list "halo of $name" [expr {$llx - $halo_x}] [expr {$lly - $halo_y}] [expr {$urx + $halo_x}] [expr {$ury + $halo_y}]]
    lappend keepouts [list "channel of $name" [expr {$llx - $macro_channel}] $lly $llx $ury]
  }
}

# KEEP-OUTS
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] {*}[lrange $keepout 1 end]]} {
      miss "row [$row getName] runs into the [lindex $keepout 0]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] {*}[lrange $keepout 1 end]]} {
      if {[incr intruders] <= 10} {
        miss "[$inst getName] lies in the [lindex $keepout 0]"
      }
    }
  }
}
if {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells lie in macro keep-outs"
}

# PIN SIDES
proc port_group {port} {
  foreach {group patterns} [list west $::pins_west upper $::pins_east_upper lower $::pins_east_lower south $::pins_south] {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return none
}

set bank_one_east [tcl::mathfunc::max {*}[lmap inst [dict get $banks 1] {microns [[$inst getBBox] xMax]}]]
set bank_one_top [tcl::mathfunc::max {*}[lmap inst [dict get $banks 1] {microns [[$inst getBBox] yMax]}]]
set bank_zero_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $banks 0] {microns [[$inst getBBox] yMin]}]]
set upper_lowest Inf
set lower_highest -Inf
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] == 0} {
    miss "$port has no placed pin"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    miss "$port has its pin on $layer, above M7"
  }
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  switch [port_group $port] {
    west {
      if {!$west || $y <= $bank_one_top || $y >= $bank_zero_bottom} {
        miss [format "%s at %.2f %.2f is not on the west edge between the macro rows" $port $x $y]
      }
    }
    upper {
      if {!$east} {
        miss [format "%s at %.2f %.2f is not on the east edge" $port $x $y]
      }
      set upper_lowest [expr {min($upper_lowest, $y)}]
    }
    lower {
      if {!$east} {
        miss [format "%s at %.2f %.2f is not on the east edge" $port $x $y]
      }
      set lower_highest [expr {max($lower_highest, $y)}]
    }
    south {
      if {!$south} {
        miss [format "%s at %.2f %.2f is not on the south edge" $port $x $y]
      }
      if {$port in {clk_core hclk scan_clk} && ($x <= $bank_one_east || $x > $bank_one_east + $clock_pin_reach)} {
        miss [format "%s at %.2f um is not just east of the bank 1 row, which ends at %.2f um" $port $x $bank_one_east]
      }
    }
    none {
      miss "$port has no planned edge"
    }
  }
}
if {$upper_lowest <= $lower_highest} {
  miss [format "stash pins reach down to %.2f um, below the payload pins at %.2f um" $upper_lowest $lower_highest]
}

# ROUTING LAYERS
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  foreach layer [split $range -] {
    if {![regexp {^M([1-7])$} $layer]} {
      miss "the $kind routing range $range reaches outside M1 to M7"
    }
  }
}
foreach layer {M8 M9} {
  if {$layer ni $supply_layers} {
    miss "$layer is not among the supply layers"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
        miss "[$net getName] has a wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    miss "no supply net $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      miss "$net_name has no straps on $layer"
    }
  }
}

# SCAN FLOPS
# Reset synchronizer flops have an asynchronous reset, which no scan flop has,
# so they stay plain and off the chains. A spare flop that a fix uses
# (USED_SPARES, one name a line) is counted as a scan flop, and none of its
# clock, scan input and scan enable may still be on a tie cell.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name ne ""} {
      lappend used_spares $name
    }
  }
  close $channel
}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_spare $inst]} {
    miss "used spare $name is not a spare cell of the layout"
  }
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set spare_flops 0
set used_flops 0
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set spare [is_spare $inst]
    set used [expr {$spare && [$inst getName] in $used_spares}]
    if {$spare && !$used} {
      incr spare_flops
    } else {
      incr scan_flops
    }
    if {$used} {
      incr used_flops
      foreach pin {CLK SE SI} {
        if {[tied [$inst findITerm $pin]]} {
          miss "used spare flop [$inst getName] has $pin on a tie cell"
        }
      }
    }
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        miss "[$inst getName] has $pin unconnected"
      }
    }
  } elseif {[string match DFFASR* $master_name]} {
    lappend synchronizer_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    miss "[$inst getName] is a $master_name, not a scan flop"
  }
}
if {$spare_flops > 0} {
  puts "$spare_flops spare flops, tied off and kept off the chains, are not counted as scan flops"
}
if {[llength $used_spares] > 0} {
  puts "$used_flops used spare flops are counted as scan flops"
}
puts "$scan_flops scan flops, [llength $synchronizer_flops] synchronizer flops: [join $synchronizer_flops {, }]"
if {$scan_flops == 0} {
  miss "no scan flops"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: floorplan and scan targets met"
exit 0
