Run 014: the 1 GHz grade
========================

The 1 GHz grade is release 1.1's function closed at 1.000 ns in release
1.0's outlines, pins, clock entry and grid (timing plan; floorplan notes,
"1 GHz grade"). Its levels are ``mlse_tile_1g`` and ``mlse_top_1g`` in
``flow/``, which read the release's hooks and constraints, and its
configurations are ``signoff/mlse_tile_1g.toml`` and
``signoff/mlse_top_1g.toml``. This record covers the trials that set the
tile's method, the review that followed, and the first layouts of record
with their sign-off runs, all on the development build at THREADS=8.

Synthesis trials
----------------

Timed at 1,000 ps with the grade's constraints, run 013's tile missed by
72.4 ps with a total negative slack of 10,684 ps. Its worst path is broken
down by stage in the timing plan.

=======================================  ======  ==========  =====  ==========
Tile netlist                             Cells   Area (um2)  SLVT   At outline
=======================================  ======  ==========  =====  ==========
Release, synthesized at 1,136 ps         14,880  2,071.1     0%     58.05%
LVT, synthesized at 1,000 ps             16,423  2,235.1     0%     about 62%
LVT and SLVT, synthesized at 1,000 ps    14,481  2,027.2     33.1%  about 57%
=======================================  ======  ==========  =====  ==========

The LVT netlist at 1,000 ps is 7.9% larger, past the 57 to 59% band of the
fixed outline. The netlist with SLVT leaves no room under the 35% cap for the
repairs that follow it. The grade's tile therefore keeps the release's
netlist (synthesis at 1,136 ps gives the same file) and meets 1,000 ps in
the layout.

Trial placements
----------------

With SLVT allowed at placement, setup repair on the release's netlist
reached +44.2 ps at 1,000 ps, with 5,776 of 16,307 cells SLVT (35.4%, over
the cap). Repair swaps whole paths, so the flow now follows each setup
repair with a pass that swaps SLVT cells back to LVT, the most slack first,
wherever the worst path through the cell keeps a margin. A first version of
that pass took the placement to 10.0% SLVT at +6.3 ps, and the whole trial
(run B, no spare cells yet) closed both levels:

======================  ================  =================
Run B, flow's reports   Tile              Top
======================  ================  =================
Setup at SS             +30.5 ps          +119.3 ps
Hold at FF              +8.0 ps           +10.5 ps
SLVT                    13.5%             0.8%
Cells                   19,940            about 22,900
======================  ================  =================

The review of the plan (design review, rows 31 to 46) then found two faults
in the pass: it read the slack of the first output of a cell only (a full
adder went to LVT on its CON output while its SN output sat on the worst
path at +6.3 ps), and it swapped the tile's clock-tree buffers, of which 59
of 80 had gone to LVT, spreading the tile's flop arrivals over 40.6 ps at SS
against 14.1 ps in the release. It also found that the top's hold at FF
(+10.5 ps) fell under the release's +11.4 ps. The pass now takes the least
slack over every output, leaves any cell with a pin on a clock net alone,
and gives SLVT back on the worst path until it holds its margin; the ECO
stages repair hold to 8.5 ps in the tile and 12 ps at the top.

Layouts of record
-----------------

With spare cells in both floorplans and the corrected pass, the stages
reported::

   place: vt recovery: 4308 of 5688 SLVT cells back to LVT at a margin of 15 ps (9 given back), worst slack 44.5 ps before and 15.0 ps after
   cts:   vt recovery: 5171 of 7030 SLVT cells back to LVT at a margin of 15 ps (7 given back), worst slack 22.7 ps before and 15.0 ps after
   cts:   vt mix: 2120 of 17552 cells are SLVT, 12.1% (limit 35%)
   route: vt recovery: 4574 of 6928 SLVT cells back to LVT at a margin of 30 ps (0 given back), worst slack 41.7 ps before and 30.1 ps after
   route: vt mix: 2655 of 17890 cells are SLVT, 14.8% (limit 35%)

The tile's tree keeps its 89 SLVT buffers, with 124.4 to 135.2 ps of
latency at the tree builder's estimate. The tile's worst path at SS now
starts at the table registers and ends at the branch-metric registers,
through the same look-ahead add, with +41.9 ps at sign-off.

At the top, the repair on global routes (margin 60 ps) and the ECO stage
reported::

   eco before, extracted: SS setup 100.5 hold 18.7, FF setup 252.0 hold 2.6, TT setup 198.8 hold 11.3, 0 slew, capacitance or fanout violations
   eco changes: 2645 cells added, 313 resized, 0 removed, 5478 nets routed again

The 2,512 hold buffers among them lift every end at FF to the 12 ps margin.
A trial of the ECO stage alone at a 9 ps margin added 1,450 cells and ended
at +10.2 ps at FF, under the release's +11.4 ps, so the 12 ps margin stays.

Sign-off runs
-------------

On the development build at the commit that holds this record's flow
(``signoff run ... --record``)::

   SIGNOFF PASS mlse_tile_1g: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

   SIGNOFF FAIL mlse_top_1g (not signed off): 26 passed; failed: coverage, mutants, gatesim, faults; open: bench; not applicable: antenna, rebuilt, record

Every layout check of the top passed (timing in both modes at three corners
with +101.2 ps of setup at SS and +12.3 ps of hold at FF, clocks,
electrical, equivalence, frozen, DRC, LVS, IR, power). What failed all goes
back to one testbench run at the testbench's period (next section), and is
listed in ``signoff/pending``. The tile's run took 14 minutes and the top's
46, most of it in DRC.

The project's checks on the grade's layouts (``make grade-checks``) read::

   flat timing func: constraints constraints/mlse_top_1g.sdc, clk period 1000.0 ps
   flat timing func SS: worst setup slack 41.0 ps, worst hold slack 18.6 ps
   flat timing func FF: worst setup slack 235.4 ps, worst hold slack 8.5 ps
   insertion 520.6 ps (limit 595), skew 39.5 ps (limit 100)
   top flops off the clocks: 28 spare flops, left out of the window
   check-xprop mlse_top: PASS, 1170 core cycles, 117 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs, clk 1.000 ns
   check-targets mlse_top: PASS, SLVT 1.6%
   check_floorplan: PASS, 0 failed
   check_bitslice: PASS, 560 registers, largest offset 0.000 um, 0 beyond 1.0 um

The scan check shifted all nine chains (5,992 to 6,009 flops, and 771 on
``reg_clk``) and listed the 28 spare flops of the top and the 22 of each
tile apart. The IR split reads 1.49% (VDD) and 1.66% (VSS) at the top with
0.28% and 0.33% in the tile, 1.98% in all at the worst, against the 2%, 1%
and 3% shares.

Testbench period
----------------

The grade's design files give ``clk`` as 1.003 ns, so that the 10 ns
register clock drifts against it. The testbench toggles ``clk`` every half
period at its 1 ps resolution, and 0.5015 ns becomes 0.501 ns, so the clock
runs at 1.002 ns (the sign-off command's probe reads ``clk 1.002000``) while
the testbench plans its register-port writes from 1.003 ns. Its drift of
1 ps a cycle puts the block that ``polarity_reset`` places just after the
10 ns window 0.74 ns early, inside it, and the run's check that blocks reached
both ends of the window fails::

   polarity_reset: the blocks did not reach both ends of a register-port reset's window (cycle 13204, 13230408)

Every block decoded with an allowed polarity. The register clock's phase
moves 20 ps a cycle rather than 30, and the workload runs 0.2% slow. The
failing run takes the gate-level runs of ``polarity_reset`` with it, stops
the coverage and mutant checks, which need every run to pass first, and
leaves one planted fault (``field_no_reset``) that only this run catches
uncaught. These six items are listed in ``signoff/pending`` with that cause,
and the testbench stays as locked.

On a scratch copy of the design file at 1.004 ns (a half period of exactly
0.502 ns), not a configuration of the project, ``signoff run ... --only
bench,coverage,mutants`` passed all 16 runs, coverage (99.37% of lines,
98.94% of branches) and mutants (100% and 100%), and ``--only faults``
caught all 12 planted faults. Runs at 1.002 and 1.004 ns of the testbench
alone passed all runs.
