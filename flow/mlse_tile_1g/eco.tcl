# MARGINS
# Setup is repaired a little past the period, to cover the difference between
# the flow's extraction and sign-off's. Hold keeps the release's 7 ps, which
# holds the chip's flat hold figure.
set eco_setup_margin 10
set eco_hold_margin 7.0
