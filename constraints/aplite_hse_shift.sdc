# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Scan shift: both clock muxes pass scan_clk to every flop, the synchronized resets are held off and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# DATA AND BUS PORTS
set data_inputs [get_ports -filter {direction == input} {ing_* stash_* pay_* ahb_*}]
set data_outputs [get_ports -filter {direction == output} {ing_* stash_* pay_* ahb_*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# TEST PORTS
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_mode selects and scan_en gates the clock ahead of every register, so their delays count from the
# clock's own edge. A reference pin behind them would send the path search round the clock network.
set_input_delay 2000 -clock scan_clk -max [get_ports {scan_mode scan_en}]
set_input_delay 0 -clock scan_clk -min [get_ports {scan_mode scan_en}]

# RESETS
# scan_mode holds both synchronizers, so the resets still reach only the reset terms of the handshake outputs:
# rst_core_n gates ing_tready, stash_tvalid and pay_tvalid, and hresetn forces ahb_hreadyout and ahb_hresp.
# They carry no input delay and are held to one scan_clk period from the port, without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table macro has only a typical view, so its delays and checks get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
