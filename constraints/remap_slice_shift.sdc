# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds the enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry twice the common derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, the scan chain's ends included, gets half of the shift period outside the slice.
set shift_budget 5000
set data_ports {mesh_* hbm_* miss_* cfg_* rst_n scan_*}
set_input_delay {*}$outside -max $shift_budget [get_ports -filter "direction == input" $data_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $data_ports]
set_output_delay {*}$outside -max $shift_budget [get_ports -filter "direction == output" $data_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $data_ports]
