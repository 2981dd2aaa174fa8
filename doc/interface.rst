Turriff-MLSE interface specification
====================================

``mlse_top`` has a sample input and a decision output on the core clock
``clk`` (880 MHz), a register port on its own clock ``reg_clk`` (100 MHz,
asynchronous to ``clk``), a reset for each clock, and scan ports. Everything
here is seen at the ports of ``mlse_top``, and a testbench can be written from
it alone together with the algorithm in the specification.

Ports
-----

=================  ====  =====  ========  ====================================================
Port               Dir   Width  Clock     Function
=================  ====  =====  ========  ====================================================
``clk``            in    1                Core clock, 880 MHz
``rst_n``          in    1      async     Core reset, active low
``smp_valid``      in    1      clk       A sample beat is present
``smp_start``      in    1      clk       The beat is the first of a block (only with ``smp_valid``)
``smp_data``       in    256    clk       Stream 0 in bits 127:0, stream 1 in 255:128
``dec_valid``      out   1      clk       A decision beat is present
``dec_start``      out   1      clk       The beat is the first of a block
``dec_data``       out   16     clk       16 decisions, earliest in bit 0
``reg_clk``        in    1                Register-port clock, 100 MHz
``reg_rst_n``      in    1      async     Register-port reset, active low
``reg_req``        in    1      reg_clk   Request
``reg_we``         in    1      reg_clk   1 for a write, 0 for a read
``reg_addr``       in    8      reg_clk   Register address
``reg_wdata``      in    16     reg_clk   Write data
``reg_ack``        out   1      reg_clk   Acknowledge, one cycle
``reg_rdata``      out   16     reg_clk   Read data, valid with ``reg_ack``
``scan_en``        in    1                Scan shift enable, 0 in functional mode
``scan_in``        in    9                Scan chain inputs (chain 8 is on ``reg_clk``)
``scan_out``       out   9                Scan chain outputs
=================  ====  =====  ========  ====================================================

Sample input
------------

The input is a valid-only stream: there is no back-pressure and a beat is
taken in every cycle in which ``smp_valid`` is high. Gaps in ``smp_valid`` are
allowed anywhere. Within a beat, sample ``j`` (0 to 7) of stream ``s`` is in
bits ``128s + 16j + 15 : 128s + 16j``, I in the low byte and Q in the high
byte, both signed. Sample 0 is the earliest in time.

A block is 64 beats. Its first beat has ``smp_start`` high, and beat ``n``
carries symbols ``8n`` to ``8n + 7`` of both streams. The framer acts on each
beat as follows.

=====================================  ==========================================================
Beat                                   Outcome
=====================================  ==========================================================
start, no block open, tables valid     A block opens and goes to the next tile pair
start, no block open, tables invalid   A block opens and is discarded; BLOCKS_DROPPED counts it
start while an accepted block is open  The open block is aborted in its tiles before any trellis
                                       step and BLOCKS_SHORT counts it; the rotation does not
                                       advance, and the new block opens on the same tile pair
start while a discarded block is open  The discarded block ends uncounted, and the new block
                                       opens as above
no start, block open                   Next beat of the block; the 64th closes it
no start, no block open                Dropped; BEATS_STRAY counts it
=====================================  ==========================================================

``smp_start`` without ``smp_valid`` has no effect. The rotation advances when
an accepted block closes. An accepted block is always decoded, even if a
table rebuild or a register-port reset happens before its decisions leave.

Decision output
---------------

Each accepted block gives 448 decisions, symbols 0 to 447 of its stream (the
guard is removed), as 28 beats of 16 bits. Beat ``m`` holds symbols ``16m`` to
``16m + 15``, symbol ``16m`` in bit 0. A decision bit of 1 is symbol +1, and 0
is symbol -1, while DEC_CONTROL.INVERT is 0 (see Decision polarity). The 28 beats of a block are on consecutive cycles, and
``dec_start`` is high on the first. Blocks leave in the order in which they
closed at the input, the stream 0 block of a pair before its stream 1 block.
Between blocks ``dec_valid`` may be low for any number of cycles, including
none. ``dec_data`` and ``dec_start`` are 0 while ``dec_valid`` is low.

At full rate, one beat every cycle with no truncated block, the block carries
16 symbols per cycle: every 64 cycles two blocks enter and two blocks leave.
The latency is the same at every rate. ``dec_start`` of a block's stream 0
decisions rises at the 737th rising edge of ``clk`` after the edge that
takes the block's last sample beat, so the 738th edge is the first to sample
it high. That of stream 1 follows 28 edges later.

Register port
-------------

A transfer starts when ``reg_req`` is high at a rising edge of ``reg_clk``
while the port is idle. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be
stable from that edge until ``reg_ack`` is seen. The port answers with
``reg_ack`` high for exactly one cycle, one cycle after the request is
taken, with ``reg_rdata`` valid in that cycle (0 for a write). A write takes
effect at the edge at which ``reg_ack`` rises. The master drops ``reg_req``,
or presents the next request, after the edge at which it sees ``reg_ack``
high; the port ignores ``reg_req`` at that edge, so a request that stays
high is taken as a new transfer at the next edge. ``reg_rdata`` is 0 while
``reg_ack`` is low.

Every address is acknowledged. An unlisted address reads 0 and ignores a
write, and a write to a read-only register is ignored.

=======  =================  ======  ======================================================
Address  Name               Access  Contents
=======  =================  ======  ======================================================
0x00-06  TAP_S0_0 to _6     RW      Stream 0 tap ``i`` at 0x00 + ``i``: I in 7:0, Q in 15:8
0x08-0E  TAP_S1_0 to _6     RW      Stream 1 tap ``i`` at 0x08 + ``i``
0x10     COMMIT             W       Bit 0 = 1 commits the 14 taps; reads 0
0x11     STATUS             R       Bit 0 commit pending, bit 1 core in reset, bit 2 tables
                                    valid, bit 3 BUSY; other bits 0
0x12     EPOCH              R       Table rebuilds completed since the core reset, mod 2^16
0x13     BLOCKS_SHORT       R       Accepted blocks cut short by a start
0x14     BEATS_STRAY        R       Beats outside a block
0x15     BLOCKS_DROPPED     R       Blocks discarded because the tables were invalid
0x16     DEC_CONTROL        RW      Bit 0 INVERT: 1 inverts every decision bit; other bits
                                    read 0 and ignore a write
=======  =================  ======  ======================================================

The tap registers and DEC_CONTROL are cleared by ``reg_rst_n``. The counters
saturate at 0xFFFF and are cleared by ``rst_n``. DEC_CONTROL exists from
release 1.1 on. In release 1.0 address 0x16 is unlisted. STATUS bit 3 (BUSY) exists from
release 1.3 of the 1 GHz grade on. Releases 1.0 to 1.2 and the 880 MHz block
read it as 0.

Table updates
-------------

Writing 1 to COMMIT copies the 14 tap registers, as they are in that cycle,
into a staging copy and marks a commit as waiting. Tap writes after that
cycle change only the tap registers. When no rebuild is in flight, the
waiting commit moves from staging into the holding copy and requests a
rebuild from the core. The core raises its acknowledge as soon as it takes
the request, and the register side then drops the request. The core builds
both streams' tables from the holding copy, loads them into every tile, and
waits until every tile has moved the new set into its working table. EPOCH
then counts up by one, and the core drops its acknowledge once the request
is low. The handshake is idle only while both the request and the
acknowledge are low, so a rebuild that outlasts a register-port reset still
holds off the next commit until it completes.

STATUS bit 0 is high while a commit waits or a rebuild is in flight, from the
acknowledge edge of the COMMIT write on. This includes the automatic rebuild
after a core reset, from the ``reg_clk`` cycle after the one in which bit 1
falls, and a rebuild that outlasts a register-port reset. A core reset
abandons a rebuild in flight ("Resets"), and bit 0 then falls within 30 ns of
bit 1 rising, unless a commit waits. Otherwise the bit falls only after the
rebuild has completed, and a read that follows the write back to back
returns it high. A rebuild takes up to 0.7 us under full traffic, because a
busy tile moves the set only at its next block, so bit 0 falls within 0.7 us
of the COMMIT write, or 1.4 us for a commit that waited behind a rebuild.
Software polls until bit 0 is low and bit 2 is high before relying on new
taps.

Every accepted block is decoded with exactly one table set, the one that was
working in its tiles when its first sample entered the pipeline. A tile
without a block in its forward pass moves a new set at once, so a block that
closes after the rebuild has completed (EPOCH has counted it) uses the new
set.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Commit while no rebuild is in flight           Rebuild starts at once
Commit while a rebuild is in flight            Waits; the rebuild in flight is not disturbed
Commit while a commit waits                    The newer commit replaces the waiting one
Tap write during a rebuild or while a          Changes only the tap register; the rebuild uses
commit waits                                   the taps as they were at the commit write
Tap read                                       Returns the tap register, not the tables
Rebuild while blocks are in flight             Each block uses the old or the new set whole,
                                               by the rule above
Blocks before the first rebuild after a        Discarded and counted in BLOCKS_DROPPED
core reset completes
=============================================  ==============================================

Decision polarity
-----------------

With INVERT at 0, its reset value, a decision bit of 1 is symbol +1 as in the
decision output above, and the block behaves exactly as release 1.0. With
INVERT at 1, a decision bit of 1 is symbol -1. A read of DEC_CONTROL returns
INVERT in bit 0 as last written (0 after a register-port reset) and 0 in the
other bits. It reads the register, not the polarity that the core applies at
that moment. Release 1.0 software that writes 1 to bit 0 of address 0x16
inverts the decisions of release 1.1. Unlisted addresses are therefore
reserved for later fields: the block still ignores a write to them, and
software writes them only with 0.

Every block leaves with one polarity on all of its 28 beats. Its polarity is
set when its first beat leaves, which is at the ``clk`` edge after which
``dec_start`` is high at the port. A write takes effect at the ``reg_clk``
edge after which ``reg_ack`` is high (the acknowledge edge), and reaches the
decisions as follows.

==============================================  ==========================================
First beat of a block leaves                    Polarity of the block
==============================================  ==========================================
Before the write's acknowledge edge             The old setting
10 ns or more after it                          The new setting, until the next change
In between                                      Either, the same on all 28 beats
==============================================  ==========================================

Blocks are at least 28 cycles (31.8 ns) apart, and writes at least 20 ns
apart, so at most one block falls in between and the windows of two writes
never overlap. A write of the value already held changes nothing.
``dec_data`` stays 0 while ``dec_valid`` is low, whatever the setting. The
polarity is applied as the beat enters the output register at the east edge,
so the bound covers the synchronizer, a register that carries the level to the
east edge, and the wire across the die.

A register-port reset is a change to 0 at edge 3 of the reset (see
"Resets"). A write taken at edge 1 takes effect at edge 2 and is cleared at
edge 3. Blocks whose first beat leaves before ``reg_rst_n`` falls keep the
setting of before the fall, and blocks from 10 ns after edge 3 on have
polarity 0 until the next write. Each block in between has the setting of
before the fall, that of a write taken at edge 1, or 0, the same on all 28
beats. Without a write at edge 1, once one of them has polarity 0, every
later one has it too.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Write during a block's beats                   The block keeps the polarity of its first beat;
                                               the rule above applies from its next block on
Core reset alone                               INVERT is kept. The blocks in flight are
                                               aborted, and every block accepted after the
                                               reset gets its polarity by the rule above when
                                               its first beat leaves
Write while the core is in reset               Taken as usual, by the same rule
Register-port reset alone, in mid-traffic      Blocks keep decoding; their polarity changes to
                                               0 by the reset rule above
Register-port reset between a write and the    The reset is the later change, so that block
first block that uses it                       has polarity 0 once it leaves 10 ns after edge 3
Both resets together                           INVERT is cleared as by a register-port reset,
                                               the blocks in flight are aborted, and later
                                               writes apply as usual
=============================================  ==============================================

Status
------

EPOCH, the counters, and STATUS bits 1 and 2 come from the core domain.
The counters and EPOCH are copied as one snapshot under a handshake, so a read
never sees a torn value. A read returns a snapshot that is at most 200 ns old
when ``reg_ack`` rises, and that counts every beat taken at the sample port
more than 200 ns before that edge. The snapshot handshake keeps running
through a register-port reset, so this holds for the first read after one
too. While the core is in reset, STATUS bit 1 is high, and reads return the
last snapshot taken before the reset until the first snapshot after the core
reset is copied. A register-port reset that ends 30 ns or more after
``rst_n`` falls clears that snapshot to 0, and one that ends less than 30 ns
after it may. Bit 1 falls within 30 ns after ``rst_n`` rises, and the first
snapshot taken after the reset is copied one or two ``reg_clk`` cycles later,
before a following read can be taken. So once a read has returned bit 1
low, later reads of EPOCH and the counters never return values from before
the core reset. STATUS bits come from synchronized levels and lag the core by
at most 30 ns, while the snapshot may lag by up to 200 ns. So in the 200 ns
after STATUS bit 0 falls, EPOCH may still read its old value. Software that
needs the new EPOCH reads until it has changed, or waits 200 ns.

STATUS bit 3, BUSY, is high while an accepted block is in flight. A block is
in flight from the ``clk`` cycle in which its start beat is taken until the
cycle in which its 28th decision beat is on the decision port, or until it is
aborted, either cut short by a start beat or by a core reset. A block that is
discarded because the tables are invalid is never in flight. An accepted
block whose stream stops before its 64th beat stays in flight for as long as
it stays open, which is until the next start beat or a core reset.

BUSY is a synchronized level like bits 1 and 2. A read returns it as it was
in the core at some moment in the 30 ns before the acknowledge edge. So a
read returns 1 when a block was in flight during the whole of those 30 ns,
returns 0 when none was, and may return either value otherwise. In the
``reg_clk`` cycle in which bit 1 rises, a read can return bits 1 and 3 both
high, so software takes bit 3 only from a read whose bit 1 is 0.

=============================================  ==============================================
Case                                           BUSY
=============================================  ==============================================
Blocks at full rate                            1 from the first accepted start beat until the
                                               last block's 28th decision beat, with no gap
                                               between blocks
Stream stopped inside an accepted block        1 until a start beat or a core reset ends it
Start beat inside an accepted block            The open block is aborted; 1 goes on only if
                                               the new block is accepted
Discarded block (tables invalid)               Never sets it
Stray beat outside a block                     Never sets it
=============================================  ==============================================

To drain the block before stopping ``clk`` or resetting the core, software
stops the sample stream after the last beat of a block and reads STATUS
until bit 3 is 0. Every accepted block has then left the decision port, and
no block is lost to the clock stop or the reset.

Resets
------

Both resets are active low, may be asserted at any time, and are
synchronized inside the block. The minimum length of each is 100 ns, which
covers the reset synchronizers, the per-tile reset pipeline, and the
crossing of the core's reset state to the register side. Either reset may be
asserted while ``clk`` is stopped after a drain. A core reset is then
released only after ``clk`` has run for 100 ns of it, and a register-port
reset needs only ``reg_clk``.

Core reset, ``rst_n``
   Clears the tiles, the framer, the output sequencer, the tables, EPOCH and
   the counters, and aborts every block in flight; their decisions never
   leave. ``dec_valid`` is low from the second ``clk`` edge after ``rst_n``
   falls until decisions of a new block leave. While the core is in reset no
   sample beat is accepted. Counting the first rising edge of ``clk`` at which
   ``rst_n`` is high as edge 1, a beat is accepted from edge 8 on; beats at
   edges 1 to 7 are ignored and not counted.

   The register side sees the core in reset (STATUS bit 1) and the tables
   invalid (bit 2 low). Once the core is out of reset, if a commit has been
   made since the last register-port reset, the register side requests a
   rebuild by itself from the taps of the latest commit. Until that rebuild
   completes, blocks are discarded and counted. A rebuild in flight when
   ``rst_n`` falls is abandoned and not counted. A commit written while
   STATUS bit 1 is high waits, and the one rebuild after the reset is made
   from the latest commit, so EPOCH counts it as 1. The tap registers,
   DEC_CONTROL and the register port are not affected.

   BUSY reads 0 from the ``reg_clk`` cycle after the one in which bit 1
   rises (see "Status" for that cycle) until the reset ends. After the reset
   it rises again only with the first accepted block, which can come only
   after the rebuild has completed.

Register-port reset, ``reg_rst_n``
   Clears the tap registers, DEC_CONTROL, the waiting commit and the record
   that a commit was made, and ends the register side of any handshake. It does not disturb
   the core: blocks keep decoding with the current tables, and a rebuild in
   flight completes from the holding copy, which no reset clears. The port
   enters reset two ``reg_clk`` edges after ``reg_rst_n`` falls: counting
   the first rising edge at which ``reg_rst_n`` is low as edge 1, a transfer
   taken at edge 1 or earlier completes, no request taken later is
   acknowledged, and the registers are cleared at edge 3. No request is
   acknowledged from then until the release. Counting the first rising edge
   of ``reg_clk`` at which ``reg_rst_n`` is high as edge 1, a request is taken
   from edge 3 on; a request held high from before is taken at edge 3.
   After a register-port reset, software must commit again before a later
   core reset can restore the tables by itself.

   A register-port reset does not change BUSY, which follows the core. The
   first read after the release returns the level as it is in the core, by
   the 30 ns rule above.

Both resets together
   As a core reset, with the register port cleared. The status snapshot is
   cleared as "Status" states. The tables stay invalid until software
   commits, because no commit has been made since the register-port reset.

   BUSY behaves as in a core reset. It stays 0 until software commits and
   a block is then accepted.

Scan
----

``scan_en`` high shifts every chain by one bit at each edge of its clock.
Chains 0 to 7 are on ``clk`` and pass through the tiles, and chain 8 holds the
register-port domain on ``reg_clk``. In the scan shift mode both clocks run at
100 MHz. ``scan_en`` must be 0 in functional operation, and the chains carry no
defined length for software.
