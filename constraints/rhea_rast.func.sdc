# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

# The register clock is clk with every other pulse removed by the divider gate, so it keeps the
# high phase of clk. It is created on the register root multiplexer behind the gate, which
# leaves one clock on each pin for the tree builder.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clocks.u_reg_root.u_cell/Y]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan controls low, so both roots select clk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# TRIANGLE INPUT
set_input_delay {*}$core -max 470 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core -max 470 [get_ports tri_ready]
set_output_delay {*}$core -min 0 [get_ports tri_ready]

# REGISTER INTERFACE
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$register -max 750 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 750 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs
set_output_delay {*}$core -max 380 [get_ports reg_phase]
set_output_delay {*}$core -min 0 [get_ports reg_phase]

# BLOCK STREAMS
set stream_inputs [get_ports {blk*_ready}]
set stream_outputs [get_ports {blk*_valid blk*_data[*]}]
set_input_delay {*}$core -max 380 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 380 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# SCAN PORTS
set_input_delay {*}$core -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers, so they get a
# bound on the path to the synchronizer flops and no hold check. The bound names the flops
# because synthesis would otherwise time the scan bypass, which case analysis closes here.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] \
  -to [get_cells {u_clocks.u_*_sync.stage* u_clocks.u_*_sync.g_clocked.clocked_stage*}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
