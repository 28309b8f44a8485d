source [file join [file dirname [info script]] setup.tcl]

# The earlier stages time the functional mode alone. Shift mode clocks the same trees from
# scan_clk through the clock multiplexers, so its hold is repaired here, at the fast corner.
read_stage 6_eco
set sdc [file join $repo_dir constraints $design.shift.sdc]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
hook constraints
source [file join $platform_dir $rc_file]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules [file join $platform_dir rcx_patterns.rules]

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_worst_slack -min
report_tns -min

# HOLD REPAIR
set eco_done 0
hook eco
if {!$eco_done} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc [file join $results 6_shift_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
extract_parasitics -ext_model_file $extraction_rules -for_timing

report_worst_slack -min
report_tns -min
report_checks -path_delay min
check_antennas

write_stage 6_shift
