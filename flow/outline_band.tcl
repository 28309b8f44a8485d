# OUTLINE
# Two rows of four tiles lie against the north and south edges with the band between them.
# Rows are kept in the band and in the strips between the tiles and the north and south edges,
# where the stream ports get their buffers, so cells, taps and rails stay out of the tiles.
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
# The outline comes from the settings: the tiles' columns are centred across it, and the band
# takes the height between the tile rows.
set width $die_width
set height $die_height
set tile_side_gap [snap [expr {($width - $tile_columns * $tile_width - ($tile_columns - 1) * $tile_channel) / 2}] 0.001]
set band_height [snap [expr {$height - 2 * $tile_edge_gap - 2 * $tile_height}] 0.001]
if {$tile_side_gap < $core_margin || $band_height <= 0} {
  error [format "outline: %.3f x %.3f um leaves %.3f um beside the tiles and a band of %.3f um" \
    $width $height $tile_side_gap $band_height]
}
set band_low [expr {$tile_edge_gap + $tile_height + $core_margin}]
set band_high [expr {$tile_edge_gap + $tile_height + $band_height - $core_margin}]
puts [format "outline: tile %.3f x %.3f um, die %.3f x %.3f um, band %.2f um" \
  $tile_width $tile_height $width $height $band_height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
# ROWS
# Rows run through the band, through the strips between the tiles and the north and south edges,
# where the stream ports get their buffers, and up the channels between the tiles, so that they
# leave no gap in y. A strip stops one row short of the tile, and a channel row keeps the macro
# halo from the tiles beside it, so that no rail touches a tile. The placer keeps its logic out of
# the channels, and only repairs use them.
set strip_top [expr {$tile_edge_gap - $row_height}]
set strips [list [list $core_margin $strip_top] [list [expr {$height - $strip_top}] [expr {$height - $core_margin}]]]
set channels {}
for {set column 1} {$column < $tile_columns} {incr column} {
  set x [expr {$tile_side_gap + $column * ($tile_width + $tile_channel) - $tile_channel}]
  lappend channels [list [expr {round(($x + $macro_halo) * $dbu)}] [expr {round(($x + $tile_channel - $macro_halo) * $dbu)}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set keep [expr {[$box yMin] >= round($band_low * $dbu) && [$box yMax] <= round($band_high * $dbu)}]
  foreach strip $strips {
    if {[$box yMin] >= round([lindex $strip 0] * $dbu) && [$box yMax] <= round([lindex $strip 1] * $dbu)} {
      set keep 1
    }
  }
  if {$keep} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach channel $channels {
    lassign $channel left right
    odb::dbRow_create $block ${name}_channel$index $site $left [$box yMin] $orient HORIZONTAL \
      [expr {($right - $left) / $step}] $step
    incr index
  }
}
foreach channel $channels {
  lassign $channel left right
  foreach span [list [list $strip_top $band_low] [list $band_high [expr {$height - $strip_top}]]] {
    lassign $span low high
    set blockage [odb::dbBlockage_create $block $left [expr {round($low * $dbu)}] $right [expr {round($high * $dbu)}]]
    $blockage setSoft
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

# STREAM VALIDS
# Every stream output but the valid runs straight from the tile to the die edge. The valid passes
# the reset gate, which can only stand in the band, so it leaves the tile, goes down a channel
# between tiles and comes back. Its port is fixed at the end of the tile's span nearer the tile's
# own pin, and the cells between that pin and the port are fixed in the band row at the same end,
# so that both legs share one channel. The placer measures the pin's wire straight through the
# tile and would spread those cells along its edge, at twice the detour, and the pin's net is kept
# from buffering for the same reason. The tile's pins lie on the top's tracks, so a whole number
# of track pitches from the pin keeps the port on a track too.
set tech [$db getTech]
set valid_box [[$tile findMTerm $tile_valid_pin] getBBox]
set valid_offset [expr {([$valid_box xMin] + [$valid_box xMax]) / 2.0 / $dbu}]
set valid_width [expr {double([$valid_box dx]) / $dbu}]
set valid_length [expr {double([$valid_box dy]) / $dbu}]
set valid_layer [$tech findLayer $pin_layer_vertical]
set pitch [expr {double([$valid_layer getPitch]) / $dbu}]
set tap_pitch [expr {floor($tap_distance / $site_width) * $site_width}]
set tap_width [expr {double([[$db findMaster $tap_cell] getWidth]) / $dbu}]

# Taps come later at a fixed pitch from the row start, so a fixed cell steps off their sites.
proc clear_of_taps {x width direction} {
  global core_margin tap_pitch tap_width site_width
  set tap [expr {$core_margin + round(($x - $core_margin) / $tap_pitch) * $tap_pitch}]
  if {$x + $width > $tap - $site_width && $x < $tap + $tap_width + $site_width} {
    set x [expr {$direction > 0 ? $tap - $width - $site_width : $tap + $tap_width + $site_width}]
  }
  return $x
}

foreach inst [get_cells -filter "ref_name == $tile_master"] {
  set name [get_full_name $inst]
  scan $name $tile_instance index
  set tile_x [expr {double([[[$block findInst $name] getBBox] xMin]) / $dbu}]
  if {$valid_offset > $tile_width / 2} {
    set direction 1
    set steps [expr {floor(($tile_width - $pin_edge_inset - $valid_offset) / $pitch)}]
  } else {
    set direction -1
    set steps [expr {-floor(($valid_offset - $pin_edge_inset) / $pitch)}]
  }
  set x [expr {$tile_x + $valid_offset + $steps * $pitch}]
  set y [expr {$index < $tile_columns ? $height - $valid_length : 0}]
  set port [$block findBTerm [format $stream_valid_pin $index]]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $valid_layer [expr {round(($x - $valid_width / 2) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $valid_width / 2) * $dbu)}] [expr {round(($y + $valid_length) * $dbu)}]
  $pin setPlacementStatus FIRM

  # Gates in the band row next to the tile
  set y [expr {$index < $tile_columns ? $band_high - $row_height : $band_low}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
      set orient [$row getOrient]
    }
  }
  set pin_net [[[$block findInst $name] findITerm $tile_valid_pin] getNet]
  $pin_net setDoNotTouch 1
  set gates {}
  foreach term [[$port getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend gates [$term getInst]
    }
  }
  foreach term [$pin_net getITerms] {
    if {[$term isInputSignal] && [$term getInst] ni $gates} {
      lappend gates [$term getInst]
    }
  }
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  foreach gate $gates {
    set width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
    if {$direction > 0} {
      set x [expr {$x - $width}]
    }
    set x [clear_of_taps $x $width $direction]
    $gate setOrient $orient
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus FIRM
    if {$direction < 0} {
      set x [expr {$x + $width}]
    }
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

# The tap step cuts rows beside macros only, so that the strips run up to the tiles. Rows are
# cut around each SRAM here, two rows beyond its halo, because the SRAM grid's own straps end the
# cell grid's straps at the halo and a rail there would get no via.
proc cut_rows_around {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {max(0, ($x1 - [$box xMin]) / $step)}]
    set right_x [expr {[$box xMin] + int(ceil(double($x2 - [$box xMin]) / $step)) * $step}]
    set right [expr {max(0, ([$box xMax] - $right_x) / $step)}]
    set xmin [$box xMin]
    set ymin [$box yMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $xmin $ymin $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $ymin $orient HORIZONTAL $right $step
    }
  }
}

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
  set clearance [expr {$macro_halo + 2 * $row_height}]
  cut_rows_around [expr {$x - $macro_halo}] [expr {$sram_y - $clearance}] \
    [expr {$east + $macro_halo}] [expr {$sram_y + $sram_height + $clearance}]
  if {$orientation eq "MY"} {
    add_blockage [expr {$east + $macro_halo}] $sram_y [expr {$east + $macro_halo + $hold_room}] \
      [expr {$sram_y + $sram_height}] 1
  } else {
    add_blockage [expr {$x - $macro_halo - $hold_room}] $sram_y [expr {$x - $macro_halo}] \
      [expr {$sram_y + $sram_height}] 1
  }
  set x $east
}
