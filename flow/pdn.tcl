source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and a sparse M5 to M7 mesh feed the cells. The M8 and M9
# mesh runs out to the die edge, where the parent grid feeds the strap ends.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}] {*}[expr {$layer in {M8 M9} ? "-extend_to_boundary" : ""}]
}
# A level's added M5 straps, each at the width of the mesh's.
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m5_width [lindex $straps [expr {[lsearch -exact $straps M5] + 1}]]
set m5_pitch [lindex $straps [expr {[lsearch -exact $straps M5] + 2}]]
foreach {net x} $extra_m5_straps {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$x - $core_x0}] -nets $net \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# MACRO GRID
# Each macro draws 2 mW through its M4 pins, so it gets its own M5 and M7
# straps, joined to the core M6 and M8.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo
foreach {layer width pitch offset} $macro_straps {
  add_pdn_stripe -grid macro -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2.0 - $width}]
}
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid macro -layers {M7 M8}

pdngen

# M5 SEGMENTS
# A level's M5 straps over part of the core's height copy the nearest strap
# of their net that spans the segment to within 1 um, with its vias, between
# the segment's ends.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net x y0 y1} $extra_m5_segments {
  set centre [expr {round($x * $dbu)}]
  set low [expr {round($y0 * $dbu)}]
  set high [expr {round($y1 * $dbu)}]
  set reference ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMin] > $low + $dbu || [$wire yMax] < $high - $dbu} continue
      set strap_centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$reference eq "" || abs($strap_centre - $centre) < abs([lindex $reference 1] - $centre)} {
        set reference [list $swire $strap_centre]
      }
    }
  }
  if {$reference eq ""} {
    error "no full $net strap on M5 to copy for the segment at $x um"
  }
  lassign $reference swire strap_centre
  set shift [expr {$centre - $strap_centre}]

  # Every via centred on the segment is copied, and the segment reaches over
  # the copies' ends, so the rails at its ends are fed too.
  set vias {}
  set bottom $low
  set top $high
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    lassign [$wire getViaXY] via_x via_y
    if {$via_x != $strap_centre || $via_y < $low || $via_y > $high} continue
    lappend vias $wire
    set bottom [expr {min($bottom, [$wire yMin])}]
    set top [expr {max($top, [$wire yMax])}]
  }
  set copies 0
  foreach wire $vias {
    lassign [$wire getViaXY] via_x via_y
    set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
    odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y [$wire getWireShapeType]
    incr copies
  }
  foreach wire [$swire getWires] {
    if {[$wire isVia] || ([$wire xMin] + [$wire xMax]) / 2 != $strap_centre} continue
    if {[[$wire getTechLayer] getName] eq "M5"} {
      set shape_bottom [expr {max([$wire yMin], $bottom)}]
      set shape_top [expr {min([$wire yMax], $top)}]
    } else {
      set shape_bottom [$wire yMin]
      set shape_top [$wire yMax]
      if {($shape_bottom + $shape_top) / 2 < $low || ($shape_bottom + $shape_top) / 2 > $high} continue
    }
    if {$shape_bottom >= $shape_top} continue
    odb::dbSBox_create $swire [$wire getTechLayer] [expr {[$wire xMin] + $shift}] $shape_bottom \
      [expr {[$wire xMax] + $shift}] $shape_top [$wire getWireShapeType]
    incr copies
  }
  puts [format "%s M5 segment at %.2f um from %.2f to %.2f um: %d shapes and vias copied from the strap at %.2f um" \
    $net $x $y0 $y1 $copies [expr {$strap_centre / double($dbu)}]]
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ONE-SIDED ROW ENDS
# Every row end with the distance to the first strap of each net, and a
# level's keep-off zones as hard placement blockages, which the finish stage
# takes out again before the fill.
source [file join [file dirname [info script]] one_sided.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $reports_dir/one_sided_ends.tsv w]
puts $table "# row\tend\tx_um\ty_um\tnet\tone_sided_um"
set longest [dict create VDD 0.0 VSS 0.0]
foreach record [one_sided_ends $block] {
  lassign $record row end x y0 y1 net length
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s\t%.3f" $row $end [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] $net $length]
  dict set longest $net [expr {max([dict get $longest $net], $length)}]
}
close $table
dict for {net length} $longest {
  puts [format "longest one-sided rail of %s: %.2f um" $net $length]
}
if {$one_sided_keep_off > 0} {
  set zones [keep_off_zones $block $one_sided_keep_off]

  # The row-end caps stay where the floorplan put them, outside the zones.
  set caps {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend caps [$inst getBBox]
    }
  }
  set trimmed {}
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    foreach cap $caps {
      if {[$cap yMax] <= $y0 || [$cap yMin] >= $y1} continue
      if {[$cap xMin] == $x0 && [$cap xMax] < $x1} {
        set x0 [expr {max($x0, [$cap xMax])}]
      } elseif {[$cap xMax] == $x1 && [$cap xMin] > $x0} {
        set x1 [expr {min($x1, [$cap xMin])}]
      }
    }
    lappend trimmed [list $x0 $y0 $x1 $y1]
  }
  set zones $trimmed
  set area 0.0
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    odb::dbBoolProperty_create [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] keep_off 1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  puts [format "keep-off zones: %d blockages, %.1f um2" [llength $zones] $area]
}

# FEED POINTS
# The parent grid feeds the block at the ends of the M8 and M9 straps, each
# point half a strap width inside the die edge. They are written for the
# sign-off configuration and for the drop estimate after placement.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set sources [open $reports_dir/power_sources.toml w]
puts $sources {[power]}
foreach {net voltage} [list VDD $supply_voltage VSS 0.0] {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set width [expr {double([$wire getWidth]) / $dbu}]
      set llx [expr {double([$wire xMin]) / $dbu}]
      set lly [expr {double([$wire yMin]) / $dbu}]
      set urx [expr {double([$wire xMax]) / $dbu}]
      set ury [expr {double([$wire yMax]) / $dbu}]
      if {$layer eq "M9" && [$wire yMin] == [$die yMin] && [$wire yMax] == [$die yMax]} {
        set x [expr {($llx + $urx) / 2.0}]
        lappend points [list M9 $x [expr {$lly + $width / 2.0}] $width] [list M9 $x [expr {$ury - $width / 2.0}] $width]
      } elseif {$layer eq "M8" && [$wire xMin] == [$die xMin] && [$wire xMax] == [$die xMax]} {
        set y [expr {($lly + $ury) / 2.0}]
        lappend points [list M8 [expr {$llx + $width / 2.0}] $y $width] [list M8 [expr {$urx - $width / 2.0}] $y $width]
      }
    }
  }
  set entries [lmap point $points {format {["%s", %.3f, %.3f]} {*}[lrange $point 0 2]}]
  puts $sources "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
  set estimate [open $reports_dir/$net.vsrc w]
  foreach point $points {
    lassign $point layer x y size
    puts $estimate [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
  }
  close $estimate
  puts "$net is fed at [llength $points] strap ends"
}
close $sources

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
