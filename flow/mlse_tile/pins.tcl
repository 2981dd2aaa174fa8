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

# Pin places along the north or south edge, every second track of each layer, in x order
proc edge_slots {x_from x_to layers} {
    global block tech dbu
    set slots {}
    foreach layer $layers {
        set tracks [$block findTrackGrid [$tech findLayer $layer]]
        set index 0
        foreach x [$tracks getGridX] {
            set x [expr {$x / double($dbu)}]
            if {$x >= $x_from && $x <= $x_to && $index % 2 == 0} {
                lappend slots [list $x $layer]
            }
            incr index
        }
    }
    return [lsort -real -index 0 $slots]
}

# Spreads the ports evenly over the slots, in order
proc place_on_slots {ports slots y} {
    set count [llength $ports]
    if {$count > [llength $slots]} {
        error "[llength $slots] pin places for $count ports from [lindex $ports 0]"
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {$i * [llength $slots] / $count}]] x layer
        place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

set corner 1.5                      ;# no pins this close to a corner
set ram_fill 0.8                    ;# share of the pin places taken along the RAM stretch

# OUTER EDGE
# The RAMs above face each other across a gap over the east part of the tile.
# The sample RAM's pins leave its east edge on M4 bottom first and turn down
# into the gap, so its first read data bit lands westmost. The survivor RAM
# stands over the channel east of the tile with its pins facing west, so its
# pins run the other way, at the east end. Both take the east stretch of the
# edge, and the framer's and table builder's ports spread over the rest,
# under the sample RAM.
set north_slots [edge_slots $corner [expr {$die_width - $corner}] {M3 M5}]
set sample_ports [port_bits sbuf_rdata* sbuf_wdata* sbuf_addr* sbuf_we sbuf_ce]
set survivor_ports [lreverse [port_bits surv_rdata* surv_wdata* surv_addr* surv_we surv_ce]]
set outer_ports [port_bits scan_in* scan_en scan_out* rst_n tbl_pending tbl_valid tbl_index* tbl_data* \
    smp_valid smp_start smp_abort smp_data*]

set ram_slots [expr {round(([llength $sample_ports] + [llength $survivor_ports]) / $ram_fill)}]
set sample_first [expr {[llength $north_slots] - $ram_slots}]
set survivor_first [expr {$sample_first + round([llength $sample_ports] / $ram_fill)}]
place_on_slots $outer_ports [lrange $north_slots 0 [expr {$sample_first - 1}]] $die_height
place_on_slots $sample_ports [lrange $north_slots $sample_first [expr {$survivor_first - 1}]] $die_height
place_on_slots $survivor_ports [lrange $north_slots $survivor_first end] $die_height

# INNER EDGE
# The clock pin sits at the middle, where the leaf of the top's tree stops.
# Decisions run east toward the sequencer, so they follow the clock pin.
set middle [expr {$die_width / 2}]
set south_slots [edge_slots [expr {$middle - 0.2}] [expr {$die_width - $corner}] {M5}]
lassign [lindex $south_slots 0] x layer
place_pin -pin_name clk -layer $layer -location [list $x 0] -force_to_die_boundary
set decision_ports [port_bits dec_grant dec_ready dec_valid dec_data*]
set decision_slots {}
foreach slot [lrange $south_slots 8 end] {
    if {[llength $decision_slots] < 2 * [llength $decision_ports]} {
        lappend decision_slots $slot
    }
}
place_on_slots $decision_ports $decision_slots 0

unsuppress_message PPL 70
