# SCAN ORDER BY CLOCK LEAF
# Stitching by location ran before the tree, so neighbours on a chain often hang on different
# leaves, and each such hop needs hold buffers for the skew between them. Each chain keeps its
# flops, but they now follow one another leaf by leaf.
set chain_lines {}
set fh [open [file join $results 3_place_chains.txt]]
foreach line [split [read $fh] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend chain_lines $line
  }
}
close $fh

# The pin after a chain's last flop: a lockup latch's D, or the output port past its buffers.
proc tail_pin {element last} {
  set block [ord::get_db_block]
  if {[dict exists $::chain_insts $element]} {
    set inst [dict get $::chain_insts $element]
    return [$inst findITerm D]
  }
  set bterm [$block findBTerm $element]
  set pin $bterm
  set net [$bterm getNet]
  set last_net [[$last findITerm QN] getNet]
  while {$net ne $last_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![matches_any [[[$driver getInst] getMaster] getName] $::buffer_cells]} {
      error "scan order: no way back from $element to [$last getName]"
    }
    set pin [input_pin [$driver getInst]]
    set net [$pin getNet]
  }
  return $pin
}

proc gap {a b} {
  set box [$a getBBox]
  set other [$b getBBox]
  expr {abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])}
}

proc nearest_flop {members from} {
  set best 0
  set best_gap ""
  set index 0
  foreach inst $members {
    set distance [gap $inst $from]
    if {$best_gap eq "" || $distance < $best_gap} {
      set best $index
      set best_gap $distance
    }
    incr index
  }
  return $best
}

proc nearest_leaf {left from} {
  set best ""
  set best_gap ""
  dict for {key members} $left {
    set distance [gap [lindex $members [nearest_flop $members $from]] $from]
    if {$best_gap eq "" || $distance < $best_gap} {
      set best $key
      set best_gap $distance
    }
  }
  return $best
}

# The table names cells without the escapes of the database.
set chain_insts [dict create]
foreach inst [$block getInsts] {
  dict set chain_insts [string map {\\ {}} [$inst getName]] $inst
}

set chains [dict create]
foreach line $chain_lines {
  lassign $line chain position element
  dict lappend chains $chain $element
}

set table [open [file join $results scan_chains.txt] w]
puts $table "# chain position element"
set hops_before 0
set hops_after 0
dict for {chain order} $chains {
  set first -1
  set last -1
  set index 0
  foreach element $order {
    if {[dict exists $chain_insts $element] && [[dict get $chain_insts $element] findITerm SI] ne "NULL"} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
    incr index
  }
  if {$first < 0} {
    error "scan order: chain $chain has no flops"
  }
  set flops [lmap element [lrange $order $first $last] {dict get $chain_insts $element}]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [tail_pin [lindex $order [expr {$last + 1}]] [lindex $flops end]]

  set groups [dict create]
  set position 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set key [$leaf getName]
    if {$previous ne "" && $key ne $previous} {
      incr hops_before
    }
    set previous $key
    dict lappend groups $key [list $inst $position]
    incr position
  }
  # From the chain's first flop on, each next flop is the nearest one left on the same leaf, and
  # when a leaf is done, the nearest flop left on any other leaf. The chain's wire stays short.
  set left [dict map {key members} $groups {lmap member $members {lindex $member 0}}]
  set current [lindex $flops 0]
  set key [[[$current findITerm CLK] getNet] getName]
  set ordered {}
  while {[dict size $left] > 0} {
    if {![dict exists $left $key]} {
      set key [nearest_leaf $left $current]
    }
    set members [dict get $left $key]
    set index [nearest_flop $members $current]
    set current [lindex $members $index]
    lappend ordered $current
    set members [lreplace $members $index $index]
    if {[llength $members] == 0} {
      dict unset left $key
    } else {
      dict set left $key $members
    }
  }
  incr hops_after [expr {[dict size $groups] - 1}]

  set old_nets [lmap inst $flops {[$inst findITerm QN] getNet}]
  set net $head
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    # The port buffer at scan_out is kept from the repairs, and is freed for the move alone.
    set kept [expr {[catch {$tail getInst} owner] == 0 && [$owner isDoNotTouch]}]
    if {$kept} {
      $owner setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $net
    if {$kept} {
      $owner setDoNotTouch 1
    }
  }
  # A net that carried only the chain is left with its driver alone.
  foreach old $old_nets {
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      [lindex [$old getITerms] 0] disconnect
      odb::dbNet_destroy $old
    }
  }

  set elements [concat [lrange $order 0 [expr {$first - 1}]] [lmap inst $ordered {$inst getName}] \
    [lrange $order [expr {$last + 1}] end]]
  set position 0
  foreach element $elements {
    puts $table "$chain $position [string map {\\ {}} $element]"
    incr position
  }
}
close $table
puts "scan order: hops between clock leaves $hops_before before, $hops_after after"
