source flow/common/session.tcl

# DATABASE
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
if {[file exists $level_dir/route.tcl]} {
    source $level_dir/route.tcl
}
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

# Counts SLVT among the cells that are neither taps nor fill, and fails over the limit
proc report_vt_mix {limit} {
    set masters [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
    set cells [lsearch -all -inline -not -regexp $masters {^(TAPCELL|FILLER)}]
    set slvt [llength [lsearch -all $cells *_ASAP7_75t_SL]]
    set share [expr {100.0 * $slvt / [llength $cells]}]
    puts [format "vt mix: %d of %d cells are SLVT, %.1f%% (limit %.0f%%)" $slvt [llength $cells] $share $limit]
    if {$share > $limit} {
        error "vt mix: SLVT share [format %.1f $share]% is over $limit%"
    }
}

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS
# The SDC is read on the global routes, because the port budgets take their
# reference register from the clock arrivals that it sees when it is read.
# Read on the placement's wires, it chose one that came 2.2 ps later than the
# one sign-off chose at FF, which hid hold misses on port paths (run 009).
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR ON GLOBAL ROUTES
# Setup repair may take SLVT, and the hold buffers stay LVT.
global_route -start_incremental
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_options
if {[info exists vt_recovery_margin]} {
    source $flow_dir/common/vt_recover.tcl
    recover_lvt $setup_margin
}
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
report_vt_mix $slvt_limit_pct

# Detailed routing does not mend setup, so the stage stops here when global
# routing leaves it missed by more than the floor.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set global_slack [worst_slack -max]
if {$global_slack < $route_slack_floor} {
    error "route: worst setup slack [format %.1f $global_slack] ps at global routing is under $route_slack_floor ps"
}

# ANTENNAS
set antenna_count [check_antennas -report_file $build_dir/antenna_global.rpt]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin 10
    check_placement -verbose
}

# DETAILED ROUTE
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
check_antennas -report_file $build_dir/antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROUTING CHECK
# The whole layout is checked again with the fill in place.
drt::check_drc -output_file $build_dir/route_check.rpt
set drc_count [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts "route: $drc_count violations after fill"

# RESULTS
# The database and DEF are written before any extraction, which would drop
# the router's patches. Extraction and the last repairs follow in the ECO
# stage.
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
report_vt_mix $slvt_limit_pct
report_design_area
report_wire_length -summary
if {$drc_count > 0} {
    error "route: $drc_count violations, see $build_dir/route_check.rpt"
}
