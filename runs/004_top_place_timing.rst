Run 004: placed timing of the top
=================================

Run 002 left the top 1.26 ns short at placement. Its worst paths carried
logic after the framer's registers and then crossed the die to the slices,
behind chains of small slew buffers, and the decision outputs were gated by
the reset synchronizer at the west edge.

We changed three things, in the order the paths asked for them:

- The framer decodes a beat from the ports and registers each pair's valid,
  start and abort at its output, so every hop across the die is flop to
  flop. The decision outputs take a second ``rst_n`` synchronizer at the east
  edge. The table builder registers the 16 pending returns before the OR.
- The place stage runs setup repair after ``repair_design``, with SLVT still
  barred. It replaced about 7,400 of the slew buffers.
- The scan inputs got the shift budget in the flow's own mode (the worst path
  after the first two changes was ``scan_in[6]`` into a slice at the east
  end), and the top's fanout is limited to 24, which shortened the
  ``scan_en`` tree from 3.46 ns to 1.71 ns of arrival.

=====  ===========================================  ==========  ===========  ========  ======
Step   Change                                       WNS (ps)    TNS (ns)     Failing   Cells
=====  ===========================================  ==========  ===========  ========  ======
002    first placement                              -1257.9     -1291.5      4,153     25,941
1      RTL hops and setup repair                    -90.5       -0.12        2         19,918
2      scan-port budgets                            +301.6      0            0         19,604
3      fanout limit 24                              +315.2      0            0         19,316
=====  ===========================================  ==========  ===========  ========  ======

The worst endpoints are now the framer's pair register (+315.2 ps) and
``scan_out[1]`` (+315.5 ps). The longest hop, ``u_framer.beat_data`` to
``u_slice_14.smp_data``, has +337 ps. A global route estimate of the same
database gave +150.9 ps, so the placement's averaged wire model is about
170 ps optimistic on these hops. The tile gained from the same setup repair,
from +14.5 to +36.0 ps.

Not checked here: clock tree, hold at FF (placed hold with ideal clocks is
+0.4 ps at the top and -0.1 ps at six tile input pins), routing.
