Run 003: the tile routed, streamed and signed off
=================================================

We took the tile from its placed database through the clock tree, global and
detailed routing, fill and extraction to GDS and views, and ran the full
sign-off on it three times. The first two runs used commit 8714a4e with the
traceback changes then in the work tree. The last used commit 7f7fadd, which
holds those changes in their final form and a setup repair at placement.
The figures below are from the last run unless a table says otherwise.

Clock tree
----------

The tile gets about 130 ps of the chip's 595 ps of insertion delay. With the
clock wires modelled on M5, an LVT tree missed that share in every setting we
tried, and an SLVT tree of the same shape met it (first netlist):

=====================================  =======  ======  =================
Tree (as built, SS, no derate)         Buffers  Levels  Latency (ps)
=====================================  =======  ======  =================
LVT, BUFx12f root, 24 sinks a leaf     168      5       161.6 to 176.2
LVT, BUFx24 root, 40 sinks a leaf      102      4       154.8 to 165.3
SLVT, BUFx16f root, 40 sinks a leaf    105      4       127.6 to 137.2
=====================================  =======  ======  =================

On the last netlist the same settings give 98 buffers in five levels and
130.5 to 145.4 ps. They are 98 of the 113 SLVT cells after the clock tree
stage. Setup repair on the global routes took 135 more, and hold buffers are
LVT::

   vt mix: 248 of 17992 cells are SLVT, 1.4% (limit 35%)

Sign-off reads the mean clock arrival at SS as 126.4 ps and the skew as
16.3 ps, with the constraints' BUFx4 driver on ``clk``. Without that driver,
as the top sees the tile, the SS view gives a clock tree path of 94.1 to
115.6 ps (min) and 121.5 to 142.9 ps (max) over its range of input slews.

Routing
-------

Global routing with the platform's capacity cut of 0.25 on M2 to M6 ends
with no edge short of tracks. The router still counts 67 gcell edges over
the cut capacity, by 70 tracks, all with free tracks left. Lower cuts do not
remove them (3 edges at 0.05). The tightest place, at (21.7, 74.1) to
(23.9, 76.4) um on the north edge where the sample RAM's pins begin, is 99%
of what detailed routing can fill, and no part of the die is above 100%.

Detailed routing went from 981 violations to none by its sixth pass, and the
check after fill finds none. The wire is 105,299 um on M2 to M6 with 165,326
vias. The tile flow takes about 80 s from synthesis to GDS and views (clock
tree 16 s, routing 22 s, GDS 15 s), and sign-off 20 minutes.

Hold at the fast corner
-----------------------

The first sign-off failed hold at FF by 2.9 ps on a scan input::

   fail hold/func/FF: -0.002876 ns (at least 0), scan_in[0] to u_tables.g_next[6].entry_q[13]$_DFF_P_/SI; 1 of 5526 endpoints miss

The route stage had reported +5.2 ps there, because it timed the routed tile
on estimates: the extracted SPEF was written but never read back. With the
SPEF read, the stage reads what sign-off reads to within 1.5 ps at FF. We
raised the hold margin from 5 to 10 ps, which the top needs anyway, since
flat timing reads hold inside a block 4 to 6 ps worse. On the first netlist
that took FF hold to +8.5 ps for 412 more hold buffers, and the slack check
passed.

===========================  ==================  ===================
Figure (sign-off)            Margin 5 ps,        Margin 10 ps,
                             8714a4e             7f7fadd
===========================  ==================  ===================
Setup slack, SS              +48.1 ps            +37.1 ps
Hold slack, FF               -2.9 ps             +6.9 ps
Hold slack, SS               +0.8 ps             +20.4 ps
TNS                          0                   0
Hold buffers at the tree     1,088               1,426
Cells (no taps or fill)      17,771              17,992
Cell area                    2,519.8 um2         2,568.3 um2
Utilization                  65.0%               66.2%
Router violations            0                   0
Clock latency, skew (SS)     123.7 ps, 9.7 ps    126.4 ps, 16.3 ps
Static drop                  0.26%               0.26%
Verdict                      FAIL                OPEN
===========================  ==================  ===================

The last run says ``SIGNOFF OPEN mlse_tile (not signed off): 24 passed;
open: mutants, structure, record``. Power is 6.54 mW at TT on the top's
workload, and the static drop of 1.81 mV is 0.26% against the tile's share
of 1%.

Open
----

- mutants: 16 of 30 mutants caught (53.3%, at least 85). The survivors lie
  in the feed, ACS, branch metrics, survivor bank and traceback, where the
  top's testbench runs the tile as it stands.
- structure: ``scan_out[0]`` to ``[7]`` have two drivers. Synthesis drives
  each from a tie cell through a BUFx2. The scan stitch moves the port to its
  chain's tail but removes only a tie cell on the old net, so the BUFx2 stays
  on a net that keeps the port's name.
- record: ``runs/signoff.csv`` has no row for the tile yet.

Not run here: the top on the routed views, and flat timing of the top with
the tile.
