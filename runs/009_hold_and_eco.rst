Run 009: why the flow and sign-off disagreed on hold, and the ECO stage
=======================================================================

Run 007 raised the tile's hold margin from 10 to 15 ps to clear a 1.9 ps
hold miss at FF on ``scan_in[0]``, where the route stage read +0.7 ps. That
cost 785 cells a tile. We looked for the cause on the routed tile of run 008
(build of e848480), timing it endpoint by endpoint in the router and
comparing each endpoint's slack with sign-off's own table of that build
(``timing/func/FF/sta.tsv``, 5,859 setup and 5,859 hold endpoints).

Cause
-----

Two things differed, and the corner, the derates and the mode did not. With
all three corners loaded or one, and with the SPEF read for each corner or
once, the route stage read the same FF hold (+12.9 ps).

- **Extraction.** The router's own ``extract_parasitics`` gave less wire
  resistance than sign-off's, on the same layout, RC rules and via
  resistance: 5.212 against 5.311 Mohm summed over the tile's 20,461 nets,
  lower on every net and by up to 106 ohm on one. OpenROAD's extraction of
  the tile's DEF gave sign-off's SPEF exactly, net for net.
- **When the constraints are read.** The port budgets take a reference
  register from the clock arrivals that the SDC sees when it is read
  (``at_mean_arrival``). Sign-off reads the SPEF first. The flow read the
  SDC first, on no wires at all, and picked a register whose arrival at FF
  was 72.8 ps where sign-off's was 70.6 ps. Every input path was then
  2.2 ps easier for hold in the flow, which is the run 006 miss.

======================================  =====================  ===================
Timing of the run 008 tile               Hold at FF, flow       Setup at SS, flow
                                         minus sign-off,        minus sign-off,
                                         worst endpoint         worst endpoint
======================================  =====================  ===================
Flow's extraction, SDC before SPEF       +4.5 ps                +1.2 ps
Sign-off's extraction, SDC before SPEF   +2.25 ps (ports)       +0.1 ps
Sign-off's extraction, SDC after SPEF    +0.6 ps                +1.1 ps
======================================  =====================  ===================

Positive numbers are endpoints where the flow was optimistic. The endpoints
where the flow reads hold worse than sign-off (by up to 14 ps) all have more
than 60 ps of hold.

We measured the tile inside the top as well: flat timing of the top with
every tile (the project's flat check, 3,000 worst hold endpoints at FF) read
each tile endpoint at most 0.5 ps worse than the tile alone. The 4 to 6 ps
that run 003 allowed for flat timing is not there on this design.

Fix
---

- Extraction runs in OpenROAD on the stage's DEF (``flow/common/extract.tcl``,
  named in ``tools/``), after routing and again after the ECO.
- Every timing session reads the parasitics first and the constraints
  after: the route stage reads the SDC on the global routes, the clock tree
  stage on the estimated tree, and the ECO, timing and view sessions after
  the SPEF.
- A new ECO stage works on the routed layout with that SPEF: design rules
  where one is broken, setup and hold repair, legalization of only the new
  and resized cells, and routing of their nets. A new timing stage times the
  extracted result at SS, FF and TT in ``func`` and ``shift``, a session each.
- The tile's hold margin is now 7 ps at the clock tree, on global routes and
  in the ECO, from the measured 0.6 ps (FF) and 1.2 ps (SS) and the 0.5 ps of
  flat timing, with the rest kept so that the chip's flat hold figure stays
  above its 6.4 ps of run 008. The tile's setup is repaired to 30 ps on
  global routes and to 47 ps in the ECO, so that it keeps the setup slack of
  its earlier sign-off.

Result on the tile
------------------

On the first tile built this way, the timing stage and a sign-off run of
slack, electrical and parasitics (``--only``) agreed to 0.1 ps:

===================  ====================  ==================
Corner and mode      Timing stage          Sign-off
===================  ====================  ==================
Setup, func SS       +63.6 ps              +63.7 ps
Hold, func FF        +7.2 ps               +7.2 ps
Hold, func TT        +14.6 ps              +14.6 ps
Setup, shift SS      +3675.3 ps            +3675.5 ps
===================  ====================  ==================

===========================  ==================  ==================
Tile figure                  Run 008             This build
===========================  ==================  ==================
Hold margin                  15 ps               7 ps
Cells after routing          18,736              17,642
Cells added by the ECO                           211 hold buffers
Cells in all                 18,736              17,853
Sign-off hold at FF          +11.2 ps            +7.2 ps
Sign-off setup at SS         +46.2 ps            +63.7 ps
SLVT share                   2.0%                6.3%
===========================  ==================  ==================

The tile gives back 883 cells, 14,100 over the block. The tile's own hold
figure is lower by design: its margin now follows the measurement. The
tile's ports ask the top for more hold in return, and the top's ECO added
595 hold buffers on the first build of the top on this tile.

The ECO
-------

On the first top built on this tile, ``repair_design`` in the ECO buffered
1,330 long wires and 1,555 nets over the tiles that break no limit (none of
slew, capacitance or fanout was violated), and setup at SS fell from
+122.1 to +45.1 ps. The ECO now repairs design rules only where the
extracted layout breaks one. The top's worst setup paths run from
``smp_valid`` into the framer, through hold buffers that the clock tree
stage put there for registers clocked 60 ps after the mean arrival. The
top's ECO repairs setup up to 190 ps and took it from +122.1 to +178.1 ps by
resizing 7 cells. The worst path is now the last flop of scan chain 6 to
``scan_out[6]`` across the die, already on the largest SLVT buffers. Run
010 cuts such chains at the flop nearest to their ``scan_out`` port.

Not checked here
----------------

The figures above come from single builds while the flow was changed. The
whole sign-off of both levels on the final build is in the next record.
