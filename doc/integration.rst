Integration notes
=================

These notes are for the chip team that places ``mlse_top`` between the
frequency-domain combiner and the demapper. The ports and the register map
are in the interface specification.

Bring-up
--------

We expect software to bring the block up as follows:

1. Hold ``rst_n`` and ``reg_rst_n`` low for at least 100 ns with both clocks
   running, then release them in either order.
2. Write the 14 tap registers and write 1 to COMMIT.
3. Poll STATUS until bit 0 (commit pending) is low and bit 2 (tables valid)
   is high. EPOCH reads 1 within 200 ns after that.
4. Start the sample stream. Blocks that start before step 3 completes are
   discarded and counted in BLOCKS_DROPPED.

New taps are written and committed the same way while traffic runs. Each
block is decoded whole with the old or the new set.

After a core reset alone, the block restores the tables from the latest
commit by itself. After a register-port reset, software must commit again,
because the record of the commit is cleared with the port.

Items to confirm at integration
-------------------------------

- The guard sequence. The block assumes the 64-symbol guard given in the
  specification ("Blocks and symbols"), as seen after derotation, the same for
  both streams. A different guard corrupts the start and the end of every
  block, so the transmitter's guard must be checked against it.
- The polarity of a decision bit. A decision bit of 1 is symbol +1. The
  demapper's owners must confirm that they expect this, since an inverted
  convention inverts every bit.
- The sample format. Stream 0 is in ``smp_data[127:0]``, sample ``j`` of a
  stream in bits ``16j + 15 : 16j``, I in the low byte, sample 0 earliest.

Physical integration
--------------------

- The clock enters at the southwest corner, beside the chip's divider.
- Samples enter on the west edge, decisions leave on the east edge, and the
  register port is on the north edge. Scan ports are on the south edge. The
  pin map of ``mlse_top`` gives every port group with its edge, layer, span
  and pitch, and the supply straps.
- The block routes signals up to M7. M8 and M9 carry only the power mesh,
  which the chip's bump array feeds. The block must be placed so that the
  chip's VDD bumps fall at (15.492, 24.255) um plus multiples of 50 um from its
  origin and the VSS bumps 25 um further in x and y, where its M9 straps
  stand. The drop of 1.31% (VDD) and 1.46% (VSS) in run 011 assumes that.
- The static IR drop limit of 3% is shared as 2% in the top and 1% in each
  tile, so the chip's grid above the block must not add to it.
