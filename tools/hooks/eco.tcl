# The router's own loop of repair, incremental routing and extraction on the routed database.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] -hold_args $hold_options
set eco_done 1
