# Hold repair pads only the ends that miss its margin. By default the router also pads ends that
# meet hold narrowly, which cost about a thousand buffers a tile (record cost_down, run C9).
set hold_options {-hold_missed_only}
