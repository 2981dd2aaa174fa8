proc spare_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set core [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set core_y [expr {[$core yMin] / double($dbu)}]
    set points {}

    # BIT-SLICE GRID
    # The grid is drawn as the bit-slice script draws it at placement: one
    # column of four flop places per state, three rows per path-metric bit and
    # two more for the tails, centred in the core. The third row of each bit
    # holds its adders and selects and no register, so the groups take only
    # those rows. A change to the grid of the bit-slice script must be made
    # here too.
    set path_metrics 0
    set bits {}
    set flop_width 1e9
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_(acs\.path_metric_q|acs\.tail_q|branch\.metric_q)\[(\d+)\]} $name -> bus index]} {
            continue
        }
        set flop_width [expr {min($flop_width, [[$inst getMaster] getWidth] / double($dbu))}]
        if {$bus eq "acs.path_metric_q"} {
            incr path_metrics
            lappend bits [expr {$index % 16}]
        }
    }
    if {$path_metrics == 0} {
        error "spares: no path-metric register"
    }
    set states [expr {$path_metrics / 16}]
    set bits [llength [lsort -unique $bits]]
    set flop_pitch [expr {$site_width * ceil($flop_width / $site_width - 1e-6)}]
    set column_pitch [expr {4 * $flop_pitch}]
    set grid_width [expr {$states * $column_pitch}]
    set grid_height [expr {($bits * 3 + 2) * $row_height}]
    set center_x [expr {([$core xMin] + [$core xMax]) / (2.0 * $dbu)}]
    set center_y [expr {([$core yMin] + [$core yMax]) / (2.0 * $dbu)}]
    set origin_x [expr {$core_x + $site_width * round(($center_x - $grid_width / 2 - $core_x) / $site_width)}]
    set origin_y [expr {$core_y + $row_height * round(($center_y - $grid_height / 2 - $core_y) / $row_height)}]

    set logic_rows {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend logic_rows [expr {$origin_y + (3 * $bit + 2) * $row_height}]
    }
    # Points on every third bit and in every column, the one nearest the
    # middle of the grid first
    set grid_points {}
    for {set bit 1} {$bit < $bits} {incr bit 3} {
        for {set column 0} {$column < $states} {incr column} {
            set x [expr {$origin_x + ($column + 0.5) * $column_pitch}]
            set y [expr {[lindex $logic_rows $bit] + $row_height / 2}]
            lappend grid_points [list bit_slices $x $y $logic_rows [expr {hypot($x - $center_x, $y - $center_y)}]]
        }
    }
    foreach point [lsort -real -index 4 $grid_points] {
        lappend points [lrange $point 0 3]
    }
    puts [format "spares: bit-slice grid %.2f x %.2f um at (%.2f, %.2f), %d logic rows" \
        $grid_width $grid_height $origin_x $origin_y [llength $logic_rows]]

    # RAM PINS
    # The RAM ports stand on the outer edge. Points run along each RAM's
    # stretch of pins, a few rows inside the core, so that the groups stay
    # clear of the read-data capture flops right at the pins.
    set depth [expr {10 * $row_height}]
    foreach pattern {sbuf_* surv_*} {
        set xs {}
        set edge_y 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
            set edge_y [expr {[$box yMax] / double($dbu)}]
        }
        if {![llength $xs]} {
            error "spares: no port $pattern"
        }
        set left [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        set core_top [expr {min($edge_y, [$core yMax] / double($dbu))}]
        foreach share {0.5 0.1 0.9 0.3 0.7} {
            lappend points [list ram_pins [expr {$left + $share * ($right - $left)}] [expr {$core_top - $depth}]]
        }
    }
    return $points
}
