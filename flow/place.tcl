source [file join [file dirname [info script]] setup.tcl]

read_stage 2_grid
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sdc [env_or SDC [file join $repo_dir constraints $design.func.sdc]]
read_sdc $sdc
source [file join $platform_dir $rc_file]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

hook place

# PINS
# A first spread without the ports lets the pins follow the logic that they feed.
global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]

# GLOBAL PLACEMENT
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# CLOCK ROOTS
# The clock multiplexers and the divider gate are moved beside the clock pins, so that scan_clk
# reaches both roots at one time and clk is buffered by the tree from the pin on. Legal placement
# below puts them on the nearest free sites.
if {[info exists clock_root_cells]} {
  set root_pin [$block findBTerm $clock_root_pin]
  set pin_box [[lindex [$root_pin getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core_box [$block getCoreArea]
  foreach name $clock_root_cells {
    [$block findInst $name] setLocation [expr {[$core_box xMin] + round($clock_root_inset * $dbu)}] $pin_y
    puts "clock root: $name beside [$root_pin getName]"
  }
}

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]
global_connect

# LEGAL PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max

write_stage 3_place
write_verilog [file join $results 3_place.v]

# ROUTING ESTIMATE
# A global route of the placed cells gives the overflow estimate. It is not kept.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose

if {$outline eq "partition"} {
  source [file join $flow_dir abstract.tcl]
}
