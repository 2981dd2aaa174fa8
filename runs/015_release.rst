Run 015: release 1.2, from a clean checkout
===========================================

Release 1.2 is commit 7c3d948. A clean clone of it, with ``build`` a link to
an empty folder, ran::

   make signoff SIGNOFF_FLAGS="--release -j 11"
   make signoff-release-1.0 SIGNOFF_FLAGS="--release -j 6"
   make views

The second command started once the tile's sign-off run of the first had
ended, and ran beside the rest of it. ``make views`` ran after both. The
test command (``.ci/run``) on another clean clone of 7c3d948 with an empty
``HOME`` gave ``21 passed, 0 failed`` in 14 minutes.

Verdicts
--------

``make signoff`` took 149 minutes at THREADS=8: the layouts of every level
in about 9 minutes, then the four sign-off runs one after the other and both
sets of checks. The verdicts::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mlse_tile_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlse_top_1g (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: antenna, rebuilt

``make signoff-release-1.0``, 82 minutes beside it::

   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

and its ``make checks`` passed. The ECO's checks (``make eco-checks``) and
the grade's (``make grade-checks``) passed::

   check-scan mlse_top: PASS, 9 chains of 771 to 6009 flops, at least 256 bits each at the expected polarity, 48728 of 49108 flops on a chain, 380 spare flops on none (flops.txt)
   check-xprop mlse_top: PASS, 1170 core cycles, 117 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs, clk 1.000 ns
   check-targets mlse_tile: PASS, SLVT 14.6%
   check-targets mlse_top: PASS, SLVT 1.6%
   flat timing func SS: worst setup slack 41.0 ps, worst hold slack 18.6 ps
   flat timing func FF: worst setup slack 235.4 ps, worst hold slack 8.5 ps
   insertion 520.6 ps (limit 595), skew 39.5 ps (limit 100)
   check_floorplan: PASS, 0 failed
   check_bitslice: PASS, 560 registers, largest offset 0.000 um, 0 beyond 1.0 um

``make views`` then gave ``views: PASS`` for release 1.1's views in
``build/views`` and for the grade's in ``build/views_1g``, with the grade's
timing models within 1.92 ps of their netlists.

The grade's top failed only on the items in ``signoff/pending``, which the
release bars do not accept as open: the ``polarity_reset`` run at the
testbench period of 1.003 ns, its gate-level runs, the coverage and mutant
checks that cannot start while it fails, and the planted fault that only it
catches (run 014, "Testbench period"). Every layout check of the grade's top
passed, its frozen check and record included, and 11 of its 12 planted
faults were caught.

Release 1.0 and 1.1
-------------------

The rebuilt routed and final DEFs and synthesized netlists of the tile,
release 1.0's top and the ECO are the same files as in run 013 (sha256
compared), which were release 1.0's of run 012. The tile's and the ECO's
configurations passed with the release bars, lock and record included, and
so did release 1.0's own configuration of the top.

The grade against release 1.1
-----------------------------

Release 1.1's figures are run 013's at 1,136 ps, and the grade's this run's
at 1,000 ps. The top's row is release 1.1's layout (``mlse_top_eco1``)
against the grade's top.

============================  ================  ================
Figure                        Release 1.1       Grade
============================  ================  ================
Period                        1,136 ps          1,000 ps
Tile setup at SS              +63.7 ps          +41.9 ps
Tile hold at FF               +7.2 ps           +8.5 ps
Top setup at SS               +193.1 ps         +101.2 ps
Top hold at FF                +11.4 ps          +12.3 ps
Flat setup at SS              +63.6 ps          +41.0 ps
Flat hold at FF               +7.2 ps           +8.5 ps
SLVT share, tile              6.2%              14.6%
SLVT share, top               0.4%              1.6%
Placed cells, tile            17,853            18,123
Placed cells, top             23,281            25,183
Cell area, tile               2,542.5 um2       2,511.2 um2
Cell area, top                3,254.3 um2       3,450.0 um2
Wire length, tile             106,071 um        103,245 um
Wire length, top              722,819 um        723,933 um
Clock insertion, every flop   516.3 ps          520.6 ps
Clock skew, every flop        41.0 ps           39.5 ps
Power at TT, tile             6.51 mW           7.08 mW
Power at TT, top              268.7 mW          299.9 mW
IR drop, tile                 0.28%             0.33%
IR drop, top (worst rail)     1.46%             1.66%
Spare cells, tile and top     0 and 0           176 and 224
============================  ================  ================

Flat timing, insertion and skew are the project's checks (release 1.1's from
run 013's ``make eco-checks``). The top's IR drop is the worse rail (VSS);
VDD read 1.31% and 1.49%. The spare cells count in the placed cells and
the cell area. The top's extra cells are the ECO stage's hold buffers for
its 12 ps margin (run 014).

Where the tile's 72 ps came from
--------------------------------

The release's worst path, from ``u_acs.tail_q[11]`` to
``u_branch.metric_q[310]``, missed 1,000 ps by 72.3 ps on run 013's layout.
On the grade's layout it meets with +53.5 ps (a timing session on this
run's final database and parasitics at SS), 125.8 ps better:

===============================  =========  =========  ============
Part of the path                 Run 013    Grade      Slack gained
===============================  =========  =========  ============
Launch clock                     129.7 ps   128.7 ps   +1.0 ps
Clock to output (SDFHx4)         66.5 ps    58.2 ps    +8.3 ps
Logic to the capture flop        938.8 ps   820.8 ps   +118.0 ps
Capture clock with pessimism     123.2 ps   122.5 ps   -0.7 ps
Setup time                       25.5 ps    26.2 ps    -0.7 ps
Slack at 1,000 ps                -72.3 ps   +53.5 ps   +125.8 ps
===============================  =========  =========  ============

The logic now has 27 cells after the flop, 20 of them SLVT (5 of 31 in run
013), and the launch flop is an SLVT SDFHx4. So the 72 ps came from SLVT and
sizing on the loop's cells, as the timing plan expected. The clock tree and
the bit-slice grid are the release's and gave nothing, and no useful skew
was used. The tile's worst path is now another of the same loop, from the
table registers through the look-ahead add to ``u_branch.metric_q[400]``,
with +41.9 ps. The SLVT recovery keeps the tile at 14.6% SLVT, against 35.4%
after repair alone.

Unchecked
---------

- The grade's top is not signed off with the release bars, for the six
  pending items above. The coverage, mutant and planted-fault results of
  the grade at 1.004 ns come from scratch runs of run 014, not from this
  release run.
- The GDS files of the release levels differ in bytes from run 013's, and
  were not compared further. Their DEFs and netlists are equal.
- The rest is as in run 013: DRC at the top is the sign-off command's sample
  of windows, the RAMs have a typical view and configured power only.
