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
# The used spares are highlighted and the touched nets' routes drawn in a
# third colour.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used [open $::env(PICTURE_SPARES)]
set spares {}
set bounds {}
foreach name [split [string trim [read $used]] \n] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend bounds [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend spares $inst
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
puts "highlighted [llength $spares] used spares and $nets touched nets"

# MARKERS
# A cell is a few pixels wide in either picture, so every used spare also
# gets a square in the colour of its cell type, and a key in the corner names
# the types. The touched nets keep the green of their highlight.
set type_colours {SDFHx1 #ff5050 NAND2x1 yellow NOR2x1 orange INVx1 magenta AOI21x1 white OAI21x1 #80c0ff}

proc mark_spares {key_x key_y} {
  global spares type_colours dbu
  gui::clear_labels
  set counts {}
  foreach inst $spares {
    set type [regsub {_ASAP7_.*$} [[$inst getMaster] getName] {}]
    set colour [expr {[dict exists $type_colours $type] ? [dict get $type_colours $type] : "cyan"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color $colour -size 14 "\u25a1"
    dict incr counts $type
  }
  set line 0
  foreach type [lsort [dict keys $counts]] {
    set colour [expr {[dict exists $type_colours $type] ? [dict get $type_colours $type] : "cyan"}]
    add_label -position [list $key_x [expr {$key_y - $line}]] -anchor "top left" -color $colour -size 12 \
      "\u25a1 $type ([dict get $counts $type])"
    set line [expr {$line + $::key_step}]
  }
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set key_step 4.5                         ;# um between key lines at the die's scale
mark_spares [expr {[lindex $area 0] + 3}] [expr {[lindex $area 3] - 3}]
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
  set key_step [expr {$key_step * ([lindex $close 2] - [lindex $close 0]) / ([lindex $area 2] - [lindex $area 0])}]
  mark_spares [expr {[lindex $close 0] + $key_step}] [expr {[lindex $close 3] - $key_step}]
  save_image -area $close -width 700 $::env(PICTURE_CLOSE_FILE)
}
