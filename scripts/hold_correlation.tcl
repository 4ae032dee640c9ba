# Hold slack of every timing endpoint of one routed layout, as the flow's own
# timing sees it under several parasitic models, for the correlation with the
# sign-off timing (scripts/hold_correlation.py joins the tables).
#
# The session is the flow's: both corners and both modes loaded at once, as in
# the repair stages. Each model is read in turn and every scene is reported:
#   placement  the placement estimate that the clock-tree stage repairs on
#   global     the global-route estimate that the routing stage repairs on
#   router     the router's own extraction, with the kit's rules and cut
#              resistances
#   extract-V  the same by the router's engine version V, where it offers a
#              choice (set_extraction_engine in the router's hooks)
#   signoff    the sign-off's own parasitics file, read into this session;
#              the flow's extraction stage writes the same file
# Each table lists the endpoints whose hold slack in that scene is below
# CORR_SLACK_MAX ps, with the slack in ps.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set layout_db $::env(CORR_DB)
set signoff_spef $::env(CORR_SIGNOFF_SPEF)
set out_dir $::env(CORR_OUT)
set slack_max [env_or CORR_SLACK_MAX 60]
set models [env_or CORR_MODELS {placement global router signoff}]
foreach file [list $layout_db $signoff_spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $out_dir

read_db $layout_db
read_corner_libraries
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# One table a scene: endpoint and hold slack in ps.
proc write_tables {model} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set file $::out_dir/${model}_$name.tsv
    set channel [open $file w]
    puts $channel "# model $model, scene $name, layout $::layout_db, endpoints with hold slack below $::slack_max ps"
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes $name -group_path_count 10000000 \
                        -endpoint_path_count 1 -slack_max $::slack_max] {
      puts $channel [format "%s\t%.2f" [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack]]
      incr count
    }
    puts $channel "# end $count endpoints"
    close $channel
    puts [format "NOTE %-9s %-10s hold WNS %7.2f ps, %6d endpoints below %s ps" $model $name \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] $count $::slack_max]
  }
}

set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName] [format %.1f [$layer getResistance]]
  }
}
puts "NOTE cut layers, ohms a cut: $cuts"

foreach model $models {
  switch $model {
    placement {
      estimate_parasitics -placement
    }
    global {
      global_route -allow_congestion
      estimate_parasitics -global_routing
    }
    router {
      time_extracted $out_dir/router.spef
    }
    signoff {
      read_spef $signoff_spef
    }
    default {
      # extract-VERSION: the flow's extraction by an extraction engine
      # version that the router offers (tools/layout_hooks.tcl)
      if {![regexp {^extract-(\w+)$} $model -> version]} {
        error "unknown model $model"
      }
      set_extraction_engine $version
      time_extracted $out_dir/$model.spef
    }
  }
  write_tables $model
}
exit 0
