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
# The release's cell choice and estimate settings (tools/synth.tcl).
set_dont_use $::env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE) derate 0.05]

# DESIGN
# The read merge has no register and no parameter.
read_rtl -top $::env(TOP) -ignore_assertions {*}$::env(RTL_FILES)
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)
read_sdc $::env(SDC)

# SYNTHESIS
synthesize -effort high
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 4 > $out/paths.rpt

set total 0
set area 0.0
foreach cell [get_cells *] {
  incr total
  set area [expr {$area + [get_property $cell area]}]
}
set report [open $out/cells.rpt w]
puts $report [format "%-28s %d" "standard cells" $total]
puts $report [format "%-28s %.1f" "cell area (um2)" $area]
puts $report [format "%-28s %.1f" "worst slack (ps)" [worst_slack -max]]
close $report

write_netlist $out/$::env(TOP).v
