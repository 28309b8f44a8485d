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
set core_area [expr {($cell_area + $swap_area) / $utilization}]

# OUTLINE
# The die is width = aspect * height, and the core inside the margins holds the cells at the
# target utilization: (aspect * h - 2m) (h - 2m) = core area.
set b [expr {2.0 * $core_margin * ($aspect_ratio + 1)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
set rows [expr {round(($height - 2 * $core_margin) / $row_height)}]
set height [expr {$rows * $row_height + 2 * $core_margin}]
set width [snap [expr {$aspect_ratio * $height}] $outline_step_x]
puts [format "outline: %d cells, %.1f um2, %d flops add %.1f um2, die %.3f x %.3f um" \
  [llength [$block getInsts]] $cell_area $flops $swap_area $width $height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
