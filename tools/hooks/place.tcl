# Where the settings ask for it, placement and the repairs give slack beyond their target for area
# and power.
if {[info exists ::slack_for_area] && $::slack_for_area} {
  set_opt_config -spend_slack 1
}
