Interface
=========

Chert-RF is seen from outside through the ports of ``chert_rf``. The four ``chert_lane`` partitions are seen from
the top through the lane broadcast (``rd_``), the constant broadcast (``cst_``) and the write-back bus (``wr_``).
Every port is synchronous to ``clk`` except ``rst_n`` at the top.

Conventions
-----------

Edges are counted on the rising edge of ``clk``. A transfer *enters in cycle n* when the input register captures
it at edge n, so its signals are driven in the cycle before edge n. An output that changes *after edge n* is
driven from a register loaded at edge n. Every output of both levels is driven straight from a register.

Lane l (0 to 3) is partition ``u_laneL``. Thread slot t (0 to 3) is bank t of every lane. Component c (0 to 3) is
x, y, z, w. Within any 128-bit register value, component c occupies bits ``[32c+31:32c]``. Within a 384-bit
operand or constant bus, source s (0 to 2) occupies bits ``[128s+127:128s]``.

Sizes used below: 16 groups, 256 registers a bank, 512 constants, ``COLLECTOR_ENTRIES`` = 8, a write queue of
``QUEUE_DEPTH`` = 5 entries a bank, a return buffer of 64 entries and a return wait limit of 32 cycles.

The block is delivered in three revisions, base, eco1 and eco2, with the same ports (Chert-RF specification,
Revisions). A rule below holds in every revision unless it names the revisions in which it holds. A rule that holds
from revision eco1 on holds in eco2 as well, because eco2 is built on eco1.

Ports of chert_rf
-----------------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ============================================================================
port              dir  width  function
================  ===  =====  ============================================================================
``clk``           in   1      core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
``rst_n``         in   1      reset, active low, asynchronous, synchronized inside the top
``scan_en``       in   1      scan shift enable, 0 in mode ``func``, 1 in mode ``shift``
``scan_in``       in   20     chain inputs: bits 3 to 0 are the top's chains, bits 4l+7 to 4l+4 lane l's
``scan_out``      out  20     chain outputs, numbered as ``scan_in``
================  ===  =====  ============================================================================

Operation intake
~~~~~~~~~~~~~~~~

====================  ===  =====  =========================================================================
port                  dir  width  function
====================  ===  =====  =========================================================================
``op_valid``          in   1      a transfer is offered
``op_packet``         in   1      the transfer is a configuration packet, not an operation
``op_cmd``            in   2      packet command (below), ignored for an operation
``op_slot``           in   2      thread slot of the operation
``op_active``         in   1      the thread is active
``op_group``          in   4      group of the operation, or the group that a packet addresses
``op_src_index``      in   27     per source, 9 bits: register index (bits 7 to 0) or constant address
``op_src_const``      in   3      per source, the source is a constant
``op_src_swizzle``    in   24     per source, 8 bits: bits 2c+1 to 2c select the input component of
                                  output component c
``op_src_neg``        in   3      per source, negate every component
``op_src_abs``        in   3      per source, take the absolute value of every component
``op_dst_index``      in   8      destination register index
``op_dst_mask``       in   4      destination write mask, one bit a component; zero for no destination
``op_data``           in   64     packet data, ignored for an operation
====================  ===  =====  =========================================================================

ALU results
~~~~~~~~~~~

=============  ===  =====  ===========================================================================
port           dir  width  function
=============  ===  =====  ===========================================================================
``wb_valid``   in   4      one result for lane l (bit l)
``wb_slot``    in   8      thread slot, 2 bits a lane
``wb_addr``    in   32     bank address, 8 bits a lane, as the operand outputs gave it
``wb_mask``    in   16     write mask, 4 bits a lane
``wb_data``    in   512    result, 128 bits a lane
=============  ===  =====  ===========================================================================

Returns
~~~~~~~

==================  ===  =====  ======================================================================
port                dir  width  function
==================  ===  =====  ======================================================================
``ret_valid``       in   1      a return beat is offered
``ret_beat``        in   1      0 for the first beat, 1 for the second
``ret_lane``        in   2      lane of the return (first beat)
``ret_addr``        in   8      bank address (first beat)
``ret_mask``        in   4      write mask (first beat)
``ret_active``      in   4      threads that are written (first beat)
``ret_data``        in   256    threads 0 and 1 on the first beat, threads 2 and 3 on the second;
                                thread 2t or 2t+1 in bits 127 to 0 or 255 to 128
``ret_tx_ready``    in   1      the sender is out of reset and keeps the link state
``ret_credit``      out  1      one credit for one return
``ret_rx_ready``    out  1      the top is out of reset and keeps the link state
``ret_slot_req``    out  1      the oldest return has waited too long, and the sequencer must make room
==================  ===  =====  ======================================================================

Configuration read and operands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ======================================================================
port                dir  width  function
==================  ===  =====  ======================================================================
``cfg_valid``       out  1      read response
``cfg_data``        out  32     read data
``opnd_valid``      out  4      lane l gives the operands of an active thread
``opnd_slot``       out  8      thread slot, 2 bits a lane
``opnd_dst_addr``   out  32     destination bank address, 8 bits a lane
``opnd_dst_mask``   out  16     destination write mask, 4 bits a lane
``opnd_data``       out  1536   three sources of 128 bits, 384 bits a lane
==================  ===  =====  ======================================================================

While ``opnd_valid`` bit l is low, the other ``opnd_`` outputs of lane l keep their last value, and they are
undefined from reset until the lane's first operand. While ``cfg_valid`` is low, ``cfg_data`` keeps its last
value, undefined from reset until the first read.

Operations
----------

An instruction is four operations in consecutive cycles, slots 0 to 3, with the same fields apart from
``op_slot`` and ``op_active``. The instruction's constants are read once, with the fields of its slot-0
operation. Idle cycles and packets come only between instructions. Every lane runs an
operation for thread ``op_slot`` of its own copy of the group.

Source s of an active operation gives a 128-bit value V. For a register source, V is register
``base[op_group] + op_src_index[9s+7:9s]`` (modulo 256) of bank ``op_slot``, as seen under the write rules below,
and bit ``9s+8`` is not used. For a constant source, V is constant ``op_src_index[9s+8:9s]``. Each output
component c of the source is then, in this order:

1. input component ``op_src_swizzle[8s+2c+1:8s+2c]`` of V,
2. with bit 31 cleared when ``op_src_abs[s]`` is set,
3. with bit 31 inverted when ``op_src_neg[s]`` is set.

The operation's destination bank address is ``base[op_group] + op_dst_index`` (modulo 256).

An operation that enters in cycle a appears on lane l's operand outputs after edge a+9 with ``opnd_valid`` bit l
high when it is active, and leaves them unchanged when it is inactive. An inactive thread reads no bank and
writes nothing. The operand outputs carry the operation's slot, destination address and mask, and the three
source values.

Order check
-----------

The intake keeps an expected slot, 0 after reset, and a drop flag, clear after reset. Operations and packets are
checked in their entry cycle. Every drop, here and for ALU results and returns, sets its status bit at the edge
after the transfer entered.

===============================================  ==========================================================
transfer                                         outcome
===============================================  ==========================================================
operation, slot equals expected slot 0           accepted and drop flag cleared, unless the previous
                                                 accepted slot-0 operation entered less than four cycles
                                                 before (dropped, drop flag set, ``SLOT_ORDER``) or no
                                                 collector entry is free (dropped, drop flag set,
                                                 ``COLLECTOR_OVERRUN``)
operation, slot equals expected slot 1 to 3      accepted while the drop flag is clear, else dropped
operation, slot differs from the expected slot   dropped, drop flag set, ``SLOT_ORDER``
packet while slot 0 is expected                  accepted (constant beats are checked further below)
packet while slot 1 to 3 is expected             dropped, ``PACKET_IN_INSTRUCTION``
===============================================  ==========================================================

After every operation, dropped or not, the expected slot becomes the operation's slot plus one (modulo 4).
Packets leave the expected slot and the drop flag unchanged. The four-cycle spacing of accepted slot-0 operations
matters only after a slot error, when the expected slot can return to 0 early (slot 0, slot 3, slot 0 in three
cycles). Without it the two instructions would read bank 0 at the same edge.

A collector entry is free for an instruction whose slot 0 enters in cycle x when the slot-0 operation accepted
``COLLECTOR_ENTRIES / 4`` instructions earlier entered in cycle x-5 or before. With eight entries this holds at
one operation a cycle, so the block takes four thread-instructions every cycle.

Configuration packets
---------------------

======  ==================  ==================================================================================
cmd     name                function
======  ==================  ==================================================================================
0       constant, beat 0    bits 63 to 0 of constant ``op_src_index[8:0]``, in ``op_data``
1       constant, beat 1    bits 127 to 64 in ``op_data``; the address of beat 0 is used
2       group write         ``base[op_group] = op_data[7:0]``, ``limit[op_group] = op_data[15:8]``
3       register read       reads register ``op_data[7:0]`` (group-table reads use ``op_group``)
======  ==================  ==================================================================================

A constant write is beat 0 followed by beat 1 in the next cycle. The constant file is written once, at the edge
after beat 1 enters. Beat 1 that does not follow an accepted beat 0 is dropped, and beat 0 that is not followed
by beat 1 is discarded. Both set ``PACKET_IN_INSTRUCTION``, and a discarded beat 0 that entered in cycle n sets
it at edge n+2. An instruction whose slot 0 enters after beat 1 reads the new constant. Constants are not reset.

A group write takes effect at the edge after it enters, so every operation that enters after it uses the new base
and limit. The group table resets to base 0 and limit 255 for every group. The limit is the highest register index
that the group may use. In revisions base and eco1 it is stored and read back but not compared, and from revision
eco2 on it is compared with the indices of every operation (Range check).

A read packet that enters in cycle k gives ``cfg_valid`` high and ``cfg_data`` after edge k+2, for one cycle, with
the register as it stands after edge k.

=======  ==========  =======================================================================================
address  register    contents
=======  ==========  =======================================================================================
0x00     STATUS      sticky error bits (below), read and cleared
0x01     GROUP       bits 7 to 0 base, bits 15 to 8 limit of group ``op_group``
0x02     RETURNS     bits 6 to 0 returns held in the buffer, bits 14 to 8 credits held by the sender
other    none        reads 0
=======  ==========  =======================================================================================

=====  ==========================  ===========================================================================
bit    name                        set by
=====  ==========================  ===========================================================================
0      ``SLOT_ORDER``              an operation out of slot order, or a slot 0 within four cycles of the last
1      ``PACKET_IN_INSTRUCTION``   a packet inside an instruction, or a broken constant write
2      ``COLLECTOR_OVERRUN``       an instruction that found no free collector entry
3      ``QUEUE_OVERRUN``           an ALU result dropped because five older writes of its bank were pending
4      ``RETURN_OVERRUN``          a return that started with no credit held, dropped
5      ``OUT_OF_RANGE``            from revision eco2 on, an accepted operation with a register index above its
                                   group's limit (Range check). Spare in revisions base and eco1, where it reads 0
=====  ==========================  ===========================================================================

A STATUS read that enters in cycle k clears the bits at edge k+1. A bit that an event sets at edge k+1 stays set.

Range check
-----------

From revision eco2 on, the top compares the register indices of every accepted operation against the limit of its
group, and sets ``OUT_OF_RANGE`` when an index is above that limit. The indices compared are:

- bits 9s+7 to 9s of ``op_src_index`` for each source s whose ``op_src_const`` bit s is 0,
- ``op_dst_index`` when ``op_dst_mask`` is not zero.

An index is out of range when, as an unsigned number, it is greater than ``limit[op_group]``. The limit is
inclusive, since it is the highest index that the group may use. The reset limit of 255 therefore passes every
index, and a limit of 0 passes register 0 alone. The limit compared is the one looked up with the operation's base,
so a group write that entered before the operation applies to it.

Other indices are left out. A constant source is not compared, because its index addresses the constant file and
not the group's registers. Bit 9s+8 of a register source is ignored, as it is for the bank address. A destination
with a zero mask writes nothing and is not compared. Operations dropped by the order check reach no bank and are
not compared. An operation with ``op_active`` low is compared like any other, as the requirements compare every
source and destination index. Its thread reads and writes no bank, but the four operations of an instruction
carry the same indices, so an instruction with an index above the limit is reported whichever of its threads are
active, every thread inactive included.

The bit is set at the edge after the operation entered (edge a+1 for an operation that entered in cycle a), as the
order check's bits are, and reset clears it. A STATUS read reads and clears it as it does the other bits. A read
that enters in cycle k returns it when an operation that entered in cycle k-1 or before set it, and clears it at
edge k+1. No operation can set it at edge k+1, because that operation would have to enter in cycle k, which the
read packet occupies. An operation that enters in cycle k+1 or later sets it at edge k+2 or later, after the clear,
and the next read returns it. No out-of-range operation is therefore lost or reported twice.

The compare changes nothing else. The operation is carried out as in the other revisions, with its bank addresses
taken modulo 256, and only the bit reports it. The bank address (base plus index) is not compared, so a group whose
base plus limit passes 255 wraps into other registers without setting the bit.

Write-back
----------

ALU results and return thread writes reach a bank through its write queue. A write *enters in cycle n* when it is
an ALU result captured at edge n, or a return thread write that the top places in cycle n. A write that entered
in cycle n is pending in its bank from edge n+3.

Bank t of a lane is *read* at edge E when an active operation of slot t that entered in cycle E-4-s has a register
source s (s = 0, 1, 2). At every edge at which bank t is not read, the lane writes the oldest pending write of bank t
into its SRAMs, in the components of its mask. A write that entered in cycle n is therefore written at edge n+4
or later.

Visibility rule. Source s of an operation that entered in cycle m sees, in each component, the value of the
newest write to that register component among the writes that entered in cycle m+s or before. A write that
entered in cycle m+s+1 or later is not seen by that source. An ALU result that enters in the same cycle as a read,
or earlier, is therefore seen by all three of its sources.

The newest write is the one that entered last. A lane's write-back bus carries one write a cycle, so two writes of
one bank never enter in the same cycle. A bank's writes become pending and are written into its SRAMs in the order
in which they entered, so entry, arrival in the write queue and the bank write give one order. The sequencer's
issue order is not seen. An ALU result takes its place by its entry on ``wb_``, and a return thread write by the
cycle in which the top places it, not by the cycle in which the return entered on ``ret_``. One register is one
bank address of one bank of one lane, so writes of two groups whose base plus index give the same bank address are
writes to one register.

An ALU result is dropped, with ``QUEUE_OVERRUN``, when five older writes of its bank are still pending after edge
n+3. A dropped result takes no queue entry and is not a write for the visibility rule. No result of a stream that
keeps the obligations of Integration notes (Sequencer and sender obligations) is dropped.

In revision base, two writes to one register of one lane with a component in common must not be pending at once.
An accepted result has at most four older writes of its bank pending after edge n+3, and at least one edge in every
four consecutive edges does not read its bank, so it is written by edge n+23 and stays pending for at most 20
cycles. The sequencer therefore keeps such results 20 cycles apart. The top does not check this, and the value read
while both are pending is undefined.

From revision eco1 on, writes to one register may enter in any cycles, consecutive ones included, and with any
masks. A bank holds at most five pending writes under the drop rule above, and all of them may be writes to one
register. The visibility rule holds for every source and component. A component comes from the newest write
that covers it among the writes that the source sees, whether that write is still pending or already in the SRAM,
and keeps its older value where none of them covers it. A write whose mask leaves out a component never supplies
that component, however new it is. The outcome is the same while the writes are pending and after the bank has
written them, so it does not depend on the bank's read schedule. The choice is made per register component before
the swizzle, so a swizzled source takes each of its input components from that component's own newest write.

The table works through writes A, B and C to register R, entering in the cycles given, and an operation of R's
slot that enters in cycle m and names R in all three sources with the identity swizzle. Source s sees the writes
that entered in cycle m+s or before. An entry such as "xy B, zw A" gives components x and y from B and z and w from
A, and "old" is the value that R held before A.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ALU writes to R (entry cycle, mask)
     - operation enters
     - source 0
     - source 1
     - source 2
   * - A (n, xyzw), B (n+1, xyzw)
     - m = n-1
     - old
     - A
     - B
   * -
     - m = n
     - A
     - B
     - B
   * -
     - m ≥ n+1
     - B
     - B
     - B
   * - A (n, xyzw), B (n+4, xyzw), the writes of one register by consecutive instructions at full rate
     - m = n+2
     - A
     - A
     - B
   * -
     - m ≥ n+4
     - B
     - B
     - B
   * - A (n, xyzw), B (n+1, xy)
     - m = n
     - A
     - xy B, zw A
     - xy B, zw A
   * -
     - m ≥ n+1
     - xy B, zw A
     - xy B, zw A
     - xy B, zw A
   * - A (n, xy), B (n+1, zw), which is also allowed in revision base
     - m = n
     - xy A, zw old
     - xy A, zw B
     - xy A, zw B
   * -
     - m ≥ n+1
     - xy A, zw B
     - xy A, zw B
     - xy A, zw B
   * - A (n, xyzw), B (n+1, xz), C (n+2, x)
     - m = n
     - A
     - xz B, yw A
     - x C, z B, yw A
   * -
     - m ≥ n+2
     - x C, z B, yw A
     - x C, z B, yw A
     - x C, z B, yw A
   * - A (n, xyzw), B (n+1, y), C (n+2, x) dropped with ``QUEUE_OVERRUN``, because three older writes of the
       bank, to other registers, are still pending beside A and B
     - m ≥ n+2
     - y B, xzw A
     - y B, xzw A
     - y B, xzw A

Return thread writes take part in the same order. A thread write placed in cycle p is written at edge p+4 as the
only pending write of its bank (Returns, Draining). Every ALU write of that bank that entered before p is therefore
in the SRAM before it, and every ALU write that enters after p is newer. With A (n, xyzw), a thread write T to R
placed in cycle p > n with mask xy, and B (p+1, x), no source sees T without B, because T's bank is not read at edge
p+4 (Draining, condition 3). A source that sees B reads x B, y T, zw A. Two returns to one register take effect in
the order in which they entered on ``ret_``, because returns drain in that order. The credit that follows a return's
completion (Returns, Link state) orders it against ALU results. An ALU result that enters after that credit is newer
than every thread write of the return. One that enters before it is older or newer depending on the cycle in which
the top places the thread write, and the sequencer must not depend on that order.

Returns
-------

Link state. ``ret_rx_ready`` is high after every edge at which the top is out of reset. The top counts the credits
that the sender holds (G) and the returns in its buffer (O), both zero in reset. At every edge k at which the top is
out of reset:

- when ``ret_tx_ready`` is low, G becomes zero, no credit is sent and no return starts;
- otherwise a credit is sent (``ret_credit`` high after edge k) when G + O was below 64 before the edge, and G
  grows by one for a credit sent and falls by one for a return accepted at edge k.

O grows by one for a return accepted at edge k and falls by one for a return that leaves the buffer at edge k.
The sender must clear its own count while ``ret_rx_ready`` is low, count a credit only when ``ret_credit`` is
high in a cycle in which it drives ``ret_tx_ready`` high, and start a return only while it holds a credit. Returns
that are in the buffer when the link comes up stay there and drain. After the link comes up the top therefore
sends 64 - H credits, where H is the number of returns held at that moment, and then one for each return that
leaves. The credit numbered 64 - H + j after the link came up follows the j-th completion since then.

A return is a cycle with ``ret_valid`` high and ``ret_beat`` 0, followed in the next cycle by its second beat,
which is taken by timing, whatever ``ret_valid`` and ``ret_beat`` show in that cycle. The sender must keep ``ret_tx_ready`` high through both beats. If it drops it
after a first beat, the return is still taken and written, with undefined data for threads 2 and 3. A first beat that enters while G is zero, or while ``ret_tx_ready`` is low, is
dropped with ``RETURN_OVERRUN``, and a beat with ``ret_beat`` 1 that does not follow an accepted first beat is
ignored. Each accepted return uses one credit and one buffer entry.

Draining. Returns are drained in the order in which they entered, one thread write a cycle, lowest thread first.
The head return places a thread write in every cycle n in which:

1. its second beat entered in cycle n-1 or before,
2. no ALU result for its lane entered in cycle n, counting one dropped for ``QUEUE_OVERRUN``,
3. its bank (the thread's slot) in that lane is not read at edge n+4,
4. no older write of that bank is pending after edge n+3, so the return write is the only one pending and is
   written at edge n+4,
5. no return beat that writes the same buffer memory (threads 0 and 1, or threads 2 and 3) entered in cycle n,
   that is an accepted first beat or the second beat of an accepted return.

A thread write placed in cycle n takes the lane's write-back bus as an ALU result entering in cycle n would, and
obeys the same visibility rule. A return places one thread write for each active thread, whatever its mask, and
one with no active thread places nothing. A return completes in the cycle in which its last thread write is
placed, or in its first eligible cycle when it has none, and leaves the buffer at the next edge.

Slot request. The wait count is cleared at every edge after which the buffer is empty or at which a return leaves
the buffer, and otherwise grows by one at each edge, up to 32. ``ret_slot_req`` is high after every edge at which
the wait count is 32. While ``ret_slot_req`` is high the sequencer must start no new instruction. Once the
operations already issued have read their banks and the results already issued have been written into them, the
oldest return drains in at most eight cycles.
Constant sources alone are not a sufficient answer, because every operation with a destination still takes the
bus.

Reset
-----

``rst_n`` is taken through a two-flop synchronizer in the top. The top's logic is reset while the synchronizer's
output is low, from its reset edge, which is the third or fourth edge after ``rst_n`` falls. A registered copy of
that output drives ``rst_n`` of every lane, so each lane leaves reset one cycle after the top. ``rst_n`` must be
held low for at least 8 cycles of ``clk``. Reset clears every valid bit, pointer, counter, credit count and status
bit, the order check and the group table. SRAM contents (banks, constants, return buffer) are kept but undefined
after power-up. Reset in mid-traffic discards every buffered return that the top has not placed by its reset edge,
every operation in flight and every pending write. A register that a pending write, a buffered return or a later
transfer would write when ``rst_n`` falls keeps, per component, either its old value or one of those values, so the
sequencer must treat it as undefined until it is written again.

Edge 1 is the first rising edge after ``rst_n`` rises. Depending on how the synchronizer resolves, the top leaves
reset at edge 3 or 4. Transfers on ``op_`` and ``wb_`` that enter at edge 4 or later are accepted. Transfers
before edge 4 must not be offered, and are dropped or accepted. Returns start only with credits, which follow
``ret_rx_ready``.

Scan
----

In mode ``shift`` (``scan_en`` high) every flop is on a chain, and chains shift from ``scan_in`` to ``scan_out``.
Scan flops have an inverting output, so each chain inverts once for every flop on it. The reset synchronizer is never
the last flop of a chain. Chain numbering is given in the integration notes.

Where requests meet
-------------------

======================================================  ====================================================
case                                                     outcome
======================================================  ====================================================
ALU write entering cycle n, read entering cycle m ≥ n    every source sees the write
ALU write entering cycle n, read entering cycle m < n    source s sees it exactly when m + s ≥ n
ALU writes to one register, pending at once              not allowed in revision base (sequencer spacing). From
                                                         eco1 on, each component comes from the newest write
                                                         that covers it (Write-back)
return thread write and ALU write to one register        the one that entered later wins; a return is never
                                                         pending together with another write of its bank
constant write and the instructions around it            instructions whose slot 0 enters after beat 1 read
                                                         the new value, earlier ones the old
base or limit write and operations of that group         operations entering after the packet use the new value
configuration read after a write                         sees the write (packets are taken one a cycle in order)
STATUS read and an event in the same cycle               the event's bit is returned by the next read
STATUS read and an out-of-range operation (eco2 on)      never meet at one edge (Range check)
return that starts with no credit                        dropped, ``RETURN_OVERRUN``
full return buffer                                       no credit is sent, so no return can start
ALU result with five older writes of its bank pending    dropped, ``QUEUE_OVERRUN``. A stream that keeps the
                                                         obligations of Integration notes never meets this
order violations at the intake                           see Order check
======================================================  ====================================================

Partition interface
-------------------

All signals between the top and a lane are registered on both sides. The top launches the lane broadcast and the
write-back bus at edge n+2 for a transfer that entered in cycle n, and the lane captures them at edge n+3.

======================  ===  =====  ===========================================================================
port of chert_lane      dir  width  function
======================  ===  =====  ===========================================================================
``clk``                 in   1      core clock
``rst_n``               in   1      synchronous reset, active low, from the top's register
``scan_en``             in   1      scan shift enable
``scan_in``             in   4      chain inputs
``scan_out``            out  4      chain outputs
``rd_valid``            in   1      an accepted operation
``rd_slot``             in   2      thread slot
``rd_active``           in   1      the thread is active
``rd_src_addr``         in   24     per source, bank address (base added)
``rd_src_const``        in   3      per source, the source is a constant
``rd_src_swizzle``      in   24     per source, swizzle as at the top
``rd_src_neg``          in   3      per source, negate
``rd_src_abs``          in   3      per source, absolute value
``rd_dst_addr``         in   8      destination bank address
``rd_dst_mask``         in   4      destination write mask
``rd_cst_tag``          in   1      which of the lane's two constant sets the instruction uses
``cst_valid``           in   1      a constant set
``cst_tag``             in   1      the set it fills
``cst_data``            in   384    three constants, one a source
``wr_valid``            in   1      a write
``wr_bank``             in   2      bank (thread slot)
``wr_addr``             in   8      bank address
``wr_mask``             in   4      write mask
``wr_data``             in   128    data
``opnd_valid``          out  1      as at the top, for this lane
``opnd_slot``           out  2
``opnd_dst_addr``       out  8
``opnd_dst_mask``       out  4
``opnd_data``           out  384
======================  ===  =====  ===========================================================================

For an operation captured at lane edge e (entered at the top in cycle e-3), source s is read from bank
``rd_slot`` at edge e+1+s, and the operands leave after edge e+6.

The top reads an instruction's constants at edges 1, 2 and 3 after its slot-0 operation enters (source 0, 1 and 2)
and launches them on ``cst_`` with a new tag at edge 4. The lane captures them at edge 5 into the set named by
``cst_tag`` and keeps two sets, so that the constants of the two newest instructions are held. The tag alternates
with every accepted instruction and is 0 for the first after reset. Every operation of an instruction carries its
tag in ``rd_cst_tag``. The top sends ``cst_`` only for an accepted instruction, and the ``cst_data`` of a register
source is not used.
