# Repairs on a routed database, then the touched nets routed again. The repairs are passed in as
# a script, so that each stage names its own.
proc repair_and_reroute {repairs drc_report} {
  global signal_layers results
  global_route -start_incremental
  uplevel #0 $repairs
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc [file join $results $drc_report] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
