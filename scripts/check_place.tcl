source flow/common/session.tcl

# DATABASE
# CHECK_DB names another database, such as a damaged copy.
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $checked_db
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the constraints that finds nothing is recorded, unless it was asked with -quiet.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}
foreach miss $unmatched {
    puts "unmatched: $miss"
}
if {[llength $unmatched]} {
    lappend failures "[llength $unmatched] constraint queries match nothing"
}

# UNCONSTRAINED ENDPOINTS
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set report [file join $build_dir check_setup.txt]
check_setup -verbose > $report
set channel [open $report]
set gaps [string trim [read $channel]]
close $channel

# SPARE FLOPS
# A spare flop's clock pin is tied off, so the timer lists it as unclocked.
# Those pins are counted here and are no gap.
set lines {}
set spare_clocks 0
foreach line [split $gaps \n] {
    if {[regexp {^\s+spare_g\d+_\w+/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend lines $line
    }
}
set kept {}
foreach line $lines next [lrange $lines 1 end] {
    if {[string match "Warning: There are * unclocked register/latch pins." $line] && ![string match "  *" $next]} {
        continue
    }
    lappend kept $line
}
set gaps [string trim [join $kept \n]]
if {$spare_clocks} {
    puts "spare flops: $spare_clocks clock pins tied off"
}
if {$gaps ne ""} {
    puts $gaps
    lappend failures "the timer finds gaps in the constraints (see $report)"
}

# MACROS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supplies < 10} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "supply net [$net getName]: $message"
    }
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement is not legal: $message"
}

# VERDICT
foreach failure $failures {
    puts "FAIL $design: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS $design: constraints, endpoints, macros, supplies and placement"
