if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# LIBRARIES
# The cell libraries come first, because the first library read sets the time unit.
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
# The top instantiates the tile netlist's module eight times, so the block is linked whole.
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design rhea_rast
read_sdc $::env(POWER_SDC)

# PARASITICS
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile $::env(POWER_TILES) {
    read_spef -path $tile $::env(POWER_TILE_SPEF)
  }
}
report_parasitic_annotation > $::env(POWER_OUT)/parasitics.rpt

# RUNS
# Every run's activity file annotates the same pins, so each read replaces the previous run's.
set out $::env(POWER_OUT)
foreach {run saif} $::env(POWER_SAIF) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $out/$run.annotation.rpt
  report_power -digits 6 > $out/$run.power.rpt
  report_power -format json -digits 9 > $out/$run.power.json
  report_power -instances [get_cells -hierarchical *] -format json -digits 9 > $out/$run.instances.json
  puts "POWER done $run"
}
