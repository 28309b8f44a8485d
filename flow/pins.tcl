proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_box [$block getCoreArea]

if {$outline eq "partition"} {
  # SCAN PINS
  # Chain k runs up and back down its own strip of the core, so its pins sit under that strip.
  set core_left [expr {double([$core_box xMin]) / $dbu}]
  set strip [expr {double([$core_box dx]) / $dbu / $scan_chains}]
  for {set k 0} {$k < $scan_chains} {incr k} {
    set x [expr {$core_left + ($k + 0.25) * $strip}]
    place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_vertical -location [list $x 0] \
      -force_to_die_boundary
    set x [expr {$core_left + ($k + 0.75) * $strip}]
    place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_vertical -location [list $x 0] \
      -force_to_die_boundary
  }

  # BAND AND DIE SIDES
  set band_side {}
  foreach name [port_names $band_side_pins] {
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      lappend band_side $name
    }
  }
  set span "$pin_edge_inset-[expr {$die_width - $pin_edge_inset}]"
  set_io_pin_constraint -pin_names $band_side -region bottom:$span
  set_io_pin_constraint -pin_names [port_names $die_side_pins] -region top:$span
} else {
  # WEST EDGE
  # The pins stay within the height of the band rows, clear of the tiles and the edge strips, and
  # keep the inset of the other edges, so that no pin shape reaches past the rows.
  set rows_low [$die yMax]
  set rows_high 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($tile_edge_gap * $dbu) && [$box yMax] <= [$die yMax] - round($tile_edge_gap * $dbu)
        && [$box dx] > round($tile_channel * $dbu)} {
      set rows_low [expr {min($rows_low, [$box yMin])}]
      set rows_high [expr {max($rows_high, [$box yMax])}]
    }
  }
  set span "[expr {double($rows_low) / $dbu + $pin_edge_inset}]-[expr {double($rows_high) / $dbu - $pin_edge_inset}]"
  set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$span

  # STREAMS
  # Each stream leaves the die edge right beyond its own tile.
  foreach inst [get_cells -filter "ref_name == $tile_master"] {
    scan [get_full_name $inst] $tile_instance index
    set box [[$block findInst [get_full_name $inst]] getBBox]
    set west [expr {double([$box xMin]) / $dbu + $pin_edge_inset}]
    set east [expr {double([$box xMax]) / $dbu - $pin_edge_inset}]
    set span "$west-$east"
    set edge [expr {$index < $tile_columns ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names [port_names [format $stream_pins $index]] -region $edge:$span
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
