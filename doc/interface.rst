Redshank-OHP interface
======================

This page specifies what is seen at the ports and registers of the
`redshank_ohp` top and of its port partition `ohp_port`, fully enough to verify
the block from it. Section numbers of the requirements are not used here. Bits
are numbered from 0 at the least significant end, and all counters saturate.

Ports
-----

.. list-table:: Ports of ``redshank_ohp`` (``p`` is the port, 0 to 7)
   :header-rows: 1
   :widths: 28 10 8 16 38

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``igi<p>_*``
     - in
     - 147
     - ``rx_clk_<p>``
     - Ingress stream from the line framer (fields in `Streams`_)
   * - ``igo<p>_*``
     - out
     - 147
     - ``rx_clk_<p>``
     - Ingress stream to the fabric
   * - ``egi<p>_*``
     - in
     - 147
     - ``tx_clk_<p>``
     - Egress stream from the fabric
   * - ``ego<p>_*``
     - out
     - 147
     - ``tx_clk_<p>``
     - Egress stream to the line framer
   * - ``rx_clk_<p>``, ``tx_clk_<p>``
     - in
     - 1
     -
     - Clocks of port ``p``'s ingress and egress
   * - ``reg_clk``
     - in
     - 1
     -
     - Clock of the management port, the PM counts and the alarm summary
   * - ``rx_rst_n_<p>``, ``tx_rst_n_<p>``, ``reg_rst_n``
     - in
     - 1
     - none
     - Resets, active low and asynchronous (see `Resets`_)
   * - ``mgmt_req``, ``mgmt_wr``
     - in
     - 1
     - ``reg_clk``
     - Access request and write flag (see `Register access through the top`_)
   * - ``mgmt_addr``
     - in
     - 16
     - ``reg_clk``
     - Address of a 32-bit word
   * - ``mgmt_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``mgmt_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge
   * - ``mgmt_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data
   * - ``mgmt_tick``
     - in
     - 1
     - ``reg_clk``
     - A one-cycle pulse on ``reg_clk``, once a second. Each cycle that it is
       high advances ``EPOCH``.
   * - ``mgmt_irq``
     - out
     - 1
     - ``reg_clk``
     - Alarm interrupt (see ``ALARM_MASK``)
   * - ``scan_clk``
     - in
     - 1
     -
     - Clock of every flop while ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan modes: every functional clock is replaced by ``scan_clk``,
       synchronised resets are held inactive and memory enables are held low.
   * - ``scan_en``
     - in
     - 1
     - static
     - Shift enable of every scan flop and test enable of every clock gate
   * - ``scan_in_<n>``, ``scan_out_<n>``
     - in, out
     - 1
     - ``scan_clk``
     - Chain ``n`` (0 to 33): 4 ``p`` to 4 ``p`` + 3 in port ``p`` (rx, rx,
       tx, tx), 32 and 33 in the top's ``reg_clk`` tree. Chains invert.

Streams
-------

Every stream carries one 128-bit word per cycle of its clock, with no
backpressure.

.. list-table:: Stream fields (prefix ``igi<p>_``, ``igo<p>_``, ``egi<p>_`` or ``ego<p>_``)
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - The word carries data. All eight words of a cell slot have the same value.
   * - ``soc``
     - 1
     - Start of cell, on word 0 of a valid cell.
   * - ``chan``
     - 7
     - Channel (ODU path) ID. IDs 0 to 79 are processed, 80 to 127 pass through.
   * - ``row``
     - 2
     - Frame row, 0 to 3.
   * - ``wpos``
     - 8
     - Word position in the row, 0 to 238.
   * - ``data``
     - 128
     - Sixteen bytes. Byte ``k`` (column ``k+1`` for ``wpos`` 0) is ``data[127-8k -: 8]``.

A cell is 8 consecutive words of one channel, and a cell slot starts every 8
cycles. Each partition keeps the slot grid of each direction with a 3-bit
phase counter that every ``soc`` realigns, so the grid is known during idle
slots too. A ``soc`` may move the slot grid only after at least 24 cycles of
idle words. The stream of a channel follows the frame order: row 0 to 3, and
in each row word 0 to 238, so a frame is 956 words or 119.5 cells. Words of
other channels may stand between the cells of one channel.

Overhead fields
~~~~~~~~~~~~~~~

Word position 0 of a row carries columns 1 to 16. The seven monitored levels
are numbered 0 (PM) and 1 to 6 (TCM1 to TCM6). Each level has three bytes in
word position 0 of one row: TTI, BIP-8, and a third byte with BEI (bits 7 to
4), BDI (bit 3) and STAT (bits 2 to 0).

.. list-table:: Level fields
   :header-rows: 1

   * - Level
     - Row
     - Columns (TTI, BIP-8, BEI/BDI/STAT)
   * - 6 (TCM6)
     - 1
     - 5, 6, 7
   * - 5 (TCM5)
     - 1
     - 8, 9, 10
   * - 4 (TCM4)
     - 1
     - 11, 12, 13
   * - 3 (TCM3)
     - 2
     - 1, 2, 3
   * - 2 (TCM2)
     - 2
     - 4, 5, 6
   * - 1 (TCM1)
     - 2
     - 7, 8, 9
   * - 0 (PM)
     - 2
     - 10, 11, 12

Row 1 columns 1 to 4 carry RES and TCM ACT and pass through. Every BIP-8
covers the OPU area of frame ``i`` (columns 15 to 3824 of all four rows: bytes
14 and 15 of word position 0 and all of word positions 1 to 238) and is
carried in frame ``i+2``. The BIP-8 of a frame is the XOR of all bytes in the
area.

Latency
~~~~~~~

A word sampled on an input stream at rising edge ``n`` of its clock is driven on
the output stream of the same direction after edge ``n+9``, for every word,
valid or not. The latency is 9 cycles in both directions and never varies.
Idle words (``valid`` 0) come out unchanged in every field.

Ingress processing
------------------

Ingress runs on ``rx_clk`` of the port. For a valid cell with ``chan`` below 80
the sink reads the channel's configuration word (sink context address
``2*chan``) and state word (address ``2*chan+1``), updates the state word for
every word of the cell and writes it back. Only the state word is written by
the datapath. The configuration word is written only from the register port,
and a cell uses the configuration of its own read, so a configuration write
takes effect from the first cell that reads the memory after it.

Sink configuration word
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - ``4L``
     - ``monitor[L]``
     - Level ``L`` is monitored: defects, BIP-8 check, events and backward information.
   * - ``4L+1``
     - ``terminate[L]``
     - TCM level ``L`` (1 to 6) ends here: its three bytes are set to 0x00 on the ingress output. Reserved for PM.
   * - ``4L+2``
     - ``tim[L]``
     - Trace identifier mismatch, set by the chip's trace processor.
   * - ``4L+3``
     - ``action[L]``
     - A near-end defect of level ``L`` other than AIS replaces the payload with AIS.
   * - 29:28
     - ``force``
     - 0 none, 1 AIS, 2 OCI, 3 LCK: replace the payload with this pattern.
   * - 127:30
     - reserved
     - Stored and read back. No effect.

Sink state word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 7:0
     - ``bip_acc``
     - BIP-8 of the current frame so far.
   * - 15:8
     - ``bip_prev1``
     - BIP-8 of the previous frame.
   * - 23:16
     - ``bip_prev2``
     - BIP-8 of the frame before that, compared in the current frame.
   * - 25:24
     - ``frames``
     - 0: no frame start seen; 1: ``bip_acc`` started at a frame start; 2: ``bip_prev1`` valid; 3: ``bip_prev2`` valid. Saturates at 3.
   * - 26, 27, 28
     - ``repl``, ``repl_prev1``, ``repl_prev2``
     - The current frame, the previous frame, and the one before it were replaced.
   * - ``29+7L`` +: 7
     - ``stat_filter[L]``
     - Accepted STAT (bits 2:0), candidate STAT, the last received (5:3), and
       bit 6 set when the candidate was also received in the frame before.
   * - ``78+4L`` +: 4
     - ``bdi_filter[L]``
     - Accepted BDI (bit 0), count of consecutive frames that differ from it
       (3:1, 0 to 4).
   * - 117:106
     - ``bei_row1``
     - BIP-8 error counts of levels 4, 5 and 6 (4 bits each, level 4 lowest), kept from row 1 until row 2.
   * - 120:118
     - ``febe_row1``
     - Far-end errored-block flags of levels 4, 5, 6, kept from row 1 until row 2.
   * - 122:121
     - ``seq``
     - Number of the last backward-table write, modulo 4.
   * - 127:123
     - reserved
     - Written as 0.

The initial state word has every accepted and candidate STAT at 001 and all
other bits 0.

Per word
~~~~~~~~

For every valid word of a processed channel, in stream order:

1. Frame start (``row`` 0, ``wpos`` 0): if ``frames`` is 0 it becomes 1. The
   replacement decision for the frame is taken: ``repl`` is set when
   ``force`` is not 0 or any level has ``monitor``, ``action`` and a near-end
   defect other than AIS (see below).
2. BIP-8: the word's bytes in the OPU area are XORed into ``bip_acc``.
3. Overhead words (``wpos`` 0 of row 1 or 2): each level of the row is
   processed as below.
4. Frame end (``row`` 3, ``wpos`` 238): after the XOR, ``bip_prev2`` takes
   ``bip_prev1``, ``bip_prev1`` takes ``bip_acc``, ``bip_acc`` is cleared, the
   replacement flags shift likewise (``repl`` keeps its value), and
   ``frames`` advances by one if it is not 0.

Level processing
~~~~~~~~~~~~~~~~

For level ``L`` with received STAT ``s``, BDI ``b``, BEI ``e`` and BIP-8 byte
``x``:

- STAT filter: if ``s`` equals the candidate and bit 6 of the filter is set,
  the accepted STAT takes ``s``. The candidate becomes ``s``, and bit 6
  records whether ``s`` equalled the old candidate. So a STAT is accepted
  after 3 consecutive equal frames.
- BDI filter: if ``b`` equals the accepted BDI, the count returns to 0. If it
  differs while the count is below 4, the count advances, and if it differs
  while the count is 4, the accepted BDI takes ``b`` and the count returns
  to 0. So the accepted BDI takes the received bit after 5 consecutive
  frames that differ from it.
- Defects, with ``monitor[L]`` set: dAIS (accepted 111), dOCI (110), dLCK
  (101), dLTC (000, levels 1 to 6 only), dTIM (``tim[L]``), dBDI (accepted
  BDI). The near-end defect is the OR of dAIS, dOCI, dLCK, dLTC and dTIM; the
  far-end defect is dBDI. Without ``monitor[L]`` all are 0, but the filters
  still run.
- BIP-8 check: with ``monitor[L]`` set and ``frames`` equal to 3, the error
  count is the number of 1 bits in ``x XOR bip_prev2`` (0 to 8); otherwise 0.
  The near-end errored-block flag is a non-zero count.
- The far-end errored-block flag is ``monitor[L]`` with ``e`` from 1 to 8.

Row 1 stores the counts and far-end flags of levels 4 to 6 in ``bei_row1`` and
``febe_row1``, which keep their values until the next row 1. Row 2 then makes, for a channel below 80, one backward-table
write and one PM event record:

- Backward-table word at address ``chan``: BEI of level ``L`` (the error count)
  in bits ``5L+3:5L``, BDI of level ``L`` (its near-end defect) in bit
  ``5L+4``, ``seq+1`` in bits 36:35, 0 above. ``seq`` advances.
- PM event record (35 bits): ``chan`` in bits 34:28, and for level ``L`` the
  near-end errored-block flag in bit ``4L``, the far-end errored-block flag in
  ``4L+1``, the near-end defect in ``4L+2`` and the far-end defect in ``4L+3``.

Note that the sink takes the defects of levels 4 to 6 into the row 2 record
and word from the filters as row 1 left them only when the row 2 overhead
word comes at least three words of the channel after the row 1 word. The
frame order always gives 239 words. A stream that breaks the frame order and
puts the two words closer carries the defects of the frame before. In the
row 2 record and word, the defects of levels 4 to 6 use ``monitor[L]`` and
``tim[L]`` of the row 2 cell.

Consequent actions
~~~~~~~~~~~~~~~~~~

Words of a frame with ``repl`` set are replaced, except row 0 columns 1 to 14,
by the pattern: 0x55 (LCK) when ``force`` is 3, 0x66 (OCI) when ``force`` is
2, otherwise 0xFF (AIS). The pattern's low bits set every STAT to the
matching code. Because the decision is taken at the frame start, a frame is
either replaced whole or not at all. Words of a channel before its first
frame start (``frames`` 0) are not replaced.

In a word that is not replaced, at ``wpos`` 0 of rows 1 and 2:

- the three bytes of every level with ``terminate[L]`` set are 0x00;
- the BIP-8 byte of every other level is XORed with ``bip_prev2`` when
  ``repl_prev2`` is set. This is the difference compensation: the replaced
  frame's OPU has a BIP-8 of 0, because every word carries an even number of
  equal bytes, so the downstream check of the pass-through levels again sees
  only the errors that arrived here.

Cells of channels 80 to 127, and every cell from the end of an rx reset until
the clear that follows it has ended, pass unchanged.

Egress processing
-----------------

Egress runs on ``tx_clk`` of the port. For a valid cell with ``chan`` below 80
the source reads the channel's source-context word, reads the backward table
for the channel three times, and writes the source-context word back.

Source-context word
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 6:0
     - ``insert[L]``
     - Level ``L`` is inserted here.
   * - ``7+3L`` +: 3
     - ``stat[L]``
     - STAT inserted for level ``L``.
   * - 35:28
     - ``bip_acc``
     - BIP-8 of the current frame so far (state).
   * - 43:36
     - ``bip_prev1``
     - Previous frame (state).
   * - 51:44
     - ``bip_prev2``
     - Frame before that (state).
   * - 53:52
     - ``frames``
     - As in the sink state word (state).
   * - 55:54
     - ``seq_row1``
     - Backward sequence number last used in row 1 (state).
   * - 57:56
     - ``seq_row2``
     - Backward sequence number last used in row 2 (state).
   * - 63:58
     - reserved
     - Configuration bits. Stored and read back.

Bits 27:0 and 63:58 are configuration, bits 57:28 are state. After a tx reset
the state of every channel reads as 0 to the datapath until the channel's first
write-back.

Insertion
~~~~~~~~~

The BIP-8 of the egress stream is accumulated as on ingress. At ``wpos`` 0 of
row 1 or 2, for each level ``L`` of the row with ``insert[L]`` set:

- TTI passes through;
- the BIP-8 byte becomes ``bip_prev2`` when ``frames`` is 3, and passes through otherwise;
- the third byte becomes {BEI, BDI, ``stat[L]``}, with BEI and BDI from the
  accepted backward-table word. BEI is 0 when the word's sequence number
  equals ``seq_row1`` (row 1) or ``seq_row2`` (row 2).

When at least one level of the row is inserted, ``seq_row1`` or ``seq_row2``
then takes the word's number, so each count is sent once and a stopped
ingress sends BEI 0. A row with no inserted level leaves its field alone.

Levels without ``insert[L]`` pass through. Cells of channels 80 to 127 pass
unchanged.

Backward-table reads
~~~~~~~~~~~~~~~~~~~~

Egress reads the channel's word three times, two cycles apart, in every cell
slot. Reads 1 and 2 are each registered twice before they are compared, and
read 3 is registered twice before use. The accepted word is read 1 when reads
1 and 2 agree, and read 3 otherwise. Writes to one address are at least 8 rx
cycles apart. The clear after an rx reset also writes every word, and it
starts 8 rx cycles after the reset ends, so its writes keep that spacing. A
write therefore meets at most one of the three reads, and the accepted word is
never a mix of two writes. Register reads of the table use the same scheme in
other cycles of the slot.

Register access through the top
-------------------------------

The management port is a request and acknowledge port on ``reg_clk``. The host
raises ``mgmt_req`` with ``mgmt_wr``, ``mgmt_addr`` and ``mgmt_wdata`` and holds
them until ``mgmt_ack`` is high for one cycle, with ``mgmt_rdata`` valid in that
cycle for a read. ``mgmt_req`` then falls for at least one cycle. One access is
served at a time. The 16-bit address counts 32-bit words.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x00FF
     - Global registers
   * - 0x8000 + 0x1000 ``p``
     - Window of port ``p`` (0 to 7), 4K words

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x5248_0001
   * - 0x0001
     - ``STATUS``
     - R, W1C bit 0
     - bit 0 an access was answered without effect (domain not ready); bits 15:8 rx ready of ports 7 to 0; bits 23:16 tx ready
   * - 0x0002
     - ``EPOCH``
     - R
     - bits 1:0 the PM epoch, advanced by each ``mgmt_tick``
   * - 0x0010 + ``p``
     - ``ALARM[p]``
     - R, W1C
     - bits 6:0 near-end defect seen on level 6 to 0, bits 14:8 far-end defect seen
   * - 0x0020 + ``p``
     - ``ALARM_MASK[p]``
     - RW
     - same layout; ``mgmt_irq`` is high while any alarm bit and its mask bit are both set
   * - 0x0030
     - ``PM_CMD``
     - W, reads 0
     - bits 10:8 port, 6:0 channel: read and clear that channel's counts into ``PM_SNAP``
   * - 0x0040 + ``k``
     - ``PM_SNAP[k]``
     - R
     - bits ``32k+31:32k`` of the 256-bit snapshot, ``k`` 0 to 7
   * - 0x0050 + ``p``
     - ``PM_CUT[p]``
     - R, W clears
     - event records of port ``p`` that an rx reset of the port cut off in the
       crossing (up to two a reset), 16 bits. Records still queued in the
       port are lost without a count.

Other global addresses, and the addresses 0x0100 to 0x7FFF, read 0 and ignore
writes. ``PM_SNAP`` reads 0 from a ``reg_clk`` reset until the first
``PM_CMD`` after it has ended.

Port window
~~~~~~~~~~~

Offsets within the port's 4K window. A memory word is read or written as
32-bit lanes. The top has one read latch and one write stage, shared by all
ports and memories. Register bits outside the listed fields read 0. Reading
lane 0 of any memory word fetches the whole word into the top's read latch
and returns its lane 0. A 64-bit word leaves lanes 2 and 3 of the latch at 0.
Reading lanes 1 to 3 returns that lane of the latch, whatever word the
address names. Writes to lanes below the top lane of a word go to the top's
write stage, and a write to the top lane writes the whole word from the
stage. Reads of lanes 1 to 3 and writes to lower lanes use only the top's
latch and stage, so they act whatever the state of the word's domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
     - Access
     - Domain
   * - 0x000 + 4 ``w`` + ``l``
     - Sink context word ``w`` (0 to 255), lane ``l`` (0 to 3). Even ``w`` is the configuration word of channel ``w/2``, odd ``w`` its state word.
     - R; W of even ``w`` only (a write to a state word writes nothing, but
       lanes 0 to 2 still go to the write stage)
     - rx
   * - 0x400 + 4 ``w`` + ``l``
     - Source-context word ``w`` (0 to 127), lane ``l`` (0 to 1)
     - RW
     - tx
   * - 0x600 + 4 ``w`` + ``l``
     - Backward-table word ``w`` (0 to 127), lane ``l`` (0 to 1)
     - R
     - tx
   * - 0x800
     - Cells with ``chan`` 80 to 127 on ingress (16 bits)
     - R, W clears
     - rx
   * - 0x801
     - PM event records lost in the port: queue full, or a handshake cut off by a ``reg_clk`` reset (16 bits)
     - R, W clears
     - rx
   * - 0x802
     - PM queue high-water mark (6 bits)
     - R, W clears
     - rx
   * - 0xC00
     - Cells with ``chan`` 80 to 127 on egress (16 bits)
     - R, W clears
     - tx

Other offsets read 0 and ignore writes, in the domain of their 1K block
(0x800 to 0xBFF rx, 0xC00 to 0xFFF tx). Lanes 2 and 3 of a source-context or
backward-table word read the latch and ignore writes. A write to the top lane
of a backward-table word has no effect, while lower lanes still go to the
write stage. A lane-0 read that is answered without effect clears the latch.
``PM_CMD`` with a channel of 80 or above has no effect.

A source-context write takes the configuration bits from the write and keeps
the state bits: the memory and every copy of the channel's word that is in the
egress pipeline get the new configuration in one step, with their own state,
so no later write-back returns the old configuration and none returns old
state.

PM counts
~~~~~~~~~

Each of the four PM banks holds ports ``2k`` and ``2k+1``. Bank word
``128*(p mod 2) + chan`` is the channel's main word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - ``36L`` +: 17
     - near-end errored blocks of level ``L``
   * - ``36L+17`` +: 17
     - far-end errored blocks of level ``L``
   * - ``36L+34``
     - near-end defect second of level ``L``
   * - ``36L+35``
     - far-end defect second of level ``L``
   * - 253:252
     - epoch of the channel's last read and clear
   * - 255:254
     - 0

Each event record adds its errored-block flags to the counts (saturating at
2^17-1) and ORs its defect flags into the defect-second flags. A channel whose
main word's epoch differs from the current epoch has not been read since the
last ``mgmt_tick``. Its new events go into short counts instead, so the main
word keeps exactly the second that the tick ended. The short counts of two
channels share a spare bank word, at ``80 + chan/2`` (even ``p``) or
``208 + chan/2`` (odd ``p``), bits 127:0 for even ``chan`` and 255:128 for odd:
level ``L`` has an 8-bit near-end count at ``18L``, an 8-bit far-end count at
``18L+8`` and the two defect-second flags at ``18L+16`` and ``18L+17``, and
bit 126 is the saturation flag. A short count saturates when it reaches 255,
and the event record that brings any of the channel's short counts to 255 sets
bit 126 in the same update, while 254 events leave it clear. Bit 126 is cleared
only with the short counts.

A write to ``PM_CMD`` reads and clears one channel as one atomic step. The
snapshot gets the main word, with bit 254 set when the main word's epoch was
two or more ticks old (a missed second) and bit 255 set when the channel's
short counts had saturated. If the channel was not yet read in this epoch,
its short counts then become its main counts and are cleared; otherwise the
main counts are cleared. The epoch field takes the current epoch. Software
must read every channel within 250 us after ``mgmt_tick``, since 8-bit short
counts of an ODU4 (856,388 frames a second) saturate after 255 frames, or
298 us. Updates and read-and-clear of one word are serialised, so each event
is counted exactly once.

A ``reg_clk`` reset sets ``EPOCH`` to 0 and clears all four banks (256
``reg_clk`` cycles), so every channel starts as read in epoch 0. Event records
wait in the ports' queues meanwhile, and one that finds its queue full is lost
and counted at 0x801. The epoch has two bits, so a channel left unread for
four or more ticks looks current again and its counts then cover several
seconds: software must read every channel once a second.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register write of a sink configuration word and the datapath's write-back
     - No conflict: the datapath writes only state words. Cells that read the
       word after the write use the new configuration.
   * - Register write of a source-context word and a write-back of the same channel
     - The new configuration and the newest state are kept, as above.
   * - Register read of the backward table and an ingress write of that word
     - The read returns the old or the new word whole, by the three-read rule.
   * - ``PM_CMD`` and an event update of the same word
     - Serialised in the bank slice: the event is counted either in the
       snapshot or in the new counts, exactly once. The order is free.
   * - ``PM_CMD`` while the banks clear after a ``reg_clk`` reset
     - The command waits for the clear to end, then reads and clears the
       cleared word.
   * - ``mgmt_tick`` and ``PM_CMD`` within a few ``reg_clk`` cycles
     - The order is free. Each event is counted once either way.
   * - Two lanes of one memory word read while it changes
     - Lane 0 latches the whole word, so the lanes belong to one version.
   * - An access to a domain in reset or not ready
     - Answered at once: reads return 0, writes have no effect, and
       ``STATUS`` bit 0 is set.

Resets
------

Each domain has its own asynchronous reset input. The partition and the top
synchronise it, and the domain's logic is reset while the synchronised reset
is low. A reset must be held low for at least 3 cycles of its domain's clock,
with the clock running, and every reset is asserted at power-up. Outputs of a
domain in reset are 0.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rx_rst_n_<p>`` alone
     - Ingress of port ``p`` stops (``igo`` outputs 0). After release the port
       waits 8 cycles, then clears every sink state word and every
       backward-table word, one of each a cycle for 128 cycles. It reports rx
       ready about 136 cycles after release and passes cells unchanged until
       then.
       Queued PM records and the port's rx counters are lost. The register
       handshake into rx is cleared at both ends. Configuration words keep
       their contents.
   * - ``tx_rst_n_<p>`` alone
     - Egress of port ``p`` stops (``ego`` outputs 0). After release every
       channel's egress state reads as 0, to the datapath and to register
       reads, until its first write-back. Words before the first ``soc``
       after release pass unprocessed, since the slot phase is not yet known.
       The tx register handshake is cleared at both ends, and the port
       reports tx ready 32 cycles after release.
   * - ``reg_rst_n`` alone
     - The register port, the PM slices and the alarm summary are reset, and
       the PM banks are cleared. The ports keep streaming. The handshake ends
       in the partitions are cleared, and a PM record whose handshake was cut
       off is counted at 0x801. ``mgmt_ack`` stays low during the reset.

After a reset ends, an output stream carries ``valid`` 0 and undefined data
until the first word sampled after the release arrives, 9 cycles later.
A domain is ready when both ends of its handshake are out of reset and its
clear has ended. The top acts on an access only when the domain is ready and
its request and acknowledge are equal, so an abandoned access never acts
later, and an access in the first cycle after a reset is either answered
without effect or acts exactly once. A write that has already acted can still
be answered with ``STATUS`` bit 0 set, when its domain resets within about one
``reg_clk`` cycle after it acted, because the acknowledge is then cut off.

Partition ports
---------------

Each ``ohp_port`` connects to its port's streams, clocks and resets, to its
three memories, to its register crossings and to its PM slice.

.. list-table:: Ports of ``ohp_port``
   :header-rows: 1
   :widths: 34 10 12 10 34

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``, ``tx_clk``
     - in
     - 1
     -
     - Clocks of ingress and egress
   * - ``rx_rst_n``, ``tx_rst_n``
     - in
     - 1
     - none
     - Raw resets, synchronised in the partition
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - rx, tx
     - Scan chains, bits 1:0 on rx and 3:2 on tx
   * - ``igi_*``, ``igo_*``
     - in, out
     - 147
     - rx
     - Ingress streams of the port
   * - ``egi_*``, ``ego_*``
     - in, out
     - 147
     - tx
     - Egress streams of the port
   * - ``skc_ce``, ``skc_we``, ``skc_addr``, ``skc_wdata``, ``skc_rdata``
     - out, in
     - 1, 1, 8, 128, 128
     - rx
     - Pins of ``u_sink_ctx<p>``
   * - ``src_ce``, ``src_we``, ``src_addr``, ``src_wdata``, ``src_rdata``
     - out, in
     - 1, 1, 7, 64, 64
     - tx
     - Pins of ``u_src_ctx<p>``
   * - ``bwt_wen``, ``bwt_waddr``, ``bwt_wdata``
     - out
     - 1, 7, 64
     - rx
     - Write port of ``u_bwd_tbl<p>``
   * - ``bwt_ren``, ``bwt_raddr``, ``bwt_rdata``
     - out, in
     - 1, 7, 64
     - tx
     - Read port of ``u_bwd_tbl<p>``
   * - ``rga_rx_req``, ``rga_rx_wr``, ``rga_rx_addr``, ``rga_rx_wdata``
     - in
     - 1, 1, 12, 128
     - ``reg_clk``
     - Register access into rx: request toggle, write flag, window offset,
       word
   * - ``rga_rx_ack``, ``rga_rx_rdata``, ``rga_rx_ready``
     - out
     - 1, 128, 1
     - rx
     - Acknowledge toggle, read word, rx ready
   * - ``rga_tx_req``, ``rga_tx_wr``, ``rga_tx_addr``, ``rga_tx_wdata``
     - in
     - 1, 1, 12, 64
     - ``reg_clk``
     - Register access into tx, as for rx
   * - ``rga_tx_ack``, ``rga_tx_rdata``, ``rga_tx_ready``
     - out
     - 1, 64, 1
     - tx
     - Acknowledge toggle, read word, tx ready
   * - ``rga_reg_ready``
     - in
     - 1
     - ``reg_clk``
     - High while the ``reg_clk`` side is out of reset
   * - ``pme_req``, ``pme_rec``, ``pme_backlog``
     - out
     - 1, 35, 1
     - rx
     - Event record toggle, record, backlog level
   * - ``pme_ack``
     - in
     - 1
     - ``reg_clk``
     - Acknowledge toggle of the event records

``rga_rx_req`` and ``rga_tx_req`` toggle once an access, and the top holds the
write flag, address and data until the matching ``rga_rx_ack`` or
``rga_tx_ack`` equals the request. Read data are valid from then until the
next toggle. The address is the offset in the port window, and the data of a
memory write are the whole word. ``rga_rx_ready`` and ``rga_tx_ready`` are the
domains' ready levels (see `Resets`_). ``pme_req`` toggles once a record, with
``pme_rec`` held until ``pme_ack`` equals it. ``pme_backlog`` is high while
the port's queue holds more than 8 records. Each end holds its toggle at 0
while its own side is in reset or the other side's ready level is low, so both
ends start again from 0 after any reset.
