set design mlse_tile
set thread_count 8

# SYNTHESIS
# The top's per-tile slice shares the file prefix but is no part of the tile.
set rtl_files [concat \
    rtl/mlse_pkg.sv \
    rtl/mlse_clock_gate.sv \
    [lsearch -all -inline -not -exact [lsort [glob rtl/mlse_tile.sv rtl/mlse_tile_*.sv]] rtl/mlse_tile_slice.sv]]
set blackboxes {}
set ram_names {}
set block_names {}
set macro_names {}

# FLOORPLAN
set core_utilization 58
set core_margin 1.0
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M4 M5 M6}

# PLACEMENT
set place_density 0.70
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_tail_avoid {}
