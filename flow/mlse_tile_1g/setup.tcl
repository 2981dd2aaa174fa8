source flow/mlse_tile/setup.tcl
set sdc_file constraints/mlse_tile_1g.sdc

# SYNTHESIS
# The outline is release 1.0's, and its utilization band leaves synthesis
# about 1.6% of growth. Synthesis at 1,000 ps gave 7.9% more cell area
# (16,423 cells, 2,235.1 um2), so the tile is synthesized at the release's
# period, and the grade's period is met by placement, sizing and SLVT.
set synth_sdc_file constraints/mlse_tile.sdc

# FLOORPLAN
# The grade keeps release 1.0's outline, pins and grid.
set outline_def build/mlse_tile/final.def

# PLACEMENT
# Setup repair at placement may take SLVT, whose share is counted after the
# clock tree as in the release.
set place_slvt 1

# VT RECOVERY
# Setup repair swaps whole paths to SLVT: at placement it reached +44 ps with
# 35.4% of the cells SLVT. Each repair is followed by a pass that swaps SLVT
# cells back to LVT wherever the worst path through them keeps this margin,
# which took the same placement to 10.0% at +6 ps.
set vt_recovery_margin 15
