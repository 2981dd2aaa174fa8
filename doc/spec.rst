Turriff-MLSE specification
==========================

Turriff-MLSE is a block-parallel maximum-likelihood sequence equalizer for the
receive path of a 60 GHz WLAN chip. It follows the frequency-domain combiner,
takes two derotated pi/2-BPSK sample streams of 8 samples per stream per cycle
at 880 MHz (14.08 GS/s in all), removes the short post-cursor ISI that the
combiner leaves, and hands hard decisions to the demapper. The block is built
in ASAP7 as a top level, ``mlse_top``, that holds 16 hardened equalizer tiles,
``mlse_tile``, and 32 SRAM macros.

Ports, registers and the rules at the boundary are in the interface
specification. This document covers the algorithm, the units, the memories
and the physical plan.

Blocks and symbols
------------------

A block is 512 symbols per stream: 448 data symbols followed by a known
64-symbol guard. Both streams start a block on the same input beat, and one
beat carries 8 symbols of each stream, so a block arrives in 64 beats.

A symbol ``s`` is +1 or -1. Its bit is ``b = 1`` for +1 and ``b = 0`` for -1,
so ``s = 2b - 1``. Decisions at the output use the same bit.

The guard is the same for both streams. Guard symbol ``i`` (``i`` = 0 is the
first in time) is bit ``i`` of::

    GUARD = 64'h4748_47B7_B8B7_47B7

It is a length-64 Golay sequence, built by the recursion
``a' = a, b`` and ``b' = a, -b`` from ``a = b = (+1)``. The value is the
RTL parameter ``GUARD`` and must be confirmed against the transmitter's
guard at integration (see the integration notes).

The channel
-----------

For each stream the expected sample at symbol time ``k`` is

.. math::

   e_k = \sum_{i=0}^{6} h_i s_{k-i}

with seven complex taps ``h_i``, each a signed 8-bit I and a signed 8-bit Q.
Symbol ``k - i`` for ``k - i < 0`` is a symbol of the guard of the
previous block (guard symbol ``64 + k - i``), which is why every block decodes
on its own.

Trellis
-------

The equalizer is a Viterbi detector with ``M = log2(STATES)`` symbols of
state (``STATES`` = 8 gives ``M`` = 3; 4 gives ``M`` = 2) and per-survivor
cancellation of the remaining ``L = 6 - M`` post-cursors.

State numbering
   The state before step ``k`` holds the ``M`` newest decided symbols.
   Its number is ``sigma = sum_{i=1..M} b_{k-i} * 2^(M-i)``, so the newest
   symbol is the most significant bit.

Transitions
   Step ``k`` decides ``s_k``. From ``sigma`` with new bit ``b`` the next
   state is ``sigma' = (b << (M-1)) | (sigma >> 1)``. The bit that leaves the
   state, ``d = sigma & 1``, is symbol ``k - M``. The two predecessors of
   ``sigma'`` are ``p_d = ((sigma' mod 2^(M-1)) << 1) | d`` for ``d`` = 0, 1,
   and ``d`` is the decision bit that step ``k`` stores for ``sigma'``.

Tails
   Each state keeps the tail of its survivor: the ``L`` symbols that left the
   state, ``t = sum_{i=1..L} b_{k-M-i} * 2^(L-i)`` before step ``k``, newest in
   the most significant bit. When ``sigma'`` takes predecessor ``p_d``, its
   new tail is ``(d << (L-1)) | (tail(p_d) >> 1)``.

Tables
   T1 has ``2^M`` complex entries, the sum of taps 0 to ``M`` with the newest
   symbol at +1. Entry ``j`` uses the symbols of state ``j``:
   ``T1[j] = h_0 + sum_{i=1..M} s_i(j) h_i``, where ``s_i(j)`` is the symbol of
   bit ``M - i`` of ``j``.
   T2 has ``2^(L-1)`` entries, the sum of taps ``M+1`` to 6 with symbol
   ``k-M-1`` at +1. Entry ``j`` is
   ``T2[j] = h_{M+1} + sum_{i=2..L} s_i(j) h_{M+i}``, where ``s_i(j)`` is the
   symbol of bit ``L - i`` of ``j``.
   With 8 states that is 8 entries of T1 and 4 of T2; with 4 states, 4 and 8.
   There are always 12 entries, each a signed 10-bit I and a signed 10-bit Q.
   Every entry lies in [-512, 511] (T1 reaches 511 with ``h_0`` = 127 and
   ``h_1`` to ``h_3`` = -128), so 10 bits hold it exactly.

Expected sample of a branch
   For predecessor ``sigma`` with tail ``t`` and new bit ``b``::

       c1 = b ? T1[sigma] : -T1[~sigma mod 2^M]
       c2 = t[L-1] ? T2[t mod 2^(L-1)] : -T2[~t mod 2^(L-1)]
       e  = c1 + c2

   The negatives reach +512, so ``y - c1`` is formed in 11 bits and
   ``y - c1 - c2`` in 12 bits, which never overflow.

Branch metric
   The error components are ``y - e`` for I and for Q, each saturated to
   [-63, +63]. The metric is ``eI^2 + eQ^2``, at most 7938, in 13 bits.

Path metrics
   Path metrics are 16-bit unsigned values in modulo 2^16 arithmetic. The
   two candidates of ``sigma'`` are ``c_d = PM[p_d] + BM(p_d, b)`` mod 2^16.
   Step ``k`` picks ``d = 1`` exactly when bit 15 of ``(c_1 - c_0) mod 2^16`` is
   set, so a tie takes ``d = 0``, the lower-numbered predecessor. Metrics are
   never renormalized. The compare is sound because any state reaches any
   other in ``M`` steps, so the metrics of the states at one step differ by at
   most ``M * 7938``, and two candidates by at most ``(M + 1) * 7938`` =
   31752 < 32768.

Start of a block
   Before step 0 every tail holds guard symbols
   63 - M down to 58 (the last six guard symbols are state and tail together).
   Steps 0 to ``M - 1`` drop a symbol of the previous guard and their decisions
   are forced to that guard symbol: every state takes ``p_d`` with ``d`` equal
   to the guard bit of the symbol that leaves. After step ``M - 1`` every
   survivor starts from the guard's end, whatever metrics the first branches
   used. For the same reason the path metrics before step 0 need no clearing:
   after step ``M - 1`` every metric carries the start metric of the guard's
   end state, a common offset that changes no compare. The model starts from
   0, and the tile clears them only while it is idle.

End of a block
   Steps ``448 + M`` to 511 drop guard symbols 0 to ``63 - M`` and their
   decisions are forced in the same way. Their metrics are never used.

Forced steps
   At a forced step every state takes ``p_d`` with the forced ``d``, for its
   path metric, its tail and its stored decision.

Traceback
   After step 511 the true state is the guard's end, state number
   ``sum_{i=1..M} g_{64-i} * 2^(M-i)``. The traceback starts there, reads the
   decision ``d`` of the current state at step ``k``, outputs it as symbol
   ``k - M``, and moves to ``p_d``. Data symbol ``j`` (0 to 447) is the
   decision of step ``j + M``.

With 8 states the guard end gives start state 2 and start tail 1 for every
block. Both follow from ``GUARD`` and are computed in the RTL, not typed in.

Throughput and schedule
-----------------------

Blocks go to tiles in rotation. The ``n``-th accepted block pair goes to
tiles ``2(n mod 8)`` (stream 0) and ``2(n mod 8) + 1`` (stream 1). At full rate
a tile gets a new block every 512 cycles and needs exactly 512 trellis steps
for it, so a tile's forward passes run back to back. The forward pass of a
block starts once its last beat is written, and the pipeline fill of the next
block overlaps the last steps of the current one. There is no per-block
overhead anywhere in the tile.

Equalizer tile
--------------

Sample feed
   The tile receives its block's 64 beats of 128 bits (8 samples of 16 bits,
   I in the low byte). Two beats make one 256-bit word of the sample RAM, so a
   block is 32 writes into the half given by the block's parity (words 0 to 31
   or 32 to 63). The forward pass reads one word per 16 steps into a prefetch
   register and presents one sample per cycle. Writes and reads share the
   single port, writes first. A block aborted by the framer is dropped before
   any step, and its half is written again by the next block.

Branch metrics with look-ahead
   The next step's branch metrics depend on this step's decisions through the
   tails. During step ``k`` the tile computes step ``k+1``'s metrics for both
   possible decisions of each predecessor state (two candidate tails, two new
   bits), 32 branch-metric units with 8 states. Step ``k``'s decisions then
   select the two metrics of each state that step ``k+1`` uses.
   The subtraction ``y - c1`` of all ``2^(M+1)`` values of ``c1`` is shared
   one stage earlier.

Add-compare-select
   The loop from a path-metric register back to itself is one 16-bit add,
   one 16-bit wrapped compare and a 2:1 select, with the metric select ahead
   of the add.

Survivor bank
   Each step stores ``STATES`` decision bits. With 8 states a 32-bit word
   holds 4 steps (with 4 states, 8 steps), so a block is 128 words (64 with
   4 states), in the half of the survivor RAM given by the block's parity.
   Step ``k`` is in word ``k / (32/STATES)``, bits
   ``STATES*(k mod (32/STATES))`` up.

Traceback and output words
   While the next block's forward pass runs, the traceback reads the finished
   half from its last word down and follows the decisions from the guard's end
   state. Data symbols 32i to 32i+31 form output word ``i`` (bit ``j`` is
   symbol 32i+j), 14 words per block. Output word ``i`` is written to word
   ``H - 14 + i`` of the half, where ``H`` is the half's size in words (128,
   or 64 with 4 states). That word has already been read when output word
   ``i`` is complete, and the next forward pass into the half reaches it
   last. The block is ready for output once all 14 words are written.

Decision output
   When granted, the tile reads its 14 output words in order and sends 28
   beats of 16 bits on consecutive cycles (low half of word ``i`` first),
   starting ``DEC_LATENCY`` cycles after the grant reaches its pin.

Tables
   The table builder broadcasts entries to a next-table copy in the tile. The
   set is complete when entry 11 is written. A complete set moves into the
   working table when a block's first sample enters the pipeline, two cycles
   before its step 0, or at once while no forward pass runs and no complete
   block waits to start. Every step that can change a decision of a block
   uses one table set. ``tbl_pending`` is high from the cycle after entry 11
   is written until the set has moved.

Survivor RAM port schedule
   Forward-pass writes (one every ``32/STATES`` cycles) come first, output
   reads next, traceback reads and writes last. Per 512 cycles the port
   serves about 128 + 128 + 14 + 14 accesses with 8 states.
   From a block's last forward write until its first two output words are
   read, every ``32/STATES``-th cycle is kept for forward writes, whether or
   not the next block's pass runs, and the traceback and output reads use
   only the other cycles. A forward pass that starts at another phase holds
   each word for up to ``32/STATES - 1`` cycles. The traceback's schedule is
   then fixed from its start, and a block is ready 719 cycles after its last
   beat reaches the tile with 8 states (619 with 4), whatever follows it.

Top-level units
---------------

Input framer
   Registers the sample bus at the west edge, counts beats within a block,
   assigns each block pair to its two tiles and drives each tile's own
   ``smp_valid``, ``smp_start`` and ``smp_abort``. Stream ``s``'s 128 bits
   are broadcast to its 8 tiles through one register stage near each tile.
   Truncated blocks, stray beats and blocks without tables are handled as the
   interface specification says. For each completed block pair the framer
   pushes the pair number into the order queue of the output sequencer.

Table builder
   On a rebuild request it reads the committed taps, computes each stream's
   T1 and T2 one entry per cycle, and sends them to that stream's 8 tiles over
   a broadcast bus (``tbl_valid``, 4-bit ``tbl_index``, 20-bit ``tbl_data``,
   I in bits 9:0), entries in index order 0 to 11. Entry ``j < 2^M`` is
   ``T1[j]``, and entry ``2^M + j`` is ``T2[j]``. It acknowledges the rebuild
   once every tile has moved the new set into its working table, and sends no
   new set before that.

Output sequencer
   Pops the order queue, grants the stream 0 tile of the pair and then the
   stream 1 tile, each once it is ready, so that a block's beats abut the
   previous block's where possible. The decision chain has one register per
   column, so a tile in column ``c`` is granted no earlier than ``c`` cycles
   after its ready is seen. Every column then has the same 17 cycles from
   ``dec_ready`` at the sequencer to the first beat at the port, and every
   block of a stream the same latency. The tiles' outputs are collected by a
   pipelined OR along the central channel and registered at the east edge.
   The sequencer also applies the decision polarity (release 1.1).
   DEC_CONTROL.INVERT crosses into the core as a third level of the
   register port's request synchronizer, is captured by a register at the
   east edge, and is held from a block's first beat to its last. The block's
   data bits are inverted as they enter the east-edge output register, and
   bits of a cycle without a beat are never inverted.

Register port and crossings
   As in the interface specification. Taps cross into the core by a holding
   copy and a four-phase request and acknowledge. Status crosses back as a
   snapshot under a second four-phase handshake. The core's reset state and
   table state cross as synchronized levels, and so does the decision
   polarity into the output sequencer. No other signal crosses.

Resets
   Each reset is synchronized in its own domain and acts synchronously. The
   core reset reaches each tile through a pipeline of registers of the same
   depth for every tile, and the framer leaves reset after every tile. The
   output sequencer takes the last stage of that pipeline locally, and the
   decision outputs are gated by a second synchronizer of ``rst_n`` at the
   east edge, so that ``dec_valid`` falls two edges after ``rst_n`` without a
   path across the die.

Memories
   One ``fakeram7_64x256`` sample RAM and one ``fakeram7_256x32`` survivor RAM
   per tile, instantiated in the top through the wrappers
   ``mlse_sample_ram`` and ``mlse_survivor_ram``. The tile owns both RAMs'
   ports. A RAM gives read data in the cycle after the read, and its read data
   is undefined after a cycle without a read, so the tile captures it in that
   cycle.

Tile ports
----------

Every tile input is captured by a flop near its pin, and every tile output
comes from a flop, RAM read data included. ``rst_n`` of the tile is already
synchronous to ``clk``.

==================  ====  =====  ===============================================
Port                Dir   Width  Function
==================  ====  =====  ===============================================
``clk``             in    1      Core clock
``rst_n``           in    1      Synchronous reset from the per-tile pipeline
``smp_valid``       in    1      A beat of this tile's block
``smp_start``       in    1      First beat of a block (with ``smp_valid``)
``smp_abort``       in    1      Drop the block being received; may come with a
                                 new start in the same cycle, and acts first
``smp_data``        in    128    The stream's 8 samples
``tbl_valid``       in    1      Table entry strobe
``tbl_index``       in    4      Entry number, 0 to 11
``tbl_data``        in    20     Entry, I in 9:0 and Q in 19:10
``tbl_pending``     out   1      A complete next set has not yet moved
``sbuf_ce``         out   1      Sample RAM enable
``sbuf_we``         out   1      Sample RAM write
``sbuf_addr``       out   6      Sample RAM word
``sbuf_wdata``      out   256    Sample RAM write data
``sbuf_rdata``      in    256    Sample RAM read data
``surv_ce``         out   1      Survivor RAM enable
``surv_we``         out   1      Survivor RAM write
``surv_addr``       out   8      Survivor RAM word
``surv_wdata``      out   32     Survivor RAM write data
``surv_rdata``      in    32     Survivor RAM read data
``dec_ready``       out   1      A finished block waits for its grant; falls
                                 after the grant
``dec_grant``       in    1      One-cycle grant pulse from the sequencer
``dec_valid``       out   1      Decision beat
``dec_data``        out   16     Decision beat, 0 while ``dec_valid`` is low
``scan_en``         in    1      Scan shift enable
``scan_in``         in    8      Scan chain inputs
``scan_out``        out   8      Scan chain outputs
==================  ====  =====  ===============================================

The tile reports no errors of its own. With at most one beat a cycle and the
rotation over 8 tile pairs, a tile never receives a block before its previous
forward pass ends, so it has no overrun to report, and the plan's ``err_``
group is left out.

Shared constants are in the package ``mlse_pkg``: ``STATES`` (8), ``GUARD``,
``DEC_LATENCY`` (4, the cycles from ``dec_grant`` at the tile pin to the first
``dec_valid`` at the tile pin), ``RESET_STAGES`` (4, the per-tile reset
pipeline) and ``SCAN_CHAINS`` (8, per tile).

In the RTL the scan ports are declared and ``scan_out`` is tied to 0; the
chains are stitched after placement. At the top, chain ``c`` runs from
``scan_in[c]`` through chain ``c`` of tiles 0 to 15 in turn, then through the
top's own flops of chain ``c`` to ``scan_out[c]``. Because the top's flops
follow the tiles, every tile input keeps the driver that the RTL gives it, and
a chain passes only from a tile's clock, which is later, into top flops on
earlier branches. No lockup latch is needed. Chain 8 holds the register
port's flops on ``reg_clk``.
