# OUTLINE
# Two rows of four tiles lie against the north and south edges with the band between them.
# Rows are kept in the band alone, so cells, taps and rails stay out of the tile rows.
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set width [expr {2 * $tile_side_gap + $tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set width [snap [expr {ceil($width / $outline_step_x - 1e-6) * $outline_step_x}] 0.001]
set height [expr {2 * $tile_edge_gap + 2 * $tile_height + $band_height}]
set band_low [expr {$tile_edge_gap + $tile_height + $core_margin}]
set band_high [expr {$tile_edge_gap + $tile_height + $band_height - $core_margin}]
puts [format "outline: tile %.3f x %.3f um, die %.3f x %.3f um, band %.2f um" \
  $tile_width $tile_height $width $height $band_height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($band_low * $dbu) || [$box yMax] > round($band_high * $dbu)} {
    odb::dbRow_destroy $row
  }
}
set core [list $core_margin $band_low [expr {$width - $core_margin}] $band_high]

# TILES
# Tile t stands in column t mod 4, north for t < 4. The south row is mirrored so that every
# tile turns its pin edge to the band.
foreach inst [get_cells -filter "ref_name == $tile_master"] {
  set name [get_full_name $inst]
  scan $name $tile_instance index
  set column [expr {$index % $tile_columns}]
  set x [expr {$tile_side_gap + $column * ($tile_width + $tile_channel)}]
  if {$index < $tile_columns} {
    place_macro -macro_name $name -location [list $x [expr {$height - $tile_edge_gap - $tile_height}]] \
      -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $tile_edge_gap] -orientation MX -exact
  }
}

# SRAMS
# The SRAMs stand upright across the middle of the band, west to east in the order of the
# settings, each with the gap to the macro or core edge west of it. Their pins lie on the west
# edge in R0, so MY turns them east. The y is kept on the M4 pitch so that the pins line up
# with the tracks.
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_inputs 0
foreach term [$sram getMTerms] {
  if {[$term getIoType] eq "INPUT" && [$term getSigType] ne "POWER" && [$term getSigType] ne "GROUND"} {
    incr sram_inputs
  }
}
set sram_y [snap [expr {[lindex $core 1] + ([lindex $core 3] - [lindex $core 1] - $sram_height) / 2}] 0.048]
set x [lindex $core 0]

# Hold buffers go beside the pins, so a soft blockage keeps that strip free of the placer's logic.
set buffer_area [master_area [$db findMaster $hold_buffer_cell]]
set hold_room [expr {$sram_inputs * $hold_buffers_per_input * $buffer_area / ($sram_height * $hold_buffer_fill)}]
set hold_room [expr {ceil($hold_room / $site_width) * $site_width}]
puts [format "sram pin edge: %d inputs, %.2f um kept for hold buffers" $sram_inputs $hold_room]

proc add_blockage {x1 y1 x2 y2 soft} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

foreach {pattern orientation gap} $sram_row {
  set name ""
  foreach inst [get_cells -filter "ref_name == $sram_master"] {
    if {[string match $pattern* [get_full_name $inst]]} {
      set name [get_full_name $inst]
    }
  }
  set x [snap [expr {$x + $gap}] $site_width]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
  set east [expr {$x + $sram_width}]
  add_blockage [expr {$x - $macro_halo}] [expr {$sram_y - $macro_halo}] \
    [expr {$east + $macro_halo}] [expr {$sram_y + $sram_height + $macro_halo}] 0
  if {$orientation eq "MY"} {
    add_blockage [expr {$east + $macro_halo}] $sram_y [expr {$east + $macro_halo + $hold_room}] \
      [expr {$sram_y + $sram_height}] 1
  } else {
    add_blockage [expr {$x - $macro_halo - $hold_room}] $sram_y [expr {$x - $macro_halo}] \
      [expr {$sram_y + $sram_height}] 1
  }
  set x $east
}
