# INPUTS
set design aplite_hse
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$macro_master.lib]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# FLOORPLAN
set core_utilization 52.0
set core_aspect_ratio 1.5                ;# height over width
set place_site asap7sc7p5t
# The margin and the row count keep both macro rows on M4 tracks: 2.16 um is a
# whole number of rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um), and
# so is every eighth row.
set core_margin 2.16
set row_multiple 8

# MACROS
set macro_channel 5.6                    ;# west of every macro, for its M4 pins
set macro_halo {2.16 2.16}               ;# x y, kept free of rows
set macro_bank_pattern {bank\W*([01])}

# PINS
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5 M7}
set pin_track_step 2
set pin_length 0.24
set pin_corner_margin 2.0
set pins_west {ing_*}
set pins_east_upper {stash_*}
set pins_east_lower {pay_*}
set pins_south {clk_core scan_clk hclk rst_core_n hresetn scan_mode scan_en ahb_* scan_in* scan_out*}

# TAPS AND TIES
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14                     ;# shorter pieces, as in the macro channels, get no tap

# POWER GRID
set rail_width 0.018
# layer width pitch offset, pitch between straps of one net
set straps {
  M5 0.12  10.8 2.7
  M6 0.288 5.4  2.7
  M7 0.288 10.8 5.4
  M8 1.6   5.4  1.35
  M9 1.6   5.4  1.35
}
set macro_straps {
  M5 0.12  2.16 0.6
  M7 0.288 4.32 1.0
}
# V6 and V8 arrays at the default pitch break the via spacing rules.
set cut_pitch {M6 {0.34 0.08} M8 0.114}
set supply_voltage 0.7                   ;# typical corner, where the drop is judged

# SCAN
set scan_flop_pattern {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$}
set scan_enable_port scan_en

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_R *_ASAP7_75t_SL}
set place_density 0.62
set clock_wire_layer M5
set macro_power 0.002                    ;# W
set drop_estimate_cell_power {0.009 0.036}  ;# W, as planned and four times over

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M7 M8 M9}
