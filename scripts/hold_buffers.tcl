# Hold buffers of a routed layout, and the hold paths that pass through them,
# in one mode at one corner. One session is run for each mode and corner, and
# scripts/hold_buffers.py joins their tables into the hold-buffer report.
#
# A hold buffer is an instance named hold<N>, the name the router's hold repair
# gives every buffer it inserts (the same rule as the cell check). For every
# timing endpoint that a hold buffer feeds, the worst hold path through any hold
# buffer is taken; for a buffer on none of those paths, the worst hold path
# through that buffer. Each path is listed with its slack and with the summed
# cell delay of the hold buffers on it. The slack less that delay estimates the
# path's slack without them: the wire they drive and the load they present are
# left as they are.

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# INPUTS
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set sdc_file $::env(HOLD_SDC)
set def_file $::env(CHECK_DEF)
set spef_file $::env(HOLD_SPEF)
set out_dir $::env(HOLD_OUT)
set platform_dir [env_or PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
foreach file [list $def_file $sdc_file $spef_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
file mkdir $out_dir
set hold_pattern {^hold[0-9]+$}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
# The macro has a typical view only, and the constraints derate it.
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_def $def_file
read_spef $spef_file

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# In shift mode the enable is freed, as in the flow's repair and in the clock
# check, since the timer passes no clock edge through a clock gate whose SE is
# held at 1 and would leave every gated register untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
puts "NOTE $mode $corner, layout $def_file, parasitics $spef_file, constraints $sdc_file"

# BUFFERS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  puts "CHECK hold_buffers_found 0 1 FAIL"
  exit 1
}
set channel [open $out_dir/${mode}_$corner.buffers.tsv w]
puts $channel "# layout $def_file"
puts $channel [join {buffer master area_um2} \t]
foreach inst $buffers {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts $channel [join [list [$inst getName] [$master getName] [format %.5f $area]] \t]
}
puts $channel "# end [llength $buffers] buffers"
close $channel
puts "NOTE [llength $buffers] hold buffers"

# PATHS
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  get_name $clock
}

proc start_kind {pin} {
  set full [get_full_name $pin]
  if {[string first / $full] < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [string range $full 0 [expr {[string last / $full] - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  return register
}

proc endpoint_kind {pin} {
  # The layout is flat with dotted names, so only a port's pin has no slash.
  set full [get_full_name $pin]
  if {[string first / $full] < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [string range $full 0 [expr {[string last / $full] - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  set name [get_name $pin]
  if {$name eq "SI"} {
    return scan
  }
  return data
}

set rows {}
set on_path [dict create]
proc add_path {path_end} {
  set points [get_property $path_end points]
  set arrival [dict create]
  foreach point $points {
    dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set names {}
  set delay 0.0
  dict for {pin time} $arrival {
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> name] && [dict exists $arrival $name/A]} {
      lappend names $name
      set delay [expr {$delay + $time - [dict get $arrival $name/A]}]
    }
  }
  set endpoint [get_property $path_end endpoint]
  set row [list [get_full_name $endpoint] [endpoint_kind $endpoint] \
    [get_full_name [get_property $path_end startpoint]] [start_kind [get_property $path_end startpoint]] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    [format %.3f [get_property $path_end slack]] [format %.3f $delay]]
  foreach name $names {
    lappend ::rows [list $name {*}$row]
    dict set ::on_path $name 1
  }
  return [llength $names]
}

set outputs [get_pins -of_objects [get_cells -quiet [lmap inst $buffers {$inst getName}]] -filter "direction == output"]
set path_ends [find_timing_paths -path_delay min -through $outputs -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoint_paths 0
foreach path_end $path_ends {
  if {[add_path $path_end] > 0} {
    incr endpoint_paths
  }
}
puts "NOTE $endpoint_paths endpoints with a hold path through a hold buffer"

# A buffer that is on none of those paths gets its own worst path.
set own_paths 0
set unconstrained {}
foreach inst $buffers {
  set name [$inst getName]
  if {[dict exists $on_path $name]} {
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [add_path $path_end] == 0} {
    lappend unconstrained $name
    lappend rows [list $name - - - - - - - -]
  } else {
    incr own_paths
  }
}
puts "NOTE $own_paths buffers timed on a path of their own, [llength $unconstrained] on no constrained hold path"

set channel [open $out_dir/${mode}_$corner.paths.tsv w]
puts $channel "# mode $mode, corner $corner, layout $def_file, parasitics $spef_file, constraints $sdc_file"
puts $channel [join {buffer endpoint kind startpoint start_kind launch capture slack_ps hold_buffer_delay_ps} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
puts $channel "# end [llength $rows] rows"
close $channel
puts "NOTE [llength $rows] rows written to $out_dir/${mode}_$corner.paths.tsv"
exit 0
