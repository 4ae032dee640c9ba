source [file join [file dirname [info script]] settings.tcl]

read_technology
read_def $::env(PICTURE_DEF)

# VIEW
# Placement only, as in the floorplan picture, so the added cells stand out
# from the released ones rather than hide under the wires.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# ADDED CELLS
# A cell is added when the released layout has no cell of its name: new
# registers in one colour, the gates and buffers of the ECO in another.
set released {}
set names [open $::env(ECO_RELEASED)]
foreach name [split [read $names] \n] {
  dict set released $name 1
}
close $names
set registers 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $released $name] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    select -type Inst -name [$inst getName] -highlight 1
    incr registers
  } else {
    select -type Inst -name [$inst getName] -highlight 4
    incr gates
  }
}
puts "highlighted $registers added registers and $gates added gates and buffers"

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 700 $::env(PICTURE_FILE)
