set slvt_limit_pct 25.0
set hold_limit_pct 8.0
set hold_target_pct 2.5
set hold_target_count [expr {[info exists ::env(CHECK_HOLD_COUNT)] ? $::env(CHECK_HOLD_COUNT) : 4000}]
# The router's hold repair names every buffer it inserts hold<N>. A cell that
# the repair only resized keeps its old name and is not counted.
set hold_pattern {(^|/)hold[0-9]+$}
# Spare cells are counted on their own and left out of every figure below, so
# that the shares are those of the function's cells.
set spare_prefix spare_

# INPUTS
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "aplite_hse"}]
if {$def_file eq "" && $netlist_file eq ""} {
  error "set CHECK_DEF or CHECK_NETLIST"
}
foreach file [list $def_file $netlist_file] {
  if {$file ne "" && ![file readable $file]} {
    error "cannot read $file"
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

if {$def_file ne ""} {
  read_def $def_file
  set source $def_file
} else {
  read_verilog $netlist_file
  link_design $top
  set source $netlist_file
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# COUNT
# Fill, tap and decap cells (LEF classes CORE SPACER and CORE WELLTAP) and the
# macros are left out of both counts and of the cell area.
set flavours {_L LVT _SL SLVT _R RVT _SRAM SRAM}
foreach {suffix name} $flavours {
  set count($name) 0
}
set count(unknown) 0
set unknown_masters {}
set cells 0
set physical 0
set macros 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set spares 0
set spare_area 0.0
set spare_slvt 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set flavour unknown
  foreach {suffix name} $flavours {
    if {[string match *_ASAP7_75t$suffix [$master getName]]} {
      set flavour $name
      break
    }
  }
  if {$flavour eq "unknown" && [$master getName] ni $unknown_masters} {
    lappend unknown_masters [$master getName]
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    incr spare_slvt [expr {$flavour eq "SLVT"}]
    incr count(unknown) [expr {$flavour eq "unknown"}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  incr count($flavour)

  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# REPORT
puts "NOTE source $source"
puts "NOTE $cells standard cells, $macros macros, $physical fill, tap and decap cells left out"
puts [format "NOTE LVT %d, SLVT %d, RVT %d, SRAM %d, unknown %d" \
  $count(LVT) $count(SLVT) $count(RVT) $count(SRAM) $count(unknown)]
puts [format "NOTE %d hold buffers (instances named hold<N>), %.2f um2 of %.2f um2 of standard cells" \
  $hold_count $hold_area $cell_area]
if {[llength $unknown_masters] > 0} {
  puts "NOTE masters of no known flavour: [lrange $unknown_masters 0 9]"
}
if {$spares > 0} {
  puts [format "NOTE %d spare cells (%d SLVT), %.2f um2, left out of the counts and figures here" \
    $spares $spare_slvt $spare_area]
  puts [format "NOTE with the spares counted: SLVT %.2f%% of cells, hold buffers %.2f%% of cell area" \
    [expr {100.0 * ($count(SLVT) + $spare_slvt) / ($cells + $spares)}] \
    [expr {$cell_area + $spare_area > 0 ? 100.0 * $hold_area / ($cell_area + $spare_area) : 0}]]
}

set failed 0
if {$cells == 0} {
  puts "CHECK standard_cells 0 1 FAIL"
  exit 1
}

set slvt_pct [expr {100.0 * $count(SLVT) / $cells}]
set verdict [expr {$slvt_pct > $slvt_limit_pct ? "FAIL" : "PASS"}]
puts [format "CHECK slvt_cell_pct %.2f %.0f %s" $slvt_pct $slvt_limit_pct $verdict]
if {$verdict eq "FAIL"} {
  incr failed
}

set verdict [expr {$count(unknown) > 0 ? "FAIL" : "PASS"}]
puts "CHECK unknown_flavour_cells $count(unknown) 0 $verdict"
if {$verdict eq "FAIL"} {
  incr failed
}

# The requirement is under 8%, so 8.00 itself fails.
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$hold_pct >= $hold_limit_pct ? "FAIL" : "PASS"}]
puts [format "CHECK hold_buffer_area_pct %.2f %.0f %s" $hold_pct $hold_limit_pct $verdict]
if {$verdict eq "FAIL"} {
  incr failed
}

# Release 1.1 holds the hold buffers to at most 2.5% of the area and 4,000 cells.
set verdict [expr {$hold_pct > $hold_target_pct ? "FAIL" : "PASS"}]
puts [format "CHECK hold_buffer_target_pct %.2f %.1f %s" $hold_pct $hold_target_pct $verdict]
if {$verdict eq "FAIL"} {
  incr failed
}
set verdict [expr {$hold_count > $hold_target_count ? "FAIL" : "PASS"}]
puts [format "CHECK hold_buffer_count %d %d %s" $hold_count $hold_target_count $verdict]
if {$verdict eq "FAIL"} {
  incr failed
}

exit [expr {$failed > 0}]
