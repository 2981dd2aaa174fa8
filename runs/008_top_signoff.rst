Run 008: the top rebuilt on the signed-off tile, and its first whole sign-off
=============================================================================

The top of run 006 stood on the tile of run 006, missed its VSS share of the
static drop, and failed the macro inputs of the equivalence and RTL checks on
tile 0's scan inputs. Its whole sign-off was stopped in DRC. In this run we
fixed those three, rebuilt the top on the tile of run 007 with ``make
mlse_top-gds``, and ran the whole sign-off of both levels and the project's
checks. The tile was placed again because the stitch script changed, and its
placed database, GDS and views came out byte for byte the same as in run 007.

Power grid
----------

The VSS drop of run 006 was worst along the whole south RAM band (13 to 18 mV
in 50 um squares) and the VDD drop along the north band (10 to 11 mV). Each
band lies up to 45 um from the nearer bump row of one rail, and only the M7
straps (0.544 um, one of each rail every 10.8 um) carried that current to the
M8 straps, which stood under the bump rows alone. The east edge also lay
56 um from the last VSS bump column, because the array was anchored at the
die's corner.

- The bump array is centred on the die, VDD from (15.5, 24.3) um and VSS from
  (40.5, 49.3) um, so each rail comes within 41 um of every edge.
- M8 is a uniform mesh with a 1.6 um strap of each rail every 12.5 um.
- Each pad covers four M9 straps of its rail, 4 um apart. Five straps 2.8 um
  apart were asked for first, and the grid generator dropped every second one.

==========  ===============  ==============================
Rail        Run 006          This run (sign-off)
==========  ===============  ==============================
VDD         1.64%            1.48%
VSS         **2.52%**        1.37%
==========  ===============  ==============================

Scan order at the top
---------------------

The chains now run from ``scan_in`` through tiles 0 to 15 and then through
the top's own flops to ``scan_out``, so every tile input keeps the driver that
the RTL gives it, and the macros items of equiv and rtl pass. A chain now
crosses only from a tile's clock, about 130 ps later than the top's, into top
flops, so it needs no lockup latch. In functional mode ``scan_in`` reaches
tile 0 directly, which crossings reported as unlisted, and it is listed as
static there. The net that led from tile 15 to the port kept the port's name
in one chain after the port moved, and a netlist written from the layout
then shorted the two (structure failed on ``scan_out[7]``). The stitch renames
that net.

Tile views
----------

The first rebuilds missed setup by 136 ps and hold by 189 ps at global
routing, where the same placement had passed after the clock tree::

   -41.5  395.1 ^ clock_delay_7418531/Y (BUFx2_ASAP7_75t_L)
  290.4  685.5 ^ clock_tile_u_tile_1/Y (BUFx12f_ASAP7_75t_L)

``make mlse_top-power-sources``, called without ``TILE_VIEWS_FROM=final``,
had rewritten the tile's views from the placed tile, whose clock pin shows
every tile flop (698 fF at SS, against 7 fF for the routed tile), and the
route stage read them. The default now follows the tile (the routed views once
``build/mlse_tile/final.odb`` exists), and the place, clock and route stages of
the top hash the views too.

Sample bus at global routing
----------------------------

On the correct views the repair on global routes still stopped 55 ps short on
the sample bus from the framer to slice 14, a chain of BUFx2 over about
460 um::

   [INFO RSZ-9933] Room was not short (25376 um^2 free, 756.9 % of the cells): further steps gained less than they cost (rows marked x). At this slack 1 % of the period is worth 2.2 % of area.

The top's own cells take about 3,200 um2 of a core with 50,000 um2 free, so
the router's settings now price 1% of period at 20% of area. The repair then
ended at +21.9 ps, and on the final build at +146.3 ps from -74.2 ps.

Status after a core reset
-------------------------

Design review row 16 planned an RTL change so that STATUS bit 1 would stay
high until the first snapshot after a core reset was copied. The new run
``status_reset`` (30 core resets at release phases 1 ns apart) showed the
window to be 10 to 11 ns, shorter than the 30 ns between two reads, so no read
after a read with bit 1 low can see the old snapshot. The RTL change was
tried and taken back, and the RTL stays as frozen at dfa0aca. The interface
specification now states the rule, and a planted fault (bit 1 held low) must
fail the bench.

Results
-------

The routed top (flow, commit e848480): +189.6 ps setup at SS, +6.4 ps hold at
FF, 0 router violations after fill, 5.6% SLVT, 24,575 cells. Global routing
ends with 527 tracks on 499 gcell edges over the capacity that the 25%
reserve on M2 to M7 leaves, and none over the tracks that exist; the tightest
area is at the west end of the middle channel, at 108% of what detailed
routing can fill. The overflow column of ``runs.csv`` gives the first figure.

The tile's whole sign-off ran again on the new bench, with ``status_reset``
among its ten runs: SIGNOFF PASS, 27 checks, figures as in run 007.

The first whole sign-off of the top ran at commit e848480 with ``--record``,
at ``-j 9``, in 49 minutes, 46 of them in DRC. Every check that judges the
design passed. It ended FAIL only because four rows of ``signoff/pending``
(routing, drc, levels, record) no longer covered a miss::

   SIGNOFF FAIL mlse_top (not signed off): 27 passed; failed: routing, drc, levels, record; not applicable: frozen, antenna, rebuilt

==============================  ==================  ==================
Figure (sign-off of the top)    Run 006             This run
==============================  ==================  ==================
Setup slack, SS                 +257.6 ps           +183.4 ps
Hold slack, FF                  +5.0 ps             +6.6 ps
Static drop VDD, VSS            1.64%, **2.52%**    1.48%, 1.37%
Power (TT, workload)            not recorded        273.1 mW
Cell area (top's own cells)     not recorded        3,480.6 um2
Routing, DRC                    not judged          pass, pass
LVS                             pass                pass
Levels                          fail (older tile)   pass
Planted faults                  not run             2 of 2 fail the bench
==============================  ==================  ==================

DRC ran the deck on 314 of the die's 1,568 windows, which the command draws,
and did not judge 201,245 markers in 13 rules that stock blocks break too.
The RAMs have no layout and stand as their LEF pins. The snapshot-capture
mutant (survivor 19) survives as before.

Project checks on the final files:

==============================  ========  ============================================
Check                           Result    Figure
==============================  ========  ============================================
``check-flat-timing``           PASS      +38.5 ps setup at SS, +6.4 ps hold at FF
``check-clock``                 PASS      519.2 ps insertion, 38.4 ps skew
``check-scan-mlse_top``         PASS      9 chains of 770 to 6,009 flops
``check-xprop-mlse_top``        PASS      0 unknown control samples, 9 acks
``check-scan-mlse_tile``        PASS      8 chains of 344 and 345 flops
``check-xprop-mlse_tile``       PASS      0 unknown control samples in 879 cycles
``check-targets-mlse_tile``     PASS      SLVT 2.0%, utilization 58.05%
``check-targets-mlse_top``      PASS      SLVT 5.6%, IR split VDD 1.74%, VSS 1.65%
==============================  ========  ============================================

CI (``.ci/run``) on a clean clone of e848480: 12 passed, 0 failed, in
11.3 minutes.

Second and third whole runs
---------------------------

With the stale rows removed (commit 117122e) we ran the top again on the same
build. A run of the tile, started alongside and stopped a minute later, had
emptied ``build/signoff/mlse_tile``, so the top's run found no tile report::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mlse_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 167.93, recorded as 273.09 (within 5.46)

Power lost the 16 tiles' 6.57 mW each, which the top takes from the tile's
own run. The tile's whole run was then repeated alone (SIGNOFF PASS, 27
checks), and the top's third run followed it, with no other sign-off run
beside it.

The third run, at commit 899f63c on the build of e848480 (the commits since
change documents, pending rows and make targets outside the build only), at
``-j 12`` in 50 minutes::

   PASS  equiv        6 of 6 items passed, 89 s
   PASS  rtl          6 of 6 items passed, 138 s
   PASS  crossings    13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 975 s
   PASS  lvs          7 of 7 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 1134 s
   PASS  routing      6 of 6 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 2736 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 242 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's run before it, at commit 117122e::

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make checks`` then passed on the same files (every row of the table above).
