set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, so the drop analysis would stop.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BUMP ARRAY
# A rail's bumps stand 50 um apart in both directions and the other rail's are
# offset by 25 um. The array is centred on the die, with a VDD and a VSS bump
# 12.5 um either side of the centre, so that both rails reach every edge alike.
# With the array anchored at the die's corner instead, the east edge had no
# VSS bump within 56 um.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set bump_pitch 50.0
set bump_offset 25.0
set pad_half 8.0
set bump_first {}
foreach size [list $die_width $die_height] {
    set start [expr {$size / 2.0 - $bump_offset / 2.0 - $pad_half}]
    lappend bump_first [expr {fmod($start, $bump_pitch) + $pad_half}]
}
lassign $bump_first bump_first_x bump_first_y

# CORE GRID
# M9 runs only under the pads, four straps under each. M8 is a mesh of its own
# with a strap of each rail every 12.5 um, so that the M7 straps reach it
# within 6.25 um. The RAM bands along the north and south edges lie up to 45 um
# from the nearer rows of one rail's bumps, and on M7 alone that distance held
# most of the drop.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set strap_width 1.6
set mesh_pitch 12.5
add_pdn_stripe -grid top_grid -layer M8 -width $strap_width -spacing [expr {$mesh_pitch / 2.0 - $strap_width}] \
    -pitch $mesh_pitch -offset [expr {fmod($bump_first_y - $core_y, $mesh_pitch)}] -starts_with POWER
# At 1.2 um apart the grid generator dropped every second strap, so they
# stand 2.4 um apart.
foreach shift {-6.0 -2.0 2.0 6.0} {
    add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -spacing [expr {$bump_offset - $strap_width}] \
        -pitch $bump_pitch -offset [expr {$bump_first_x + $shift - $core_x}] -starts_with POWER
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
set file [open $build_dir/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} first_x [list $bump_first_x [expr {$bump_first_x + $bump_offset}]] \
        first_y [list $bump_first_y [expr {$bump_first_y + $bump_offset}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
            }
        }
    }
    set points {}
    for {set x $first_x} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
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
