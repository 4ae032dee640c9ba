set out $::env(SYNTH_DIR)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# CELL CHOICE
# The estimate carries 5% of derate on top of the constraints' own, as room for what placement loses.
set_dont_use $::env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE) derate 0.05]

# DESIGN
read_rtl -top $::env(TOP) -parameter RECORD_LANES=$::env(RECORD_LANES) -ignore_assertions {*}$::env(RTL_FILES)
set_reset_inputs {rst_core_n hresetn}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal here.
# Without a latency the estimate would add a whole tree to every output path and take it off every input path.
set_clock_latency 0 [all_clocks]

# Cells that the RTL places from the kit (clock muxes, clock gates, macros) stay as written, so the layout
# finds its tree roots and a gate whose enable is constant is not folded away.
set_dont_touch [get_cells -hierarchical -filter {defined(liberty_cell)} *]

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types > $out/electrical.rpt

# CELL COUNTS
set total 0
set area 0.0
set registers 0
set macros 0
array set flavour {LVT 0 SLVT 0 RVT 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    incr macros
    continue
  }
  incr total
  incr flavour([dict get {L LVT SL SLVT R RVT} $suffix])
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    incr registers
  }
}
set slvt_share [expr {double($flavour(SLVT)) / max($total, 1)}]
set report [open $out/cells.rpt w]
puts $report [format "%-28s %d" "record lanes" $::env(RECORD_LANES)]
puts $report [format "%-28s %d" "standard cells" $total]
puts $report [format "%-28s %d" "registers" $registers]
puts $report [format "%-28s %d" "macros" $macros]
foreach vt {LVT SLVT RVT} {
  puts $report [format "%-28s %d (%.1f%%)" "$vt cells" $flavour($vt) [expr {100.0 * $flavour($vt) / max($total, 1)}]]
}
puts $report [format "%-28s %.1f" "cell area (um2)" $area]
set estimate [open $out/estimate.rpt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate
puts $report [format "%-28s %.1f" "estimated worst slack (ps)" $estimated_slack]
puts $report [format "%-28s %.1f" "unbuffered worst slack (ps)" [worst_slack -max]]
close $report

# SLVT LIMIT
# The netlist is written only within the limit, so a later step never starts from one that breaks it.
if {$slvt_share >= 0.25} {
  puts stderr "ERROR: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the standard cells (limit 25%); raise SLVT_PRICE"
  exit 1
}

# NETLIST
write_netlist $out/$::env(TOP).v
