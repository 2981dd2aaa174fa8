# Written by scripts/frozen_exceptions.py from the ECO's reports (make
# mlse_top_eco1-frozen). It is not edited by hand.
[frozen]
except = [
    "u_reg_port.dec_invert$_DFFE_PP_",  # new register, a new sink of the clock tree
    "u_sequencer.invert_block$_DFF_P_",  # new register, a new sink of the clock tree
    "u_sequencer.invert_east$_DFF_P_",  # new register, a new sink of the clock tree
    "u_sync_to_core.meta[2]$_DFF_P_",  # new register, a new sink of the clock tree
    "u_sync_to_core.sync_out[2]$_DFF_P_",  # new register, a new sink of the clock tree
    "_24959_",  # removed, left without loads by the new cones
    "_24972_",  # removed, left without loads by the new cones
    "_24973_",  # removed, left without loads by the new cones
    "hold16842",  # removed, left without loads by the new cones
    "hold17423",  # removed, left without loads by the new cones
    "hold16843",  # removed, left without loads by the new cones
    "hold16851",  # removed, left without loads by the new cones
    "_24961_",  # removed, left without loads by the new cones
    "_24963_",  # removed, left without loads by the new cones
    "_24965_",  # removed, left without loads by the new cones
    "_24966_",  # removed, left without loads by the new cones
    "_24967_",  # removed, left without loads by the new cones
    "_24968_",  # removed, left without loads by the new cones
    "_24969_",  # removed, left without loads by the new cones
    "_24970_",  # removed, left without loads by the new cones
    "hold17460",  # removed, left without loads by the new cones
    "_25361_",  # removed, left without loads by the new cones
    "_24958_",  # removed, left without loads by the new cones
    "_24974_",  # removed, left without loads by the new cones
    "_24975_",  # removed, left without loads by the new cones
    "_24976_",  # removed, left without loads by the new cones
    "_24977_",  # removed, left without loads by the new cones
    "_24960_",  # removed, left without loads by the new cones
    "_24962_",  # removed, left without loads by the new cones
    "_24964_",  # removed, left without loads by the new cones
    "_24971_",  # removed, left without loads by the new cones
    "_25360_",  # removed, left without loads by the new cones
    "_25355_",  # removed, left without loads by the new cones
    "_25359_",  # removed, left without loads by the new cones
    "_25340_",  # removed, left without loads by the new cones
    "_25345_",  # removed, left without loads by the new cones
    "_25350_",  # removed, left without loads by the new cones
    "_25352_",  # removed, left without loads by the new cones
    "_25354_",  # removed, left without loads by the new cones
    "rebuffer312",  # removed, left without loads by the new cones
]
reason = "the ECO's own changes, each listed by its stage: cells of the old cones that the new cones left without loads are removed, the new registers are new sinks of the released clock tree, and the repair stage may resize, add or remove cells"
