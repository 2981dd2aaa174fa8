source flow/common/session.tcl

# DATABASE, PARASITICS AND CONSTRAINTS
# The SDC is read after the parasitics, because the port budgets take their
# reference register from the clock arrivals that the SDC sees when it is read.
read_db $build_dir/route.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
source $level_dir/eco.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

proc violation_count {} {
    with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
    return [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
}

proc timing_line {label} {
    set fields {}
    foreach corner $::corners {
        lappend fields [format "%s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    set line "eco $label: [join $fields {, }], [violation_count] slew, capacitance or fanout violations"
    puts $line
    return $line
}

# Cells that are neither taps nor fill, by name, with their masters and signal nets
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER)} $master]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list $master $nets]
    }
    return $state
}

# TIMING BEFORE
set report [list [timing_line "before, extracted"]]
set before [cell_state]

# REPAIR
# The fill goes first, so that new and resized cells find room. Design rules
# are repaired only where the extracted layout breaks one, because
# repair_design also buffers long wires that break no limit, which took 1,330
# buffers at the top. Setup repair may take SLVT, and the hold buffers stay
# LVT.
set rule_violations [violation_count]
remove_fillers
global_route -start_incremental
if {$rule_violations > 0} {
    repair_design
}
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $eco_setup_margin
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $eco_hold_margin

# CHANGES
set added {}
set resized {}
set removed {}
set after [cell_state]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set changed [concat $added $resized]

# LEGALIZATION
# Only new and resized cells may move: the others are locked around the
# legalizer and placed again after it.
if {[llength $changed] || [llength $removed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ROUTING OF THE CHANGED NETS
# Every net on a new or resized cell, and every net that a removed cell was
# on, loses its wires, and the global router then routes those nets again.
set nets {}
foreach name $changed {
    foreach net [lindex [dict get $after $name] 1] {
        dict set nets $net 1
    }
}
foreach name $removed {
    foreach net [lindex [dict get $before $name] 1] {
        dict set nets $net 1
    }
}
set rerouted {}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength $rerouted]} {
    detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/eco_drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
}
set antenna_count [check_antennas -report_file $build_dir/eco_antenna.rpt]

# FILL AND CHECK
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/eco_check.rpt
set drc_count [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]

# REPORT
# The timing stage times the result, extracted again, at every corner in
# both modes.
set masters {}
foreach name $added {
    dict incr masters [[[$block findInst $name] getMaster] getName]
}
lappend report [format "eco changes: %d cells added, %d resized, %d removed, %d nets routed again" \
    [llength $added] [llength $resized] [llength $removed] [llength $rerouted]]
dict for {master count} $masters {
    lappend report "eco added: $count $master"
}
foreach name $resized {
    lappend report "eco resized: $name [lindex [dict get $before $name] 0] to [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
    lappend report "eco removed: $name [lindex [dict get $before $name] 0]"
}
lappend report "eco routing: $drc_count violations after fill, $antenna_count antenna violations"
set summary [open $build_dir/eco.rpt w]
puts $summary [join $report \n]
close $summary
puts [join $report \n]

# RESULTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
if {$drc_count > 0} {
    error "eco: $drc_count violations, see $build_dir/eco_check.rpt"
}
if {$antenna_count > 0} {
    error "eco: $antenna_count antenna violations, see $build_dir/eco_antenna.rpt"
}
