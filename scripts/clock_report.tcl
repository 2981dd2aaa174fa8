set ::env(VIEW_CORNER) SS
source flow/common/session.tcl

# LIMITS
# The specification's clock tree targets at SS, for every flop of the top and
# of the tiles.
set insertion_limit 595.0
set skew_limit 100.0

# DATABASE
# CLOCK_DB names another database, such as a scratch copy with a fault in it.
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
} else {
    set database $build_dir/cts.odb
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# A routed database is extracted, and one after global routing keeps its
# guides and is timed on them.
set wired 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
}
if {$wired} {
    # Extracted parasitics reach the timer only through a SPEF file.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/clock_report.spef
    read_spef $build_dir/clock_report.spef
    set wires "routed wires, extracted"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires placement
}
puts "clock report: $database, wires from $wires"

# TILE INSERTION
# The tile's own tree is inside its abstract, whose slow view tables the
# delay to the tile's flops against the slew at its clock pin. A view written
# with an ideal clock has zero there, and the plan's 130 ps stands in for it.
set tile_view $macro_lib(mlse_tile,SS)
set file [open $tile_view]
set tile_text [read $file]
close $file
set tile_pin_start [string first {pin("clk")} $tile_text]
if {$tile_pin_start < 0} {
    error "clock report: $tile_view has no pin clk"
}
puts "tile view: $tile_view"

# Delay of the tile's tree (min or max) at a slew on its clock pin, in ps
proc tile_tree {kind slew} {
    global tile_text tile_pin_start
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp -start $tile_pin_start $pattern $tile_text -> template values]} {
        error "clock report: the tile's view gives no ${kind}_clock_tree_path at clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    if {![regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"}] $tile_text -> index]} {
        error "clock report: the tile's view has no template $template"
    }
    set index [split $index ,]
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {
        incr i
    }
    set low [lindex $index $i-1]
    set share [expr {min(1.0, max(0.0, ($slew - $low) / ([lindex $index $i] - $low)))}]
    return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
}
if {[tile_tree max 0.0] <= 0.0} {
    proc tile_tree {kind slew} {
        return 130.0
    }
    puts "tile insertion: the plan's 130 ps, since the tile's view has an ideal clock"
} else {
    puts "tile insertion: from the tile's slow view at the slew of each clock pin"
}

# Late arrival of the rising clock at a pin, in ps
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "-INF" || $time eq "INF"} {
        error "clock report: the clock does not reach [get_full_name $pin]"
    }
    return $time
}

# ARRIVALS
set top {}
set tiles {}
set rams {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
    set time [arrival $pin]
    if {$master eq "mlse_tile"} {
        set slew [get_property $pin slew_max_rise]
        lappend tiles [list [get_full_name $pin] $time [expr {$time + [tile_tree min $slew]}] [expr {$time + [tile_tree max $slew]}]]
    } elseif {![string match fakeram* $master]} {
        lappend top [list [get_full_name $pin] $time]
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    lappend rams [list [get_full_name $pin] [arrival $pin]]
}
if {[llength $top] == 0 || [llength $tiles] != 16 || [llength $rams] != 32} {
    error "clock report: [llength $top] top registers, [llength $tiles] tile clock pins and [llength $rams] RAM clock pins on clk"
}

# FLOPS OFF THE CORE CLOCK
# Every other flop of the top must be clocked by reg_clk. Spare flops have
# their clock pins tied, so they are listed with their clock pin's source and
# stay out of the window. Any other flop that neither clock reaches fails.
proc clock_source {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return "unconnected"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match TIELO* $master]} {
            return "tied low by [get_full_name $cell]"
        }
        if {[string match TIEHI* $master]} {
            return "tied high by [get_full_name $cell]"
        }
        return "net [get_full_name $net] from [get_full_name $driver]"
    }
    return "net [get_full_name $net] without a driver"
}

set clocked [dict create]
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] $clock
    }
}
set register_flops 0
set spare {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clocked $name]} {
        if {[dict get $clocked $name] eq "reg_clk"} {
            incr register_flops
        }
        continue
    }
    if {[regexp {(^|[./])spare_} [get_full_name [get_cells -of_objects $pin]]]} {
        lappend spare [list $name [clock_source $pin]]
    } else {
        lappend unclocked [list $name [clock_source $pin]]
    }
}

# BRANCHES
# The buffers of the designed tree, in the order of their names
puts "\nbuffer                                arrival at input (ps)"
foreach cell [lsort -dictionary [lmap cell [get_cells -quiet clock_*] {get_full_name $cell}]] {
    puts [format "%-36s  %7.1f" $cell [arrival [get_pins $cell/A]]]
}

puts "\ntile clock pin                        pin (ps)  flops (ps)"
foreach entry [lsort -index 1 -real $tiles] {
    lassign $entry name time early late
    puts [format "%-36s  %7.1f  %7.1f to %.1f" $name $time $early $late]
}
set ram_times [lmap entry $rams {lindex $entry 1}]
puts [format "\nRAM clock pins: %d, %.1f to %.1f ps" [llength $rams] [tcl::mathfunc::min {*}$ram_times] [tcl::mathfunc::max {*}$ram_times]]

# WINDOW
set top_sorted [lsort -index 1 -real $top]
lassign [lindex $top_sorted 0] top_first_name top_first
lassign [lindex $top_sorted end] top_last_name top_last
set tiles_first [tcl::mathfunc::min {*}[lmap entry $tiles {lindex $entry 2}]]
set tiles_last [tcl::mathfunc::max {*}[lmap entry $tiles {lindex $entry 3}]]
set earliest [expr {min($top_first, $tiles_first)}]
set latest [expr {max($top_last, $tiles_last)}]
set skew [expr {$latest - $earliest}]
set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $top {lindex $entry 1}]] / [llength $top]}]

puts ""
puts [format "top flops   %5d  %7.1f to %7.1f ps, mean %.1f (%s to %s)" [llength $top] $top_first $top_last $top_mean $top_first_name $top_last_name]
puts [format "flops of %2d tiles  %7.1f to %7.1f ps" [llength $tiles] $tiles_first $tiles_last]
puts [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $latest $insertion_limit $skew $skew_limit]
puts "register port flops on reg_clk: $register_flops, outside these limits"

set failed 0
if {[llength $spare]} {
    puts "top flops off the clocks: [llength $spare] spare flops, left out of the window"
    foreach entry $spare {
        puts "  spare [lindex $entry 0]: clock [lindex $entry 1]"
    }
}
if {[llength $unclocked]} {
    puts "top flops off the clocks: [llength $unclocked] that are not spare"
    foreach entry [lrange $unclocked 0 19] {
        puts "  FAIL [lindex $entry 0]: clock [lindex $entry 1]"
    }
    puts "FAIL top flops without a clock: [llength $unclocked]"
    set failed 1
}
if {$latest > $insertion_limit} {
    puts "FAIL insertion [format %.1f $latest] ps is over $insertion_limit ps"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "FAIL skew [format %.1f $skew] ps is over $skew_limit ps"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS clock tree"
