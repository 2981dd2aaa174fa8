Run 006: both levels through make to GDS, and the first whole sign-off
======================================================================

We built the tile with ``make tile-final`` and the top on the tile's routed
views with ``make TILE_VIEWS_FROM=final mlse_top-gds``, at commit b49acca with
the flow changes of this record in the work tree. Then we ran the whole
sign-off of the tile and of the top, one after the other, and the project's
checks on the final files. The RAMs have a typical model only, so figures
across their pins are estimates.

Flow changes
------------

- The top's settings got the values that the clock tree and route stages
  read: an SLVT limit of 35%, a capacity cut of 0.25 on M2 to M7, a setup
  floor of -10 ps at global routing, 64 router passes and the L and SL fill
  cells.
- A level's ``clock.tcl`` and ``route.tcl`` now count only in the hashes of
  the stages that source them, so a change to the top's tree no longer
  places the top again.
- The thread count is no longer part of the stage hashes. A top build at 6
  threads first redid the tile's clock tree and routing under a sign-off run
  that was reading the tile, and we stopped both.
- The top's bump feed points stand at the end of its sign-off configuration,
  below ``# POWER SOURCES``. ``make mlse_top-power-sources`` copies them from
  the file that the grid script writes, and ``make mlse_top-power-check``,
  which ``make signoff`` runs, fails when the two differ. Including the
  written file instead would stop every sign-off run in CI, where the top is
  never floorplanned. With one point moved by 1 um in a copy, the check
  failed.
- ``make check-clock`` runs the clock report on ``build/mlse_top/final.odb``
  (``CLOCK_DB`` names another database).

Scan outputs of the tile
------------------------

Synthesis drives every ``scan_out`` port from one tie cell through a BUFx2 of
its own. The stitch moved each port to its chain's tail and removed only tie
cells on the old net, so each BUFx2 stayed on a detached net that kept the
port's name, and structure found 8 nets with two drivers. The stitch now
removes a dead net with the buffers, inverters and tie cells behind it that
feed nothing else. The place log shows the 8 buffers and then the tie cell
going, and structure passes at both levels.

The top at global routing
-------------------------

The first top build stopped at global routing, under its floor::

   worst slack max -77.3
   Error: route.tcl, 58 route: worst setup slack -77.3 ps at global routing is under -10 ps

The clock tree stage had left +198.1 ps. The paths that fail carry the
framer's beat bus to the slices of all 16 tiles. The worst one leaves the
framer at x = 19 um, runs east along the north edge of the upper tile row
to a shared inverter at x = 344 um and back west to ``u_slice_0`` at
x = 69 um, through 14 buffers::

   523.4  u_framer.beat_data[48]$_DFF_P_/CLK
  1234.7  _23657_/Y (INVx1_ASAP7_75t_L)
  1635.7  u_slice_0.smp_data[48]$_DFF_P_/D
   -82.6  slack (VIOLATED)

The routed tile's abstract obstructs M1 to M6, since the tile's own routes
now fill them. Run 005 used a view of an unrouted tile, whose abstract
obstructed only M1, M2, M5 and M6, so the top then routed over the tiles on
M3 and M4. Those wires now have to stay in the strips or climb to M7, and
their capacitance on global routes is about twice the placement estimate.

The repair on global routes gained on its own estimate, timed the result in
full, found it worse and took all of it back::

   [INFO RSZ-9930] The repair is taken back (WNS -168.633, TNS -16713.0, area +54.9%): timed in full, it ended worse than it began.

The router's own setting ``close_reachable``, which the tool layer now gives
to the top's route hook, lets the repair go on to the ends within reach. On
the same clock tree database it resized 6 cells::

   [INFO RSZ-9943] Work on ends within reach took +0.03 % of area: 0 endpoints miss (4 before). Slack: worst 2.469 (-82.631 before), total 0.0 (-141.9 before).

Results of the top
------------------

Setup is at SS and hold at FF, both from the flow's own timing. Cells count
every instance but taps and fill, the 48 macros included.

=======================  =======  =========  ======  ========  ===  ======
Stage                    WNS      Hold (FF)  TNS     Overflow  DRC  Cells
=======================  =======  =========  ======  ========  ===  ======
placement                +282.4   (+3.7)     0                      19,860
clock tree               +198.1   +7.6       0                      22,843
global route, first      -77.3    +10.2      -139.0  0                23,987
global route             +2.5     +10.2      0       0                23,987
detailed route, RCX      +138.2   +4.2       0       0         0    23,987
=======================  =======  =========  ======  ========  ===  ======

Global routing ends with no edge short of tracks. Its tightest place is
108% of what detailed routing can fill, at (78.7, 141.4) um at the foot of
``u_tile_0``. Detailed routing took 40 s on 6 threads and left no violation,
and the check after fill finds none. The wire is 1,063,175 um. Hold repair
added 2,350 buffers at the clock tree and 1,144 at global routing. The
tile's GDS is merged into the top's, and the RAMs stay empty cells.

The clock report on the routed top reads::

   top flops    3905    469.4 to   502.2 ps, mean 487.7
   flops of 16 tiles    467.1 to   507.6 ps
   insertion 507.6 ps (limit 595), skew 40.5 ps (limit 100)
   PASS clock tree

Run on the clock-tree database of run 005, from which one tap's tree had been
removed, ``make check-clock`` failed on insertion and skew.

Flat timing of the top with all 16 tiles linked from their routed netlists
and SPEF::

   flat timing func SS: worst setup slack 32.5 ps, worst hold slack 20.7 ps
   flat timing func FF: worst setup slack 355.2 ps, worst hold slack 4.2 ps
   flat timing shift SS: worst setup slack 2596.2 ps, worst hold slack 20.7 ps
   flat timing shift FF: worst setup slack 3149.5 ps, worst hold slack 4.2 ps

Sign-off of the tile
--------------------

The tile's run took 58 minutes at ``-j 2`` and ended::

   SIGNOFF FAIL mlse_tile (not signed off): 24 passed; failed: mutants, slack; open: record

Mutants fail only because the pending row for them no longer covers a miss:
93.3% of all mutants and 95% of the control mutants are caught now. The
slack check fails hold at FF on one scan input path::

   fail hold/func/FF: -0.001877 ns (at least 0), scan_in[0] to u_tables.g_next[6].entry_q[13]$_DFF_P_/SI; 1 of 5526 endpoints miss

This is the path of run 003, which the 10 ps hold margin had taken to
+6.9 ps. The route stage repairs hold on global routes with that margin, but
after detailed routing of the new netlist its own timing of the extracted
tile reads +0.7 ps, and sign-off 2.6 ps less. We did not rebuild the tile,
because the top's run needs the same tile GDS.

==========================  ==============  ==================
Figure (sign-off)           Run 003         This run
==========================  ==============  ==================
Setup slack, SS             +37.1 ps        +40.4 ps
Hold slack, FF              +6.9 ps         -1.9 ps
Hold slack, SS              +20.4 ps        +4.2 ps
Cells (no taps or fill)     17,992          17,951
Cell area                   2,568.3 um2     2,553.6 um2
Utilization                 66.2%           65.9%
Clock latency, skew (SS)    126.4, 16.3 ps  124.2, 11.6 ps
Power (TT)                  6.54 mW         6.53 mW
Static drop                 0.26%           0.26%
Structure                   FAIL            PASS
==========================  ==============  ==================

Sign-off of the top
-------------------

The top's run was started at ``-j 10`` once the tile's had ended, with
``patience = 2`` because the top simulates all 16 tiles as RTL. Every check
that had a row in the pending list only because the top stopped at placement
now passes, except those below. Timing at the top, with the tiles by their
views, reads +257.6 ps setup at SS and +5.0 ps hold at FF.

- equiv and rtl fail their macros item: 8 of 12,224 macro inputs differ,
  ``u_tile_0/scan_in[0]`` to ``[7]``. The scan stitch links the top's chains
  into the first tile after synthesis, and the ``[[inserted]]`` entry names
  only the top's own scan ports.
- ir fails on VSS::

     fail drop/VSS: 2.5244 % (at most 2), 17.7 mV at u_survivor_ram_15.u_ram (544.028, 29.448)

  VDD drops 1.64%. The VSS bumps start at (50, 50) um on a 50 um pitch, so
  the RAMs in the southeast corner are about 45 um from the nearest VSS bump
  in both directions, where the VDD bumps at (25, 25) um and (525, 25) um
  stand beside them.

We stopped the run after 20 minutes, so it gave no verdict and
wrote no report. Routing was then on its tiles, and DRC had done 20 of its
314 windows at that rate, which would have taken another hour. LVS had
passed, with the tile traced to its pins. Not judged: routing, drc, levels,
goals, faults and record. Levels cannot pass while the tile's own run is
FAIL.

Project checks
--------------

==============================  ========  ============================================
Check                           Result    Figure
==============================  ========  ============================================
``check-flat-timing``           PASS      +32.5 ps setup at SS, +4.2 ps hold at FF
``check-clock``                 PASS      507.6 ps insertion, 40.5 ps skew
``check-scan-mlse_tile``        FAIL      the simulation does not compile
``check-scan-mlse_top``         FAIL      the simulation does not compile
``check-xprop-mlse_tile``       PASS      0 unknown control samples in 879 cycles
``check-xprop-mlse_top``        PASS      0 unknown control samples, 9 acks
``check-targets-mlse_tile``     PASS      SLVT 2.2%, utilization 58.05%
``check-targets-mlse_top``      FAIL      not run, no sign-off report of the top
==============================  ========  ============================================

Both scan checks stop in the simulator's parser::

   asap7sc7p5t_SEQ_SLVT_TT_220101.v:995: error: an instance of a module, interface or program needs a name

The check writes the LVT and SLVT cell models from the kit's RVT files and
renames their primitives, but not the ``_udp_def_altos_*`` guards around
them. The LVT file defines the guard first, so the SLVT primitives are never
defined. The routed levels are the first netlists with SLVT clock gates,
which use them. With the guards renamed too, in a scratch copy of the
script, the tile passed with 8 chains of 344 and 345 flops and the top with
9 chains of 770 to 6,009 flops, every bit at the expected polarity.

Open
----

- The tile's hold at FF on ``scan_in[0]`` (-1.9 ps). The route stage should
  time hold on its extracted wires and repair the few ends under margin
  before it writes the tile.
- The top's VSS drop (2.52% against its 2% share). The VSS bump array should
  reach the corners as the VDD array does.
- The scan links into the tiles under ``[[inserted]]`` for equiv and rtl.
- The scan checks need the guard names in ``scripts/check_scan.py``.
- The pending row for the tile's mutants is gone, and ``runs/signoff.csv``
  still has no row for either level (record).
- The tile was not rebuilt after its sign-off, so the figures above belong
  to one tile GDS at both levels.

After this run the scan check renames the latch primitive guards for the
LVT and SLVT models too, and both scan checks pass on the final netlists
(tile 8 chains of 344 to 345 flops, top 9 chains of 770 to 6009 flops, no
wrong bit).
