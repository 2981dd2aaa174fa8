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

# SPARE CELLS
# Groups of 16 cells, about 1% of the placed tile's 17,900 cells. The library
# has no multiplexer, so AO22 with one of the inverters on its select serves
# as a 2:1 mux. XOR2 is kept for polarity changes such as release 1.1's.
set spare_groups {bit_slices 7 ram_pins 4}
set spare_mix {
    SDFHx1_ASAP7_75t_L  2
    INVx2_ASAP7_75t_L   3
    BUFx2_ASAP7_75t_L   2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L  1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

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
