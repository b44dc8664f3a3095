Design review
=============

The Chert-RF implementation plan was reviewed before design work by working concrete cases through it. Rows DR-1 to
DR-16 are the faults found in that plan, and rows R2-1 to R2-4 those found in the second review, of the return link
and its placement rules. Each row gives the failing case, its severity, the fix now in Chert-RF specification and
Interface (or the reason for none) and the test or run that covers it. Tests are runs of the top-level testbench. A
row stays open until its test or run exists and passes. The closed rows rest on the eleven runs of the
testbench, which pass in ``signoff run --only bench`` at both levels, and on the project's own checks named in
them.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 30 22 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - With three register sources and a result in every operation, every write-back bus cycle and every free
       bank cycle carries an ALU result. Returns never drain, the buffer fills after 64 returns and credits stop.
       Holding results in the top instead breaks the visibility rule.
     - serious
     - Returns use only cycles with no ALU result on their lane and no read of their bank. ``ret_slot_req`` asks
       for such cycles once the oldest return has waited 32 cycles, and is answered by starting no instruction.
     - ``returns``, ``slot_request``
     - closed
   * - DR-2
     - A constant (128 bits and a 9-bit address) does not fit one packet, the SRAM has no write mask, and a
       one-cycle write falls on the edge of the next instruction's constant read.
     - serious
     - Two beats of 64 data bits, staged in the intake and written once at the edge after beat 1, where no
       constant read can fall.
     - ``constants``
     - closed
   * - DR-3
     - Return header valids and write queue valids behind clock gates that open only on a push or a drain get no
       reset edge. Stale entries drain after reset, credits exceed 64 and stale writes reach banks.
     - serious
     - Control state is never behind a clock gate unless the gate's enable includes reset.
     - ``resets`` (mid-traffic with buffer and queues occupied), the four-state simulation after reset
       (``make xcheck``)
     - closed
   * - DR-4
     - The synchronizer's resolution moves the first accepting edge by a cycle, transfers in that window are
       dropped silently, and a dropped return's credit is lost for good.
     - serious
     - The first accepting edge is 4 for either resolution. Unlike the implementation plan's fixed 64 credit pulses
       after
       reset, credits are granted by the receiver for free entries (whenever G + O is below 64), and the link has
       a ready signal in each direction (R2-4).
     - ``resets`` (access at edge 4 on ``op_`` and ``wb_``, a return right after the first credit),
       ``link_reset``
     - closed
   * - DR-5
     - Two slot-0 operations in adjacent cycles read bank 0 at the same edges. A packet right after slot 0 writes
       the constant file at that instruction's constant read. Slots issued 1, 2, 3, 0 take the previous
       instruction's constants. None of these is reported.
     - serious
     - An order check at the intake (expected slot, packets only between instructions, collector occupancy)
       drops the transfer and sets a sticky STATUS bit.
     - ``order``
     - closed
   * - DR-6
     - A return and an ALU write to one register are pending at once. The merge ORs both values, and the return,
       written last, hides the ALU result from later reads.
     - serious
     - Unlike the implementation plan's fix (an ALU write clearing the pending return's components), a return
       thread write is
       placed only into an empty bank queue, in a cycle whose bank is free at its arrival edge. It is written at
       that edge and never waits beside an ALU write. No masking is needed, and the later write wins.
     - ``hazards``, ``returns``
     - closed
   * - DR-7
     - With ``scan_en`` held at 1 on the clock gates' SE pins, the timer passes no edge through the gates, so the
       flow gives most lane flops no shift-mode hold repair while sign-off times them.
     - serious
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off SDCs of ``func`` and ``shift`` hold it by
       case analysis.
     - ``signoff run`` timing in mode ``shift`` at the fast corner, both levels. Shift hold misses by 2.4 ps at
       FF in the lane (``lane_eco``) and by 9.8 ps at FF in the top (``top_strip``), on the same paths as in
       ``func`` (an input port of the lane, a write-back register pair), so no path misses in ``shift`` alone.
       Every chain shifts on both final netlists (scan shift simulation)
     - open
   * - DR-8
     - Constant SRAMs at the band's centre leave about 125 M4 tracks past them for about 760 bus wires, and M6
       is then over 80% full before the top's own nets.
     - serious
     - Constant SRAMs at the band's west end, return SRAMs at its east end, buses in the band's south half on M4
       and M6.
     - global route of ``chert_rf`` without overflow, congestion map under ``runs/``: no overflow on any layer,
       13.2% of the resource (``top_final``, ``runs/chert_rf_congestion.png``)
     - closed
   * - DR-9
     - A partition of 110 x 130 um leaves 8,682 um² free, which at 46% holds the synthesized cells and nothing of
       the 8 to 24% growth from scan, tree, repair and hold buffers. It lands at 50 to 57%.
     - serious
     - The core is sized for the final area (110 x 145 um, about 10,300 um² free) and the logic strip for the
       collectors. The outline is fixed at RTL freeze from the first routed run.
     - ``make check-layout`` on the final databases (46% within two points): 45.3% on the lane's
       (``lane_final``, ``lane_eco``), channels of 6.48 um on the top's (``top_final``, ``top_strip``)
     - closed
   * - DR-10
     - The pipeline table can be read as allowing one collector entry per slot at full rate, since sources reach
       the entry only at edges 6 to 8.
     - minor
     - None needed. An entry holds its operation's control fields from edge 4 to edge 9. Four entries then cost one
       idle cycle in five, and eight meet full rate. The specification now says so.
     - ``workload`` (1536 operand bits a cycle at eight entries)
     - closed
   * - DR-11
     - Registering ``opnd_`` in the top puts operands out at edge 10.
     - minor
     - ``opnd_`` leaves straight from the lane's output register.
     - ``workload`` (latency of 9 cycles)
     - closed
   * - DR-12
     - A lane's overrun bit cannot be read, because the lane has no path to ``cfg_``.
     - minor
     - Overrun and order checks live in the top.
     - ``order``
     - closed
   * - DR-13
     - The IR split is upside down. The partition, fed over all its M6 straps, drops about 0.8% from SRAM current,
       while the top carries all partition current along M7 between feed points.
     - minor
     - 1.0% for the partition and 2.0% for the top, with feed points at 45 um pitch or less.
     - ``signoff run`` ir at both levels: the lane drops 0.59% (``lane_eco``). The top drops 2.46% on VSS
       (``top_strip``, 2.73% in ``top_final``), at the band's lowest row, whose VSS rail the band's M5 straps do
       not reach
     - open
   * - DR-14
     - The top's estimate leaves out about 8,000 repeater and hold buffer cells at the top and 1,700 a lane.
     - minor
     - A buffering row in the size table. Synthesized and placed counts are reported separately, and the ECOs'
       2% limit counts placed cells.
     - cell counts at first synthesis and after placement, each level (``make check-cells``, run records
       ``lane_place`` and ``top_place``)
     - closed
   * - DR-15
     - Stitching by location near the north-edge scan pins can end a chain on the synchronizer's first stage,
       which fails the crossing check.
     - minor
     - The reset synchronizer is kept off the chains' ends.
     - ``signoff run`` crossings after layout: passes at both levels (``lane_final``, ``top_final``,
       ``lane_eco``, ``top_strip``)
     - closed
   * - DR-16
     - Nothing in the base reads an operation's group limit, so synthesis removes the lookup and ECO 2 needs more
       than 70 gates.
     - minor
     - The configuration read of the group table shares the operation's base and limit lookup multiplexer.
     - cell count of ECO 2 (``chert_rf-eco2`` run)
     - open
   * - R2-1
     - A return placed into a bank queue that already holds ALU writes fills it. With threads 0 and 2 inactive
       and back-to-back instructions with three register sources, the next ALU result to that bank then finds
       the queue full and is lost.
     - serious
     - A return thread write is placed only when its bank queue is empty, and is written at its arrival edge, so
       returns never take queue entries.
     - ``starvation``
     - closed
   * - R2-2
     - Credits carry no identity. If a later return to an idle lane completes before an earlier one to a busy
       lane, a read released by a credit can miss the return that the sender counted on.
     - serious
     - Returns drain and complete in entry order. The credit numbered 64+j therefore follows the completion of the
       j-th return, and a read that enters after it sees that return.
     - ``return_order``
     - closed
   * - R2-3
     - The slot request is answered forever. Instructions with constant sources free the banks but still take
       the write-back bus with their results, so the oldest return never drains and ``ret_slot_req`` stays high.
     - serious
     - ``ret_slot_req`` is answered only by starting no instruction. Bus and banks are then idle together, the
       return drains and its completion clears the wait.
     - ``slot_request``
     - closed
   * - R2-4
     - Initial credits are lost or duplicated at reset. A sender still in reset misses the 64 pulses, and a
       sender that keeps its count across a reset of the top alone holds 128 credits for 64 entries.
     - serious
     - Receiver-granted credits for free entries, and ``ret_rx_ready`` and ``ret_tx_ready`` in both directions.
       Each end clears its count while the other is not ready.
     - ``link_reset``, ``return_link``, ``resets``
     - closed

Review of the landed design
---------------------------

Rows R3-1 to R3-11 are the findings of the third review, which worked the requirements through the design as it
landed, its specification and its run records. The columns are those of the table above.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 30 22 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R3-1
     - The top registers' mean clock arrival grew from 487 ps (``top_final``) to 723 ps at SS (the committed
       flow at global route), and the lanes were padded with three or four buffers each to meet it, so every
       path across the levels carried about 700 ps of clock path and its 5% derate.
     - serious
     - The tree builder balanced the lanes' insertion with chains of up to seventeen delay buffers on both
       sides. The lanes now leave the net before the tree is built and get an H trunk of three BUFx12 from the
       port, and the register tree is delayed at its root until it meets them (Chert-RF specification,
       Clocking). Insertion falls to about 573 ps at SS, set by the trunk (225 ps) and the lane's own tree.
     - ``top_clock`` trials A to D; run ``top_r3``, flat timing of both final netlists: every lane's registers
       within -6.7 to +11.3 ps of the top's mean at SS, +2.8 to +19.1 ps at TT and +8.2 to +23.1 ps at FF, top
       insertion 502 ps at SS against 600 ps in ``top_strip``, flat hold -7.2 ps at SS (one scan input, the top's
       own miss), +12.3 ps at TT and +2.9 ps at FF, against -53.9, -23.1 and -20.9 ps
     - closed
   * - R3-2
     - The top took 4,223 hold buffers after the tree and 301 after global route, about one placed cell in
       six, for 3,479 endpoints under the 15 ps margin.
     - serious
     - ``scripts/hold_classes.tcl`` sorts the endpoints by class. The deep tree cost most of the function class
       (1,030 endpoints) through the derate on unshared clock path, and the SRAMs hung on overloaded leaves 85
       ps after the registers that feed them (792). The trunk (R3-1) took the function class to 432, and an own
       clock buffer for each SRAM, fed two stages ahead of its leaf, took the SRAM class to 292. The port class
       (about 1,030) is the price of the 0 ps input budget at the registers' mean arrival plus the derate, and
       the scan class (about 560) misses mostly the margin, not zero.
     - ``top_clock`` trials: endpoints 3,479 to 2,310, hold buffers 4,524 to 3,399; run ``top_r3``: 3,129
       after the tree and 208 at global route, and sign-off hold -5.1 ps at SS on one scan input, +6.0 ps at TT and
       +4.8 ps at FF (107 endpoints at -9.8 ps at FF in ``top_strip``); run ``top_r5``: 2,324 endpoints before
       repair on the tree stage that its final base descends from (``top_r3``'s ``4_1_cts.odb``), of which scan
       526, ports 995, SRAMs 268 and function 535, and in the final base (``6_final.odb`` of variant ``eco``)
       3,338 hold buffers (3,129 from the tree, 208 from global route, 1 from the timing ECO and no delay cell), one
       in seven of its 24,182 placed cells without taps, with sign-off hold +9.8, +13.5 and +6.1 ps at SS, TT and FF
     - closed
   * - R3-3
     - Inside the lane's timing ECO session the worst setup slack after the swaps read -972 ps at SS where sign-off
       read +5.2 ps, and the stage's placement mode never finished its route.
     - serious
     - The stage's first round times the input database as sign-off does and stops unless its worst setup and
       hold agree with sign-off's within 2 ps (3 ps at the top). Its placement mode places only the ECO's cells,
       routes only their nets with every other net held, and checks the routed nets again in a session of its
       own, since the router skips corner spacing against held nets. A marker left goes to the next round, whose
       route has an obstruction on it.
     - runs ``lane_r5`` (agreement within 0.2 ps; 3 rounds in 45 min; 28 cells added, none moved; SIGNOFF PASS)
       and ``top_r5`` (4 rounds; 10 cells added, none moved)
     - closed
   * - R3-4
     - Ten of the lane's 14 slew pins were input buffers that placement pulled away from their north ports, and
       its last hold misses were port paths.
     - minor
     - Every lane port buffer is placed next to its pin after global placement (1,003 in the rebuilt lane), and
       hold repair aims at 14 ps. The input buffers left the slew list, but the port paths now reach their
       registers through the buffer and one wire, which repair read about 25 ps slower than it routed, so hold
       misses at FF by 13.4 ps on 14 ports into the constant sets; delay cells there need R3-3's placement mode.
     - run ``lane_r3``: 5 slew pins (14 in ``lane_eco``), hold -13.4 ps at FF; run ``lane_r5`` after the timing
       ECO's 25 hold buffers on those ports: no slew pin, hold +11.0, +12.4 and +6.0 ps at SS, TT and FF
     - closed
   * - R3-5
     - VSS dropped 2.46% at the band's lowest row, whose rail no M5 strap reached, and 2.16% at a return SRAM's
       pins, against the top's 2.0%.
     - serious
     - The SRAMs get M5 straps every 2.16 um across their M4 supply bars and M6 straps every 5.4 um up to the
       band's M7, whose pairs now run every 5.4 um; the SRAM grid's halo is half the rows' halo, so the band's
       M5 straps reach the rails beside each macro. The floorplan stage checks that every M2 rail point of each
       net lies within 5.4 um of a stack to a strap of its own net (``flow/chert_rf/check_grid.tcl``, seen to
       fail on the ``top_strip`` and previous floorplans). ``scripts/ir_map.py`` draws the drop map of either
       level and names its worst point.
     - On the committed placement at global route with the lanes at 0 W, as ``top_strip`` counted them: 0.91%
       VDD and 0.88% VSS, against 1.79% and 2.15%. With each lane's own 108.6 mW counted, as a whole
       ``make signoff`` does, the top read about 3% with feed lines 45 um apart (A3-1). Run ``top_r3``: 1.92% with
       every lane at its own power and the lines 22.5 um apart; lane ``lane_r3`` 0.64%
     - closed
   * - R3-6
     - The requirements put each partition's south edge on the block's south edge, but the partitions stand on a
       4.32 um strip of port buffers above it (``TOP_OPERAND_STRIP`` in the top's flow settings). The
       specification stated both and gave the strip's cost nowhere.
     - minor
     - The strip stays, because no cell of the top can stand between an abutted lane pin and its block pin, and
       sign-off's electrical check wants a buffer at every port that switches. The specification (Operand strip)
       and the README's targets table state the departure with its reason, its area (2,025 um² added to the
       block) and the port buffer's delay (30.0 to 38.0 ps at SS). Integration notes give the pin positions.
     - ``top_strip``: the 1,596 operand outputs of the routed top meet their 400 ps budget with 398.1 ps of setup
       slack at SS, and hold by 14.2 ps at SS and 9.7 ps at FF
     - closed
   * - R3-7
     - The pending list held the specification's ``cells`` limits (48,000 for a partition and 24,000 for the top,
       twice the requirements' estimates) as a miss, while the size table still gave the estimates where
       measured counts existed.
     - minor
     - No miss. The limit is a ceiling set at twice each level's estimate on purpose, since synthesis settings
       alone move the count by about half (buffers and inverters are 10,582 of a lane's 29,835 synthesized
       cells), and the count itself is measured by ``make check-cells``. The row was removed. The size table
       gives the measured counts per unit and per level beside the estimates, and the reason for the difference
       at ``COLLECTOR_ENTRIES`` = 8, the only legal value that takes one operation a cycle.
     - ``make check-cells`` on the synthesized netlists and the placed and final databases (``lane_place``,
       ``lane_final``, ``lane_eco``, ``top_strip``)
     - closed
   * - R3-8
     - Three ``chert_rf`` mutants survive: SE stuck at 1 on the constant file's source 2 clock gate, a lost reset
       of a lane's ``entry_stage``, and lane 2's slot-3 entry pointer advancing on slots 0 to 2.
     - minor
     - Each is equivalent at the block's ports for every input the specification allows. Source 2's register is
       read at edge 3 and loaded at edge 4 in both designs, and the lanes copy the constant broadcast only at edge
       5, so an extra load before edge 4 is overwritten and one after edge 5 is never seen. An 8-cycle reset
       holds each lane in reset for 8 edges, and ``entry_stage`` is empty after the sixth while ``leave`` keeps
       its own reset. Two accepted slot-3 operations always have slots 0 to 2 between them, an odd number of
       steps, so the mutant's pointer still alternates, and the four-cycle rule puts a reuse at least 8 cycles
       away where 5 are needed. ``mutants.keep`` names a whole module, which would stop all mutation of the
       lane's control logic, so no entry is made. A fourth survivor that the redraw showed (a group's clock gate
       losing its reset, mutant 109) was a real gap: the ``resets`` run now writes every group away from its
       reset values before each minimum-length reset and reads the group table back after it.
     - ``resets`` fails on mutant 109 (4 mismatches) and passes on the design; mutants check of both levels
       passes (``chert_rf`` 29 of 30 and 18 of 20 caught)
     - closed
   * - R3-9
     - The committed picture of the routed block showed fill over the whole block, so neither cells nor wires
       could be read.
     - minor
     - ``make pictures`` (``scripts/layout_picture.py``) draws each routed level without fill and without the
       lanes' abstracts drawn solid: cells coloured by unit with macros outlined and named, the clock tree over
       dimmed cells, and the power grid by layer.
     - ``runs/chert_lane_{units,clock,power}.png`` and ``runs/chert_rf_{units,clock,power}.png``
     - closed
   * - R3-10
     - The top was laid out against the lane's post-tree abstract: the macros check found 12 LEF differences and
       LVS 7 shorts at the lanes' north pins.
     - serious
     - The committed flow reads the routed lane's views from synthesis on, and ``make signoff`` runs the lane's
       sign-off to its end before the top's. LVS now passes. The LEF of the rebuilt lane differs from the one the
       top was laid out against in its implant obstructions, which follow the lane's cells, so the top must be laid
       out again after the lane's final views.
     - run ``top_r3``: LVS passes, macros 12 differences (implant obstructions); runs ``top_r4`` and ``top_r5``:
       the top's timing ECO gives the lanes the master of the lane's final abstract (pins and size checked
       equal), and the macros check passes; ``top_r5``'s levels check reads ``lane_r5``'s finished run and passes
     - closed
   * - R3-11
     - Slew was over the 0.32 ns limit at 19 pins at SS and 25 at FF, among them ``scan_en`` at the group table,
       whose repair-built tree routed at up to 2.3 times its placement estimate.
     - minor
     - ``scan_en`` gets a planned tree after the chains are stitched (``flow/chert_rf/scan_enable.tcl``): regions
       of at most 24 pins and 40 um, a buffer at each region's centre, branch buffers and a trunk, kept from
       repair by dont_touch. The other pins were broadcast and write-back nets into the lanes, whose views gave
       their inputs no slew limit, so repair checked them only at the driver: the views now give every lane
       data input the kit's 320 ps limit.
     - Run ``top_r3``: no ``scan_en`` pin over the limit at any corner; 5 pins over at SS and 1 at TT and FF, all
       broadcast read-source inputs of ``u_lane3`` (worst 0.368 ns). Run ``top_r5``: the timing ECO repaired those
       nets on routed wires, and no pin is over the limit at any corner
     - closed

Review of the revisions
-----------------------

Rows E1-1 to E1-3 and E2-1 are the findings of the review of revisions eco1 and eco2. It worked the requirements'
two changes cycle by cycle through Chert-RF specification (Revisions), Interface (Write-back, Range check,
Configuration packets and Where requests meet) and Integration notes (Sequencer and sender obligations, Scan), and
checked them against the frozen RTL and the final databases of both levels. The columns are those of the tables
above. A row stays open until the specification takes its fix and the run named exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 30 22 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1-1
     - The pick lengthens a path that the text does not budget. It runs from the lane's capture registers
       through the source-0 bank decode, the address compare and the merge select into the bypass data
       registers. On the lane's final database, timed with its SS parasitics and the sign-off constraints of
       mode ``func``, that path (``u_control/capture_active`` to ``gen_bank[0].u_write_queue/bypass_data[69]``)
       has 30.4 ps of setup slack, and 43.3 ps in bank 1. 47 of the 512 bypass data endpoints have less than
       60 ps. Before the lane's timing ECO it was the lane's worst path, at -17.0 ps (``lane_final``). Each
       select must wait for the match of every newer candidate, so the pick adds at least one gate level after
       the match, and the stages already on the path take 22 to 69 ps each. The path from the SRAM to the read
       register, where the requirements place the gates, has 379 ps of slack. The text's statement that the
       read-stage budget holds is true, but it does not cover the path that the change lengthens.
     - serious
     - Timing budgets (Bypass select) gives the path stage by stage as measured in ``lane_eco``, its 30.4 ps
       of slack, and the one gate level and 29.7 ps that the pick adds on the synthesized lane. Revisions
       (Implementation notes) states that the gates sit in the merge select, as the requirements say, but off
       the SRAM-to-crossbar timing path, which keeps 379 ps, and gives these figures as the reason. The age
       relations and the newer candidates' masks are combined in ``chert_lane_merge_age`` from registered
       state, so that the match bits are each select's only late inputs. If the eco1 timing run still misses,
       faster threshold flavours go first on the bank decode ahead of the compare.
     - ``signoff run`` timing of ``chert_lane-eco1`` (setup at SS) and the flat timing run of
       ``chert_rf-eco1``. ``newest_write`` covers the function
     - open
   * - E1-2
     - Interface, Write-back, allows any number of writes to one register to be pending at once from revision
       eco1 on, but the drop rule limits a bank to its queue's entries. With four entries, take six results to R
       in bank 0 of one lane, entering in cycles c to c+5 while bank 0 is read at three edges in four, with free
       edges at c+3 and c+7. The first is written at c+7. The sixth then finds four older writes pending after
       edge c+8 and is dropped with ``QUEUE_OVERRUN``, so R holds the fifth. The table row in which C (n+2, x) is
       dropped names only A and B as pending. Those two alone cannot cause the drop, which needs as many older
       writes of the bank as the queue has entries.
     - minor
     - Write-back says that from revision eco1 on, writes to one register may enter in any cycles and with any
       masks, and that all the pending writes of a bank, five at most under the drop rule, may be writes to one
       register. The drop rule already says that a dropped result is not a write. The row with C dropped says
       that three older writes of the bank, to other registers, are still pending beside A and B. With five
       entries (WQ-1) the sixth result of the case finds four older writes pending after edge c+8 and is taken,
       and R holds the sixth. Six results of one slot in consecutive cycles need latencies that span at least 15
       cycles, within Integration notes (Sequencer and sender obligations). A seventh in cycle c+6 needs a span of
       18 and is dropped.
     - ``newest_write`` case 9, with a burst of seven results to one register at full rate, of which the seventh
       is dropped
     - open
   * - E1-3
     - Cases 6, 7 and 9 of ``newest_write`` must fail on revision base, but they name no masks that overlap.
       Four pending writes with masks x, y, z and w (case 7), or A (z), B (xyw) and a zero mask (case 6), give
       disjoint hits, whose OR is the right value, so a run written to the cases' words can pass on base. Case
       9 passes on base in the same way when the results taken are disjoint.
     - minor
     - The cases name their masks. Case 6 uses A (xyzw), B (xyw) and C with a zero mask, and reads x and z.
       Case 7 uses xyzw, xyzw, xyz, xy and x. Case 9 uses A (xyzw), B (y) and C (x) dropped, with three older
       writes of the bank to other registers pending, as in the Interface row, and then seven results with
       overlapping masks, of which the seventh is dropped.
     - ``newest_write`` cases 6, 7 and 9 on revision base (must fail) and on eco1 (must pass)
     - open
   * - E2-1
     - The requirements compare each source and destination index with the group's limit, but Range check leaves
       out operations with ``op_active`` low. The four operations of an instruction carry the instruction's
       fields. With a limit of 15, an instruction with every thread inactive and index 16 in source 0 therefore
       leaves the bit at 0, and ``range_check`` case 5 expects that. The text gives a reason (the thread reaches
       no bank) but does not state the exclusion as a departure from the requirements.
     - minor
     - Every accepted operation is compared whatever ``op_active``, as the requirements word it, and the
       compare has no qualifying gate for it. Range check states this with its reason, the implementation notes
       leave the active bit out of the compare's inputs, and ``range_check`` case 5 expects an instruction with
       every thread inactive to set the bit.
     - ``range_check`` case 5
     - open

The review found no fault in the following cases. For eco1 these were writes to one register in consecutive
cycles and one or two cycles apart, with full, overlapping and disjoint masks, read by all three sources of one
operation from a cycle before the first write until both were in the SRAM. It also covered three writes (xyzw, xz,
x) met in the capture register and the queue, and the age order from the head pointer, which holds because a read
edge never pops. A return placed between two ALU writes never meets a compare, and reset with writes pending drains
them in order. The count of about 280 cells a lane is needed because up to three banks are read in one cycle, and
the ALU must keep the issue order because results carry no tag. For eco2 the cases were the compare at the limit,
one above it and at 255, constant sources, bit 8 of a register source and zero-mask destinations. They also
included dropped operations, a group write followed at once by an operation, a group whose base plus limit passes
255, and the STATUS read and clear, which can never meet an out-of-range operation at one edge. The reset value,
the flop on the ungated leaf and its scan chain were checked too. The intake's lookup paths have 429 to 451 ps of
setup slack at SS on the top's final database, which leaves room for the compare.

Review of the clock trunk, SRAM grid and operand strip
------------------------------------------------------

Rows A3-1 to A3-9 are the findings of the review of three later changes to the specification: the top's lane trunk
and register-root delay (Clocking), the top's SRAM grid with M7 pairs every 5.4 um and the rail-reach check (Power),
and the operand strip under the partitions (Floorplan, Operand strip). It worked clock arrivals at SS and FF with
the 5% derate, static drops and operand timing through Chert-RF specification (Clocking, Power, Operand strip,
Timing budgets and Partition budgets) and Integration notes, with the figures of runs ``top_clock``, ``top_strip``
and ``lane_eco``, and checked the text against the top's clock and grid scripts. Clock arrivals of trials B and D
are read at global route with placement parasitics. The IR trial named below is the grid of Power built on the
globally routed top of run ``chert_rf_next``, solved as sign-off's ir check solves it, at TT with the top's power
table of ``top_strip`` and each lane at its sign-off power of 108.6 mW. The columns are those of the tables above. A
row stays open until the specification takes its fix and the run named exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 30 22 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A3-1
     - The top's 2.0% does not hold once the lanes' current is counted. Sign-off draws each lane's 108.6 mW (93.5 mW
       of it SRAM) at the middle of the lane's M6 supply pins, and the top carries it on M7 to the feed points, 0.70
       A on each rail for the block. In the IR trial the top drops 24.75 mV (3.54%) on VSS and 20.8 mV (2.97%) on
       VDD at the centre of every lane, against 2.0%. With the lane's own 0.59% the rails drop 4.1% and 3.6%,
       against the requirements' 3%. The port buffers of the operand strip under each lane's centre drop 19.6 mV
       (2.8%) on VSS. The worst SRAM pin (0.77%, return SRAMs) and the band's lowest row (0.29% on VSS, 0.92% on
       VDD) pass. Run ``top_strip`` gave each lane 0 W in its power table (52.8 mW in all), so its 2.46% never held
       the lanes' current. The text's "up to half the feed pitch away" is not true of VSS, whose first feed point is
       33.75 um from the south edge and 29.4 um above the lanes' south edge, fed from one side only. Spread over
       each lane as its SRAMs lie, the current still drops about 2.1 to 2.6% on VSS along M7 by estimate, so the
       miss is not the solver's alone.
     - serious
     - Power gives the current that the top carries as sign-off counts it and derives the top's drop from it. The M7
       straps become 1.088 um wide, twice the present width (the whole top routes 1,518 um of signal wire on M7),
       and Integration notes ask for M8 crossings every 22.5 um on each net. A resistive model of the lanes' M6 pins
       and the M7 straps, scaled to the trial above, gives a second trial with M7 pairs every 2.7 um (2.65% and
       2.26%) within 0.05 points, and puts this grid at about 1.4% on VSS and 1.5% on VDD. An IR trial with the
       lanes counted confirms it before the grid is frozen. A top IR figure with a lane at 0 W is not a result.
       Taken: an IR trial in sign-off's own solver steps, on the new grid at global route with every lane at its
       own power, read 2.97% VDD and 3.53% VSS at 45 um, 2.25% and 2.52% at 30 um and 1.84% and 1.92% at 22.5 um
       (M7 pairs every 2.7 um instead: 2.26% and 2.65% at 45 um). The feed lines are now 22.5 um apart for each
       net, and the M7 straps keep their width. The solver ties a lane's 30 M6 pin rectangles together at their
       middles and draws all of the lane's current there (47% of it through the middle M7 strap over lane 0);
       a model that spreads it along the pins as the lane's M5 straps do reads 0.83% and 0.77% at 22.5 um, so
       the solver is stricter than the layout, and at 22.5 um both pass.
     - ``signoff run`` ir of ``chert_rf`` with every lane at its own run's power in the power table, at most 2.0% on
       both nets, with the lane's at most 1.0%
     - open
   * - A3-2
     - Integration notes (Power) fix only the pitch of the chip's M8 crossings, 45 um or less along every strap.
       Sign-off places them at one offset, VDD at 11.25 um and VSS at 33.75 um from the south edge and every 45 um
       on. Each offset that the notes allow gives another drop. By the model of A3-1 the drop at a lane's centre
       runs from about 2.6% with the first VSS crossing 11.25 um from the south edge to 3.7% with it at 0 or 45 um,
       so the figure signed off is not the worst that a chip built to the notes can give.
     - minor
     - Integration notes (Power) give the positions of the crossings as the top's feed-point script places them
       for sign-off. The lines alternate between VDD and VSS every 22.5 um, VDD from 11.25 um above the south edge
       and VSS from 33.75 um, each every 45 um, and the last (VSS) lies 0.45 um below the north edge. A chip grid
       may add lines but must keep these. The proposal's wording, with the first and last line of each net within
       a quarter pitch of the edges, does not describe that script, since VSS starts three quarters of a pitch up
       and VDD ends 22.95 um below the north edge. It holds for the first and last line of the two nets together,
       which is what the text states. With the pitch of A3-1 the lines alternate every 11.25 um, each net every
       22.5 um, VDD from 5.625 um to 6.075 um below the north edge; the notes list every line.
     - the top's feed points against Integration notes, ``signoff run`` ir as in A3-1
     - open
   * - A3-3
     - Power and Integration notes give the SRAMs' power as the requirements' 3 mW and 6 mW, 216 mW in all. Sign-off
       adds these figures to each SRAM's own power in its view (2.84 mW for a bank SRAM and 2.82 mW for a top SRAM
       on the workload), so it draws 5.84 mW and 8.82 mW, 409 mW of SRAM power for the block. The partition's
       estimate of 0.8% and both shares rest on the current stated, while sign-off judges the other.
     - minor
     - Power gives each SRAM's own view power on the workload (2.83 to 2.86 mW for a bank SRAM, 2.82 mW for a top
       SRAM), the requirements' figure that the sign-off limits add to it, and the sum that sign-off draws, 5.84
       mW and 8.82 mW, or 409 mW for the 68 SRAMs against 216 mW, as the power and ir runs of ``lane_eco`` and
       ``top_strip`` show. The shares are derived from that current. A partition draws 155 mA on each rail and
       drops 0.59%, within 1.0%, and the top carries about 0.70 A on each rail within its 2.0%, which is judged
       with every partition at its own power (A3-1). Integration notes (Power) give the same figures. The added
       power in the sign-off limits is unchanged, since it draws more than the requirements' figures alone.
     - power tables of the ir runs of ``chert_lane`` and ``chert_rf``
     - open
   * - A3-4
     - The register-root delay is chosen once, in the tree step, at SS on placement parasitics, and nothing corrects
       it later. The text says that both trees scale alike between corners, but the trunk's three stages each drive
       60 to 120 um of wire (48, 75 and 91 ps at SS, 31, 52 and 64 ps at FF) while a root buffer drives a few
       microns (about 21 to 26 ps at SS and 13 to 15 ps at FF). From SS to FF the trunk keeps 68% of its delay, the
       lane's tree 59% and the top's tree 60%, so the lanes move 8 to 17 ps later against the top (trial B from
       -11.1 to +5.8 ps, trial D from +10.0 to +18.2 ps). Routing moved the top's tree by about 40 ps against the
       lanes in ``top_strip``, which a balance on placement parasitics cannot see. The rule of the tree step leaves
       the lanes 0 to 24 ps early at SS, and such a shift puts them 40 to 64 ps early, outside the 30 ps. Under the
       rule that the text states, the window at FF reaches 29 ps before routing.
     - serious
     - The root delay is chosen after global route on its parasitics, at SS and FF together, as the count that
       leaves the larger of the two mismatches smallest. After detailed route the flat timing run reads the lanes'
       mean register arrival against the top's at SS and FF from the extracted parasitics, and a mismatch over 20 ps
       is corrected by adding or removing root buffers on the routed database before sign-off. Clocking gives the
       measured corner ratios of the trunk and the trees instead of the claim that they scale alike.
     - flat timing of the routed levels, lanes within 30 ps of the top's mean at SS, TT and FF by the project's skew
       script
     - open
   * - A3-5
     - Clocking says that root buffers are added until the top's mean is no more than half a buffer earlier than the
       lanes' registers. That was trial D's rule, which stopped at five buffers with the lanes 10.0 ps late at SS.
       The tree step adds them until the lanes are no later than the top's mean, which took a sixth in trial B
       (-11.1 ps) and leaves the lanes up to one stage (about 21 to 26 ps at SS) early. It takes the lanes'
       registers as the ``clk`` pin's arrival plus the slow view's ``max_clock_tree_path`` (346.9 ps at SS, 204.5 ps
       at FF), while the port budgets count from the mean, which the lane's sign-off reads as 341.2 ps and 196.2 ps.
     - minor
     - Clocking states the tree step's rule (root buffers until the lanes' registers are no later than the top's
       mean at SS), a root buffer's delay (about 21 to 26 ps at SS and 13 to 15 ps at FF), and that the lane is
       read as its view's ``max_clock_tree_path`` (346.9 ps at SS, 204.5 ps at FF in ``lane_eco``) while its mean
       register arrival is 341.2 ps and 196.2 ps, so that by their mean the lanes stop 5.7 to about 32 ps early
       at SS. In place of "scale alike" it gives the corner ratios (trunk 68%, top's tree 60%) and the trial
       figures of ``top_clock``. The tree step still compares ``max_clock_tree_path``, and its change to the
       lane's mean register arrival is still to be made.
     - the tree step's report of each lane against the top's mean, and the flat timing run of A3-4
     - open
   * - A3-6
     - The root delay rests on the lane's slow view as it stood at the top's tree step. The top's tree database
       depends only on the placed top, so a lane rebuilt later (a new route, a repair change, revision eco1) changes
       the views that sign-off reads while the top keeps its delay, and in revisions eco1 and eco2 the top's tree is
       frozen. A change of the lane's insertion moves the lanes against the top one for one. The lane's views moved
       by 79 ps at SS and 51 ps at FF between its tree and its routing. Nothing before the flat timing run, which
       runs outside CI, reads the mismatch. The operand outputs' hold at FF then rests on the port buffer, which
       leaves about 4 ps beyond the lane's own hold check by estimate (lanes 2.5 ps before the top's mean, 7.6 ps of
       early derate on the trunk and 14.4 ps of buffer), so a lane a few picoseconds faster at FF needs delay cells
       in the strip again.
     - minor
     - The top's tree step records the lane insertion it balanced against, from the slow and fast views. The top is
       rebuilt from its tree step when the lane's views change, and the project's flat timing check fails when the
       views in use differ from the recorded ones by more than 5 ps. Revisions state that the ECOs leave the lane's
       clock nets and their routes as they are, so its insertion stays within that.
     - flat timing of ``chert_rf``, ``chert_rf-eco1`` and ``chert_rf-eco2``, lanes against the top's mean at SS and
       FF
     - open
   * - A3-7
     - Clocking says that the top's SRAMs join the nearest ungated leaf, balanced against the flops at both ends of
       their paths. The tree step instead gives each SRAM a BUFx12 fed two stages ahead of that leaf, and the flops
       that drive its inputs are not on that leaf. The constant SRAMs' write data comes from the intake's staging
       flops on a gated branch, which the tree builder made much earlier than the ungated leaves. In trial D the
       worst such path (``u_intake/staged_data[16]`` to ``wd_in[16]`` of ``u_constant_sram1``) launches at 488.9 ps
       at SS and 310.0 ps at FF, while the SRAM's clock arrives at 599.8 ps and 372.6 ps. Against 50 ps of hold and
       8 ps of uncertainty it misses by 26.4 ps at SS and 45.4 ps at FF before repair, and 292 SRAM input endpoints
       fall under the 15 ps margin. Setup into and out of the SRAMs has several hundred picoseconds by estimate, so
       nothing needs the SRAM clock that late.
     - minor
     - Each SRAM's clock is fed from the point of the ungated tree whose arrival is at or before the mean arrival of
       the flops that drive its inputs, and Clocking gives each SRAM's clock arrival against those flops and against
       the flops that capture its outputs, at SS and FF. The text part is made. Clocking states that each SRAM is fed
       two stages ahead of its nearest ungated leaf, as the tree step does, and gives trial D's worst SRAM input path
       (launch at 488.9 ps and 310.0 ps, SRAM clock at 599.8 ps and 372.6 ps, hold missed by 26.4 ps and 45.4 ps
       before repair, 292 endpoints under the margin) as a remaining hold cost paid by hold repair. The tree step's
       feed point is unchanged.
     - ``signoff run`` timing of ``chert_rf``, hold at SS and FF on the SRAM inputs, and the count of SRAM input
       endpoints under the hold margin after the tree step
     - open
   * - A3-8
     - Operand strip says that the strip is 16 rows tall and a whole number of the M2, M4 and M6 track pitches, so
       that the partitions keep the top's grids. 4.32 um is 16 rows and 90 M4 pitches of 48 nm, but 67.5 M6 pitches
       of 64 nm, so each lane's M6 tracks lie 32 nm off the top's. The floorplan removes the rows below 1.08 um and
       those within 1.08 um of the lanes, so the port buffers stand on 8 rows under each lane. Neither harms the
       design, since the lanes' pins are on M3 and M5, the top crosses them only on M7 and 8 rows hold about 3,300
       buffers under a lane, but the reason given for the height is wrong.
     - minor
     - Operand strip and the frozen outline table give the height as 16 rows and 90 M4 pitches, which keep the
       top's rows and its M1 to M5 grids in the lanes, state that the lanes' M6 tracks lie 32 nm off the top's
       and why that is harmless, and say that 8 of the rows hold cells under each lane. The departure from the
       requirements stays stated once, in Operand strip, with its reason and cost.
     - the project's floorplan check (lanes abreast at 4.32 um)
     - closed
   * - A3-9
     - The timing in the Operand strip table comes from ``top_strip``, whose tree reached the lanes through the tree
       builder's branches and put the top's mean at 637 ps at SS (required time 1,207.0 ps). The trunk moves both
       sides. At global route the lanes' pins see the clock at 225 ps and the top's mean is 583 ps at SS, so the
       worst operand (534 ps from the lane's ``clk`` pin and 30.6 ps of buffer) keeps about 363 ps of setup slack,
       not 398.1 ps, and the hold at FF is the margin of A3-6. The 327 delay cells that hold repair put in the strip
       were sized for the old tree.
     - minor
     - Operand strip marks the table's timing figures and the 327 delay cells as those of ``top_strip``'s previous
       tree, to be measured again on the next routed top, and gives trial B's estimate of about 363 ps of setup
       slack at SS. It states the operand hold at FF as the lane's own margin plus the port buffer's delay, less
       the lanes' lead over the top's mean and the trunk's early derate, about 4 ps in trial B by estimate.
     - ``signoff run`` timing of ``chert_rf``, operand outputs at SS (setup) and FF (hold)
     - open

The review found no fault in the following cases. The four lane pins lie 59.4 um and 178.2 um either side of the
port and see the clock within 1.3 ps of each other, and the lowest insertion is the trunk's 225 ps and the lane's
347 ps, 572 ps at SS. The two trees share only the ``clk`` port, so a path from a top register to a lane register
loses about 73 ps at SS to skew and derate (17 ps and 56 ps), within the 0.30 ns that Partition budgets keep, and
needs about 31 ps of delay beyond hold uncertainty at FF, which trials B and D give with no lane input under the 15
ps margin. The operand path back to the block's pins needs about 17 ps and the port buffer's 38 ps at most, within
the 0.15 ns left for them. SRAM outputs reach top registers with the view's 240 ps clock-to-output and hold by its
196 ps at the early derate. In mode ``shift`` the same tree runs at 10 ns, shift hold equals func hold, and the
chain ports cross the boundary only through the top's port buffers. The M7 pairs stand on every channel and every
lane's middle (118.8 um is 22 pitches of 5.4 um), the SRAM grid is built as Power describes, and the rail-reach
check passes on this grid and fails on the previous one (two VSS rails) and on ``top_strip``'s (three). The strip
adds 2,025 um² (1.7%) to a block of 121,492 um², and 399 buffers take 29 um² of the 485 um² under a lane.

Write queue depth
-----------------

Row WQ-1 is a fault of the write queues in every revision, found by working a result stream cycle by cycle through
Interface (Write-back) and the RTL. The columns are those of the tables above. The row stays open until the run
named exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 30 22 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - WQ-1
     - After reset, with group 0 at base 0 and limit 255, ten instructions enter at full rate from cycle c, every
       thread active, with three register sources from 200 to 255. Instructions 0 to 5 write registers D0 to D5
       with mask xyzw, and 6 to 9 have no destination. The ALU returns the slot-t results of instructions 0 to 5
       in cycles c+t+34 to c+t+39, one a cycle, all into bank t (latencies 25 down to 10), and the other slots'
       results in the cycle after their operands leave. Instructions 6 to 9 read bank t at three edges in four,
       and from the first result's arrival at edge c+t+37 to the sixth's at c+t+42 the bank is free only at
       edge c+t+39. With four entries the sixth result (D5) finds four older writes pending and is dropped with
       ``QUEUE_OVERRUN`` on every lane, and a later read of D5 in bank t returns its old value.
     - serious
     - Each bank's write queue holds five entries (``QUEUE_DEPTH`` = 5). Integration notes (Sequencer and sender
       obligations) oblige the ALU to keep the result latencies of one thread slot of a lane within 16 cycles of each other and
       derive that a bank then never holds more than five pending writes. Interface (Write-back) drops a result
       only when five older writes of its bank are pending, which such a stream never causes, and
       ``QUEUE_OVERRUN`` reports only a broken obligation. To keep the partition at its utilization with the
       fifth entry, the lane's collector entries, output register, constant sets and write queues hold the
       complement of their data, and the inverter behind each of those flops folds into the logic. In the write
       queue the folded inverters made synthesis map its multiplexers to SLVT AO221, AO222 and OR3 cells, so the
       lane's flow keeps those three cells to their LVT and RVT forms, within the SLVT share. Nothing changes at
       the ports.
     - ``result_burst``, the burst above in every slot and lane. It failed with four entries (the read of D5
       returned the old value in every lane) and passes with five. Layout and sign-off of the five-entry lane
       are still open
     - open
