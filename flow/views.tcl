source [file join [file dirname [info script]] settings.tcl]

# One corner a session, so the fast view never takes the slow corner's delays.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK_DIR)
file mkdir $handoff_dir $work_dir

read_db $results_dir/final.odb
foreach lib [concat [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}

# The view is timed from the stand-alone functional constraints of its corner,
# without the driving cells. The model would count the clock port's driver into
# every arc, and the parent gives its own drivers.
set sdc_copy $work_dir/func_${corner}_undriven.sdc
set source [open $handoff_dir/${design}_func_$corner.sdc]
set copy [open $sdc_copy w]
foreach line [split [read -nonewline $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# VIEWS
write_timing_model $handoff_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $handoff_dir/$design.lef
}
