# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The abstract's timing views are written without port drivers (TILE_VIEWS set), because the
# model would count the clock driver into every arc.
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# The valid leaves the tile for the top's reset gate in the band and comes back to the die edge,
# so its pin drives a channel's length of wire, about 100 um.
set_load 30 [get_ports out_valid]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# TILE BOUNDARY
# Every input but the ready is registered at its pin and every output leaves a register, so each side of the
# boundary gets half the period.
set half_period 471
set inputs [get_ports -filter "direction == input" {rst_n desc_* cmd_* out_ready scan_in[*]}]
set_input_delay {*}$core -max $half_period $inputs
set_input_delay {*}$core -min 0 $inputs
# The top drives every descriptor and command pin from a band repeater register whose clock arrives
# with the tile's flops, and its clock-to-output delay alone is over 30 ps at FF, so the tile pads
# its input registers for hold from 25 ps on. The top's hold checks at these pins read the views.
set_input_delay {*}$core -min 25 [get_ports -filter "direction == input" {desc_* cmd_*}]
set_output_delay {*}$core -max $half_period [all_outputs]
# The valid goes to the top's reset gate in the band and back to its port at the die edge, about
# 230 ps of the top's wire and cells at its clock tree stage, ahead of the port's 380 ps.
set_output_delay {*}$core -max 610 [get_ports out_valid]
set_output_delay {*}$core -min 0 [all_outputs]
# The ready comes from the top's port with no register or buffer between, and the tile's flops
# may sit up to 50 ps after the top's mean arrival, so the tile keeps that much hold in hand.
set_input_delay {*}$core -min -50 [get_ports out_ready]
