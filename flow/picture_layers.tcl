source [file join [file dirname [info script]] settings.tcl]

read_technology
read_def $::env(PICTURE_DEF)

# VIEW
# One picture for each signal layer, with the supply nets, the cells and
# every other layer hidden, so the signal wiring of that layer shows alone.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
lassign [split $signal_layers -] bottom top
set first [string range $bottom 1 end]
set last [string range $top 1 end]
for {set level $first} {$level <= $last} {incr level} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M$level" visible true
  save_image -area $area -width 300 [file join $::env(PICTURE_DIR) M$level.png]
}
