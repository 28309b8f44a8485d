# LIBRARIES
# The walker's loop needs SLVT logic after the clock tree, so the top offers it to the repairs.
set platform asap7
set tech_lef lef/asap7_tech_1x_201209.lef
set cell_lefs {lef/asap7sc7p5t_28_R_1x_220121a.lef lef/asap7sc7p5t_28_L_1x_220121a.lef lef/asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_lefs {lef/fakeram7_64x256.lef}
set macro_libs {lib/NLDM/fakeram7_64x256.lib}
set partitions {rast_tile}
set liberty_files {
  lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
set rc_file setRC.tcl
set tracks_file openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# FLOORPLAN
set outline band
set site asap7sc7p5t
set tile_master rast_tile
set tile_instance u_tile%d
set tile_columns 4
# Four tiles, three channels and 2.592 um beside the outer tiles across; two tiles at their edge
# gaps and the band's 82.08 um up.
set die_width 572.832
set die_height 272.700
set tile_edge_gap 2.7
set tile_channel 4.32
set core_margin 1.08
set sram_master fakeram7_64x256
set sram_row {
  u_vq_ram  MY 21.6
  u_pb_ram0 MY 110.16
  u_pb_ram1 R0 23.76
}
set macro_halo 1.08
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set hold_buffer_fill 0.6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 40
# Rows are cut beside the macros, not above or below them: the band keeps clear of the tiles by
# its margin and of the SRAMs by their blockages, and the strips' rows run up to the tiles.
set tap_halo_y 0
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {clk rst_n reg_rst_n tri_* s_axil_* scan_* reg_phase}
set stream_pins blk%d_*
set stream_valid_pin blk%d_valid
set tile_valid_pin out_valid
set pin_edge_inset 2.16
set stream_buffer_cell BUFx4f_ASAP7_75t_R
set stream_tie_cell TIELOx1_ASAP7_75t_R

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 8
set scan_strips horizontal
set scan_exclude {}
set scan_partition_order {0 1 2 3 7 6 5 4}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_lockup_clock clk
set scan_input_gate {AND2x2_ASAP7_75t_R A B}
set scan_gate_cells {ICG*}
set scan_gate_enable SE
set tie_cells {TIEHI* TIELO*}
set buffer_cells {BUF* HB*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set sram_m5_width 0.312
set sram_m5_pitch 2.7
set sram_m6_pitch 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m8_width 1.5
set m8_spacing 1.0
set m8_pitch 5.0
set m9_width 2.4
set m9_spacing 1.2
set m9_pair_pitch 8.0
set bump_pitch 40.0
set bump_edge 8.0
set m8_resistance 0.0084
set m9_resistance 0.0089
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set grid_pin_layer M9

# PLACEMENT
set clock_root_cells {u_clocks.u_core_root.u_cell u_clocks.u_reg_root.u_cell u_clocks.u_divider_gate.u_cell}
set clock_root_pin clk
set clock_root_inset 2.0
set place_density 0.6
set timing_driven 1
set routing_adjustment 0.25
