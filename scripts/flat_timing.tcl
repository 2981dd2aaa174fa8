# FILES
# The top's netlist links every tile from the tile's own netlist, so paths run
# through the tiles' registers instead of their timing views.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set top_netlist [setting FLAT_TOP_NETLIST build/mlse_top/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/mlse_tile/final.v]
set top_spef [setting FLAT_TOP_SPEF build/mlse_top/final.spef]
set tile_spef [setting FLAT_TILE_SPEF build/mlse_tile/final.spef]
set mode [setting FLAT_MODE func]

# The top's level names the constraints, so that a speed grade is timed at
# its own period.
source flow/[setting LEVEL mlse_top]/setup.tcl
if {![info exists sdc_file]} {
    set sdc_file constraints/mlse_top.sdc
}

set missing {}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "flat timing $mode: FAIL, missing [join $missing {, }]"
    exit 1
}
if {$mode ni {func shift}} {
    puts "flat timing $mode: FAIL, no such mode"
    exit 1
}

# LIBRARIES
# SS stands for setup and FF for hold. ASAP7 has one set of RC rules, so the
# same extraction serves as maximum RC at SS and minimum RC at FF.
source flow/common/platform.tcl
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libs $corner $vt_flavours] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
    foreach name {fakeram7_64x256 fakeram7_256x32} {
        read_liberty -corner $corner [macro_corner_lib $name $corner]
    }
}

# DESIGN
read_verilog $tile_netlist
read_verilog $top_netlist
link_design mlse_top
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {[llength $tiles] != 16} {
    puts "flat timing $mode: FAIL, [llength $tiles] tile instances linked, 16 expected"
    exit 1
}

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner $top_spef
    foreach tile $tiles {
        read_spef -corner $corner -path [get_full_name $tile] $tile_spef
    }
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "flat timing $mode: constraints $sdc_file, clk period [format %.1f [get_property [get_clocks clk] period]] ps"

# SLACK
set failures {}
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "flat timing %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
    if {$setup < 0} {
        lappend failures "setup at $corner"
        report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1
    }
    if {$hold < 0} {
        lappend failures "hold at $corner"
        report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1
    }
}
report_tns -digits 1

if {[llength $failures]} {
    puts "flat timing $mode: FAIL, negative slack: [join $failures {, }]"
    exit 1
}
puts "flat timing $mode: PASS, 16 tiles linked from their netlist"
exit 0
