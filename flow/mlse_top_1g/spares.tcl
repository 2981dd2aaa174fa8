proc spare_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points {}

    # UNITS AT THE EDGES
    # Each unit's region of the floorplan gets points at the heights given,
    # over the part of it that has rows, on a vertical line at a quarter of
    # that width, because the clock trunk climbs the middle of the west strip.
    # The sequencer's region has rows only where it crosses the middle
    # channel, and its points stand on that part's middle line.
    foreach {area region shares} {
        register_port register_port {0.5}
        framer framer {0.25 0.75 0.5}
        stream_inputs stream_0_input {0.5}
        stream_inputs stream_1_input {0.5}
        sequencer sequencer {0.25 0.75 0.5}
    } {
        set found [$block findRegion $region]
        if {$found eq "NULL"} {
            error "spares: no region $region"
        }
        set box [lindex [$found getBoundaries] 0]
        set left [$box xMax]
        set right [$box xMin]
        set bottom [$box yMax]
        set top [$box yMin]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] || [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
                continue
            }
            set left [expr {min($left, max([$row_box xMin], [$box xMin]))}]
            set right [expr {max($right, min([$row_box xMax], [$box xMax]))}]
            set bottom [expr {min($bottom, [$row_box yMin])}]
            set top [expr {max($top, [$row_box yMax])}]
        }
        if {$left >= $right} {
            error "spares: region $region has no rows"
        }
        lassign [lmap value [list $left $right $bottom $top] {expr {$value / double($dbu)}}] left right bottom top
        set x [expr {$area eq "sequencer" ? ($left + $right) / 2 : $left + ($right - $left) / 4}]
        foreach share $shares {
            lappend points [list $area $x [expr {$bottom + $share * ($top - $bottom)}]]
        }
    }

    # CHANNELS
    # A point stands at the mouth of each channel between tile columns, in
    # the middle channel, a quarter of its height off the centre line on
    # which the nodes of the clock's H-tree stand. The channels themselves are
    # blocked, since their rows are too short for taps. The points alternate
    # between the north and south halves.
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mlse_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $tiles] == 0} {
        error "spares: no tile"
    }
    set rows [lsort -integer -unique [lmap tile $tiles {lindex $tile 1}]]
    if {[llength $rows] != 2} {
        error "spares: tiles stand in [llength $rows] rows, expected 2"
    }
    set south [lsearch -all -inline -index 1 -integer $tiles [lindex $rows 0]]
    set north [lsearch -all -inline -index 1 -integer $tiles [lindex $rows 1]]
    set channel_bottom [expr {[tcl::mathfunc::max {*}[lmap tile $south {lindex $tile 3}]] / double($dbu)}]
    set channel_top [expr {[tcl::mathfunc::min {*}[lmap tile $north {lindex $tile 1}]] / double($dbu)}]
    set quarter [expr {($channel_top - $channel_bottom) / 4}]
    set south [lsort -integer -index 0 $south]
    set side -1
    foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
        set x [expr {([lindex $west 2] + [lindex $east 0]) / (2.0 * $dbu)}]
        set y [expr {($channel_bottom + $channel_top) / 2 + $side * $quarter}]
        lappend points [list channels $x $y]
        set side [expr {-$side}]
    }
    return $points
}
