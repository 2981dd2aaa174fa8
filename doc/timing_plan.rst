Timing plan of the 1 GHz grade
==============================

The 1 GHz grade is release 1.1's function closed at a period of 1.000 ns in
release 1.0's outlines, pins, clock entry and power grid. Its configurations
are ``mlse_tile_1g`` and ``mlse_top_1g``. This note derives the grade's
budgets and breaks the release's worst paths down to show where the 136 ps
of the shorter period come from.

Budgets
-------

The corners, derates and uncertainties are the release's. At SS a path
gets the period less 35 ps of setup uncertainty, and its cells and wires
count 5% late, so a register-to-register path between flops clocked at the
same time has about (1,000 - 35) / 1.05 = 919 ps of nominal delay, setup
time included.

======================================  ==================  ===================
Budget                                  Release, 880 MHz    Grade, 1 GHz
======================================  ==================  ===================
Period of ``clk`` in ``func``           1,136 ps            1,000 ps
Setup and hold uncertainty              35 ps, 8 ps         35 ps, 8 ps
Derate, cells and wires                 0.95 and 1.05       0.95 and 1.05
Sample bus, delay outside               510 ps              510 ps
Sample bus, left to the input flop      626 ps              490 ps
Decisions, delay outside                455 ps              455 ps
Decisions, left from the output flop    681 ps              545 ps
Register port, each way                 4,000 of 10,000 ps  4,000 of 10,000 ps
Tile inputs, delay outside (0.6)        682 ps              600 ps
Tile outputs, delay outside (0.4)       454 ps              400 ps
Scan shift                              10,000 ps           10,000 ps
Clock insertion to every flop           at most 595 ps      at most 595 ps
Clock skew to every flop                at most 100 ps      at most 100 ps
SLVT share of each level's cells        at most 35%         at most 35%
IR drop, top and tile                   2% and 1%           2% and 1%
======================================  ==================  ===================

The sample bus and the decisions keep their outside delays in ns, because
the combiner's and the demapper's wires across the die do not change, so the
whole cut of 136 ps falls on the paths inside the block. The tile's own port
budgets stay fractions of the period (0.6 in, 0.4 out), as the tile's
constraints set them. The bounds on the reset pins and on the clock-domain
crossings are one core period, 1,000 ps at the grade.

The RAM power estimates scale with the clock, to 3.41 mW per sample RAM and
1.71 mW per survivor RAM. The IR drop rises with the power: 14% for the
clock alone, and more in the tile, whose repairs at 1 GHz add cells and
SLVT. Scaled by 1.3, the release's 1.31% and 1.46% at the top and 0.28% in
the tile stay within their shares.

The tile's loop
---------------

The tile's worst path in release 1.1's sign-off (run 013, ``func``, SS) runs
from ``u_acs.tail_q[11]`` through the look-ahead branch metric to
``u_branch.metric_q[310]`` and met 1,136 ps with +63.7 ps. Timed at 1,000 ps
on the same layout it misses by 72.4 ps, with a total negative slack of
10,684 ps (a timing session on run 013's final database and parasitics with
the grade's constraints).

==============================================================  ========  =====
Stage of the path (SS, run 013)                                 Delay     Cells
==============================================================  ========  =====
Launch clock, port to the flop's clock pin                      129.7 ps  4
Clock to output of ``tail_q`` (SDFHx4)                          66.5 ps   1
Tail decode (INV, AND2x6 with a fanout of 19)                   51.9 ps   2
Selection of the tail's table entry (AO22, OR2x6)               71.2 ps   2
Add of the predecessor's metric, low bits (FA, XNOR, AO/OA)     326.8 ps  11
Compare and select (AO21, OA222, OR2, INV)                      193.9 ps  7
Look-ahead branch metric carry (FA, MAJ, XOR2)                  295.1 ps  9
Capture clock, with 9.5 ps of pessimism removed (113.7 + 9.5)   123.2 ps  4
Setup uncertainty                                               35.0 ps
Setup time of ``metric_q`` (SDFHx1)                             25.5 ps
==============================================================  ========  =====

The data path is 1,005.3 ps from the clock pin, in the flop and 31 cells,
of which five were SLVT. The capture flop's clock comes 16.0 ps before the launch flop's.

We close the 72 ps in this order:

- SLVT on the loop's cells. The kit's SS tables give SLVT 15 to 20% less
  delay than LVT at the same size and load (INVx2, NAND2x1, AO21x1 and
  XOR2x2 at their first four load points), so the 26 LVT cells of the data
  path alone hold about 140 ps. The release ended with 6.2% of the tile's
  cells SLVT, so the 35% cap leaves room for the loop's cones.
- Sizing, where a stage drives a fanout (the tail decode) or a long wire.
- The bit-slice grid of the release, which already stacks each state's
  path metric, branch metrics and tails in one column beside their adders.
  We keep it and draw it tighter only if the placement shows wire delay on
  the loop.

Useful skew is not among them. The tile's tree builder already keeps 29 ps
of its own skew reserve against the 25 ps limit of the tile's setting, so a
useful skew would first need a wider tile share of the chip's 100 ps.

The RTL changes only if a report shows that these cannot reach the period.
Synthesis of the tile at 1,000 ps was tried first and gave 16,423 cells and
2,235.1 um2, 7.9% over the release's 2,071.1 um2. With the release's outline
that is about 62% utilization, over the 57 to 59% band, so the grade's tile
keeps the release's netlist, synthesized at 1,136 ps, and meets 1,000 ps in
the layout. Synthesis with SLVT cells allowed gave 2,027.2 um2 at 1,000 ps
with 33.1% of its cells SLVT, which leaves no room for the repairs after it
under the 35% cap.

Repair at placement swaps whole paths to SLVT: on the grade's first
placement it reached +44.2 ps with 35.4% of the cells SLVT. The grade's flow
therefore follows each setup repair with a pass that swaps SLVT cells back to
LVT, the most slack first, wherever the worst path through every output of
the cell keeps a margin (15 ps after placement and the clock tree, the route
stage's 30 ps on global routes). Registers, fixed and dont_touch cells and
the clock tree's buffers, which are SLVT on purpose, are left alone. A swap
also loads the cell's drivers differently, so cells on the worst path get
SLVT back until it holds the margin, or the slack it had before the pass.

The top
-------

The top's worst path in run 013 runs from ``smp_start`` through the framer's
pair select to ``u_framer.pair[2]`` and met 1,136 ps with +193.1 ps. Its
510 ps outside delay is absolute, so at 1,000 ps it keeps about +57 ps if the
layout stays as it is. The path holds six hold buffers (about 130 ps), which
the zero hold delay of the sample bus needs at FF. The next group, the reset
pins to their synchronizers' first stages, is bounded by one period and met
with +287.7 ps, so it keeps about +152 ps. The register-port paths have 4 ns
budgets and lose nothing. The paths that cross the die run register to
register inside the top, and the RAM paths have the RAMs' 10% derate on
their typical view.

The top's repair margin on global routes drops from 200 ps, which held the
release's port slack, to 60 ps, so that repair does not chase slack that the
shorter period no longer leaves.

Across the tile boundary
------------------------

Flat timing of run 013 found +63.6 ps of setup and +7.2 ps of hold at the
worst, both inside a tile. A path from the top into a tile gets 600 ps
outside at 1,000 ps, and a path out of a tile 400 ps. In the release's
tile, timed at 1,000 ps, the worst input path keeps +208.3 ps
(``u_feed.smp_data_q[17]``) and the worst output +310.0 ps (``scan_out[3]``),
so the boundary is not the limit.

Hold
----

Hold at FF must stay at least the release's: tile +7.2 ps, top +11.4 ps and
flat +7.2 ps. The flow reads hold at FF up to 0.6 ps better than sign-off,
and flat timing reads a tile's hold up to 0.5 ps worse than the tile alone,
so the grade's ECO stages repair hold to 8.5 ps in the tile and 12 ps at the
top, where the release repaired to 7 ps. Hold buffers stay LVT.

Spare cells
-----------

The spare flops have their clock, data, scan input and scan enable tied low,
like every other spare input, so they are no clock sinks, take no part in
the tree's balance, and are on no scan chain. The timer lists their clock
pins as unclocked, and the project's placement check counts those pins
apart by name (``spare_*``). Their outputs are open, so no path starts at
them.

Simulation period
-----------------

The layout, the constraints and the limits time the grade at 1.000 ns. The
grade's design files give the testbench, the gate-level runs and the power
workload ``clk`` at 1.004 ns, 0.4% slow, for two reasons:

- At exactly 1.000 ns the 10 ns register clock divides into ten core
  periods and keeps one phase against ``clk``. The register-port crossings,
  the commit handshake and the reset runs would then see one phase only,
  and the polarity runs could not place their writes inside a block.
- The testbench toggles ``clk`` every half period at 1 ps resolution. At
  1.004 ns the half period, 0.502 ns, is exact, so the clock runs at the
  period that the testbench plans its writes from. The register clock's
  phase then moves 40 ps a register cycle and passes through the whole
  core period in about 25 register cycles. The first choice, 1.003 ns, ran
  at 1.002 ns (0.501 ns a half), and one run's planned write landed inside
  the window it had to clear.

The throughput and power figures of the grade are measured at 1.004 ns and
say so.
