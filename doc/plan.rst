Chert-RF specification
======================

Chert-RF is the operand register file of one shader core. It holds 1,024 vec4 registers of FP32 for each of the
core's four ALU lanes, merges writes that are still in flight into reads, applies each source's swizzle, negate and
absolute value, and delivers three 128-bit sources to every lane in every cycle. At one decoded operation a cycle
it serves four thread-instructions a cycle, or 1,536 operand bits. The block is built in ASAP7 for 1.0 GHz at the
SS corner (0.63 V, 100 C) as four hardened lane partitions under a shared top level, with 68 SRAMs and about
133,000 standard cells at synthesis.

The ports, the configuration registers and the outcome of every case in which requests meet on one register or
resource are specified in Interface and are not repeated here. Sizes, outlines and delays below are planned or
estimated, as marked, until the runs recorded under ``runs/`` measure them.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - item
     - name
     - notes
   * - top level
     - ``chert_rf``
     - intake, group table, constant file, write-back arbiter, return buffer, clock and reset distribution
   * - partition
     - ``chert_lane``
     - hardened once and placed four times as ``u_lane0`` to ``u_lane3``, west to east, all in R0
   * - clock
     - ``clk``
     - one clock domain at both levels
   * - SDC clocks
     - ``core_clk`` (mode ``func``, 1.0 ns), ``shift_clk`` (mode ``shift``, 10 ns)
     - both on port ``clk``
   * - reset
     - ``rst_n``
     - active low, asynchronous at the top and synchronous at ``chert_lane``
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 20 chains at the top's ports, 4 at each lane's
   * - sizing
     - ``COLLECTOR_ENTRIES`` = 8, ``QUEUE_DEPTH`` = 5
     - in ``chert_pkg``, never overridden
   * - SRAM wrappers
     - ``chert_sram_256x32``, ``chert_sram_256x128``, ``chert_sram_64x256``
     - around the kit's ``fakeram7_256x32``, ``fakeram_256x128`` and ``fakeram7_64x256``
   * - sign-off configurations
     - ``chert_lane``, ``chert_rf``
     - ECO revisions are variants of these (``chert_lane-eco1``, ``chert_rf-eco1``, ``chert_rf-eco2``)

Operation
---------

The four lanes run in lockstep. A decoded operation names a group and a thread slot t (0 to 3), and every lane runs
it for thread t of its own copy of that group. An instruction is issued as four operations in consecutive cycles,
slots 0 to 3, with the same fields apart from the slot and a per-thread active bit. An inactive thread reads and
writes nothing and gives no operands. Idle cycles and configuration packets come only between instructions.

Each lane holds four thread banks. Bank t holds thread t of every group and is built from four 256x32 SRAMs, one
for each component x, y, z and w, and a write mask is a set of per-component write enables. A bank address is the
group's base plus the register index, modulo 256, which gives each lane 1,024 register quads. All SRAMs are single
port, and a bank does one read or one write in a cycle.

The top registers the stream at its north pins, checks its order, decodes packets, adds the group's base to every
register index, reads the constants of each instruction and broadcasts the operation to the four lanes. A lane
reads its bank, merges pending writes into the read data, applies each source's swizzle and modifiers in a
per-component crossbar, stages the three sources in a collector entry and drives the operand outputs nine cycles
after the operation entered. ALU results come back on the ``wb_`` streams and reach the banks through per-bank
write queues. Texture and interpolant returns arrive over a credit link, wait in the top's return buffer and are
placed into cycles in which their bank and their lane's write-back bus are free.

Pipeline
--------

Edge n is the rising edge n cycles after the one that captures the operation at the ``op_`` inputs. The operands of
an operation are at the ``opnd_`` output registers after its edge 9, which is the latency that the sequencer and
the ALU are timed around. The constant column applies to the slot-0 operation of an instruction.

.. list-table::
   :header-rows: 1
   :widths: 6 8 56 30

   * - edge
     - level
     - operation
     - constants
   * - 0
     - top
     - intake register at the north pins, order check
     -
   * - 1
     - top
     - packet decode, group base and limit lookup, base additions
     - SRAM read, source 0
   * - 2
     - top
     - launch registers of the lane broadcast (``rd_``) and the write-back buses (``wr_``)
     - SRAM read, source 1
   * - 3
     - lane
     - capture registers at the partition's north edge
     - SRAM read, source 2
   * - 4
     - lane
     - SRAM read of source 0 (address set up between edges 3 and 4), collector entry allocated
     - launch register of the constant broadcast (``cst_``)
   * - 5
     - lane
     - read register of source 0 (bank select and bypass merge), SRAM read of source 1
     - capture into the lane's constant set
   * - 6
     - lane
     - source 0 through the crossbar and constant select into the entry, read register of source 1, SRAM read
       of source 2
     -
   * - 7
     - lane
     - source 1 into the entry, read register of source 2
     -
   * - 8
     - lane
     - source 2 into the entry
     -
   * - 9
     - lane
     - output register at the south pins
     -

Every signal between the top and a lane is registered on both sides, which gives each level a plain budget. The
operand outputs are the exception. They leave the lane's output register through a port buffer of the top to the
block's south pins, because a register in the top would make the latency ten cycles.

The constant set that a lane captures at edge 5 is first used at edge 6 (slot 0, source 0) and last at edge 11
(slot 3, which enters at edge 3, source 2). The next instruction's set arrives at its own edge 5, which is edge 9
of this one at the earliest. Each lane therefore keeps two sets, which the instructions use in turn by tag.

Banks and write slots
---------------------

An operation of slot t that enters in cycle a reads bank t at edges a+4, a+5 and a+6, one edge for each register
source. A constant source or an inactive thread reads nothing and leaves its edge free. Because slot t comes back
at most once in four cycles, at least one edge in every four consecutive edges is free in every bank. At full rate
with three register sources exactly one in four is free. These free edges are the bank's write slots. The
write-back arbiter knows each bank's read schedule in advance, because the top sees every operation three cycles
before the lanes do.

Write queues and the hazard bypass
----------------------------------

ALU results and return thread writes reach a bank through its write queue of ``QUEUE_DEPTH`` = 5 entries (address,
mask and 128 data bits). A write that enters the top in cycle n goes to its lane on the 143-bit write-back bus with
the same three-stage latency as an operation, is pending in its bank from edge n+3, and is written at a later free
edge in queue order (Interface, Write-back). An ALU result always takes the next cycle of its lane's bus and is
never held in the top, because a held result would reach the lane after a read that entered with it had decoded its
bypass select.

Under full-rate reads with three register sources a bank writes at one edge in four, while the ALU can return the
results of one slot in consecutive cycles when their latencies differ. Five entries hold every result stream whose
latencies within one thread slot of a lane span at most 16 cycles, which Integration notes (Sequencer and sender obligations) derive
and make an obligation of the ALU. The top mirrors each bank's pending count and drops an ALU result that would find
five older writes still pending (``QUEUE_OVERRUN``), which a stream within those obligations never causes. An
accepted write therefore has at most four writes ahead of it, and since a bank has a free edge in every four, it is
written by edge n+23. It is pending for at most 20 edges.

The bypass compares the read address of each source with the pending writes of its bank (queue entries and the
lane's capture register) in the cycle before the SRAM read edge. It registers the matching write's data and the
per-component hit mask at that edge, and only data multiplexers follow the SRAM. For source s of an operation that
entered in cycle m, the compare uses the writes pending after edge m+3+s, which are exactly those that entered in
cycle m+s or before and are not yet in the SRAM. This is the visibility rule of Interface, Write-back. A write that
entered in cycle m+s+1 becomes pending at the read edge itself, when the bank cannot write, and is not seen.

In the base revision the sequencer keeps two writes to one register 20 cycles apart, the longest that a write stays
pending. At most one pending write then matches a register component, and the merge may OR the hits. Revision eco1
removes that assumption (Revisions).

A return thread write is placed only into an empty bank queue and only where its bank is free at its arrival edge
n+4 (Interface, Returns). It is written at that edge and is never pending beside another write of its bank. Returns
therefore cannot overflow a queue, and between a return and an ALU write to one register the one that entered later
wins with no masking in the queue.

Operand collectors
------------------

A collector entry is allocated when an operation's first source read is issued (edge 4). It holds the operation's
control fields (slot, swizzles, modifiers, constant flags, destination) and then its three sources, and is freed
when the output register takes it at edge 9. Every accepted operation takes an entry, active or not. Entries are
assigned per thread slot, ``COLLECTOR_ENTRIES / 4`` for each, and used in turn within a slot.

With k entries per slot, the instruction that reuses an entry comes k instructions later and must allocate it at
edge 9 or after. The k instruction spacings between the two must therefore add up to at least five cycles. At full
rate the spacing is four cycles. One entry per slot (four in all) therefore costs one idle cycle in five, and two
per slot (eight) meet one operation a cycle with three cycles to spare. The parameter must be a multiple of four,
and in the range 4 to 10 that the architecture accepts, eight is the only value that meets the throughput target.
The partition is sized for eight, and its measured cell count replaces the estimate (Size). The intake drops an
instruction that finds no free entry and sets ``COLLECTOR_OVERRUN`` (Interface, Order check), which a legal stream
cannot cause at eight entries.

Constant file
-------------

The constant file holds 512 constants of 128 bits in two 256x128 SRAMs, and address bit 8 selects the SRAM. The
constant sources of an instruction are read when its slot-0 operation is decoded, one source a cycle at edges 1 to
3, and are launched together on the 384-bit ``cst_`` broadcast at edge 4 with a tag that alternates with every
accepted instruction. A lane copies a constant source into the collector entry in place of a bank read. The top
sends ``cst_`` only for an accepted instruction.

A constant write takes two packet beats in consecutive cycles, because the SRAM has no write mask and the ``op_``
bus carries 64 data bits. The intake stages beat 0 and writes the SRAM once, at the edge after beat 1. That edge
never meets a constant read. The reads of an instruction whose slot 0 entered in cycle x fall at edges x+1 to x+3,
and beat 0 can enter at x+4 at the earliest, which puts the write at x+6 or later. The next instruction's slot 0
enters after beat 1, and its first read falls one edge after the write or later. An instruction whose slot 0 enters
after beat 1 therefore reads the new constant. A broken pair of beats writes nothing (Interface, Configuration
packets).

Configuration packets
---------------------

Packets are offered on the ``op_`` inputs with ``op_packet`` set, only between instructions. They write the two
beats of a constant, write a group's base and limit, or read a register, whose data returns on the ``cfg_`` outputs
two edges after the packet enters. Commands, register addresses and status bits are in Interface, Configuration
packets.

The group table holds a base and a limit for each of 16 groups, and resets to base 0 and limit 255. A group write
takes effect at the edge after it enters. The configuration read of a group shares the multiplexer that looks up an
operation's base and limit, and the limit of every operation's group is thus present in the base netlist for
revision eco2. In revisions base and eco1 the limit is stored and read back but not compared.

The order check and every status bit live in the top, because only the top sees the whole stream. A transfer that
breaks the stream's order is dropped and sets a sticky bit, so that a sequencer fault never reaches a bank as a
silent collision on a single-port SRAM. STATUS bit 5 is spare in revisions base and eco1, where it reads 0.

Returns and credits
-------------------

A return carries one register of one group's four threads for one lane, in two beats of 256 bits. The top keeps up
to 64 returns in two 64x256 SRAMs, one for threads 0 and 1 and one for threads 2 and 3, with their headers (lane,
bank address, mask, active threads) in registers. The link rules are in Interface, Returns. The design rests on the
following rules.

- Credits are granted by the receiver for free entries. The top counts the credits that the sender holds (G) and
  the returns in its buffer (O), and sends a credit at every edge at which G + O is below 64. After the link comes
  up it sends 64 credits, and afterwards one for each return that leaves the buffer. The buffer cannot overflow,
  and a credit cannot be lost or made twice, because both ends restart from zero and credits are sent only for free
  entries.
- The link has a ready signal in each direction. ``ret_rx_ready`` is high while the top is out of reset, and
  ``ret_tx_ready`` while the sender keeps the link state. While ``ret_tx_ready`` is low, G is zero and no credit is
  sent. The sender clears its own count while ``ret_rx_ready`` is low. Either end can thus be reset alone, and both
  restart from zero.
- Returns drain in the order in which they entered, one thread write a cycle, lowest thread first, and they
  complete in that order. A credit carries no identity, and this order is what gives it one. The credit numbered
  64+j follows the completion of the j-th return. That return's last thread write is placed in some cycle n, the
  return leaves the buffer at edge n+1, and its credit is sent after edge n+2 at the earliest. Any read that the
  sender's side releases on that credit enters after n and sees the return.
- A thread write is placed only where its lane's bus carries no ALU result, its bank is not read at the arrival
  edge, its bank queue is empty, and no return beat is written into the same buffer SRAM in that cycle. The empty
  queue makes the return write the only pending write of its bank, and returns never take queue entries that ALU
  results need.

At full rate with three register sources and a result in every operation no cycle meets these conditions, so
returns drain only in idle cycles, inactive threads, operations without a destination and constant sources. The top
asserts ``ret_slot_req`` once the oldest return has waited 32 cycles, and clears the wait when a return leaves the
buffer.
The sequencer answers by starting no new instruction while ``ret_slot_req`` is high, so bus and banks fall idle
together. Once the operations already issued have read their banks and the results already issued have been written
into them, the oldest return drains in at most eight cycles, after which the request falls. Constant sources alone
are not an answer, because every operation with a destination still takes the bus.

Reset
-----

``rst_n`` is asynchronous and active low. It enters a two-flop synchronizer in the top (``chert_reset_sync``). Its
flops have no asynchronous reset, and both the assertion and the release of reset are synchronized. The top is
reset at every edge before which the synchronizer's output is low. One register copy of that output drives
``rst_n`` of every lane, and each lane enters and leaves reset one edge after the top. ``clk`` must run while
``rst_n`` is low, because every reset in the block is synchronous.

Reset clears every valid bit, pointer, counter, credit count and status bit, the order check and the group table.
Operations in flight, pending writes and the buffered returns that the top has not placed by its reset edge are
discarded. An SRAM write that is in flight when the
reset begins may be lost, which leaves that register or constant undefined, and every other SRAM word keeps its
value. A single reset edge clears the control state, because no control flop is behind a clock gate whose enable
leaves out reset. While a level is in reset its ports accept no transfer and ``ret_rx_ready`` is low.

Edge 1 is the first rising edge after ``rst_n`` rises at the pin. The path from the pin to the synchronizer's first
stage is held to 1.0 ns including that stage's setup time. The rising ``rst_n`` is therefore set up before edge 2
whatever its delay. Edge 1 may capture it either way, and edge 2 captures it for certain. The synchronizer's output
is therefore high after edge 2 or edge 3, the top is out of reset from edge 3 or edge 4, and each lane from edge 4
or edge 5. A transfer on ``op_`` or ``wb_`` that enters at edge 4 or later is accepted for either resolution, and
it reaches the lanes at edge 7, after both have left reset. Transfers before edge 4 must not be offered. The first
credit is sent after edge 3 or edge 4, and a return can start at edge 4 at the earliest.

The same count at the falling edge shows that the top is reset from the third or fourth edge after ``rst_n`` falls,
and each lane from the fourth or fifth. A reset of L cycles therefore resets each level at L-1 edges or more, and
both levels together at L-2 edges or more, for any delay up to 1.0 ns and either resolution at both ends. One
common edge clears the control state. The minimum length is set at 8 cycles, which leaves at least six common edges
and keeps ``ret_rx_ready`` low for at least seven cycles, so that the return sender sees the link go down and
clears its count with margin.

Scan
----

The block has full scan in two modes. In mode ``func``, ``scan_en`` is 0 and ``clk`` runs at 1.0 GHz. In mode
``shift``, ``scan_en`` is 1 and ``clk`` runs at 100 MHz. Every flop is swapped to SDFHx1 after the floorplan and
stitched by location after global placement, by the project's own odb script, because ``scan_replace`` does not
work on ASAP7. SDFHx1 has only an inverting output, and each chain inverts once for every flop on it.

Each level keeps its own chains, balanced in length. There are four in each lane and four of the top's own, 20
chain ports in all (Integration notes, Scan). A chain is stitched among the flops of one region so that its wires
stay short. The reset synchronizer is never the last flop of a chain, because a chain that ends on its first stage
fails the crossing check. Every clock gate has SE on ``scan_en`` and is open during shift. The flow's SDC leaves
``scan_en`` free, so that shift paths through gated branches get hold repair, and only the sign-off SDCs of the two
modes hold it by case analysis. The project's scan shift simulation flushes every chain.

Floorplan
---------

The block is a wide rectangle. The top forms a band along the north edge, and the four partitions sit abreast
beneath it, ``u_lane0`` at the west end, on a 4.32 um operand strip along the block's south edge (Operand strip),
with channels of at most 12 um between them. Everything enters on the north edge, from the sequencer and the result network, and operands
leave on the south edge to the ALU lanes. The partitions route on M1 to M6. The top routes to M7 and crosses the
partitions only on M7. Macros are found by master name and by instance path (``bank<b>_comp<c>`` in a lane,
``constant_sram<i>`` and ``return_sram<i>`` in the top) and are never rotated by 90 degrees, because their pins are
on M4, a horizontal layer.

Partition
~~~~~~~~~

Each partition holds 16 SRAMs of 8.36 x 42 um with their pins on the left edge. They stand in four component
columns, x to w from west to east. A column holds banks 0 and 1 in the upper row and banks 2 and 3 in the lower
row, and each pair is mirrored (MY and R0) so that both macros' pins face a shared channel, where that component's
address drivers, write data and bank select sit. The four columns take 4 x 16.72 = 66.9 um of the width, which
leaves about 10 um for each pin channel and its margins in a core 110 um wide. The read data of an upper-row bank
crosses the lower row, about 60 um of wire to the read register.

Below the macros lies the logic strip, with the bypass merge and read registers, the crossbar, the collector
entries and the output registers, and the ``opnd_`` pins on the south edge. The strip holds about two thirds of the
lane's cells and is sized for them.

The core is sized for the final cell area, with scan, clock tree, repair and hold buffers, at the specification's
46% utilization. Utilization is the standard-cell area (taps included, fill and decap excluded) over the core area
less the macro outlines.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - partition core, planned
     - value
     - basis
   * - synthesized cell area (24,000 cells at about 0.17 um² each)
     - 4,000 um²
     - estimate
   * - growth from the scan netlist to routing
     - 8 to 24%
     - estimate
   * - final cell area
     - 4,320 to 4,960 um²
     - estimate
   * - free area needed at 46%
     - 9,400 to 10,800 um²
     - derived
   * - macro outlines, 16 x 8.36 x 42 um
     - 5,618 um²
     - kit LEF
   * - core, 110 x 145 um
     - 15,950 um²
     - planned
   * - free area
     - 10,332 um²
     - planned
   * - final cell area that meets 46% within two points
     - 4,550 to 4,960 um²
     - derived

The strip beneath the macros is about 55 um tall, or about 6,000 um², and two thirds of the final cell area puts it
near 52%, while the pin channels and margins hold the rest below the average. The first routed run measures the
final area and the strip's density, and the outline is fixed from that run at RTL freeze.

Frozen outline
~~~~~~~~~~~~~~

The RTL was frozen at commit 3f69c1d, since no report of the first full runs asked for a change, and a later change
needs a reason from a report, a review or a failing test. The changes since are commits 27f73ff and 28a13c8, the
five-entry write queues with the lane's collector and constant flops holding their complement, for design review
WQ-1, and a later commit that has the write queues' flops hold their complement too. The outline below is fixed from the first
full run of the lane (``runs/lane_final.rst``). At the planned 110.16 x 144.72 um core the lane reached 53.5% after
global route, because the scan, tree, repair and SRAM hold buffers took its cell area to 5,526 um². The core is 16.2
um taller (three M6 strap pitches), all of it in the logic strip, and the partition measures 45.3% on its final
database.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - outline, frozen
     - value
     - basis
   * - partition core
     - 110.16 x 160.92 um
     - run ``lane_final``
   * - partition die (1.08 um pin margin on each side)
     - 112.32 x 163.08 um
     - derived
   * - logic strip under the bank rows
     - 68.2 um
     - run ``lane_final``
   * - free area (core less 16 macro outlines of 351.12 um²)
     - 12,109 um²
     - derived
   * - standard-cell area on the final database (taps included, fill excluded)
     - 5,483 um²
     - run ``lane_final``
   * - utilization on the final database
     - 45.3%
     - run ``lane_final``
   * - channels between partitions
     - 6.48 um
     - lane pitch 118.8 um
   * - top band
     - 91.8 um
     - constant SRAMs (84 um) with margins
   * - operand strip under the partitions
     - 4.32 um
     - 16 rows and 90 M4 pitches
   * - block die
     - 468.72 x 259.2 um, 121,492 um²
     - derived

The partitions' utilization is measured again on the final database by ``make check-layout``. A later change to
the outline needs a report that asks for it.

Top band
~~~~~~~~

The band is as wide as the four partitions and their channels, at most 4 x 110 + 3 x 12 = 476 um, and as tall as
the constant file SRAMs (16.72 x 84 um) with a margin of about 4 um at each side, about 92 um. The constant file
SRAMs stand side by side at the band's west end (MY, pins facing east). The return buffer SRAMs (33.25 x 46.8 um)
would need 93.6 um stacked, more than the band holds. They stand side by side at the east end in the band's north
half (R0, pins facing west), each with a pin channel to its west. The intake and the write-back arbiter sit between
them, under the ``op_`` and ``wb_`` pins. No macro stands in the band's south half, which is the corridor of the
east-west buses (Design review, DR-8).

The launch registers of the broadcasts sit near the band's centre. The farthest lane pin is then about 240 um along
the band and 25 um down from it, within the 300 um that the partition's input budget allows for. The corridor
therefore carries at most the following wires at one cut.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bus at a cut near the band's centre
     - wires
   * - lane broadcast ``rd_``
     - 74
   * - constant broadcast ``cst_``
     - 386
   * - two write-back buses ``wr_``, 143 each
     - 286
   * - constant file read data (west half) or return buffer thread data (east half)
     - 128
   * - total
     - 874

The corridor is about 45 um tall and offers about 940 tracks on M4 (48 nm pitch) and 700 on M6 (64 nm pitch), so
the buses take a little over half of its 1,640 tracks and leave the rest to the power straps, the top's own nets
and detours around the partitions' pins. The bus wires drop into each partition's north edge. The band's spare area
holds their repeaters and hold buffers.

Block and pins
~~~~~~~~~~~~~~

The block's planned outline was about 476 x 237 um (the band's 92 um over the partitions' 145 um), or about 0.113
mm², and the frozen one is 468.72 x 259.2 um (Frozen outline). Pins are placed by interface. The north edge carries
``op_``, ``wb_``, ``ret_``, ``cfg_``, ``clk``, ``rst_n`` and the scan ports, 1,075 pins. The south edge carries
``opnd_``, 399 pins under each partition, each straight under that partition's own ``opnd_`` pin and on its layer.
The partitions stand on the operand strip, where a port buffer joins each lane pin to its block pin by two short
wires. Every port buffer of the block is placed next to its pin after global placement, and repair buffers the net
on the inner side. The pin positions and the order rule are in Integration notes, Pins.

Operand strip
~~~~~~~~~~~~~

The requirements put each partition's south edge on the block's south edge. The floorplan departs from that rule.
The partitions stand 4.32 um above the south edge, on a strip that holds one port buffer (BUFx2_ASAP7_75t_L) for
each of the 1,596 ``opnd_`` ports. With a partition on the edge, each block pin lies on its lane pin and no cell of
the top can stand between the two, while sign-off's electrical check wants a buffer at every port that switches.
The top's first whole sign-off (run ``top_final``) found 1,596 ports that meet the lanes' pins with no buffer
between and 1,596 nets without parasitics, and the strip was added for them. It is 16 rows tall, which is also 90
pitches of the M4 tracks, so the partitions keep the top's rows and its M1 to M5 track grids. It is not a whole
number of M6 pitches (67.5 of 64 nm), and each lane's M6 tracks lie 32 nm off the top's. That is harmless, because
the lanes' pins are on M3 and M5 and the top crosses the lanes only on M7. The floorplan removes the rows below
1.08 um, whose rails would overhang the die, and those within 1.08 um of the lanes, so 8 of the 16 rows hold cells
under each lane.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - operand strip
     - value
     - basis
   * - height
     - 4.32 um
     - 16 rows
   * - rows that hold cells under a lane
     - 8, from 1.08 to 3.24 um
     - floorplan
   * - area under the partitions, 4 x 112.32 x 4.32 um
     - 1,941 um²
     - derived
   * - area added to the block, 468.72 x 4.32 um (1.7% of the block)
     - 2,025 um²
     - derived
   * - port buffer delay at SS, derated, over the 1,596 buffers
     - 30.0 to 38.0 ps, mean 31.9 ps
     - run ``top_strip``, previous tree
   * - port buffer delay at FF
     - 15.2 to 18.2 ps
     - run ``top_strip``, previous tree
   * - latest operand at its block pin at SS (``opnd_data[62]``)
     - 808.9 ps
     - run ``top_strip``, previous tree
   * - required time at SS (next edge at the top registers' mean arrival, less 30 ps of uncertainty and the
       400 ps output budget)
     - 1,207.0 ps
     - run ``top_strip``, previous tree
   * - setup slack of the operand outputs at SS
     - 398.1 ps
     - run ``top_strip``, previous tree
   * - hold slack of the operand outputs at SS and FF
     - 14.2 ps, 9.7 ps
     - run ``top_strip``, previous tree

The figures of run ``top_strip`` come from its routed top, timed with its extracted parasitics, the lane's timing
views and the sign-off constraints of mode ``func``. That top had the previous clock tree, in which the lanes'
``clk`` pins hung on the tree builder's branches and the top's registers saw the clock at 637 ps at SS on average.
The lanes' trunk of Clocking moves both sides of these paths, so the figures hold for that tree only and are
measured again on the next routed top. On the worst path the lane takes 534 ps from its ``clk`` pin to its
``opnd_`` pin and the port buffer 30.6 ps, so the buffer costs less than a tenth of the slack. With the trunk, at
global route in trial B of run ``top_clock``, the lanes' pins see the clock at 225 ps and the top's mean is 583 ps
at SS, which leaves that path about 363 ps of setup slack by estimate.

At FF the operand outputs meet hold at the block's pins by the lane's own hold margin at its ``opnd_`` pins and the
port buffer's delay, less the time by which the lanes' registers lead the top's mean and the early derate on the
trunk. In trial B the lanes lead by 2.5 ps at FF and the derate takes 7.6 ps, against 14.4 ps of derated buffer,
which leaves about 4 ps beyond the lane's own check by estimate. Hold repair put a delay cell in front of the port
buffer on 327 ports (197 of lane 3 and 130 of lane 1) of ``top_strip``, sized for the previous tree.

Clocking
--------

The block has one clock, ``clk``, timed as ``core_clk`` in mode ``func`` and as ``shift_clk`` in mode ``shift``.
It enters at the centre of the north edge, and each partition's ``clk`` pin lies at the middle of its own north
edge, so the four pins sit symmetrically under the port at 59.4 um and 178.2 um either side of it. Two trees
leave the port.

The partitions' trunk is an H of BUFx12 cells placed by the flow: one at the port, one over the middle of the
four lanes and one over each pair, which drives both pins of its pair. Every pin sees the same wire and the
same three stages, so the four partitions are balanced by construction. The partition's own insertion delay, from
its ``clk`` pin to its registers, comes on top of the trunk. On the lane's routed database of run ``lane_eco`` its
registers see the clock 341.2 ps after the pin at SS and 196.2 ps at FF on average, and the port budgets count from
that mean.

The top's registers and clock gates are on the register tree, which the tree builder makes with the partitions'
pins and the SRAMs' clock pins taken off the net. Buffers (BUFx12) are then added at the register tree's root, one
at a time on placement parasitics, until the lanes' registers are no later than the top registers' mean arrival
at SS. A root buffer adds about 21 to 26 ps at SS and 13 to 15 ps at FF, so the lanes' registers stop up to one
such stage early at SS. The tree step takes the lanes' registers as the arrival at each lane's ``clk`` pin plus
the ``max_clock_tree_path`` of the lane's slow timing view, which is 346.9 ps (204.5 ps in the fast view) for
``lane_eco``. That figure is the lane's latest register and not its mean, so the comparison places the lanes 5.7
ps later at SS than the port budgets count them. By their mean, the tree step leaves the lanes 5.7 to about 32 ps
early at SS.

The two trees do not scale alike between corners. Each of the trunk's three stages drives 60 to 120 um of wire
(48, 75 and 91 ps at SS, 31, 52 and 64 ps at FF) and keeps about 68% of its SS delay at FF, while the top's
register tree, whose buffers drive a few microns each, keeps about 60% and the lane's own tree 59%. The lanes
therefore move later against the top's mean at FF. In run ``top_clock``, at global route and counted by the
views' ``max_clock_tree_path``, they went from 11.1 ps early at SS to 5.8 ps late at FF in trial B, and from 10.0
ps late to 18.2 ps late in trial D. This is why the balance at SS leans early. The flat timing run checks the
match at SS, TT and FF.

The lowest insertion delay is thus set by the partition: the trunk's three stages plus the partition's own tree,
about 570 ps at SS. Balancing the top's registers against the partitions' pins inside the tree builder instead
gave about 700 ps, with chains of up to seventeen delay buffers on both sides.

Each of the top's four SRAMs gets a BUFx12 at its clock pin, fed from the register tree two stages ahead of the
nearest ungated leaf, so that it sees the clock before that leaf's registers rather than after them. Hung on the
leaf itself, the SRAMs saw the clock 85 ps after the registers that feed them. The flops that drive an SRAM's
inputs are not on that leaf, however. The constant SRAMs' write data comes from the intake's staging flops on a
gated branch, which the tree builder makes much earlier than the ungated leaves. In trial D the worst such path
(``u_intake/staged_data[16]`` to ``wd_in[16]`` of ``u_constant_file/u_constant_sram1``) launches at 488.9 ps at
SS and 310.0 ps at FF, while the SRAM's clock arrives at 599.8 ps and 372.6 ps. Against the SRAM's 50 ps of hold
and 8 ps of uncertainty it misses by 26.4 ps at SS and 45.4 ps at FF before repair, and 292 SRAM input endpoints
fall under the 15 ps hold margin. This hold cost remains with the present feed and is paid by hold repair on the
SRAM inputs.

The SRAMs of one feed net share a BUFx12 tap beside that net's driver, fed from the driver's input, so that their
40 to 160 um of wire stays off the register tree's net and the buffers below it. The tree builder also gathers the
band's registers under buffers near the band's middle and leaves the intake registers at its west end 120 to 140
um from the buffer that drives their leaves, a wire worth about two stages at SS. Each register-tree leaf further
than twice the tree's buffer distance (120 um) from its driver therefore gets a BUFx12 beside that driver, fed from
two tree levels above the driver's input, which takes two stages off its path. Without the tap the return buffer's
port registers came up to 68.8 ps after the registers' mean at SS, and without the far-leaf feed the intake's up to
66.7 ps, over sign-off's port skew bound of 50 ps (run ``top_port_skew``, trials C and E). With both, the release
run's placed top at global route puts every port register within 34.6 ps of the mean by the global-route estimate
(trial F), which read the routed trials within 2.4 ps of sign-off.

Clock gates are ICGx1 cells behind ``chert_clock_gate``, with SE on ``scan_en``. In the lanes they gate the
collector entries, the write queue data, the constant sets, and the read, bypass and output data registers. In the
top they gate the return buffer headers, the group table, the constant staging and wide launch data. Control state
(valid bits, pointers, counters, credits, status) stays on the free clock or behind a gate whose enable includes
reset, because a synchronous reset needs clock edges.

Paths across the boundary are checked by a flat timing run of both levels' netlists and parasitics, because the
top's sign-off times each lane by its timing view. The project's own scripts measure skew and insertion delay at
both levels.

Power
-----

Partitions have M1 and M2 rails, M5 straps, which also run over the SRAMs and reach their M4 supply pins, and M6
straps, which are the partition's supply pins. The top has rails and M5 and M6 straps in the band, and M7 straps
over the whole block, which join the partitions' M6 pins. The M7 straps come in VDD and VSS pairs every 5.4 um,
each pair centred on a channel, so a pair also runs down the middle of every partition. The top's SRAMs have a
grid of their own: M5 straps every 2.16 um cross each M4 supply bar of the macro, and M6 straps every 5.4 um join
them to the M7 straps. Its halo is half the rows' halo, so that the band's M5 straps still reach the rails of the
rows beside each macro. The flow checks after the grid is built that no point of an M2 rail of either net lies
more than one M5 strap pitch (5.4 um) from a stack up to a strap of its own net. The top is fed at the points
where the chip's M8 grid crosses its M7 straps, on lines 22.5 um apart for each net, at the positions that
Integration notes, Power, give.

The drops of the two levels add, and the specification's 3% static limit on each rail is shared between them, as
1.0% for the partition and 2.0% for the top. Each share is that level's sign-off limit, and it is judged at the
current that sign-off draws. For an SRAM, sign-off draws the power of the SRAM's own timing view on the full-rate
workload, and adds to it the requirements' figure for that macro (3 mW for a 256x32 SRAM, 6 mW for a 256x128 or
64x256 SRAM), which the sign-off limits name. The requirements give these figures as the power to assume at full
rate. Added to the views' own power they draw about twice that current for a bank SRAM and 1.5 times for a top
SRAM, 409 mW for the 68 SRAMs against 216 mW, which errs on the safe side.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 14 16 18

   * - macro
     - requirements
     - own view on the workload
     - sign-off draws
     - count
     - drawn in all
   * - 256x32 bank SRAM
     - 3 mW
     - 2.83 to 2.86 mW
     - 5.84 mW
     - 64 (16 a lane)
     - 373.9 mW (93.5 mW a lane)
   * - 256x128 constant SRAM
     - 6 mW
     - 2.82 mW
     - 8.82 mW
     - 2
     - 17.6 mW
   * - 64x256 return SRAM
     - 6 mW
     - 2.82 mW
     - 8.82 mW
     - 2
     - 17.6 mW
   * - all SRAMs
     - 216 mW
     -
     -
     - 68
     - 409 mW

The view figures are those of the sign-off power runs of ``lane_eco`` and ``top_strip``, at TT and 0.7 V. A
partition draws 108.6 mW, 93.5 mW of it in its SRAMs, or 155 mA on each rail. It is fed over all its M6 straps
from the M7 straps directly above it, and its current runs only down through the vias and along rail and strap
segments within one strap pitch. At that current it drops 0.59% on VSS and 0.58% on VDD, within its 1.0%. The top
carries the current of the four partitions, 620 mA, and its own 75 mA (52.8 mW, 35.3 mW of it in its four SRAMs),
about 0.70 A on each rail, along M7 from the feed points. It gets the larger share of 2.0%, which holds only when
its drop is solved with every partition at its own run's power (Design review, A3-1).

Timing budgets
--------------

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Cells and nets get 5% OCV derates, early and
late, and the typical-only SRAM views 10%. Setup is met at SS and hold at every corner, FF included. The SRAM views
are the same at every corner, and every figure that rests on them is an estimate. Their inputs need 50 ps of hold
at every corner, which the hold buffers in the size table serve. Port budgets at the top count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - ports
     - mode
     - input max
     - output max
     - min
   * - ``op_*``
     - func
     - 0.40 ns
     -
     - 0
   * - ``wb_*``, ``ret_*``
     - func
     - 0.50 ns
     - 0.50 ns
     - 0
   * - ``opnd_*``, ``cfg_*``
     - func
     -
     - 0.40 ns
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 0.40 ns
     - 0.40 ns
     - 0
   * - every port
     - shift
     - 4.0 ns
     - 4.0 ns
     - 0

Each port is timed with a BUFx2_ASAP7_75t_R driving it and a 4 fF load. ``rst_n`` is asynchronous and is held to a
1.0 ns maximum delay from its pin to the synchronizer's first stage.

Partition budgets
~~~~~~~~~~~~~~~~~

Because both sides of the boundary are registered, the partition's budgets follow from the top's launch and the
block's pins. A partition input arrives by 0.60 ns after the clock. By estimate, the top's launch register takes
about 0.10 ns from clock to output and 300 um of repeated M6 wire about 0.20 ns, which leaves 0.30 ns for detours,
hold buffers and the skew between the levels. The lane then has 0.37 ns from its pin to the capture register. A
partition's ``opnd_`` outputs must reach its pins by 0.45 ns after the clock (an output delay of 0.55 ns). The
block's own output budget of 0.40 ns lets them reach the block's pins as late as 0.60 ns, which leaves 0.15 ns for
the top's port buffer (Operand strip) and the skew between the levels.

Read stage
~~~~~~~~~~

The read stage runs from a bank SRAM's clock pin to the read register (edges 4 to 5 for source 0) and carries the
lane's 384-bit operand path out of sixteen macros. The planned budget is taken from the kit's SS tables at typical
slews and loads with the derates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - read stage, planned
     - delay
   * - SRAM clock to output (218 ps typical with the 10% derate)
     - 240 ps
   * - output buffer and about 60 um of wire to the bank select
     - 60 ps
   * - 4:1 bank select, two gate levels
     - 130 ps
   * - bypass merge, one multiplexer level (select registered a cycle earlier)
     - 70 ps
   * - read register setup
     - 50 ps
   * - total
     - 550 ps
   * - available (1000 ps less 30 ps of setup uncertainty)
     - 970 ps
   * - margin
     - 420 ps

The margin is kept for routing detours around the macro columns and for skew between the SRAM clock pins and the
read registers. The merge select of revision eco1 adds no gate to this path. It lengthens the bypass select path
below instead (Revisions, Implementation notes).

Bypass select
~~~~~~~~~~~~~

The bypass select path runs in the cycle before a read edge, from the lane's capture registers through the bank
decode of the read address, the address compare against the pending writes and the merge select into the bypass
data registers. It holds no SRAM delay, but it is the longest path into the read stage. The table gives its worst
endpoint (``gen_bank[0].u_write_queue/bypass_data[69]``, from ``u_control/capture_active``) as measured on the
lane's final database of revision base (run ``lane_eco``), with its SS parasitics and the sign-off constraints of
mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bypass select path, revision base, measured
     - delay
   * - capture register, clock to output
     - 110 ps
   * - bank decode to the read address, three cells and 61 ps of wire
     - 270 ps
   * - address compare, three cells
     - 171 ps
   * - merge select, a buffer and an AND gate
     - 123 ps
   * - bypass data multiplexer, a buffer and two AND-OR cells
     - 144 ps
   * - total
     - 818 ps
   * - available (1000 ps less 30 ps of setup uncertainty, 24 ps of setup time and the 98 ps by which the bypass
       registers' clock arrives before the capture register's)
     - 848 ps
   * - slack
     - 30 ps

The slack is 30.4 ps, and 43.3 ps on the worst endpoint of bank 1. 47 of the 512 bypass data endpoints have less
than 60 ps. Before the lane's timing ECO the same path was the lane's worst, at -17.0 ps (run ``lane_final``).

The newest-write pick of revision eco1 adds one gate level to the merge select, after the match bits, and more
load on the match bits, which also feed the selects of the older candidates. On the synthesized lane, timed at SS
without wires, it moves the worst bypass data arrival from 498.2 ps to 527.9 ps, 29.7 ps more than in base, which
is nearly all of the measured slack. The eco1 timing run checks the path. Where it misses, faster threshold flavours
go first on the bank decode ahead of the compare (270 ps above), by the method of the lane's timing ECO.

Size
----

The requirements estimated about 24,000 cells for each partition and 12,000 for the top's own logic, 108,000 in
all. The counts below replace those estimates. They are standard cells without the SRAMs, measured by ``make
check-cells`` on each level's synthesized netlist and on its placed and final databases. Placed and final counts
leave out taps (3,688 in a lane and 8,045 in the top) and fill, as sign-off counts them, and an ECO's limit of 2%
moved cells counts placed cells.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - level
     - estimate
     - synthesized
     - without buffers and inverters
     - placed
     - final
   * - ``chert_lane``, each
     - 24,000
     - 29,835
     - 19,252
     - 29,826
     - 34,443
   * - ``chert_rf``, own cells
     - 12,000
     - 13,889
     - 9,554
     - 18,526
     - 24,129
   * - block
     - 108,000
     - 133,229
     - 86,562
     - 137,830
     - 161,901

The lane was synthesized in run ``lane_place``, placed at the frozen outline in ``lane_final`` and finished in
``lane_eco``, whose timing ECO changed threshold flavours only. The top's counts are those of ``top_strip``, whose
placed count includes its 2,646 port buffers. From synthesis to the final database a lane gains 4,608 cells and the
top 10,240, in clock buffers, repair and hold buffers, against the 1,700 and 8,000 that the plan allowed for.

The units are the synthesized netlist's modules, which keep the hierarchy of the RTL. Their estimates share out the
requirements' figures for each level.

.. list-table::
   :header-rows: 1
   :widths: 38 24 12 14 12

   * - unit
     - modules
     - estimate
     - synthesized
     - flops
   * - lane broadcast capture, SRAM drivers and pipeline control
     - ``chert_lane``, ``u_control``
     - 3,000
     - 1,082
     - 417
   * - write queues and hazard bypass
     - ``gen_bank[0:3].u_write_queue``
     - 5,000
     - 10,028
     - 2,816
   * - crossbar, bank select, bypass merge and read registers
     - ``gen_source[0:2].u_crossbar``, ``u_read_stage``
     - 3,000
     - 7,682
     - 384
   * - operand collectors (eight entries) and output
     - ``u_collector``
     - 13,000
     - 9,502
     - 3,567
   * - constant sets
     - ``u_constant_sets``
     - none
     - 1,541
     - 768
   * - lane
     -
     - 24,000
     - 29,835
     - 7,952
   * - intake, group table, packet decode and reset
     - ``chert_rf``, ``u_intake``, ``u_group_table``, ``u_decode``, ``u_reset``
     - 2,500
     - 2,019
     - 690
   * - constant file control and broadcast
     - ``u_constant_file``
     - 2,000
     - 1,183
     - 426
   * - write-back arbiter
     - ``gen_writeback[0:3].u_writeback``, ``u_bank_schedule``
     - 3,500
     - 4,969
     - 1,808
   * - return buffer control and headers
     - ``u_return_buffer``
     - 4,000
     - 5,718
     - 1,593
   * - top
     -
     - 12,000
     - 13,889
     - 4,517

A partition synthesizes to 29,835 cells against the estimate of 24,000. It is sized at ``COLLECTOR_ENTRIES`` = 8,
the only legal value that takes one operation a cycle (Operand collectors), so the count cannot be traded against
throughput, and the measured count replaces the estimate. Most of the difference comes from the kit's flop.
DFFHQNx1 has only an inverting output, and synthesis places an inverter behind each flop whose output is needed
uninverted (8,431 inverters for 7,952 flops in a lane, 3,749 for 4,517 in the top). The lane's collector entries,
output register, constant sets and write queues hold the complement of their data, so those inverters fold into
the logic on either side. In the write queues the folded inverters made synthesis map the multiplexers to SLVT
AO221, AO222 and OR3 cells, so the lane's flow keeps those three cells to their LVT and RVT forms. Without buffers
and inverters a partition has
19,252 cells and the top 9,554, both under their estimates. Among the units, the write queues and the read path come
out at two to three times their estimates. Each of the four queues holds five entries of 140 bits, a registered
bypass word and its pointers (847 flops a bank). The read stage merges the bypass words into all four banks' 128-bit
read data and selects a bank for each of the three sources. The collectors come out under theirs.

Revisions
---------

The block is delivered in three revisions with the same pins. Revision base is the frozen design, which ``make``
rebuilds from its RTL and scripts, and these stay as they are. Two changes arrived after netlist freeze and are made
as ECOs on the routed database. Each is a script on that database, with its RTL and test changes as a patch that
``make`` applies to a copy of the frozen sources, and each has a sign-off configuration of its own with the same
limits.

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 10 24

   * - revision
     - change
     - levels
     - built on
     - sign-off configurations
   * - base
     - none, the frozen design
     - both
     -
     - ``chert_lane``, ``chert_rf``
   * - eco1
     - newest pending write in the hazard bypass
     - lane, and the top with the new lane
     - base
     - ``chert_lane-eco1``, ``chert_rf-eco1``
   * - eco2
     - out-of-range flag in STATUS bit 5
     - top
     - eco1
     - ``chert_rf-eco2``

Revision eco2 therefore holds both changes. Revision eco1 is a complete hand-off of its own, because error reporting
awaits the console customer's approval. A rule in this specification, in Interface or in Integration notes holds in
every revision unless it names the revisions in which it holds, and a rule that holds from revision eco1 on holds in
eco2 as well.

Floorplan, macros, pins, power grid and clock tree are frozen. An ECO may add cells and move at most 2% of the
placed cells of each level, and a new flop joins an existing clock leaf and scan chain. The base design was prepared
for both changes. The floorplan leaves placement room beside the read registers and beside the intake logic. The
configuration read path and STATUS bit 5 are in the base netlist, because no pin may be added after the freeze, and
the configuration read of the group table shares the multiplexer that looks up an operation's base and limit, so the
limit of each operation's group is present for the compare (Design review, DR-16).

Revision eco1
~~~~~~~~~~~~~

The sequencer's next stepping drops its stall on back-to-back writes to one register, so several writes to one
register component can be pending in a bank together. The base merge, which ORs every hit, would then return a mix
of their values. From revision eco1 on, the bypass takes for each source read, and for each register component, the
newest pending write whose address matches and whose mask covers that component. The outcome at the ports is the
visibility rule, which does not change. Interface, Write-back, defines the newest write and works through the cases
of several writes in flight. The 20-cycle spacing of writes to one register holds in revision base only
(Integration notes, Sequencer and sender obligations).

The newest write is the one that entered last, and the write queue as built keeps that order. A lane's write-back
bus brings one write a cycle. A bank's write becomes pending in the lane's capture register three edges after it
entered, joins the queue behind the writes already there, and is written into the SRAM from the head of the queue.
Entry, arrival in the queue and the bank write therefore follow one order, and every pending write is newer than
every write of its bank already in the SRAM. The newest pending write that covers a component is thus the newest of
all the writes that the source sees, and where no pending write covers it the SRAM already holds the newest. The
sequencer's issue order does not reach the block, so the ALU must keep it for the results to one register
(Integration notes, Sequencer and sender obligations).

Return thread writes need no change. A return is placed only into an empty bank queue and at a free bank edge
(Returns and credits), so it is never pending beside another write, and no read compares against it while it is
pending. Its place in the order is the cycle in which the top places it.

Revision eco2
~~~~~~~~~~~~~

Pending the console customer's approval of error reporting, the top compares the register indices of each accepted
operation with the limit of its group, and sets the sticky STATUS bit 5 (``OUT_OF_RANGE``) when one is above it.
Interface, Range check, gives the indices compared, the compare, the edge at which the bit sets and its read and
clear. The operation itself runs as in the other revisions. The check is made in the top, which holds the group
table and sees every operation once, rather than four times in the lanes.

Implementation notes
~~~~~~~~~~~~~~~~~~~~

In revision eco1 the pick is made in ``chert_lane_merge_select`` of each of the lane's four write queues, over the
six candidates of the base: the capture register and the queue's five entries. The capture register is newer than
every entry, and an entry is newer the farther it follows the head pointer in ring order, so the age order comes
from the queue's existing head pointer, which the merge select takes as a new input. A candidate is selected for a
component when it matches, covers the component and no newer matching candidate covers it. The selects are then
one-hot in each component, and the data multiplexers, the hit mask and the bypass registers stay as they are. The
change adds no flop. The lane is hardened once, so the one ECO serves all four instances. The top's own netlist is
unchanged in eco1, and its database takes the eco1 lane's abstract and timing views and is signed off again, with
the flat timing run across both levels.

The requirements place the pick in the merge select, on the SRAM-to-crossbar path. Its gates are in the merge
select, but off that timing path. The pick is decoded in the cycle before the read edge, together with the address
compare, and is registered with the bypass data at the read edge, so nothing is added after the SRAM output, where
the read stage keeps its one merge multiplexer and 379 ps of setup slack at SS (run ``lane_eco``). The read-stage
budget of Timing budgets therefore holds in every revision. The pick lengthens the bypass select path instead, which
has 30.4 ps (Timing budgets, Bypass select). The gates are placed in the room beside the read registers.

Each select is built so that the match bits are its only late inputs. The age relations decoded from the head
pointer and the masks of the newer candidates are registered state, and ``chert_lane_merge_age`` combines them
into a term for each entry, component and newer candidate before the match bits arrive. The select of an entry
then takes its own match bit and mask and the match bits of the newer candidates in two gate levels, one more than
the base's AND gate. These terms stand in a module of their own because synthesis maps each module apart. In one
module it balances them against the match bits, which in a trial put two more cells after the match bits and cost
38 ps more on the synthesized lane.

The requirements estimate the pick at about 100 gates, and each of the four queues needs its own. In the flow's
synthesis the merge select grows from 28 cells a queue to 145, of which 60 are the age and mask terms, and the lane
from 29,835 cells to 30,303. The 468 added cells include 72 buffers and inverters.

In revision eco2 the compare sits in the intake stage, between the edge at which an operation enters and the next,
after the group lookup. Its inputs are all in the base netlist: the intake registers (source indices and constant
flags, destination index and mask), the order check's accept and the limit from the group table's shared lookup.
The active bit is not an input, because every accepted operation is compared (Interface, Range check). Four 8-bit
compares against the limit, their qualification, the OR into the flag and the flag's flop add 74 cells to the
intake in the flow's synthesis, and the top's synthesized netlist grows from 13,889 cells to 13,961. The compare
cannot move to the next stage, where the base additions are made, because the decode register keeps the
base but not the limit and the ECO has one flop. The base design moved the additions out of the intake stage so that
it carries the lookup alone, and the compare adds about six gate levels after the lookup there, which the eco2
timing run checks. The result joins the next state of the STATUS flops as the other events do. The STATUS input of
bit 5 of the configuration read multiplexer, a constant 0 in base and eco1, takes the flag. That bit of the
multiplexer exists already, because it carries bit 5 of the GROUP register's base.

The flag's one flop is clocked from the ungated leaf that clocks the other STATUS flops, and has their synchronous
reset. Each of the top's gated leaves opens only for some transfers (a constant's first beat, a group write, a
return header, an operation's launch, a write-back), and none opens for both every operation and every STATUS read,
so a flop on one of them would miss the set or the clear. The ungated leaf is an existing leaf, as the ECO rules
require, and the new sink on the frozen clock tree is named as an exception in the frozen check of
``chert_rf-eco2``, with this reason. The flop joins one of the top's existing scan chains beside the STATUS flops
(Integration notes, Scan).

Verification of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision keeps every run of the base testbench and adds its own, which are named only in that revision's
sign-off configurations, so that the base's sign-off does not change. A new run must fail on the revision that it
is built on, which shows that it reaches the change. The mutants check passes on each revision's configuration, and
a mutant that survives in the changed logic gets a better test.

For eco1 the write queue model is changed and checked before the RTL patch is written. It drops its assumption that
two writes to one register component are never pending at once and its check that the merge finds at most one hit,
and it checks the newest pick against the visibility rule. The reference model takes several pending writes to one
register, where the base's reports a broken sequencer rule.

Run ``newest_write`` is in ``chert_lane-eco1``, ``chert_rf-eco1`` and ``chert_rf-eco2``. Every outcome is the one
that Interface, Write-back, gives.

1. Two ALU writes with full masks to one register in consecutive cycles, and an operation that names the register in
   all three sources entering one cycle before the first write, with it, with the second and two cycles after it.
2. Consecutive instructions at full rate that each read one register in all three sources and write it with a full
   mask, once with the results four cycles apart and once with them bunched into consecutive cycles, in every slot.
3. Overlapping masks (xyzw then xy, and xy then yz), read in every cycle from the first write's entry until both
   are in the SRAM, so that each source meets the writes in the capture register, in the queue and written.
4. Disjoint masks (xy then zw). This case passes on revision base as well.
5. Three writes to one register (xyzw, xz, x) in consecutive cycles, with an operation entering with the first whose
   three sources see one, two and three of them.
6. Writes A (xyzw), B (xyw) and C with a zero mask to one register in consecutive cycles, read in components x
   and z while all three are pending and after they are written, so that x comes from B and z from A.
7. Five writes to one register with masks xyzw, xyzw, xyz, xy and x pending at once, the most that the drop rule
   lets a bank hold, repeated with the queue's head at each of its five entries, so that the age order is checked
   across the wrap of the ring.
8. Swizzled sources (reversed and broadcast, with negate and absolute value) over writes with overlapping masks, so
   that each output component takes its input component's own newest write.
9. A result dropped with ``QUEUE_OVERRUN`` among writes to one register. A (xyzw), B (y) and C (x) enter in
   consecutive cycles while three older writes of the bank, to other registers, are still pending, so that C is
   dropped and reads see y from B and x, z and w from A. Then seven results to one register with overlapping masks,
   entering in consecutive cycles while the bank is read at three edges in four. The sixth finds four older writes
   of the bank pending and is taken, and the seventh finds five and is dropped. Reads see the newest result that was
   taken.
10. Writes from two groups whose base plus index give one bank address, and writes to the same index in the other
    banks and lanes, which stay apart.
11. A return with a partial mask placed between two ALU writes to its register, reads by all three sources in every
    cycle from the first ALU write's entry to ten cycles after the last write, and an ALU result entering just after
    the return's credit.
12. Two returns to one register, with reads after each completes.
13. Reset in mid-traffic with three writes to one register pending. The register is undefined until it is written
    again, and is then written and read correctly.
14. The full-rate workload with every instruction reading and rewriting the register that the one before wrote, with
    random masks and bunched results, checked against the reference model, with the operand figures of ``workload``
    (1536 bits a cycle, 9 cycles).

Cases 1, 3, 5, 6, 7, 8 and 9 must fail on revision base, whose merge ORs the hits.

Run ``range_check`` is in ``chert_rf-eco2``, and ``newest_write`` passes there as well. Every outcome is the one
that Interface, Range check, gives.

1. After reset, with every limit at 255, instructions that use index 255 in every source and the destination leave
   the bit at 0.
2. With a limit of 15, index 15 and then index 16 in each source position and in the destination in turn, each
   instruction followed at once by a STATUS read that returns the bit and by a second read that returns 0.
3. Limits of 0 and 254, with the indices on either side of them.
4. The indices left out: constant sources with addresses 0x0FF and 0x1FF, a register source with bit 8 set and bits
   7 to 0 within the limit, and a destination index above the limit with a zero mask. None sets the bit.
5. An instruction with every thread inactive and an index above the limit, which sets the bit as an instruction
   with every thread active does, and one with only thread 3 active, which sets it too. The STATUS read after each
   returns the bit.
6. Operations dropped by the order check with indices above the limit, which set only their own status bits.
7. A group write that lowers the limit and one that raises it, each followed at once by an instruction with an index
   between the old and the new limit, and instructions of another group between them, which keep their own limit.
8. A STATUS read in the cycle after an out-of-range instruction, which returns and clears the bit, and an
   out-of-range instruction in the cycle after a read, which only the next read returns. Other status events at the
   read's clear edge, with the bit set.
9. Out-of-range instructions, whose operands and write-backs match the reference model with bank addresses taken
   modulo 256, including a group whose base plus limit passes 255, which never sets the bit.
10. Reset with the bit set, which clears it. Reset sets every limit to 255, which no 8-bit index exceeds, so a group
    write at edge 4 after reset lowers a limit and an out-of-range instruction at edge 5 sets the bit.
11. GROUP and RETURNS reads around out-of-range instructions, with bit 5 of a GROUP read still the base's bit 5.

Run ``range_check`` must fail on revision eco1, where bit 5 reads 0. The scan shift simulation and the four-state
simulation run on the eco2 netlist as on the others.

Verification
------------

This specification, Interface and a Python reference model come before the RTL. The model is cycle-exact at the
block's ports and tracks undefined values (SRAM words never written, outputs before their first valid) as unknown.

The write ordering rules are model-checked in Murphi by ``make model``, at the smallest size at which requests
collide. One model treats the return link and the write-slot placement as messages, with both ends' resets. The
other follows a lane's write queue, hazard bypass and SRAM cycle by cycle. They check that no return is accepted
without a credit, that credits are neither lost nor duplicated, that every read returns the value of the visibility
rule and that nothing deadlocks. Each counterexample becomes a testbench case.

The self-checking top-level testbench is written from this specification and Interface and tests each partition
where it stands. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - sustained full rate, all threads active, register and constant sources, results written back. It prints
       ``FIGURE operand_bits_per_cycle`` (1536) and ``FIGURE operand_latency_cycles`` (9) and gives the activity
       for power
   * - ``hazards``
     - ALU writes and reads of that register entering in the same cycle and one or two cycles apart, all three
       sources, partial masks, writes waiting under load, queue overrun
   * - ``result_burst``
     - ten instructions at full rate. The slot-t results of the first six enter bank t of every lane one a cycle,
       with latencies from 25 down to 10 cycles, while the last four read bank t. Every result is written and
       seen, and ``QUEUE_OVERRUN`` stays clear. Then the worst burst within the latency obligation (a span of 16,
       five writes pending, none dropped) and one beyond it (latencies 10 to 27 in slot 2), where exactly the
       result that the model names is dropped, reads keep the old value and the first STATUS read returns
       ``QUEUE_OVERRUN``
   * - ``constants``
     - a constant write read at once as source 0, 1 and 2, constant reads around the packet, broken beats
   * - ``order``
     - every order violation dropped with its status bit set and read, neighbours unharmed, group writes and
       reads
   * - ``returns``
     - returns under a full-rate ALU stream, ``ret_slot_req``, draining in idle cycles, credits conserved, a return
       and an ALU write to one register
   * - ``return_order``
     - a return to a busy lane followed by one to an idle lane, credits in entry order, a read released by the
       64+j-th credit
   * - ``starvation``
     - threads 0 and 2 inactive, back-to-back instructions with three register sources and returns buffered
   * - ``slot_request``
     - the sequencer answers ``ret_slot_req`` by starting no instruction and the return completes
   * - ``link_reset``
     - sender ready late, sender reset alone, top reset alone with credits held by the sender
   * - ``resets``
     - reset in mid-traffic with queues and buffer occupied, an access at edge 4, reset at the minimum length from
       a random state, reset in each cycle of a return and a credit

Sign-off is the installed ``signoff`` command, configured for each partition, the top and each ECO revision. CI
runs its lock, design and bench checks (with mutants once the testbench passes, and coverage from RTL freeze on)
and its early checks on every level, and the flow through global placement of the lane with the project's floorplan
check. ``make signoff`` rebuilds every level and revision from a clean checkout to GDS and runs the command and the
project's own scripts: the scan shift simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy, and the measurements of utilization, channels,
SLVT share, skew and insertion delay. The design is signed off when one such run passes at every level. The results
of each run are recorded under ``runs/``, and Design review lists which test or run covers each finding.
