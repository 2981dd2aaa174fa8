# MARGINS
# Setup is repaired up to 47 ps, so that the tile keeps the setup slack of
# its earlier sign-off (46.2 ps at SS), which the top was timed with.
# On the extracted layout the flow reads hold at most 0.6 ps better than
# sign-off at FF and 1.2 ps at SS, and flat timing reads the tile's hold at
# most 0.5 ps worse than the tile alone (run 009). A hold margin of 7 ps keeps
# the chip's flat hold figure of 6.4 ps.
set eco_setup_margin 47
set eco_hold_margin 7.0
