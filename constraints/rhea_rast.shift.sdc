# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode selects scan_clk at both roots and holds every clock gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# PORTS
set timed_inputs [get_ports -filter "direction == input" {tri_* s_axil_* blk* scan_in[*]}]
set_input_delay {*}$shift -max 2000 $timed_inputs
set_input_delay {*}$shift -min 0 $timed_inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# RESETS
# The synchronizers are bypassed in this mode, so the resets reach the register logic and the
# forced outputs directly. The tester holds them still while shifting.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
