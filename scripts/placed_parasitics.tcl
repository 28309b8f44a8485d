set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set output [file normalize $::env(OUTPUT)]
source [file join $repo_dir flow settings $design.tcl]
set platform_dir [file join $::env(FLOW_HOME) platforms $platform]
file mkdir $output

# VIEWS
read_lef [file join $platform_dir $tech_lef]
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef [file join $platform_dir $lef]
}
foreach partition $partitions {
  read_lef [file join $repo_dir build $partition layout $partition.lef]
}
foreach lib [concat $liberty_files $macro_libs] {
  read_liberty [file join $platform_dir $lib]
}

# ESTIMATE
# Wires are estimated from the placement with the platform's figures, as the layout scripts do.
# The estimate writes no net of a tie cell.
read_def [file join $repo_dir build $design layout $stage.def]
source [file join $platform_dir $rc_file]
set routing_settings [file join $repo_dir flow settings $design.routing.tcl]
if {[file exists $routing_settings]} {
  source $routing_settings
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement -spef_file [file join $output $design.spef]
write_verilog [file join $output $design.v]
