source flow/common/session.tcl

# DATABASE AND CONSTRAINTS
read_db $build_dir/floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# SLVT is kept for timing repair after the clock tree, where its share is
# counted, unless the level's settings give it to placement too.
if {[info exists place_slvt] && $place_slvt} {
    set_dont_use $dont_use_cells
} else {
    set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REGIONS
# Regions of the floorplan only steer the first global placement. The
# legalizer would keep every other cell out of them, so they are released here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source $flow_dir/common/scan_stitch.tcl

# BIT SLICES
if {[file exists $level_dir/bitslice.tcl]} {
    source $level_dir/bitslice.tcl
}

# RESIZING
# A level that sets a fanout limit gets its wide nets, the scan enable above
# all, built as buffer trees rather than as chains along their loads.
estimate_parasitics -placement
buffer_ports
if {[info exists place_max_fanout]} {
    set_max_fanout $place_max_fanout [current_design]
}
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the repair after the clock tree, because ideal clocks show
# none of the skew that it has to cover.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# VT RECOVERY
# A level that gives placement SLVT takes it back wherever the margin holds.
if {[info exists vt_recovery_margin]} {
    source $flow_dir/common/vt_recover.tcl
    estimate_parasitics -placement
    recover_lvt $vt_recovery_margin
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_design_area

# RESULTS
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
