source flow/common/session.tcl

# RELEASED DATABASE AND PATCH
# The start is the released final database. The patch lists the new
# registers, the registers whose next-state logic changed, and the cells of
# their fan-in cones in the resynthesized netlist, whose cell and net names
# carry the ECO's prefix.
read_db $eco_start
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
source $build_dir/cones.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco function: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco function: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that are neither taps nor fill, with their masters and signal nets
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER)} $master]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list $master $nets [$inst getLocation]]
    }
    return $state
}

# A net of the patch: a new net, the output of a register, a macro's pin, or
# an input port, where the port's own input buffer stands in for the port.
proc patch_net {reference} {
    global eco_new_nets
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                lappend eco_new_nets $name
            }
            return $net
        }
        reg - pin {
            set iterm [find_iterm [find_inst $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco function: $name/$pin has no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco function: no port $name"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
                    return [[find_iterm $buffer Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco function: unknown reference $reference"
}

set before [cell_state]
set eco_new_nets {}
set touched_nets {}

# FILL
# The fill goes, so that the new cells find room, and comes back at the end
# of the repair stage.
remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each is the scan twin of its synthesized flop.
set added_registers {}
foreach entry $eco_registers_added {
    lassign $entry name master clock pins siblings
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
        error "eco function: new register $name is a $master, which has no scan twin here"
    }
    # Bus brackets are escaped in the name, as in every released register.
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]]
    lappend added_registers [$inst getName]
}

# CONE CELLS
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco function: no master $master for $name"
    }
    odb::dbInst_create $block $cell_master $name
}

# CONNECTIONS
# The outputs first, so that the new nets exist before any input names them.
foreach entry $eco_registers_added {
    lassign $entry name master clock pins siblings
    set net [odb::dbNet_create $block ${eco_prefix}[string map {. _ [ _ ] _ $ _} $name]_QN]
    [find_iterm [find_inst $name] QN] connect $net
    lappend eco_new_nets [$net getName]
}
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "net" && [$db findMaster $master] ne "NULL"} {
            set mterm [[$db findMaster $master] findMTerm $pin]
            if {[$mterm getIoType] eq "OUTPUT"} {
                [find_iterm [find_inst $name] $pin] connect [patch_net $reference]
            }
        }
    }
}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [find_inst $name]
    foreach {pin reference} $pins {
        set iterm [find_iterm $inst $pin]
        if {[$iterm getNet] ne "NULL"} continue
        set net [patch_net $reference]
        $iterm connect $net
        dict set touched_nets [$net getName] 1
    }
}
foreach entry $eco_registers_added {
    lassign $entry name master clock pins siblings
    set inst [find_inst $name]
    foreach {pin reference} $pins {
        set net [patch_net $reference]
        [find_iterm $inst $pin] connect $net
        dict set touched_nets [$net getName] 1
    }
}

# CHANGED REGISTERS
# Each keeps its cell and place, and its data input moves to the new cone.
set old_inputs {}
foreach entry $eco_registers_changed {
    lassign $entry name pins
    set inst [find_inst $name]
    foreach {pin reference} $pins {
        set iterm [find_iterm $inst $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend old_inputs $old
            dict set touched_nets [$old getName] 1
            $iterm disconnect
        }
        set net [patch_net $reference]
        $iterm connect $net
        dict set touched_nets [$net getName] 1
    }
}

# DEAD LOGIC
# Cells of the old cones that now drive nothing are removed, repeatedly,
# starting from the inputs that the changed registers left.
set candidates {}
set pending $old_inputs
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
        if {[dict exists $candidates [$inst getName]]} continue
        dict set candidates [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
set removed_cells {}
set progress 1
while {$progress} {
    set progress 0
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] 1
            }
        }
        lappend removed_cells $name
        odb::dbInst_destroy $inst
        set progress 1
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# PLACES
# A new cell starts at the centre of the released cells that it connects to
# and then moves, a few rounds, to the mean of its nets' centres, each net's
# centre taken over the other pins that have a place. The legalizer then
# takes it to free sites nearby.
set new_cells [concat $added_registers [lmap entry $eco_cells {lindex $entry 0}]]
set position {}
foreach name $new_cells {
    dict set position $name {}
}
set anchors {}
foreach entry $eco_registers_added {
    lassign $entry name master clock pins siblings
    set anchor {}
    foreach {pattern anchor_name} $eco_register_anchors {
        if {[string match $pattern $name]} {
            set anchor $anchor_name
            break
        }
    }
    if {$anchor eq {} || [lsearch -exact $siblings $anchor] < 0} {
        error "eco function: $name has no anchor on its clock $clock"
    }
    set key [[find_inst $name] getName]
    dict set anchors $key [find_inst $anchor]
    dict set position $key [instance_center [find_inst $anchor]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach name $new_cells {
        if {[dict exists $anchors $name]} continue
        set inst [find_inst $name]
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach other [$net getITerms] {
                set neighbour_name [[$other getInst] getName]
                if {$neighbour_name eq $name} continue
                if {[dict exists $position $neighbour_name]} {
                    set place [dict get $position $neighbour_name]
                    if {$place eq {}} continue
                } else {
                    set place [instance_center [$other getInst]]
                }
                set net_x [expr {$net_x + [lindex $place 0]}]
                set net_y [expr {$net_y + [lindex $place 1]}]
                incr pins
            }
            if {$pins} {
                set xs [expr {$xs + $net_x / $pins}]
                set ys [expr {$ys + $net_y / $pins}]
                incr count
            }
        }
        if {$count} {
            dict set position $name [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
        }
    }
}
foreach name $new_cells {
    set place [dict get $position $name]
    if {$place eq {}} {
        error "eco function: $name connects to no placed cell"
    }
    set inst [find_inst $name]
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
}

# CLOCKS AND SCAN
# A new register takes the clock and scan enable nets of its anchor and is
# stitched into the anchor's chain right before it, so that each chain keeps
# its clock and grows by one.
foreach entry $eco_registers_added {
    lassign $entry name master clock pins siblings
    set inst [find_inst $name]
    set anchor [dict get $anchors [$inst getName]]
    foreach pin {CLK SE} {
        set net [[find_iterm $anchor $pin] getNet]
        [find_iterm $inst $pin] connect $net
        dict set touched_nets [$net getName] 1
    }
    set scan_input [find_iterm $anchor SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [find_iterm $inst SI] connect $chain_net
    $scan_input connect [[find_iterm $inst QN] getNet]
    dict set touched_nets [$chain_net getName] 1
    puts "eco function: $name beside and before [$anchor getName], clocked by [[[find_iterm $anchor CLK] getNet] getName]"
}

# LEGALIZATION
# Only the new cells may move: the others are locked around the legalizer and
# placed again after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REPAIR OF THE NEW NETS
# A new net may span the die (the synchronized polarity runs from the west
# edge to the east-edge output register), and a new cone can be shorter than
# the old one. Design rules, setup and hold are repaired on the new cells and
# nets only, on placement estimates, while every released cell and net is
# held. The repair stage then times the whole layout extracted.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set held_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0 && ![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $eco_new_nets [$net getName]] < 0} {
        lappend held_nets [$net getName]
    }
}
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
set before_repair [llength [$block getInsts]]
repair_design
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $eco_function_setup_margin
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $eco_function_hold_margin
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] == 0 && [lsearch -exact $new_cells [$inst getName]] < 0} {
        lappend new_cells [$inst getName]
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
}

# ROUTING OF THE CHANGED NETS
foreach name $eco_new_nets {
    dict set touched_nets $name 1
}
set rerouted {}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/eco_function_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# REPORT
set after [cell_state]
set added {}
set moved {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $before $name] 2] ne [lindex $state 2]} {
        lappend moved $name
    }
}
set masters {}
foreach name $added {
    dict incr masters [[[$block findInst $name] getMaster] getName]
}
set report {}
lappend report [format "eco function: %d registers added, %d registers changed, %d cells added, %d removed, %d released cells moved, %d nets routed again" \
    [llength $added_registers] [llength $eco_registers_changed] [llength $added] [llength $removed_cells] [llength $moved] [llength $rerouted]]
foreach name $added_registers {
    lappend report "eco function: register added $name"
}
foreach entry $eco_registers_changed {
    lappend report "eco function: register changed [lindex $entry 0]"
}
dict for {master count} $masters {
    lappend report "eco function: added $count $master"
}
foreach name $removed_cells {
    lappend report "eco function: removed $name [lindex [dict get $before $name] 0]"
}
foreach name $moved {
    lappend report "eco function: moved $name"
}
set summary [open $build_dir/eco_function.rpt w]
puts $summary [join $report \n]
close $summary
puts [join $report \n]
if {[llength $moved]} {
    error "eco function: [llength $moved] released cells moved"
}

# RESULTS
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
