source [file join [file dirname [info script]] settings.tcl]

read_technology
read_libraries
read_verilog $::env(CONE_NETLIST)
link_design $::env(CONE_TOP)

set block [ord::get_db_block]
set out [open $::env(CONE_FILE) w]

proc plain {name} {
  string map {\\ ""} $name
}

proc sequential {inst} {
  regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ROOTS
# In the patched design the roots are the registers that the released layout
# lacks: the file of released cell names lists every instance there. In a merge
# netlist the roots are its output ports.
set roots {}
set new_registers {}
if {[info exists ::env(CONE_RELEASED)]} {
  set released {}
  set names [open $::env(CONE_RELEASED)]
  foreach name [split [read $names] \n] {
    dict set released $name 1
  }
  close $names
  foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]] || [dict exists $released [plain [$inst getName]]]} continue
    dict set new_registers [$inst getName] 1
    set data [$inst findITerm D]
    if {[$data getNet] eq "NULL"} {
      error "new register [$inst getName] has no data input"
    }
    lappend roots [[$data getNet] getName]
  }
} else {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend roots [[$bterm getNet] getName]
    }
  }
}
if {[llength $roots] == 0} {
  error "no roots found in $::env(CONE_NETLIST)"
}

# DATA INPUTS OF RELEASED REGISTERS
# A net that feeds the data input of a released register whose function the
# patch keeps is in the layout already, as that register's D net, so the walk
# stops there too. CONE_NO_TAP names the registers that the patch changes, and
# those whose D nets end a path too long to take more logic.
set changed [expr {[info exists ::env(CONE_NO_TAP)] ? $::env(CONE_NO_TAP) : {}}]
set data_nets {}
if {[info exists ::env(CONE_RELEASED)]} {
  foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
    set name [plain [$inst getName]]
    if {[llength [lmap pattern $changed {if {[string match $pattern $name]} {set pattern} else continue}]] > 0} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && ![dict exists $data_nets [$net getName]]} {
      dict set data_nets [$net getName] [$inst getName]
    }
  }
}

# FAN-IN CONES
# The walk stops at ports, at released registers and their data inputs, and
# at macros, which the layout already has. New registers are cells of the cone
# like gates.
set cells {}
dict for {name flag} $new_registers {
  dict set cells $name [[[$block findInst $name] getMaster] getName]
}
set boundary {}
set visited {}
set pending $roots
while {[llength $pending] > 0} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  set net [$block findNet $name]
  set bterms [$net getBTerms]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength $bterms] == 0} {
      error "net $name has no driver"
    }
    dict set boundary $name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ([sequential $inst] && ![dict exists $new_registers [$inst getName]])} {
    dict set boundary $name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $data_nets $name] && [lsearch -exact $roots $name] < 0} {
    dict set boundary $name [list data [dict get $data_nets $name]]
    continue
  }
  dict set cells [$inst getName] [$master getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lappend pending [[$iterm getNet] getName]
  }
}

# CONNECTIONS
# Clock pins of new registers are named by the cell that drives their clock
# net here (a clock gate or the root mux), so the layout can find a leaf of the
# same branch.
set connections {}
set clocks {}
dict for {name master} $cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL"} {
        error "clock of $name is not driven by a cell"
      }
      dict set clocks $name [[$driver getInst] getName]
      continue
    }
    lappend connections [list $name $pin [[$iterm getNet] getName]]
  }
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [list [$bterm getName] [[$bterm getNet] getName]]
  }
}

puts $out [list set cone_cells $cells]
puts $out [list set cone_connections $connections]
puts $out [list set cone_boundary $boundary]
puts $out [list set cone_clocks $clocks]
puts $out [list set cone_outputs $outputs]
close $out

set gates [expr {[dict size $cells] - [dict size $new_registers]}]
puts "cone: [dict size $new_registers] new registers, $gates gates, [dict size $boundary] boundary nets, [dict size $clocks] clock pins"
