Run 013: release 1.1, the decision polarity as an ECO on release 1.0
=====================================================================

Release 1.1 adds DEC_CONTROL.INVERT (interface specification, "Decision
polarity"). The RTL and testbench change is ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy in
``build/mlse_top_eco1/src``. The frozen RTL and release 1.0's scripts are
unchanged, so make rebuilds release 1.0's databases of both levels as before,
and the ECO starts from the top's final database.

Release 1.0 has no spare cells, so no change could be made in metal alone.
The ECO is a placement ECO: new cells go into free sites near their loads,
every released cell stays where it was, and only nets whose pins changed are
routed again.

The ECO
-------

Synthesis of the patched RTL gave 10,586 cells against release 1.0's 10,545.
The changed registers are named in the ECO's settings (the 16 bits of the
output register and bit 0 of the read data), because synthesis restructured
the cones of 278 unchanged registers, which a structural comparison of the two
netlists took for changes. The five new registers were found by name. Their
cones held 124 cells. The functional stage (``flow/common/eco_function.tcl``)
reported::

   eco function: 5 registers added, 17 registers changed, 140 cells added, 35 removed, 0 released cells moved, 245 nets routed again
   eco function: added 5 SDFHx1_ASAP7_75t_L
   eco function: added 11 BUFx2_ASAP7_75t_L
   eco function: u_sync_to_core.meta[2]$_DFF_P_ beside and before u_sync_to_core.meta\[1\]$_DFF_P_, clocked by clknet_leaf_18_clock_tap_west_clk
   eco function: u_sequencer.invert_east$_DFF_P_ beside and before u_sequencer.out_valid$_DFF_P_, clocked by clknet_leaf_3_clock_tap_east_clk

The 11 buffers are the design-rule and hold repair of the new nets: 9 on the
synchronized level's wire from the west edge to the east-edge output
register, 2 for hold. The repair stage then found nothing to mend::

   eco before, extracted: SS setup 193.7 hold 32.0, FF setup 371.2 hold 11.3, TT setup 308.0 hold 18.1, 0 slew, capacitance or fanout violations
   eco changes: 0 cells added, 0 resized, 0 removed, 0 nets routed again
   eco routing: 0 violations after fill, 0 antenna violations

.. image:: ../doc/images/mlse_top_eco1.png
   :width: 700

The picture marks the added cells in red and the removed ones in blue, with
insets at the register port (68 added, 9 removed), the synchronizer at the
west edge (4 added) and the east-edge output register (59 added, 26 removed).
The other 9 added cells are the buffers along the central channel.

Trials before the layout that was signed off
--------------------------------------------

Four trials on a development build, from the same released database, set
the stage's method. Each line gives the repair stage's first timing line and
what it changed:

#. New registers placed at the centre of their neighbours, and no repair of
   the new nets in the functional stage. The synchronizer's new stages landed
   half way across the die, their clock leaf net reached 438 ps of slew, and
   the new wire across the die 830 ps. Before the repair stage: SS setup
   +170.1 ps, FF hold -71.3 ps (a scan link into the moved synchronizer), 29
   slew and capacitance misses. Its global design-rule and hold repair then
   added 435 cells and resized 327.
#. New registers beside a named released register of their unit and clock
   (``eco_register_anchors``), taking its clock and scan enable, and design
   rules repaired on the new cells and nets only, with every released cell
   and net held. Before the repair stage: SS setup -133.3 ps on the wire
   across the die, now cut by 9 small buffers, FF hold +5.4 ps at bit 0 of
   the read data, whose new cone is shorter. The repair stage added 156 cells
   and resized 100.
#. As the second, with setup and hold also repaired on the new nets in the
   functional stage. Before the repair stage: SS setup +193.7 ps, FF hold
   +11.3 ps, no misses. Its hold repair still padded 323 ends that met hold
   narrowly, with 158 buffers and 95 resized released cells
   (``tools/README.rst``).
#. As the third, with the repair stage's hold margin just under zero for the
   ECO, so that it repairs only failing ends. It changed nothing. This is the
   method of the signed-off layout.

The ECO's targets in ``signoff/mlse_top_eco1.toml`` were set from the cone
count of the netlist comparison and committed with its configuration
(f676795), before the release run but after these trials and after one
frozen-only check of the fourth trial, which had already read 140 cells
added, 35 removed, none resized or moved and 293 nets routed again. The
targets are at most 180 cells added, 60 removed, 20 resized, none moved and
400 nets routed again.
The constraints are release 1.0's. The new level is the third bit of the
request synchronizer ``u_sync_to_core``, so the constraint on that
synchronizer's first stage (one core period, no hold check) covers it, and
the crossing is listed with the request levels in the ECO's configuration.

Sign-off
--------

We cloned commit 2318e35 into an empty folder beside the working checkout,
with an empty build, and ran the release commands that the README gives::

   make signoff SIGNOFF_FLAGS="--release -j 11"
   make signoff-release-1.0 SIGNOFF_FLAGS="--release -j 11"
   make views

``make signoff`` cleaned the build, took the tile to GDS and its routed
views, the top of release 1.0 to GDS on those views, and then the ECO,
ran the sign-off command with the release bars on the tile and on the ECO's
configuration, and ended with the project's checks on the ECO's layout
(``make eco-checks``). It took 73 minutes at THREADS=8.

The second command was first started beside the first, as soon as the build
was done and while the tile's sign-off was still running (with ``-j 6``). Release 1.0's top
then failed two items::

   FAIL  levels       0 of 1 items passed
           fail mlse_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed
           fail power_mw: 164.56, recorded as 268.65 (within 5.37)
   SIGNOFF FAIL mlse_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

Both come from the tile's report, which the top's run reads when it begins
and which did not exist yet: without it the tiles' own power of 104.1 mW is
missing from the top's (268.65 less 104.1 is 164.56 mW). The ECO's run,
started after the tile's had ended, passed both items. The second command was
then run again on the same build after the first had ended.

Release 1.0's databases came out as run 012's: the routed and final DEF and
the synthesized netlist of both levels are the same files (sha256), and the
ECO's final DEF is the same file as in the development build that recorded
the ECO's figures. Verdicts::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

The last line is release 1.0's own configuration of the top on its rebuilt
database, from the second command's run after the first had ended, which
also passed the project's checks on release 1.0's layout (9 chains of 770 to
6,009 flops, flat setup +63.6 ps and hold +7.2 ps, insertion 516.3 ps, skew
41.0 ps). The lock item compared the limits files with the locked copy, and the record
item held the figures to ``runs/signoff.csv`` (release 1.0's rows for the
tile and the top, the development run's for the ECO). The frozen check and
the ECO's targets::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 35 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  goals        7 of 7 items passed
   PASS  faults       12 of 12 items passed
   figures: cells_added=140 cells_removed=35 cells_resized=0 cells_moved=0 nets_rerouted=293

The project's checks on the ECO's layout::

   check-scan mlse_top: PASS, 9 chains of 771 to 6009 flops, at least 256 bits each at the expected polarity
   check-xprop mlse_top: PASS, 1135 core cycles, 129 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs
   check-targets mlse_top: PASS, SLVT 0.4%
   flat timing func SS: worst setup slack 63.6 ps, worst hold slack 26.4 ps
   flat timing func FF: worst setup slack 363.4 ps, worst hold slack 7.2 ps
   insertion 516.3 ps (limit 595), skew 41.0 ps (limit 100)

``make views`` then built release 1.1's views from the ECO's database and
the tile's, and read them back (``views: PASS``). The top's timing model
stayed within 1.92 ps of its netlist at every corner (release 1.0: 1.91 ps),
and the tile's within 1.11 ps.

Before and after
----------------

Run 012 is release 1.0's top, run 013 the ECO's, both from
``build/signoff/<name>/report.json`` of the release runs, except the rows
marked with the project's check that gave them.

===============================  ====================  ====================
Figure                           Run 012, release 1.0  Run 013, release 1.1
===============================  ====================  ====================
Setup slack, SS                  +192.9 ps             +193.1 ps
Hold slack, FF                   +11.4 ps              +11.4 ps
Flat setup, SS (check)           +63.6 ps              +63.6 ps
Flat hold, FF (check)            +7.2 ps               +7.2 ps
Clock insertion (check)          516.3 ps              516.3 ps
Clock skew to every flop (check) 41.0 ps               41.0 ps
Clock slew, worst                23.0 ps               23.0 ps
Port skew                        23.9 ps               23.9 ps
Synthesized cells                10,545                10,586
Placed cells                     23,176                23,281
Cell area                        3,244.2 um2           3,254.3 um2
Wire length                      721,440 um            722,819 um
Timed endpoints                  47,848                47,873
Power at TT, workload            268.65 mW             268.67 mW
Static IR drop, worst rail       1.46% (VSS)           1.46% (VSS)
Scan chains (check)              770 to 6,009 flops    771 to 6,009 flops
===============================  ====================  ====================

Setup and hold at the top end where they ended in release 1.0, on the same
paths: the new logic's worst setup path is the synchronized level's wire
across the die into the east-edge register, which the functional stage
repaired to +193.7 ps at SS in the flow's timing. The ECO's new scan links
and read-data cone were repaired for hold in the functional stage and end
above release 1.0's worst. The tile is unchanged, and its figures are those of
run 012.

Failed or not checked
---------------------

- DRC at the top is the sign-off command's sample of 314 windows, without
  the rules that stock blocks break, as in release 1.0.
- No planted fault bypasses the new synchronizer: in a zero-delay simulation
  the change still lands inside the 10 ns bound, so no port shows it. The
  sign-off command's crossing check holds the structure.
- The testbench's rule that polarity 0, once seen in the window after a
  register-port reset, stays, was seen to fail only on a made-up sequence in a
  copy of the testbench, because the design never reaches that case.
- The testbench cannot place its writes at a ``clk`` period that divides
  10 ns, since the two clocks then never drift against each other.
- Release 1.1's bench item takes about 49 s with its build (28 s of
  simulation), over the sign-off command's 40 s note.
- The changed registers are named in the ECO's settings. A register missed
  there would show only in sign-off's equivalence check, which passed.
- The functional stage repairs the new nets on placement estimates. The
  repair stage then timed the extracted layout and found nothing to mend.
