source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_verilog [env_or NETLIST [file join $build_dir $design synth $design.v]]
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach library [$db getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}

proc snap {value step} {
  format %.3f [expr {round($value / $step) * $step}]
}

# OUTLINE AND MACROS
source [file join $flow_dir outline_$outline.tcl]
source [file join $platform_dir $tracks_file]

# SCAN FLOPS
source [file join $flow_dir scan_swap.tcl]

# TAPS AND END CAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $tap_halo_y

if {$outline eq "band"} {
  source [file join $flow_dir stream_buffers.tcl]
}

# PINS
source [file join $flow_dir pins.tcl]

report_design_area
write_stage 1_floorplan
