source [file join [file dirname [info script]] settings.tcl]

# One corner a session, so the fast view never takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $results_dir/final.odb
foreach lib [concat [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}

# The parent gives its own drivers, so the view is timed from an SDC without
# the driving cells, which name the slow library.
set sdc_copy $views_dir/func_$corner.sdc
set source [open $::env(SDC_FILE)]
set copy [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\b} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
write_timing_model $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views_dir/$design.lef
}
