# CLOCKS
# The patch sits between hclk registers and ports, so its budget is a share of the hclk period.
create_clock -name hclk -period 2000

# INPUTS AND OUTPUTS
set_input_delay 600 -clock hclk [all_inputs]
set_output_delay 600 -clock hclk [all_outputs]
