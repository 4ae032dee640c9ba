source [file join [file dirname [info script]] settings.tcl]

# One mode and one corner a session, each on its own sign-off parasitics.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)
set spef $::env(HANDOFF_SPEF)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $results_dir/final.odb
foreach lib [concat [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef

# MEAN ARRIVALS
# The constraints name each clock whose budgets count from the mean arrival at
# its registers. The mean is taken here, with drivers, derates and the
# extracted wires in place, by the same measure that the budgets use.
set source [open $constraints]
set lines [split [read -nonewline $source] \n]
close $source
set means {}
set collections {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set means $name [list $clock [format %.1f [mean_clock_arrival $clock]]]
  } elseif {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> name value]} {
    dict set collections $name $value
  }
}
if {![dict size $means]} {
  error "$constraints names no clock by its mean arrival"
}

# Longer names first, so that no name is replaced inside a longer one.
set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $collections]]
set inline {}
foreach name $names {
  lappend inline "\$$name" [dict get $collections $name]
}

# STAND-ALONE CONSTRAINTS
# The arrival procedure file, its calls and the variables go. A delay that counted from a mean
# arrival is written against the clock at its pin: an input delay as the budget
# plus the mean, and an output delay as the budget less the mean, since the
# outside register then captures that much after the pin's edge. Everything
# else is copied with its comment.
set arrivals [join [lmap {name entry} $means {join $entry " "}] " "]
set output $handoff_dir/${design}_${mode}_${corner}.sdc
set sdc [open $output.tmp w]
puts $sdc "# Stand-alone $mode constraints of $design at $corner, written by flow/handoff_sdc.tcl from $constraints."
puts $sdc "# Measured on $results_dir/final.odb with the parasitics $spef."
puts $sdc "# Mean clock arrival at the registers (ps): $arrivals"
puts $sdc "# Budgets that count from a mean arrival are written against the clock pin: inputs as the budget plus the mean, outputs as the budget less it."
puts $sdc ""
foreach line $lines {
  if {[regexp {^\s*source\s} $line] || [regexp {^\s*set\s+\w+\s} $line]} {
    continue
  }
  if {[regexp {^\s*#} $line]} {
    puts $sdc $line
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> name]} {
    if {![dict exists $means $name]} {
      error "$constraints: \$$name is no mean arrival: $line"
    }
    lassign [dict get $means $name] clock mean
    set line [string map [list "\{*\}\$$name" "-clock $clock"] $line]
    if {![regexp -indices {\s(-?[0-9]+(?:\.[0-9]+)?)(?=\s|$)} $line -> at]} {
      error "$constraints: no delay in: $line"
    }
    set budget [string range $line {*}$at]
    set delay [expr {[regexp {^\s*set_output_delay\M} $line] ? $budget - $mean : $budget + $mean}]
    set line "[string replace $line {*}$at [format %.1f $delay]] ;# budget $budget"
  }
  set line [string map $inline $line]
  if {[regexp {\$|\mat_mean_arrival\M|\mmean_clock_arrival\M} $line]} {
    error "$constraints: left unresolved: $line"
  }
  puts $sdc $line
}
close $sdc
file rename -force $output.tmp $output
puts "$mode $corner mean arrival (ps): $arrivals"
