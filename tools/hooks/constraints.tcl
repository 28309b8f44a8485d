# Timing, repairs and reports aim at the sign-off command's reading of the layout.
set_signoff_aim
# Noise cures buffer every net of a level that holds hardened blocks for edges that no sign-off
# limit asks for (16,578 buffers on the top's global routes in 1.0), so they are left out.
set_signoff_parts -noise_cures 0
# Where the settings ask for it, the repairs give slack beyond their target for area and power.
if {[info exists ::slack_for_area] && $::slack_for_area} {
  set_opt_config -spend_slack 1
}
