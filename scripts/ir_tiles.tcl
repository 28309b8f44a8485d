set step $::env(IR_STEP)
set database [file normalize $::env(IR_DB)]
set out [file normalize $::env(IR_OUT)]

# The analysis step reads no Liberty, so that every instance draws exactly the power that it is
# given and none computed by the timer on top of it.
if {$step eq "ir"} {
  set skip_liberty 1
}
set ::env(CORNERS) slow
set ::env(RESULTS) $out
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# DATABASE
if {[file extension $database] eq ".def"} {
  read_lefs
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# INSTANCE POWER
# The timer's figure for each leaf instance, at the workload's activity where a dump is given,
# else at one activity on every net. The caller scales it to the load being analyzed.
if {$step eq "power"} {
  read_sdc [env_or SDC [file join $repo_dir constraints $design.func.sdc]]
  source [file join $platform_dir $rc_file]
  set activity [env_or IR_ACTIVITY ""]
  set scope [env_or IR_ACTIVITY_SCOPE ""]
  set options [expr {$scope eq "" ? {} : [list -scope $scope]}]
  if {[string match *.vcd $activity]} {
    read_vcd {*}$options $activity
  } elseif {$activity ne ""} {
    read_saif {*}$options $activity
  } else {
    set_power_activity -global -activity [env_or IR_DEFAULT_ACTIVITY 0.1]
    set_power_activity -input -activity [env_or IR_DEFAULT_ACTIVITY 0.1]
  }
  report_power

  set table [open [file join $out instances.tsv] w]
  puts $table "instance\tcell\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table "$name\t[get_property $inst ref_name]\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 3]"
  }
  close $table
  exit
}

# LAYER RESISTANCE
# Without a Liberty the timer has no units, so set_layer_rc cannot be used here. The platform's
# values (kOhm per um of a minimum-width wire, kOhm per cut) go onto the database's layers as
# ohms per square and per cut, with the settings' M8 and M9 values, which the kit lacks.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rc [open [file join $platform_dir $rc_file]]
set values [read $rc]
close $rc
if {[info exists m8_resistance]} {
  append values "\nset_layer_rc -layer M8 -resistance $m8_resistance"
  append values "\nset_layer_rc -layer M9 -resistance $m9_resistance"
}
foreach line [split $values \n] {
  if {![regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
    continue
  }
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
    puts [format "resistance: %s %.4f ohm per square" $name $ohms]
  } else {
    set ohms [expr {$value * 1000.0}]
    puts [format "resistance: %s %.2f ohm per cut" $name $ohms]
  }
  $layer setResistance $ohms
}

# SUPPLIES
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set table [open $::env(IR_POWER)]
set total 0.0
set given 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # A database read from DEF keeps the escapes of bus brackets in its names.
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "ERROR: no instance $name in $database"
    exit 1
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr given
}
close $table
puts [format "instance power: %d instances, %.4f W" $given $total]

# DROP BY RAIL
# Without a source file a net is fed at its block pins, which is how the tile sees its parent.
foreach net {VDD VSS} {
  set sources [env_or IR_SOURCES_$net ""]
  set options {}
  if {$sources ne ""} {
    lappend options -vsrc $sources
  }
  analyze_power_grid -net $net {*}$options -voltage_file [file join $out $net.voltage.csv] \
    -error_file [file join $out $net.errors.rpt]
}
