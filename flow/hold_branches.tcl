# HOLD DELAY ON BRANCHES
# A hold cell of the hold repair (named hold<n>) that stands on a stem, ahead
# of two or more endpoints, delays every path through it, the setup-critical
# ones too. Where a path through it is setup-critical (under
# hold_branch_setup_limit at SS), the cell is taken out, every net of the
# stem's cone that still reaches two or more endpoints is held with
# dont_touch, and hold is repaired again, so the delay can go only on the
# branches that lead to one endpoint each.

proc endpoints_after {pin} {
  llength [get_fanout -from $pin -endpoints_only]
}

proc move_hold_to_branches {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set stems {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni $::hold_cells || ![regexp {^hold[0-9]+$} $name]} continue
    if {[endpoints_after [get_pins $name/Y]] < 2} continue
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $name/Y] -scenes slow -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $::hold_branch_setup_limit} continue

    set input [$inst findITerm A]
    set stem [$input getNet]
    set output [$inst findITerm Y]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$stem eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} continue
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $stem
    }
    $input disconnect
    odb::dbInst_destroy $inst
    lappend stems $stem
    lappend moved [format "%s (%.1f ps of setup)" $name [get_property $path slack]]
  }
  if {[llength $stems] == 0} {
    return "hold cells moved off setup-critical stems: 0"
  }

  # STEM CONES
  set held {}
  set queue $stems
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $held $name]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq ""} {
      set driver [get_ports -quiet [lmap bterm [$net getBTerms] {$bterm getName}]]
    }
    if {$driver eq "" || [endpoints_after $driver] < 2} continue
    dict set held $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      foreach other [$cell getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  set nets [get_nets [dict keys $held]]
  set_dont_touch $nets
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::hold_repair_extra_options
  unset_dont_touch $nets
  join [concat [list "hold cells moved off setup-critical stems: [llength $moved], [dict size $held] stem nets held during the repair"] \
    [lmap line $moved {string cat "  " $line}]] \n
}
