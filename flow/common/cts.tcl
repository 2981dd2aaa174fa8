source flow/common/session.tcl

# DATABASE AND CONSTRAINTS
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK TREE
# SLVT was barred at placement. From here it serves the tree and setup repair.
unset_dont_use *_ASAP7_75t_SL
source $level_dir/clock.tcl
report_cts

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the tree, so the constraints are
# read again now that the tree stands, on its estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SETUP REPAIR
repair_timing -setup
if {[info exists vt_recovery_margin]} {
    source $flow_dir/common/vt_recover.tcl
    recover_lvt $vt_recovery_margin
}

# HOLD REPAIR
# Hold buffers are LVT, so that SLVT stays on the critical cells.
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# VT MIX
# Taps and fill are not counted.
set masters [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
set cells [lsearch -all -inline -not -regexp $masters {^(TAPCELL|FILLER)}]
set slvt [llength [lsearch -all $cells *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "vt mix: %d of %d cells are SLVT, %.1f%% (limit %.0f%%)" $slvt [llength $cells] $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    error "vt mix: SLVT share [format %.1f $share]% is over $slvt_limit_pct%"
}

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_design_area

# RESULTS
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
