Run 016: release 1.2 at the testbench period of 1.004 ns
========================================================

Release 1.2 is commit eb0e3a9. It differs from run 015's commit 7c3d948 in
the grade's design files, which give ``clk`` 1.004 ns in place of 1.003 ns
(timing plan, "Simulation period"), in the pending list, whose six rows are
removed, and in documents. A clean clone of eb0e3a9 under the project's
parent folder, with ``build`` a link to an empty folder, ran::

   make signoff SIGNOFF_FLAGS="--release -j 11"
   make signoff-release-1.0 SIGNOFF_FLAGS="--release -j 6"
   make views

The second command started once the tile's sign-off run of the first had
ended (at 20 minutes) and ran beside the rest of it. ``make views`` ran
after both. The test command (``.ci/run``) on another clean clone of
eb0e3a9 with an empty ``HOME`` gave ``21 passed, 0 failed`` in 14 minutes.

Verdicts
--------

``make signoff`` took 154 minutes at THREADS=8 and ended with exit status 0:
the layouts of every level in about 10 minutes, then the four sign-off runs
one after the other and both sets of checks. The verdicts::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mlse_tile_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_1g: 32 passed; not applicable: antenna, rebuilt

All four ran with the release bars (``--release``), so nothing was open.
The lock, goals and record items passed in all four, and the frozen item in
the three that hold a layout to an earlier one (the ECO and both grade
levels). ``make signoff-release-1.0``, 84 minutes beside it::

   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

and its ``make checks`` passed. The ECO's checks (``make eco-checks``) and
the grade's (``make grade-checks``) passed with the same lines as run 015::

   check-scan mlse_top: PASS, 9 chains of 771 to 6009 flops, at least 256 bits each at the expected polarity, 48728 of 49108 flops on a chain, 380 spare flops on none (flops.txt)
   check-xprop mlse_top: PASS, 1170 core cycles, 117 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs, clk 1.000 ns
   check-targets mlse_tile: PASS, SLVT 14.6%
   check-targets mlse_top: PASS, SLVT 1.6%
   flat timing func SS: worst setup slack 41.0 ps, worst hold slack 18.6 ps
   flat timing func FF: worst setup slack 235.4 ps, worst hold slack 8.5 ps
   insertion 520.6 ps (limit 595), skew 39.5 ps (limit 100)
   check_floorplan: PASS, 0 failed
   check_bitslice: PASS, 560 registers, largest offset 0.000 um, 0 beyond 1.0 um

The spare-cell listing (``scripts/spare_cells.py``) on this run's final
DEFs gave ``spare cells: 176 in 11 groups, 0 used, 176 free`` for the
grade's tile and ``224 in 14 groups, 0 used, 224 free`` for its top, and
the grade's tile utilization check read 58.61%.

``make views`` then gave ``views: PASS`` for release 1.1's views in
``build/views`` and for the grade's in ``build/views_1g``; the grade's
timing models were within 1.92 ps of their netlists, as in run 015.

The grade's sign-off items at 1.004 ns, from the top's configuration::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.374%, 635 of 639; branches 98.936%, 279 of 282)
   PASS  mutants      2 of 2 items passed   (all 30 of 30, control 20 of 20)
   PASS  gatesim      24 of 24 items passed (synthesized and final netlists, every start)
   PASS  faults       12 of 12 items passed (field_no_reset caught by bench:run/test=polarity_reset)
   total pass 299.5 mW on the run test=workload, mode func, corner TT
   period/clk pass the workload test=workload runs clk at 1.004 ns, and the mode func signs it off at 1 ns

Layouts
-------

The grade's design files are read by the sign-off command alone: no layout
stage, constraint or check of the project reads them. The 49 DEF files and
netlists of every level (floorplan, placement, clock tree, routing and final
DEFs; the synthesized, stage and final netlists; the views' netlists of the
tile, the ECO and both grade levels) are the same files as run 015's
(sha256 compared, 49 of 49 equal). So the grade's layouts are run 015's, and
releases 1.0 and 1.1 are run 013's, which were release 1.0's of run 012.
Every timing, clock, area, wire, IR and DRC figure of the four sign-off
reports equals run 015's; only the testbench's figures, the power, the IR
drop that follows the power and the simulators' run times changed, as below.

Before and after
----------------

Run 015 ran the grade's testbench and workload with the design files at
1.003 ns, which the testbench ran at 1.002 ns (0.501 ns a half); this run
ran them at 1.004 ns. Both are timed at 1.000 ns.

=====================================  ======================  ======================
Item                                   Run 015 (clk 1.002 ns)  Run 016 (clk 1.004 ns)
=====================================  ======================  ======================
``bench:run/test=polarity_reset``      fail (cycle 13204)      pass
``gatesim:synth/test=polarity_reset``  fail from every start   pass
``gatesim:final/test=polarity_reset``  fail from every start   pass
``coverage:run``                       not measured            pass
``mutants:run``                        not measured            pass
``faults:field_no_reset``              not caught              caught by polarity_reset
Coverage, lines and branches           not measured            99.374% and 98.936%
Mutants caught, all and control        not measured            30 of 30, 20 of 20
Planted faults caught                  11 of 12                12 of 12
Bench runs passing                     15 of 16                16 of 16
Throughput (bench)                     16.000 symbols a cycle  16.000 symbols a cycle
Workload length                        3,550.1 ns              3,556.2 ns
Power at TT, top                       299.9 mW                299.5 mW
Power at TT, tile                      7.082 mW                7.069 mW
IR drop, top, VDD                      1.485%                  1.483%
IR drop, top (worst rail, VSS)         1.657%                  1.655%
IR drop, tile (worst rail)             0.326%                  0.326%
Sign-off verdict, ``mlse_top_1g``      FAIL (27 passed)        PASS (32 passed)
=====================================  ======================  ======================

At 16 symbols a cycle the grade carries 16 GS/s at its timed period of
1.000 ns; the testbench's 1.004 ns gives 15.94 GS/s of simulated time. The
power falls 0.13% with a clock 0.2% slower than run 015's effective
1.002 ns (the leakage does not follow the clock); the workload's energy,
1,064.9 nJ against 1,064.5 nJ, stays within 0.04%, as it should for the same
work. The tile's coverage and mutant
figures are unchanged (lines 99.44%, branches 99.39%, mutants 29 of 30 and
19 of 20, with the same two survivors as run 015).

Unchecked
---------

- The GDS files were not compared with run 015's in bytes; their DEFs and
  netlists are equal.
- The rest is as in run 015: DRC at the top is the sign-off command's sample
  of windows, the RAMs have a typical view and configured power only.
