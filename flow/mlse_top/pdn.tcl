set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, so the drop analysis would stop.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# M8 and M9 run under the bumps. A rail's bumps stand 50 um apart in both
# directions and the other rail's are offset by 25 um, so each rail gets a
# group of three straps every 50 um, all under its 16 um pads.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
set core [$block getCoreArea]
set core_origin [dict create M8 [expr {[$core yMin] / double($dbu)}] M9 [expr {[$core xMin] / double($dbu)}]]
set bump_first 25.0                 ;# first VDD bump from the die origin, in x and y
set bump_pitch 50.0                 ;# between bumps of one rail
set bump_offset 25.0                ;# from a VDD bump to the nearest VSS bump, in x and y
set pad_straps {-5.0 0.0 5.0}       ;# strap centres from the bump centre
foreach layer {M8 M9} {
    foreach shift $pad_straps {
        set offset [expr {$bump_first + $shift - [dict get $core_origin $layer]}]
        add_pdn_stripe -grid top_grid -layer $layer -width 1.6 -spacing [expr {$bump_offset - 1.6}] \
            -pitch $bump_pitch -offset $offset -starts_with POWER
    }
}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# RAM GRID
# The RAMs block M1 to M4 only, so the core grid's M5 and M6 straps run on
# over them. Their supply pins are M4 stripes across the whole macro, which
# the M5 straps pick up.
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} \
    -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid ram_grid -layers {M4 M5}

# TILE GRID
# The tile's supply pins are its M6 straps, joined from the M7 straps above.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells {mlse_tile} -orient {R0 MX}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP SOURCES
# Sign-off feeds each rail at source points on its M9 straps under the 16 um
# pads, three points along every strap that a pad covers.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pad_half 8.0
set file [open $build_dir/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} first [list $bump_first [expr {$bump_first + $bump_offset}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
            }
        }
    }
    set points {}
    for {set x $first} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach strap [lsort -real -unique $straps] {
                if {abs($strap - $x) < $pad_half} {
                    foreach step {-6.0 0.0 6.0} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
                    }
                }
            }
        }
    }
    puts $file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "power sources: [llength $points] points on $net"
}
close $file
