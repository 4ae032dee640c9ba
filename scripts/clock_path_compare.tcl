# COMPARE_SETTINGS may name a copy of the flow's settings, to time a change
# to them before it goes into flow/.
set settings [expr {[info exists ::env(COMPARE_SETTINGS)] && $::env(COMPARE_SETTINGS) ne "" ?
  $::env(COMPARE_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
source $settings

foreach name {COMPARE_DB COMPARE_SPEF_SS COMPARE_SPEF_FF COMPARE_PINS COMPARE_OUT SDC_FILE SHIFT_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no $name given"
  }
}
foreach file [list $::env(COMPARE_DB) $::env(COMPARE_SPEF_SS) $::env(COMPARE_SPEF_FF) $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$port_reference_rule ne "per_corner"} {
  error "the level's rule is $port_reference_rule, and this script loads the per_corner rule's way"
}

# DESIGN
# Parasitics first, then scenes and modes, as scripts/port_reference.tcl
# loads them under the per-corner rule, with the shift mode as well.
set ::clock_tree_built 1
read_db $::env(COMPARE_DB)
read_spef -name slow_rc $::env(COMPARE_SPEF_SS)
read_spef -name fast_rc $::env(COMPARE_SPEF_FF)
read_scene_libraries slow_rc fast_rc
read_modes
set_mode func
puts [reference_summary]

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
      set text [report_text report_checks -from [get_pins $pin] -path_delay $side -scenes slow -format full_clock_expanded \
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
  puts $out [report_text report_net -scene slow -digits 5 $net]
}
puts $out "ANNOTATION"
puts $out [report_text report_parasitic_annotation -report_unannotated]
close $out
