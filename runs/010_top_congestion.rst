Run 010: global-route congestion of the top
===========================================

Run 008 signed off with 527 tracks on 499 gcell edges over the capacity that
the 25% routing reserve leaves, none over the real tracks::

   [INFO GRT-9010] 499 gcell edges exceed the adjusted capacity by 527 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (78.7, 141.4) (80.9, 143.6) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.

The block is to be handed over with no gcell edge beyond what detailed
routing can fill, judged at global routing.
We traced every net through the overflowing edges back through its buffers
to the registers and ports at its ends, on a global route of the clocked
database with the route stage's settings. All figures below come from the
route stage (``make mlse_top-route``) unless a row says otherwise.

Cause
-----

Of the 527 tracks, 391 lay in the middle channel between x 50 and 85 um, in
front of tiles 0 and 1, and 136 at the east end of the sample RAMs in both
bands.

* The middle channel carried 307 nets from the register port's holding copy
  to the table builder's taps. Each tap bit passes through an inverter
  (the flops have QN outputs only), and that inverter gets one vote from
  each region in the floorplan's vote, so it never joined a region. The
  regions cover the whole west strip, and the first global placement keeps
  cells that belong to no region out of them. The 224 tap inverters, and the
  64 NOR2s in front of the register port's status copy, were pushed to the
  nearest free room, the mouth of the
  channel between columns 0 and 1 (x 81 to 92 um), and each tap bit ran
  60 um east along the middle channel and back. Framer and table bus
  inverters that broadcast to eight slices had no majority either, and took
  part of the sample and table buses into the channel with them.
* Over each sample RAM, M6 is the only horizontal layer, and it was full near
  the tile: 204 of the tile's 256 read data pins lie under the RAM, and their
  wires turn back west over it, next to the stream bus. The slice registers
  stood in the gap east of the RAM, so their 128 wires to the tile's sample
  pins crossed the same place. At the first column's RAM edge, M6 carried
  175 read data, 131 bus and 82 slice wires.
* Once the bus ran in the strips, the strips were the limit. The M5 power
  straps drop via stacks to every M2 rail, which takes the strip's capacity
  from about 24 to 15 to 19 tracks per gcell row every 5.4 um. Every
  overflow left after the steps below lay on such a column.

Fix
---

* A gate that the vote leaves out joins the region of the cells it drives,
  or else of those that drive it (918 gates). The tap inverters now stand
  with the taps, the bus inverters with the input registers.
* Both RAMs of a column stand 6.912 um west of the tile's column, which
  keeps every gap 23.62 um wide. The step is the one that leaves the fewest
  wires turning back at either RAM, 69 at the sample RAM and 66 over the
  survivor RAM, where little else runs.
* The RAMs stand on the core edge, and the strip between a band and its tile
  row takes the 1.08 um that rows lost to the RAMs' halo, and 1.08 um of the
  middle channel, which now is 10.53 um. The strip is 5.94 um, within the
  6 um that the floorplan check allows between a RAM and its tile.
* The slice's sample registers stand in the strip from the channel west of
  the tile to 2.16 um short of the sample RAM's pin edge, above the tile's
  sample pins. Its table, control and reset registers stand in the middle
  channel in front of the tile, and their wires climb over the tile on M7,
  so the strips carry only the sample bus.
* The scan_in ports stand straight below tile 0's scan pins, so their wires
  climb over the first column on M7 and do not turn into the corner where
  the bus enters the north strip.

Each step was judged on a global route of the clocked database (first
route, before repair):

======================================================  ============  ==================
Step                                                    Overflow      Where
======================================================  ============  ==================
Run 008                                                 542 on 513    channel, RAM edges
Left-out gates join regions                             380 on 375    RAM edges only
RAMs 3.456 um west (survivor pins the bound)            148 on 148    RAM edges, strips
Band edge given to the strip (5.40 um)                  109 on 109    strips, RAM edges
Sample registers in the strip, west of the RAM edge     42 on 42      strips
RAM step for the fewest turning wires (6.912 um)        7 on 7        strips
Strip 5.94 um, middle channel 10.53 um                  4 on 4        strips
Table and control registers in the middle channel,      1 on 1        north strip
scan_in below tile 0, setup margin
Setup margin sizing up only, hold margin 10 ps          1 on 1        south strip
As landed: the ECO stage and the readings of run        none
009, hold margin 5 ps, chains cut near scan_out
======================================================  ============  ==================

The rows with a setup margin sized the cells on placement estimates before
the global route. In the landed flow the same repair runs on the global
routes (below).

Tried and dropped: slice registers in the far half of the gap (61 tracks, the
slice wires then turned back over the RAMs), a second strip box east of the
RAM edge (10), the first column's strip corner given to slice 0 and 1 (their
flops then hang on the west clock tap), and a strip of 6.48 um with a 9.45 um
middle channel (0 at the first route, but over the check's 6 um, and 2.1 to
4.3 ps of hold at FF). Raising the global router's rounds to 100 on one of
these databases left 1 track.

Timing
------

Run 008's setup slack of +189.6 ps at SS was set by the paths from smp_valid
to the framer's pair registers. They have 510 ps of input delay and almost no
wire, and their cells came from the repair on global routes, which ran only
because the congested sample bus missed by 74 ps and then sized every cell
for slack. With clean routes no end failed, no repair ran, and those paths
read +175 to +187 ps, and scan_out[0] +136 ps. The route stage now repairs
the top's setup on global routes to a margin of 200 ps (``setup_margin``),
sizing cells up only (``route_setup_options``). Sized down as well, 1,206
cells gave up hold slack, and the hold repair on global routes put its
buffers into the strips, which left 3 tracks over.

The worst path was then the last flop of a scan chain to its ``scan_out``
port: the band of a chain that follows the tiles ended at the west end, and
the ports stand at the east end of the south edge, so the path crossed the
die on 11 buffers within the output budget. Where a tile's chain feeds the
top's flops, the stitch now cuts the band at the flop nearest to
``scan_out``, and that flop ends the chain. The path went from +183.5 to
more than +190 ps, and the paths from the sample ports into the framer are
again the worst.

The hold margin of the top is 5 ps at the clock tree and on global routes,
and the ECO takes hold to 7 ps on the extracted layout (run 009).

Results
-------

The figures of this run come from the flow's own reports on the build of
commit 9b4a18f (route stage and timing stage). Those of run 008 come from its
records.

==========================================  ======================  ======================
Figure                                      Run 008                 This run
==========================================  ======================  ======================
Overflow, first global route                542 tracks, 513 edges   none
Tightest 2.3 um area, first global route    108% at (78.7, 141.4)   98% at (161.9, 216.6)
Overflow after the repair on global routes  527 tracks, 499 edges   1 track, 1 edge
Setup, SS, global route before repair       -74.2 ps                +99.5 ps
Setup, SS, global route after repair        +146.3 ps               +121.5 ps
Setup, SS, extracted before the ECO                                 +187.7 ps
Setup, SS, extracted after the ECO          +189.6 ps               +193.0 ps
Hold, FF, extracted after the ECO           +6.4 ps                 +11.3 ps
Cells (taps and fill not counted)           24,575                  22,552 and 672 from
                                                                    the ECO
SLVT share                                  5.6%                    0.4%
Routed wire length, route stage             1,078,654 um            721,011 um
Vias, route stage                           429,155                 297,585
Router violations after fill                0                       0
==========================================  ======================  ======================

Run 008's figures after routing were read on the router's own extraction
with the constraints read before it (run 009), so they are not exactly
comparable with this run's. The edge left over after the repair is one
track over the reserve, in the west strip at the north band::

   comment: capacity:21 usage:22 congestion:1
   bbox = (26.2200, 218.8800) - (26.7900, 219.4500) on Layer -

It holds hold buffers that the repair on global routes placed there. The
first global route, which the floorplan fix is judged on, has no edge over
the reserve, and its tightest area is at 98% of what detailed routing can
fill.

On this build ``floorplan-check``, ``check-clock`` (516.3 ps insertion,
41.0 ps skew), ``check-scan-mlse_top`` (9 chains of 770 to 6,009 flops),
``check-scan-mlse_tile`` and ``check-flat-timing`` (+63.6 ps setup at SS,
+7.2 ps hold at FF) passed. The floorplan check now lets a RAM stand over
the channel on either side of its tile, and still failed a placed top with
u_sample_ram_4 moved 13 um further west. The whole sign-off of this layout
is in run 011.

Congestion maps, drawn by ``scripts/congestion_map.py`` from the route
stage's last congestion report and the floorplan DEF, of run 008 (before) and
of the sign-off build of run 011 (after, ``make
doc/images/mlse_top_congestion_after.png``):

Each square marks an edge over the adjusted capacity (orange one track, red
two, dark red three or more).

.. image:: ../doc/images/mlse_top_congestion_before.png
   :width: 600

.. image:: ../doc/images/mlse_top_congestion_after.png
   :width: 600
