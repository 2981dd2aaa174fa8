set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# OUTLINE
# The core is 1.4 times as tall as it is wide. With the RAM bands and
# channels this puts the top level near 2:1.
set aspect 1.4
set row_height 0.27
set width_step 0.432                ;# 8 sites and 9 tracks of M5
set margin [expr {0.54 * ceil($core_margin / 0.54)}]
set core_area [expr {$cell_area * 100.0 / $core_utilization}]
set core_width [expr {$width_step * round(sqrt($core_area / $aspect) / $width_step)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "tile outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $cell_area \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
