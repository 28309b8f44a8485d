# CLOCKS
# The top drives the tile clock pin from scan_clk in shift mode.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# TILE BOUNDARY
set half_period 5000
set inputs [get_ports -filter "direction == input" {rst_n desc_* cmd_* out_ready scan_in[*]}]
set_input_delay {*}$shift -max $half_period $inputs
set_input_delay {*}$shift -min 0 $inputs
# The same band repeater registers drive these pins in shift, as in the functional constraints.
set_input_delay {*}$shift -min 25 [get_ports -filter "direction == input" {desc_* cmd_*}]
set_output_delay {*}$shift -max $half_period [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
