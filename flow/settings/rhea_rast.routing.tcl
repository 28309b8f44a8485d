# CLOCK TREE
# The tiles' clock pins are sinks with the tiles' own insertion, so the tree delays the top's
# flops to meet them; their leaf buffers are taken out once it stands. The SRAMs join the flops'
# tree after it is built.
# The core root multiplexer comes first on every clock path, so it is SLVT.
set root_gate_sizes {u_clocks.u_core_root.u_cell AO22x2_ASAP7_75t_SL}
set clock_wire_layer M5
# The trunk runs from the west pin across the whole band, so the top's tree is SLVT, which
# takes its share of the insertion limit from about 350 ps towards the plan's 260 ps.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 20
set cts_cluster_diameter 30
set clock_slew_target 70
set leaf_free_masters {rast_tile}
set leaf_free_pin clk
set late_gate_limit 25
# The chains are stitched again leaf by leaf once the tree stands.
set scan_order_by_leaf 1
set gate_clock_pin CLK
set detached_clock_masters {fakeram7_64x256}
set detached_clock_pin clk
# In scan mode the register root passes the core clock, taken where the divider gate takes it.
set clock_pin_followers {u_clocks.u_reg_root.u_cell A1 u_clocks.u_divider_gate.u_cell CLK}
set port_driver_cells {BUF* HB* INV*}
set kept_cells {scan_enable_buffer_*}
set port_buffer_cell BUFx4f_ASAP7_75t_R

# GLOBAL ROUTE
set route_adjustment 0.2
# The scan enable tree's nets between levels cross the band, so its slew is repaired on global
# routes. In release 1.0 the router's noise cures had buffered them.
set repair_scan_enable 1

# REPAIR
# Hold is repaired to zero, because the timer already takes the switching neighbours into hold.
# The routed stages keep 2 ps for the difference between this extraction and sign-off's.
set setup_margin 10
set hold_margin 0
set eco_setup_margin 5
set eco_hold_margin 2
# Hold is padded with the library's delay cells where one of them does the work of a string of
# buffers, as at the input ports and the SRAM inputs.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
