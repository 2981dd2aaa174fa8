# SLVT cells go back to LVT, most slack first, wherever the worst path
# through the cell keeps the margin. The slack at each output pin is read
# again after the swap, and a cell that falls under the margin keeps SLVT.
proc recover_lvt {margin} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isFixed] || [[$inst getMaster] isSequential]} {
            continue
        }
        set lvt [$db findMaster [string range $master 0 end-2]L]
        if {$lvt eq "NULL"} {
            continue
        }
        set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {[llength $pins] == 0} {
            continue
        }
        set slack [get_property [lindex $pins 0] slack_max]
        if {$slack eq "INF" || $slack > $margin} {
            lappend candidates [list $inst $lvt [lindex $pins 0] $slack]
        }
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 3 [lmap entry $candidates {lreplace $entry 3 3 [expr {[lindex $entry 3] eq "INF" ? 1e9 : [lindex $entry 3]}]}]] {
        lassign $entry inst lvt pin
        set slvt [$inst getMaster]
        $inst swapMaster $lvt
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $margin} {
            $inst swapMaster $slvt
        } else {
            incr swapped
        }
    }
    puts "vt recovery: $swapped of [llength $candidates] SLVT cells back to LVT at a margin of $margin ps"
}
