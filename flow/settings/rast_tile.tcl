# LIBRARIES
set platform asap7
set tech_lef lef/asap7_tech_1x_201209.lef
set cell_lefs {lef/asap7sc7p5t_28_R_1x_220121a.lef lef/asap7sc7p5t_28_L_1x_220121a.lef}
set macro_lefs {}
set macro_libs {}
set partitions {}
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
}
set rc_file setRC.tcl
set tracks_file openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# FLOORPLAN
set site asap7sc7p5t
# 3:2 at 58% of the release 1.1 netlist's cell area after the scan swap, the width a multiple of
# 0.432 um (sites and M5 tracks alike) so that the top can place every tile pin on its tracks.
set die_width 138.672
set die_height 92.610
set utilization 0.58
set utilization_tolerance 0.01
set utilization_growth 0.05
set aspect_ratio 1.5
set core_margin 1.08
set outline partition
set macro_halo 0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 40
set tap_halo_y 0
set signal_layers M2-M6
set clock_layers M4-M6
set max_routing_layer M6

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set band_side_pins {desc_* cmd_* clk rst_n scan_*}
set die_side_pins {out_*}
set pin_edge_inset 2.16

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 8
set scan_strips vertical
set scan_exclude {}
set scan_partition_order {}
set scan_lockup_cell {}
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
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set grid_pin_layer M6

# PLACEMENT
set place_density 0.66
set timing_driven 1
# The tile meets its clock with room, so its placement and repairs trade slack for area and power.
set slack_for_area 1
set routing_adjustment 0.25
