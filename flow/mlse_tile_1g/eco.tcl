# MARGINS
# Setup is repaired a little past the period, to cover the difference between
# the flow's extraction and sign-off's. Hold is repaired to 8.5 ps, so that
# the tile keeps at least the release's 7.2 ps at FF in sign-off (which read
# up to 0.6 ps under the flow) and in flat timing (up to 0.5 ps under the
# tile alone).
set eco_setup_margin 10
set eco_hold_margin 8.5
