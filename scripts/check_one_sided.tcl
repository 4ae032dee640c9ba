source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow one_sided.tcl]

# A rail fed from one side over L drops as much under spread current as
# the middle of a span 2L between two straps of its net, and under one
# strong cell at its end as much as a span 4L. No one-sided segment may be
# longer than a quarter of a net's M5 strap pitch.
set strap_pitch [lindex $straps [expr {[lsearch -exact $straps M5] + 2}]]
set one_sided_limit [expr {$strap_pitch / 4.0}]
set physical_pattern {^(TAPCELL|FILLER|DECAP)}
set check_def $::env(CHECK_DEF)
if {![file exists $check_def]} {
  puts "CHECK one_sided_layout 0 1 FAIL"
  puts "ERROR: no $check_def"
  exit 1
}
read_technology
read_def $check_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

# SEGMENTS
set longest [dict create]
set worst_end [dict create]
set over [dict create]
foreach record [one_sided_ends $block] {
  lassign $record row end x y0 y1 net length
  if {![dict exists $longest $net] || $length > [dict get $longest $net]} {
    dict set longest $net $length
    dict set worst_end $net [format "%s %s end at %.3f, %.3f um" $row $end [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
  if {$length > $one_sided_limit} {
    dict incr over $net
  }
}
foreach net {VDD VSS} {
  if {![dict exists $longest $net]} {
    puts "CHECK one_sided_rail_$net 0 $one_sided_limit FAIL"
    puts "ERROR: no M5 strap or row found for $net"
    incr failed
    continue
  }
  set length [dict get $longest $net]
  set verdict [expr {$length <= $one_sided_limit ? "PASS" : "FAIL"}]
  puts [format "CHECK one_sided_rail_%s %.3f %.3f %s" $net $length $one_sided_limit $verdict]
  puts [format "NOTE longest one-sided %s rail: %s; %d row ends over the limit" $net [dict get $worst_end $net] \
    [expr {[dict exists $over $net] ? [dict get $over $net] : 0}]]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

# KEEP-OFF ZONES
# The zones follow the straps in the layout, with the level's setting; only
# row-end caps, taps and fill may stand in them.
if {$one_sided_keep_off > 0} {
  set zones [keep_off_zones $block $one_sided_keep_off]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[regexp $physical_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  set verdict [expr {[llength $intruders] == 0 ? "PASS" : "FAIL"}]
  puts "CHECK keep_off_cells [llength $intruders] 0 $verdict"
  puts "NOTE [llength $zones] keep-off zones; cells in them: [lrange $intruders 0 9]"
  if {$verdict eq "FAIL"} {
    incr failed
  }
} else {
  puts "NOTE this level keeps no zone free of cells, so keep_off_cells is not checked"
}
exit [expr {$failed > 0}]
