source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reroute.tcl]

read_stage 5_shift
set sdc [env_or SDC [file join $repo_dir constraints $design.func.sdc]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
hook constraints
source [file join $platform_dir $rc_file]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules [file join $platform_dir rcx_patterns.rules]

# ROUTED TIMING
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup, hold and slew repair on the extracted wires, then only the touched nets are routed
# again. The router of tools/ may replace this with its own loop.
set eco_done 0
hook eco
if {!$eco_done} {
  repair_and_reroute {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
  } 6_eco_drc.rpt
}
extract_parasitics -ext_model_file $extraction_rules -for_timing

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max
report_checks -path_delay min
check_antennas

write_stage 6_eco
