set design mlse_top
set thread_count 8

# SYNTHESIS
# The tile is a hardened block, so its RTL is read only for its ports.
set rtl_files [concat rtl/mlse_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/mlse_pkg.sv]]
set blackboxes {mlse_tile}
set ram_names {fakeram7_64x256 fakeram7_256x32}
set block_names {mlse_tile}
set macro_names [concat $ram_names $block_names]

# FLOORPLAN
set core_margin 2.0
set min_routing_layer M2
set max_routing_layer M7
set pin_layers {M4 M5 M6 M7}
set tile_lef [file normalize build/mlse_tile/mlse_tile.lef]
set macro_lef(mlse_tile) $tile_lef
foreach corner {SS FF TT} {
    set macro_lib(mlse_tile,$corner) [file normalize build/mlse_tile/mlse_tile_$corner.lib]
}

# PLACEMENT
set place_density 0.60
set place_max_fanout 24
set scan_chains {clk {0 1 2 3 4 5 6 7} reg_clk {8}}
set scan_tail_avoid {*.meta*}

# CLOCK TREE AND ROUTING
set clock_layers M5-M7              ;# clock nets that reach no register
set hold_margin 5.0                 ;# ps, at the clock tree and at global route; the ECO takes it to 7
# With the channel and bands clear, the repair on global routes finds no
# failing end and leaves the paths from the sample ports and to scan_out at
# their placement sizes. Those carry most of the period as port delay, so they
# are repaired for the 200 ps of slack that they had in the last signed-off
# layout.
set setup_margin 200                ;# ps, at global route
# Cells are only sized up there, because sizing down for area gave up hold
# slack that the hold repair then bought back with buffers in the strips.
set route_setup_options {-skip_size_down}
set slvt_limit_pct 35

# ROUTING
set route_adjustments {M2-M7 0.25}
set route_slack_floor -10
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
