Integration notes
=================

These notes are for the chip team that places ``mlse_top`` between the
frequency-domain combiner and the demapper. The block is 555.984 x 273.510 um
and holds 16 hardened ``mlse_tile`` blocks and 32 RAMs. The ports and the
register map are in the interface specification, and every pin's place is in
the pin map. Figures here come from the release 1.0 build (run 012 in
``runs/``), unless a line names another run. Figures that rest on the RAMs'
typical-only models or on the tile's timing model are estimates, and are
marked so.

Release 1.1
-----------

Release 1.1 adds one register field, DEC_CONTROL.INVERT at 0x16, which
inverts the decisions per block (interface specification, "Decision
polarity"). Its reset value keeps release 1.0's polarity, so a chip that never
writes it sees release 1.0's behaviour. The tile is unchanged.

The change was made as an ECO on release 1.0's final database of the top,
which make still rebuilds as it was. Release 1.0 has no spare cells, so the
ECO places new cells in free sites near their loads rather than reusing
placed ones, and is a placement ECO, not a metal-only one. Every released
cell stays where it was, and only the nets whose pins changed were routed
again (``runs/013_eco.rst``). For the chip team this means:

- Ports, pins, outline, the clock tree's cells and the power grid are those
  of release 1.0, and so are the tile's views.
- The top's GDS, LEF, Liberty, netlists, SPEF and SDC are new and must be
  taken from release 1.1's ``make views``.
- Five registers were added: the field on ``reg_clk``, a third stage pair in
  the register port's request synchronizer, and two registers at the east
  edge. Each joined the scan chain of its neighbour, so chain 8 has 771 flops
  and chains 2 and 5 have 5,994 each. The longest chain, and so the shift
  time, is unchanged.
- Timing, clock insertion and skew, power and IR drop of release 1.1 are
  within a few tenths of a picosecond, a milliwatt or a hundredth of a
  percent of release 1.0's (``runs/013_eco.rst``).

Release 1.2, the 1 GHz grade
----------------------------

Release 1.2 adds a speed grade of the block at 1 GHz (period 1.000 ns) for
receivers that run each stream at 8 GS/s. It has release 1.1's function and
register map, and it drops into the same place as release 1.0 and 1.1:

- The outline (555.984 x 273.510 um), the pins, their order and layers, the
  clock and reset entry, the tile and RAM places and the power grid with its
  bump feed points are release 1.0's. The sign-off configurations hold the
  ports, pins, pin order and outline of both levels to release 1.0's final
  layouts.
- The port budgets are the same in ns: 510 ps outside on the sample bus,
  455 ps on the decisions, 4 ns each way on the register port. The register
  port and scan shift keep their 10 ns clocks. Everything inside the block
  runs 14% faster, so the chip's own paths to and from the block gain
  nothing and lose nothing.
- Power at TT on the workload rises from 268.7 mW (release 1.1 at
  1.136 ns) to 299.5 mW (the grade's workload at 1.004 ns, run 016), most of it
  the RAMs' configured estimates scaled with the clock (3.41 and 1.71 mW a
  RAM). The static drop is 1.48% (VDD) and 1.66% (VSS) at the top with
  0.28% and 0.33% in the tile, within the 2% and 1% shares (run 016).
- The views are built by ``make views`` into ``build/views_1g`` with the
  release's file names.
- The grade is timed at 1.000 ns, but its testbench, gate-level runs and
  power workload run ``clk`` at 1.004 ns (0.4% slow). At 1.000 ns the 10 ns
  register clock would keep one phase against ``clk``, and the register
  port's crossings would be simulated at that phase alone; at 1.004 ns the
  phase moves 40 ps a register cycle through the whole core period, and the
  half period of 0.502 ns is exact at the testbench's 1 ps resolution. A
  chip's own simulation of the block should likewise let the two clocks
  drift against each other.

Both levels of the grade carry spare-cell groups for later changes in metal
alone. Each group has 16 cells, fixed before placement, with every input
tied low by the group's tie cell (the flops' clock, scan input and scan
enable too) and every output open. The kit has no 2:1 multiplexer, so an
AO22x1 with one of the group's inverters on its select stands for one.

========================  ================  =========  ==============================
Cell                      Master            Per group  Role
========================  ================  =========  ==============================
Tie cell                  TIELOx1           1          ties every input of the group
Inverter                  INVx2             3
Buffer                    BUFx2             2
NAND2                     NAND2x1           2
NOR2                      NOR2x1            2
AOI21                     AOI21x1           1
OAI21                     OAI21x1           1
2:1 multiplexer           AO22x1            1          with an inverter on its select
XOR2                      XOR2x1            1          polarity changes
Scan flop                 SDFHx1            2          clock tied low, on no chain
========================  ================  =========  ==============================

===========================================  ======  =====
Places                                       Groups  Cells
===========================================  ======  =====
Tile: logic rows of the bit-slice grid       7       112
Tile: along the RAM-facing pins (north)      4       64
Top: register port                           1       16
Top: framer                                  2       32
Top: stream input strips                     2       32
Top: output sequencer                        2       32
Top: mouths of the middle channel            7       112
===========================================  ======  =====

That is 176 spare cells in each tile (1.0% of its 18,123 placed cells) and
224 at the top (0.9% of its 25,183), all LVT. Their instances are named
``spare_gNN_*`` and their tie nets ``spare_gNN_tie``, and
``scripts/spare_cells.py`` lists them from a DEF with their places. They
count in every cell figure of the grade. The spare flops are no clock sinks
and on no scan chain, so the timer lists their clock pins as unclocked. The
project's checks list them apart, and the scan chains keep release 1.1's
flops (5,992 to 6,009 a chain, 771 on chain 8).

Release 1.3, drain status on the 1 GHz grade
---------------------------------------------

Release 1.3 adds STATUS bit 3, BUSY, to the 1 GHz grade (interface
specification, "Status"). It is high while an accepted block is in flight,
from the cycle in which its start beat is taken until its 28th decision beat
is on the decision port, so software can see when the block has drained.
Releases 1.0 to 1.2 and the 880 MHz block read the bit as 0.

Before ``clk`` is stopped or ``rst_n`` is asserted between bursts, software
drains the block as follows:

1. Stop the sample stream after the last beat of a block, so that no block
   is left open. A block whose stream stops inside it stays in flight until
   a start beat or a core reset.
2. Read STATUS until bit 3 is 0. A read returns the level as it was at some
   moment in the 30 ns before the acknowledge, so the first read that returns
   0 comes at most about 30 ns after the last decision beat has left.
3. Stop ``clk`` or assert ``rst_n``. Every accepted block has then left the
   decision port.

Software reads bit 3 by the interface specification's rule on bits 1 and 3
("Status").

The change was made in metal alone on release 1.2's final layout of the
grade top, with the grade's spare cells (``runs/017_eco.rst``). Every cell,
its master and its place, fill included, the tile, the ports, pins, outline,
power grid and clock-tree cells stay release 1.2's, and only the wiring of
the 61 nets that the change touches moved. For the chip team this means:

- The block drops into release 1.2's place unchanged, with the same pins,
  abstract outline and power feed points. The sign-off configuration holds
  M8, V8 and M9 to release 1.2's as masks.
- 27 of the top's 224 spare cells are used (24 gates and three flops); 197
  stay free for later changes. ``make eco13-spares`` lists them.
- The three used spare flops take the names of the new registers
  (``core_busy``, ``u_sync_to_reg.meta[4]`` and ``u_sync_to_reg.sync_out[4]``).
  The level's register is on an ungated ``clk`` leaf of the west strip and the
  synchronizer on the leaf that clocks ``u_sync_to_reg``'s other stages.
- The new flops are on scan chains of their own clocks: ``core_busy`` joins
  chain 3 and the two synchronizer stages join chain 8, in that order, so no
  chain ends on a synchronizer's first stage. Chain 3 has 5,994 flops
  (5,993 in release 1.2) and chain 8 has 773 (771). The longest chain,
  chain 7 with 6,009 flops, and so the shift time, are unchanged.
- The views of release 1.3 are built by ``make views`` into
  ``build/views_13``, with the grade's tile and the ECO's top under the
  release's file names, and read back there like release 1.1's (below). In
  run 018 they read back whole, with the timing models within 1.93 ps of
  their netlists at every corner and the top's netlist at setup +20.3 ps
  (SS) and hold +12.3 ps (FF) in its hand-off constraints.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views``, from the
final databases of the build in the same checkout (for the top, release 1.1's
ECO database), and then reads them back there (below). At commit c6ac2f7 the
same command gives release 1.0's. Nothing in the folder names a file outside it, except the
ASAP7 libraries and the RAMs' LEF and Liberty.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``LEVEL.gds``                  Layout, with the standard cells as instances;
                               the top holds the tile's cell, and the RAMs as
                               empty cells
``LEVEL.lef``                  Abstract: pins, and obstructions over every
                               layer that the level uses
``LEVEL_SS.lib``, ``_TT``,     Timing model at each corner, each written in a
``_FF``                        session with that corner alone and without
                               drivers on the ports
``LEVEL.v``                    Gate netlist without filler and tap cells, for
                               timing
``LEVEL_physical.v``           Gate netlist with filler and tap cells and the
                               supply connections
``LEVEL.spef``                 Parasitics of the final layout
``LEVEL_func.sdc``,            Constraints of each mode, with every value
``LEVEL_shift.sdc``            written out and no file sourced
``check.rpt``                  The read-back report
=============================  ==============================================

``LEVEL`` is ``mlse_tile`` or ``mlse_top``. The kit's extraction rules have
one corner, so one SPEF serves SS, TT and FF, as it does at sign-off.

The same command writes the views of the 1 GHz grade into ``build/views_1g``,
from the grade's final databases, and reads them back there in the same way.
The grade keeps the module names, so its files have the names above. Its
constraints time ``clk`` at 1,000 ps. The flops of its spare-cell groups
(``spare_*``) have their clock pins tied, and the read-back lists those pins
apart instead of counting them as unclocked.

The timing models carry no derate. The block was signed off with 5% OCV
(0.95 early, 1.05 late) on every cell and net, the tile's model included, and
the chip's timing should apply the same to ``mlse_top``'s model. The
constraints name the driver ``BUFx4_ASAP7_75t_R`` by cell only, so they read
at any corner.

The port budgets in the SDC count from the clock's arrival at one reference
register of each clock (``-reference_pin``), chosen where the arrival lies
nearest the tree's mean at all three corners. Sign-off chooses that register
one corner at a time, and the two choices share different lengths of tree
with the registers that launch the outputs. With the hand-off SDC the
outputs' slacks therefore read up to 41 ps lower than sign-off's, never
higher (``check.rpt``).

Read-back
---------

The read-back runs in sessions that see only ``build/views`` and the kit. It
holds each GDS's top cell to its abstract's size, counts the physical
netlist's instances against the final DEF, and times each level's netlist
with its SPEF and SDC at SS, TT and FF in both modes. It fails on a missing
or empty view, a read error, a port or endpoint without constraints, and a
negative slack. Each timing model is then timed at its ports in a wrapper,
with the reference arrivals of the netlist written into the budgets and the
same derates, and compared with the netlist under the same constraints.
The table gives release 1.1's views (run 013). Release 1.0's top read
-1.74, -1.91 and -1.68 ps for setup and +0.95, +1.62 and +1.42 ps for hold
(run 012).

=========  ======  =====================  =====================
Level      Corner  Model less netlist,    Model less netlist,
                   setup (worst port)     hold (worst port)
=========  ======  =====================  =====================
mlse_tile  SS      -1.11 ps               -0.67 ps
mlse_tile  TT      -0.99 ps               -0.81 ps
mlse_tile  FF      -0.92 ps               -0.77 ps
mlse_top   SS      -1.75 ps               +0.94 ps
mlse_top   TT      -1.92 ps               +1.62 ps
mlse_top   FF      -1.68 ps               +1.42 ps
=========  ======  =====================  =====================

The check fails above 5 ps. Ports whose paths carry a timing exception
(``rst_n``, ``reg_rst_n``, ``scan_en`` and ``scan_in[7:0]`` at the top) are
left out, since no exception reaches a model's arcs.

Against sign-off's own timing the top's model reads its outputs 7 to 35 ps
lower, from the choice of reference register above. Sign-off lists the worst
path of each endpoint, which gives no figure for an input port, so the
inputs are compared with the netlist only. The written-in arrivals reproduce
the inputs' slack exactly.

The check was seen to fail with the budgets of two ports taken out of the
tile's SDC (two ports without delays and two unconstrained endpoints) and
with the tile's FF model in place of its SS model (model slack 158 ps from
the netlist's).

Pins
----

``mlse_top`` routes signals on M2 to M7. M8 and M9 carry only the power
mesh. The pin map gives every port group with its span and pitch.

=====  ============================================  ======
Edge   Ports                                         Layers
=====  ============================================  ======
West   ``clk`` and ``rst_n`` at the south end, then  M6, M4
       ``smp_data[255:128]`` (stream 1),
       ``smp_valid``, ``smp_start`` and
       ``smp_data[127:0]`` (stream 0)
North  The register port at the west end             M5
East   ``dec_valid``, ``dec_start``,                 M4
       ``dec_data[15:0]``, at mid-height
South  ``scan_en`` and ``scan_in`` in the west,      M5
       ``scan_out`` in the east
=====  ============================================  ======

Clock
-----

The clock enters on M6 at the southwest corner (``clk`` at y = 3.088 um),
beside the chip's divider. The block's own tree takes it to every flop, RAM
and tile. The chip's tree must deliver ``clk`` to the block's pin early by
the insertion below, so that the block's flops stand level with the
combiner's and the demapper's.

Arrivals from the ``clk`` pin, midway between early and late with the 5% OCV,
at the rising edge:

======  ==============  ==============  ==============  ==============
Corner  Top's flops     RAM clock pins  Tiles' clock    Tiles' flops
                                        pins
======  ==============  ==============  ==============  ==============
SS      468 to 507 ps   381 to 395 ps   374 to 387 ps   493 to 520 ps
TT      365 to 406 ps   310 to 323 ps   299 to 312 ps   388 to 413 ps
FF      304 to 345 ps   267 to 279 ps   255 to 267 ps   328 to 352 ps
======  ==============  ==============  ==============  ==============

A tile's flops are its clock pin's arrival plus the tile's own tree (119 to
133 ps at SS), read from the tile's netlist at its pin's slew. The RAM clock
pins join the tree at the tiles' pin arrival, so that read data launch early
and the RAMs keep their 50 ps hold.
The flat clock report (run 012) gives 516.3 ps insertion and 41.0 ps skew at
SS over every flop of both levels, against 595 ps and 100 ps. ``reg_clk``
enters on M5 at the north edge and reaches its 770 flops at 179 to 199 ps
(SS), 127 to 143 ps (TT) and 97 to 113 ps (FF).

Port budgets
------------

Each budget counts from the block's clock arrival at its reference register
(SS 482 ps, TT 381 ps, FF 321 ps on ``clk``, and 190, 136 and 106 ps on
``reg_clk``), so that it follows the block's tree. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

=============================  =======  ========================  ======
Ports                          Clock    Delay outside the block   Hold
=============================  =======  ========================  ======
``smp_*`` in                   clk      510 ps                    0
``dec_*`` out                  clk      455 ps                    0
``reg_*`` in and out           reg_clk  4,000 ps                  0
``scan_in[7:0]``, ``scan_en``  clk      0.6 of the period         0
``scan_out[7:0]``              clk      0.4 of the period         0
``scan_in[8]``                 reg_clk  0.6 of the period         0
``scan_out[8]``                reg_clk  0.4 of the period         0
=============================  =======  ========================  ======

``rst_n`` and ``reg_rst_n`` are asynchronous. Only the wire from each pin to
its synchronizer's first stage is bounded, to one core cycle, with no hold
check. In functional mode ``scan_en`` is held at 0 and ``scan_in`` reaches no
register.

Reset and bring-up
------------------

Both resets are active low and are synchronized inside the block.

1. Hold ``rst_n`` and ``reg_rst_n`` low for at least 100 ns with both clocks
   running, then release them in either order. The 100 ns cover the reset
   synchronizers, the per-tile reset pipeline and the crossing of the core's
   reset state to the register side.
2. Write the 14 tap registers and write 1 to COMMIT. Requests are taken from
   the third rising edge of ``reg_clk`` after ``reg_rst_n`` rises.
3. Poll STATUS until bit 0 (commit pending) is low and bit 2 (tables valid)
   is high. EPOCH reads 1 within 200 ns after that.
4. Start the sample stream. A beat is accepted from the eighth rising edge
   of ``clk`` after ``rst_n`` rises. Blocks that start before the rebuild
   completes in the core are discarded and counted in BLOCKS_DROPPED. A
   block that starts while step 3 polls may be decoded.

New taps are written and committed the same way while traffic runs. Each
block is decoded whole with the old or the new set. After a core reset
alone, the block restores the tables from the latest commit by itself. After
a register-port reset, software must commit again, because the record of the
commit is cleared with the port.

Scan
----

There are nine chains, stitched after the first placement. The lengths below
are release 1.1's, whose five new registers joined chains 2, 5 and 8
(release 1.0: 5,992 and 770). The scan flops
have only an inverted output, so a chain may invert. A chain passes from a
tile's clock, which is later, only into top flops on earlier branches, so no
lockup latch is needed.

=====  ==================================  =======  ======  =====================================
Chain  Ports                               Clock    Flops   Runs through
=====  ==================================  =======  ======  =====================================
0-6    ``scan_in[c]`` to ``scan_out[c]``   clk      5,992   chain ``c`` of tiles 0 to 15, then
                                                            the top's own flops of chain ``c``
                                                            (5,994 in chains 2 and 5)
7      ``scan_in[7]`` to ``scan_out[7]``   clk      6,009   as chains 0 to 6
8      ``scan_in[8]`` to ``scan_out[8]``   reg_clk  771     the register port's flops
=====  ==================================  =======  ======  =====================================

``scan_en`` is one port for all chains and drives the scan flops' enables
and the clock gates' test enables. The scan ports are on the south edge.

In scan shift both clocks run at 100 MHz, so a load takes 60.1 us.
``scan_en`` must be set before the shift clocks start and held while they
run, and must be 0 in functional operation. It is timed on ``clk`` and
reaches the ``reg_clk`` flops with one ``reg_clk`` cycle of bound. The
project's shift simulation (``make checks``) shifts a pattern through every
chain of the routed netlist.

Power
-----

The block runs on one supply, VDD and VSS, fed from the chip's bump array
through M9. Its M9 straps expect the VDD bumps at (15.492, 24.255) um plus
multiples of 50 um in x and y from the block's origin, and the VSS bumps
25 um further in both. Four straps of each rail, 1.6 um wide and 4 um
apart, stand under each bump column.

======================  ===========================================  =========
Figure                  Value                                        Source
======================  ===========================================  =========
Power at TT, workload   268.7 mW: the top's own cells 12.2 mW, the   run 012
                        16 tiles 104.1 mW, the RAMs 152.4 mW
                        (estimate)
Tile alone at TT        6.5 mW with the tile's own workload          run 012
Static IR drop, top     VDD 1.31%, VSS 1.46% of the 2% share         run 012
Static IR drop, tile    0.28% of the 1% share                        run 012
======================  ===========================================  =========

The static drop limit of 3% is shared as 2% in the top and 1% in each tile,
so the chip's grid above the block must not add to it. Each tile counts
with the power of the tile's own run. The RAMs' figure is the sum of what
their typical Liberty gives at the workload's activity (80.4 mW) and a
configured 3.0 mW for each sample RAM and 1.5 mW for each survivor RAM
(72.0 mW), which the sign-off configuration adds on top. It is an estimate,
and likely high by up to the 72.0 mW, and so is the RAMs' part of the drop.

RAM views
---------

The RAMs are ``fakeram7_64x256`` (sample) and ``fakeram7_256x32``
(survivor). Their Liberty has one typical view, which stands for every
corner with a wider derate (0.90 early, 1.10 late), and their layout is an
empty cell with LEF pins. The following are estimates until real views
arrive:

- Timing into and out of the RAMs at SS and FF, and the hold buffers on
  their inputs.
- The RAMs' share of power and IR drop.
- DRC and LVS inside the RAMs, which sign-off takes as black boxes.

With real views, the top must be routed again from the clock tree on (the
RAM clock buffers and the hold repair depend on the RAMs' pin timing), then
extracted, signed off and its views written again. The tile holds no RAM and
does not change.

Items to confirm
----------------

- The guard sequence. The block assumes the 64-symbol guard given in the
  specification ("Blocks and symbols"), as seen after derotation, the same for
  both streams. A different guard corrupts the start and the end of every
  block, so the transmitter's guard must be checked against it.
- The polarity of a decision bit. A decision bit of 1 is symbol +1 at the
  reset value of DEC_CONTROL. The demapper's owners must confirm that they
  expect this. From release 1.1 on, an inverted convention needs only a
  write of 1 to DEC_CONTROL after each register-port reset.
- The sample format. Stream 0 is in ``smp_data[127:0]``, sample ``j`` of a
  stream in bits ``16j + 15 : 16j``, I in the low byte, sample 0 earliest.
