set design mlse_tile
set thread_count 6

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

# CLOCK TREE
set clock_layers M4-M6              ;# clock nets that reach no register
set clock_max_skew 25               ;# of the chip's 100 ps
set hold_margin 7.0                 ;# as in the ECO, which mends what extraction moves
set setup_margin 30                 ;# at global route, which reads setup about 17 ps worse than extraction
set route_setup_options {}
set slvt_limit_pct 35

# ROUTING
set route_adjustments {M2-M6 0.25}  ;# the platform's own
set route_slack_floor -10
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
