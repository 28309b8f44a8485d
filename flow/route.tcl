source [file join [file dirname [info script]] setup.tcl]

read_stage 4_cts
set sdc [env_or SDC [file join $repo_dir constraints $design.func.sdc]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
hook constraints
source [file join $platform_dir $rc_file]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Overflow stops the stage here, since detailed routing would only spend hours on it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $results congestion.rpt] -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design

# SCAN ENABLE TREE
# The constraints hold scan_en by case analysis, so the repair above sees no slew on its tree,
# whose nets between levels cross the band. It is repaired once more with the case lifted.
set scan_enable [get_ports -quiet scan_en]
if {[info exists repair_scan_enable] && $repair_scan_enable && [llength $scan_enable] > 0} {
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable
}

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $results 5_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
hook route
check_antennas

write_stage 5_route
