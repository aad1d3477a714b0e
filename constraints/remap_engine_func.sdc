# CORE CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER CLOCK
# axi_clk is clk divided by two outside the block and edge-aligned with it, so it is a clock generated from clk on its own port.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 38 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# PIN SKEW BETWEEN THE CLOCKS
# axi_clk's rising edge may reach its pin up to 25 ps before or after clk's, at every corner. An uncertainty
# between two clocks replaces their own, so each crossing gets 38 + 25 ps for setup and 8 + 25 ps for hold.
# Source latency on axi_clk would also cut its paths to itself and move the AXI4-Lite port budgets.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 63
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 33
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 63
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 33

# MODE
# Scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# CONSTANT SLICE OUTPUTS
# Bit 5 of each slice's HBM3 read tag is tied low inside the slice, and the slice's timing model has no arc to it.
# The constant is stated here, so that the eight tag bits at the top's pins are not unconstrained endpoints.
set_case_analysis 0 [get_pins {u_slice_*/hbm_req_tag[5]}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MESH LINKS
set_input_delay {*}$outside -max 563 [get_ports -filter "direction == input" mesh*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mesh*]
set_output_delay {*}$outside -max 563 [get_ports -filter "direction == output" mesh*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" mesh*]

# HBM3 LINKS
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" hbm*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" hbm*]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" hbm*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" hbm*]

# SLOW-TIER PORTS
set_input_delay {*}$outside -max 688 [get_ports -filter "direction == input" slow*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" slow*]
set_output_delay {*}$outside -max 688 [get_ports -filter "direction == output" slow*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" slow*]

# SCAN PORTS
# The chains do not shift in this mode. Half of each chain's own clock period keeps its ends constrained,
# so chain 9, which holds the register block's flops, counts from axi_clk as it does in shift mode.
set core_scan_ports [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$outside -max 625 $core_scan_ports
set_input_delay {*}$outside -min 0 $core_scan_ports
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$outside -max 625 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# AXI4-LITE PORT
set register_side [at_mean_arrival axi_clk]
set_input_delay {*}$register_side -max 1250 [get_ports -filter "direction == input" axil_*]
set_input_delay {*}$register_side -min 0 [get_ports -filter "direction == input" axil_*]
set_output_delay {*}$register_side -max 1250 [get_ports -filter "direction == output" axil_*]
set_output_delay {*}$register_side -min 0 [get_ports -filter "direction == output" axil_*]

# REGISTER SCAN CHAIN
set_input_delay {*}$register_side -max 1250 [get_ports {scan_in[9]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register_side -max 1250 [get_ports {scan_out[9]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[9]}]

# RESETS
# rst_n and axi_rst_n are asynchronous and enter only the reset synchronizers. The wire to the first
# stage is held to one core period, and hold is not checked because the synchronizer absorbs any arrival.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
