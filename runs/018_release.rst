Run 018: release 1.3 from a clean checkout
==========================================

The release run of release 1.3. A clean clone of 633eb43, whose code and
configuration are those of 2415317 (the commits after it change documents
and run records only), under the project's parent folder, with ``build`` a
link to an empty folder, ran::

   make signoff SIGNOFF_FLAGS="--release -j 5"
   make signoff-release-1.0 SIGNOFF_FLAGS="--release -j 4"

the second once the tile's sign-off run had ended. At 2415317, ``make
signoff`` signed off the two tiles side by side and then the three tops side
by side, each top followed by its own checks.

What failed
-----------

The tops' lane ran this machine out of memory (47 GB, no swap) in its first
17 minutes, while every top was in its timing sessions. The kernel's log::

   Out of memory: Killed process 13838 (python3) ... anon-rss:5491440kB ... oom_score_adj:500
   Out of memory: Killed process 14382 (python3) ... anon-rss:9039744kB ... oom_score_adj:0
   Out of memory: Killed process 14379 (python3) ... anon-rss:9861060kB ... oom_score_adj:0

The first was release 1.0's top beside the lane (started with a raised
out-of-memory score, so that it would go first), at 7 minutes. Its leftover
timing session held 2 GB more until it was ended by its process id. The
next two were the sign-off runs of ``mlse_top_1g`` and ``mlse_top_1g_eco1``, at 17 and
18 minutes, after their frozen checks had passed::

   bash: line 1: 14382 Killed                  signoff run --release -j 5 signoff/mlse_top_1g.toml
   bash: line 1: 14379 Killed                  signoff run --release -j 5 signoff/mlse_top_1g_eco1.toml

Their checks then failed for want of their reports (``check-targets-mlse_top:
FAIL, missing build/signoff/mlse_top_1g/report.json``), and ``make signoff``
ended with exit status 2.

Diagnosis: a top's sign-off run holds 9 to 10 GB itself in its timing part,
and each of its timing sessions (two modes at three corners, five at a time
at ``-j 5``) up to 3 GB: three tops at once in their timing parts need
about 60 GB. Later in this run, with at most two tops in their timing
parts, the machine never held more than 38.4 GB (one-minute samples).
Fix: ``make signoff`` signs off the three tops one at a time (b6ec0b7); the
tiles keep their lane. The fixed target was not run end to end from a clean
checkout in this run.

What was run instead
--------------------

On the same build, with no layout rebuilt, the two killed runs were made again
by their own targets, which run the same sign-off command and the same
checks as ``make signoff``'s lane::

   make signoff-mlse_top_1g SIGNOFF_FLAGS="--release -j 3"          (beside the other tops)
   make signoff-mlse_top_1g_eco1 SIGNOFF_FLAGS="--release -j 5"     (after release 1.1's top had ended)
   make signoff-release-1.0 SIGNOFF_FLAGS="--release -j 5"          (again, once the two runs had been killed)
   make views

The first started 27 minutes after the kills, at 3 threads and with a
raised out-of-memory score, while release 1.1's top and release 1.0's were
past their timing parts; the second waited for release 1.1's top to end.

Verdicts
--------

All from the clean build, all with the release bars (``--release``), so
nothing was open::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_1g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mlse_top_1g: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mlse_top_1g_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt

The first three came from ``make signoff`` itself, the last three from the
targets above. Each ``report.json`` was compared figure by figure with run
016's kept reports: for the tile, release 1.0's top, release 1.1's ECO, the
grade's tile and the grade's top, every figure is equal (82 to 95 figures)
but the simulator's run time. The lock, goals and record items passed in
all six; the frozen item in the four that hold a layout to an earlier one.

Release 1.3's sign-off figures agree with those that run 017 recorded on the
development build:
setup +20.4 ps at SS (``spacing[1]`` to ``core_busy``), hold +12.3 ps at FF,
power 299.46 mW at TT, IR drop 1.655% on VSS, goals cells added 3, removed 3,
resized 0, moved 0, nets rerouted 61, frozen 10 of 10, faults 24 of 24,
bench 16 of 16, gate-level runs 24 of 24, coverage 99.39% and 98.97%,
mutants 30 of 30 and 20 of 20.

The project's checks
--------------------

Each top's target ran its checks after its sign-off run, and all passed.
Release 1.3's (``make eco13-checks``)::

   check-scan mlse_top: PASS, 9 chains of 773 to 6009 flops, at least 256 bits each at the expected polarity, 48731 of 49108 flops on a chain, 377 spare flops on none (flops.txt)
   check-xprop mlse_top: PASS, 1170 core cycles, 117 register cycles, 0 unknown control samples, 0 unknown data samples, 56 of 56 decision beats, 9 acks, 0 time-outs, clk 1.000 ns
   check-targets mlse_tile: PASS, SLVT 14.6%
   check-targets mlse_top: PASS, SLVT 1.6%
   flat timing func SS: worst setup slack 20.3 ps, worst hold slack 18.6 ps
   flat timing func FF: worst setup slack 235.3 ps, worst hold slack 8.5 ps
   flat timing shift SS: worst setup slack 2306.2 ps, worst hold slack 18.6 ps
   flat timing shift FF: worst setup slack 3058.6 ps, worst hold slack 8.5 ps
   insertion 520.6 ps (limit 595), skew 39.5 ps (limit 100)
   spare cells: 224 in 14 groups, 27 used, 197 free
   check_floorplan: PASS, 0 failed

The grade's (``make grade-checks``) gave run 016's lines: scan 9 chains of
771 to 6,009 flops, 48,728 of 49,108 on a chain; flat SS +41.0 ps, FF hold
+8.5 ps; insertion 520.6 ps, skew 39.5 ps; SLVT 14.6% and 1.6%;
``check_floorplan: PASS, 0 failed``; ``check_bitslice: PASS, 560 registers``.
Release 1.1's (``make eco-checks``) and release 1.0's (``make checks``) gave
scan 9 chains of 771 (770 for release 1.0) to 6,009 flops, every flop on a
chain; flat SS +63.6 ps, FF hold +7.2 ps in both modes; insertion 516.3 ps,
skew 41.0 ps; SLVT 6.2% and 0.4%; the four-state reset tests passed at
1.136 ns.

Layouts
-------

The layouts of every level were built in 12 minutes at the start of ``make
signoff``. The 41 DEFs and netlists of releases 1.0 to 1.2 that exist before
``make views`` are the same files as run 016's (sha256, 41 of 41 equal), and
release 1.3's final DEF and netlist are the same files as run 017's
(``0d38a76f...`` and ``0f766902...``).

``make views`` then built the 8 view netlists, which are the same files as
run 016's (sha256, so 49 of 49 of run 016's list are equal), and gave
``views: PASS`` for release 1.1's views in ``build/views``, the grade's in
``build/views_1g`` and, for the first time, release 1.3's in
``build/views_13``: every file read back, the GDS top cells as in their
abstracts (the top with 16 of each RAM and 16 tiles), the physical
netlists' instances equal to the final DEFs' components (907,569 at the
top), and the timing models within 1.93 ps of their netlists at every
corner (1.92 ps for the other two sets). Release 1.3's top netlist reads
setup +20.3 ps at SS and hold +12.3 ps at FF in its hand-off constraints,
as at sign-off.

Before and after
----------------

Release 1.2's grade top in run 016 against release 1.3's ECO of it in this
run, both from their sign-off reports (the grade top's own figures in this
run equal run 016's):

=====================================  ===========================  =============================
Item                                   Run 016, ``mlse_top_1g``     Run 018, ``mlse_top_1g_eco1``
=====================================  ===========================  =============================
STATUS bit 3                           reads 0                      BUSY
Registers                              4,680                        4,683
Placed cells (spares included)         25,183                       25,183
Cell area                              3,450.0 um2                  3,450.0 um2
Frozen start                           release 1.0's top            release 1.2's grade top
Cells added, removed, resized, moved   5,369, 3,362, 6,078, 19,719  3, 3, 0, 0
Nets rerouted                          38,021                       61
Wire length                            723,933 um                   725,221 um
Vias                                   306,731                      307,158
Setup at SS, func                      +101.2 ps                    +20.4 ps
Hold at FF                             +12.3 ps                     +12.3 ps
Flat setup at SS, hold at FF           +41.0 ps, +8.5 ps            +20.3 ps, +8.5 ps
Clock insertion, skew (project check)  520.6 ps, 39.5 ps            520.6 ps, 39.5 ps
Clock slew                             25.8 ps                      26.0 ps
Crossings                              306                          307
Power at TT                            299.453 mW                   299.458 mW
IR drop (worst rail, VSS)              1.655%                       1.655%
Coverage, lines and branches           99.37%, 98.94%               99.39%, 98.97%
Bench runs, gate-level runs            16, 24                       16, 24
Planted faults caught                  12 of 12                     24 of 24
=====================================  ===========================  =============================

The wire grew by 1,288 um in sign-off's count; run 017's routing stage
gave 1,647.8 um on the 61 touched nets after the ECO. The setup slack fell
to the new crossing's, as run 017 found.

Run times
---------

=================================================  =============  ===========
Step                                               Threads        Minutes
=================================================  =============  ===========
Layouts of every level (in ``make signoff``)       THREADS=8, -j2 12
Both tiles' sign-off runs, side by side            -j 5 each      25
``mlse_top_eco1`` with its checks                  -j 5           102
``mlse_top_1g`` with its checks                    -j 3           141
``mlse_top_1g_eco1`` with its checks               -j 5           96
``make signoff-release-1.0``                       -j 5           82
``make views``                                     8              3
=================================================  =============  ===========

From the first command to the views, the run took 238 minutes on 15
cores. The three tops' sign-off runs ran beside one another for most of it,
so the single figures are not each top's time alone.

Unchecked
---------

- ``make signoff`` at b6ec0b7, with the tops one at a time, has not run end to
  end from a clean checkout; its parts ran here, from the same build, by the
  targets that it calls.
- The GDS files were not compared with run 016's in bytes; their DEFs and
  netlists are equal.
- The rest is as in run 016: DRC at the top is the sign-off command's sample
  of windows, the RAMs have a typical view and configured power only.
