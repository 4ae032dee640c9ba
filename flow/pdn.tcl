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

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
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
