Floorplan
=========

The block is two rows of eight equalizer tiles with a RAM band along the
outer edge of each row. Row 0 (north) holds the stream 0 tiles and row 1
(south) the stream 1 tiles, each in rotation order from west to east, so tile
``2c`` faces tile ``2c + 1`` across the middle channel at column ``c``. Row 1
is row 0 mirrored about x. Every tile therefore turns its inner edge
(decisions and clock) to the middle channel and its outer edge (samples,
tables, RAM ports, reset and scan) to its band. The framer, table builder and
register port stand at the west edge, and the output sequencer at the east
edge.

.. code-block:: text

     reg port | S  gap  s | S  gap  s | ...                       north band
     stream 0 | tile 0    | tile 2    | ... | tile 14   |
     framer,  |------------ middle channel, clock leaves --------| sequencer
     table    | tile 1    | tile 3    | ... | tile 15   |
     stream 1 | S  gap  s | S  gap  s | ...                       south band

     S  sample RAM fakeram7_64x256, pins facing east
     s  survivor RAM fakeram7_256x32, over the channel, pins facing west

The floorplan is set by ``flow/mlse_tile/floorplan.tcl`` and
``flow/mlse_top/floorplan.tcl``. Both size themselves from the netlist and
the tile's abstract, so the figures below follow the synthesis. They come
from the first placement of both levels, on the RTL of the first version
with the held tails, through the flow's floorplan and place stages and a
global route of each level (the placement run), unless a section says
otherwise.

The RAMs
--------

A fakeram has all its pins on its left edge in R0, on M4 at a 0.048 um pitch,
and its supply pins are M4 stripes across the whole macro. The RAMs must not
be turned by 90 degrees, since fins and gates run one way in this process, so
only R0, R180, MX and MY are used. Unturned, the sample RAM is 33.25 um wide
and 46.8 um tall and the survivor RAM 8.36 um wide and 42 um tall. Side by
side they take 41.61 um, which fits a column pitch of about 65 um.

In each column the sample RAM stands above the west part of its tile with its
pins facing east, and the survivor RAM stands over the channel east of the
tile with its pins facing west. The 23.6 um between them is the gap of the
column. Both RAMs stand 6.912 um west of the tile's column, so the sample RAM
overhangs the channel west of the tile. The tile's read data pins start
10.4 um west of the sample RAM's pin edge, and the wires of those under the
RAM turn back west over it on M6, beside the stream bus. Unshifted, 204 read
data wires turned back there. The floorplan takes the shift, in steps of
0.432 um, that leaves the fewest wires turning back at either RAM: 69 at the
sample RAM and 66 over the survivor RAM, whose pin edge now stands west of
the tile's last survivor pins. The wires of both RAMs leave their pin edges
on M4 into the gap, turn down on M3, M5 or M7, and reach the tile's outer
edge. The read data are at
the bottom of each RAM's pin stack, next to the tile, and the clock pin is at
the top.

=========  ===============  ===============  ==============  ===============
Row        Tile             Sample RAM       Survivor RAM    RAM pins face
=========  ===============  ===============  ==============  ===============
0 (north)  R0               MY               R0              the gap
1 (south)  MX               R180             MX              the gap
=========  ===============  ===============  ==============  ===============

The wires between a tile and its RAMs are:

* sample RAM: 256 read data, 256 write data, 6 address, write and enable
  (520 tile pins), and the RAM clock from the top's tree.
* survivor RAM: 32 read data, 32 write data, 8 address, write and enable
  (74 tile pins), and the RAM clock.

Mirrored copies are placed with ``place_macro``, which puts their pins on the
top's tracks. The RAMs of the north band moved by 0.03 um for that.

Tile outline
------------

The tile's outline is set from the cell area of the netlist as synthesized,
with the flip-flops already swapped for their scan twins, at 58% utilization.
The core is 1.4 times as tall as it is wide (the ratio follows from the die
below). The width is rounded to 0.432 um, which is 8 sites and a whole number
of M3 and M5 tracks, and the height to whole rows of 0.27 um. The die adds a
margin of 1.08 um on each side.

================================  =====================
Figure (placement run)            Value
================================  =====================
Cells after synthesis             14,818 (2,708 flops)
Cell area with scan flops         2,253.1 um2
Core, 2,253.1 / 0.58              3,884.8 um2
Core                              52.704 x 73.710 um
Tile outline                      54.864 x 75.870 um
Utilization at the outline        58.00%
Utilization after port buffers    61.39%
  and repair at placement
Taps and end caps                 275 and 546
================================  =====================

The tile routes M2 to M6 for signals. Its grid has M1 and M2 rails, M5 straps
(0.12 um, a pair every 5.4 um) and M6 straps (0.288 um, a pair every 5.4 um),
and the M6 straps are the tile's supply pins. The tile's share of the static
drop is 1%.

Tile pins
---------

All pins are on vertical layers, every second track of M3 and M5, and none
lies within 1.5 um of a corner.

==============  =====  ==================================  =======================
Edge (R0)       Pins   Ports                               Place
==============  =====  ==================================  =======================
North (outer)   175    ``scan_*``, ``rst_n``, ``tbl_*``,   x 1.5 to 22.7 um,
                       ``smp_*``                           under the sample RAM
North (outer)   520    ``sbuf_*``                          x 22.8 to 49.5 um
North (outer)   74     ``surv_*``                          x 49.5 to 53.3 um
South (inner)   1      ``clk``                             x 27.28 um, middle
South (inner)   19     ``dec_*``                           x 28.0 to 31.5 um
==============  =====  ==================================  =======================

The north edge has 1,261 such places (721 on M3, 540 on M5), and its 769
pins take 61% of them. The RAM ports take 80% of the places along their
stretch, which starts 10.4 um west of the sample RAM's pin edge. The sample
RAM's pins are placed in the RAM's own order, first read data bit westmost,
so that its wires leave the RAM bottom first and never cross. The survivor
RAM's pins run the other way, since that RAM faces west. About 200 sample
RAM pins lie under the RAM, and their wires turn back west over it on M6.

The decisions follow the clock pin eastward, toward the sequencer. In row 1
the tile is mirrored about x, so its south edge faces the middle channel
too.

Die and channels
----------------

The die is built from the tile outer size, the band and the two edge strips:

* column pitch: tile width 54.864 um plus 10 um, rounded up to 0.432 um, is
  65.232 um. The channel between tiles of a row is 10.368 um.
* middle channel: 10.53 um. It carries the decision OR chain, the grants and
  ready levels, the clock tree, and the table and control wires of the
  slices, which climb over their tiles on M7.
* band: 46.8 um of sample RAM on the core edge and a strip of 5.94 um between
  the RAMs and the tile row, about 52.7 um. The strip holds the slices'
  sample registers, and the stream bus runs through it. It takes the 1.08 um
  that lay between the RAMs and the core edge, where the RAMs' halo left no
  rows, and 1.08 um of the middle channel.
* west strip: 24.192 um for the framer, table builder and register port. East
  strip: 15.984 um for the sequencer. Core margin: 2.16 um.

=========================  ==============================================
Figure (run 010)           Value
=========================  ==============================================
Die                        555.984 x 273.510 um
Ratio                      2.033
Tile rows                  row 1 at y 55.08 um, row 0 at y 142.02 um
Channels between tiles     10.368 um in the rows, 10.53 um between them
Strips                     5.94 um between each band and its tile row
Gap between RAMs           23.62 um in every column
=========================  ==============================================

A tile aspect of 1.4 gives a ratio between 2.02 and 2.10 for a tile core
from 3,870 to about 5,000 um2 (the present core is 3,885 um2). Above that the
ratio passes 2.10, and a larger tile would need its aspect derived from a die
ratio of 2.0 (about 1.52 at 5,500 um2) to keep the die near 2:1.

The floorplan keeps cells out of the channels between tiles of one row by
hard blockages, because rows there would be under 14 um long and get no tap.
Rows stop 2.16 um from the sides of every macro and 1.08 um from its top and
bottom, so the RAM pins leave through a clear margin.

Regions
-------

The top's netlist is flat, and only its registers carry their units' names.
The floorplan makes an inclusive region for each unit and fills it with the
unit's registers, and then with every gate whose nets lead mostly to one
region (four passes, nets of more than 24 pins left out). A gate that no
region wins joins the region of the cells it drives, or else of those that
drive it, in four more passes. The first global placement honours the
regions and keeps every other cell out of them, and the place stage then
releases them, because the legalizer would do the same.

=====================  ==========================================  =========
Region                 Place                                       Registers
=====================  ==========================================  =========
register port          west strip, from the north band up          787
stream 0 input         west strip, level with the north band's     128
                       mouth
framer                 west strip, middle (framer, table builder,  641
                       reset, status)
stream 1 input         west strip, from the south edge to the      128
                       middle of row 1
sequencer              east strip, beside the tile rows            130
slice band, per tile   strip along its outer edge, from the        128
                       channel west of the tile to 2.16 um short
                       of the sample RAM's pin edge (samples)
slice channel, per     half of the middle channel in front of its  49
tile                   inner edge (decision stage, grant, ready,
                       table, control, reset)
=====================  ==========================================  =========

In the placement run 4,929 gates joined the regions. Splitting the input
registers by stream sends each stream's bus east along its own band. With
one framer region the buses ran through the middle channel, over the tiles
on M7, and global routing overflowed at the channel's west end.

Up to run 008 the inverters between the register port's holding copy and the
table builder's taps won no vote and belonged to no region. The first
placement pushed them out of the west strip to the mouth of the first
channel between tiles, and 527 tracks overflowed there and at the RAM edges.
In run 010, 918 gates joined by their loads or drivers, and the first global
route has no edge over the routing reserve (run record 010). The slices' table and control
registers stand in the middle channel because the M5 straps' via stacks
narrow the strips to 15 to 19 tracks per gcell row every 5.4 um, which the
sample bus alone nearly fills.

Track budgets
-------------

The counts below are per column. Power straps are taken off.

==============================  ======================  ========  ========
Place                           Layers                  Usable    Wires
==============================  ======================  ========  ========
Gap, down to the tile           M3, M5, M7 (656, 492,    1,447     771
                                369 tracks)
Over the sample RAM, east-west  M6 (731 tracks)          636       ~570
Strip under the band            M4, M6 (90, 67 tracks)   157       jogs
Middle channel, east-west       M2, M4, M6               ~700      ~60
Over a tile, north-south        M7 only                  ~750      ~20
==============================  ======================  ========  ========

* The gap carries 520 and 74 RAM wires, the two RAM clocks and the 175 wires
  from the slice registers to the tile, 53% of its tracks.
* Over the sample RAM, M6 carries the stream bus (128 samples, the per-tile
  valid, start and abort, the table bus, reset and pending, about 190 wires
  at column 0), the sample RAM wires that turn back west, and the slice
  wires to the pins under the RAM. This is the tightest place, 90% of M6 if
  all turn there, and the strip takes the rest.
* Over a tile the top has M7 only. The scan chains cross each column twice
  (8 wires each way), and each RAM clock crosses its tile once.

The global route of the placed top (placement run) has no overflow. 6% of the
die is above 115% of what detailed routing can fill, with a peak of 135% in
the north strip under column 1's sample RAM (122.0, 222.3 um). With a 10.26
um middle channel and one framer region there were 106 overflows at the
channel's west end. The placed tile routes globally without congestion
(M3 29% and M4 25% of its wire).

Clock entry and tree
--------------------

The clock pin is on M6 at the south end of the west edge, 3.1 um above the
southwest corner, with ``rst_n`` beside it on M4. The tree is built later and
the floorplan leaves room for it:

* trunk on M6 and M7 up the west strip to the middle channel (133 um), then
  east along it to the root at x 282.1 um, y 136.2 um (282 um).
* H-tree along the middle channel with leaf points at x 53.78, 119.02,
  184.25, 249.48, 314.71, 379.94, 445.18 and 510.41 um, y 136.2 um, one between
  each pair of facing tiles, 228 um from the root.
* each leaf drives the clock pins of its two tiles, 0.16 um west of the
  middle of their inner edges at y 142.02 and 130.41 um, and the local trees
  of the two slices.
* every RAM clock pin has its own buffer off the leaf. The pin is at the far
  end of the RAM's pin stack, about 131 um from the leaf, over the tile on M7.

The slice channel regions hold the decision registers along the tile edges
and leave the channel's middle rows to the tree. The farthest leaf is about
643 um of wire from the clock pin, which at 45 ps per 100 um, 130 ps in the
tile and 60 ps of leaf and branch buffers estimates 480 ps of insertion
against the 595 ps limit. This is a planning estimate and no tree has been
built.

Power grid
----------

================  ================================  ===========================
Layer             Top                               Vias
================  ================================  ===========================
M1, M2            rails where the top has cells
M5                0.12 um, a pair every 5.4 um,     M2 to M5 on rails, M4 to
                  over cells and RAMs               M5 on RAM supply stripes
M6                0.288 um, a pair every 5.4 um     M5 to M6
M7                0.544 um, a pair every 10.8 um,   M6 to M7, cut pitch 0.078,
                  over everything                   also onto the tiles' M6
M8 (east-west)    1.6 um, a strap of each rail      M7 to M8
                  every 12.5 um
M9 (north-south)  1.6 um, four straps per rail      M8 to M9, cut pitch 0.114
                  under each bump column, pins
================  ================================  ===========================

The RAMs block M1 to M4 only, so the M5 and M6 straps run over them and pick
up their M4 supply stripes. The tiles block M1 to M6, where the straps stop,
and M7 joins the tiles' M6 pins. The cut pitches keep the V6 and V8 spacing
that the stock via arrays break. M8 and M9 get the extraction rules'
resistance (8.4e-3 and 8.9e-3), without which the drop analysis stops.

Supply comes from bumps under 16 um pads. Each rail has a bump every 50 um in
x and y, and the other rail's bumps are offset by 25 um in both. The array is
centred on the die, with a VDD and a VSS bump 12.5 um either side of the
centre, so VDD starts at (15.5, 24.3) um and VSS at (40.5, 49.3) um, and both
rails come within 41 um of every edge. The first grid anchored VDD at
(25, 25) um, which left the east edge 56 um from the last VSS column.

Four M9 straps of each rail stand 4 um apart under its pads, at 2 and 6 um
either side of the bump centre. M8 is a uniform mesh, because the RAM bands
along the north and south edges lie up to 45 um from the nearer bump row of
one rail, and on the M7 straps alone that distance carried most of the drop
(13 to 18 mV on VSS along the south band in run 006). With a strap of each rail
every 12.5 um on M8, no M7 strap runs more than 6.25 um to its rail's mesh.
The grid script writes ``build/mlse_top/power_sources.toml`` with three source
points on each M9 strap under each pad (660 on each rail), for the sign-off
configuration's ``[power]`` table. The top's share of the static drop is 2%.

pdngen reports 232 vias between M4 and M5 that it leaves out where an M5
strap only grazes the end of a RAM supply stripe. Every stripe keeps its
other vias.

Bit slices
----------

The tile's path-metric, look-ahead branch-metric and tail registers are set
on a grid by ``flow/mlse_tile/bitslice.tcl`` after the first global
placement, and the placer then puts the logic round them. The grid has one
column per state, ordered 0 4 1 5 2 6 3 7 so that the two states that share
predecessors stand side by side. Each bit has three rows: the path metric and
two branch metrics, the other two branch metrics, and a row for the adders
and selects. Bit 0 is at the bottom and the tails are above bit 15, where the
decisions leave the compare. A branch metric stands in the column of the
state that adds it. A register that would cover a tap moves east, into the
spare flop place of its column.

===============================  ==============================
Figure (placement run)           Value
===============================  ==============================
Registers                        560 (128 path metric, 416
                                 branch metric, 16 tail bits)
Grid                             43.20 x 13.50 um at (5.83,
                                 31.32) um
Worst setup slack at placement   14.5 ps with the grid, 48.2 ps
                                 without (both at
                                 ``u_branch.metric_q``)
Largest offset after             0.000 um
  legalization
===============================  ==============================

The registers are FIRM, so legalization leaves them on their sites. The sites
are written to ``build/mlse_tile/bitslice_sites.txt``. Synthesis drops the
oldest tail bit of each state, which nothing reads, so 16 of the 24 tail
registers remain.

Checks
------

``scripts/check_bitslice.py`` holds every scripted register of the placed
tile to within 1 um of its site. ``scripts/check_floorplan.py`` holds the
placed tile, the placed top (or its floorplan) and the flow's settings to:

* tile utilization of 57% to 59% when the outline is set,
* outer and inner pin sides, and the clock pin within 1 um of the middle of
  the inner edge,
* pins and supply within M1 to M6 in the tile, signals within M1 to M7 at the
  top, M8 and M9 carrying VDD and VSS only,
* die ratio 1.9 to 2.1, tile order and orientation by row, channels of at
  most 12 um,
* macros in R0, R180, MX or MY, and each tile's RAMs beside its outer edge in
  the orientation of the table above, within 6 um of the edge and over no
  more of the channels beside the tile than 12 um,
* no cell in a keep-out or on a tile, top pins on their edges, clock and reset
  at the south end of the west edge,
* scan chains from ``scan_in[c]`` to ``scan_out[c]`` through every scan flop
  of the tile, and at the top through tiles 0 to 15 in order, then the top's
  own flops, for chains 0 to 7.

==================================================  ========  ==============
Input                                               Result    Reported
==================================================  ========  ==============
Placed tile and top of the placement run            pass      0 failed
Tile with one register moved by 5 um                fail      5.000 um offset
Top with one sample RAM in R90 and tile 4 moved     fail      3 failed
  by 3 um
Tile with ``sbuf_ce`` on the south edge             fail      1 failed
Placed top of run 010                               pass      0 failed
Top of run 010 with u_sample_ram_4 moved 13 um      fail      1 failed
  further west
==================================================  ========  ==============

1 GHz grade
-----------

The grade keeps release 1.0's floorplan at both levels, so that it drops
into the same place in the chip. Its floorplan stages read the die and the
core margin from release 1.0's final DEF of each level rather than deriving
them from the synthesized area, and the rest of the floorplan comes from
the release's own hooks (pins, tile and RAM places, regions, power grid,
bit-slice grid).

======================  ==========================  ============================
Item                    Tile                        Top
======================  ==========================  ============================
Die                     54.864 x 76.410 um          555.984 x 273.510 um
Core margin             1.08 um                     2.16 um
Outline goal (locked)   4,192.0 to 4,192.3 um2      152,060 to 152,075 um2
Netlist                 release, 14,880 cells       release 1.1's RTL at 1 ns
Utilization at outline  58.05%                      (set by tiles and RAMs)
======================  ==========================  ============================

The top's floorplan still derives the die from the tile and RAM sizes, the
channels and the bands, and fails unless that equals release 1.0's outline,
because every tile and RAM place follows from the same numbers.

With the outline fixed, the utilization band of 57% to 59% leaves synthesis
about 1.6% of growth. Synthesis of the tile at 1,000 ps grew the cell area by
7.9%, which would have put the tile near 62%, so the tile keeps the release's
netlist and meets the grade's period in the layout (see the timing plan).

Open items
----------

* At the first placement the top missed by 1.26 ns on paths that crossed
  the die with logic on them. Once every crossing ran flop to flop and the
  place stage repaired setup, the placed top met with +315 ps at SS with
  ideal clocks (runs table, run 004). A global route estimate of the same
  database read +151 ps, so the 500 um hops lose about 170 ps to real wires.
* After the repair on global routes, the route of run 010 has one edge one
  track over the routing reserve, in the west strip by the north band, where
  the repair placed hold buffers (run record 010). The strips are narrowest
  where an M5 strap column meets a tile's table and sample pins, since the
  column pitch of 65.232 um is 0.432 um more than twelve strap pitches.
* The static drop and the clock tree of the final layout are in the run
  records (run 011: VDD 1.31% and VSS 1.46% at the top, 516.3 ps insertion
  and 41.0 ps skew).
