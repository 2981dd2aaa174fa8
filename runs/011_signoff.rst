Run 011: one make signoff of both levels from a clean checkout
==============================================================

We cloned commit 9b4a18f into an empty folder with an empty build and ran::

   make signoff SIGNOFF_FLAGS="--record -j 11"

It cleans the build, takes the tile through every stage to GDS, its timing
report and its routed views, then the top on those views, runs the sign-off
command on the tile and then on the top, and ends with the project's checks.
It took 75 minutes (THREADS=8). The flow's results were the same, file for
file, as those of the working build of the same commit. ``--record`` wrote
the figures to ``runs/signoff.csv``, so the record item of both runs had
nothing to compare. The lock item had nothing to compare in the clone, which
has no locked copy beside it; ``signoff lock`` in the working checkout
passed.

Verdicts::

   SIGNOFF PASS mlse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Both sign-off runs were then repeated on the same build, at commit 11bd67e
(documents only after 9b4a18f), without ``--record``, so that the record
item compared the figures with the committed ``runs/signoff.csv``::

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

ECO stage
---------

From ``build/<level>/eco.rpt``::

   mlse_tile
   eco before, extracted: SS setup 63.6 hold 20.3, FF setup 245.2 hold 5.6, TT setup 204.5 hold 11.1, 0 slew, capacitance or fanout violations
   eco changes: 211 cells added, 8 resized, 0 removed, 438 nets routed again
   eco added: 211 BUFx2_ASAP7_75t_L
   eco routing: 0 violations after fill, 0 antenna violations

   mlse_top
   eco before, extracted: SS setup 187.7 hold 23.1, FF setup 367.6 hold 5.0, TT setup 304.1 hold 12.3, 0 slew, capacitance or fanout violations
   eco changes: 672 cells added, 204 resized, 0 removed, 1650 nets routed again
   eco added: 27 BUFx4_ASAP7_75t_L
   eco added: 645 BUFx2_ASAP7_75t_L
   eco routing: 0 violations after fill, 0 antenna violations

Both ECOs repaired hold up to the levels' 7 ps on the extraction. At the
top the setup repair resized one cell for its 190 ps margin, and the hold
repair resized the rest (RSZ-0132 counts 227 resizes, some of the same
cells, 204 of which differ from the routed layout in the end).

Timing stage against sign-off
-----------------------------

=====================  ==================  ==================  ==================  ==================
Worst slack            Tile, flow          Tile, sign-off      Top, flow           Top, sign-off
=====================  ==================  ==================  ==================  ==================
Setup, func SS         +63.6 ps            +63.7 ps            +193.0 ps           +192.9 ps
Hold, func FF          +7.2 ps             +7.2 ps             +11.3 ps            +11.4 ps
Hold, func TT          +14.6 ps            +14.6 ps            +18.1 ps            +18.0 ps
Setup, shift SS        +3675.3 ps          +3675.5 ps          +2489.8 ps          +2488.8 ps
=====================  ==================  ==================  ==================  ==================

The flow's timing stage and sign-off agree within 0.3 ps in func mode at
both levels, and within 1.0 ps in shift mode.

Figures
-------

==============================  ====================  ====================
Figure (sign-off)               Run 008               Run 011
==============================  ====================  ====================
Tile setup, SS                  +46.2 ps              +63.7 ps
Tile hold, FF                   +11.2 ps              +7.2 ps
Tile cells                      18,736                17,853
Tile cell area                  2,616.1 um2           2,542.5 um2
Tile power (TT)                 6.57 mW               6.51 mW
Tile static drop                0.27%                 0.28%
Top setup, SS                   +183.4 ps             +192.9 ps
Top hold, FF                    +6.6 ps               +11.4 ps
Top cells                       24,575                23,176
Top power                       273.1 mW              268.7 mW
Top static drop, VDD and VSS    1.48%, 1.37%          1.31%, 1.46%
Top clock insertion and skew    519.2 ps, 38.4 ps     516.3 ps, 41.0 ps
                                (project check)       (project check)
Top routed wire length          1,078,654 um          721,440 um
Mutants, top (all, control)     96.7%, 100%           100%, 100%
Mutants, tile (all, control)    93.3%, 95.0%          96.7%, 95.0%
Die areas (goals 4,280 and      4,192.2 and           4,192.2 and
155,100 um2)                    152,067 um2           152,067 um2
==============================  ====================  ====================

The run 008 tile mutant figures are from its whole run, with three
survivors. Top power is at the sign-off's power corner, with the RAMs
unpowered in their model.

Project checks (``make checks``, same build)::

   check-scan mlse_tile: PASS, 8 chains of 344 to 345 flops, at least 256 bits each at the expected polarity
   check-scan mlse_top: PASS, 9 chains of 770 to 6009 flops, at least 256 bits each at the expected polarity
   check-xprop mlse_tile: PASS, 879 cycles, 0 unknown control samples, 0 unknown data samples, 28 of 28 decision beats
   check-xprop mlse_top: PASS, 1135 core cycles, 129 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs
   check-targets mlse_tile: PASS, SLVT 6.2%
     ok   VDD: 1.31% at the top and 0.26% in the tile, 1.57% (at most 2%, 1% and 3%)
     ok   VSS: 1.46% at the top and 0.28% in the tile, 1.74% (at most 2%, 1% and 3%)
   check-targets mlse_top: PASS, SLVT 0.4%
   flat timing func SS: worst setup slack 63.6 ps, worst hold slack 26.4 ps
   flat timing func FF: worst setup slack 363.4 ps, worst hold slack 7.2 ps
   insertion 516.3 ps (limit 595), skew 41.0 ps (limit 100)
   PASS clock tree

Notes and what was not judged
-----------------------------

- DRC at the top ran the kit's deck on 314 of the die's 1,568 windows, as
  the sign-off command draws them, and 197,576 markers in 13 rules that
  stock blocks also break were not judged. The RAMs have no layout and stand
  as their LEF pins.
- The bench's runs took 46 s together at the top, over the 40 s that the
  sign-off command asks for, which it notes and does not fail.
- Global routing of the top: the first route, which the floorplan is judged
  on, has no edge over the routing reserve (tightest area 98% of what
  detailed routing can fill). After the repair on global routes, one edge in
  the west strip is one track over the reserve (run 010).
- The tile's hold at FF is +7.2 ps, lower than run 008's +11.2 ps, because
  its margin now follows the measured disagreement (run 009). The flat hold
  figure of the chip is +7.2 ps against +6.4 ps in run 008.
