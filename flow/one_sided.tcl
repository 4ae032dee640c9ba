# ONE-SIDED ROW ENDS
# A row's M1 and M2 rails draw their current from the M5 straps of their net
# that cross the row. Between a row end and the first strap of its net the
# rail is fed from one side only, and a segment of length L there drops as
# much as the middle of a span 2L long between two straps. These procedures
# list those segments from the straps in the database, and give the keep-off
# zones: the row ends where both nets have a strap within a given length.

# The M5 straps of a net as {xmin ymin xmax ymax} in database units.
proc m5_straps {block net} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMax] - [$wire yMin] <= [$wire xMax] - [$wire xMin]} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $straps
}

# The centres {x y} of a net's vias from the M2 rails up, in database units.
proc rail_vias {block net} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lappend points [$wire getViaXY]
    }
  }
  return $points
}

# One record a row end and net: row name, end (west or east), x of the end,
# row bottom and top, net, distance from the end to the centre line of the
# net's first strap in um, and the x of that strap's far edge. A strap feeds
# a row only where a via joins it to one of the row's rails. A row that no
# strap of the net feeds gets the row's width and the far end.
proc one_sided_ends {block} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {VDD VSS}
  set straps [dict create]
  set feeds [dict create]
  foreach net $nets {
    set net_straps [m5_straps $block $net]
    dict set straps $net $net_straps
    set rails [dict create]
    foreach point [rail_vias $block $net] {
      lassign $point x y
      foreach strap $net_straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
          dict set rails [list $strap $y] 1
        }
      }
    }
    dict set feeds $net $rails
  }
  set records {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach net $nets {
      set west {}
      set east {}
      set rails [dict get $feeds $net]
      foreach strap [dict get $straps $net] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 > $y1 || $sy1 < $y0 || $sx0 < $x0 || $sx1 > $x1} continue
        if {![dict exists $rails [list $strap $y0]] && ![dict exists $rails [list $strap $y1]]} continue
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$west eq "" || $centre < [lindex $west 0]} {
          set west [list $centre $sx1]
        }
        if {$east eq "" || $centre > [lindex $east 0]} {
          set east [list $centre $sx0]
        }
      }
      if {$west eq ""} {
        set west [list $x1 $x1]
        set east [list $x0 $x0]
      }
      lappend records [list [$row getName] west $x0 $y0 $y1 $net \
        [expr {([lindex $west 0] - $x0) / double($dbu)}] [lindex $west 1]]
      lappend records [list [$row getName] east $x1 $y0 $y1 $net \
        [expr {($x1 - [lindex $east 0]) / double($dbu)}] [lindex $east 1]]
    }
  }
  return $records
}

# The keep-off zones {xmin ymin xmax ymax} in database units: at each row end
# where the first strap of every net lies within keep_off um, the row from
# its end to the farther strap's far edge, widened to whole sites. Rows one
# above the other with the same zone are merged.
proc keep_off_zones {block keep_off} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ends [dict create]
  foreach record [one_sided_ends $block] {
    lassign $record row end x y0 y1 net length far
    dict lappend ends [list $row $end $x $y0 $y1] [list $length $far]
  }
  set zones {}
  dict for {key values} $ends {
    lassign $key row end x y0 y1
    set worst 0.0
    set reach 0
    foreach value $values {
      lassign $value length far
      set worst [expr {max($worst, $length)}]
      set reach [expr {max($reach, abs($far - $x))}]
    }
    if {$worst > $keep_off} continue
    set reach [expr {int(ceil(double($reach) / $site_width)) * $site_width}]
    if {$end eq "west"} {
      lappend zones [list $x $y0 [expr {$x + $reach}] $y1]
    } else {
      lappend zones [list [expr {$x - $reach}] $y0 $x $y1]
    }
  }
  set merged {}
  foreach zone [lsort -integer -index 1 [lsort -integer -index 0 $zones]] {
    set done 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
      lassign [lindex $merged $i] mx0 my0 mx1 my1
      lassign $zone zx0 zy0 zx1 zy1
      if {$mx0 == $zx0 && $mx1 == $zx1 && $my1 == $zy0} {
        lset merged $i [list $mx0 $my0 $mx1 $zy1]
        set done 1
        break
      }
    }
    if {!$done} {
      lappend merged $zone
    }
  }
  return $merged
}
