source [file join [file dirname [info script]] settings.tcl]

read_technology
read_def $::env(PICTURE_DEF)

# VIEW
# Placement without wires, so the used spares and the touched nets stand out.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# USED SPARES AND TOUCHED NETS
# The used spare flop in one colour, the used spare gates in another, and the
# routes of the touched nets in a third.
set block [ord::get_db_block]
set used [open $::env(PICTURE_SPARES)]
set bounds {}
foreach name [split [string trim [read $used]] \n] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend bounds [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set colour [expr {[regexp $scan_cell_pattern [[$inst getMaster] getName]] ? 5 : 0}]
  select -type Inst -name $name -highlight $colour
}
close $used
set touched [open $::env(PICTURE_NETS)]
set nets 0
foreach name [split [string trim [read $touched]] \n] {
  select -type Net -name $name -highlight 2
  incr nets
}
close $touched
puts "highlighted the used spares and $nets touched nets"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 700 $::env(PICTURE_FILE)

# CLOSE-UP
# The used spares and the register file around them, 8 um beyond the
# spares on every side.
if {[info exists ::env(PICTURE_CLOSE_FILE)]} {
  set xs [lmap {x0 y0 x1 y1} $bounds {list $x0 $x1}]
  set ys [lmap {x0 y0 x1 y1} $bounds {list $y0 $y1}]
  set xs [concat {*}$xs]
  set ys [concat {*}$ys]
  set margin [expr {8 * $dbu}]
  set close [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
  save_image -area $close -width 700 $::env(PICTURE_CLOSE_FILE)
}

