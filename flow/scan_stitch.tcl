source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/4_place.odb
read_libraries

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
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

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAINS
# Each clock port leads through its root mux to the net that fans out to the
# tree. Flops are sorted by the root they are reached from.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

set flop_domain {}
foreach {clock port} {clk_core clk_core hclk hclk} {
  set pending [list [clock_root $port]]
  set visited {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp $scan_cell_pattern [$master getName]]} {
        dict set flop_domain [$inst getName] $clock
      } elseif {[regexp $clock_cell_pattern [$master getName]]} {
        lappend pending [[output_of $inst] getNet]
      }
    }
  }
}

# Spare flops stay off the chains until an ECO uses them.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]] && ![is_spare $inst]} {
    lappend scan_flops $inst
  }
}
set unclocked [lmap inst $scan_flops {
  if {[dict exists $flop_domain [$inst getName]]} continue
  $inst getName
}]
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops are reached from neither clock root, first [lindex $unclocked 0]"
}

# ORDER BY PLACEMENT
# A greedy walk from the flop nearest the south edge, always to the nearest
# unvisited flop. Flops are binned on a grid so that each step only searches
# the bins around the last one.
proc placement_order {insts} {
  set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bins {}
  set start ""
  set start_y Inf
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $inst $x $y]
    if {$y < $start_y} {
      set start_y $y
      set start $inst
    }
  }
  set order {}
  set current $start
  lassign [location $start] x y
  while {1} {
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    set entries [dict get $bins $key]
    set index [lsearch -exact -index 0 $entries $current]
    dict set bins $key [lreplace $entries $index $index]
    lappend order $current
    if {[llength $order] == [llength $insts]} break
    lassign [split $key ,] bin_x bin_y
    set best ""
    set best_distance Inf
    for {set ring 0} {$ring * $bin <= sqrt($best_distance) + $bin} {incr ring} {
      for {set i [expr {$bin_x - $ring}]} {$i <= $bin_x + $ring} {incr i} {
        for {set j [expr {$bin_y - $ring}]} {$j <= $bin_y + $ring} {incr j} {
          if {max(abs($i - $bin_x), abs($j - $bin_y)) != $ring || ![dict exists $bins "$i,$j"]} continue
          foreach entry [dict get $bins "$i,$j"] {
            lassign $entry inst other_x other_y
            set distance [expr {double($other_x - $x) ** 2 + double($other_y - $y) ** 2}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best $inst
            }
          }
        }
      }
      if {$ring > 10000} {
        error "placement walk lost its way after [llength $order] flops"
      }
    }
    set current $best
    lassign [location $best] x y
  }
  return $order
}

# CHAINS
# hclk flops get chains of their own in proportion to their count, so no chain
# crosses a domain. Each domain's walk is cut into chains of equal length.
set domain_flops {clk_core {} hclk {}}
foreach inst $scan_flops {
  dict lappend domain_flops [dict get $flop_domain [$inst getName]] $inst
}
set hclk_count [llength [dict get $domain_flops hclk]]
set hclk_chains [expr {max(1, round(double($scan_chains) * $hclk_count / [llength $scan_flops]))}]
set chains {}
foreach {clock count} [list clk_core [expr {$scan_chains - $hclk_chains}] hclk $hclk_chains] {
  set order [placement_order [dict get $domain_flops $clock]]
  set length [expr {double([llength $order]) / $count}]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {round($piece * $length)}]
    set last [expr {round(($piece + 1) * $length) - 1}]
    lappend chains [list $clock [lrange $order $first $last]]
  }
}

# A synchronizer's first stage may go metastable, and scan_out follows the
# last flop of its chain in functional mode too, so no chain ends there.
proc first_stage {inst} {
  regexp $::sync_first_stage_pattern [$inst getName]
}
set chains [lmap chain $chains {
  lassign $chain clock flops
  if {[first_stage [lindex $flops end]]} {
    set flops [lreverse $flops]
  }
  if {[first_stage [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] 1 [lindex $flops end]]
  }
  list $clock $flops
}]

# SCAN ENABLE
# Placement buffered scan_en together with the SI pins that the swap tied to
# it. The old tree is taken out, every SE pin goes back on the port's net, and
# repair builds a new tree for the enable alone.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set pending [list [list $enable_net 0]]
set tree_cells {}
set enable_pins {}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net inverted
  set pending [lrange $pending 0 end-1]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName] -> kind]} {
      lappend enable_pins [list $iterm $inverted]
      continue
    }
    lappend tree_cells $inst
    lappend pending [list [[output_of $inst] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
  }
}
foreach entry $enable_pins {
  lassign $entry iterm inverted
  if {$inverted} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
  }
  $iterm disconnect
}
foreach inst $tree_cells {
  set nets [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne $enable_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
foreach entry $enable_pins {
  lassign $entry iterm
  if {[[$iterm getMTerm] getName] ne "SI"} {
    $iterm connect $enable_net
  }
}
puts "scan_en tree of [llength $tree_cells] cells taken out, [llength [$enable_net getITerms]] enable pins on the port"

# STITCH
# The tie cells that held scan_out low lose their last loads, and the port
# buffers behind them take the chain ends. Each scan_in gets a buffer of its own.
set stitch_buffer [$db findMaster $scan_port_buffer]
set ties {}
set report [open $reports_dir/chains.txt w]
puts $report "# Every SDFH has only QN, so each flop inverts: a bit that passes an odd number of flops leaves scan_out inverted."
puts $report "# chain scan_in scan_out clock flops, then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_buffer [[driver_of [$out_port getNet]] getInst]
  if {![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [$out_buffer getName], not a buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  set tie [[driver_of $tie_net] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_out\[$index\] is driven from [$tie getName], not a tie cell"
  }
  dict set ties [$tie getName] $tie
  [$out_buffer findITerm A] disconnect

  set in_buffer [odb::dbInst_create $block $stitch_buffer scan_in_buffer_$index]
  set pin_box [lindex [[lindex [$in_port getBPins] 0] getBoxes] 0]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block scan_in_link_$index]
  [$in_buffer findITerm Y] connect $link
  # Repair would otherwise rebuild the port net with inverters placed far
  # inside, as it may with any port that it is free to touch.
  $in_buffer setDoNotTouch 1
  [$in_port getNet] setDoNotTouch 1

  foreach inst $flops {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$inst getName]_scan_link]
      [$inst findITerm QN] connect $link
    }
  }
  [$out_buffer findITerm A] connect $link

  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts [format "chain %2d %-8s %5d flops" $index $clock [llength $flops]]
  incr index
}
close $report

foreach tie [dict values $ties] {
  set net [[output_of $tie] getNet]
  if {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

global_connect

# ENABLE TREE AND LEGALIZATION
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design {*}$enable_repair_extra_options
detailed_placement
check_placement
if {$lock_scan_in_buffers} {
  foreach inst [$block getInsts] {
    if {[string match scan_in_buffer_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

set enable_fanout [llength [loads_of $enable_net]]
puts "scan_en drives $enable_fanout pins directly"
if {$enable_fanout > $scan_enable_max_fanout} {
  error "scan_en was left with $enable_fanout loads on the port"
}

write_db $results_dir/5_stitch.odb
write_def $results_dir/5_stitch.def
