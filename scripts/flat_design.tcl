set repo_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each problem is printed at once and counted, and the caller's verdict fails on any.
set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FLAT: $text"
}

proc require_file {path what} {
  if {![file isfile $path]} {
    error "no $what at $path"
  }
  return $path
}

proc written {path} {
  return "$path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

# SETTINGS
set mode [setting MODE func]
set corner [setting CORNER SS]
set build [file join $repo_dir build signoff]
set top_netlist [setting TOP_NETLIST [file join $build rhea_rast layout final.v]]
set tile_netlist [setting TILE_NETLIST [file join $build rast_tile layout final.v]]
set top_spef [setting TOP_SPEF [file join $build rhea_rast parasitics $corner.spef]]
set tile_spef [setting TILE_SPEF [file join $build rast_tile parasitics $corner.spef]]
set tile_instances [setting TILE_INSTANCES {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}]
set sdc [setting SDC [file join $repo_dir constraints rhea_rast.$mode.sdc]]
set clock_tree [setting CLOCK_TREE 1]           ;# 0 keeps clocks ideal, for netlists without a tree
set unannotated_excused [setting UNANNOTATED_EXCUSED {}]
set physical_cells {TAPCELL_* FILLER* DECAP*}
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting THREADS 4]
}

# A summary is written only at the end, so that a stale one never outlives a failed run.
set reports [file normalize [setting REPORTS [file join $repo_dir build flat $run $mode.$corner]]]
file mkdir $reports
file delete [file join $reports summary.txt]

if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
foreach {path what} [list $top_netlist "top netlist" $tile_netlist "tile netlist" $sdc "SDC" \
    $top_spef "top SPEF" $tile_spef "tile SPEF"] {
  require_file $path $what
}
puts "FLAT: mode $mode, corner $corner, clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
set inputs [list "top [written $top_netlist] [written $top_spef]" \
  "tile [written $tile_netlist] [written $tile_spef]"]
puts "FLAT: [join $inputs "\nFLAT: "]"

# LIBERTY
# The kit has two SIMPLE_RVT_FF files. The 211120 set is read at every corner, as sign-off does.
# Liberty's unsupported attributes are reported once a file otherwise (STA 1212).
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt [setting FLAVORS {RVT LVT SLVT}] {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [require_file [file join $kit_lib asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release] Liberty]
  }
}
read_liberty [require_file [file join $kit_lib fakeram7_64x256.lib] "SRAM Liberty"]

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design rhea_rast

foreach instance $tile_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "rast_tile"} {
    error "$instance is no rast_tile instance of the top netlist"
  }
}

# Cells without a timing view link as empty boxes. Only the kit's physical cells may.
set boxed {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ni {"" NULL}} continue
  set master [get_property $instance ref_name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict incr boxed $master
  }
}
dict for {master count} $boxed {
  problem "$count instances of $master have no timing view"
}

# PARASITICS
read_spef $top_spef
foreach instance $tile_instances {
  read_spef -path $instance $tile_spef
}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which the SDC measures only once
# clock_tree_built is set. The SDC's set_load comes after the SPEF, so the top's SPEF is read
# again, or its output nets keep the reduced model without the load.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $top_spef

# Sign-off's derates, whatever the SDC holds. The SRAM has a typical view only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ANNOTATION
# A driver without parasitics passes only where its net has no load, or where its cell or net
# matches UNANNOTATED_EXCUSED (constant nets, which the placement estimate leaves out).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open [file join $reports annotation.rpt] w]
puts $channel $annotation
close $channel

proc excused {names} {
  foreach pattern $::unannotated_excused {
    foreach name $names {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

set counts {}
set missing {unannotated {} partially {}}
set excused_count 0
set list ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count kind]} {
    set list [lindex $kind 0]
    dict set counts $list $count
    continue
  }
  if {$name eq ""} continue
  if {$list eq ""} {
    error "report_parasitic_annotation: unread line '$name'"
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set cell [get_property [get_property $pin instance] ref_name]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set cell ""
  } else {
    error "report_parasitic_annotation named $name, which the design does not hold"
  }
  if {$net eq ""} continue
  with_output_to_variable connections { report_net [get_full_name $net] }
  if {![regexp {Number of loads: (\d+)} $connections -> loads]} {
    error "report_net gave no load count for [get_full_name $net]"
  }
  if {$loads == 0} continue
  if {[excused [list [get_full_name $net] $cell]]} {
    incr excused_count
    continue
  }
  dict lappend missing $list $name
}
foreach list {unannotated partially} {
  if {![dict exists $counts $list]} {
    error "report_parasitic_annotation gave no count of $list drivers"
  }
}
puts "FLAT: drivers without parasitics [dict get $counts unannotated], in part [dict get $counts partially],\
  $excused_count of the loaded ones excused"
dict for {list pins} $missing {
  if {[llength $pins]} {
    problem "[llength $pins] loaded nets have [expr {$list eq "partially" ? "partial" : "no"}] parasitics, such as [lrange $pins 0 3]"
  }
}

# CLOCKED REGISTERS
# A gate whose enable is held at 1 can stop the clock in some timers, which leaves its registers
# untimed, so every flop must be reached by a clock of the mode.
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set registers [all_registers -edge_triggered -clock_pins]
set unclocked [expr {[llength $registers] - [dict size $clocked]}]
puts "FLAT: [llength $registers] flop clock pins, $unclocked without a clock"
if {$unclocked > 0} {
  problem "$unclocked flops get no clock in mode $mode"
}
