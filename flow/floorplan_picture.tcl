source [file join [file dirname [info script]] settings.tcl]

read_technology
read_def $::env(PICTURE_DEF)

# VIEW
# Placement only: wires and supplies hidden, so the macro rows, the channels
# and the pins on each edge stay visible.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# UNITS
# Each unit's registers in a highlight colour of its own, the second record
# lane apart from the first. Logic cells carry flat names after synthesis and
# stay uncoloured.
set groups {
  0 {u_front.u_ingress.*}
  1 {u_front.u_window.*}
  2 {u_front.u_tracker.* u_front.u_conn_table.*}
  3 {u_back.g_lane*1*.u_*}
  4 {u_back.g_lane*0*.u_* u_back.u_extract_split.*}
  5 {u_back.u_stash_build.* u_back.u_stash_out.*}
  6 {u_back.u_payload.*}
  7 {u_counters* u_regs.* u_cmd_cdc.* u_snapshot_cdc.* u_infra.*}
}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 600 $::env(PICTURE_FILE)
