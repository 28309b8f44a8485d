set scan_masters [dict values $scan_swap]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A tie cell left without loads goes, with its net.
proc drop_if_dead {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return
  }
  if {$driver ne "" && [matches_any [[[$driver getInst] getMaster] getName] $::tie_cells]} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  drop_if_dead $old
}

# The net that an input port feeds, past the buffer that synthesis may have put at the port.
proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[llength [signal_pins $inst INPUT]] == 1 && [matches_any [[$inst getMaster] getName] $::buffer_cells]} {
      return [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    }
  }
  return $net
}

# An output port takes the chain's last net, through its own port buffer where there is one.
proc drive_output_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    if {$driver ne "" && [llength [$port_net getBTerms]] == 1 && [llength [$port_net getITerms]] == 1} {
      set inst [$driver getInst]
      if {[llength [signal_pins $inst INPUT]] == 1 && [matches_any [[$inst getMaster] getName] $::buffer_cells]} {
        move_pin [lindex [signal_pins $inst INPUT] 0] $net
        return
      }
    }
    $bterm disconnect
    drop_if_dead $port_net
  }
  $bterm connect $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst xy} {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set base [lindex [split [[$inst getMaster] getName] _] 0]
  if {$base in $scan_masters && ![matches_any [$inst getName] $scan_exclude]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}

# CHAINS BY LOCATION
# The flops are cut into strips of equal count across the core. A chain runs along the first
# half of its strip and back along the second, so it starts and ends on the same side.
if {$scan_strips eq "vertical"} {
  set across 1
  set along 2
} else {
  set across 2
  set along 1
}
set flops [lsort -integer -index $across $flops]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * [llength $flops] / $scan_chains}]
  set last [expr {($k + 1) * [llength $flops] / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set out [lsort -integer -index $along [lrange $strip 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $along [lrange $strip $half end]]
  lappend chains [lmap flop [concat $out $back] {lindex $flop 0}]
}

# STITCH
# SDFH has QN alone, so each flop hands its inverted state on. Shift does not care.
set table [open [file join $results 3_place_chains.txt] w]
set partition_enables {}
puts $table "# chain position element"
set lockup [expr {$scan_lockup_cell eq "" ? "" : [$db findMaster $scan_lockup_cell]}]
for {set k 0} {$k < $scan_chains} {incr k} {
  set net [port_input_net "scan_in\[$k\]"]
  set order [list "scan_in\[$k\]"]
  foreach inst [lindex $chains $k] {
    move_pin [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    lappend order [$inst getName]
  }

  # Partitions follow in the order of the settings, with a lockup latch before each. A gate on
  # scan_en then holds the partition's scan input low outside shift, as the RTL ties it.
  foreach index $scan_partition_order {
    set tile [$block findInst [format $tile_instance $index]]
    set input [$tile findITerm "scan_in\[$k\]"]
    set box [$input getBBox]
    if {$lockup ne ""} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$k"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$tile findITerm $scan_lockup_clock] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${index}_${k}_q"]
      [$latch findITerm Q] connect $net
      place_near $latch [list [$box xMin] [$box yMin]]
      lappend order [$latch getName]
    }
    lassign $scan_input_gate gate_master data_pin enable_pin
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_input_gate_${index}_$k"]
    [$gate findITerm $data_pin] connect $net
    lappend partition_enables [$gate findITerm $enable_pin]
    set net [odb::dbNet_create $block "scan_input_gate_${index}_${k}_y"]
    [lindex [signal_pins $gate OUTPUT] 0] connect $net
    place_near $gate [list [$box xMin] [$box yMin]]
    lappend order [$gate getName]
    move_pin $input $net
    set net [output_net [$tile findITerm "scan_out\[$k\]"] "[$tile getName]_scan_out_$k"]
    lappend order "[$tile getName]:$k"
  }

  drive_output_port "scan_out\[$k\]" $net
  lappend order "scan_out\[$k\]"
  set position 0
  foreach element $order {
    puts $table "$k $position [string map {\\ {}} $element]"
    incr position
  }
}
close $table
set lengths [lmap chain $chains {llength $chain}]
puts "scan chains: [llength $flops] flops in $scan_chains chains of $lengths"

# SCAN ENABLE
# Every SE pin of the chains and every clock gate test enable that synthesis tied low goes on
# scan_en, through a buffer tree built by location. The enable is held by case analysis in the
# functional constraints, so the repair leaves it alone and the tree must be built here.
set enable [port_input_net scan_en]
set loads {}
foreach flop $flops {
  lappend loads [[lindex $flop 0] findITerm SE]
}
foreach inst [$block getInsts] {
  if {![matches_any [[$inst getMaster] getName] $scan_gate_cells]} {
    continue
  }
  set pin [$inst findITerm $scan_gate_enable]
  set net [$pin getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied && [driver_of $net] ne ""} {
    set tied [matches_any [[[[driver_of $net] getInst] getMaster] getName] $tie_cells]
  }
  if {$tied} {
    lappend loads $pin
  }
}
lappend loads {*}$partition_enables
foreach pin $loads {
  move_pin $pin $enable
}

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  concat [split_by_location [lrange $items 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $items $half end] $limit]
}

proc buffer_tree {net pins level} {
  global block db scan_enable_buffer scan_enable_fanout
  if {[llength $pins] <= $scan_enable_fanout} {
    return 0
  }
  set items [lmap pin $pins {list $pin {*}[center [$pin getInst]]}]
  set inputs {}
  set index 0
  foreach group [split_by_location $items $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_enable_buffer_${level}_$index"]
    set out [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set x 0
    set y 0
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $out
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    [lindex [signal_pins $buffer OUTPUT] 0] connect $out
    set input [lindex [signal_pins $buffer INPUT] 0]
    $input connect $net
    place_near $buffer [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    lappend inputs $input
    incr index
  }
  expr {$index + [buffer_tree $net $inputs [expr {$level + 1}]]}
}

set buffers [buffer_tree $enable $loads 1]
puts "scan enable: [llength $loads] pins, $buffers buffers"
