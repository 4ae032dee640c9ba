foreach name {COMPARE_LIBS COMPARE_NETLIST COMPARE_SPEF COMPARE_SDC COMPARE_PINS COMPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no $name given"
  }
}
foreach file [concat $::env(COMPARE_LIBS) [list $::env(COMPARE_NETLIST) $::env(COMPARE_SPEF) $::env(COMPARE_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# DESIGN
# The files are those of sign-off's own session of one mode and corner, with
# the constraints as that session wrote them back (effective.sdc).
suppress_msg 1212
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
link_design aplite_hse
read_spef $::env(COMPARE_SPEF)
# The written-back constraints are in ns and fF, and the libraries' time unit
# is the ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(COMPARE_SDC)
set_cmd_units -time ps

# The written-back constraints lack the analysis type and the extra checks
# that sign-off's session sets after its SDC.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# CLOCK PATHS
# Each register's launch clock path, late and early, pin by pin. The same
# paths follow with every derate at 1, so that the join can tell the derate
# that each delay carries.
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}
set out [open $::env(COMPARE_OUT) w]
set nets {}
foreach derate {design unit} {
  if {$derate eq "unit"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  foreach pin $::env(COMPARE_PINS) {
    foreach side {max min} {
      puts $out "PATH $derate $side $pin"
      set text [report_text report_checks -from [get_pins $pin] -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pin net fanout} -digits 5 -group_path_count 1 -no_line_splits]
      puts $out $text
      foreach {line net} [regexp -all -inline -line {^\s+(\S+) \(net\)} $text] {
        dict set nets $net 1
      }
    }
  }
}

# PARASITICS
foreach net [dict keys $nets] {
  puts $out "NET $net"
  puts $out [report_text report_net -digits 5 $net]
}
puts $out "ANNOTATION"
puts $out [report_text report_parasitic_annotation -report_unannotated]
close $out
