set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance's pin in microns
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

# Places a new clock buffer at x y (um), fed by input_net, and returns its output net
proc clock_buffer {name cell x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    lappend ::clock_cells $name
    return $output
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set clock_cells {}
set trunk_nets {}

# CELLS
set trunk_cell BUFx24_ASAP7_75t_L   ;# trunk, H-tree and leaves
set branch_cell BUFx12f_ASAP7_75t_L ;# tile pins, RAM pins and local taps
set trunk_step 150.0                ;# longest trunk wire between two buffers, um

# The abstract of a placed tile shows every tile flop at its clock pin, that of
# a tile with its own tree only the tree's first buffer, so the tile pins'
# buffers are sized by the abstract.
set tile_load [get_property [lindex [get_lib_pins */mlse_tile/clk] 0] capacitance]
set tile_cell [expr {$tile_load > 300.0 ? "BUFx24_ASAP7_75t_L" : $branch_cell}]

# SOURCE AND TILES
set port [$block findBTerm clk]
set source_net [$port getNet]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / (2.0 * $dbu)}]

set sinks [lmap iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
set tile_pins {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "mlse_tile"} {
        lappend tile_pins $iterm
    }
}
if {[llength $tile_pins] != 16} {
    error "clock: [llength $tile_pins] tile clock pins on clk, expected 16"
}

# The leaf points stand in the middle channel, between the clock pins of each
# pair of facing tiles.
set leaf_xs {}
set pin_ys {}
foreach iterm $tile_pins {
    lassign [pin_centre $iterm] x y
    lappend leaf_xs [format %.3f $x]
    lappend pin_ys $y
}
set leaf_xs [lsort -real -unique $leaf_xs]
if {[llength $leaf_xs] != 8} {
    error "clock: tile clock pins stand in [llength $leaf_xs] columns, expected 8"
}
set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set root_x [expr {([lindex $leaf_xs 0] + [lindex $leaf_xs end]) / 2.0}]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set first_tile_x [expr {[tcl::mathfunc::min {*}[lmap iterm $tile_pins {expr {[[[$iterm getInst] getBBox] xMin] / double($dbu)}}]]}]
set last_tile_x [expr {[tcl::mathfunc::max {*}[lmap iterm $tile_pins {expr {[[[$iterm getInst] getBBox] xMax] / double($dbu)}}]]}]

# TRUNK
# The trunk climbs the middle of the west strip from the clock pin to the
# middle channel and runs east along the channel to the root. Its buffers are
# spread evenly along that path.
set trunk_x [expr {($core_left + $first_tile_x) / 2.0}]
set corners [list [list [expr {$core_left + 0.5}] $port_y] [list $trunk_x $port_y] [list $trunk_x $channel_y] [list $root_x $channel_y]]
set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {int(ceil($length / $trunk_step))}]
set net [clock_buffer clock_trunk_0 $trunk_cell {*}[lindex $corners 0] $source_net]
lappend trunk_nets $net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set left [expr {$stage * $length / $stages}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$left <= $span} {
            set share [expr {$span > 0 ? $left / $span : 0}]
            set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
            set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
            break
        }
        set left [expr {$left - $span}]
    }
    set net [clock_buffer clock_trunk_$stage $trunk_cell $x $y $net]
    lappend trunk_nets $net
}
puts [format "clock: trunk of %.1f um in %d stages to the root at (%.2f, %.2f)" $length [expr {$stages + 1}] $root_x $channel_y]

# H-TREE
# Each node stands midway between the outer leaves of its half and drives the
# two halves below it, so every leaf sees the same wire from the root. A pair
# of leaves 65 um apart is driven as one fork from the node above, since a
# buffer there costs more than the wire it saves.
proc htree {name leaves net} {
    global trunk_cell channel_y leaf_net
    if {[llength $leaves] == 1} {
        set leaf_net([lindex $leaves 0]) $net
        return
    }
    set half [expr {[llength $leaves] / 2}]
    foreach part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] side {0 1} {
        set x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        if {[llength $part] == 2} {
            htree ${name}_$side $part $net
            continue
        }
        set branch [clock_buffer ${name}_$side $trunk_cell $x $channel_y $net]
        lappend ::trunk_nets $branch
        htree ${name}_$side $part $branch
    }
}
htree clock_htree $leaf_xs $net

# Index of the leaf point nearest to x
proc nearest_leaf {x} {
    global leaf_xs
    set best 0
    for {set index 1} {$index < [llength $leaf_xs]} {incr index} {
        if {abs($x - [lindex $leaf_xs $index]) < abs($x - [lindex $leaf_xs $best])} {
            set best $index
        }
    }
    return $best
}

# LEAVES
# Each leaf drives a buffer for each of its two tile clock pins, one for each
# RAM clock pin, and the taps of the top's local trees. Every clock gate has
# a tap of its own, so that its branch can be balanced. The RAM pins are at
# the far end of their pin stacks, so their buffers stand beside the pins and
# the long wire over the tile carries only a buffer input.
set tap_nets {}
set gate_count 0
for {set index 0} {$index < [llength $leaf_xs]} {incr index} {
    set leaf_net($index) $leaf_net([lindex $leaf_xs $index])
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [pin_centre $iterm] x y
    set index [nearest_leaf $x]
    if {$master eq "mlse_tile"} {
        set offset [expr {$y > $channel_y ? -1.5 : 1.5}]
        set net [clock_buffer clock_tile_[$inst getName] $tile_cell $x [expr {$y + $offset}] $leaf_net($index)]
        move_sink $iterm $net
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set offset [expr {$x > $middle ? 3.0 : -3.0}]
        set name [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
        set net [clock_buffer clock_ram_$name $branch_cell [expr {$x + $offset}] $y $leaf_net($index)]
        move_sink $iterm $net
    } else {
        if {[string match ICG* $master]} {
            set tap gate_[incr gate_count]
        } elseif {$x < $first_tile_x} {
            set tap west
        } elseif {$x > $last_tile_x} {
            set tap east
        } else {
            set tap ${index}_[expr {$y > $channel_y ? "north" : "south"}]
        }
        if {![info exists tap_net($tap)]} {
            set tap_x [expr {[lindex $leaf_xs $index] + ($tap eq "west" || [string match gate_* $tap] ? -3.0 : 3.0)}]
            set tap_y [expr {$channel_y + ([string match *north $tap] ? 1.0 : -1.0)}]
            set tap_net($tap) [clock_buffer clock_tap_$tap $branch_cell $tap_x $tap_y $leaf_net($index)]
            lappend tap_nets $tap_net($tap)
        }
        move_sink $iterm $tap_net($tap)
    }
}
foreach tap [lsort [array names tap_net]] {
    puts "clock: tap $tap drives [expr {[llength [$tap_net($tap) getITerms]] - 1}] registers and gates"
}

# TRUNK RULES
# The trunk and H-tree get double width and spacing, which the estimates
# count too, so the rule is given before the local trees are balanced.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# REGISTER PORT CLOCK
# reg_clk has a small tree of its own from its pin at the north edge. Its
# plain flops hang on one tap there and each clock gate on a tap of its own,
# so that every branch can be delayed to the latest behind the gates.
set register_port [$block findBTerm reg_clk]
set register_net [$register_port getNet]
set register_box [$register_port getBBox]
set register_x [expr {([$register_box xMin] + [$register_box xMax]) / (2.0 * $dbu)}]
set register_y [expr {[$core yMax] / double($dbu) - 1.0}]
foreach iterm [$register_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set tap [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate_[incr gate_count]" : "register_flops"}]
    if {![info exists tap_net($tap)]} {
        set tap_net($tap) [clock_buffer clock_tap_$tap $branch_cell $register_x $register_y $register_net]
        lappend tap_nets $tap_net($tap)
    }
    move_sink $iterm $tap_net($tap)
}

# LOCAL TREES
# The tree builder works on the tap nets and on the nets behind the clock
# gates only, so the trunk, the leaves and the taps stay as placed here.
set gated_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend gated_nets [get_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
detailed_placement
foreach name $clock_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
# Clock nets that reach no register route on the upper layers, so that the
# trunk does not fall to M4, and the estimates price them so. The registers'
# own clock nets are estimated as M5.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5
set clock_nets [concat [lmap net $tap_nets {$net getName}] $gated_nets]
clock_tree_synthesis -clk_nets $clock_nets -apply_ndr none -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Clock tree delay inside the tile at a given slew on its clock pin, from the
# min_ or max_clock_tree_path table of its view
proc tile_tree_delay {view kind slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
    if {$start < 0 || ![regexp -start $start $pattern $text -> template values]} {
        error "clock: $view gives no ${kind}_clock_tree_path at clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}] $text -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set share [expr {min(1.0, max(0.0, ($slew - $x0) / ($x1 - $x0)))}]
    return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
}

# The tap or tile buffer above a clock pin, through the tree's buffers and gates
proc branch_of {iterm} {
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clock_tap_* [$inst getName]] || [string match clock_tile_* [$inst getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
    }
}

# BALANCE
# Each tap's tree is balanced on its own, and the tiles carry their own
# trees behind their pins. Every group of flops is timed at the middle of its
# spread at SS, and an early group gets buffers ahead of its tap or tile
# buffer until its middle lies within a few ps of the latest of its clock.
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 19.0                 ;# one delay buffer with its wire at SS, ps
set tile_view [macro_corner_lib mlse_tile SS]
set members [dict create]
set clock_of [dict create]
foreach clock {clk reg_clk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" && [$master getName] ne "mlse_tile"} {
            continue
        }
        set branch [branch_of $iterm]
        if {$branch eq ""} {
            error "clock: [get_full_name $pin] hangs on no tap of the designed tree"
        }
        dict lappend members $branch $pin
        dict set clock_of $branch $clock
    }
}
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set middles [dict create]
    dict for {branch pins} $members {
        set times [lmap pin $pins {get_property $pin arrival_max_rise}]
        if {[string match clock_tile_* $branch]} {
            set slew [get_property [lindex $pins 0] slew_max_rise]
            set early [expr {[lindex $times 0] + [tile_tree_delay $tile_view min $slew]}]
            set late [expr {[lindex $times 0] + [tile_tree_delay $tile_view max $slew]}]
        } else {
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
        }
        dict set middles $branch [expr {($early + $late) / 2.0}]
        if {$round == 0} {
            puts [format "clock: group %-26s %4d pins, %.1f to %.1f ps" $branch [llength $pins] $early $late]
        }
    }
    if {$round == 0} {
        set target [dict create]
        dict for {branch middle} $middles {
            set clock [dict get $clock_of $branch]
            if {![dict exists $target $clock] || $middle > [dict get $target $clock]} {
                dict set target $clock $middle
            }
        }
    }
    set added 0
    dict for {branch middle} $middles {
        set count [expr {int(([dict get $target [dict get $clock_of $branch]] - $middle) / $delay_step + 0.3)}]
        set location [lmap value [[$block findInst $branch] getLocation] {expr {$value / double($dbu)}}]
        for {set i 0} {$i < $count} {incr i} {
            set inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $branch/A] -location $location \
                -buffer_name clock_delay_$delay_count -net_name clock_delay_${delay_count}_clk]
            lappend clock_cells [get_full_name $inst]
            incr delay_count
            incr added
        }
    }
    puts [format "clock: balance round %d, middles %.1f to %.1f ps, %d delay buffers added" \
        $round [tcl::mathfunc::min {*}[dict values $middles]] [tcl::mathfunc::max {*}[dict values $middles]] $added]
    if {$added == 0} {
        break
    }
}
detailed_placement

# Every buffer of the designed tree is kept as placed by later repairs.
set_dont_touch [get_cells $clock_cells]
