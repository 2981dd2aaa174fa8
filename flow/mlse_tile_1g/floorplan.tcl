# OUTLINE OF RELEASE 1.0
source $flow_dir/common/outline.tcl
lassign [def_outline $outline_def] die_width die_height margin
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "tile outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $cell_area \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
