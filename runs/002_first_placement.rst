Run 002: first placement of both levels
=======================================

Both levels were placed at commit f5860c3 with scan flops swapped in and
stitched, the bit slices of the tile on their grid, and ideal clocks at SS.

The tile meets the clock at placement. Its worst path runs from
``u_acs.tail_q`` through the look-ahead branch metric to ``u_branch.metric_q``.

::

   worst slack max 14.5
   worst slack min -0.1
   tns max 0.0
   Design area 2409 um^2 62% utilization.

The top misses by 1.26 ns. Two causes were read from the paths:

- The framer decodes each tile pair's ``smp_valid`` with gates after its
  registers and sends the result about 250 um across the die to the slice
  registers in the same cycle, behind 20 or more small slew buffers
  (``u_framer.beat_start`` to ``u_slice_7.smp_valid``, arrival 2.4 ns).
- ``dec_data`` and ``dec_valid`` are gated by the core reset synchronizer,
  which sits beside ``rst_n`` at the west edge, so the output path crosses the
  die into a 455 ps output budget (``dec_data[4]``, -750 ps).

The place stage also ran no timing repair, only ``repair_design``.

=========  ==========  =============  ========  ===========
Level      WNS (ps)    TNS (ps)       Hold      Utilization
=========  ==========  =============  ========  ===========
mlse_tile  +14.5       0              -0.1      62%
mlse_top   -1257.9     -1,291,535     -0.3      69%
=========  ==========  =============  ========  ===========

Fix: every path that crosses the die becomes register to register with no
logic on it, the output registers take their reset from a local register at
the east edge, and the place stage repairs setup timing. Not run here: clock
tree, routing, and hold at FF.
