set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc scan_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Tells whether a net is driven from a block's output, through buffers only.
proc driven_by_block {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return 1
        }
        if {[regexp {^BUF} [$master getName]]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [driven_by_block [$input getNet]]
                }
            }
        }
    }
    return 0
}

# Removes a net that neither drives a port nor has a load, with the buffers,
# inverters and tie cells behind it that fed nothing else. Synthesis drives a
# constant scan_out through a tie cell and a buffer, and both stay behind when
# the port moves to its chain's tail.
proc remove_dead_cone {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach inst $drivers {
        puts "scan stitch: removed [[$inst getMaster] getName] [$inst getName] on [$net getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_cone $input
    }
}

# CHAINS
# Each clock's scan flops are ordered along the rows, in alternate directions
# row by row, and cut into equal chains, so that every chain holds a band of
# the core and neighbours in a chain sit close together.
foreach {clock chains} $scan_chains {
    set ranked {}
    foreach inst [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock $clock -cells]] {
        set db_inst [sta::sta_to_db_inst $inst]
        lassign [$db_inst getLocation] x y
        set row [expr {$y / $row_height}]
        lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $db_inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}]
    set count [llength $chains]
    set total [llength $ordered]
    if {$total < $count} {
        error "scan stitch: $total scan flops on $clock for $count chains"
    }

    set first 0
    foreach chain $chains {
        set last [expr {$first + ($total - $first) / $count - 1}]
        incr count -1
        set members [lrange $ordered $first $last]
        set first [expr {$last + 1}]

        # Where a block's chain feeds the level's flops, the band is cut at
        # the flop nearest to scan_out, which then ends the chain, and its two
        # ends are joined. The path from the last flop to the port has only the
        # output budget, and it crossed the die where the band ended at the
        # far edge.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL" && [driven_by_block $old]} {
            set pin [$port getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set nearest 0
            set shortest {}
            set index 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$shortest eq "" || $distance < $shortest} {
                    set shortest $distance
                    set nearest $index
                }
                incr index
            }
            set members [concat [lrange $members [expr {$nearest + 1}] end] [lrange $members 0 $nearest]]
        }

        # A synchronizer's first stage must not end a chain, because its
        # output would then reach a port beside the second stage.
        foreach pattern $scan_tail_avoid {
            while {[string match $pattern [[lindex $members end] getName]]} {
                set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
            }
        }

        # Where the netlist drives scan_out from a block's chain, the level's
        # own flops follow that block, so every block input keeps the driver
        # that the RTL gives it. The chains then cross only from a block's
        # late clock branch into the level's earlier flops, which needs no
        # lockup latch. Elsewhere the chain starts at scan_in, and the tail
        # drives scan_out in place of the netlist's constant.
        if {$old ne "NULL" && [driven_by_block $old]} {
            # The port moves off this net, which must then lose the port's
            # name, or a netlist written from the layout shorts the two.
            if {[$old getName] eq "scan_out\[$chain\]"} {
                $old rename "scan_tiles_out\[$chain\]"
            }
            set net $old
        } else {
            set net [scan_net $block "scan_in\[$chain\]"]
        }
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }
        $port disconnect
        $port connect $net
        if {$old ne "NULL" && ![driven_by_block $old]} {
            remove_dead_cone $old
        }
        puts "scan stitch: chain $chain on $clock holds [llength $members] flops"
    }
}
