# MODE
# SIGNOFF_MODE selects func or shift. Unset, the flow times func's clocks with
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

# REGISTER PORT CLOCK
set reg_period 10000.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The RAM models have one typical view, which stands for every corner with a wider derate.
set rams [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# DRIVERS AND LOADS
# The timing views are written without drivers, because the clock port's
# driver would otherwise be counted into every arc of the model.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SCAN
if {$mode eq "func"} {
    # Functional mode holds the scan enable low, as the interface specification requires.
    set_case_analysis 0 [get_ports scan_en]
}

# SAMPLE INPUT AND DECISION OUTPUT
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set samples [get_ports {smp_valid smp_start smp_data*}]
set_input_delay {*}$core_outside -max 510 $samples
set_input_delay {*}$core_outside -min 0 $samples
set decisions [get_ports {dec_valid dec_start dec_data*}]
set_output_delay {*}$core_outside -max 455 $decisions
set_output_delay {*}$core_outside -min 0 $decisions

# REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set requests [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 4000 $requests
set_input_delay {*}$reg_outside -min 0 $requests
set answers [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 4000 $answers
set_output_delay {*}$reg_outside -min 0 $answers

# SCAN PORTS
# Chains 0 to 7 shift on clk and chain 8 on reg_clk. They take the tile's
# shares of each period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.6 * $period}] [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max [expr {0.4 * $period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {0.6 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asynchronous at the pins and enter through two-flop
# synchronizers of their own domain. rst_n has two, one at the west edge for
# the core and one at the east edge that clears the decision port. The resets
# get a zero delay on their own clock, because a bound from a port counts the
# port's delay, and only the wire to each first stage is bounded, to one core
# cycle, with no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]      ;# no hold relation to an asynchronous pin
set_max_delay $period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]  ;# no hold relation to an asynchronous pin

# SCAN PATHS FROM THE PORTS
# In the flow's own mode scan_en and scan_in are free at the functional
# period. scan_en is set before the shift clocks start and held while they
# run, and scan_in is read only in shift, so their paths into clk get the
# shift mode's bound instead: the port's share of the functional period plus
# 0.4 of the 10 ns shift period.
if {$mode eq "flow"} {
    set_max_delay [expr {0.6 * $period + 4000.0}] -from [concat $core_scan_in [get_ports scan_en]] -to [get_clocks clk]
}
# In functional mode scan_en is held low, so every scan flop takes its D input
# and scan_in reaches no register. The scan flops' SI setup arcs carry no
# condition on SE, so the timer would still check them at the functional period.
if {$mode eq "func"} {
    set_false_path -setup -from $core_scan_in
}

# SCAN ENABLE IN THE REGISTER PORT
# scan_en is timed on clk. It is set before the shift clocks start and held
# while they run, so its paths into the reg_clk domain are only bounded to one
# reg_clk cycle, and they have no hold check against the unrelated clock.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]  ;# unrelated clocks

# COMMIT AND SNAPSHOT REQUESTS
# commit_req and snap_req are four-phase levels of reg_clk, taken into clk by
# the synchronizer u_sync_to_core. Their skew is bounded to one core cycle,
# and they have no hold check against an unrelated clock.
set to_core [get_pins {u_sync_to_core.meta*/D}]
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to $to_core
set_false_path -hold -from [get_clocks reg_clk] -to $to_core            ;# unrelated clocks

# ACKNOWLEDGES, CORE RESET STATE AND TABLES VALID
# commit_ack, snap_ack, core_in_reset and tables_valid are levels of clk,
# taken into reg_clk by the synchronizer u_sync_to_reg, and are bounded alike.
set to_register_port [get_pins {u_sync_to_reg.meta*/D}]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $to_register_port
set_false_path -hold -from [get_clocks clk] -to $to_register_port       ;# unrelated clocks

# HOLDING COPY OF THE TAPS
# The holding copy changes only while no commit request is pending, and the
# table builder reads it after it has seen the synchronized request, so its
# bits need only arrive within one core cycle of each other.
set holding [get_cells {u_reg_port.holding_taps*}]
set_max_delay $period -ignore_clock_latency -from $holding -to [get_clocks clk]
set_false_path -hold -from $holding -to [get_clocks clk]           ;# unrelated clocks

# STATUS SNAPSHOT
# The snapshot is loaded before snap_ack rises and holds until the next
# request, and the register port copies it after the synchronized acknowledge.
set snapshot [get_cells {u_status_snapshot.snapshot*}]
set_max_delay $period -ignore_clock_latency -from $snapshot -to [get_clocks reg_clk]
set_false_path -hold -from $snapshot -to [get_clocks reg_clk]      ;# unrelated clocks
