# SLVT cells go back to LVT, most slack first, wherever the worst path
# through the cell keeps the margin. The slack at every output of the cell
# is read again after the swap, and a cell that falls under the margin keeps
# SLVT. Registers, fixed and dont_touch cells and the clock network (the
# tree is built of SLVT buffers on purpose) are left alone.
proc output_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc recover_lvt {margin} {
    set db [ord::get_db]
    set before [worst_slack -max]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isFixed] || [$inst isDoNotTouch]
            || [$master isSequential] || [on_clock_net $inst]} {
            continue
        }
        set lvt [$db findMaster [string range [$master getName] 0 end-2]L]
        if {$lvt eq "NULL"} {
            continue
        }
        set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {[llength $pins] == 0} {
            continue
        }
        set slack [output_slack $pins]
        if {$slack > $margin} {
            lappend candidates [list $inst $master $lvt $pins $slack]
        }
    }

    # SWAPS
    set swapped {}
    foreach entry [lsort -real -decreasing -index 4 $candidates] {
        lassign $entry inst slvt lvt pins
        $inst swapMaster $lvt
        if {[output_slack $pins] < $margin} {
            $inst swapMaster $slvt
        } else {
            dict set swapped [$inst getName] [list $inst $slvt]
        }
    }

    # PATHS THAT FELL
    # A swap also changes the load on the cell's drivers, which the check
    # above does not see. Cells on the worst path get SLVT back until it
    # holds the margin, or what it had before.
    set target [expr {min($margin, $before)}]
    set restored 0
    while {[worst_slack -max] < $target} {
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
        set found 0
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            if {[dict exists $swapped $name]} {
                lassign [dict get $swapped $name] inst slvt
                $inst swapMaster $slvt
                dict unset swapped $name
                incr restored
                set found 1
            }
        }
        if {!$found} {
            break
        }
    }
    puts [format "vt recovery: %d of %d SLVT cells back to LVT at a margin of %s ps (%d given back), worst slack %.1f ps before and %.1f ps after" \
        [dict size $swapped] [llength $candidates] $margin $restored $before [worst_slack -max]]
}
