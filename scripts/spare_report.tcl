source [file join [file dirname [info script]] .. flow settings.tcl]

set hclk_reach 15.0                      ;# um, an hclk leaf this near serves a spare flop in any case
set def_file $::env(SPARE_DEF)
set report_file $::env(SPARE_REPORT)
if {![file readable $def_file]} {
  error "cannot read $def_file"
}
file delete $report_file

read_technology
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# SPARES
set spares {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  if {![regexp "^${spare_prefix}c(\\d+)_r(\\d+)_" [$inst getName] -> column row]} {
    error "[$inst getName] names no cluster"
  }
  lappend spares [list $inst $column $row]
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
  }
}
if {[llength $spares] == 0} {
  error "no cell named $spare_prefix* in $def_file"
}
if {[llength $spare_flops] == 0} {
  error "no spare flop in $def_file"
}
set spares [lsort -integer -index 2 [lsort -integer -index 3 [lsort -dictionary -index 0 \
  [lmap item $spares {lreplace $item 0 0 [[lindex $item 0] getName] [lindex $item 0]}]]]]

# AREA
# The share counts cells as the flow's cell summary does, CORE class only, so
# the spare tie cells (CORE TIELOW and TIEHIGH) are outside both figures.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area 0.0
set spare_core_area 0.0
set kinds [dict create]
foreach item $spares {
  set master [[lindex $item 1] getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set spare_area [expr {$spare_area + $area}]
  if {[$master getType] eq "CORE"} {
    set spare_core_area [expr {$spare_core_area + $area}]
  }
  dict incr kinds [$master getName]
}

# CLOCK LEAVES
# Each functional clock is traced from its port through the root mux to the
# tree, and on through buffers, inverters and clock gates. A leaf is a cell
# whose output net reaches the clock pin of a scan flop that is not a spare.
# Its sinks are those clock pins, and its gate is the last clock gate passed.
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set output [output_of [[lindex $loads 0] getInst]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
}

set leaves {clk_core {} hclk {}}
foreach clock {clk_core hclk} {
  if {[$block findBTerm $clock] eq "NULL"} {
    error "no port $clock in $def_file"
  }
  set pending [list [list [clock_root $clock] {}]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net gate
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set sinks 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp $scan_cell_pattern $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![is_spare $inst]} {
          incr sinks
        }
      } elseif {[regexp $clock_cell_pattern $master_name]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {[string match ICG* $master_name] ? [$inst getName] : $gate}]]
        }
      }
    }
    if {$sinks == 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "$clock leaf net [$net getName] has no driving cell"
    }
    dict lappend leaves $clock [list [$driver getName] {*}[centre $driver] $gate $sinks]
  }
  if {[llength [dict get $leaves $clock]] == 0} {
    error "no scan flop is reached from $clock"
  }
}

# The nearest leaf as {driver distance gate sinks}, or {} when there is none.
proc nearest_leaf {clock x y {ungated 0}} {
  set best {}
  foreach leaf [dict get $::leaves $clock] {
    lassign $leaf name lx ly gate sinks
    if {$ungated && $gate ne ""} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance $gate $sinks]
    }
  }
  return $best
}

set flop_leaves [dict create]
set leaf_distances [dict create]
set near_hclk {}
foreach inst $spare_flops {
  lassign [centre $inst] x y
  foreach clock {clk_core hclk} {
    set any [nearest_leaf $clock $x $y]
    set free [nearest_leaf $clock $x $y 1]
    dict set flop_leaves [$inst getName] $clock [list $any $free]
    dict lappend leaf_distances $clock [lindex $any 1]
    dict lappend leaf_distances $clock,ungated [expr {$free eq "" ? "Inf" : [lindex $free 1]}]
    set nearest($clock) [lindex $any 1]
  }
  if {$nearest(hclk) < $nearest(clk_core) || $nearest(hclk) <= $hclk_reach} {
    lappend near_hclk $inst
  }
}
set near_hclk_clusters [lsort -unique [lmap inst $near_hclk {
  regexp "^${spare_prefix}(c\\d+_r\\d+)_" [$inst getName] -> cluster
  set cluster
}]]

# GRID
# Each cluster's centre is the centre of the box around its cells. A column's
# x is the mean over its clusters, and a row's y likewise.
set cluster_box [dict create]
foreach item $spares {
  lassign $item name inst column row
  set box [$inst getBBox]
  set key $column,$row
  if {[dict exists $cluster_box $key]} {
    lassign [dict get $cluster_box $key] x0 y0 x1 y1
    dict set cluster_box $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_box $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_x [dict create]
set row_y [dict create]
dict for {key box} $cluster_box {
  lassign [split $key ,] column row
  lassign $box x0 y0 x1 y1
  dict lappend column_x $column [microns [expr {($x0 + $x1) / 2.0}]]
  dict lappend row_y $row [microns [expr {($y0 + $y1) / 2.0}]]
}

proc grid_pitch {positions} {
  set indices [lsort -integer [dict keys $positions]]
  set steps {}
  foreach first [lrange $indices 0 end-1] second [lrange $indices 1 end] {
    set a [dict get $positions $first]
    set b [dict get $positions $second]
    set mean_a [expr {[tcl::mathop::+ {*}$a] / [llength $a]}]
    set mean_b [expr {[tcl::mathop::+ {*}$b] / [llength $b]}]
    lappend steps [expr {($mean_b - $mean_a) / ($second - $first)}]
  }
  if {[llength $steps] == 0} {
    return {- - - 0}
  }
  list [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] [tcl::mathfunc::min {*}$steps] \
    [tcl::mathfunc::max {*}$steps] [llength $indices]
}
set pitch_x [grid_pitch $column_x]
set pitch_y [grid_pitch $row_y]

# MACRO ROWS
# The macros of one bank overlap in y. A bank's macro rows are the sites in
# its y band, halo included, west of its east edge and halo.
lassign $macro_halo halo_x halo_y
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {[llength $boxes] == 0} {
  error "no macro in $def_file"
}
set banks {}
foreach box [lsort -real -index 1 $boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $banks] > 0 && $y0 < [lindex $banks end 3]} {
    lassign [lindex $banks end] bx0 by0 bx1 by1
    lset banks end [list [expr {min($bx0, $x0)}] $by0 [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  } else {
    lappend banks $box
  }
}
set macro_bands [lmap bank $banks {
  lassign $bank x0 y0 x1 y1
  list [expr {$y0 - $halo_y}] [expr {$y1 + $halo_y}] [expr {$x1 + $halo_x}]
}]

# REACH OF THE SPARE FLOPS
# Every site of every row, from its centre to the nearest spare flop centre.
# Along a row the distance to a flop at fx is |x - fx| plus a constant, so one
# running minimum from each side gives the nearest flop at every site.
set flops_by_x [lsort -real -index 0 [lmap inst $spare_flops {centre $inst}]]
set flop_count [llength $flops_by_x]
set worst(all) -1.0
set worst(outside) -1.0
set sites(all) 0
set sites(outside) 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [microns [$site getWidth]]
  set step [microns [$row getSpacing]]
  lassign [$row getOrigin] origin_x origin_y
  set y [expr {[microns $origin_y] + [microns [$site getHeight]] / 2.0}]
  set x0 [expr {[microns $origin_x] + $site_width / 2.0}]
  set count [$row getSiteCount]
  incr sites(all) $count
  set macro_east -Inf
  foreach band $macro_bands {
    lassign $band band_y0 band_y1 band_x1
    if {$y >= $band_y0 && $y <= $band_y1} {
      set macro_east [expr {max($macro_east, $band_x1)}]
    }
  }

  set from_west {}
  set best Inf
  foreach flop $flops_by_x {
    lassign $flop fx fy
    set best [expr {min($best, abs($y - $fy) - $fx)}]
    lappend from_west $best
  }
  set from_east [lrepeat $flop_count Inf]
  set best Inf
  for {set i [expr {$flop_count - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $flops_by_x $i] fx fy
    set best [expr {min($best, abs($y - $fy) + $fx)}]
    lset from_east $i $best
  }

  set west_count 0
  for {set s 0} {$s < $count} {incr s} {
    set x [expr {$x0 + $s * $step}]
    while {$west_count < $flop_count && [lindex $flops_by_x $west_count 0] <= $x} {
      incr west_count
    }
    set distance Inf
    if {$west_count > 0} {
      set distance [expr {$x + [lindex $from_west [expr {$west_count - 1}]]}]
    }
    if {$west_count < $flop_count} {
      set distance [expr {min($distance, [lindex $from_east $west_count] - $x)}]
    }
    if {$distance > $worst(all)} {
      set worst(all) $distance
      set worst_site(all) [list $x $y [$row getName]]
    }
    if {$x > $macro_east} {
      incr sites(outside)
      if {$distance > $worst(outside)} {
        set worst(outside) $distance
        set worst_site(outside) [list $x $y [$row getName]]
      }
    }
  }
}
if {$sites(all) == 0 || $sites(outside) == 0} {
  error "no row sites in $def_file, or none outside the macro rows"
}
set sites(macro) [expr {$sites(all) - $sites(outside)}]

# West end of the rows in each macro band
set band_rows_start {}
foreach band $macro_bands {
  lassign $band band_y0 band_y1 band_x1
  set west Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {$y >= $band_y0 && $y <= $band_y1} {
      set west [expr {min($west, [microns [$box xMin]])}]
    }
  }
  lappend band_rows_start $west
}

# REPORT
set channel [open $report_file w]
puts $channel "Spare cells of $design"
puts $channel "Layout      $def_file"
puts $channel "Generator   scripts/spare_report.tcl (make spare-report)"
puts $channel ""
puts $channel "Positions are instance origins in um, as the placement records them. Distances are Manhattan, in"
puts $channel "um, between cell centres. A clock leaf is a cell whose output net reaches the clock pin of a scan"
puts $channel "flop of the function, traced from the clock port through the root mux, buffers, inverters and clock"
puts $channel "gates. A gated leaf lies behind a clock gate, so a flop on it gets a gated clock."
puts $channel ""
puts $channel "SUMMARY"
puts $channel [format "%-38s %d" "Spare cells" [llength $spares]]
puts $channel [format "%-38s %.2f um2" "Spare cell area" $spare_area]
puts $channel [format "%-38s %.2f%% (%.2f um2 of %.2f um2)" "Share of standard-cell area" \
  [expr {100.0 * $spare_core_area / $cell_area}] $spare_core_area $cell_area]
puts $channel [format "%-38s %d" "Clusters" [dict size $cluster_box]]
puts $channel [format "%-38s %.2f um (%.2f to %.2f over %d columns)" "Grid pitch in x" {*}$pitch_x]
puts $channel [format "%-38s %.2f um (%.2f to %.2f over %d rows)" "Grid pitch in y" {*}$pitch_y]
puts $channel [format "%-38s %.2f um, at %.3f %.3f in %s" "Largest flop distance, all sites" \
  $worst(all) {*}$worst_site(all)]
puts $channel [format "%-38s %.2f um, at %.3f %.3f in %s" "Largest flop distance, off macro rows" \
  $worst(outside) {*}$worst_site(outside)]
puts $channel [format "%-38s %d" "Spare flops" [llength $spare_flops]]
puts $channel [format "%-38s %d" "Spare flops near hclk" [llength $near_hclk]]
puts $channel [format "%-38s %d" "Clusters with a flop near hclk" [llength $near_hclk_clusters]]
foreach clock {clk_core hclk} {
  set gated [llength [lmap leaf [dict get $leaves $clock] {expr {[lindex $leaf 3] ne "" ? 1 : [continue]}}]]
  puts $channel [format "%-38s %d, %d of them gated" "Clock leaves of $clock" [llength [dict get $leaves $clock]] $gated]
}
foreach key {clk_core clk_core,ungated hclk hclk,ungated} {
  set values [lsort -real [dict get $leaf_distances $key]]
  set label "Nearest [string map {, " "} $key] leaf"
  puts $channel [format "%-38s median %.2f um, largest %.2f um" $label \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
puts $channel ""
puts $channel "The share counts the spare cells of LEF class CORE against every such cell of the layout, spares"
puts $channel "included and macros left out, as the flow's cell summary does. The tie cells, of classes CORE"
puts $channel "TIELOW and TIEHIGH, are in the spare cell area but in neither figure of the share. The pitch is"
puts $channel "the step between neighbouring column and row centres."
puts $channel ""
puts $channel "The flop distance runs from the centre of a row site to the nearest spare flop centre. The first"
puts $channel "figure takes every one of the $sites(all) sites of every row. The second leaves out the $sites(macro) sites"
puts $channel [format "of the macro rows. These lie in the y band of a macro bank, widened by the halo of %.2f um," $halo_y]
puts $channel [format "and west of the bank's east edge plus the halo of %.2f um:" $halo_x]
foreach band $macro_bands west $band_rows_start {
  lassign $band band_y0 band_y1 band_x1
  puts $channel [format "  y %.3f to %.3f, west of x %.3f, rows from x %.3f" $band_y0 $band_y1 $band_x1 $west]
}
puts $channel "Only row sites are measured. Where a band's rows begin at its east limit, the channels between the"
puts $channel "macros hold no site, so no cell can be placed there and no point there is measured."
puts $channel ""
puts $channel "A spare flop is near hclk when its nearest hclk leaf is nearer than its nearest clk_core leaf, or"
puts $channel "[format %.0f $hclk_reach] um away or less."
if {[llength $near_hclk_clusters] > 0} {
  puts $channel "Clusters with a flop near hclk: [join $near_hclk_clusters {, }]."
}
puts $channel ""
puts $channel "CELLS BY MASTER"
dict for {master count} [lsort -stride 2 -index 0 $kinds] {
  puts $channel [format "%-24s %5d" $master $count]
}
puts $channel ""
puts $channel "SPARE CELLS"
set name_width [tcl::mathfunc::max {*}[lmap item $spares {string length [lindex $item 0]}]]
set line_format "%-*s %-20s %9s %9s %-7s"
puts $channel [format $line_format $name_width name cell x y cluster]
puts $channel [string repeat - [expr {$name_width + 49}]]
foreach item $spares {
  lassign $item name inst column row
  lassign [$inst getLocation] lx ly
  puts $channel [format $line_format $name_width $name [[$inst getMaster] getName] \
    [format %.3f [microns $lx]] [format %.3f [microns $ly]] c${column}_r$row]
}
puts $channel ""
puts $channel "CLOCK LEAVES OF THE SPARE FLOPS"
puts $channel "For each spare flop and clock, the nearest leaf and the nearest ungated leaf, each with its"
puts $channel "driving cell, its sinks (clock pins of functional scan flops on its net) and its distance. A gated"
puts $channel "leaf names the last clock gate on its path, which is its driver when the leaf is a gate."
puts $channel ""
set flop_names [lsort -dictionary [dict keys $flop_leaves]]
set flop_width [tcl::mathfunc::max 4 {*}[lmap name $flop_names {string length $name}]]
set driver_width 6
dict for {name by_clock} $flop_leaves {
  dict for {clock pair} $by_clock {
    foreach leaf $pair {
      set driver_width [expr {max($driver_width, [string length [lindex $leaf 0]])}]
    }
  }
}
set leaf_format "%-*s %-8s %-8s %8s %5s %-*s %s"
puts $channel [format $leaf_format $flop_width flop clock leaf distance sinks $driver_width driver "clock gate"]
puts $channel [string repeat - [expr {$flop_width + $driver_width + 48}]]
foreach name $flop_names {
  foreach clock {clk_core hclk} {
    foreach kind {nearest ungated} leaf [dict get $flop_leaves $name $clock] {
      if {$leaf eq ""} {
        puts $channel [format $leaf_format $flop_width $name $clock $kind - - $driver_width none -]
        continue
      }
      lassign $leaf driver distance gate sinks
      puts $channel [format $leaf_format $flop_width $name $clock $kind [format %.2f $distance] $sinks \
        $driver_width $driver [expr {$gate eq "" ? "-" : $gate}]]
    }
  }
}
close $channel

puts "NOTE [llength $spares] spare cells in [dict size $cluster_box] clusters, [llength $near_hclk] of [llength $spare_flops] spare flops near hclk"
puts [format "NOTE largest flop distance %.2f um over all %d row sites, %.2f um over the %d sites off the macro rows" \
  $worst(all) $sites(all) $worst(outside) $sites(outside)]
puts "NOTE report written to $report_file"

# REACH
# A fix must find a spare flop within 30 um of any row site off the macro rows.
set distance_limit 30.0
set reach_ok [expr {$worst(outside) >= 0 && $worst(outside) <= $distance_limit}]
puts [format "CHECK spare_flop_distance_um %.2f %.1f %s" $worst(outside) $distance_limit [expr {$reach_ok ? "PASS" : "FAIL"}]]
if {!$reach_ok} {
  exit 1
}
