source [file join [file dirname [info script]] settings.tcl]

read_db $::env(SPARE_ECO_START_DB)
set block [ord::get_db_block]

# EDITS
# The binding script lists every net to create and every pin to cut and to
# connect. Spares, their ties and tie nets carry dont_touch in the base, so
# the hold is lifted for the edit and set again after it.
set edits [split [string trim [read [open $::env(SPARE_ECO_EDITS)]]] \n]
set held_insts {}
set held_nets {}
foreach edit $edits {
  lassign $edit action inst_name pin net_name
  if {$action eq "create_net"} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}

set lost_pin {}
foreach edit $edits {
  lassign $edit action first pin net_name
  switch $action {
    create_net {
      if {[$block findNet $first] ne "NULL"} {
        error "net $first exists already"
      }
      odb::dbNet_create $block $first
    }
    disconnect {
      set iterm [[$block findInst $first] findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set lost_pin [$net getName] 1
      }
      $iterm disconnect
    }
    connect {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name"
      }
      [[$block findInst $first] findITerm $pin] connect $net
    }
    default {
      error "unknown edit: $edit"
    }
  }
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# WIRES
# A net that lost a pin has wires that reach a pin of another net now, so it
# is routed again whole. A net that only gained pins keeps its wires.
set touched [split [string trim [read [open $::env(SPARE_ECO_TOUCHED)]]] \n]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no touched net $name"
  }
  if {[dict exists $lost_pin $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "spare_eco: [llength $edits] edits, [llength $touched] touched nets, $rerouted routed again whole"

write_db $::env(RESULTS_DIR)/1_edit.odb
write_def $::env(RESULTS_DIR)/1_edit.def
