# STREAM PORT BUFFERS
# Every stream port gets its own buffer, or its own tie cell where the beat bit is constant, in
# the strip between its tile and the die edge. A data or ready buffer stands under the tile pin
# that it serves and a valid buffer under its fixed port, so each port's wire stays in the strip.
# The cells are fixed there and fenced in, the placer keeps all other cells out of the strips,
# and the nets within a strip are kept from repair buffers, which could only land in the band.
set stream_cells {}
set stream_ties 0

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
}

proc tied_output {driver} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[matches_any $master $::tie_cells]} {
    return 1
  }
  if {![matches_any $master $::buffer_cells]} {
    return 0
  }
  set input [[signal_pin $inst INPUT] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [matches_any [[[$iterm getInst] getMaster] getName] $::tie_cells]} {
      return 1
    }
  }
  return 0
}

# A cell whose output drives nothing any more goes, with its net, and so on up its input.
proc drop_if_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_if_unloaded $input
  }
}

# A name that ends in a bus index reads as a bus bit to the timer and its parasitics reader, so the
# new cells and nets take the port's name with the index after an underscore.
proc plain_name {bterm} {
  string map {[ _ ] {}} [$bterm getName]
}

proc strip_item {inst x north} {
  global stream_cells
  lappend stream_cells [list $inst $x $north]
}

foreach tile_inst [get_cells -filter "ref_name == $tile_master"] {
  set tile_name [get_full_name $tile_inst]
  scan $tile_name $tile_instance index
  set tile_box [[$block findInst $tile_name] getBBox]
  set tile_middle [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
  foreach port [get_ports [format $stream_pins $index]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }

    # Constant bits, which synthesis drives from one shared tie cell through a buffer each, get
    # a tie cell of their own beside the tile's middle. Every port keeps its own net, which
    # carries its name in the netlist.
    if {$driver ne "" && [tied_output $driver]} {
      set tie [odb::dbInst_create $block [$db findMaster $stream_tie_cell] "stream_tie_[plain_name $bterm]"]
      set old [$driver getInst]
      $driver disconnect
      [signal_pin $tie OUTPUT] connect $net
      set input [[signal_pin $old INPUT] getNet]
      odb::dbInst_destroy $old
      drop_if_unloaded $input
      strip_item $tie $tile_middle [expr {$index < $tile_columns}]
      incr stream_ties
      continue
    }

    # A port wired to one tile pin gets its buffer under that pin, any other under its fixed pin.
    # The net from the band to such a buffer runs down a channel and may be repaired in the band.
    set at_pin [expr {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getName] eq $tile_name}]
    if {$at_pin} {
      lassign [[lindex $iterms 0] getAvgXY] found x y
    } elseif {[llength [$bterm getBPins]] > 0} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      error "stream port [$bterm getName] is neither wired to one tile pin, nor tied, nor placed"
    }
    set buffer [odb::dbInst_create $block [$db findMaster $stream_buffer_cell] "stream_buffer_[plain_name $bterm]"]
    set inner [odb::dbNet_create $block "stream_net_[plain_name $bterm]"]
    set input [signal_pin $buffer INPUT]
    set output [signal_pin $buffer OUTPUT]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      $input connect $net
      $output connect $inner
      $net setDoNotTouch 1
      $inner setDoNotTouch 1
    } else {
      $driver disconnect
      $driver connect $inner
      $input connect $inner
      $output connect $net
      # At FF the tiles' flops run ahead of the top's, the tree being balanced at SS, so a data
      # bit may need hold buffers between its tile pin and its buffer. The valid's net is kept.
      $net setDoNotTouch 1
      $inner setDoNotTouch [expr {$at_pin && [string match [format $stream_valid_pin $index] [$bterm getName]]}]
    }
    strip_item $buffer $x [expr {$index < $tile_columns}]
  }
}

# PACKING
# Cells go in order of their wanted x into whichever row of their tile's strip leaves them
# nearest to it, clear of the taps and end caps already in the rows.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($strip_top * $dbu) || [$box yMin] >= round(($height - $strip_top) * $dbu)} {
    lappend rows $row
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_spot {row width wanted} {
  global taken site_width dbu
  set box [$row getBBox]
  set step [expr {round($site_width * $dbu)}]
  set x [expr {[$box xMin] + max(0, round(double($wanted - [$box xMin]) / $step)) * $step}]
  set spans [lsort -integer -index 0 [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$box xMin] + int(ceil(double([lindex $span 1] - [$box xMin]) / $step)) * $step}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return ""
  }
  return $x
}


set stream_cells [lsort -integer -index 1 $stream_cells]
set region [odb::dbRegion_create $block stream_strips]
foreach row $rows {
  set box [$row getBBox]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set group [odb::dbGroup_create $region stream_strips]
set farthest 0
foreach item $stream_cells {
  lassign $item inst wanted north
  set width [[$inst getMaster] getWidth]
  set wanted [expr {$wanted - $width / 2}]
  set best ""
  foreach row $rows {
    if {([[$row getBBox] yMin] > [[$block getDieArea] yMax] / 2) != $north} {
      continue
    }
    set x [free_spot $row $width $wanted]
    if {$x ne "" && ($best eq "" || abs($x - $wanted) < abs([lindex $best 1] - $wanted))} {
      set best [list $row $x]
    }
  }
  if {$best eq ""} {
    error "no room in the strips for [$inst getName]"
  }
  lassign $best row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $group addInst $inst
  dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
  set farthest [expr {max($farthest, abs($x - $wanted))}]
}
$region setRegionType EXCLUSIVE
puts [format "stream ports: %d buffers and %d tie cells in %d strip rows, at most %.3f um from their pins" \
  [expr {[llength $stream_cells] - $stream_ties}] $stream_ties [llength $rows] [expr {double($farthest) / $dbu}]]
