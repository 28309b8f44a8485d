# CLOCK TREE
# The root gate drives the whole tree and is sized up first. The tree is LVT, because every
# picosecond of it counts against the tile's share of the insertion limit.
set root_gate_sizes {u_root_gate.u_cell ICGx4_ASAP7_75t_R}
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30
# A leaf drives a clock gate's group of up to 20 flops at 55 ps at SS on placement's wires, where
# sign-off allows 60 ps at TT on routed clock pins. The buffer behind each leaf gate is sized by
# its load, and the chains are stitched again leaf by leaf once the tree stands.
set cts_max_slew 55
set clock_slew_target 55
set size_gate_roots 1
set scan_order_by_leaf 1
set detached_clock_masters {}
set detached_clock_pin clk
set clock_pin_followers {}
set port_driver_cells {BUF* HB* INV*}
set port_buffer_cell BUFx4f_ASAP7_75t_R

# GLOBAL ROUTE
set route_adjustment 0.25

# REPAIR
# Hold is repaired to zero, because the timer already takes the switching neighbours into hold.
# The routed stages keep 2 ps for the difference between this extraction and sign-off's.
set setup_margin 10
set hold_margin 0
set eco_setup_margin 5
set eco_hold_margin 2
set hold_cells {}

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
