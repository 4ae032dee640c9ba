source [file join [file dirname [info script]] settings.tcl]

read_technology
read_def $::env(PICTURE_DEF)

# VIEW
# Placement only, as in the floorplan picture, so that the spare clusters
# stand out from the logic around them.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# SPARES
# Spare flops in one colour, spare gates and ties in another.
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_spare $inst]} continue
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    select -type Inst -name [$inst getName] -highlight 1
    incr flops
  } else {
    select -type Inst -name [$inst getName] -highlight 4
    incr gates
  }
}
puts "highlighted $flops spare flops and $gates spare gates and ties"
if {$flops + $gates == 0} {
  error "no spare cells in $::env(PICTURE_DEF)"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 700 $::env(PICTURE_FILE)
