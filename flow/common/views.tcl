source flow/common/session.tcl
set mode $::env(TIMING_MODE)

# DATABASE, PARASITICS AND CONSTRAINTS
# All corners are loaded, so that the port budgets take the register whose
# clock arrival lies nearest the mean at every corner as their reference.
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CONSTRAINTS OF THE MODE
# The written file holds every value explicitly and sources nothing.
# The driver keeps its cell's name alone, because write_sdc names the library
# of the first corner loaded, which no other corner has.
set sdc_file $build_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc_file
set file [open $sdc_file]
set text [read $file]
close $file
set file [open $sdc_file w]
puts -nonewline $file [regsub -all {(set_driving_cell[^\n]*) -library \S+} $text {\1}]
close $file

# NETLISTS
# One netlist for timing without the filler and tap cells, and one with them
# and the supply connections for the physical checks.
if {$mode eq "func"} {
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/$design.v
    write_verilog -include_pwr_gnd $build_dir/${design}_physical.v
}
