# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# MODE
# Functional mode: both clock muxes pass their own clock and the scan chains hold.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside_core [at_mean_arrival clk_core]
set outside_hclk [at_mean_arrival hclk]

# INGRESS
set ingress_inputs [get_ports -filter {direction == input} ing_*]
set_input_delay {*}$outside_core -max 400 $ingress_inputs
set_input_delay {*}$outside_core -min 0 $ingress_inputs
set_output_delay {*}$outside_core -max 400 [get_ports ing_tready]
set_output_delay {*}$outside_core -min 0 [get_ports ing_tready]

# STASH
set stash_outputs [get_ports -filter {direction == output} stash_*]
set_input_delay {*}$outside_core -max 550 [get_ports stash_tready]
set_input_delay {*}$outside_core -min 0 [get_ports stash_tready]
set_output_delay {*}$outside_core -max 550 $stash_outputs
set_output_delay {*}$outside_core -min 0 $stash_outputs

# PAYLOAD
set payload_outputs [get_ports -filter {direction == output} pay_*]
set_input_delay {*}$outside_core -max 450 [get_ports pay_tready]
set_input_delay {*}$outside_core -min 0 [get_ports pay_tready]
set_output_delay {*}$outside_core -max 450 $payload_outputs
set_output_delay {*}$outside_core -min 0 $payload_outputs

# REGISTERS
set bus_inputs [get_ports -filter {direction == input} ahb_*]
set bus_outputs [get_ports -filter {direction == output} ahb_*]
set_input_delay {*}$outside_hclk -max 900 $bus_inputs
set_input_delay {*}$outside_hclk -min 0 $bus_inputs
set_output_delay {*}$outside_hclk -max 900 $bus_outputs
set_output_delay {*}$outside_hclk -min 0 $bus_outputs

# TEST PORTS
# scan_mode selects and scan_en gates the clock ahead of every register, so their delays count from the
# clock's own edge. A reference pin behind them would send the path search round the clock network.
set_input_delay 200 -clock clk_core -max [get_ports {scan_mode scan_en}]
set_input_delay 0 -clock clk_core -min [get_ports {scan_mode scan_en}]

# The chains are stitched after placement and either domain's chain can sit on any scan port, so each
# port is timed against both clocks. The crossing bounds below cover the clock that the chain does not use.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside_core -max 200 $scan_inputs
set_input_delay {*}$outside_core -min 0 $scan_inputs
set_input_delay {*}$outside_hclk -max 400 -add_delay $scan_inputs
set_input_delay {*}$outside_hclk -min 0 -add_delay $scan_inputs
set_output_delay {*}$outside_core -max 200 $scan_outputs
set_output_delay {*}$outside_core -min 0 $scan_outputs
set_output_delay {*}$outside_hclk -max 400 -add_delay $scan_outputs
set_output_delay {*}$outside_hclk -min 0 -add_delay $scan_outputs

# RESETS
# rst_core_n and hresetn assert asynchronously into the synchronizers of their own domains and carry no
# input delay. Each also holds its port's handshake outputs at their reset levels: rst_core_n gates ing_tready,
# stash_tvalid and pay_tvalid, and hresetn forces ahb_hreadyout high and ahb_hresp low. Each is held to one
# period of its domain from the port to a register, and removal is left to the synchronizers. A path to an
# output takes the reset's own budget (20% of its clock) and the output's, and gets the rest of the period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {ing_tready stash_tvalid pay_tvalid}]
set_max_delay 1600 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# CLOCK CROSSINGS
# clk_core and hclk are asynchronous. Every path between them ends on a synchronizer or on a register
# loaded under a synchronized handshake, so it gets one clk_core period whatever the two trees do, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table macro has only a typical view, so its delays and checks get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
