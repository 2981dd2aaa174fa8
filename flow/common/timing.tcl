source flow/common/session.tcl
set corner [lindex $corners 0]
set mode $::env(TIMING_MODE)

# DATABASE, PARASITICS AND CONSTRAINTS
# One corner and one mode a session, read in the order of the sign-off
# timing: the parasitics before the SDC.
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SLACK AND LIMITS
set setup [worst_slack -max]
set hold [worst_slack -min]
with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
set violations [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
puts [format "timing %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew, capacitance or fanout violations" \
    $mode $corner $setup $hold $violations]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts $limits
if {$setup < 0 || $hold < 0 || $violations > 0} {
    error "timing $mode $corner: not met"
}
