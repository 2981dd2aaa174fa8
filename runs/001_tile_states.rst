Run 001: tile size against the number of trellis states
=======================================================

We synthesized the tile at commit 04f99db with ``STATES`` = 8 and with
``STATES`` = 4, at SS with the LVT library and the 1.136 ns clock, to choose the
state count that is nearest the planned 26,000 cells.

=======  ======  =========  =====================  ===================
States   Cells   Registers  Cell area (um2)        Slack at synthesis
=======  ======  =========  =====================  ===================
8        14,818  2,708      2,056                  +8 ps (estimate)
4        9,583   2,248      1,396                  not recorded
=======  ======  =========  =====================  ===================

Both counts lie well under the estimate. The estimate assumed about 0.12 um2
per cell, and the plan's 32 branch-metric units came out smaller than that
allowed for, because each needs only an 11-bit difference, a saturation and
two 6-bit squares. Eight states is the nearer count and keeps the detector of
the plan, so ``STATES`` stays 8. The smaller tile shrinks the outline from the
planned 65 x 84 um to 54.9 x 75.9 um, and the top from 612 x 282 um to
556 x 272 um (floorplan notes).

Not checked here: the count after scan, clock tree and repair, which the
placed runs give.
