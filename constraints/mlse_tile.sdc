# MODE
# SIGNOFF_MODE selects func or shift. Unset, the flow times func's clock with
# scan_en free, so that the shift paths get their hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CORE CLOCK
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
# A speed grade sets grade_period and then reads this file.
set period [expr {$mode eq "shift" ? 10000.0 : ([info exists grade_period] ? $grade_period : 1136.0)}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
# The views for the top are written without drivers, because the clock port's
# driver would otherwise be counted into every arc of the tile's timing model.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SCAN
if {$mode eq "func"} {
    # Functional mode holds the scan enable low, as the interface specification requires.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT BUDGETS
# Every input is captured by a flop beside its pin and every output leaves a
# flop, so the top gets 0.6 of the period up to an input pin and 0.4 of it from
# an output pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
