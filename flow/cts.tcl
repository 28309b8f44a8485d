source [file join [file dirname [info script]] setup.tcl]

read_stage 3_place
set block [ord::get_db_block]
set sdc [env_or SDC [file join $repo_dir constraints $design.func.sdc]]
read_sdc $sdc
hook constraints
source [file join $platform_dir $rc_file]
# The platform's clock wire figure is that of a thin layer. The tree is routed on M5 and up.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROOT GATES
# Each gate that drives a tree of its own is sized up before the tree is built, so that the tree
# starts from a strong edge.
foreach {pattern master} $root_gate_sizes {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# PORT BUFFERS
# Every port that switches meets a buffer or an inverter: an input before any load, an output as
# its driver. Clock ports get their tree instead, and constant outputs keep their tie. Buffers at
# ports are kept from the repairs, which took some of them out again in the first runs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_cells {bterm} {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells [port_cells $bterm]
  if {[llength $cells] == 0 || [matches_any [[[lindex $cells 0] getMaster] getName] $tie_cells]} {
    continue
  }
  set bare 0
  foreach cell $cells {
    if {![matches_any [[$cell getMaster] getName] $port_driver_cells]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "port buffer: [$bterm getName]"
    set cells [port_cells $bterm]
  }
  foreach cell $cells {
    if {[matches_any [[$cell getMaster] getName] $buffer_cells]} {
      set_dont_touch [get_cells [$cell getName]]
    }
  }
}

# KEPT CELLS
# The functional constraints hold scan_en by case analysis, so the repairs see no slew on its tree
# and sized its buffers down (a BUFx2 left with 37 enables slewed at 327 ps against 320 ps).
if {[info exists kept_cells]} {
  foreach pattern $kept_cells {
    set_dont_touch [get_cells $pattern]
  }
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# around them. Their clock pins are taken off the net now and joined to the nearest leaf net of
# the flops' tree once it is built, so that they arrive with the flops that feed and read them.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $detached_clock_masters} {
    set iterm [$inst findITerm $detached_clock_pin]
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# FOLLOWING CLOCK PINS
# A clock pin named in the settings leaves the net now and, once the tree stands, joins the net of
# the pin that it follows, so that both are clocked from one point of the tree.
set followers {}
foreach {name pin leader_name leader_pin} $clock_pin_followers {
  set iterm [[$block findInst $name] findITerm $pin]
  lappend followers $iterm [[$block findInst $leader_name] findITerm $leader_pin]
  $iterm disconnect
}

# CLOCK ROOTS
# The roots stay where placement put them, beside the clock pins, or the tree builder would draw
# them to the middle of their loads and leave scan_clk a long way to one of them.
if {[info exists clock_root_cells]} {
  foreach name $clock_root_cells {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# CLOCK TREE
set cts_options {}
hook cts
if {[info exists cts_max_slew]} {
  lappend cts_options -max_slew $cts_max_slew
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options
set_propagated_clock [all_clocks]

proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [matches_any [[$inst getMaster] getName] $::cts_buffers]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}

# A hard block's clock pin brings the block's own tree after it, so a net that reaches one is no
# leaf for an SRAM, which would then be clocked a whole tile tree early. The SRAMs' own clock
# pins are off the net by now.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [matches_any [$master getName] $::cts_buffers]} {
      return 0
    }
    if {[$master isBlock]} {
      return 0
    }
  }
  return 1
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

foreach {iterm net} $detached {
  set best ""
  foreach candidate [tree_nets $net] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [$candidate getName] eq [$net getName] || ![leaf_net $candidate]} {
      continue
    }
    set gap [distance $iterm [$driver getInst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    set best $net
  }
  $iterm connect $best
  puts "macro clock: [[$iterm getInst] getName] on [$best getName]"
}

foreach {iterm leader} $followers {
  $iterm connect [$leader getNet]
  puts "clock pin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$leader getNet] getName]"
}

# TILE LEAVES
# The tree hangs each tile's clock pin on a leaf of its own at the depth of the top's leaves, and
# then delays the top's flops to meet the tiles' flops, the tile's own insertion after its pin. A
# tree buffer that drives a tile pin alone is taken out and the pin moved to its input net, which
# takes that buffer's delay off the tiles' flops, the latest of the block.
if {[info exists leaf_free_masters]} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $leaf_free_masters} {
      lappend blocks $inst
    }
  }
  foreach inst $blocks {
    set pin [$inst findITerm $leaf_free_pin]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set buffer [$driver getInst]
    if {![matches_any [[$buffer getMaster] getName] $cts_buffers]} {
      continue
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    $pin disconnect
    $pin connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts "tile clock: [$inst getName] on [$input getName]"
  }
}

# LATE GATES
# With the tiles' leaves gone, the top's latest flops set the insertion. A clock gate whose flops
# arrive more than the limit after the top's mean takes its clock one level up the tree, from
# the input of the buffer that drove it.
proc gate_of {iterm} {
  for {set level 0} {$level < 8} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[matches_any [[$inst getMaster] getName] $::scan_gate_cells]} {
      return $inst
    }
    set iterm ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set iterm $term
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

if {[info exists late_gate_limit]} {
  estimate_parasitics -placement
  set times {}
  set gates [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend times $arrival
    set inst [$block findInst [get_full_name $instance]]
    set gate [gate_of [$inst findITerm [lindex [split [get_full_name $pin] /] end]]]
    if {$gate ne "" && (![dict exists $gates $gate] || $arrival > [dict get $gates $gate])} {
      dict set gates $gate $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set moved 0
  dict for {gate latest} $gates {
    if {$latest - $mean <= $late_gate_limit} {
      continue
    }
    set clock_pin [$gate findITerm $gate_clock_pin]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![matches_any [[[$driver getInst] getMaster] getName] $cts_buffers]} {
      continue
    }
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect [$term getNet]
        incr moved
        puts [format "late gate: %s at %.1f ps, mean %.1f ps, on %s" [$gate getName] $latest $mean [[$term getNet] getName]]
        break
      }
    }
  }
  puts "late gates moved up: $moved"
}

# GATE TREE ROOTS
# The tree builder starts the tree behind every leaf clock gate with the root buffer. Each such
# buffer takes the smallest size of the list here, and the next step sizes it up where its slew
# needs it, so that it is sized by its load.
if {[info exists size_gate_roots] && $size_gate_roots} {
  set root_gates [dict keys $root_gate_sizes]
  set smallest [[ord::get_db] findMaster [lindex $cts_buffers 0]]
  set resized 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set driver [[[input_pin $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[matches_any [[$source getMaster] getName] $scan_gate_cells] && ![matches_any [$source getName] $root_gates]} {
      $inst swapMaster $smallest
      incr resized
    }
  }
  puts "gate tree roots set to [$smallest getName]: $resized"
}

# LEAF DRIVE
# A tree buffer whose output slews past the target at the slow corner takes the next sizes in
# the list until it meets it. Leaves of the smallest buffer with 14 flops reached 65 ps at TT
# once routed, over the 60 ps that sign-off allows for clock pins.
if {[info exists clock_slew_target]} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    set size [lsearch -exact $cts_buffers [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $cts_buffers] - 1} {
      continue
    }
    set output [[$inst getFirstOutput] getMTerm]
    set pin [get_pins [$inst getName]/[$output getName]]
    set grown 0
    while {$size < [llength $cts_buffers] - 1 && [get_property $pin slew_max] > $clock_slew_target} {
      incr size
      $inst swapMaster [[ord::get_db] findMaster [lindex $cts_buffers $size]]
      set grown 1
    }
    incr resized $grown
  }
  puts "clock buffers sized up for slew: $resized"
}

# SCAN ORDER
# The chains' table of the placement becomes the layout's table here, reordered or as it is.
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source [file join $flow_dir scan_order.tcl]
} else {
  file copy -force [file join $results 3_place_chains.txt] [file join $results scan_chains.txt]
}

# PORT BUDGETS
# The port delays count from the tree's mean arrival, so the constraints are read again now
# that the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
hook constraints

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max
report_checks -path_delay min
report_design_area

write_stage 4_cts
