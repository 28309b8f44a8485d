source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reroute.tcl]

# The other stages time the functional mode alone. Shift mode clocks the same trees from
# scan_clk through the clock multiplexers, so its hold is repaired here, at the fast corner and
# ahead of the ECO, which then mends any functional path that this stage slows.
read_stage 5_route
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
# Hold alone, without the router's own loop, whose slew and setup passes would read the shift
# constraints and undo functional repairs.
repair_and_reroute {
  repair_hold $eco_hold_margin
} 5_shift_drc.rpt
extract_parasitics -ext_model_file $extraction_rules -for_timing

report_worst_slack -min
report_tns -min
report_checks -path_delay min
check_antennas

write_stage 5_shift
