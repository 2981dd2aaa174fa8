source flow/mlse_top/setup.tcl

# SYNTHESIS
# The ECO synthesizes the patched copy of the RTL that make writes into its
# build folder. The top keeps its name and its constraints.
set eco_source build/mlse_top_eco1/src
set rtl_files [concat $eco_source/rtl/mlse_pkg.sv [lsearch -all -inline -not -exact [lsort [glob $eco_source/rtl/*.sv]] $eco_source/rtl/mlse_pkg.sv]]

# FUNCTIONAL ECO
set eco_start [file normalize build/mlse_top/final.odb]
set eco_prefix eco1_
# The registers whose next state the patch changes, by name prefix. The new
# registers are found by name, and sign-off's equivalence check of the final
# netlist against the patched RTL's covers every other register.
set eco_changed_registers {u_sequencer.out_data u_reg_port.reg_rdata[0]}

# New registers go beside a released register of their unit and clock, whose
# clock and scan enable nets they take: the synchronizer's new stages beside
# its other stages, the polarity registers beside the east-edge output
# register, and the field beside the read data.
set eco_register_anchors {
    u_sync_to_core.* {u_sync_to_core.meta[1]$_DFF_P_}
    u_sequencer.* {u_sequencer.out_valid$_DFF_P_}
    u_reg_port.* {u_reg_port.reg_rdata[0]$_SDFF_PP0_}
}

# Margins of the repair on the new nets, on placement estimates, a little
# over the repair stage's (190 ps and 7 ps), so that the stage that follows
# finds nothing of the ECO's to mend.
set eco_function_setup_margin 200
set eco_function_hold_margin 10.0
