set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
# Spares are only of masters that the flow itself may use, so that a later
# change made in metal alone never brings in a barred size or flavour.
foreach setting {spare_mix spare_tie_cell} {
    if {![info exists $setting]} {
        error "spares: $setting is not set"
    }
}
foreach name [concat [list $spare_tie_cell] [dict keys $spare_mix]] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "spares: $name is barred by $pattern"
        }
    }
}

# POINTS
# The level's hook lists candidate points as {area x y ?rows?} in um, in
# order of preference. Rows, where given, are the lower edges of the only rows
# that the area's groups may take.
if {![file exists $level_dir/spares.tcl]} {
    error "spares: $level_dir/spares.tcl is missing"
}
source $level_dir/spares.tcl
set spare_candidates [spare_points]

# Keeps count points of a list, the first and then each time the one farthest
# from those already kept
proc spread_points {points count} {
    set kept [lrange $points 0 0]
    set rest [lrange $points 1 end]
    while {[llength $kept] < $count && [llength $rest]} {
        set farthest -1
        set best_index 0
        set index 0
        foreach point $rest {
            set nearest 1e12
            foreach other $kept {
                set nearest [expr {min($nearest, hypot([lindex $point 1] - [lindex $other 1], [lindex $point 2] - [lindex $other 2]))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set best_index $index
            }
            incr index
        }
        lappend kept [lindex $rest $best_index]
        set rest [lreplace $rest $best_index $best_index]
    }
    return $kept
}

set spare_sites {}
dict for {area count} $spare_groups {
    set points [lsearch -all -inline -index 0 -exact $spare_candidates $area]
    if {[llength $points] < $count} {
        error "spares: $count groups wanted in $area, [llength $points] candidate points"
    }
    lappend spare_sites {*}[spread_points $points $count]
}

# FREE ROWS
# Each row keeps its free spans in dbu. Taps, macros with their halos and
# blockages are cut out, and so is every spare cell once it is placed.
set row_bottoms {}
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box($row_index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
    set spare_free($row_index) [list [list [$box xMin] [$box xMax]]]
    dict lappend row_bottoms [$box yMin] $row_index
    incr row_index
}
set row_count $row_index
set bottoms [lsort -integer [dict keys $row_bottoms]]

proc cut_span {index left right} {
    global spare_free
    set spans {}
    foreach span $spare_free($index) {
        lassign $span low high
        if {$right <= $low || $left >= $high} {
            lappend spans $span
            continue
        }
        if {$left > $low} {
            lappend spans [list $low $left]
        }
        if {$right < $high} {
            lappend spans [list $right $high]
        }
    }
    set spare_free($index) $spans
}

proc cut_box {x1 y1 x2 y2} {
    global bottoms row_bottoms row_box
    foreach bottom $bottoms {
        if {$bottom >= $y2} {
            break
        }
        foreach index [dict get $row_bottoms $bottom] {
            if {[lindex $row_box($index) 3] > $y1} {
                cut_span $index $x1 $x2
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x1 [expr {$x1 - [$halo xMin]}]
        set y1 [expr {$y1 - [$halo yMin]}]
        set x2 [expr {$x2 + [$halo xMax]}]
        set y2 [expr {$y2 + [$halo yMax]}]
    }
    cut_box $x1 $y1 $x2 $y2
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    cut_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free site run of a width to a point, over the rows given, as
# {row x cost}. Rows come sorted by their distance from the point.
proc nearest_site {width target_x target_y rows} {
    global spare_free row_box
    set best {}
    set best_cost 1e18
    foreach index $rows {
        lassign $row_box($index) row_left row_bottom row_right row_top step
        set dy [expr {abs(($row_bottom + $row_top) / 2.0 - $target_y)}]
        if {$dy >= $best_cost} {
            break
        }
        foreach span $spare_free($index) {
            lassign $span low high
            if {$high - $low < $width} {
                continue
            }
            set first [expr {int(ceil(double($low - $row_left) / $step))}]
            set last [expr {int(floor(double($high - $width - $row_left) / $step))}]
            if {$first > $last} {
                continue
            }
            set site [expr {round(($target_x - $width / 2.0 - $row_left) / $step)}]
            set site [expr {min(max($site, $first), $last)}]
            set x [expr {$row_left + $site * $step}]
            set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $x $cost]
            }
        }
    }
    return $best
}

# GROUPS
# One tie cell drives every input of its group, the clock and scan pins of
# the flops included, so the spare flops are no clock sinks and join no
# chain. Outputs stay open. The tie cell goes first, nearest the point, then
# the wider cells.
set masters [list $spare_tie_cell]
foreach entry [lsort -integer -decreasing -index 1 [lmap name [dict keys $spare_mix] {
    list $name [[$db findMaster $name] getWidth]
}]] {
    set name [lindex $entry 0]
    lappend masters {*}[lrepeat [dict get $spare_mix $name] $name]
}

set spare_cells {}
set spare_nets {}
set report {}
set group 0
foreach site $spare_sites {
    lassign $site area point_x point_y allowed
    incr group
    set target_x [expr {$point_x * $dbu}]
    set target_y [expr {$point_y * $dbu}]

    set rows {}
    if {[llength $allowed]} {
        foreach y $allowed {
            set bottom [expr {round($y * $dbu)}]
            if {[dict exists $row_bottoms $bottom]} {
                lappend rows {*}[dict get $row_bottoms $bottom]
            }
        }
        if {![llength $rows]} {
            error "spares: no row at the rows given for $area"
        }
    } else {
        for {set index 0} {$index < $row_count} {incr index} {
            lappend rows $index
        }
    }
    set rows [lsort -real -index 1 [lmap index $rows {
        lassign $row_box($index) -> bottom -> top
        list $index [expr {abs(($bottom + $top) / 2.0 - $target_y)}]
    }]]
    set rows [lmap entry $rows {lindex $entry 0}]

    set prefix [format "spare_g%02d" $group]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend spare_nets [$tie_net getName]
    set numbers [dict create]
    set reach 0.0
    foreach name $masters {
        set master [$db findMaster $name]
        if {![regexp {^(.+?)x[0-9]} $name -> function]} {
            set function $name
        }
        set function [string tolower $function]
        dict incr numbers $function
        set inst [odb::dbInst_create $block $master ${prefix}_${function}_[dict get $numbers $function]]

        set found [nearest_site [$master getWidth] $target_x $target_y $rows]
        if {![llength $found]} {
            error "spares: no free site for $name of group $group in $area"
        }
        lassign $found index x cost
        lassign $row_box($index) -> bottom -> -> -> orientation
        $inst setOrient $orientation
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        cut_span $index $x [expr {$x + [$master getWidth]}]
        set reach [expr {max($reach, $cost / $dbu)}]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT" || ($name eq $spare_tie_cell && [$mterm getIoType] eq "OUTPUT")} {
                $iterm connect $tie_net
            }
        }
        lappend spare_cells [$inst getName]
    }
    lappend report [format "%s %s %.3f %.3f %d %.2f" $prefix $area $point_x $point_y [llength $masters] $reach]
}

# HOLDS
# Repair and buffering leave the spare gates, tie cells and tie nets alone.
# The flops are left free, because the tree builder stops on a flop that is
# dont_touch.
set flops [lmap cell [all_registers -cells] {get_full_name $cell}]
set held [lmap name $spare_cells {
    if {$name in $flops} continue
    set name
}]
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $spare_nets]

# SUPPLIES
global_connect
foreach name $spare_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
            error "spares: $name/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}

# RESULTS
# The reach is the farthest any cell of a group stands from its point, in um
# along x and y.
set file [open $build_dir/spare_groups.txt w]
puts $file "# group area x y cells reach"
puts $file [join $report \n]
close $file
dict for {area count} $spare_groups {
    set cells 0
    set reach 0.0
    foreach line $report {
        if {[lindex $line 1] eq $area} {
            incr cells [lindex $line 4]
            set reach [expr {max($reach, [lindex $line 5])}]
        }
    }
    puts [format "spares: %s, %d groups, %d cells, reach %.2f um" $area $count $cells $reach]
}
puts "spares: [llength $report] groups, [llength $spare_cells] cells, [llength $held] of them dont_touch"
