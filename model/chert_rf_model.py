from __future__ import annotations

import copy
from collections import deque
from dataclasses import dataclass, field

# sizing
LANES = 4
SLOTS = 4
COMPONENTS = 4
SOURCES = 3
GROUPS = 16
BANK_WORDS = 256
CONSTANTS = 512
COLLECTOR_ENTRIES = 8
QUEUE_DEPTH = 5
RETURN_ENTRIES = 64
RETURN_WAIT_LIMIT = 32
PENDING_LIMIT = 20

# packet commands
CMD_CONSTANT_LOW = 0
CMD_CONSTANT_HIGH = 1
CMD_GROUP_WRITE = 2
CMD_REGISTER_READ = 3

# register addresses
REG_STATUS = 0x00
REG_GROUP = 0x01
REG_RETURNS = 0x02

# status bits
SLOT_ORDER = 1 << 0
PACKET_IN_INSTRUCTION = 1 << 1
COLLECTOR_OVERRUN = 1 << 2
QUEUE_OVERRUN = 1 << 3
RETURN_OVERRUN = 1 << 4

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000

# a cell is one 32-bit register component as (value, tag); the tag names the input that supplied the value and
# serves the case generator only, and UNKNOWN stands for an SRAM word that no defined write has set
UNKNOWN = (None, None)


class RuleError(Exception):
    """The stimulus broke a rule that the specification leaves to the sequencer."""


@dataclass
class Operation:
    packet: int = 0
    cmd: int = 0
    slot: int = 0
    active: int = 1
    group: int = 0
    src_index: list = field(default_factory=lambda: [0, 0, 0])
    src_const: list = field(default_factory=lambda: [0, 0, 0])
    src_swizzle: list = field(default_factory=lambda: [0xE4, 0xE4, 0xE4])
    src_neg: list = field(default_factory=lambda: [0, 0, 0])
    src_abs: list = field(default_factory=lambda: [0, 0, 0])
    dst_index: int = 0
    dst_mask: int = 0

    def pack(self) -> int:
        """Port fields as one word, op_packet in the top bit and op_dst_mask in the low bits."""
        index = sum((self.src_index[s] & 0x1FF) << (9 * s) for s in range(SOURCES))
        const = sum((self.src_const[s] & 1) << s for s in range(SOURCES))
        swizzle = sum((self.src_swizzle[s] & 0xFF) << (8 * s) for s in range(SOURCES))
        neg = sum((self.src_neg[s] & 1) << s for s in range(SOURCES))
        absolute = sum((self.src_abs[s] & 1) << s for s in range(SOURCES))
        word = self.packet & 1
        for value, width in ((self.cmd, 2), (self.slot, 2), (self.active, 1), (self.group, 4), (index, 27),
                             (const, 3), (swizzle, 24), (neg, 3), (absolute, 3), (self.dst_index, 8),
                             (self.dst_mask, 4)):
            word = (word << width) | (value & ((1 << width) - 1))
        return word

    @classmethod
    def unpack(cls, word: int) -> "Operation":
        fields = []
        for width in (4, 8, 3, 3, 24, 3, 27, 4, 1, 2, 2, 1):
            fields.append(word & ((1 << width) - 1))
            word >>= width
        mask, dst, absolute, neg, swizzle, const, index, group, active, slot, cmd, packet = fields
        return cls(packet=packet, cmd=cmd, slot=slot, active=active, group=group,
                   src_index=[(index >> (9 * s)) & 0x1FF for s in range(SOURCES)],
                   src_const=[(const >> s) & 1 for s in range(SOURCES)],
                   src_swizzle=[(swizzle >> (8 * s)) & 0xFF for s in range(SOURCES)],
                   src_neg=[(neg >> s) & 1 for s in range(SOURCES)],
                   src_abs=[(absolute >> s) & 1 for s in range(SOURCES)],
                   dst_index=dst, dst_mask=mask)


@dataclass
class Result:
    """One ALU result at a wb_ lane."""
    slot: int
    addr: int
    mask: int
    cells: list


@dataclass
class Beat:
    """One return beat at the ret_ inputs; cells holds two threads of four components."""
    beat: int
    lane: int = 0
    addr: int = 0
    mask: int = 0
    active: int = 0
    cells: list = field(default_factory=lambda: [[UNKNOWN] * COMPONENTS, [UNKNOWN] * COMPONENTS])


@dataclass
class Inputs:
    rst_n: int = 1
    tx_ready: int = 1
    op: Operation | None = None
    op_data: int = 0
    op_data_tag: object = None
    wb: list = field(default_factory=lambda: [None] * LANES)
    ret: Beat | None = None


@dataclass
class Operand:
    slot: int
    addr: int
    mask: int
    sources: list   # per source, four cells of the value before swizzle and modifiers
    data: list      # per source, four 32-bit output components, None where unknown


@dataclass
class Outputs:
    top_known: bool = False
    lane_known: bool = False
    top_reset: bool = False
    lane_reset: bool = False
    opnd: list = field(default_factory=lambda: [None] * LANES)
    cfg: int | None = None
    cfg_valid: int = 0
    credit: int = 0
    rx_ready: int = 0
    slot_req: int = 0
    events: list = field(default_factory=list)


@dataclass
class Write:
    lane: int
    bank: int
    addr: int
    mask: int
    cells: list
    entered: int
    kind: str


@dataclass
class Return:
    lane: int
    addr: int
    mask: int
    active: int
    first: int
    second: int | None = None
    threads: list = field(default_factory=lambda: [[UNKNOWN] * COMPONENTS for _ in range(SLOTS)])
    next_thread: int = 0
    completed: int | None = None

    def remaining(self) -> list:
        return [t for t in range(self.next_thread, SLOTS) if (self.active >> t) & 1]


@dataclass
class Instruction:
    slot0: int
    constants: list


@dataclass
class Flight:
    """An operation accepted at the intake, on its way to the operand outputs."""
    entered: int
    op: Operation
    base: int
    instruction: Instruction
    sources: list = field(default_factory=lambda: [[None] * LANES for _ in range(SOURCES)])


def modify(value: int | None, absolute: int, negate: int) -> int | None:
    if value is None:
        return None
    if absolute:
        value &= ~SIGN & MASK32
    if negate:
        value ^= SIGN
    return value


def operand_data(op: Operation, cells: list) -> list:
    """Apply each source's swizzle, absolute value and negate to the values read for it."""
    data = []
    for s in range(SOURCES):
        components = []
        for c in range(COMPONENTS):
            select = (op.src_swizzle[s] >> (2 * c)) & 3
            components.append(modify(cells[s][select][0], op.src_abs[s], op.src_neg[s]))
        data.append(components)
    return data


class Lane:
    def __init__(self):
        self.sram = [[[UNKNOWN] * COMPONENTS for _ in range(BANK_WORDS)] for _ in range(SLOTS)]
        self.visible = copy.deepcopy(self.sram)
        self.queue = [deque() for _ in range(SLOTS)]
        self.committed = deque()

    def commit(self, bank: int, edge: int):
        write = self.queue[bank].popleft()
        row = self.sram[bank][write.addr]
        for c in range(COMPONENTS):
            if (write.mask >> c) & 1:
                row[c] = write.cells[c]
        self.committed.append((edge, write))
        while self.committed and self.committed[0][0] < edge - 8:
            self.committed.popleft()

    def enter_reset(self, fall: int):
        # every write still pending when rst_n fell leaves its components undefined, even if it reached the
        # SRAM in the edges before the lane's own reset
        undefined = [w for edge, w in self.committed if edge >= fall]
        undefined += [w for queue in self.queue for w in queue]
        for write in undefined:
            for c in range(COMPONENTS):
                if (write.mask >> c) & 1:
                    self.sram[write.bank][write.addr][c] = UNKNOWN
        for bank in range(SLOTS):
            self.queue[bank].clear()
        self.committed.clear()
        self.visible = copy.deepcopy(self.sram)


class Model:
    def __init__(self):
        self.cycle = 0
        self.rst = {}
        self.lanes = [Lane() for _ in range(LANES)]
        self.lane_known = False
        self.lane_reset_edges = set()
        self.lane_known_from = None
        self.constants = [[UNKNOWN] * COMPONENTS for _ in range(CONSTANTS)]
        self.flights = {}
        self.outputs_due = {}
        self.top_known = False
        self.reset_top()

    # reset

    def reset_top(self):
        self.expected_slot = 0
        self.drop_flag = False
        self.slot0_history = []
        self.instruction = None
        self.beat0 = None
        self.constant_write = None
        self.constant_written = None
        self.group_write = None
        self.base = [0] * GROUPS
        self.limit = [255] * GROUPS
        self.status = 0
        self.status_events = 0
        self.status_clear = 0
        self.reads = {}
        self.credits_held = 0
        self.buffer = deque()
        self.open_return = None
        self.wait_count = 0

    def rst_at(self, cycle: int):
        return self.rst.get(cycle)

    def low(self, cycle: int) -> bool:
        return self.rst.get(cycle, 1) == 0

    def top_in_reset(self, edge: int):
        value = self.rst.get(edge - 2)
        return None if value is None else value == 0

    def write_lost(self, cycle: int) -> bool:
        return any(self.low(cycle - d) for d in range(3))

    def flight_alive(self, flight: Flight, upto: int) -> bool:
        return not any(self.low(c) for c in range(flight.entered - 1, min(upto, flight.entered + 6) + 1))

    # schedule

    def bank_read(self, edge: int, lane_bank: int) -> bool:
        for s in range(SOURCES):
            flight = self.flights.get(edge - 4 - s)
            if flight is None or not flight.op.active or flight.op.src_const[s] or flight.op.slot != lane_bank:
                continue
            if self.flight_alive(flight, edge - 3):
                return True
        return False

    # step

    def step(self, inputs: Inputs) -> Outputs:
        k = self.cycle
        self.rst[k] = inputs.rst_n
        out = Outputs()

        self.lane_edge(k + 3, inputs.rst_n)

        top_reset = self.top_in_reset(k)
        placed = []
        if top_reset is None and not self.top_known:
            pass
        elif top_reset:
            if self.constant_write is not None and self.constant_write[0] == k:
                self.constants[self.constant_write[1]] = [UNKNOWN] * COMPONENTS
            self.reset_top()
            self.top_known = True
            out.top_reset = True
        else:
            placed = self.top_edge(k, inputs, out)

        for write in placed:
            self.enter_write(write, out)

        if inputs.rst_n == 0 and not self.low(k - 1):
            self.constants_at_fall(k)

        self.capture_sources(k)
        self.finish_outputs(k, out, top_reset)
        self.cycle += 1
        return out

    def constants_at_fall(self, k: int):
        # a constant write at the edge that first samples rst_n low, or still staged then, may be lost
        if self.constant_written is not None and self.constant_written[0] >= k:
            self.constants[self.constant_written[1]] = [UNKNOWN] * COMPONENTS
        if self.constant_write is not None:
            edge, address, _ = self.constant_write
            self.constant_write = (edge, address, [UNKNOWN] * COMPONENTS)

    def lane_edge(self, edge: int, rst_n: int):
        if rst_n == 0:
            if not self.low(edge - 4) and self.lane_known:
                for lane in self.lanes:
                    lane.enter_reset(edge - 3)
            if not self.lane_known:
                self.lane_known = True
                self.lane_known_from = edge
            self.lane_reset_edges.add(edge)
            return
        if not self.lane_known:
            return
        for bank in range(SLOTS):
            if self.bank_read(edge, bank):
                continue
            for lane in self.lanes:
                if lane.queue[bank]:
                    lane.commit(bank, edge)

    def top_edge(self, k: int, inputs: Inputs, out: Outputs) -> list:
        events = out.events

        # constant and group writes from the cycle before
        if self.constant_write is not None and self.constant_write[0] == k:
            _, address, cells = self.constant_write
            self.constants[address] = cells
            self.constant_written = (k, address)
            self.constant_write = None
        if self.group_write is not None and self.group_write[0] == k:
            _, group, base, limit = self.group_write
            self.base[group] = base
            self.limit[group] = limit
            self.group_write = None

        # status bits of the events in the cycle before, and the clear of a STATUS read
        self.status = (self.status & ~self.status_clear) | self.status_events
        self.status_events = 0
        self.status_clear = 0

        new_events = 0
        staged = self.beat0 if self.beat0 is not None and self.beat0[0] == k - 1 else None
        self.beat0 = None
        op = inputs.op
        read_request = None

        # intake
        if op is not None and op.packet:
            if self.expected_slot != 0:
                new_events |= PACKET_IN_INSTRUCTION
                events.append(("drop", "packet_in_instruction", k))
            elif op.cmd == CMD_CONSTANT_HIGH:
                if staged is not None:
                    cells = staged[2] + self.data_cells(inputs.op_data, inputs.op_data_tag)
                    self.constant_write = (k + 1, staged[1], cells)
                    staged = None
                    events.append(("constant", self.constant_write[1], k))
                else:
                    new_events |= PACKET_IN_INSTRUCTION
                    events.append(("drop", "constant_high", k))
            else:
                if staged is not None:
                    new_events |= PACKET_IN_INSTRUCTION
                    events.append(("drop", "constant_low_discarded", k))
                    staged = None
                if op.cmd == CMD_CONSTANT_LOW:
                    self.beat0 = (k, op.src_index[0] & 0x1FF, self.data_cells(inputs.op_data, inputs.op_data_tag))
                elif op.cmd == CMD_GROUP_WRITE:
                    self.group_write = (k + 1, op.group, inputs.op_data & 0xFF, (inputs.op_data >> 8) & 0xFF)
                else:
                    read_request = (op.group, inputs.op_data & 0xFF)
        elif op is not None:
            if staged is not None:
                new_events |= PACKET_IN_INSTRUCTION
                events.append(("drop", "constant_low_discarded", k))
                staged = None
            new_events |= self.order_check(k, op, events)
        if staged is not None:
            new_events |= PACKET_IN_INSTRUCTION
            events.append(("drop", "constant_low_discarded", k))

        # return link
        accepted = 0
        credit = 0
        beat = inputs.ret
        second = False
        if self.open_return is not None:
            self.second_beat(self.open_return, beat, inputs.tx_ready, k)
            self.open_return = None
            second = True
        if not inputs.tx_ready:
            self.credits_held = 0
            if beat is not None and beat.beat == 0 and not second:
                new_events |= RETURN_OVERRUN
                events.append(("drop", "return_not_ready", k))
        else:
            credit = int(self.credits_held + len(self.buffer) < RETURN_ENTRIES)
            if beat is not None and beat.beat == 0 and not second:
                if self.credits_held > 0:
                    opened = Return(lane=beat.lane, addr=beat.addr, mask=beat.mask, active=beat.active, first=k)
                    opened.threads[0] = list(beat.cells[0])
                    opened.threads[1] = list(beat.cells[1])
                    self.open_return = opened
                    accepted = 1
                    events.append(("return_accepted", k))
                else:
                    new_events |= RETURN_OVERRUN
                    events.append(("drop", "return_overrun", k))
            self.credits_held += credit - accepted
        out.credit = credit

        # draining, before the new return joins the buffer; a return leaves at the edge after its last placement
        left = [r for r in self.buffer if r.completed is not None and r.completed + 1 == k]
        placed = self.place_return(k, inputs, accepted, second, events)
        for r in left:
            self.buffer.remove(r)
        if accepted:
            self.buffer.append(self.open_return)

        # ALU results
        for lane_index, result in enumerate(inputs.wb):
            if result is None:
                continue
            queue = self.lanes[lane_index].queue[result.slot]
            if len(queue) >= QUEUE_DEPTH:
                new_events |= QUEUE_OVERRUN
                events.append(("drop", "queue_overrun", k, lane_index, result.slot, result.addr))
                continue
            placed.append(Write(lane_index, result.slot, result.addr, result.mask, list(result.cells), k, "alu"))

        # wait count and slot request
        if not self.buffer or left:
            self.wait_count = 0
        else:
            self.wait_count = min(self.wait_count + 1, RETURN_WAIT_LIMIT)
        out.slot_req = int(self.wait_count == RETURN_WAIT_LIMIT)

        self.status_events = new_events

        # register read, with the state after this edge
        if read_request is not None:
            group, address = read_request
            if address == REG_STATUS:
                data = self.status
                self.status_clear = self.status
            elif address == REG_GROUP:
                data = self.base[group] | (self.limit[group] << 8)
            elif address == REG_RETURNS:
                data = len(self.buffer) | (self.credits_held << 8)
            else:
                data = 0
            self.reads[k + 2] = (k, data)
        return placed

    def data_cells(self, data: int, tag) -> list:
        return [((data >> (32 * c)) & MASK32, tag) for c in range(2)]

    def second_beat(self, ret: Return, beat: Beat | None, tx_ready: int, k: int):
        # the second beat is taken by timing, whatever ret_valid and ret_beat show; a sender that left the link
        # after the first beat leaves threads 2 and 3 undefined
        if beat is not None and tx_ready:
            ret.threads[2] = list(beat.cells[0])
            ret.threads[3] = list(beat.cells[1])
        else:
            ret.threads[2] = [UNKNOWN] * COMPONENTS
            ret.threads[3] = [UNKNOWN] * COMPONENTS
        ret.second = k

    def order_check(self, k: int, op: Operation, events: list) -> int:
        event = 0
        accept = False
        if op.slot == self.expected_slot:
            if self.expected_slot == 0:
                limit = COLLECTOR_ENTRIES // 4
                if self.slot0_history and self.slot0_history[-1] > k - 4:
                    self.drop_flag = True
                    event = SLOT_ORDER
                    events.append(("drop", "slot0_spacing", k))
                elif len(self.slot0_history) < limit or self.slot0_history[-limit] <= k - 5:
                    accept = True
                    self.drop_flag = False
                else:
                    self.drop_flag = True
                    event = COLLECTOR_OVERRUN
                    events.append(("drop", "collector_overrun", k))
            elif not self.drop_flag:
                accept = True
            else:
                events.append(("drop", "after_violation", k))
        else:
            self.drop_flag = True
            event = SLOT_ORDER
            events.append(("drop", "slot_order", k))
        self.expected_slot = (op.slot + 1) % SLOTS

        if accept:
            if op.slot == 0:
                self.slot0_history.append(k)
                constants = [list(self.constants[op.src_index[s] & 0x1FF]) for s in range(SOURCES)]
                self.instruction = Instruction(k, constants)
            self.flights[k] = Flight(k, op, self.base[op.group], self.instruction)
            events.append(("accepted", k, op.slot))
        return event

    def place_return(self, k: int, inputs: Inputs, first_beat: int, second_beat: bool, events: list) -> list:
        head = next((r for r in self.buffer if r.completed is None), None)
        if head is None or head.second is None or head.second > k - 1:
            return []
        remaining = head.remaining()
        if not remaining:
            head.completed = k
            events.append(("return_complete", k))
            return []
        thread = remaining[0]
        if inputs.wb[head.lane] is not None:
            return []
        if self.bank_read(k + 4, thread):
            return []
        if self.lanes[head.lane].queue[thread]:
            return []
        if (thread < 2 and first_beat) or (thread >= 2 and second_beat):
            return []
        write = Write(head.lane, thread, head.addr, head.mask, list(head.threads[thread]), k, "return")
        head.next_thread = thread + 1
        events.append(("return_write", k, head.lane, thread, head.addr))
        if not head.remaining():
            head.completed = k
            events.append(("return_complete", k))
        return [write]

    def enter_write(self, write: Write, out: Outputs):
        if self.write_lost(write.entered) or not self.lane_known:
            return
        lane = self.lanes[write.lane]
        queue = lane.queue[write.bank]
        if write.kind == "alu":
            for older in queue:
                if older.addr == write.addr and older.mask & write.mask and older.kind == "alu":
                    raise RuleError(f"cycle {write.entered}: two ALU writes to lane {write.lane} bank "
                                    f"{write.bank} address {write.addr} pending at once")
        elif queue:
            raise RuleError(f"cycle {write.entered}: return write behind a pending write")
        queue.append(write)
        row = lane.visible[write.bank][write.addr]
        for c in range(COMPONENTS):
            if (write.mask >> c) & 1:
                row[c] = write.cells[c]
        out.events.append(("write", write.entered, write.kind, write.lane, write.bank, write.addr, write.mask))

    def capture_sources(self, k: int):
        for s in range(SOURCES):
            flight = self.flights.get(k - s)
            if flight is None:
                continue
            op = flight.op
            if op.src_const[s]:
                cells = flight.instruction.constants[s]
                flight.sources[s] = [list(cells) for _ in range(LANES)]
            else:
                addr = (flight.base + (op.src_index[s] & 0xFF)) & 0xFF
                flight.sources[s] = [list(self.lanes[l].visible[op.slot][addr]) for l in range(LANES)]

    def finish_outputs(self, k: int, out: Outputs, top_reset):
        out.top_known = self.top_known
        out.lane_known = self.lane_known and self.lane_known_from is not None and k >= self.lane_known_from
        out.lane_reset = k in self.lane_reset_edges
        out.rx_ready = int(self.top_known and not top_reset)
        if top_reset or not self.top_known:
            out.credit = 0
            out.slot_req = 0

        read = self.reads.pop(k, None)
        if read is not None and not (self.low(read[0] - 1) or self.low(read[0])):
            out.cfg_valid = 1
            out.cfg = read[1]

        flight = self.flights.pop(k - 9, None)
        if not out.lane_reset and flight is not None and flight.op.active and self.flight_alive(flight, k):
            op = flight.op
            addr = (flight.base + op.dst_index) & 0xFF
            for l in range(LANES):
                cells = [flight.sources[s][l] for s in range(SOURCES)]
                out.opnd[l] = Operand(op.slot, addr, op.dst_mask, cells, operand_data(op, cells))
        for stale in [c for c in self.flights if c < k - 9]:
            del self.flights[stale]

    # views for the case generator

    def returns_held(self) -> int:
        return len(self.buffer)

    def credits(self) -> int:
        return self.credits_held
