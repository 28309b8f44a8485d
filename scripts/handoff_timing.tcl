proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty: $path"
  }
  return $path
}

# SETTINGS
# The reference run times the layout with the constraints as signed off, and writes the clock
# references and the port slack. The check run reads the hand-off copies alone and must repeat
# that slack.
set role [setting ROLE]
set design [setting DESIGN]
set corner [setting CORNER]
set mode [setting MODE]
set netlist [require_file [setting NETLIST]]
set spef [require_file [setting SPEF]]
set sdc [require_file [setting SDC]]
set results [setting RESULTS]
set tolerance [setting TOLERANCE 0.5]        ;# ps

# LIBERTY
suppress_msg 1212
set kit_lib [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set flavors [expr {$design eq "rhea_rast" ? {RVT LVT SLVT} : {RVT LVT}}]
foreach vt $flavors {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [require_file [file join $kit_lib asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release]]
  }
}
if {$design eq "rhea_rast"} {
  read_liberty [require_file [file join $kit_lib fakeram7_64x256.lib]]
  read_liberty [require_file [setting TILE_LIB]]
}

# DESIGN
read_verilog $netlist
link_design $design
read_spef $spef

if {$role eq "reference"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}

# PORT SLACK
# with_output_to_variable runs its body in a scope of its own, so each command goes in with its values.
# The worst slack of each path group at every port, from the inputs and to the outputs, for setup
# and hold. A budget that is off on a port away from the worst path must show too.
proc port_slack {side delay} {
  set ports [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    with_output_to_variable text [list report_checks -$side $port -path_delay $delay -digits 3]
    set group ""
    foreach line [split $text "\n"] {
      regexp {^Path Group: (\S+)} $line -> group
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        if {$group eq ""} {
          error "report_checks gave a slack without a path group at $name"
        }
        dict set found [list $name $group] $slack
        set group ""
      }
    }
  }
  return $found
}

set slacks {}
foreach side {from to} {
  foreach delay {max min} {
    dict for {key slack} [port_slack $side $delay] {
      dict set slacks [list $side $delay {*}$key] $slack
    }
  }
}
if {![dict size $slacks]} {
  error "no path from or to a port is timed"
}

# REFERENCE
# For each clock, the register that the port budgets count from and its rising arrival, early and
# late, as the sign-off SDC chooses it. A generated clock's plain port delays count from its own
# source pin, whose arrival the timer adds, so that arrival is written too.
proc rise_arrival {pin name} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($name ^) r "
  set start [string first $head $text]
  if {$start < 0 || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
    error "report_arrival gave no rising arrival of $name at [get_full_name $pin]"
  }
  list $early $late
}

if {$role eq "reference"} {
  set lines [list [list unannotated $unannotated]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "$name has no reference register"
    }
    set pin [lindex $words [expr {$at + 1}]]
    lassign [rise_arrival $pin $name] early late
    set source {0 0}
    if {[get_property $clock is_generated]} {
      set source [rise_arrival [lindex [get_property $clock sources] 0] $name]
    }
    lappend lines [list clock $name [get_full_name $pin] $early $late {*}$source]
  }
  dict for {key slack} $slacks {
    lappend lines [list slack {*}$key $slack]
  }
  file mkdir [file dirname $results]
  set channel [open $results w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit 0
}

# CHECK
set channel [open [require_file $results]]
set reference [split [string trim [read $channel]] "\n"]
close $channel
set problems {}
set expected {}
set clocks {}
foreach line $reference {
  switch [lindex $line 0] {
    clock {
      lappend clocks [lindex $line 1]
    }
    unannotated {
      if {[lindex $line 1] != $unannotated} {
        lappend problems "$unannotated unannotated drivers, against [lindex $line 1] in the reference"
      }
    }
    slack {
      dict set expected [lrange $line 1 4] [lindex $line 5]
    }
  }
}
# The worst of each side, delay and group is printed, and every port is judged.
set worst {}
dict for {key slack} $expected {
  if {![dict exists $slacks $key]} {
    lappend problems "no path for {$key}, which has $slack ps in the reference"
    continue
  }
  set gap [expr {[dict get $slacks $key] - $slack}]
  set summary [lreplace $key 2 2]
  if {![dict exists $worst $summary] || $slack < [lindex [dict get $worst $summary] 1]} {
    dict set worst $summary [list [dict get $slacks $key] $slack $gap [lindex $key 2]]
  }
  # An exception's own group, such as the resets' maximum delay that ignores clock latency, counts
  # a reference pin's arrival differently from a plain number, so its gap is shown only.
  if {[lindex $key 3] ni $clocks} {
    continue
  }
  if {abs($gap) > $tolerance} {
    lappend problems [format "{%s} has %.3f ps against %.3f ps in the reference" $key [dict get $slacks $key] $slack]
  }
}
dict for {summary values} $worst {
  lassign $values slack reference gap port
  puts [format "slack %-24s %10.3f ps, reference %10.3f ps, gap %+.3f at %s" $summary $slack $reference $gap $port]
}
puts "ports compared: [dict size $expected] slacks"
dict for {key slack} $slacks {
  if {![dict exists $expected $key]} {
    lappend problems "{$key} has a path that the reference has not"
  }
}
foreach text $problems {
  puts "handoff timing: FAIL $text"
}
puts "handoff timing $design $mode $corner: [expr {[llength $problems] ? "FAIL" : "PASS"}]"
exit [expr {[llength $problems] ? 1 : 0}]
