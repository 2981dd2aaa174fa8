set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Each pin is given at the die edge and pulled in by half its length, which
# the pin placer would otherwise report pin by pin.
suppress_message PPL 70

# Port bits of one or more buses, each bus in index order
proc port_bits {args} {
    set names {}
    foreach pattern $args {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend bits [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Pin places from one position to another along an edge, every second track
# of each layer, in order
proc edge_slots {edge from to layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slots {}
    foreach layer $layers {
        set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
        set grid [expr {$edge in {west east} ? [$tracks getGridY] : [$tracks getGridX]}]
        set index 0
        foreach position $grid {
            set position [expr {$position / double($dbu)}]
            if {$position >= $from && $position <= $to && $index % 2 == 0} {
                lappend slots [list $position $layer]
            }
            incr index
        }
    }
    return [lsort -real -index 0 $slots]
}

# Spreads the ports evenly along a stretch of an edge
proc place_spread {ports edge from to layers} {
    global die_width die_height
    set slots [edge_slots $edge $from $to $layers]
    set count [llength $ports]
    if {$count > [llength $slots]} {
        error "[llength $slots] pin places on the $edge edge for $count ports from [lindex $ports 0]"
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {$i * [llength $slots] / $count}]] position layer
        switch $edge {
            west {set location [list 0 $position]}
            east {set location [list $die_width $position]}
            south {set location [list $position 0]}
            north {set location [list $position $die_height]}
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
}

# MIDDLE CHANNEL
# Between the north edge of the mirrored row and the south edge of the other
set channel_bottom 0.0
set channel_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set channel_bottom [expr {max($channel_bottom, [$box yMax] / double($dbu))}]
        } else {
            set channel_top [expr {min($channel_top, [$box yMin] / double($dbu))}]
        }
    }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# WEST EDGE
# The clock enters near the southwest corner on M6, where the trunk starts.
# Stream 0 comes in on the north half, toward its band, and stream 1 on the
# south half.
place_spread clk west 3.0 3.2 M6
place_spread rst_n west 4.0 4.2 M4
set stream_0 [lrange [port_bits smp_data*] 0 127]
set stream_1 [lrange [port_bits smp_data*] 128 255]
place_spread $stream_1 west 8.0 [expr {$channel_middle - 2.0}] M4
place_spread $stream_0 west [expr {$channel_middle + 2.0}] [expr {$die_height - 8.0}] M4
place_spread [port_bits smp_valid smp_start] west [expr {$channel_middle - 0.5}] [expr {$channel_middle + 0.5}] M4

# EAST EDGE
place_spread [port_bits dec_valid dec_start dec_data*] east [expr {$channel_middle - 4.0}] [expr {$channel_middle + 4.0}] M4

# NORTH EDGE
# The register port sits in the northwest corner.
place_spread [port_bits reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*] north 3.0 23.0 M5

# SOUTH EDGE
# Chains enter at the west end and leave at the east end, after tile 15. Each
# scan_in port stands straight below the tile pin that it feeds, at the west
# end of the first tile's north edge, so that its wire climbs over the two
# tiles of the first column on M7. From the west strip all eight wires turned
# into that corner, where the stream bus enters the strip.
# The chain on reg_clk starts in the register port and has no tile pin yet,
# so its port stands beside scan_en.
set taken {}
set beside [port_bits scan_en]
foreach name [port_bits scan_in*] {
    set net [[$block findBTerm $name] getNet]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq "" || ![[[$iterm getInst] getMaster] isBlock]} {
        lappend beside $name
        continue
    }
    set box [$iterm getBBox]
    set target [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set best {}
    foreach slot [edge_slots south [expr {$target - 2.0}] [expr {$target + 2.0}] M5] {
        set position [lindex $slot 0]
        if {$position in $taken} {
            continue
        }
        if {$best eq "" || abs($position - $target) < abs($best - $target)} {
            set best $position
        }
    }
    lappend taken $best
    place_pin -pin_name $name -layer M5 -location [list $best 0] -force_to_die_boundary
}
set beside_x [expr {[tcl::mathfunc::max {*}$taken] + 1.0}]
place_spread $beside south $beside_x [expr {$beside_x + 1.0}] M5
place_spread [port_bits scan_out*] south [expr {$die_width - 20.0}] [expr {$die_width - 10.0}] M5

unsuppress_message PPL 70
