# REPAIR SETTINGS
# The router's repair settings of the route stage apply here too.
if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
}
set_opt_config -close_reachable 1

# MARGINS
# Hold buffers at the framer's inputs cost the sample paths up to 60 ps of
# setup on the way to the ECO. Setup is repaired up to 190 ps, so that the
# top keeps about the setup slack of its earlier sign-off (183.4 ps at SS),
# and hold up to 7 ps, over the 6.6 ps it had then.
set eco_setup_margin 190
set eco_hold_margin 7.0
