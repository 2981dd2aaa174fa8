# CLOCK WIRES
# The platform's estimate takes 51 ohm/um for every clock wire. The tree is
# routed on M4 to M6 at 12 to 20 ohm/um, so it is sized with M5's values.
set_wire_rc -clock -layer M5

# TREE
# The tile gets about 130 ps of the chip's 595 ps of insertion delay. An LVT
# tree took 155 to 165 ps at SS, so the tree is built of SLVT buffers, with
# large leaf clusters to keep it shallow.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew $clock_max_skew \
    -max_slew 45 \
    -sink_clustering_size 40
