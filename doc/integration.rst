Integration notes
=================

Chert-RF is delivered as one hardened block, ``chert_rf``, with its four lane partitions inside it. It takes
decoded operations and configuration packets from the sequencer and ALU results and returns from the result network
on its north edge, and drives the operands of the four ALU lanes from its south edge. It has one clock, an
asynchronous reset, full scan on 20 chains and its supplies on M7 straps. Its ports, registers and request outcomes
are specified in Interface (Ports of chert_rf and the sections that follow), and its design in Chert-RF
specification. The ports are the same in every revision, because no pin may be added after the freeze.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ports
     - edge
     - pins
   * - ``op_``
     - north
     - 147
   * - ``wb_``
     - north
     - 572
   * - ``ret_``
     - north
     - 280
   * - ``cfg_``
     - north
     - 33
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 43
   * - ``opnd_``
     - south
     - 1,596

The north edge carries every input and the ``ret_`` and ``cfg_`` outputs, grouped by interface. ``clk`` is at the
centre of the edge. The ``op_`` and ``wb_`` pins lie over the intake and the write-back arbiter in the middle of
the edge, and the ``ret_`` pins towards the east end, over the return buffer. Within a bus the pins follow the bit
index.

The south edge carries only ``opnd_``, in lane order, lane 0 at the west end. The 399 pins of lane l lie directly
under partition ``u_laneL``, each on the layer and track of the partition's own ``opnd_`` pin 4.32 um above it. A
port buffer (BUFx2_ASAP7_75t_L) in the operand strip between them drives each block pin (Chert-RF specification,
Operand strip). Within a lane the operand data is in component order, x to w from west to east, so that each
component's pins sit under its column of SRAMs. Component c of source s of lane l is
``opnd_data[384l+128s+32c+31:384l+128s+32c]``. From west to east a component's pins carry source 0 bits 0 to 31,
then sources 1 and 2, and then ``opnd_dst_mask[4l+c]``. The ALU lane l should be placed south of partition l, to
keep its 399 wires short.

Every ``opnd_`` pin lies on the south edge at y = 0. Its shape reaches 0.084 um into the block on M5 (0.024 um wide)
or 0.038 um on M3 (0.018 um wide). The table gives the x of the pin centres in lane 0, in um from the block's west
edge. The pins of lane l lie l x 118.8 um further east, so the lanes span 1.740 to 110.604, 120.540 to 229.404,
239.340 to 348.204 and 358.140 to 467.004 um.

.. list-table::
   :header-rows: 1
   :widths: 46 10 26 18

   * - pins of lane l
     - layer
     - x in lane 0
     - pitch
   * - component x data, ``opnd_dst_mask[4l]``
     - M5
     - 1.740 to 27.996
     - 0.24 or 0.288
   * - component y data, ``opnd_dst_mask[4l+1]``
     - M5
     - 29.244 to 55.500
     - 0.24 or 0.288
   * - ``opnd_valid[l]``, ``opnd_slot[2l+1:2l]``, ``opnd_dst_addr[8l+7:8l]``, bit 0 first
     - M3
     - 55.449 to 56.889
     - 0.144
   * - component z data, ``opnd_dst_mask[4l+2]``
     - M5
     - 56.796 to 83.052
     - 0.24 or 0.288
   * - component w data, ``opnd_dst_mask[4l+3]``
     - M5
     - 84.348 to 110.604
     - 0.24 or 0.288

The exact position and layer of every pin are those of the block's LEF in the hand-off.

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.0 GHz in mode ``func`` and at 100 MHz in mode ``shift``. The block's own
tree reaches its registers and SRAMs after an insertion delay that the timing views count into every arc. The port
budgets count from the mean clock arrival at the block's registers, so the chip's tree should reach ``clk`` early
by that insertion delay, and any skew between the chip's registers and that mean arrival comes out of the chip's
share of the budget.

The latency to present to the chip's tree is the mean arrival at the top's registers in flat timing of both levels
(run ``top_r5``): 502 ps at SS, 376 ps at TT and 305 ps at FF. The lanes' registers see the clock within -6.6 to
+11.3 ps of that mean at SS, +2.8 to +19.1 ps at TT and +8.2 to +23.1 ps at FF. The block's timing models give the
spread of all its sinks as their shortest and longest clock-tree paths: 426.1 and 574.6 ps at SS, 320.6 and 434.2
ps at TT, 259.9 and 354.4 ps at FF (``handoff/base/chert_rf_*.lib``). These figures are of the RTL before commit
27f73ff (five-entry write queues), whose block has not yet been laid out to the end, and are replaced by its own
when it is.

Two trees leave the port at the centre of the north edge (Chert-RF specification, Clocking):

* The lanes' trunk, an H of BUFx12 cells: the first at the port, the second over the middle of the four lanes,
  and one over each pair of lanes, which drives the ``clk`` pins of its pair at the middles of the partitions'
  north edges, 59.4 um and 178.2 um either side of the port. Each partition's own tree (about 346 ps at SS in
  ``lane_r5``) follows its pin.
* The top's register tree, whose root follows BUFx12 buffers added until the lanes' registers are no later than
  the top's own at SS. Its leaves clock the top's registers and clock gates, and each of the top's four SRAMs
  takes a BUFx12 fed two stages ahead of its nearest ungated leaf.

The chip's tree has one sink, ``clk``, and must not tap either tree inside the block.

``rst_n`` is asynchronous and active low, and may be driven with no timing relation to ``clk``. Its path from the
pin to the synchronizer is held to 1.0 ns inside the block, so the chip adds no delay constraint. ``clk`` must run
while ``rst_n`` is low, and every low pulse of ``rst_n`` must last at least 8 cycles of ``clk``, because a shorter
one can leave part of the block in reset. Reset clears the block's control state and keeps SRAM contents
(Interface, Reset).

Edge 1 is the first rising edge of ``clk`` after ``rst_n`` rises at the pin. Operations, packets and ALU results
are accepted from edge 4 on, whichever way the synchronizer resolves, and must not be offered before it.
``ret_rx_ready`` rises after edge 3 or edge 4, and returns start only on credits, which follow it.

Scan
----

The block has 20 scan chains, numbered as the bits of ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``scan_in``, ``scan_out`` bits
     - chains
   * - 3 to 0
     - the top's own chains 3 to 0
   * - 7 to 4
     - ``u_lane0`` chains 3 to 0
   * - 11 to 8
     - ``u_lane1`` chains 3 to 0
   * - 15 to 12
     - ``u_lane2`` chains 3 to 0
   * - 19 to 16
     - ``u_lane3`` chains 3 to 0

Bits 4l+7 to 4l+4 belong to lane l. Chains shift at 100 MHz with ``scan_en`` high, and ``scan_en`` must be held low
in mode ``func``. While ``scan_en`` is high every clock gate is open. Every scan flop has only an inverting output,
and each chain inverts once for every flop on it. A bit shifted into a chain of N flops appears at ``scan_out`` N
cycles later, inverted when N is odd. The chain order and lengths are those of the hand-off netlist, in which every
chain is stitched. Revision eco2 adds one flop to one of the top's chains, which makes that chain one flop longer
than in base and eco1 and flips its inversion, so test patterns are made from each revision's own netlist. The
reset synchronizer is never the last flop of a chain.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - chains (``scan_out`` bits)
     - base
     - eco1
     - eco2
   * - top chain 0 (bit 0)
     - 1,129, inverted
     - 1,129, inverted
     - 1,130 (``u_intake/status[5]`` after ``u_intake/status[0]``), true
   * - top chains 1 and 2 (bits 1, 2)
     - 1,129 each, inverted
     - 1,129 each, inverted
     - 1,129 each, inverted
   * - top chain 3 (bit 3)
     - 1,130, true
     - 1,130, true
     - 1,130, true
   * - each lane chain (bits 19 to 4)
     - 1,988, true
     - 1,988, true
     - 1,988, true

The lengths of base and eco1 are those of the top's stitching table (``3_3_place_gp_chains.tsv``), which eco1
keeps, and the lane's; those of eco2 are from the scan shift through the eco2 netlists (``make
top-eco2-scan-shift``: 20 chains, 0 errors).

Power
-----

``VDD`` and ``VSS`` are the block's supply pins, on M7 straps that run north and south over the whole block, in a
VDD and VSS pair every 5.4 um. The chip's M8 grid must cross every M7 strap on horizontal lines at the positions
in the table, with vias at each crossing. These crossings are the feed points at which the block's static IR drop
is signed off. The lines alternate between VDD and VSS every 11.25 um, so that each net has a line every 22.5 um.
The first line, of VDD, lies a quarter of that pitch (5.625 um) above the block's south edge, and the last, also
of VDD, 6.075 um below its north edge. The block draws about 487 mW over 0.1215 mm² (4.0 W/mm², 0.70 A a rail),
and with each net's lines 45 um apart its top dropped 2.97% on VDD and 3.53% on VSS against its 2.0% share, with
every partition at its own power. The drop between feed lines grows with the square of their pitch.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - net
     - y of the M8 lines, in um from the block's south edge
   * - ``VDD``
     - 5.625, 28.125, 50.625, 73.125, 95.625, 118.125, 140.625, 163.125, 185.625, 208.125, 230.625, 253.125
   * - ``VSS``
     - 16.875, 39.375, 61.875, 84.375, 106.875, 129.375, 151.875, 174.375, 196.875, 219.375, 241.875

The chip's grid may add lines of either net, since more feed points can only lower the drop, but it must keep
these. From these feed points the block drops at most 3% of the supply on each rail (1.0% in the partitions and
2.0% in the top), and the drop of the chip's grid to the feed points is the chip's own. The x of every strap is
that of the block's LEF.

The drop is signed off with 409 mW in the 68 SRAMs at full rate. Sign-off counts for each SRAM the power of its
own timing view on the workload and adds the requirements' figure for its macro, 3 mW for each of the 64 bank
SRAMs and 6 mW for each of the four SRAMs of the top, which comes to about 5.84 mW and 8.82 mW (Chert-RF
specification, Power). The block's total power is measured by sign-off on the full-rate workload and is reported
with the sign-off figures of each revision.

Port timing
-----------

The port budgets are those of the table in Chert-RF specification, Timing budgets. An input budget is the part of
the cycle that the chip's logic takes from the clock to the block's pin. An output budget is the part that the
chip's logic takes from the block's pin to its own capture register, setup included. The block meets its timing
with a BUFx2_ASAP7_75t_R driving each input and a 4 fF load on each output, so a weaker driver or a heavier load
must be timed again. The chip's paths need no minimum delay, because the block meets hold with a zero outside delay
on every port. Every output of the block is driven from a register through buffers only.

Routing layers
--------------

The partitions route on M1 to M6 and the top on M1 to M7, with nothing above M7. The chip may route over the whole
block on M8 and above. Its own wires must not enter M7 or below over the block, except through the vias to the M7
straps.

Hand-off views
--------------

``make handoff`` builds the views of every revision under ``build/handoff/``, in one folder for each revision
(``base``, ``eco1`` and ``eco2``). Each revision is built from the final databases and GDS that its two sign-off
configurations name, and a revision whose database does not exist stops with the list of the missing files. ECO 2
is applied to the ECO 1 database and leaves the lane as ECO 1 made it, so ``eco2`` contains both changes. The
revisions have the same pins and differ at the ports only in the rules that Interface states for a named revision.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - revision
     - lane configuration
     - top configuration
   * - ``base``
     - ``signoff/chert_lane.toml``
     - ``signoff/chert_rf.toml``
   * - ``eco1``
     - ``signoff/chert_lane-eco1.toml``
     - ``signoff/chert_rf-eco1.toml``
   * - ``eco2``
     - ``signoff/chert_lane-eco1.toml``
     - ``signoff/chert_rf-eco2.toml``

Every view comes for both levels, ``chert_rf`` (the block) and ``chert_lane`` (the partition, placed four times in
it).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - files in ``build/handoff/REVISION/``
     - contents
   * - layout
     - ``chert_rf.gds``, ``chert_lane.gds``
     - the block's GDS holds the lanes merged
   * - database
     - ``chert_rf.odb``, ``chert_lane.odb``
     - the final databases
   * - abstract
     - ``chert_rf.lef``, ``chert_lane.lef``
     - outline, pins, supply straps, and every occupied layer blocked
   * - timing model
     - ``chert_rf_slow.lib``, ``chert_rf_typical.lib``, ``chert_rf_fast.lib``, and the same for ``chert_lane``
     - the kit's SS, TT and FF corners
   * - netlist
     - ``chert_rf.v``, ``chert_lane.v``
     - each level's final netlist without fill, decap and tap cells, scan stitched. ``chert_rf`` instantiates
       ``chert_lane`` four times
   * - parasitics
     - ``chert_rf_CORNER.spef``, ``chert_lane_CORNER.spef``
     - the sign-off extraction of each level, the lane's read once for each instance (``-path u_laneL``)
   * - constraints
     - ``chert_rf_func.sdc``, ``chert_rf_shift.sdc``, and the same for ``chert_lane``
     - the sign-off constraints of each mode, written out on the final layout, ``scan_en`` held by case analysis
   * - pin order
     - ``chert_rf_pins.rst``, ``chert_lane_pins.rst``
     - every signal pin of each edge in order, with its layer, position and width
   * - manifest
     - ``manifest.tsv``
     - size and sha256 of every file above, and the commit they were built from (marked dirty when the checkout
       had changes)

The block's timing model is written from both levels' final netlists and their extracted parasitics, read flat,
with the clock as the only constraint. Each corner is written in a session of its own, so that every arc is that
corner's own, clock-to-output included. The arcs count the block's clock insertion delay from ``clk`` (Clock and
reset), and the model holds no driving cell, load, port budget or on-chip variation, which the chip's timing
supplies. The lane's views are written by the same sessions that write the views the top is laid out against.

The constraint files set each port budget against the clock pin of one register. It is the register whose clock
arrival lies nearest the mean arrival of the level's own registers, chosen for the three corners together, where
sign-off chooses it for each corner alone.

The abstracts, timing models and constraint files of each revision go under ``handoff/REVISION/`` with the
manifest once the revision is signed off, and the pin tables of both levels once under ``handoff/``, because the
pins are frozen. Each revision's sign-off configurations then compare them with the ones just built. ``make handoff-views-REVISION`` builds these views
alone, without a sign-off run, and ``make handoff-update`` copies the built ones into ``handoff/`` together with
the figures of every level and revision (``handoff/figures.rst``). The figures take the flat timing of both levels
that ``make handoff`` runs for each revision on its sign-off parasitics. The databases, GDS, netlists and
parasitics are never committed, and ``make handoff`` builds them again.

The SRAMs are the kit's macros ``fakeram7_256x32``, ``fakeram_256x128`` and ``fakeram7_64x256``. The kit ships no
layout for them, and the GDS holds them as empty cells. Their timing rests on typical-only views, which makes every
SRAM figure an estimate.

Revisions
---------

The three revisions have the same pins, pin order, outline, power grid and clock tree, and differ at the ports only
in two rules (Chert-RF specification, Revisions).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - revision
     - what changes for the chip
     - what the ECO changes in the layout
   * - ``eco1``
     - writes to one register may enter in any cycles (rule 3 below); reads see the newest pending write per
       component (Interface, Write-back)
     - the merge select of each of the lane's four write queues, in the lane's routed database; the top's own
       layout is that of ``base`` with the eco1 lane's views
   * - ``eco2``
     - STATUS bit 5 is the sticky out-of-range flag, read and cleared as the other STATUS bits (Interface, Range
       check); one top chain is one flop longer (Scan)
     - the range compare beside the intake logic and one flop on the ungated leaf of the STATUS flops, in the top's
       eco1 database; the lanes are those of ``eco1``

The counts of cells added, moved and resized and of nets routed again come from the frozen check of each revision's
sign-off run against the database of the revision before it, and go with the revision's figures
(``handoff/figures.rst``). Moved counts the base's cells at a new place, against a bound of 2% of the level's
placed cells.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 12 12 12

   * - revision
     - level
     - added
     - resized
     - removed
     - moved (bound)
     - nets routed again
     - sign-off run
   * - ``eco1``
     - ``chert_lane``
     - 633
     - 45
     - 117
     - 0 (688)
     - 1,433
     - ``lane_eco1``
   * - ``eco1``
     - ``chert_rf``
     - 0
     - 0
     - 0
     - 0 (482)
     - 0
     - ``top_eco1``
   * - ``eco2``
     - ``chert_rf``
     - 44
     - 0
     - 0
     - 0 (482)
     - 235
     - ``top_eco2``

In ``eco1`` the lane's 117 removed cells are the base's merge select, in whose place the patch put 596 cells; the
other 37 added cells are the repair cells of the stage's later rounds. The top's layout in ``eco1`` is the base's.
In ``eco2`` the 44 cells are the range compare and the flag's flop, and eco2's lanes are those of ``eco1``.

Sequencer and sender obligations
--------------------------------

The block checks the order of its input stream and drops what breaks it, but a dropped transfer is lost. The
sequencer, the ALU and the return sender must keep the following rules (Interface, Operations, Order check,
Write-back and Returns).

1. An instruction is four operations in consecutive cycles, slots 0 to 3, with the same fields apart from
   ``op_slot`` and ``op_active``.
2. Packets come only between instructions. A constant write is beat 0 followed by beat 1 in the next cycle, and an
   instruction that reads the new constant starts after beat 1.
3. In revision base, two ALU results to one register of one lane that have a mask component in common enter at
   least 20 cycles apart. The block does not check this rule. From revision eco1 on there is no such rule, and
   results to one register may enter in any cycles, consecutive ones included. They take effect in the order in
   which they enter on ``wb_``, so the ALU must return the results to one register in the order in which their
   instructions were issued.
4. While ``ret_slot_req`` is high, the sequencer starts no new instruction. It may finish the instruction under way
   and offer packets. Instructions with constant sources are not an answer, because their results still take the
   write-back bus.
5. The ALU returns each result on its lane's ``wb_`` bits with the slot, bank address and mask that the operand
   outputs gave.
6. Among the results of one thread slot of a lane, the ALU's latencies differ by at most 16 cycles, for example
   operations of 10 to 26 cycles. A result's latency runs from edge a+9, at which the operands of an operation
   that entered in cycle a leave, to the cycle in which the result enters on ``wb_``. Results of different slots
   are not compared, since they enter different banks.
7. The return sender holds ``ret_tx_ready`` low while it does not keep the link state, clears its credit count
   while ``ret_rx_ready`` is low, and starts a return only while it holds a credit. Each return uses one credit and
   is two beats in consecutive cycles. Returns still in the buffer when the block is reset are discarded.
8. No transfer is offered on ``op_`` or ``wb_`` before edge 4 after reset.

Rule 6 is what the five entries of each bank's write queue are sized for. Operations of slot t enter at least four
cycles apart, and each gives at most one result to bank t. With latencies that span S cycles, the slot-t results
that enter in any W consecutive cycles come from operations whose operands left within W-1+S cycles, which makes at
most min(W, floor((W-1+S)/4)+1) of them. Bank t has an edge without a read in every four consecutive edges, exactly
one in four under full-rate reads with three register sources, and writes its oldest pending write at each. While
writes are pending, it writes at least floor((W-1)/4) of them in the W-1 edges after the first of those
results becomes pending. The difference is largest when W-1 is three more than a multiple of four. A bank therefore
never holds more than floor((S+3)/4)+1 pending writes, which is 5 for S from 13 to 16 and 6 for S = 17, and 16
cycles is the widest span that five entries hold. A result is dropped only when five older writes of its bank are
pending (Interface, Write-back), six with the result itself. Under rule 6 no result is dropped, and
``QUEUE_OVERRUN`` reports only a broken rule. A return thread write never takes a free edge that an ALU result could
use (Interface, Returns, Draining, conditions 2 and 4) and adds nothing to the count. The writes to one register in
consecutive cycles that revision eco1 allows are still results of distinct operations and are counted the same way.
