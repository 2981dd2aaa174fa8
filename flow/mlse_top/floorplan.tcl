set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds up to a multiple of step
proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Instances of one master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# The tile whose pins a RAM's enable comes from
proc tile_of_ram {ram} {
    foreach iterm [[[$ram findITerm ce_in] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mlse_tile"} {
            return [$iterm getInst]
        }
    }
    error "[$ram getName] has no tile on ce_in"
}

# MACROS
set tiles [instances_of mlse_tile]
if {[llength $tiles] != 16} {
    error "expected 16 tiles, found [llength $tiles]"
}
foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> number
    set tile($number) $inst
}
foreach ram [concat [instances_of fakeram7_64x256] [instances_of fakeram7_256x32]] {
    set owner [tile_of_ram $ram]
    set ram_of([$owner getName],[[$ram getMaster] getName]) $ram
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sample_master [[ord::get_db] findMaster fakeram7_64x256]
set survivor_master [[ord::get_db] findMaster fakeram7_256x32]
set sample_width [microns [$sample_master getWidth]]
set sample_height [microns [$sample_master getHeight]]
set survivor_width [microns [$survivor_master getWidth]]
set survivor_height [microns [$survivor_master getHeight]]

# SIZES
# Tile origins step in 0.432 um, a whole number of sites and of M3 and M5
# tracks, so that the tile pins of every copy land on the top's tracks.
set x_step 0.432
set row_height 0.27
set margin [snap_up $core_margin 0.54]
set west_width 24.192               ;# framer, table builder and register port
set east_width 15.984               ;# output sequencer
set channel_target 10.0             ;# between tiles of one row
set middle_target 10.5              ;# between the rows, where the decisions run east
# The strip between a band and its tile row holds the slice registers beside
# their tile pins. It takes the room between the RAMs and the core edge, where
# rows would only be lost to the RAMs' halo, and 1.08 um of the middle
# channel, which carries little more than the decisions and the clock.
set strip 5.94                      ;# between a RAM band and its tile row

set pitch [snap_up [expr {$tile_width + $channel_target}] $x_step]
set channel [expr {$pitch - $tile_width}]
set column_x0 [expr {$margin + $west_width}]
set row1_y [snap_up [expr {$margin + $sample_height + $strip}] $row_height]
set row0_y [snap_up [expr {$row1_y + $tile_height + $middle_target}] $row_height]
set middle_channel [list [expr {$row1_y + $tile_height}] $row0_y]
set north_band_y [expr {$row0_y + $tile_height + $strip}]
set die_width [snap_up [expr {$column_x0 + 7 * $pitch + $tile_width + $east_width + $margin}] $x_step]
set die_height [snap_up [expr {$north_band_y + $sample_height + $margin}] $row_height]

# A grade keeps release 1.0's outline, which its tiles and RAMs must fit as
# they did there.
if {[info exists outline_def]} {
    source $flow_dir/common/outline.tcl
    lassign [def_outline $outline_def] release_width release_height release_margin
    if {abs($release_width - $die_width) > 0.0005 || abs($release_height - $die_height) > 0.0005 || abs($release_margin - $margin) > 0.0005} {
        error [format "top outline %.3f x %.3f um, margin %.3f um, differs from %s" $die_width $die_height $margin $outline_def]
    }
    set die_width $release_width
    set die_height $release_height
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "top outline %.3f x %.3f um, ratio %.3f, tile %.3f x %.3f um, pitch %.3f um, channels %.3f and %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $pitch $channel \
    [expr {[lindex $middle_channel 1] - [lindex $middle_channel 0]}]]

# TILES AND RAMS
# Row 0 (north) holds the stream 0 tiles, row 1 (south) the stream 1 tiles,
# both in rotation order from west to east. Row 1 is row 0 mirrored about x,
# so every tile turns its outer edge to a RAM band. The sample RAM stands
# above the west part of its tile with its pins facing east, and the survivor
# RAM stands over the channel with its pins facing west. The gap between them
# holds the top's registers for the tile. The RAMs are never turned by 90
# degrees, since fins run one way in this process.
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

# The tile's read data pins start 10.4 um west of the sample RAM's pin edge,
# and the wires of those under the RAM turn back west over it on M6, next to
# the tile where the stream bus runs east. Both RAMs of a column therefore
# stand west of the tile's column, which leaves every gap as wide as before,
# by the step that leaves the fewest wires turning back at either RAM. Past
# the survivor pins the survivor RAM's wires turn back east over it instead,
# where little else runs.
proc pin_centres {master pattern} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            set box [$mterm getBBox]
            lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return $centres
}
set sample_pins [pin_centres $tile_master sbuf_*]
set survivor_pins [pin_centres $tile_master surv_*]
set ram_shift 0.0
set fewest [llength $sample_pins]
for {set step 0} {$step * $x_step < $channel_target} {incr step} {
    set shift [expr {$step * $x_step}]
    set sample_edge [expr {$sample_width - $shift}]
    set survivor_edge [expr {$pitch - $survivor_width - $shift}]
    set turning [expr {max([llength [lmap x $sample_pins {if {$x >= $sample_edge} continue; set x}]], \
        [llength [lmap x $survivor_pins {if {$x <= $survivor_edge} continue; set x}]])}]
    if {$turning < $fewest} {
        set fewest $turning
        set ram_shift $shift
    }
}
puts [format "RAMs stand %.3f um west of their tile columns, %d wires turn back at the worse RAM" $ram_shift $fewest]

for {set column 0} {$column < 8} {incr column} {
    set x [expr {$column_x0 + $column * $pitch}]
    set sample_x [expr {$x - $ram_shift}]
    set survivor_x [expr {$x + $pitch - $survivor_width - $ram_shift}]
    foreach row {0 1} {
        set inst $tile([expr {2 * $column + $row}])
        set sample $ram_of([$inst getName],fakeram7_64x256)
        set survivor $ram_of([$inst getName],fakeram7_256x32)
        if {$row == 0} {
            place_fixed $inst $x $row0_y R0
            place_fixed $sample $sample_x $north_band_y MY
            place_fixed $survivor $survivor_x $north_band_y R0
        } else {
            set band_top [expr {$row1_y - $strip}]
            place_fixed $inst $x $row1_y MX
            place_fixed $sample $sample_x [expr {$band_top - $sample_height}] R180
            place_fixed $survivor $survivor_x [expr {$band_top - $survivor_height}] MX
        }
    }
}

# KEEP-OUTS
# Rows between tiles of one row are shorter than the tap distance allows, so
# the channels between them carry wires only.
for {set column 0} {$column < 7} {incr column} {
    set left [expr {$column_x0 + $column * $pitch + $tile_width}]
    set right [expr {$left + $channel}]
    create_blockage -region [list $left $row1_y $right [expr {$row1_y + $tile_height}]]
    create_blockage -region [list $left $row0_y $right [expr {$row0_y + $tile_height}]]
}

# TAPS
# Rows stop 2.16 um short of a macro's side and 1.08 um short of its top and
# bottom. The RAM pins leave on M4 through that margin. Row pieces under 14 um
# would get no tap, so they are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 14

# REGIONS OF THE TOP'S LOGIC
# The regions hold their units' registers, which carry the units' names, for
# the global placer. They are inclusive, so the unnamed gates between the
# registers, and buffers, may stand in them too. The legalizer would keep
# every other cell out of a region, so the regions are released after the
# first global placement.
proc region_of {name boxes patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "region $name matches no cell"
    }
    puts "region $name: $count cells"
}

set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]
set west_right [expr {$column_x0 - 1.08}]
set east_left [expr {$column_x0 + 7 * $pitch + $tile_width + 1.08}]
set row0_middle [expr {$row0_y + $tile_height / 2}]
set row1_middle [expr {$row1_y + $tile_height / 2}]

# The west strip holds, from north to south: the register port in the corner,
# the input registers of stream 0 level with the north band's mouth, the
# framer and table builder, and the input registers of stream 1. Each stream's
# bus then runs east along its own band and not through the middle channel.
proc bit_patterns {bus first last} {
    set patterns {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend patterns [string map {[ \\[ ] \\]} "$bus\[$bit\]*"]
    }
    return $patterns
}
region_of register_port [list [list $margin $north_band_y $west_right $core_top]] \
    {u_reg_port.* u_sync_reg_rst_n.* u_sync_to_reg.*}
region_of stream_0_input [list [list $margin $row0_middle $west_right $north_band_y]] \
    [bit_patterns u_framer.beat_data 0 127]
region_of stream_1_input [list [list $margin $margin $west_right $row1_middle]] \
    [bit_patterns u_framer.beat_data 128 255]
region_of framer [list [list $margin $row1_middle $west_right $row0_middle]] \
    {u_framer.* u_table_builder.* u_core_reset.* u_sync_rst_n.* u_sync_to_core.* u_status_snapshot.*}
region_of sequencer [list [list $east_left $row1_y $core_right [expr {$row0_y + $tile_height}]]] \
    {u_sequencer.*}

# A tile's sample registers stand in the strip along its outer edge, from the
# channel west of the tile to short of the sample RAM's pin edge, where the
# tile's sample pins are. Placed in the gap or east of the pin edge, their
# wires to those pins crossed the read data that turn back over the RAM.
# Its decision stage, grant and ready registers, and those of its table,
# control and reset pins, stand in the half of the middle channel in front of
# the tile's inner edge. The wires from the latter climb over the tile on M7,
# so that the strip carries the sample bus alone through the power straps'
# via stacks, which narrow it every 5.4 um.
set channel_middle [expr {($row1_y + $tile_height + $row0_y) / 2}]
for {set column 0} {$column < 8} {incr column} {
    set x [expr {$column_x0 + $column * $pitch}]
    set slice_left [expr {max($x - $channel, $west_right)}]
    set slice_right [expr {$x - $ram_shift + $sample_width - 2.16}]
    foreach row {0 1} {
        set number [expr {2 * $column + $row}]
        if {$row == 0} {
            set strip_box [list $slice_left [expr {$row0_y + $tile_height}] $slice_right $north_band_y]
            set channel_box [list $x $channel_middle [expr {$x + $tile_width}] $row0_y]
        } else {
            set band_top [expr {$row1_y - $strip}]
            set strip_box [list $slice_left $band_top $slice_right $row1_y]
            set channel_box [list $x [expr {$row1_y + $tile_height}] [expr {$x + $tile_width}] $channel_middle]
        }
        region_of slice_${number}_channel [list $channel_box] \
            [list u_slice_$number.chain_out* u_slice_$number.dec_grant* u_slice_$number.ready_out* \
            u_slice_$number.tbl_* u_slice_$number.smp_valid* u_slice_$number.smp_start* \
            u_slice_$number.smp_abort* u_slice_$number.tile_rst_n* u_slice_$number.pending_out*]
        region_of slice_${number}_band [list $strip_box] [list u_slice_$number.*]
    }
}

# The gates between registers carry no unit name. A gate joins the region
# that holds most of the cells it shares a net with, over a few passes, so
# that each unit's logic is placed with its registers. Clock, reset and scan
# nets reach every unit and are left out.
set widest_net 24
for {set pass 0} {$pass < 4} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set votes [dict create]
        set total 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $widest_net} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {[$other getInst] ne $inst && $group ne "NULL"} {
                    dict incr votes [$group getName]
                    incr total
                }
            }
        }
        dict for {name count} $votes {
            if {2 * $count > $total} {
                lappend joined $inst $name
            }
        }
    }
    foreach {inst name} $joined {
        [$block findGroup $name] addInst $inst
    }
    puts "regions: [expr {[llength $joined] / 2}] gates joined in pass [expr {$pass + 1}]"
}

# A gate that the vote leaves out joins the region of the cells it drives, or
# else of those that drive it. The inverter between a register port holding
# bit and its table builder tap bit gets one vote from each side and never
# wins a vote. Left without a region it was pushed out of the west strip,
# which the regions cover, to the mouth of the first channel between tiles,
# and each tap bit ran 60 um east along the middle channel and back.
proc side_regions {inst side} {
    global widest_net
    set counts [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $widest_net} {
            continue
        }
        if {($side eq "loads") != [$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {[$other getInst] eq $inst || $group eq "NULL"} {
                continue
            }
            if {($side eq "loads") == [$other isInputSignal]} {
                dict incr counts [$group getName]
            }
        }
    }
    return [dict keys $counts]
}
for {set pass 0} {$pass < 4} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach side {loads drivers} {
            set names [side_regions $inst $side]
            if {[llength $names] == 1} {
                lappend joined $inst [lindex $names 0]
                break
            }
        }
    }
    foreach {inst name} $joined {
        [$block findGroup $name] addInst $inst
    }
    puts "regions: [expr {[llength $joined] / 2}] gates joined by their loads or drivers in pass [expr {$pass + 1}]"
}
