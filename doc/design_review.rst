Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan and the
requirements followed. Each finding below holds a failing case, the fix that
went into the specification, and the test or run that covers it. Where a
covering test is still missing, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The tile copied its table at step 0, but step 0's sample-minus-T1 is
       formed two cycles earlier, so after a rebuild the first symbols of a
       block were judged against the old taps.
     - major
     - The next-table copy moves into the working table as the block's first
       sample enters the pipeline, and only a complete copy moves
       (specification, "Equalizer tile", Tables).
     - Testbench run ``tapchange``: every block matches exactly one table set.
   * - 2
     - The throughput figure over block starts was biased by uneven spacing
       and blind to a one-cycle bubble per block.
     - major
     - The figure counts whole periods, X = 1024 (P-1) / (t(P-1) - t(0)) with
       P >= 24, and the run fails when the start-to-start latency grows from
       one round of tiles to the next.
     - Testbench run ``workload``.
   * - 3
     - ``reg_rst_n`` between the core seeing a commit and capturing the taps
       gave zero or mixed taps, and a toggle request reset to 0 looked like a
       new commit.
     - major
     - A holding copy that no reset clears, a four-phase level handshake, and
       the core reads only the holding copy, which changes only while the
       handshake is idle (interface specification, "Table updates").
     - Testbench run ``reset_reg``: ``reg_rst_n`` in each of 12 register
       cycles of a commit transfer.
   * - 4
     - A core reset alone lost a rebuild, a Gray-coded epoch tore, and the
       core-in-reset bit could not cross from a core held in reset.
     - major
     - The core's reset state crosses as its own synchronized level, commits
       stay pending and repeat after a core reset, status crosses as a
       handshake snapshot, and the core acknowledges only once every tile
       holds the new set.
     - Testbench run ``reset_core``: ``rst_n`` alone in mid-traffic and every
       third core cycle through a commit transfer, with a register read in
       the first accepted cycle.
   * - 5
     - A start on the first beat after reset reached the framer before the
       farthest tile left reset, so the sequencer ran one rotation behind.
     - major
     - The framer leaves reset after every tile's reset pipeline, and the
       interface specification gives edge 8 as the first accepted edge.
     - Testbench run ``reset_core``: a start at edge 7 (ignored) and at edge 8.
   * - 6
     - In a 4 x 4 array the RAMs left open bands and tiles faced each other
       across 65.6 um, against the 12 um channel rule.
     - major
     - Tiles in 2 rows of 8 with 10 um channels, RAMs in bands at the outer
       edges.
     - Floorplan check in CI (channel widths, orientation, pin sides).
   * - 7
     - The central channel could not carry the sample and table buses.
     - major
     - Samples and table loads run along the RAM bands, and the table bus is
       25 wires. The slices' table and control registers later moved into
       the middle channel, in front of their tiles, and the channel's west
       end was cleared of gates that belonged to no region.
     - Global route of the top: 527 tracks over the routing reserve in
       run 008, none at the first route of run 010, with the tightest area at
       98% of what detailed routing can fill.
   * - 8
     - A leaf driving four RAM clock pins broke the clock slew limit.
     - minor
     - Each RAM clock pin gets its own buffer off the leaf.
     - Sign-off clock-slew item on the final top, passed in runs 008 and
       011.
   * - 9
     - T1's negatives reach +512, and the first decision word is complete only
       after survivor word 104 is read.
     - minor
     - The subtraction ``y - c1`` is 11 bits and ``y - c1 - c2`` 12 bits;
       output word ``i`` goes to half-word ``H - 14 + i``.
     - Testbench runs ``cases`` (maximum taps) and ``workload``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - After a core reset, a second commit could overwrite a tile's next copy
       before any block moved the first, so blocks used tables from before an
       acknowledged commit, or the core hung waiting for a block start.
     - major
     - A tile with no forward pass running moves a complete set at once, and
       the core acknowledges a commit, and sends the next set, only after
       every tile has moved the set into its working table.
     - Testbench runs ``reset_core`` and ``registers`` (a commit right after
       a core reset, and three quick commits under traffic with EPOCH rising
       by exactly 2).
   * - 11
     - The plan turned the RAMs by 90 degrees, which a FinFET process does
       not allow, and which DRC on abstract RAM views cannot catch.
     - major
     - Only R0, R180, MX and MY. The two RAMs of a tile stand unturned in its
       band with their pin edges facing a gap, and the tile's RAM pins face
       that gap (floorplan notes).
     - Floorplan check in CI (macro orientation).
   * - 12
     - The automatic commit after a core reset could load the random holding
       copy at power-up, or never happen when ``rst_n`` was released first.
     - major
     - A committed flag, cleared by ``reg_rst_n`` and set by a commit, and the
       core's tables-valid level: the commit repeats only while both say so.
       Software must commit again after a register-port reset.
     - Testbench runs ``reset_both`` and ``reset_reg``: blocks counted as
       dropped until a new commit.
   * - 13
     - Tap writes after a waiting commit were mixed into its tap set.
     - major
     - The commit write copies the taps into a staging copy in that cycle,
       the holding copy is filled from staging when the handshake is idle,
       and a newer commit replaces a waiting one.
     - Testbench run ``registers``: tap writes during a rebuild.
   * - 14
     - The guard symbols and the polarity of a decision bit were not defined,
       so an RTL and a model sharing one assumption would pass every test.
     - major
     - The specification gives the 64 guard bits and says that a decision bit
       of 1 is symbol +1. Both must still be confirmed with the owners of the
       combiner and the demapper (integration notes).
     - Reference model cases in every testbench run; the confirmation is open.

Review of the changed plan
--------------------------

The plan changed after the second review (unturned RAMs, no tile error
outputs, a fixed traceback schedule, the commit and snapshot crossings, the
reset edge counts, the smaller tile). It was reviewed again from the
requirements and the plan documents alone. Where a finding rested on a
document that did not say what the RTL does, the document was corrected and
the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A register-port reset during a rebuild under full traffic, then a new
       commit within 0.5 us: if the core acknowledged only at the end of a
       rebuild, the register side would take the old rebuild's acknowledge
       for the new commit, and the new taps would never be built.
     - major
     - The core raises its acknowledge when it takes the request and holds
       it until the rebuild is complete and the request is low, and the
       handshake is idle only with both low. The RTL already worked this way;
       the interface specification now says so ("Table updates").
     - Testbench run ``reset_reg`` (reset in each register cycle of a
       commit, and with a second commit waiting). A case under full traffic
       with a commit within 0.5 us of the release is not yet in the
       testbench.
   * - 16
     - After a long core reset, STATUS bit 1 falls up to a few cycles before
       the first snapshot taken after the reset arrives, so a read in that
       window sees EPOCH and the counters from before the reset, older than
       200 ns.
     - major
     - No RTL change. Simulation over 30 release phases showed the window to
       be 10 to 11 ns (bit 1 falls 18 to 19 ns after ``rst_n`` rises, the
       fresh snapshot is copied 29 to 30 ns after it), shorter than the 30 ns
       between two reads, so no read that follows a read with bit 1 low sees
       the old snapshot. The interface specification states that rule
       ("Status") and no longer allows 200 ns of old values.
     - Testbench run ``status_reset``, which checks the rule after 30 core
       resets. It cannot fail on a window shorter than two reads; the planted
       fault ``tests/faults/status_bit1.patch`` (bit 1 held low) shows that
       it fails when bit 1 is wrong.
   * - 17
     - EPOCH can lag STATUS bit 0 by up to 200 ns, so "EPOCH then reads 1"
       in the bring-up notes did not always hold.
     - minor
     - The integration notes and the interface specification give the 200 ns
       lag.
     - Document change only.
   * - 18
     - The round trip from ready to the port grows with the distance of a
       column from the east edge, which would make the latency depend on the
       column.
     - major
     - The sequencer already grants column ``c`` no earlier than ``c``
       cycles after its ready is seen, which equalizes every column at 17
       cycles. The specification now says so ("Output sequencer").
     - Testbench run ``workload``: the latency of all 32 pairs against the
       first, per stream.
   * - 19
     - The floorplan notes claimed a die ratio within 2.02 to 2.10 for tile
       cores up to 5,500 um2; it passes 2.10 at about 5,000 um2.
     - minor
     - Sentence corrected. The present core is 3,885 um2, ratio 2.041.
     - Floorplan check in CI (ratio 1.9 to 2.1).

Review of the decision-polarity change (release 1.1)
----------------------------------------------------

Release 1.1 adds DEC_CONTROL.INVERT and its crossing into the core. The
specification change was reviewed from the change and the interface
specification alone, before the RTL was written. Every fault below was fixed
in the interface specification ("Decision polarity"). The RTL was then
written to that text.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - INVERT at 1, ``reg_rst_n`` falls just before a ``reg_clk`` edge. The
       synchronized reset clears the field 20 to 30 ns after the fall, so a
       block 28 ns after the fall could already have polarity 0, where the
       text ("as if 0 were written 40 ns after the fall") required the old
       one. The 50 ns span could also hold two first beats.
     - medium
     - The reset is stated in ``reg_clk`` edges (DEC_CONTROL is 0 from edge
       3). Blocks before the fall keep the old setting, blocks from 10 ns
       after edge 3 have 0, and blocks in between have either, whole and
       monotonic.
     - Testbench run ``polarity_reset``.
   * - 21
     - A write taken just after ``reg_rst_n`` falls: the text did not say
       whether it is acknowledged, takes effect, or which value a read then
       returns.
     - medium
     - A transfer taken at edge 1 completes and takes effect, no request
       taken later is acknowledged.
     - Testbench run ``polarity_reset``.
   * - 22
     - Writes of 1 and then 0 at the fastest rate, a block 3 ns after the
       second: "the setting in force when its first beat leaves" said 0, the
       table allowed either.
     - low
     - The sentence was replaced by the table's rule.
     - Testbench run ``polarity``.
   * - 23
     - A write of 1 after a register-port reset or after both resets: "blocks
       after the reset have polarity 0" had no end and contradicted the
       write rule.
     - low
     - Both reset rows end at the next write.
     - Testbench run ``polarity_reset``.
   * - 24
     - Release 1.0 software that writes 0xFFFF to every address, as the rule
       for unlisted addresses allowed, inverts the decisions of release 1.1.
     - medium
     - The interface specification states the incompatibility and reserves
       unlisted addresses for writes of 0.
     - Document change only. The testbench's sweep of unlisted addresses
       leaves 0x16 out and checks DEC_CONTROL on its own (run ``registers``).
   * - 25
     - A write of 0xFFFF and a read: "returns the value last written" meant
       0xFFFF, the register table 0x0001.
     - low
     - A read returns INVERT in bit 0 and 0 elsewhere.
     - Testbench run ``registers``.
   * - 26
     - Neither the edge at which a first beat "leaves" nor the acknowledge
       edge was defined, so a testbench could expect the old polarity up to
       10 ns after the design applies the new one.
     - low
     - Both are defined once, as the edge after which ``dec_start`` or
       ``reg_ack`` is high.
     - Testbench run ``polarity``.
   * - 27
     - A core reset and a write during the latency of the first block after
       it: "the setting in force then" had three readings.
     - low
     - The polarity is set by the same rule when the first beat leaves.
     - Testbench run ``polarity_reset``.
   * - 28
     - The 10 ns bound holds only if the inversion is at most two stages
       ahead of the port after the synchronizer; the text did not say where.
     - low
     - The polarity is applied as the beat enters the east-edge output
       register, behind the synchronizer and one register that carries the
       level to the east edge (specification, "Output sequencer").
     - Testbench run ``polarity``.
   * - 29
     - Found while the testbench was written from the fixed text: a write
       taken at edge 1 of a register-port reset "completes", while the
       Resets section said that no request is acknowledged in reset.
     - low
     - The Resets section states when the port enters reset, in the same
       edges.
     - Testbench run ``polarity_reset`` (a write at edge 1, a request at
       edge 2).
   * - 30
     - Found the same way: with a write of 1 at edge 1, a block after the
       fall may have 1 after one with 0, against the monotonic rule.
     - low
     - The rule holds without a write at edge 1, and the blocks in between
       may have the value of that write.
     - Testbench run ``polarity_reset``.
