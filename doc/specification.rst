Redshank-OHP specification
==========================

Redshank-OHP is the ODU path and tandem connection overhead processor of the
OTN switch. One block serves eight 100G ports, and the switch carries two
blocks for its sixteen ports. Each port has an ingress stream from the line
framer to the fabric and an egress stream from the fabric back to the framer.
Ingress monitors PM and TCM1 to TCM6 of up to 80 ODU paths a port and applies
the consequent actions. Egress inserts fresh PM and TCM overhead, with the
backward information that the same port's ingress has found. The kit is ASAP7,
and the port clocks run at 1.0 GHz.

We harden the block in two levels. The port partition ``ohp_port`` is built
once and placed eight times (``u_port0`` to ``u_port7``). The top
``redshank_ohp`` holds the 28 SRAMs, the register port, the PM engine and the
alarm summary. Stream fields, word layouts, processing rules, registers and
reset behaviour are specified in the `Redshank-OHP interface`_.

.. _Redshank-OHP interface: interface.rst

Port partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Clock
     - Function
   * - ``ig_sink``
     - rx
     - Context read and forwarding, BIP-8 accumulation and check, BEI and BDI
       extraction, STAT decode, persistence filters, PM event records and
       backward-table writes
   * - ``ig_level``
     - rx
     - One level engine each, ``LEVEL_ENGINES`` of them
   * - ``ig_action``
     - rx
     - Payload replacement, removal of terminated TCM fields and BIP-8
       correction of pass-through levels
   * - ``eg_source``
     - tx
     - Context read and forwarding, backward-table reads, fresh BIP-8, PM and
       TCM insertion
   * - ``eg_level``
     - tx
     - One level engine each, ``LEVEL_ENGINES`` of them
   * - ``pm_queue``
     - rx
     - Queue of event records and the request side of the PM crossing
   * - ``reg_access``
     - rx, tx
     - Register accesses to the port's memories in free memory slots

A stream carries one 128-bit word a cycle, so a port moves 128 Gb/s in each
direction. An ODU4 needs 104.8 Gb/s, which fills 82% of the slots
(104.8 / 128), and the rest arrive as idle slots. Streams have no
backpressure, so neither pipeline can stall. Cells are 8 words long and a
cell slot starts every 8 cycles. Each direction keeps the slot grid with a
3-bit phase counter, which lets us schedule the context memories without
arbitration.

An overhead word carries at most four levels (row 2), and a cell contains at
most one overhead word of its channel, because overhead words are 239 words
apart. Four level engines can therefore serve any cell, each taking a level of
row 1 or of row 2. With seven engines each level has an engine of its own and
the level selection disappears. ``LEVEL_ENGINES`` may be 4 to 7, and `Sizes`_
gives its setting.

Pipelines
---------

Both directions have a fixed latency of 9 cycles, one below the limit that
the fabric's timeslot alignment and delay measurement can accept. We count
cycles from the one in which word 0 of a cell sits in the input register.
At cycle ``k`` word 0 sits in stage ``k``, and a memory access at cycle ``k``
has its macro clock edge at the start of that cycle. Word ``w`` of the cell is
``w`` cycles behind word 0 in each stage.

.. list-table:: Ingress
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Input register
   * - 1
     - Address of the configuration word out
   * - 2
     - Configuration word read, address of the state word out
   * - 3
     - State word read, configuration word captured
   * - 4
     - State word captured
   * - 5 to 7
     - BIP-8 accumulation and level engines
   * - 8
     - Rewrite (replacement, terminated fields, BIP-8 compensation)
   * - 9
     - Output register

.. list-table:: Egress
   :header-rows: 1
   :widths: 15 40 45

   * - Cycle
     - Data path
     - Backward table
   * - 0
     - Input register
     -
   * - 1
     - Source-context address out
     - Address out
   * - 2
     - Source-context read
     - Read 1
   * - 3
     - Source-context word captured
     - Read 1 captured
   * - 4
     -
     - Read 2, read 1 registered again
   * - 5
     -
     - Read 2 captured
   * - 6
     -
     - Read 3, read 2 registered again
   * - 7
     -
     - Read 3 captured
   * - 8
     - Rewrite (BIP-8 state, inserted bytes)
     - Compare of reads 1 and 2 registered, read 3 registered again,
       accepted word selected
   * - 9
     - Output register
     -

The compare result, read 1 and read 3 are registered as word 0 enters the
rewrite stage and held for the rest of the cell. The rewrite stage selects the
accepted word from them and inserts its BEI and BDI, so the selection adds no
cycle.

Context loop
~~~~~~~~~~~~

A frame is 119.5 cells long, so its overhead words can fall on any word of a
cell, the last one included. Word 7 of cell ``n`` is in the rewrite stage at
cycle 15 (7 + 8). The sink state word is therefore committed in order when word
7 leaves that stage. It is loaded into the pin flops at 16 and written to the
macro at 17, which is slot offset 1 of the cell two slots later. That cell
reads its configuration at 18 and its state at 19, after the write.

The next cell of the same channel may follow back to back, 8 cycles later. It
reads the state word at 11, before the commit, so it takes each state field
from the newest value in flight at the stage that uses the field. In a
back-to-back pair, word 0 of cell ``n+1`` is one cycle behind word 7 of cell
``n`` in each stage, so the state passes from word to word across the cell
boundary just as it does within a cell. For example, a row 1 overhead word
in word 7 of cell ``n`` updates the STAT filters of levels 4 to 6 in the level
engines at 12 to 14, and word 0 of cell ``n+1`` sees those values one cycle
later at each stage.

Only state fields are forwarded. A cell always uses the configuration word from
the read it made at cycle 2, and the datapath writes only state words. A
register write of a configuration word therefore takes effect from the first
cell that reads the word after it, and nothing in flight can overwrite it.

Egress runs the same loop on the source context. Its word is read at 2 and
written back at 17, and a back-to-back cell forwards the state fields (BIP-8
accumulators, ``frames`` and the two sequence numbers).

Each context path that leaves the partition (address, write data, read data)
is registered at the partition edge. Each of the loop's two boundary crossings
then has a full cycle, from flop to macro pin or from macro pin to flop.

Memories
--------

All 28 SRAMs sit at the top, and each partition is the only master of its
three. The top has no logic between a partition pin and a memory pin.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 14 34

   * - Instance
     - Macro
     - Words x bits
     - Clock
     - Contents
   * - ``u_sink_ctx<p>``
     - fakeram_256x128
     - 256 x 128
     - rx
     - Configuration word and state word of each channel
   * - ``u_src_ctx<p>``
     - fakeram7_128x64
     - 128 x 64
     - tx
     - Egress configuration and BIP-8 state of each channel
   * - ``u_bwd_tbl<p>``
     - fakeregfile_128x64
     - 128 x 64
     - write rx, read tx
     - BEI, BDI and sequence number of each channel
   * - ``u_pm_bank<k>``
     - fakeram7_256x256
     - 256 x 256
     - reg
     - PM counts of ports ``2k`` and ``2k+1``

Slot schedules
~~~~~~~~~~~~~~

The context memories are single-port macros, and the backward table has one
read port. Each 8-cycle slot gives the datapath fixed offsets and leaves the
others free. ``reg_access`` serves one register access at a time in the
register offset.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Offset
     - Sink context (rx)
     - Source context (tx)
     - Backward-table reads (tx)
   * - 0
     -
     - Register access
     -
   * - 1
     - State-word commit of the cell two slots back
     - Write-back of the cell two slots back
     -
   * - 2
     - Configuration-word read
     - Datapath read
     - Datapath read 1
   * - 3
     - State-word read
     -
     - Register read 1
   * - 4
     -
     -
     - Datapath read 2
   * - 5
     -
     -
     - Register read 2
   * - 6
     - Register access
     -
     - Datapath read 3
   * - 7
     -
     -
     - Register read 3

The source-context word has no write mask and mixes configuration with state. A
register write of it reads the word in one register offset and writes it in a
later one, with the configuration bits of the write and the state bits of the
newest copy (the memory's, or a write-back that landed after the read). In the
cycle of the write, each copy of that channel's word in the egress pipeline
takes the new configuration bits and keeps its own state. No later write-back
can then return the old configuration or old state.

Backward table
~~~~~~~~~~~~~~

The rx side writes a channel's word once a frame, when the row 2 overhead has
been processed, so these writes to one word are at least one cell, 8 rx
cycles, apart. The clear after an rx reset also writes every word, one a
cycle. It starts 8 rx cycles after the reset ends, so its write of a word
comes at least 8 rx cycles after the datapath's last write of it, and the
datapath writes again only after the clear has ended. The tx side reads the
word three times in each slot, and register reads use the odd offsets in the
same way.

A write disturbs a read whose clock edge falls within a short window of it (our
macro model uses 250 ps on either side, and 900 ps in one run). The three reads
are 2 ns apart and span 4 ns, so with any window under 1 ns a single write
meets at most one read, and two writes, being at least 8 ns apart, can't meet
two of the reads. The rule in `Backward-table reads
<interface.rst#backward-table-reads>`_ then always accepts a whole word. When
reads 1 and 2 agree, read 1 is whole, because at most one of them was torn and
a torn copy that agrees equals the whole one. When they differ, the write fell
on or between them, so read 3 met no write.

A read that meets a write can leave the macro's output changing close to the
capture edge. Each read's capture flop must therefore feed only a flop, and
reads 1 and 2 are registered again before the compare.

Each table word carries a 2-bit sequence number, and egress keeps the number
last used per overhead row in the source context. A word whose number has not
changed gives BEI 0, so a count is sent once, and an ingress that stops (after
an rx reset, or a channel that no longer arrives) makes egress send BEI 0
rather than repeat the last count.

PM engine
---------

The PM engine has one slice per bank, beside the bank, on ``reg_clk``. A
port's ingress makes one event record per frame and channel. The records
reach the slice through a toggle handshake with the record held, and each
update is one read-modify-write of a bank word, two ``reg_clk`` cycles.

Event rate and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the long run a port makes one record per 119.5 cells, but 80 channels with
aligned frames make 80 records in 80 cells (640 ns). A bank serves two ports
and takes 8 ns per record, so while both ports burst each drains one record
per 16 ns. In 640 ns a port then drains 40 records and keeps a backlog of 40.
Read-and-clear takes bank slots too, and the crossing delays the first
record. These add 3 to 4 records, so the peak is 43 to 44. ``pm_queue`` holds
48 records.

The slice serves queued records ahead of read-and-clear while either port's
queue holds more than 8. The partition tells it so on ``pme_backlog``, a level
that the slice synchronises. Channels 80 to 127 make no records, since 128
aligned channels would leave a backlog of 64. A record that finds the queue
full is counted as lost.

The crossing carries one record per handshake. The slice toggles the
acknowledge at a ``reg_clk`` edge, and the partition sends the next record at
the fifth rx edge after the acknowledge changes (two synchroniser flops, one
more flop, then the release of the entry and the send). That request reaches
the slice just after the next ``reg_clk`` edge, and the slice's synchroniser
and its answer take three more edges, so the round trip is four ``reg_clk``
cycles, 16 ns. This equals the bank's share of one record per 16 ns a port
while both ports burst, with no margin. It keeps up only because the slice
acknowledges a record as soon as it holds it, before the bank update.

Per-second counts
~~~~~~~~~~~~~~~~~

Each channel has a main word with 17-bit counts per level, and 17 bits reach
past the severely errored threshold of an ODU4 (15% of 856,388 frames is
128,458, and the largest 17-bit count is 131,071). Software reads each channel
once a second after ``mgmt_tick`` with one atomic read-and-clear. Without more,
a channel's counts would cover the time between two reads rather than one
second.

The counts are kept to the second with a 2-bit epoch. ``mgmt_tick`` advances
the current epoch, and each read-and-clear writes it into the main word. A
record for a channel that hasn't been read in the current epoch goes into the
channel's 8-bit short counts in a spare bank word, so the main word keeps the
second that the tick ended. The read-and-clear returns the main word, moves
the short counts into the main word and clears them. Layouts and flags are in
`PM counts <interface.rst#pm-counts>`_.

Each record must cost one read-modify-write, or the drain rate above no longer
holds. The slice therefore keeps a copy of each channel's 2-bit read epoch,
the field of its main word, for the 160 channels of its two ports. A
read-and-clear writes the current epoch into the copy, and a ``reg_clk`` reset
sets every copy to 0, as the cleared main words say. The slice compares the
copy with ``EPOCH`` and picks the main or the spare word without reading the
bank first. The copy has two bits like the field, so a channel left unread
for four ticks looks current again. A read-and-clear takes two bank slots, or
three when the channel has not been read in the current epoch and its short
counts are moved, and then eight more to send the snapshot.

Short counts saturate after 255 frames, which is 298 us for an ODU4
(255 / 856,388 per second). Software must read every channel within 250 us of
``mgmt_tick``, which leaves 48 us. A full collection is 640 channels of nine
accesses each (``PM_CMD`` and eight ``PM_SNAP`` reads), 5,760 accesses in
250 us, so the management port must average one access per 43 ns, about 11
``reg_clk`` cycles.

Top logic
---------

``reg_if`` decodes the management port's addresses into the global registers,
the PM banks and a 4K window per port. It serves one access at a time and
answers an access to a domain that is not ready at once, so the management
port never hangs. ``reg_xing`` holds the request to each port and synchronises
its acknowledge back. Both ends of each toggle handshake are reset together,
each through a synchronised copy of the other end's reset. The alarm summary
keeps sticky defect bits per port and level from the event records and drives
``mgmt_irq``.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Cells, planned
     - Instances
     - Cells
   * - ``ohp_port``
     - 24,000
     - 8
     - 192,000
   * - ``redshank_ohp`` logic
     - 16,000
     - 1
     - 16,000
   * - Block
     -
     -
     - 208,000

The level engines move the partition's size most. The first synthesis sets
``LEVEL_ENGINES`` within its range to bring the partition nearest 24,000
cells, and sets the final figures here.

The first synthesis (run r01) set ``LEVEL_ENGINES`` to 7, the top of its
range, since a level engine is only about 120 cells: the partition
synthesises to 15,601 cells (15,366 at 4) and routes to 20,926 (run r21).
The top's own logic synthesises to 22,442 cells and routes to 39,523 with its
clock trees and repair buffers (run r40), so the routed block holds 206,931
cells against the planned 208,000.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Clock
     - Pin
     - Period
     - Drives
   * - ``rx_clk_<p>``
     - south, port ``p``'s slice
     - 1.0 ns
     - Ingress of port ``p``, ``u_sink_ctx<p>``, write side of ``u_bwd_tbl<p>``
   * - ``tx_clk_<p>``
     - south, port ``p``'s slice
     - 1.0 ns
     - Egress of port ``p``, ``u_src_ctx<p>``, read side of ``u_bwd_tbl<p>``
   * - ``reg_clk``
     - west
     - 4.0 ns
     - Register port, PM engine and banks, alarm summary
   * - ``scan_clk``
     - middle of the south edge
     - 10.0 ns
     - Every flop in shift

The functional clocks are asynchronous to each other. In mode ``func``
``test_mode`` and ``scan_en`` are low, and in mode ``shift`` both are high. A
clock mux at the top ahead of each of the 17 functional trees (eight rx, eight
tx and ``reg_clk``) selects ``scan_clk`` while ``test_mode`` is high. Each
port's two muxes sit beside its clock pins. Each partition builds its rx
and tx trees, and the top builds the 17 trees from the muxes to the partition
clock pins, the memories and the top's flops. The top balances each port
clock's memory pins to the partition's internal insertion delay, as the
partition's timing view gives it.

``reg_clk`` enters at the west end at the height of the top band and runs
along the band to its mux in the middle of the strip, from where its tree
reaches both ends. From the south-west corner it took 150 um more wire and
reached its last flops at 638 ps at SS (run r25), against 577 to 581 ps from
the band (r27 onwards). A balanced trunk takes
``scan_clk`` from its pin to the 17 muxes. In shift each crossing becomes a
path on one clock that is checked for hold, so the 17 trees must agree at
their leaves, not at their roots. We delay each mux's scan input until the
leaf arrivals of all trees are equal. The insertion delay target (600 ps) and
skew target (100 ps within a domain) hold in both modes.

In practice the delay is set at FF, where hold binds, and on extracted
wires. The partitions' shift ports are timed against the mean clock arrival
at the top's flops. From the fast view's arcs (outputs at least 146 ps after
the partition's clock pin, inputs holding 71 ps after it), a partition clock
pin must stand between 158 and 66 ps ahead of that mean, less about 35 ps at
each end for derates and the reference register, so it is aimed at 90 ps
ahead, which puts the partition's own leaves close to the top's. The delay
cells grow 1.8 times from FF to SS while ``reg_clk``'s wires do not, so at SS
the partitions' leaves end up to about 35 ps behind the top's latest flops
(581 against 551 ps in run r40), and ``scan_clk`` spreads 93.2 ps over both
levels' registers there.

Flat, the shift budgets count from a register near the mean of all
registers, nearly all of them in the partitions, whose leaves arrive 30 ps
(FF) and 77 ps (SS) after the mean of the top's flops. The repair on
extracted wires therefore has the top flops' outputs hold 80 ps longer and
the partitions' outputs 30 ps longer in shift than the constraints ask.

Register groups with an enable are gated through ``clk_gate``, whose test
enable is ``scan_en``. Memory chip enables are held low while ``test_mode`` is
high. All flops are scan flops (SDFH, which has only QN, so the chains
invert). Each partition has four chains, two on rx and two on tx, and the top
has two on ``reg_clk``. No chain crosses a tree, and none ends on a
synchroniser's first stage.

Floorplan
---------

The block is a strip of about 6:1 between the line framers on the south edge
and the fabric's port buffers on the north edge. Ports follow in order from
west to east, in pairs that share a PM bank::

    west end | P0 | C0 | PM0 | C1 | P1 | P2 | C2 | PM1 | C3 | P3 | ... | P7

``P`` is a partition, ``C`` a port's memory column and ``PM`` a PM bank with
its slice. The west end, about 40 um, holds ``reg_if``, the alarm summary and
the management pins, ``reg_clk``, ``reg_rst_n``, ``test_mode`` and
``scan_en``. Odd partitions are placed mirrored (MY), so each partition's
memory edge faces its column. The top band runs along
the north edge above the partitions and columns, and carries the register
bus, the PM event wires and the ``scan_clk`` trunk east and west on M4 and M6.

A column stacks the sink context, the source context and the backward table,
16.72 um wide. Each fakeram has its pins on its left edge on M4 and blocks
M1 to M4 over its outline. Column macros are mirrored where needed and
aligned on the column's edge that faces the partition, so that their pins face
it across a plain channel of at most 12 um. Each
partition is at least as tall as the column and places each memory pin at the
height of the macro pin that it drives or reads, so the loop wires run
straight across the channel. A PM bank's pins face its slice.

Stacked macros stand 0.096 um (two M4 tracks) apart. A macro's lowest pin
lies 48 nm above its edge, and the kit's wide-metal rule asks for 72 nm
between a wire into that pin and the obstruction of a macro that abuts from
below. The backward table's abstract leaves M4 free in a 0.1 um strip along
its pin edge, so the top blocks V4 over that strip and its pins are reached
on M4 from the channel, as the other macros' are.

.. list-table:: Core height
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - Column (84 + 21.6 + 33.6, and two gaps of 0.096)
     - 139.4
   * - Halos and the south channel
     - about 4.8
   * - Top band
     - 12
   * - Core
     - about 156

With a margin at each edge the die is about 165 um tall, and a 6:1 strip is
then about 1,000 um long, a core of about 990 um.

.. list-table:: Core length
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - West end
     - 40
   * - Eight columns of 16.72 um
     - 133.8
   * - Eight channels of at most 12 um
     - 96
   * - Four PM banks of 33.25 um
     - 133
   * - Partitions, PM slices and halos
     - about 587
   * - Core
     - about 990

A partition outline is its placed cell area over 0.58, the partition
utilization. At about 140 um tall, each micrometre of width holds 81 um² of
placed cells. If the slices and halos were free, each partition would get
about 73 um of length and hold about 6,000 um², or 0.25 um² a cell at 24,000
cells. The first synthesis gives the real areas, and the die length follows
from them.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 20 50 15 15

   * - Edge
     - Pins
     - Count
     - Layer
   * - North
     - ``egi_*``, ``igo_*``, ``rga_*``, ``pme_*``
     - 749
     - M5
   * - South
     - ``igi_*``, ``ego_*``, clocks, resets, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 308
     - M5
   * - Memory edge
     - ``skc_*``, ``src_*``, ``bwt_*``
     - 547
     - M4

On M5 at its 0.048 um pitch the north edge's 749 pins need 36 um of
adjacent tracks, about half of a partition's width. Framer and fabric pins
reach the partition edges straight across the south channel and the band on
M5 and M7. The band's 12 um give about 250 tracks on M4 and 187 on M6. It
can't carry each port's read data to the west end (192 wires a port), so read
data from the ports and PM slices are merged along the strip.

A partition routes on M1 to M6, with its supply pins on M6. The top routes on
M1 to M7, and its M7 straps cross the partitions and feed them.

Power and IR drop
-----------------

The static IR-drop limit is 3% per rail, and the drops of the two levels add.
We give a partition 1.0%, inside its grid from its M6 pins, and the top
2.0%, from its M7 pins to the partition pins. The top's share is the larger
because it carries the partitions' current along the strip and feeds the
28 macros itself.

.. list-table:: SRAM power for IR
   :header-rows: 1
   :widths: 35 15 15 35

   * - Macro
     - mW each
     - Count
     - mW
   * - 256 x 128 (sink context)
     - 4
     - 8
     - 32
   * - 128 x 64 (source context, backward table)
     - 2
     - 16
     - 32
   * - 256 x 256 (PM bank)
     - 3
     - 4
     - 12
   * - All SRAMs
     -
     - 28
     - 76

Logic power comes from the activity of the sustained workload run.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Interface
     - Outside
     - Clock
   * - ``igi*`` inputs, ``ego*`` outputs (framer)
     - 400 ps
     - the port's rx or tx clock
   * - ``egi*`` inputs, ``igo*`` outputs (fabric)
     - 450 ps
     - the port's rx or tx clock
   * - ``mgmt_*``
     - 2.0 ns
     - ``reg_clk``

Outside drivers are BUFx2_ASAP7_75t_R and outside loads 5 fF. Setup
uncertainty is 30 ps (120 ps on ``reg_clk``), and hold uncertainty 10 ps.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with 5% OCV.

A port budget counts from the mean clock arrival at the port registers. The
tree's insertion delay is then not part of it, but the spread of those
registers' arrivals is. Port registers sit at the partition edges in one tree
each. For example, a fabric output gets 1,000 - 450 - 30 = 520 ps for its
register's clock to output and the wire to the pin, less the register's
lateness against the mean.

Memory paths have a full cycle each way between the flop at the partition
edge and the macro pin. The macros have typical timing views only, so their
arcs carry a 10% derate and any figure that rests on them is an estimate.
Their clock to output is 218 ps (240 ps derated), so setup has a wide margin.
Hold is the concern. The macro hold time is 50 ps (55 ps derated), and an edge
flop gives about 35 to 45 ps from clock to output at FF, so each of a port's
291 macro input pins needs about 20 to 30 ps of added delay, more where the
partition's tree and the top's memory clock pins disagree. The partition's
constraints carry the macro's setup and hold on its memory pins, so these hold
buffers sit inside the partition and count against its budget.

Hold buffers are limited to 8% of cell area per partition and 10% at the top,
and SLVT cells to 32% of all cells.

Special cases
-------------

Channels 80 to 127
   A cell with a higher ID passes through both directions unchanged, makes no
   event record and no backward-table write, and is counted per direction.

Configuration writes during traffic
   A sink configuration word changes for the first cell that reads it after the
   write. A source-context write changes the memory and all copies in flight
   at once, as described under `Slot schedules`_. The outcomes of all meeting
   requests are listed in `Where requests meet
   <interface.rst#where-requests-meet>`_.

Power-up and stopped ingress
   The backward table is cleared after each rx reset, which the chip asserts
   at power-up, so egress can't send random memory contents. A channel whose
   ingress stops leaves its sequence number unchanged, and egress sends BEI 0.

Resets
   Each clock domain has a reset of its own, synchronised in the domain, and
   ``test_mode`` holds the synchronised resets inactive. An rx reset stops the
   port's ingress, and after release the port clears its sink state words and
   its backward table, which ends about 136 cycles after release, while cells
   pass unchanged. A tx reset stops the port's egress, and each channel's
   egress state reads as 0 until its first write-back. A ``reg_clk`` reset
   resets the register port, the PM slices and the alarm summary and clears
   the PM banks, while the ports keep streaming. No port accepts a transfer
   while the logic behind it is in reset, and an access to a domain that is
   not ready is answered at once without effect. The full rules are in `Resets
   <interface.rst#resets>`_.

Status
------

Both levels are synthesized and routed to GDS (partition run r21, top run
r40). Figures on this page that name a run were measured in it; the others
are planned. Those that rest on the SRAM models are estimates.
