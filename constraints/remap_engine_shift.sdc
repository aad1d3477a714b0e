# SHIFT CLOCKS
# Both clock ports carry the same 10 ns tester clock in phase, and no chain crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# PIN SKEW BETWEEN THE CLOCKS
# The tester clock reaches both pins through the chip's tree and clock switch, held to the functional
# window of 25 ps either way. The register paths between the domains are timed in this mode too.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 63
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 33
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 63
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 33

# MODE
# Scan shift holds the enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set register_side [at_mean_arrival axi_clk]

# Every port, the chains' ends included, gets half of the shift period outside the block.
set shift_budget 5000

# CORE DOMAIN PORTS
set core_ports {mesh* hbm* slow* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
set_input_delay {*}$outside -max $shift_budget [get_ports -filter "direction == input" $core_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $core_ports]
set_output_delay {*}$outside -max $shift_budget [get_ports -filter "direction == output" $core_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $core_ports]

# REGISTER DOMAIN PORTS
set register_ports {axil_* scan_in[9] scan_out[9]}
set_input_delay {*}$register_side -max $shift_budget [get_ports -filter "direction == input" $register_ports]
set_input_delay {*}$register_side -min 0 [get_ports -filter "direction == input" $register_ports]
set_output_delay {*}$register_side -max $shift_budget [get_ports -filter "direction == output" $register_ports]
set_output_delay {*}$register_side -min 0 [get_ports -filter "direction == output" $register_ports]

# RESETS
# rst_n and axi_rst_n are asynchronous and enter only the reset synchronizers. The wire to the first
# stage is held to one core period, and hold is not checked because the synchronizer absorbs any arrival.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
