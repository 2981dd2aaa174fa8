set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers of a flattened bus, as {instance word bit} for words of the given
# width. The netlist escapes the brackets, so the backslashes go first.
proc slice_registers {bus width} {
    set prefix "$bus\["
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0 && [scan [string range $name [string length $prefix] end] %d index] == 1} {
            lappend found [list $inst [expr {$index / $width}] [expr {$index % $width}]]
        }
    }
    if {[llength $found] == 0} {
        error "no register of $bus"
    }
    return $found
}

# SCRIPTED REGISTERS
# Branch metrics are indexed by predecessor state, its decision and the new
# bit, 13 bits each. Tails hold 6 - log2(states) bits, of which synthesis
# drops the oldest, since nothing reads it.
set path_metrics [slice_registers u_acs.path_metric_q 16]
set states [expr {[llength $path_metrics] / 16}]
set state_bits [expr {round(log($states) / log(2))}]
set tails [slice_registers u_acs.tail_q [expr {6 - $state_bits}]]
set branch_metrics [slice_registers u_branch.metric_q 13]

# COLUMNS
# One column per state. Successor states that share their two predecessors
# stand side by side (0 4 1 5 2 6 3 7 with 8 states), so the predecessor
# metrics fan out over two neighbouring columns.
set half [expr {$states / 2}]
set column_order {}
for {set state 0} {$state < $half} {incr state} {
    lappend column_order $state [expr {$state + $half}]
}

# GRID
# Each bit of a state has two register rows (path metric and two branch
# metrics, then the other two branch metrics) and one row for its adders and
# selects. Bit 0 is at the bottom, and the tails sit above the top bit,
# where the decisions come out of the compare.
set site_width 0.054
set row_height 0.27

# The grid steps by the smallest scan flop. Larger ones push their row
# neighbours along, into the spare flop place of the column.
set flop_width 1e9
foreach entry [concat $path_metrics $tails $branch_metrics] {
    set flop_width [expr {min($flop_width, [[[lindex $entry 0] getMaster] getWidth] / double($dbu))}]
}
set flop_pitch [expr {$site_width * ceil($flop_width / $site_width - 1e-6)}]
set column_pitch [expr {4 * $flop_pitch}]
set rows_per_bit 3
set bits [llength [lsort -unique [lmap entry $path_metrics {lindex $entry 2}]]]
set grid_width [expr {$states * $column_pitch}]
set grid_height [expr {($bits * $rows_per_bit + 2) * $row_height}]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set center_x [expr {([$core xMin] + [$core xMax]) / (2.0 * $dbu)}]
set center_y [expr {([$core yMin] + [$core yMax]) / (2.0 * $dbu)}]
set origin_x [expr {$core_x + $site_width * round(($center_x - $grid_width / 2 - $core_x) / $site_width)}]
set origin_y [expr {$core_y + $row_height * round(($center_y - $grid_height / 2 - $core_y) / $row_height)}]

# Register places within the grid, in flops across and rows up from a bit's corner
set branch_offsets {{1 0} {2 0} {0 1} {1 1}}

set wanted {}
proc want_site {inst column across bit up} {
    global origin_x origin_y column_pitch flop_pitch rows_per_bit row_height wanted
    set x [expr {$origin_x + $column * $column_pitch + $across * $flop_pitch}]
    set y [expr {$origin_y + ($bit * $rows_per_bit + $up) * $row_height}]
    lappend wanted [list $inst $x $y]
}

foreach entry $path_metrics {
    lassign $entry inst state bit
    want_site $inst [lsearch $column_order $state] 0 $bit 0
}

# A branch metric stands in the column of the state that adds it: the new
# bit and the predecessor's upper bits give that state.
foreach entry $branch_metrics {
    lassign $entry inst unit bit
    set predecessor [expr {$unit / 4}]
    set new_bit [expr {$unit % 2}]
    set state [expr {($new_bit << ($state_bits - 1)) | ($predecessor >> 1)}]
    set slot [expr {2 * ($predecessor % 2) + ($unit / 2) % 2}]
    lassign [lindex $branch_offsets $slot] across up
    want_site $inst [lsearch $column_order $state] $across $bit $up
}

foreach entry $tails {
    lassign $entry inst state bit
    want_site $inst [lsearch $column_order $state] $bit $bits 1
}

# TAPS IN THE GRID
# A register that would cover a tap moves east past it, and the registers
# east of it in the row move along. The spare flop in each column takes up
# the shift.
set blocked [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend blocked [$box yMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}

proc row_orientation {y} {
    global dbu
    foreach row [[ord::get_db_block] getRows] {
        if {abs([lindex [$row getOrigin] 1] / double($dbu) - $y) < 0.001} {
            return [$row getOrient]
        }
    }
    error "no row at y = $y"
}

# PLACEMENT
set sites {}
set next_free [dict create]
foreach entry [lsort -real -index 1 [lsort -real -index 2 $wanted]] {
    lassign $entry inst x y
    set row [expr {round($y * $dbu)}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {[dict exists $next_free $row]} {
        set x [expr {max($x, [dict get $next_free $row])}]
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $blocked $row] ? [dict get $blocked $row] : {}}] {
            lassign $span left right
            if {$x < $right - 0.001 && $x + $width > $left + 0.001} {
                set x [expr {$core_x + $site_width * ceil(($right - $core_x) / $site_width - 0.001)}]
                set moved 1
            }
        }
    }
    dict set next_free $row [expr {$x + $width}]
    $inst setOrient [row_orientation $y]
    $inst setLocation [expr {round($x * $dbu)}] $row
    $inst setPlacementStatus FIRM
    lappend sites [format "%s %.3f %.3f" [$inst getName] $x $y]
}
puts [format "bit slices: %d registers in %d columns, %.2f x %.2f um at (%.2f, %.2f)" \
    [llength $sites] $states $grid_width $grid_height $origin_x $origin_y]

set file [open $build_dir/bitslice_sites.txt w]
puts $file [join $sites \n]
close $file

# The registers are FIRM, so the logic gathers round them here and the
# legalizer later leaves them on their sites.
global_placement -incremental -timing_driven -density $place_density
