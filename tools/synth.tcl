set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Flops and clock gates come from RVT alone. Logic may use LVT where RVT is too slow.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro
}

# Every flop must have a scan twin (DFFHQNx* to SDFHx*), so the Q-output and falling-edge flops
# are barred, and so are latches. Larger clock gates are left to the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}

# REGISTERS
# Registers keep their names and values so that each one pairs with the RTL in equivalence and
# in the sign-off check against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# In the tile one gate takes up to 20 registers, about one cluster of the tree, so that each gate
# drives one small tree instead of a large buffer for every six flops. The top keeps the groups
# that synthesis forms, with which its layout closes timing.
set gate_options {}
if {$top eq "rast_tile"} {
  set gate_options {-max_bits 20}
}
set_clock_gating -cells ICGx1_ASAP7_75t_R {*}$gate_options

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# MAPPING
# The tile is mapped at high effort, which gave 2.8% fewer cells. The top stays at the default,
# because its walker and setup paths came out later after layout at high effort.
set effort [expr {$top eq "rast_tile" ? "high" : "medium"}]
synthesize -effort $effort -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
