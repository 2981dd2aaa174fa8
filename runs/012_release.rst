Run 012: release 1.0, make signoff with the release bars and make views
=======================================================================

We cloned commit c6ac2f7 into an empty folder beside the working checkout,
with an empty build, and ran the two commands that the README gives for a
release::

   make signoff SIGNOFF_FLAGS="--release -j 11"
   make views

``make signoff`` cleaned the build, took the tile to GDS, its timing report
and its routed views, then the top on those views, ran the sign-off command
with the release bars on the tile and then on the top, and ended with the
project's checks. It took 70 minutes at THREADS=8, and ``make views`` 2 minutes more. The commit adds the top's
timing models and abstract, the hand-off views and their read-back to
run 011's flow, and a guard in the top's constraints that leaves out the
drivers when the views are written. The layout is the same as run 011's:
the routed and final DEF and the synthesized netlist of both levels are the
same files, and the SPEF differs only in its date line.

Verdicts::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both release runs were repeated on the same build at commit c120fa0, which
adds documents, run records and a comment in the top's sign-off
configuration to c6ac2f7, with the same verdicts::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release bars leave nothing open: signoff/pending is empty, the lock item
compared the limits files with the locked copy and passed, and the record
item held the figures to ``runs/signoff.csv`` from run 011 and passed, so
that file is unchanged.

Sign-off figures
----------------

From ``build/signoff/<level>/report.json``, both with ``release`` true
and nothing in ``not_run``:

========================  ===============  ===============
Figure                    mlse_tile        mlse_top
========================  ===============  ===============
Setup slack, SS           +63.7 ps         +192.9 ps
Hold slack, FF            +7.2 ps          +11.4 ps
Synthesized cells         14,880           10,545
Placed cells              17,853           23,176
Die area                  4,192.2 um2      152,067.2 um2
Power at TT, workload     6.51 mW          268.65 mW
Static IR drop            0.28%            1.46% (VSS)
Mutants, all and control  96.7%, 95.0%     100%, 100%
Lines and branches        99.4%, 99.4%     99.4%, 98.9%
DRC violations            0                0 (197,576 markers in 13 stock
                                           rules, not judged)
========================  ===============  ===============

From the top's run::

   PASS  bench        14 of 14 items passed, 112 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 453 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 2736 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 115 s
   PASS  record       16 of 16 items passed, 0 s

Project checks
--------------

``make checks`` at the end of ``make signoff``::

   check-scan mlse_tile: PASS, 8 chains of 344 to 345 flops, at least 256 bits each at the expected polarity
   check-scan mlse_top: PASS, 9 chains of 770 to 6009 flops, at least 256 bits each at the expected polarity
   check-xprop mlse_tile: PASS, 879 cycles, 0 unknown control samples, 0 unknown data samples, 28 of 28 decision beats
   check-xprop mlse_top: PASS, 1135 core cycles, 129 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs
   check-targets mlse_tile: PASS, SLVT 6.2%
   check-targets mlse_top: PASS, SLVT 0.4%
   flat timing func SS: worst setup slack 63.6 ps, worst hold slack 26.4 ps
   flat timing func FF: worst setup slack 363.4 ps, worst hold slack 7.2 ps
   flat timing shift SS: worst setup slack 2485.5 ps, worst hold slack 26.4 ps
   flat timing shift FF: worst setup slack 3146.4 ps, worst hold slack 7.2 ps
   insertion 516.3 ps (limit 595), skew 41.0 ps (limit 100)
   PASS clock tree

Hand-off views
--------------

``make views`` wrote 20 views to ``build/views`` and read them back. From
``build/views/check.rpt``::

   mlse_top: GDS top cell 555.984 x 273.510 um as in the abstract, 16 fakeram7_256x32, 16 fakeram7_64x256, 16 mlse_tile
   mlse_top: physical netlist 912474 instances, final DEF 912474 components

   level     mode  corner  setup    hold   ports  unconstrained
   mlse_top  func  SS       193.7    32.0    342  0
   mlse_top  func  FF       371.9    11.3    342  0
   mlse_top  shift SS      2490.5    32.0    342  0
   mlse_top  shift FF      3154.8    11.3    342  0

   level     corner check  explicit in  explicit out  model    at port
   mlse_top  SS     setup       -0.00        +16.51   -1.74   scan_out[8]      329 ports
   mlse_top  FF     hold        +0.00         +8.09   +1.42   smp_data[253]    329 ports

   level     corner check  hand-off SDC less sign-off   model less sign-off   ports
   mlse_top  SS     setup   -41.19 to  -32.12         -34.89 to  -16.54  44
   mlse_top  FF     hold    -23.38 to  -15.63         -20.55 to   -6.87  44

   views: PASS

The netlist, SPEF and hand-off SDC read the top's worst setup at SS 0.8 ps
above sign-off's (193.7 against 192.9 ps) and its worst hold at FF as
sign-off does (11.3 ps). Each timing model, timed at its ports with the
reference arrivals written into the budgets and the constraints' derates,
lies within 2 ps of its netlist at every corner (at most 1.1 ps for the
tile, 1.9 ps for the top).

At the outputs, whose slack sign-off lists port by port, the hand-off SDC
reads 6 to 41 ps below sign-off. The SDC takes one reference register for
the budgets at all three corners (``u_slice_6.smp_data[3]`` on ``clk``),
where sign-off takes one a corner (``u_slice_15.chain_out[4]`` at SS). The
clock reconvergence credit between the reference and each output's
launching register differs with that choice. The "explicit out" column is
a second, smaller effect of the comparison itself: at an output the
written-in arrival is the reference's mean arrival, which carries no such
credit. Every difference is on the side of less slack.

What was not run
----------------

- DRC at the top ran on the sign-off command's sample of windows, and the
  rules that stock blocks break were not judged.
- The RAMs' timing rests on their one typical view, and their power on that
  view and the configured figure that sign-off adds on top of it (72.0 mW
  of the top's 268.65 mW: the macros' 256.45 mW are the 16 tiles at the
  tile's own 6.51 mW, 80.36 mW from the RAMs' Liberty and the 72.0 mW), so
  both are estimates, and the power likely high.
- The input ports' slack in the top's timing model was compared with the
  netlist's and not with sign-off's, because sign-off lists the worst path
  of each endpoint and not of each input.
