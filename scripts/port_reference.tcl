# Port-path slacks of a routed layout in the flow's timer, on sign-off's own
# parasitics of each corner, with the port budget reference taken by the rule
# that PORT_RULE names (shared or per_corner, as flow/settings.tcl defines
# them). With "shared" the constraints are read before the parasitics, as
# release 2.0's stages read them. Writes one line a path end: check, endpoint,
# startpoint, slack in ps; setup at SS and hold at FF, from every data input
# and to every data output. The references go to the log as REFERENCE lines.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {PORT_DB PORT_SPEF_SS PORT_SPEF_FF PORT_RULE PORT_OUT SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no $name given"
  }
}
foreach file [list $::env(PORT_DB) $::env(PORT_SPEF_SS) $::env(PORT_SPEF_FF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set port_reference_rule $::env(PORT_RULE)
set ::clock_tree_built 1

read_db $::env(PORT_DB)
if {$port_reference_rule eq "per_corner"} {
  read_spef -name slow_rc $::env(PORT_SPEF_SS)
  read_spef -name fast_rc $::env(PORT_SPEF_FF)
  read_scene_libraries slow_rc fast_rc
  read_functional_sdc
  foreach mode {func_fast func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
} elseif {$port_reference_rule eq "shared"} {
  read_corner_libraries
  read_functional_sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(PORT_SPEF_SS)
  read_spef -corner fast $::env(PORT_SPEF_FF)
} else {
  error "unknown rule $port_reference_rule"
}

# REFERENCES
dict for {mode clocks} $::port_references {
  dict for {clock pin} $clocks {
    puts "REFERENCE $port_reference_rule $mode $clock $pin"
  }
}

# PORT PATHS
set inputs [get_ports -filter {direction == input} {ing_* stash_* pay_* ahb_*}]
set outputs [get_ports -filter {direction == output} {ing_* stash_* pay_* ahb_*}]
set out [open $::env(PORT_OUT) w]
set count 0
foreach {check delay scene mode} {setup max slow func hold min fast func_fast} {
  if {$port_reference_rule eq "per_corner"} {
    set_mode $mode
  }
  foreach side {from to} ports [list $inputs $outputs] {
    foreach path [find_timing_paths -path_delay $delay -$side $ports -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $out [format "%s\t%s\t%s\t%.2f" $check [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [expr {[get_property $path slack]}]]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  error "no port path timed"
}
puts "PATHS $count"
