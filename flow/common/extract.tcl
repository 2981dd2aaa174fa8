# Runs in OpenROAD on the DEF, which is how the sign-off extraction reads the
# layout. The flow's own extraction read about 2% less wire resistance on the
# same layout and rules, enough to move hold by up to 4.5 ps (run 009).
set design $::env(LEVEL)
set build_dir [file normalize build/$design]
set stage $::env(EXTRACT_STAGE)
source flow/common/platform.tcl
source flow/$design/setup.tcl
set_thread_count $thread_count

# LAYOUT
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach name $macro_names {
    read_lef $macro_lef($name)
}
read_def $build_dir/$stage.def

# VIA RESISTANCE
# The cut layers take the platform's via resistance, given there in kilohms.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        puts [format "extract: %s %.1f ohm a cut" $layer [expr {$kilohms * 1000.0}]]
    }
}
close $rc_file

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
