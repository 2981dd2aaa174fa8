source flow/mlse_tile/setup.tcl
set sdc_file constraints/mlse_tile_1g.sdc

# FLOORPLAN
# The grade keeps release 1.0's outline, pins and grid.
set outline_def build/mlse_tile/final.def

# PLACEMENT
# Setup repair at placement may take SLVT, whose share is counted after the
# clock tree as in the release.
set place_slvt 1
