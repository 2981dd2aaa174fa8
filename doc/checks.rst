Project checks
==============

The sign-off command judges most of the design. We keep a few short checks of
our own for what it does not cover: the scan chains in simulation, a
four-state reset test, flat timing across the tile boundary, the targets
of the specification that it does not measure, and a register-port reset in
a commit transfer, which its bench item does not run. Each check exits non-zero on a
failure and also when it cannot run, so a missing file, an unread line, a
crash or a time-out fails. Each prints one summary line with its figure.

The make targets are in ``scripts/checks.mk``. Their inputs are make
variables, with the final results in ``build/<level>/`` as defaults, and the
work files go to ``build/checks/``. The flat timing and the clock report load
the settings of the top's flow level, which name its constraints and the
tile's views. The simulator command line is in ``tools/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 18 28

   * - Check
     - What it checks
     - Target
     - Run
     - Last result
   * - Scan shift
     - A random pattern is shifted through every chain with ``scan_en`` high
       and both clocks at 100 MHz. It must leave ``scan_out`` after exactly
       the traced chain length, bit for bit, at the polarity of the traced
       inversions. Every flop of the netlist, the tiles' included, must lie
       on a chain.
     - Scan chains of both levels
     - ``make check-scan-mlse_tile``, ``make check-scan-mlse_top``
     - PASS on the routed netlists in run 012 (c6ac2f7): tile 8 chains of
       344 to 345 flops, top 9 chains of 770 to 6009 flops
   * - Four-state reset
     - From an all-X start and 100 ns of reset, no control output is X or Z
       at a clock edge, and data outputs are known whenever their valid is
       high.
     - Resets in the interface specification
     - ``make check-xprop-mlse_tile``, ``make check-xprop-mlse_top``
     - PASS on the synthesized netlists in run 012 (c6ac2f7): tile 879
       cycles, top 1135 core cycles, no unknown sample, every decision beat
       out
   * - Flat timing
     - Setup and hold of the top with all 16 tiles linked from their netlist
       and parasitics, in func and shift, at SS and FF.
     - Clock, port and scan shift timing across the tile boundary
     - ``make check-flat-timing``
     - PASS in run 012 (c6ac2f7): func setup +63.6 ps at SS, hold +7.2 ps at
       FF
   * - Clock tree
     - Insertion and skew at SS over every flop of the top and of the 16
       tiles, the tiles' flops from their slow view at each clock pin's slew.
       Every other flop of the top must be on ``reg_clk``.
     - At most 595 ps insertion and 100 ps skew
     - ``make check-clock``
     - PASS in run 012 (c6ac2f7): 516.3 ps, 41.0 ps
   * - Targets
     - SLVT share of each level, tile utilization, IR drop of top and tile
       added per rail.
     - Vt mix, floorplan, IR drop
     - ``make check-targets-mlse_tile``, ``make check-targets-mlse_top``
     - PASS in run 012 (c6ac2f7): tile SLVT 6.2%, utilization 58.05%; top
       SLVT 0.4%, IR VDD 1.57% and VSS 1.74% with the tile's share
   * - Floorplan
     - Utilization, outline, channels, pin sides, layers, orientations and
       chains, with every flop of the placed tile and top on a chain.
     - Floorplan, pins, layers
     - ``make floorplan-check``
     - See the runs table
   * - Bit slices
     - Scripted registers within 1 um of their sites after legalization.
     - Bit slices
     - ``make bitslice-check``
     - See the runs table
   * - Placed design
     - Constraints that match nothing and unconstrained endpoints.
     - Constraints
     - ``make mlse_tile-check``
     - See the runs table
   * - Hand-off views
     - Every view of both levels read back from ``build/views`` alone: GDS
       against the abstract, the physical netlist against the DEF, netlist,
       SPEF and SDC timed in both modes at SS, TT and FF, and each timing
       model against its netlist at the ports (at most 5 ps apart).
     - Hand-off views
     - ``make views``
     - PASS in run 012 (c6ac2f7), models within 2 ps of their netlists
   * - Commit under register-port reset
     - The additional bench ``tests/mlse_commit_reset_tb.sv`` on the RTL of a
       top, in four states at its first clock's period. A register-port
       reset falls 0 to 11 ``reg_clk`` cycles after the COMMIT write's
       acknowledge and is held until 0.7 us after it. The read held across
       the release must return STATUS 0x0004, and the next commit must
       complete within 0.7 us. The run fails if the first commit after
       start-up outlasts the sweep, and the check fails unless the run ends
       without an error and with ``BENCH PASS``.
     - Register-port reset and table updates in the interface specification
     - ``make check-commit-reset``, with ``COMMIT_RESET_DESIGN`` naming the
       top's design file
     - See the README

Release 1.1
-----------

``make eco-checks`` runs every check above on the ECO's layout of the top
(``build/mlse_top_eco1``), with its final netlist, SPEF, DEF and database, its
synthesized netlist for the four-state test and its sign-off report for the
IR split, and leaves its work files in ``build/checks_mlse_top_eco1``. The
tile's inputs are unchanged. ``make signoff`` ends with it. In run 013
(2318e35) every check passed on the ECO's layout: 9 chains of 771 to 6,009
flops shifted at the expected polarity, the four-state test with no unknown
sample and all 56 decision beats, top SLVT 0.4% with the IR split, flat
setup +63.6 ps at SS and hold +7.2 ps at FF, and clock insertion 516.3 ps
with 41.0 ps of skew.

``make mlse_top_eco1-frozen-check`` writes the frozen layout's exceptions from
the ECO's reports and fails when they differ from the committed
``signoff/mlse_top_eco1_frozen.toml``. It runs in ``make signoff`` before
sign-off. With one removed cell deleted from the committed list it failed
with ``signoff/mlse_top_eco1_frozen.toml differs from the ECO's reports``, and
the script stops on a report without its summary line.

Release 1.2
-----------

``make grade-checks`` runs every check above on the layouts of the 1 GHz
grade (``build/mlse_tile_1g`` and ``build/mlse_top_1g``) and leaves its work
files in ``build/checks_mlse_top_1g``. It names the grade's flow levels, so
flat timing and the clock report read ``constraints/mlse_top_1g.sdc`` and the
grade tile's views, and the floorplan check reads the grade's routing and pin
settings. The four-state test runs at the period of the grade's constraints
(1,000 ps), and the targets take the IR drops of the grade's sign-off runs.
The floorplan and bit-slice checks run as ``check-floorplan`` and
``check-bitslice``, which read the build folders of the levels named and
build nothing, unlike ``make floorplan-check``. The run goes on past a
failed check, so that one run shows them all, and fails if any failed.

A first run on the grade's layouts from the flow of commit bbacbd1, which
places no spare cells yet and had no sign-off run, so that the IR split was
read from release 1.1's reports, passed every check but one. The tile's
utilization was 62.24% against 57 to 59%. Flat timing in func gave setup
+54.1 ps at SS and hold +7.8 ps at FF, the clock report 510.0 ps insertion
with 37.1 ps of skew, and the scan test 9 chains of 771 to 6,009 flops.

The grade's layouts carry spare-cell groups, whose instances are named
``spare_*``. Their flops are on no chain and their clock pins are tied, so
each check that counts flops lists them apart, with what drives their clock
pin, and still fails on any other flop that it misses:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Spare flops
   * - Scan shift
     - Listed in ``flops.txt`` with their clock pin's source, and counted in
       the summary line. Any other flop on no chain fails.
   * - Clock tree
     - Listed under ``top flops off the clocks`` and left out of the window.
       A flop of the top that neither ``clk`` nor ``reg_clk`` reaches fails.
       A tile's spare flops are inside its view and do not show at the top.
   * - Floorplan
     - Listed below the tile's and the top's flop count. Any other flop on no
       chain fails.
   * - Hand-off views
     - The timer's check lists their clock pins as unclocked. Those pins are
       counted under the timing table and left out of the gaps, and every
       other unclocked pin is a fault.
   * - Placed design
     - The same as the views, in ``make mlse_tile_1g-check``.
   * - Targets
     - Spare cells count in the SLVT share like any other cell, and the
       number of them is printed.
   * - Four-state reset
     - Nothing to list. The test reads the synthesized netlists, which hold
       no spare cells, and judges the outputs.

Inputs
------

=======================  ==========================================  =======================
Variable                 Default                                     Used by
=======================  ==========================================  =======================
``CHECK_TILE_NETLIST``   ``build/mlse_tile/final.v``                 scan shift, flat timing
``CHECK_TOP_NETLIST``    ``build/mlse_top/final.v``                  scan shift, flat timing
``XPROP_TILE_NETLIST``   ``build/mlse_tile/synth.v``                 four-state reset
``XPROP_TOP_NETLIST``    ``build/mlse_top/synth.v``                  four-state reset
``FLAT_TILE_SPEF``       ``build/mlse_tile/final.spef``              flat timing
``FLAT_TOP_SPEF``        ``build/mlse_top/final.spef``               flat timing
``TARGETS_TILE_DEF``     ``build/mlse_tile/final.def``               targets
``TARGETS_TOP_DEF``      ``build/mlse_top/final.def``                targets
``IR_TILE_REPORT``       ``build/signoff/mlse_tile/report.json``     targets (top)
``IR_TOP_REPORT``        ``build/signoff/mlse_top/report.json``      targets (top)
``CLOCK_DB``             ``build/mlse_top/final.odb``                clock tree
``CLOCK_TILE_LIB``       ``build/mlse_tile/mlse_tile_SS.lib``        clock tree
``CHECK_TILE_LEVEL``     ``mlse_tile``                               floorplan, bit slices,
                                                                     targets (tile)
``CHECK_TOP_LEVEL``      ``mlse_top``                                flat timing, clock
                                                                     tree, floorplan
``XPROP_PERIOD_PS``      empty, the release's 1,136 ps               four-state reset
``COMMIT_RESET_DESIGN``  ``designs/mlse_top.json``                   commit under
                                                                     register-port reset
=======================  ==========================================  =======================

``CLOCK_TILE_LIB`` is only checked for; the clock report reads the tile view
that the top's level names, and prints its path.

The placed netlists stand in with ``CHECK_TILE_NETLIST=build/mlse_tile/place.v``
and ``CHECK_TOP_NETLIST=build/mlse_top/place.v``, which is how the scan results
above were taken.

Notes
-----

* The chains are traced from each ``scan_in`` through buffers, inverters,
  scan flops and, at the top, each tile's own chain. ASAP7's scan flop has
  only ``QN``, so every flop inverts, and the expected polarity at
  ``scan_out`` is the parity of all inversions on the chain. Each chain gets
  its own pattern, so that swapped or joined chains show.
* At the top, both benches run the tile's netlist inside every tile instance
  and the behavioural RAM models.
* The four-state top bench writes four taps and a commit, polls STATUS until
  the tables are valid, sends one block pair and reads EPOCH. Control outputs
  are ``dec_valid``, ``dec_start``, ``reg_ack`` and ``reg_rdata`` at the top,
  and ``dec_valid``, ``tbl_pending``, ``dec_ready``, ``sbuf_ce``, ``sbuf_we``,
  ``surv_ce`` and ``surv_we`` in the tile. Outputs are sampled between clock
  edges, where the zero-delay netlist has settled.
* ASAP7 has one set of RC rules, so flat timing reads each level's one SPEF
  for both corners. Each tile instance gets the tile's SPEF by its instance
  path. The constraints are those of the top's flow level, in the mode
  given to them, and the log gives their file and the period of ``clk``.
* The SLVT share counts standard cells of the level itself, without tap,
  filler and decap cells. At the top the tiles are not counted, because
  each tile is held to the same limit.
* The IR budget is 2% for the top and 1% for the tile, 3% per rail in all.
  Each share and the sum are checked for every rail that sign-off reports.

Failure tests
-------------

Each check was seen to fail on a bad input:

* Scan shift: one scan flop's ``SE`` tied low in a copy of the placed tile
  gave 106 wrong and 33 unknown bits on chain 4, and an expected polarity
  flipped on chain 3 gave every bit wrong.
* Four-state reset: a copy of the synthesized tile whose ``dec_ready`` flop
  feeds back on itself, so that it is never reset, gave ``dec_ready`` unknown
  at every sample and no decision beat.
* Flat timing: without the routed files it stops with the names of the
  missing files. On the placed netlists with estimated parasitics and no clock
  tree it fails on clock latency, which shows that the 16 tiles link, their
  SPEF is read by path and both modes and corners are reported.
* Targets: a tile DEF with four common cells renamed to SLVT gave 51.1%, and a
  tile report with 1.4% on VDD failed the tile's share.
* Clock tree: a copy of the top's clock-tree database with the 15 buffers
  of one tap's tree removed gave 708.1 ps insertion and 305.7 ps skew
  (run 005).
* Hand-off views: the tile's func SDC without the budgets of ``dec_data[0]``
  and ``smp_data[5]`` failed on two ports without delays and two
  unconstrained endpoints, and the tile's FF model read as its SS model
  failed with a port 158 ps from the netlist's slack.

The flop counts were tried on copies of release 1.0's layouts with 12 spare
groups in the tile and 23 at the top added by a script (a ``TIELOx1`` tying
the inputs of an ``SDFHx1``, an inverter and a NAND, outputs open), once
alone and once with a flop ``extra_flop`` that is not spare and is wired the
same way:

* Scan shift: with the spare groups the tile passed with 2,753 of 2,765 flops
  on a chain and the top with 48,723 of 48,938, every spare flop listed with
  ``clock tied low by spare_N_tie``. With ``extra_flop`` both failed with
  ``flops on no chain: 1, such as extra_flop``.
* Floorplan: the same, ``2766 flops, 1 on no chain, such as extra_flop,
  besides 12 spare flops on none`` on the placed tile.
* Clock tree: on a copy of the top's clock-tree database the 21 spare flops
  were listed and the check passed. The final database could not serve,
  because the extractor refuses the added cells' unrouted nets. With ``extra_flop`` it failed with ``FAIL top flops
  without a clock: 1``.
* Flat timing: release 1.0's layouts timed with the grade's level failed in
  func with setup -72.4 ps at SS, the release's +63.6 ps less the 136 ps of
  period that the grade takes away.
* Placed design: the timer's 12 unclocked spare clock pins were listed apart,
  and ``extra_flop/CLK`` failed the check as a gap.
* Hand-off views: the spare flops' clock pins were left out of the gaps, and
  one more unclocked pin written into a top session's results was a fault.
