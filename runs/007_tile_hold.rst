Run 007: the tile's last hold miss
==================================

Run 006 left the tile's sign-off with one hold miss at FF::

   fail hold/func/FF: -0.001877 ns (at least 0), scan_in[0] to u_tables.g_next[6].entry_q[13]$_DFF_P_/SI; 1 of 5526 endpoints miss

The route stage repairs hold with a margin on global routes and then times
the extracted tile, where it read +0.7 ps on this path. Sign-off read up to
2.6 ps less. We raised the tile's hold margin from 10 to 15 ps and rebuilt the
tile from its clock tree on (``make tile-final``, 97 s), then ran the whole
sign-off with ``--record`` at commit 4725809 plus the margin change.

Every check passed. The run still ended FAIL because the pending rows for the
hold miss and for the record item now covered nothing::

   PASS  slack ... fail pending/hold/func/FF: nothing fails under the pending row mlse_tile:slack:hold/func/FF: remove the row
   SIGNOFF FAIL mlse_tile (not signed off): 25 passed; failed: slack, record

Those rows were removed in commit 0435996, and the figures went into
``runs/signoff.csv``.

=========================  ==============  ==============
Figure (sign-off)          Run 006         Run 007
=========================  ==============  ==============
Setup slack, SS            +40.4 ps        +46.2 ps
Hold slack, FF             -1.9 ps         +11.2 ps
Placed cells               17,951          18,736
Cell area                  2,553.6 um2     2,616.1 um2
Utilization (sign-off)     65.9%           67.5%
Clock latency, skew (SS)   124.2, 11.6 ps  124.5, 11.0 ps
Clock slew at TT           33.4 ps         33.1 ps
Power (TT)                 6.53 mW         6.57 mW
Static drop                0.26%           0.27%
SLVT share                 2.2%            2.0%
=========================  ==============  ==============

The margin cost 785 cells, mostly hold buffers. The top of run 006 was built
on the tile of run 006, so the top must be rebuilt on this tile before its
levels check can pass.

A second whole run on the same build, after the stale rows were removed
(commit b2d4f1c), ended::

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
