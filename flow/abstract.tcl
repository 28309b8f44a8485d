# PLACED ABSTRACT
# The top is planned on these views before the tile is routed. Nothing is routed yet, so every
# routing layer of the tile is blocked over its whole outline, as the routed tile will be.
set die [$block getDieArea]
lassign [split [string map {M ""} $signal_layers] -] lowest highest
for {set level $lowest} {$level <= $highest} {incr level} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
write_timing_model -library_name ${design}_placed [file join $results $design.lib]
