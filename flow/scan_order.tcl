proc order_scan_chains {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set center {{inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }}
  set driver_of {{net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }}

  # SCAN FLOPS
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp $::scan_cell_pattern [[$inst getMaster] getName]] && ![is_spare $inst]} {
      lappend scan_flops $inst
    }
  }

  # PRESENT CHAINS
  # Each chain is followed from its scan_in link through SI and QN to the
  # buffer that drives its scan_out. Where repair put buffers for slew behind
  # the scan_in buffer or in front of the scan_out buffer, they stay, and the
  # chain starts at the last of the first group and ends at the first of the
  # second.
  set old_chains {}
  set ends {}
  set start_nets {}
  set on_chain {}
  for {set index 0} {[$block findNet scan_in_link_$index] ne "NULL"} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      error "chain $index has no scan_out\[$index\] net"
    }
    set end [apply $driver_of [$out_port getNet]]
    while {1} {
      if {$end eq "NULL" || ![string match BUF* [[$end getMaster] getName]]} {
        error "scan_out\[$index\] is not reached from its chain through buffers alone"
      }
      set net [[$end findITerm A] getNet]
      set driver [apply $driver_of $net]
      if {$driver ne "NULL" && [regexp $::scan_cell_pattern [[$driver getMaster] getName]]} break
      if {[llength [$net getITerms]] != 2} {
        # Repair can buffer the last flop's output for its functional loads,
        # with the scan path behind that buffer. The scan path then takes the
        # flop's own output net.
        set source $driver
        while {$source ne "NULL" && [string match BUF* [[$source getMaster] getName]]} {
          set source [apply $driver_of [[$source findITerm A] getNet]]
        }
        if {$source eq "NULL" || ![regexp $::scan_cell_pattern [[$source getMaster] getName]]} {
          error "scan_out\[$index\] is reached through net [$net getName], which has other loads"
        }
        set input [$end findITerm A]
        $input disconnect
        $input connect [[$source findITerm QN] getNet]
        puts "chain $index: scan_out path moved from net [$net getName] onto the output of [$source getName]"
        break
      }
      set end $driver
    }
    lappend ends $end
    set net [$block findNet scan_in_link_$index]
    while {[llength [$net getITerms]] == 2} {
      set load [lindex [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
      }] 0]
      if {![string match BUF* [[$load getMaster] getName]]} break
      set net [[$load findITerm Y] getNet]
    }
    lappend start_nets $net
    set flops {}
    while {1} {
      set next {}
      set found_end 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $end && [[$iterm getMTerm] getName] eq "A"} {
          incr found_end
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [regexp $::scan_cell_pattern [[$inst getMaster] getName]]} {
          lappend next $inst
        }
      }
      # Repair can put the next link behind a buffer of the flop's functional
      # loads. The walk then follows buffers from the flop's output; the new
      # order connects that SI pin afresh and leaves the buffer to the logic.
      set buffered [list $net]
      while {$found_end + [llength $next] == 0 && [llength $buffered] > 0} {
        set through {}
        foreach buffer_net $buffered {
          foreach iterm [$buffer_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net eq "NULL"} continue
            lappend through $out_net
            foreach load [$out_net getITerms] {
              set load_inst [$load getInst]
              if {$load_inst eq $end && [[$load getMTerm] getName] eq "A"} {
                incr found_end
              } elseif {[[$load getMTerm] getName] eq "SI" && [regexp $::scan_cell_pattern [[$load_inst getMaster] getName]]} {
                lappend next $load_inst
              }
            }
          }
        }
        set buffered $through
      }
      if {$found_end + [llength $next] != 1} {
        error "chain $index forks or breaks at net [$net getName] ([llength $next] SI pins, $found_end chain ends)"
      }
      if {$found_end} break
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        error "[$inst getName] is reached twice by the chains"
      }
      dict set on_chain [$inst getName] $index
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain $index stops at [$inst getName], whose QN is unconnected"
      }
    }
    lappend old_chains $flops
  }
  if {[llength $old_chains] != $::scan_chains} {
    error "found [llength $old_chains] chains, expected $::scan_chains"
  }
  set missing [lmap inst $scan_flops {
    if {[dict exists $on_chain [$inst getName]]} continue
    $inst getName
  }]
  if {[llength $missing] > 0} {
    error "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
  }

  # LEAVES AND LATENCY
  # A flop's clock and latency come from the timer at the fast corner, taken
  # midway between the early and late arrival of the rising edge.
  set clock_of {}
  set leaf_of {}
  set leaf_flops {}
  set leaf_times {}
  foreach inst $scan_flops {
    set name [$inst getName]
    with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $name/CLK]]
    set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    if {[llength $found] != 4} {
      error "$name/CLK does not see exactly one rising clock at the fast corner"
    }
    lassign $found -> clock early late
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict set clock_of $name $clock
    dict set leaf_of $name $leaf
    dict lappend leaf_flops $leaf $inst
    dict lappend leaf_times $leaf [expr {($early + $late) / 2}]
  }
  set latency [dict map {leaf times} $leaf_times {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }]

  # DOMAINS
  set domain_chains {}
  set index 0
  foreach flops $old_chains {
    set clocks [lsort -unique [lmap inst $flops {dict get $clock_of [$inst getName]}]]
    if {[llength $clocks] != 1} {
      error "chain $index holds flops of [join $clocks { and }]"
    }
    dict lappend domain_chains [lindex $clocks 0] $index
    incr index
  }
  set domain_leaves {}
  dict for {leaf flops} $leaf_flops {
    dict lappend domain_leaves [dict get $clock_of [[lindex $flops 0] getName]] $leaf
  }

  # ORDER
  # Leaves are visited one after another, each walked through by placement.
  # The next leaf is the nearest one, but a leaf clocked later than the last
  # by more than scan_order_rise_tolerance costs scan_order_rise_weight um of
  # link per ps beyond it, because the link into it then loses hold by that
  # much.
  set chains {}
  dict for {clock leaves} $domain_leaves {
    set boxes {}
    foreach leaf $leaves {
      set xs {}
      set ys {}
      foreach inst [dict get $leaf_flops $leaf] {
        lassign [apply $center $inst] x y
        lappend xs $x
        lappend ys $y
      }
      dict set boxes $leaf [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set leaf [lindex $leaves 0]
    foreach candidate $leaves {
      if {[dict get $latency $candidate] > [dict get $latency $leaf]} {
        set leaf $candidate
      }
    }
    lassign [dict get $boxes $leaf] x y
    set remaining [lsearch -all -inline -not -exact $leaves $leaf]
    set order {}
    while {1} {
      set pending [dict get $leaf_flops $leaf]
      while {[llength $pending] > 0} {
        set best 0
        set best_distance Inf
        set position 0
        foreach inst $pending {
          lassign [apply $center $inst] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $position
          }
          incr position
        }
        set inst [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend order $inst
        lassign [apply $center $inst] x y
      }
      if {[llength $remaining] == 0} break

      set time [dict get $latency $leaf]
      set best ""
      set best_cost Inf
      foreach candidate $remaining {
        lassign [dict get $boxes $candidate] x_min y_min x_max y_max
        set distance [expr {(max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)) / double($dbu)}]
        set rise [expr {[dict get $latency $candidate] - $time - $::scan_order_rise_tolerance}]
        set cost [expr {$distance + $::scan_order_rise_weight * max($rise, 0)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $candidate
        }
      }
      set leaf $best
      set remaining [lsearch -all -inline -not -exact $remaining $leaf]
    }

    # Cut into equal pieces. scan_out follows the last flop of its chain in
    # functional mode too, so a piece that ends on a synchronizer's first
    # stage ends instead on the last flop before it that is none.
    set indices [dict get $domain_chains $clock]
    set length [expr {double([llength $order]) / [llength $indices]}]
    set pieces {}
    for {set piece 0} {$piece < [llength $indices]} {incr piece} {
      set flops [lrange $order [expr {round($piece * $length)}] [expr {round(($piece + 1) * $length) - 1}]]
      set position [expr {[llength $flops] - 1}]
      while {$position >= 0 && [regexp $::sync_first_stage_pattern [[lindex $flops $position] getName]]} {
        incr position -1
      }
      if {$position < 0} {
        error "a $clock chain would end on a synchronizer's first stage and holds no other flop to end on"
      }
      lappend pieces [concat [lrange $flops 0 $position-1] [lrange $flops $position+1 end] [list [lindex $flops $position]]]
    }

    # Each piece goes to the chain whose start and end buffers lie
    # nearest its first and last flop.
    set pairs {}
    for {set piece 0} {$piece < [llength $pieces]} {incr piece} {
      lassign [apply $center [lindex $pieces $piece 0]] first_x first_y
      lassign [apply $center [lindex $pieces $piece end]] last_x last_y
      foreach index $indices {
        lassign [apply $center [apply $driver_of [lindex $start_nets $index]]] start_x start_y
        lassign [apply $center [lindex $ends $index]] end_x end_y
        lappend pairs [list [expr {abs($first_x - $start_x) + abs($first_y - $start_y) + abs($last_x - $end_x) + abs($last_y - $end_y)}] $piece $index]
      }
    }
    set placed {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair cost piece index
      if {[dict exists $placed piece$piece] || [dict exists $placed chain$index]} continue
      dict set placed piece$piece 1
      dict set placed chain$index 1
      dict set chains $index [list $clock [lindex $pieces $piece]]
    }
  }

  # REWIRE
  foreach inst $scan_flops {
    [$inst findITerm SI] disconnect
  }
  foreach end $ends {
    [$end findITerm A] disconnect
  }
  foreach index [lsort -integer [dict keys $chains]] {
    set link [lindex $start_nets $index]
    foreach inst [lindex [dict get $chains $index] 1] {
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
    }
    [[lindex $ends $index] findITerm A] connect $link
  }
  estimate_parasitics -placement

  # REPORTS
  set link_figures {{flops} {
    upvar 1 leaf_of leaf_of latency latency center center dbu dbu
    set crossings 0
    set length 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      if {[dict get $leaf_of [$from getName]] ne [dict get $leaf_of [$to getName]]} {
        incr crossings
      }
      lassign [apply $center $from] from_x from_y
      lassign [apply $center $to] to_x to_y
      set length [expr {$length + (abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    }
    list $crossings $length
  }}
  set old_crossings 0
  set old_length 0.0
  foreach flops $old_chains {
    lassign [apply $link_figures $flops] crossings length
    incr old_crossings $crossings
    set old_length [expr {$old_length + $length}]
  }

  set chains_file [open $::reports_dir/chains.txt w]
  puts $chains_file "# Every SDFH has only QN, so each flop inverts: a bit that passes an odd number of flops leaves scan_out inverted."
  puts $chains_file "# chain scan_in scan_out clock flops, then the flops from scan_in to scan_out"
  set summary [open $report_file w]
  puts $summary [format "%-5s %-8s %6s %9s %10s" chain clock flops crossings "length um"]
  set new_crossings 0
  set new_length 0.0
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    puts $chains_file "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $flops]"
    foreach inst $flops {
      puts $chains_file "  [$inst getName]"
    }
    lassign [apply $link_figures $flops] crossings length
    incr new_crossings $crossings
    set new_length [expr {$new_length + $length}]
    puts $summary [format "%-5d %-8s %6d %9d %10.1f" $index $clock [llength $flops] $crossings $length]
  }
  close $chains_file
  puts $summary [format "\nlinks across leaf nets %d before, %d after; link length %.1f um before, %.1f um after" \
    $old_crossings $new_crossings $old_length $new_length]
  close $summary
}
