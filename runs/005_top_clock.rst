Run 005: designed clock tree of the top, through detailed routing
==================================================================

The top was taken from placement through its own clock tree, timing repair,
global routing and detailed routing, at commit 9f33516 with the clock and
routing scripts of this record added. The tile was represented by views
written from a clock tree built on the placed tile in a scratch session,
because the tile's own clock stage did not exist yet. Figures across the
tile boundary, and the tile's own insertion, are therefore estimates. The
RAMs have a typical model only.

The tree
--------

The clock enters at the south end of the west edge. The tree is built by
script and found by query, and the tree builder is used only below the taps.

==========================  =====  ================  ==========================================
Level                       Cells  Cell              Place
==========================  =====  ================  ==========================================
trunk                       4      BUFx24            west strip up to the middle channel, then
                                                     east to the root at (281.9, 136.8) um,
                                                     413 um in 138 um steps
H-tree nodes                2      BUFx24            middle channel, x 151.6 and 412.6 um
leaves                      8      BUFx24            middle channel, between facing tiles
tile pins                   16     BUFx12f           1.5 um from each tile clock pin
RAM pins                    32     BUFx12f           beside each RAM clock pin, in the gap
taps                        38     BUFx12f           per tile half, west strip, east strip,
                                                     each clock gate, reg_clk flops
delay buffers               129    BUFx2             ahead of early taps and tile buffers
local trees                 464    tree builder      below the taps and clock gates
==========================  =====  ================  ==========================================

The trunk and the H-tree have double width and spacing. Clock nets that
reach no register are routed on M5 to M7. Each pair of leaves 65 um apart is
driven as one fork from its H-tree node, which took out one buffer level
(30 ps). ``reg_clk`` has its own taps at its pin on the north edge.

Each tap's tree is balanced by the tree builder on its own, and each tile
carries its own tree behind its pin. The clock script times every group of
flops at SS, the tiles at their pin plus the delay of the tile's tree that
the view tables against the pin's slew, and puts delay buffers ahead of each
early group until its middle is within a few ps of the latest group of its
clock. The RAM clock pins are left at the tile pins' arrival, about 100 ps
ahead of the flops, as the plan has it.

Results
-------

The clock figures come from the project's clock report, which reads the
arrival at SS at every flop of the top and at every tile clock pin plus the
tile's tree. Setup is at SS and hold at FF. Cells are standard cells without
taps, and utilization is the router's figure with the macros.

=================  ========  =======  =========  =========  =====  ========  ===  ======  ======
Stage              Wires     WNS      Hold (FF)  Insertion  Skew   Overflow  DRC  Cells   Util.
=================  ========  =======  =========  =========  =====  ========  ===  ======  ======
placement          estimate  +182.4   (+0.1)     ideal      ideal                   20,309  68%
clock tree         estimate  +57.8    +8.4       499.3      22.7                    23,082  68%
global route       routes    +93.8    +7.5       567.5      41.7   0                24,874  68%
detailed route     RCX       +178.9   +4.5       547.8      45.3             0      24,874  68%
=================  ========  =======  =========  =========  =====  ========  ===  ======  ======

All times are in ps, and TNS is 0 at every stage. The placed row has ideal
clocks and its hold is at any corner. The routed top reads:

::

   clock report: build/mlse_top/route.odb, wires from routed wires, extracted
   top flops    3905    502.5 to   547.8 ps, mean 526.2
   flops of 16 tiles    507.3 to   545.2 ps
   insertion 547.8 ps (limit 595), skew 45.3 ps (limit 100)
   PASS clock tree

Global routing of the repaired top ends with no overflow on any layer. Its
tightest place is 122% of what detailed routing can fill, at (383, 242) um
over the sample RAM of column 5, and 2% of the die is above 100%. Detailed
routing took 2.8 minutes on 5 threads and ended with no violation.

What changed on the way
-----------------------

- The placed tile's view has an ideal clock, so its clock pin shows all
  2,708 tile flops (678 fF), and the buffer at each tile pin took 256 ps. A
  view written from a tile with its own tree shows 7.7 fF, and carries the
  tree's delay in its ``min_clock_tree_path`` and ``max_clock_tree_path``
  tables (113 to 165 ps by slew) and in its arcs. The timer does not add
  those tables to checks at the top, but the arcs include the tree, so the
  top is timed right once the views come from a clocked tile.
- The first tree had three more trunk buffers and one more H-tree level. At
  global route its trunk took M4 and M5 and came 57 ps later than
  estimated, and insertion reached 624 ps. Clock layers M6 and M7 alone
  crowded M6 over the sample RAMs, and setup at global route fell to
  -194 ps. Clock layers M5 to M7 with BUFx24 trunk buffers 138 um apart,
  and then the forked pairs of leaves, brought insertion to 568 ps.
- In ``reg_clk`` the clock gates first shared one tap, and the flops behind
  them came 35 to 80 ps after the plain flops, so 270 endpoints in the
  register port missed hold before repair. Each gate now has a tap of its
  own that the balance can delay, and about 160 remain, mostly scan links.
- The trunk rule was first given after the balancing. The estimates count
  its width, and the balance then aimed 55 ps too late. The rule now comes
  first.

==================================  ==========  =========  ======  ========
Tree                                Insertion   Skew       WNS     Overflow
                                    at routes   at routes
==================================  ==========  =========  ======  ========
first, clock layers M4 to M7        624.3       37.4       +96.6   0
clock layers M6 and M7              593.7       58.4       -194.1  0
M5 to M7, BUFx24, 138 um steps      592.6       43.1       +97.3   0
forked leaf pairs (this record)     567.5       41.7       +93.8   0
==================================  ==========  =========  ======  ========

The check
---------

The clock report fails when insertion is over 595 ps or skew over 100 ps,
and when it cannot find every tile pin, RAM pin and top flop. On a copy of
the clock-tree database in which the 15 buffers of one tap's tree were
removed, so that one tap drives its 177 flops alone, it failed:

::

   top flops    3905    402.4 to   708.1 ps, mean 494.5
   insertion 708.1 ps (limit 595), skew 305.7 ps (limit 100)
   FAIL insertion 708.1 ps is over 595.0 ps
   FAIL skew 305.7 ps is over 100.0 ps

Open
----

- The balance is made on placement estimates, which put the flops within
  23 ps. After routing they spread over 45 ps. The groups are not balanced
  again on routed wires.
- Hold repair added 2,528 buffers at the clock tree and 1,667 at global
  route, 4,349 in all (17% of the cells). Most go to the sample inputs into
  the framer, which meet the port budget at the mean arrival with 5% derates
  on a 520 ps tree, and to the register port's copies and scan links. At
  global route the setup repair resized 1,091 cells for slack and area, and
  the hold repair after it added most of its buffers.
- With the views of the placed tile, which have an ideal clock, the tile
  pins come 250 ps late and the balance would push the whole tree over the
  insertion limit. The top needs the tile's views from its clocked database.
- Not checked: clock slew at every pin at each corner, sign-off timing with
  its own extraction, the tile's real insertion, the shift mode, IR drop and
  the GDS.
