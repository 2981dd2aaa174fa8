# Reads the hand-off views back from their folder alone, with none of the
# flow's own files, and times the ports of one level at one corner. VIEWS_DIR
# names another folder than build/views, such as a speed grade's.
source flow/common/platform.tcl
set design $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set kind $::env(CHECK_KIND)
set views [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]]
set out $views/check/${design}_${kind}_$corner

# LEF
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
set blocks {}
if {$design eq "mlse_top"} {
    set blocks {mlse_tile}
}
if {$kind eq "model"} {
    read_lef $views/$design.lef
} else {
    foreach name {fakeram7_64x256 fakeram7_256x32} {
        if {$design eq "mlse_top"} {
            read_lef $macro_lef($name)
        }
    }
    foreach block $blocks {
        read_lef $views/$block.lef
    }
}

# LIBERTY
define_corners $corner
foreach file [corner_libs $corner $vt_flavours] {
    read_liberty -corner $corner $file
}
read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
if {$kind eq "model"} {
    read_liberty -corner $corner $views/${design}_$corner.lib
} else {
    if {$design eq "mlse_top"} {
        foreach name {fakeram7_64x256 fakeram7_256x32} {
            read_liberty -corner $corner [macro_corner_lib $name $corner]
        }
    }
    foreach block $blocks {
        read_liberty -corner $corner $views/${block}_$corner.lib
    }
}

# NETLIST, PARASITICS AND CONSTRAINTS
if {$kind eq "physical"} {
    read_verilog $views/${design}_physical.v
    link_design $design
    set count [llength [get_cells *]]
    puts "views: $design physical netlist linked, $count instances"
    set file [open $out.tsv w]
    puts $file "instances\t$count"
    close $file
    exit
}
if {$kind eq "model"} {
    read_verilog $views/check/${design}_wrapper.v
    link_design chip
    set sdc $views/check/${design}_model_$corner.sdc
} else {
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef
    if {$kind eq "explicit"} {
        set sdc $views/check/${design}_explicit_$corner.sdc
    } else {
        set sdc $views/${design}_$kind.sdc
    }
}
read_sdc $sdc

# UNCONSTRAINED PORTS AND ENDPOINTS
with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock}
puts $gaps

# PORT SLACKS
# One line a port with its worst setup and hold slack, and the clock arrival
# at each reference register of the port budgets.
set file [open $out.tsv w]
puts $file "worst\tsetup\t[worst_slack -max]"
puts $file "worst\thold\t[worst_slack -min]"
foreach line [split $gaps \n] {
    if {[string trim $line] ne ""} {
        puts $file "gap\t[string trim $line]"
    }
}
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set clock_ports [lmap {all port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $sdc_text] {set port}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    set direction [get_property $port direction]
    set clock [expr {$name in $clock_ports}]
    puts $file [format "port\t%s\t%s\t%d\t%s\t%s" $name $direction $clock \
        [get_property $port slack_max] [get_property $port slack_min]]
}
foreach pin [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]] {
    regexp {\{([^\}]+)\}} $pin -> pin_name
    with_output_to_variable text {report_arrival [get_pins $pin_name]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "views: no clock arrival at $pin_name"
    }
    puts $file "reference\t$clock\t$pin_name\t$early\t$late"
}

# CLOCK ARRIVALS
# Midway between the early and the late arrival, at the rising edge, for the
# flops and for the clock pins of the RAMs and tiles.
if {$kind eq "func"} {
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock_pins -rise_clock $clock] {
            switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
                fakeram* { set sink ram }
                mlse_tile { set sink tile }
                default { set sink flop }
            }
            set mid [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
            lappend arrivals([get_name $clock],$sink) $mid
        }
    }
    foreach key [lsort [array names arrivals]] {
        lassign [split $key ,] clock sink
        set values [lsort -real $arrivals($key)]
        puts $file [format "arrival\t%s\t%s\t%d\t%.1f\t%.1f" $clock $sink [llength $values] [lindex $values 0] [lindex $values end]]
    }
}
close $file
puts "views: $design $kind $corner timed from $sdc"
