# CELL AREA AFTER THE SCAN SWAP
set cell_area 0.0
set flops 0
set swap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $master]
  if {$twin ne "" && ![matches_any [$inst getName] $scan_exclude]} {
    incr flops
    set swap_area [expr {$swap_area + [master_area $twin] - [master_area $master]}]
  }
}

# OUTLINE
# The outline comes from the settings, so the utilization follows from the netlist.
set width $die_width
set height $die_height
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
puts [format "outline: %d cells, %.1f um2, %d flops add %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
  [llength [$block getInsts]] $cell_area $flops $swap_area $width $height \
  [expr {100 * ($cell_area + $swap_area) / $core_area}]]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
