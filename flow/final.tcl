source [file join [file dirname [info script]] setup.tcl]

read_stage 6_eco
set block [ord::get_db_block]
set sdc [env_or SDC [file join $repo_dir constraints $design.func.sdc]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir $rc_file]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_final.spef]
read_spef [file join $results 6_final.spef]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

# OUTPUTS
write_stage 6_final
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $results 6_final.v]
write_sdc [file join $results 6_final.sdc]
