source [file join [file dirname [info script]] settings.tcl]

# SCRATCH DATABASE
# The router moves any wire it meets, so this session holds every untouched
# net as a special net whose shapes are its released wires, routes only the
# touched nets, and writes them out to be spliced into the edited layout.
read_technology
read_def $::env(RESULTS_DIR)/1_edit.def
set block [ord::get_db_block]
set touched {}
foreach name [split [string trim [read [open $::env(SPARE_ROUTE_NETS)]]] \n] {
  dict set touched $name 1
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set center [$shape getViaXY]
        odb::dbSBox_create $swire $via [lindex $center 0] [lindex $center 1] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "spare_route: $held nets held as special wires"

# V5 BLOCKAGE
# The router keeps a touched net's released wires only if they lie within its
# layers, so it runs up to M7. New wires are kept off M6 and M7 by a blockage
# on V5 over the die, with a hole at each V5 via that a touched net already has.
set tech [ord::get_db_tech]
set cut [$tech findLayer V5]
set margin 100
set holes {}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} continue
      lassign [$shape getViaXY] x y
      lappend holes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    }
  }
}
set die [$block getDieArea]
set cuts [lsort -integer -unique [concat [$die xMin] [$die xMax] \
  [lmap hole $holes {lindex $hole 0}] [lmap hole $holes {lindex $hole 2}]]]
set blockages 0
for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
  set x0 [lindex $cuts $i]
  set x1 [lindex $cuts [expr {$i + 1}]]
  set y [$die yMin]
  foreach hole [lsort -integer -index 1 $holes] {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0} continue
    if {$hy0 > $y} {
      odb::dbObstruction_create $block $cut $x0 $y $x1 $hy0
      incr blockages
    }
    set y [expr {max($y, $hy1)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $cut $x0 $y $x1 [$die yMax]
    incr blockages
  }
}
puts "spare_route: [llength $holes] V5 vias of touched nets, $blockages V5 blockages"

# ROUTING
# Only the touched nets are regular now, and new wires stay on M2 to M5.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(REPORTS_DIR)/2_route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/2_scratch.def
