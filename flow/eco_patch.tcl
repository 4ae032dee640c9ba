source [file join [file dirname [info script]] settings.tcl]

# Functional ECO on the released layout. Every released cell keeps its place;
# the new registers' fan-in cones and the read merge come in from their own
# synthesized netlists (flow/eco_cones.tcl), placed beside what they connect to.
read_db $::env(ECO_START_DB)
read_corner_libraries
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $reports_dir/1_patch.rpt w]

# FILL
# Fill goes back in at the finish stage; the sign-off's frozen check does not
# count fill cells.
remove_fillers
global_route -start_incremental

# RELEASED CELLS
# Names are compared without the escapes that the database keeps on brackets.
proc plain {name} {
  string map {\\ ""} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} [plain $name]
}

set released {}
foreach inst [$block getInsts] {
  dict set released [plain [$inst getName]] $inst
}
set cells_by_name $released

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[regsub -all {[^A-Za-z0-9]+} [plain [$inst getName]] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc register_named {pattern} {
  set found [dict filter $::cells_by_name key $pattern]
  if {[dict size $found] != 1} {
    error "[dict size $found] registers match $pattern"
  }
  lindex [dict values $found] 0
}

# An input port drives only its port buffer, so the cone reads the buffer's output.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || ![regexp $::port_buffer_pattern [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name does not meet one buffer"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# CONE INSERTION
# A cone's nets are new unless they are on its boundary, where the binding
# gives the layout's net: a register or macro pin by name, or a port.
set new_cells {}
set new_registers {}
set register_clocks {}
set tapped_nets {}

proc add_cone {file prefix bind} {
  global block db new_cells new_registers register_clocks cells_by_name
  source $file
  set nets {}
  dict for {name boundary} $cone_boundary {
    dict set nets $name [{*}$bind $boundary]
    if {[lindex $boundary 0] eq "data"} {
      lappend ::tapped_nets [dict get $nets $name]
    }
  }
  dict for {name master} $cone_cells {
    if {[regexp {^DFFHQNx(\d+)_(\w+)$} $master -> drive suffix]} {
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] [escaped $name]]
      lappend new_registers $inst
      dict set register_clocks [$inst getName] [dict get $cone_clocks $name]
    } else {
      set library_cell [$db findMaster $master]
      if {$library_cell eq "NULL"} {
        error "no cell $master in the layout's libraries"
      }
      set inst [odb::dbInst_create $block $library_cell $prefix[regsub -all {[^A-Za-z0-9]+} [plain $name] _]]
    }
    if {$inst eq "NULL"} {
      error "cell $name could not be created"
    }
    lappend new_cells $inst
    dict set cells_by_name [plain $name] $inst
  }
  foreach connection $cone_connections {
    lassign $connection cell pin name
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $prefix[regsub -all {[^A-Za-z0-9]+} [plain $name] _]]
    }
    [[dict get $cells_by_name [plain $cell]] findITerm $pin] connect [dict get $nets $name]
  }
  return [list $nets $cone_outputs]
}

proc bind_design {boundary} {
  switch [lindex $boundary 0] {
    port {
      return [port_net [lindex $boundary 1]]
    }
    pin {
      lassign $boundary kind cell pin
      if {![dict exists $::released [plain $cell]]} {
        error "boundary cell $cell is not in the released layout"
      }
      return [pin_net [dict get $::released [plain $cell]] $pin]
    }
    data {
      set cell [lindex $boundary 1]
      if {![dict exists $::released [plain $cell]]} {
        error "boundary register $cell is not in the released layout"
      }
      return [pin_net [dict get $::released [plain $cell]] D]
    }
  }
  error "unknown boundary $boundary"
}

# Registers reach the merge through QN, which the merge's _n inputs expect.
proc bind_merge {boundary} {
  set port [lindex $boundary 1]
  if {[regexp {^released_read\[(\d+)\]$} $port -> bit]} {
    return [[[register_named "u_regs.ahb_hrdata\\\[$bit\\\]\$*"] findITerm D] getNet]
  }
  if {[regexp {^ahb_} $port]} {
    return [port_net $port]
  }
  if {[regexp {^write_address_n\[(\d+)\]$} $port -> bit]} {
    return [pin_net [register_named "u_regs.write_address\\\[$bit\\\]\$*"] QN]
  }
  if {[regexp {^count9_n\[(\d+)\]$} $port -> bit]} {
    return [pin_net [register_named "u_snapshot_cdc.snapshot_copy\\\[[expr {432 + $bit}]\\\]\$*"] QN]
  }
  switch $port {
    write_pending_n {return [pin_net [register_named "u_regs.write_pending\$*"] QN]}
    snapshot_valid_n {return [pin_net [register_named "u_snapshot_cdc.snapshot_valid\$*"] QN]}
  }
  error "merge input $port has no binding"
}

add_cone $::env(ECO_PATCH_CONES) eco_ bind_design
lassign [add_cone $::env(ECO_MERGE_CONES) eco_merge_ bind_merge] merge_nets merge_outputs
puts $summary "[llength $new_cells] cells added from the cones, [llength $new_registers] of them registers"

# READ MERGE
# Each read data register takes the merged bit in place of the released one.
set merged 0
foreach output $merge_outputs {
  lassign $output port name
  regexp {^merged_read\[(\d+)\]$} $port -> bit
  set data [[register_named "u_regs.ahb_hrdata\\\[$bit\\\]\$*"] findITerm D]
  set net [dict get $merge_nets $name]
  if {[$data getNet] ne $net} {
    $data disconnect
    $data connect $net
    incr merged
  }
}
puts $summary "$merged read data bits merged"

# FIRST PLACES
# A new cell starts at the mean of the released pins it connects to, then of
# its placed neighbours, until every cell of the cones has a place. Nets of
# more than a few pins, such as the reset, would pull every cell to the middle
# and count only for a cell that has no other. A gate that taps a released
# register's D net of a few pins goes beside that net's driver, so the released path, which
# may be long, sees only a short stub.
set local_net_pins 16
proc first_places {cells fixed} {
  set places $fixed
  set movable {}
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] in $::tapped_nets
          && [llength [[$iterm getNet] getITerms]] <= $::local_net_pins} {
        dict set places [$inst getName] [location [[driver_of [$iterm getNet]] getInst]]
        break
      }
    }
  }
  set free [lmap inst $cells {if {[dict exists $places [$inst getName]]} continue; set inst}]
  for {set round 0} {$round < 40} {incr round} {
    set unplaced 0
    foreach inst $free {
      set xs {}
      set ys {}
      set pin_limit [expr {$round < 8 ? $::local_net_pins : Inf}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $places [$neighbour getName]]} {
            lassign [dict get $places [$neighbour getName]] x y
          } elseif {[dict exists $::released [plain [$neighbour getName]]]} {
            lassign [location $neighbour] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        incr unplaced
        continue
      }
      dict set places [$inst getName] [list [expr ([join $xs +]) / [llength $xs]] [expr ([join $ys +]) / [llength $ys]]]
    }
    if {$unplaced == 0 && $round > 8} break
  }
  foreach inst $cells {
    if {![dict exists $places [$inst getName]]} {
      error "no place found for [$inst getName]"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
first_places $new_cells {}

# CLOCK LEAVES
# A released flop's branch is the clock gate above it, or the root mux for an
# ungated flop; clones of a gate belong to the gate's branch. A new register
# takes the leaf net of the nearest released flop on its branch.
proc branch_name {name} {
  regsub -all {[^A-Za-z0-9]+} [regsub {^clone_[0-9]+_} [plain $name] ""] _
}

proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)x} [[$cell getMaster] getName]]} {
      return [branch_name [$cell getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    set cell [$driver getInst]
    if {![regexp $::clock_cell_pattern [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
}

set branch_flops {}
dict for {name inst} $released {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    dict lappend branch_flops [branch_of $inst] $inst
  }
}

proc nearest {inst candidates} {
  lassign [location $inst] x y
  set best ""
  set best_distance Inf
  foreach other $candidates {
    lassign [location $other] other_x other_y
    set distance [expr {($other_x - $x) ** 2 + ($other_y - $y) ** 2}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The new sinks of a branch are spread over its leaves, at most two on a leaf
# or a quarter more than the even share, so that no leaf net is loaded much
# beyond the tree's own cluster size and its flops keep their arrival.
set branch_new {}
foreach inst $new_registers {
  dict incr branch_new [branch_name [dict get $register_clocks [$inst getName]]]
}
proc by_distance {inst candidates} {
  lassign [location $inst] x y
  set ranked {}
  foreach other $candidates {
    lassign [location $other] other_x other_y
    lappend ranked [list [expr {($other_x - $x) ** 2 + ($other_y - $y) ** 2}] $other]
  }
  lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}
}

set clock_neighbour {}
set leaf_sinks {}
foreach inst $new_registers {
  set branch [branch_name [dict get $register_clocks [$inst getName]]]
  if {![dict exists $branch_flops $branch]} {
    error "no released flop on clock branch $branch for [$inst getName]"
  }
  set leaves [lsort -unique [lmap flop [dict get $branch_flops $branch] {[[$flop findITerm CLK] getNet] getName}]]
  set limit [expr {max(2, int(ceil(1.25 * [dict get $branch_new $branch] / [llength $leaves])))}]
  set neighbour ""
  foreach candidate [by_distance $inst [dict get $branch_flops $branch]] {
    set leaf [[[$candidate findITerm CLK] getNet] getName]
    if {![dict exists $leaf_sinks $leaf] || [dict get $leaf_sinks $leaf] < $limit} {
      set neighbour $candidate
      dict incr leaf_sinks $leaf
      break
    }
  }
  if {$neighbour eq ""} {
    error "every leaf of clock branch $branch is full"
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  dict set clock_neighbour [$inst getName] $neighbour
}

# A new register goes beside the released flop whose leaf it shares, so its
# clock wire stays as short as its neighbours'; the gates are placed again
# between the registers.
set register_places {}
foreach inst $new_registers {
  set neighbour [dict get $clock_neighbour [$inst getName]]
  lassign [location $neighbour] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  dict set register_places [$inst getName] [list $x $y]
}
first_places [lmap inst $new_cells {if {$inst in $new_registers} continue; set inst}] $register_places
puts $summary "[llength $new_registers] new registers on [dict size $leaf_sinks] leaves of [llength [lsort -unique [dict values $register_clocks]]] clock branches"

# SCAN ENABLE
# A new register takes the enable net of the released flop beside it, or,
# where that net already drives as many pins as the enable tree's fan-out
# limit, that of the nearest released flop of its branch with room.
proc loads_on {net} {
  llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
}
foreach inst $new_registers {
  set branch [branch_name [dict get $register_clocks [$inst getName]]]
  set enable ""
  set candidates [concat [list [dict get $clock_neighbour [$inst getName]]] [by_distance $inst [dict get $branch_flops $branch]]]
  foreach candidate $candidates {
    set net [[$candidate findITerm SE] getNet]
    if {[loads_on $net] < $scan_enable_max_fanout} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} {
    error "no scan enable net with room near [$inst getName]"
  }
  [$inst findITerm SE] connect $enable
}

# SCAN
# Each new register goes into the chain just ahead of the released flop whose
# leaf it shares, so its links stay on that leaf and the new registers spread
# over the chains of their own domain. Several ahead of one flop follow each
# other in the order the cones made them.
set ahead {}
foreach inst $new_registers {
  dict lappend ahead [[dict get $clock_neighbour [$inst getName]] getName] $inst
}
dict for {name registers} $ahead {
  set next [dict get $released [plain $name]]
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  foreach inst $registers {
    [$inst findITerm SI] connect $scan_in
    set scan_in [pin_net $inst QN]
  }
  [$next findITerm SI] connect $scan_in
}
puts $summary "new registers go ahead of [dict size $ahead] released flops"

# LEGAL PLACES
# Released cells are locked while the new ones are legalized, so only new
# cells move.
set statuses {}
foreach inst [dict values $released] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement

# TIMING-DRIVEN PLACES
# On a path that misses the ECO's setup margin at SS, the new cells move to
# the last released cell ahead of them, so that the long wire, if any, is
# driven by a new cell that repair may size, and comes late on the path.
set eco_place_margin 40
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set moves {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $eco_place_margin] {
    set anchor ""
    set new_on_path {}
    foreach point [get_property $path points] {
      set cell [$block findInst [file dirname [get_full_name [get_property $point pin]]]]
      if {$cell eq "NULL"} continue
      if {[dict exists $released [plain [$cell getName]]]} {
        if {[llength $new_on_path] == 0} {
          set anchor $cell
        }
      } elseif {$cell ni $new_on_path} {
        lappend new_on_path $cell
      }
    }
    if {$anchor eq "" || [llength $new_on_path] == 0} continue
    foreach cell $new_on_path {
      if {![dict exists $moves [$cell getName]]} {
        dict set moves [$cell getName] [list $cell [location $anchor]]
      }
    }
  }
  puts $summary "timing-driven places, round $round: [dict size $moves] new cells moved"
  if {[dict size $moves] == 0} break
  dict for {name move} $moves {
    lassign $move cell place
    lassign $place x y
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
  }
  detailed_placement
}
check_placement

foreach inst [dict values $released] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# ROUTE
global_route -end_incremental -congestion_report_file $reports_dir/1_patch_congestion.rpt
estimate_parasitics -global_routing
puts $summary "\nglobal-route estimate"
puts $summary [slack_summary]
flush $summary
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports_dir/1_patch_drc.rpt

write_db $results_dir/1_patch.odb
write_def $results_dir/1_patch.def
puts $summary "\n[cell_summary]"
close $summary
