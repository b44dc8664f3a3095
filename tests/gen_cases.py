#!/usr/bin/env python3
"""Generates the testbench case files in tests/cases from the reference model."""

from __future__ import annotations

import argparse
import random
import sys
import zlib
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from chert_rf_model import (  # noqa: E402
    CMD_CONSTANT_HIGH, CMD_CONSTANT_LOW, CMD_GROUP_WRITE, CMD_REGISTER_READ, COMPONENTS, LANES, MASK32,
    PENDING_LIMIT, QUEUE_DEPTH, QUEUE_OVERRUN, REG_GROUP, REG_RETURNS, REG_STATUS, SLOTS, SOURCES, Beat, Inputs,
    Model, Operation, Outputs, Result, RuleError,
)

MASTER_SEED = 0x43484552
ALU_LATENCY = 4
OPERAND_LATENCY = 9
IDENTITY = 0xE4

# record flags, shared with tb/chert_rf_tb.sv
F_RST_N = 1 << 0
F_TX_READY = 1 << 1
F_OP = 1 << 2
F_OP_DATA = 1 << 3
F_WB = 4
F_RET = 1 << 8
F_TOP_KNOWN = 1 << 9
F_LANE_KNOWN = 1 << 10
F_CFG_VALID = 1 << 11
F_CREDIT = 1 << 12
F_RX_READY = 1 << 13
F_SLOT_REQ = 1 << 14
F_LANE_RESET = 1 << 15
F_OPND = 16
F_PROBE = 1 << 20
F_OPND_SHARED = 1 << 21
F_WB_SHARED = 1 << 22
F_REPEAT = 1 << 23
F_TOP_RESET = 1 << 24
F_WINDOW = 1 << 25

# payload word slots within a cycle
WORD_WB = 0
WORD_RET = 16
WORD_OP_DATA = 24

KIND_ALU = 1
KIND_RETURN = 2
KIND_CONSTANT = 4


def mix(seed: int, index: int) -> int:
    value = (seed ^ (index * 0x9E3779B9)) & MASK32
    if value == 0:
        value = 0x6D2B79F5
    for _ in range(2):
        value ^= (value << 13) & MASK32
        value ^= value >> 17
        value ^= (value << 5) & MASK32
    return value


class Run:
    def __init__(self, name: str):
        self.name = name
        self.seed = (MASTER_SEED ^ zlib.crc32(name.encode())) & MASK32
        self.rng = random.Random(self.seed)
        self.model = Model()
        self.k = 0
        self.out = Outputs()
        self.records = []
        self.rst_n = 0
        self.tx_ready = 1
        self.tx_plan = {}
        self.wb_plan = defaultdict(lambda: [None] * LANES)
        self.result_cycles = {}
        self.history = defaultdict(list)
        self.base = [0] * 16
        self.sender = Sender(self)
        self.windows = []
        self.events = defaultdict(int)
        self.watchers = []
        self.trace = getattr(Run, "trace_window", None)
        self.requests = 0

    # payload

    def word(self, cycle: int, slot: int) -> int:
        return mix(self.seed, cycle * 32 + slot)

    def op_data(self, cycle: int) -> int:
        return self.word(cycle, WORD_OP_DATA) | (self.word(cycle, WORD_OP_DATA + 1) << 32)

    # one cycle

    def tick(self, op: Operation | None = None, data: int | None = None, beat: Beat | None = None,
             probe: bool = False):
        k = self.k
        self.tx_ready = self.tx_plan.pop(k, self.tx_ready)
        plan = self.wb_plan.pop(k, [None] * LANES)
        if not self.rst_n:
            # the sequencer and the ALU are held in reset with the block
            op = None
            plan = [None] * LANES
        inputs = Inputs(rst_n=self.rst_n, tx_ready=self.tx_ready, op=op)
        if data is None:
            inputs.op_data = self.op_data(k)
            tag_cycle = k - 1 if op is not None and op.packet and op.cmd == CMD_CONSTANT_HIGH else k
            inputs.op_data_tag = (tag_cycle, KIND_CONSTANT)
        else:
            inputs.op_data = data
        for lane, entry in enumerate(plan):
            if entry is not None:
                slot, addr, mask = entry
                cells = [(self.word(k, WORD_WB + 4 * lane + c), (k, KIND_ALU)) for c in range(COMPONENTS)]
                inputs.wb[lane] = Result(slot, addr, mask, cells)
        self.sender.update(self.out)
        if beat is None:
            beat = self.sender.drive()
        if beat is not None:
            beat.cells = [[(self.word(k, WORD_RET + 4 * h + c), (k, KIND_RETURN + h)) for c in range(COMPONENTS)]
                          for h in range(2)]
        inputs.ret = beat

        out = self.model.step(inputs)
        if self.trace is not None and self.trace[0] <= k <= self.trace[1]:
            print(describe(k, inputs, out))
        for event in out.events:
            self.events[event[0] if event[0] != "drop" else "drop_" + event[1]] += 1
        self.record(k, inputs, data, out, plan, probe)
        # an ALU result enters ALU_LATENCY cycles after its operands, unless the run holds it longer
        result_cycle = self.result_cycles.pop(k - OPERAND_LATENCY, k + ALU_LATENCY)
        for lane in range(LANES):
            operand = out.opnd[lane]
            if operand is not None and operand.mask:
                self.plan_wb(result_cycle, lane, operand.slot, operand.addr, operand.mask, record=False)
        self.requests += out.slot_req
        for watcher in list(self.watchers):
            watcher(k, out)
        self.out = out
        self.k += 1
        return out

    def plan_wb(self, cycle: int, lane: int, slot: int, addr: int, mask: int, record: bool = True):
        if cycle <= self.k and record:
            raise RuleError(f"{self.name}: write planned in the past at {cycle}")
        if self.wb_plan[cycle][lane] is not None:
            raise RuleError(f"{self.name}: two results for lane {lane} in cycle {cycle}")
        self.wb_plan[cycle][lane] = (slot, addr & 0xFF, mask)
        if record:
            self.note_result(cycle, slot, addr & 0xFF, mask)

    def note_result(self, cycle: int, slot: int, addr: int, mask: int):
        self.history[(slot, addr)].append((cycle, mask))

    def result_free(self, cycle: int, slot: int, addr: int, mask: int) -> bool:
        return not any(abs(c - cycle) < PENDING_LIMIT and m & mask for c, m in self.history[(slot, addr & 0xFF)])

    def require(self, condition: bool, what: str):
        if not condition:
            raise RuleError(f"{self.name}: cycle {self.k}: the case did not reach its aim: {what}")

    def queued(self) -> int:
        return sum(len(queue) for lane in self.model.lanes for queue in lane.queue)

    def bus_free(self, cycle: int, lane: int) -> bool:
        return cycle not in self.wb_plan or self.wb_plan[cycle][lane] is None

    # stimulus building blocks

    def idle(self, cycles: int = 1):
        for _ in range(cycles):
            self.tick()

    def idle_until(self, cycle: int):
        while self.k < cycle:
            self.tick()

    def wait(self, condition, limit: int = 2000):
        for _ in range(limit):
            if condition():
                return
            self.tick()
        raise RuleError(f"{self.name}: wait at cycle {self.k} did not end")

    def reset(self, length: int = 8):
        """rst_n low for length edges; returns at the first accepting edge (edge 4 after release)."""
        self.rst_n = 0
        self.idle(length)
        self.rst_n = 1
        self.idle(3)
        self.base = [0] * 16

    def packet(self, cmd: int, group: int = 0, index: int = 0, data: int | None = None):
        op = Operation(packet=1, cmd=cmd, slot=self.rng.randrange(4), active=self.rng.randrange(2), group=group,
                       src_index=[index, self.rng.randrange(512), self.rng.randrange(512)],
                       src_const=[self.rng.randrange(2) for _ in range(3)],
                       src_swizzle=[self.rng.randrange(256) for _ in range(3)], dst_index=self.rng.randrange(256),
                       dst_mask=self.rng.randrange(16))
        return self.tick(op, data)

    def constant(self, address: int):
        self.packet(CMD_CONSTANT_LOW, index=address)
        self.packet(CMD_CONSTANT_HIGH, index=self.rng.randrange(512))

    def group_write(self, group: int, base: int, limit: int = 255):
        self.packet(CMD_GROUP_WRITE, group=group, data=base | (limit << 8) | (self.rng.getrandbits(48) << 16))
        self.base[group] = base

    def read(self, address: int, group: int = 0):
        return self.packet(CMD_REGISTER_READ, group=group, data=address | (self.rng.getrandbits(56) << 8))

    def instruction(self, ops: list, obey: bool = True, probe: bool = False):
        if obey:
            while self.out.slot_req:
                self.tick()
        start = self.k
        for t, op in enumerate(ops):
            self.tick(op, probe=probe and t == 0)
        return start

    def build(self, group: int = 0, src=None, const=None, swizzle=None, neg=None, absolute=None, dst=None,
              mask=None, active=None, slots=(0, 1, 2, 3)) -> list:
        rng = self.rng
        src = list(src) if src is not None else [rng.randrange(512) for _ in range(SOURCES)]
        const = list(const) if const is not None else [0, 0, 0]
        swizzle = list(swizzle) if swizzle is not None else [rng.randrange(256) for _ in range(SOURCES)]
        neg = list(neg) if neg is not None else [rng.randrange(2) for _ in range(SOURCES)]
        absolute = list(absolute) if absolute is not None else [rng.randrange(2) for _ in range(SOURCES)]
        active = list(active) if active is not None else [1, 1, 1, 1]
        dst = rng.randrange(256) if dst is None else dst
        mask = rng.randrange(1, 16) if mask is None else mask
        cmd = rng.randrange(4)
        return [Operation(packet=0, cmd=cmd, slot=t, active=active[i], group=group, src_index=src,
                          src_const=const, src_swizzle=swizzle, src_neg=neg, src_abs=absolute, dst_index=dst,
                          dst_mask=mask)
                for i, t in enumerate(slots)]

    def destination(self, start: int, group: int, indices, mask: int, active) -> tuple:
        """Picks a destination index whose results keep clear of other results to the same register."""
        for _ in range(40):
            index = self.rng.choice(indices)
            addr = (self.base[group] + index) & 0xFF
            cycles = [start + t + OPERAND_LATENCY + ALU_LATENCY for t in range(SLOTS)]
            if all(not active[t] or self.result_free(cycles[t], t, addr, mask) for t in range(SLOTS)):
                for t in range(SLOTS):
                    if active[t]:
                        self.note_result(cycles[t], t, addr, mask)
                return index, mask
        return self.rng.choice(indices), 0

    def random_instruction(self, profile: dict, start: int | None = None) -> list:
        rng = self.rng
        start = self.k if start is None else start
        group = rng.choice(profile.get("groups", [0]))
        indices = profile.get("indices", range(32))
        const = [int(rng.random() < profile.get("const", 0.0)) for _ in range(SOURCES)]
        constants = profile.get("constants", [0])
        src = []
        for s in range(SOURCES):
            if const[s]:
                src.append(rng.choice(constants))
            else:
                src.append(rng.choice(indices) | (rng.randrange(2) << 8))
        active = [int(rng.random() < profile.get("active", 1.0)) for _ in range(SLOTS)]
        for t in profile.get("inactive", ()):
            active[t] = 0
        if rng.random() < profile.get("no_dst", 0.0):
            mask = 0
        else:
            mask = 15 if rng.random() < profile.get("full_mask", 0.6) else rng.randrange(1, 16)
        dst = rng.choice(indices)
        if mask:
            dst, mask = self.destination(start, group, profile.get("dst_indices", indices), mask, active)
        return self.build(group=group, src=src, const=const, dst=dst, mask=mask, active=active)

    def stream(self, profile: dict, cycles: int, obey: bool = True, gap: float = 0.0, packets: float = 0.0):
        end = self.k + cycles
        while self.k < end:
            if obey and self.out.slot_req:
                self.tick()
                continue
            if gap and self.rng.random() < gap:
                self.idle(self.rng.randrange(1, 4))
                continue
            if packets and self.rng.random() < packets:
                self.random_packet(profile)
                continue
            self.instruction(self.random_instruction(profile), obey=obey)

    def random_packet(self, profile: dict):
        choice = self.rng.randrange(4)
        if choice == 0:
            self.constant(self.rng.choice(profile.get("constants", [0])))
        elif choice == 1:
            self.read(self.rng.choice([REG_STATUS, REG_GROUP, REG_RETURNS, 0x05]),
                      group=self.rng.choice(profile.get("groups", [0])))
        else:
            self.read(REG_RETURNS)

    def fill(self, addresses, banks=range(SLOTS), lanes=range(LANES)):
        for addr in addresses:
            for bank in banks:
                for lane in lanes:
                    self.plan_wb(self.k, lane, bank, addr, 0xF, record=False)
                self.note_result(self.k, bank, addr & 0xFF, 0xF)
                self.tick()

    def inject(self, cycle: int, slot: int, addr: int, mask: int, lanes=range(LANES)):
        for lane in lanes:
            self.plan_wb(cycle, lane, slot, addr, mask, record=False)
        self.note_result(cycle, slot, addr & 0xFF, mask)

    def readback(self, addresses, group: int = 0, slots_active=(1, 1, 1, 1)):
        """Reads registers back with identity swizzles, three a instruction."""
        addresses = list(addresses)
        for i in range(0, len(addresses), 3):
            chunk = (addresses[i:i + 3] * 3)[:3]
            index = [(a - self.base[group]) & 0xFF for a in chunk]
            self.instruction(self.build(group=group, src=index, const=[0, 0, 0], swizzle=[IDENTITY] * 3,
                                        neg=[0] * 3, absolute=[0] * 3, dst=0, mask=0, active=list(slots_active)))

    def wait_credits(self, count: int = 64):
        self.wait(lambda: self.sender.count + (self.out.credit if self.out.rx_ready else 0) >= count)

    # case file

    def tag_token(self, k: int, cell) -> int:
        value, tag = cell
        if value is None:
            return 0
        cycle, kind = tag
        return ((k - cycle) << 3) | kind

    def tag_value(self, k: int, token: int, lane: int, c: int) -> int:
        cycle = k - (token >> 3)
        kind = token & 7
        if kind == KIND_ALU:
            return self.word(cycle, WORD_WB + 4 * lane + c)
        if kind in (KIND_RETURN, KIND_RETURN + 1):
            return self.word(cycle, WORD_RET + 4 * (kind - KIND_RETURN) + c)
        return self.word(cycle + c // 2, WORD_OP_DATA + c % 2)

    def descriptor(self, k: int, lane: int, operand) -> list:
        tokens = [f"{(operand.slot << 12) | (operand.addr << 4) | operand.mask:x}"]
        for s in range(SOURCES):
            tags = [self.tag_token(k, cell) for cell in operand.sources[s]]
            for c in range(COMPONENTS):
                if tags[c]:
                    assert self.tag_value(k, tags[c], lane, c) == operand.sources[s][c][0], "tag encoding"
            if len(set(tags)) == 1:
                tokens.append(f"{tags[0] << 1:x}")
            else:
                tokens.append("1")
                tokens.extend(f"{t:x}" for t in tags)
        return tokens

    def record(self, k: int, inputs: Inputs, data, out: Outputs, plan, probe: bool):
        flags = (F_RST_N if inputs.rst_n else 0) | (F_TX_READY if inputs.tx_ready else 0)
        tokens = []
        if inputs.op is not None:
            flags |= F_OP
            tokens.append(f"{inputs.op.pack():x}")
        if data is not None:
            flags |= F_OP_DATA
            tokens.append(f"{data:x}")
        lanes = [(lane, entry) for lane, entry in enumerate(plan) if entry is not None]
        for lane, _ in lanes:
            flags |= 1 << (F_WB + lane)
        words = [f"{(slot << 12) | (addr << 4) | mask:x}" for _, (slot, addr, mask) in lanes]
        if len(words) > 1 and len(set(words)) == 1:
            flags |= F_WB_SHARED
            tokens.append(words[0])
        else:
            tokens.extend(words)
        if inputs.ret is not None:
            beat = inputs.ret
            flags |= F_RET
            tokens.append(f"{(beat.beat << 18) | (beat.lane << 16) | (beat.addr << 8) | (beat.mask << 4) | beat.active:x}")
        if out.top_known:
            flags |= F_TOP_KNOWN
            if out.cfg_valid:
                flags |= F_CFG_VALID
                tokens.append(f"{out.cfg:x}")
            flags |= (F_CREDIT if out.credit else 0) | (F_RX_READY if out.rx_ready else 0)
            flags |= F_SLOT_REQ if out.slot_req else 0
        if out.top_reset:
            flags |= F_TOP_RESET
        if out.lane_known:
            flags |= F_LANE_KNOWN
            descriptors = []
            for lane in range(LANES):
                if out.opnd[lane] is not None:
                    flags |= 1 << (F_OPND + lane)
                    descriptors.append(self.descriptor(k, lane, out.opnd[lane]))
            if len(descriptors) > 1 and all(d == descriptors[0] for d in descriptors):
                flags |= F_OPND_SHARED
                tokens.extend(descriptors[0])
            else:
                for d in descriptors:
                    tokens.extend(d)
        if out.lane_reset:
            flags |= F_LANE_RESET
        if probe:
            flags |= F_PROBE
        if any(start <= k < end for start, end in self.windows):
            flags |= F_WINDOW
        self.records.append((flags, tokens))

    def write(self, directory: Path) -> Path:
        lines = [f"# generated by tests/gen_cases.py from model/chert_rf_model.py, do not edit",
                 f"case {self.name} {self.seed:x} {len(self.records):x}"]
        index = 0
        while index < len(self.records):
            flags, tokens = self.records[index]
            repeat = 0
            if not tokens:
                while (index + repeat + 1 < len(self.records)
                       and self.records[index + repeat + 1] == (flags, tokens)):
                    repeat += 1
            if repeat:
                lines.append(f"{flags | F_REPEAT:x} {repeat:x}")
            else:
                lines.append(" ".join([f"{flags:x}"] + tokens))
            index += repeat + 1
        path = directory / f"{self.name}.txt"
        path.write_text("\n".join(lines) + "\n")
        return path


def describe(k: int, inputs: Inputs, out: Outputs) -> str:
    parts = [f"{k:5d} rst_n={inputs.rst_n} tx={inputs.tx_ready}"]
    op = inputs.op
    if op is not None and op.packet:
        parts.append(f"packet cmd={op.cmd} group={op.group} index={op.src_index[0]} data={inputs.op_data:x}")
    elif op is not None:
        parts.append(f"op slot={op.slot} active={op.active} group={op.group} src={op.src_index} "
                     f"const={op.src_const} dst={op.dst_index}/{op.dst_mask:x}")
    for lane, result in enumerate(inputs.wb):
        if result is not None:
            parts.append(f"wb{lane}={result.slot}/{result.addr}/{result.mask:x}")
    if inputs.ret is not None:
        beat = inputs.ret
        parts.append(f"ret beat={beat.beat} lane={beat.lane} addr={beat.addr} mask={beat.mask:x} "
                     f"active={beat.active:x}" if beat.beat == 0 else "ret beat=1")
    outputs = []
    valid = "".join("1" if o is not None else "0" for o in reversed(out.opnd))
    if valid != "0000":
        first = next(o for o in out.opnd if o is not None)
        outputs.append(f"opnd={valid} slot={first.slot} addr={first.addr} mask={first.mask:x}")
    if out.cfg_valid:
        outputs.append(f"cfg={out.cfg:x}")
    outputs.append(f"credit={out.credit} rx={out.rx_ready} req={out.slot_req}")
    events = [e for e in out.events if e[0] != "accepted"]
    return " ".join(parts) + "  ->  " + " ".join(outputs) + ("  " + str(events) if events else "")


class Sender:
    """The return sender: counts credits, clears them while the link is down, starts returns with a credit."""

    def __init__(self, run: Run):
        self.run = run
        self.count = 0
        self.received = 0
        self.queue = deque()
        self.timed = {}
        self.second = False
        self.forced = deque()

    def update(self, out: Outputs):
        # a credit counts only in a cycle in which the sender drives ret_tx_ready high
        if not self.run.tx_ready or not out.rx_ready:
            self.count = 0
            self.received = 0
            return
        if out.credit:
            self.count += 1
            self.received += 1
        held = self.run.model.credits()
        if self.count != held:
            raise RuleError(f"{self.run.name}: cycle {self.run.k}: sender holds {self.count}, top counts {held}")

    def drive(self) -> Beat | None:
        # forced beats break the link rules on purpose and are driven as they stand
        timed = self.timed.pop(self.run.k, None)
        if timed is not None and (self.second or self.forced or self.count == 0 or not self.run.tx_ready):
            raise RuleError(f"{self.run.name}: cycle {self.run.k}: the timed return cannot start")
        if not self.run.tx_ready:
            self.second = False
            if self.forced:
                return self.forced.popleft()
            return None
        if self.second:
            self.second = False
            return Beat(1)
        if self.forced:
            beat = self.forced.popleft()
            if beat.beat == 0:
                if self.count > 0:
                    self.count -= 1
                self.second = True
            return beat
        if timed is not None:
            self.queue.appendleft(timed)
        if self.queue and self.count > 0 and self.run.out.rx_ready:
            lane, addr, mask, active = self.queue.popleft()
            self.count -= 1
            self.second = True
            return Beat(0, lane, addr & 0xFF, mask, active)
        return None

    def send(self, lane: int, addr: int, mask: int = 0xF, active: int = 0xF):
        self.queue.append((lane, addr, mask, active))

    def send_at(self, cycle: int, lane: int, addr: int, mask: int = 0xF, active: int = 0xF):
        self.timed[cycle] = (lane, addr, mask, active)

    def random(self, rng: random.Random, count: int, addresses, partial: float = 0.5, threads: float = 0.5):
        for _ in range(count):
            mask = 0xF if rng.random() > partial else rng.randrange(1, 16)
            active = 0xF if rng.random() > threads else rng.randrange(1, 16)
            self.send(rng.randrange(LANES), rng.choice(addresses), mask, active)

    def idle(self) -> bool:
        return not self.queue and not self.second and not self.forced and not self.timed


# runs

FILLED = list(range(0, 48))
GROUP_BASES = {0: 0, 1: 8, 2: 244, 3: 16}


def setup(run: Run, fill=FILLED, constants=(), groups=GROUP_BASES, reset_length: int = 10):
    run.reset(reset_length)
    for group, base in groups.items():
        if base:
            run.group_write(group, base, limit=(base + 31) & 0xFF)
    for address in constants:
        run.constant(address)
    run.fill(fill)


def workload() -> Run:
    run = Run("workload")
    constants = [3, 77, 130, 256, 301, 511]
    setup(run, constants=constants)
    run.idle(12)
    profile = {"groups": [0, 1, 2, 3], "indices": range(32), "const": 0.2, "constants": constants,
               "full_mask": 0.7}
    run.instruction(run.random_instruction(profile), probe=True)
    start = run.k
    run.stream(profile, 2400)
    run.windows.append((start + OPERAND_LATENCY + 8, run.k + OPERAND_LATENCY - 4))
    run.idle(24)
    run.read(REG_STATUS)
    run.read(REG_RETURNS)
    run.idle(4)
    return run


def hazards() -> Run:
    run = Run("hazards")
    setup(run, fill=range(0, 64))
    run.fill(list(range(200, 212)) + list(range(220, 232)) + list(range(240, 250)), banks=[0])
    run.fill(range(100, 110), banks=[3])
    run.idle(4)
    address = 0

    # one write per case, at every offset from the reads of its register
    for offset in (-2, -1, 0, 1, 2):
        for mask in (0b0101, 0b1010, 0b0011, 0b1110, 0b1111):
            address = (address + 1) % 48
            start = run.k + 3
            lanes = [l for l in range(LANES) if run.rng.random() < 0.75] or [0]
            for t in range(SLOTS):
                run.inject(start + t + offset, t, address, mask, lanes)
            run.idle_until(start)
            run.instruction(run.build(src=[address, address | 0x100, address], dst=0, mask=0))
    run.idle(8)

    # three sources, three registers, writes spread over the read cycles
    for _ in range(12):
        registers = [(address + 1 + i) % 48 for i in range(3)]
        address = registers[-1]
        start = run.k + 3
        for s, reg in enumerate(registers):
            offset = run.rng.randrange(-2, 4)
            mask = run.rng.randrange(1, 16)
            for t in range(SLOTS):
                cycle = start + t + offset
                if run.rng.random() < 0.8 and all(run.bus_free(cycle, lane) for lane in range(LANES)):
                    run.inject(cycle, t, reg, mask)
        run.idle_until(start)
        run.instruction(run.build(src=registers, dst=0, mask=0))
    run.idle(20)

    # results that wait in the queues under full-rate reads of recent results
    profile = {"indices": range(16), "full_mask": 0.3, "const": 0.05, "constants": [0]}
    run.stream(profile, 600)
    run.idle(24)

    # queue overrun in bank 0 of every lane, then in lane 2 alone, from results in every cycle, far more than the
    # latency obligation lets into one bank
    backlog = Backlog(run)
    for lanes, base in ((range(LANES), 200), ([2], 220)):
        first = run.k + 2
        for i in range(12):
            run.inject(first + i, 0, base + i, 0xF, lanes)
        while run.k < first + 16:
            run.instruction(run.build(src=[run.rng.randrange(48) for _ in range(3)], dst=0, mask=0))
        run.idle(20)
        run.read(REG_STATUS)
        run.idle(2)
        run.read(REG_STATUS)
        run.idle(2)
        run.readback(range(base, base + 12), slots_active=(1, 0, 0, 0))
        run.idle(12)
        run.require({(lane, bank) for _, lane, bank, _ in backlog.dropped} == {(lane, 0) for lane in lanes},
                    f"queue overruns in bank 0 of lanes {list(lanes)}")
        backlog.clear()

    # queue overrun in bank 3 while STATUS reads follow the last instruction
    first = run.k + 2
    for i in range(10):
        run.inject(first + i, 3, 100 + i, 0xF)
    while run.k < first + 4:
        run.instruction(run.build(src=[run.rng.randrange(48) for _ in range(3)], dst=0, mask=0))
    for _ in range(8):
        run.read(REG_STATUS)
    run.idle(16)
    run.readback(range(100, 110), slots_active=(0, 0, 0, 1))
    run.idle(12)
    run.require({(lane, bank) for _, lane, bank, _ in backlog.dropped} == {(lane, 3) for lane in range(LANES)},
                "queue overruns in bank 3 of every lane")
    run.watchers.remove(backlog.watch)

    visibility_edges(run)
    dropped_results(run)
    return_edges(run)
    return run


def visibility_edges(run: Run):
    # two writes to one register with disjoint masks enter in cycles m+s and m+s+1, where m is the entry cycle of
    # the operation that reads it; lane l takes the writes of one slot, so the other lanes see the old value
    pairs = ((0b0011, 0b1100), (0b0101, 0b1010), (0b1000, 0b0111))
    register = 48
    for busy in (False, True):
        for s in range(SOURCES):
            first, second = pairs[(s + busy) % len(pairs)]
            shift = run.rng.randrange(LANES)
            start = run.k + (5 if busy else 1)
            for t in range(SLOTS):
                lane = (t + shift) % LANES
                run.inject(start + t + s, t, register, first, lanes=[lane])
                run.inject(start + t + s + 1, t, register, second, lanes=[lane])
            run.idle(1)
            if busy:
                run.instruction(run.build(src=[run.rng.randrange(16) for _ in range(SOURCES)], dst=0, mask=0))
            run.instruction(run.build(src=[register, register | 0x100, register], swizzle=[IDENTITY] * 3,
                                      neg=[0] * 3, absolute=[0] * 3, dst=0, mask=0))
            if busy:
                run.instruction(run.build(src=[register, run.rng.randrange(16), register], dst=0, mask=0))
            else:
                run.idle(6)
            register += 1
    run.idle(12)
    run.readback(range(48, register))
    run.idle(12)


def dropped_results(run: Run):
    # results pile into bank 0 under full-rate reads, and source s of each slot-0 operation reads the register
    # whose result enters in cycle m+s, so a dropped result shows wherever the bypass merges it
    before = run.events["drop_queue_overrun"]
    first = run.k + 2
    for i in range(10):
        run.inject(first + i, 0, 240 + i, 0xF)
    while run.k < first + 14:
        m = run.k
        src = [240 + (m + s - first) if 0 <= m + s - first < 10 else run.rng.randrange(48) for s in range(SOURCES)]
        run.instruction(run.build(src=src, swizzle=[IDENTITY] * 3, neg=[0] * 3, absolute=[0] * 3, dst=0, mask=0))
    run.idle(16)
    run.readback(range(240, 250), slots_active=(1, 0, 0, 0))
    run.idle(12)
    run.require(run.events["drop_queue_overrun"] - before >= 12, "results dropped under reads")


def return_edges(run: Run):
    # a return thread write placed in cycle n and an ALU write with a partial mask in cycle n+1 to one register;
    # the operation that enters in cycle n-1 reads it as source 0 (cycle n-1) and source 2 (cycle n+1), and its
    # constant source 1 leaves the bank free at edge n+4, the only free edge in reach of the return
    run.constant(5)
    run.wait(lambda: not run.model.returns_held() and not run.queued() and run.sender.count > 8)
    placed = {}

    def placement(k, out):
        for event in out.events:
            if event[0] == "return_write":
                placed[event[2:5]] = k

    run.watchers.append(placement)
    for t in range(SLOTS):
        lane = (3 * t + 1) % LANES
        register = 60 + t
        n = run.k + 5 + t
        run.sender.send_at(n - 3, lane, register, 0b0111, 1 << t)
        run.inject(n + 1, t, register, 0b0110, lanes=[lane])
        run.instruction(run.build(src=[register] * 3, dst=0, mask=0))
        run.instruction(run.build(src=[register, 5, register], const=[0, 1, 0], swizzle=[IDENTITY] * 3,
                                  neg=[0] * 3, absolute=[0] * 3, dst=0, mask=0))
        run.instruction(run.build(src=[register] * 3, swizzle=[IDENTITY] * 3, dst=0, mask=0))
        run.idle(8)
        run.require(placed.get((lane, t, register)) == n, f"return write of thread {t} placed in cycle {n}")
    run.watchers.remove(placement)
    run.readback(range(60, 64))
    run.idle(14)


def constants() -> Run:
    run = Run("constants")
    setup(run, fill=range(0, 16), constants=[5, 6, 7, 300])
    run.idle(4)

    # a constant write, then at once an instruction that reads it as source 0, 1, 2 and all three
    for address, sources in ((5, (1, 0, 0)), (6, (0, 1, 0)), (300, (0, 0, 1)), (7, (1, 1, 1))):
        run.constant(address)
        src = [address if sources[s] else run.rng.randrange(16) for s in range(SOURCES)]
        run.instruction(run.build(src=src, const=list(sources), dst=0, mask=0))
        run.idle(2)

    # the instruction before a constant write reads the old value, the one after it the new
    for address in (5, 300):
        run.instruction(run.build(src=[address] * 3, const=[1, 1, 1], dst=0, mask=0))
        run.constant(address)
        run.instruction(run.build(src=[address] * 3, const=[1, 1, 1], dst=0, mask=0))
        run.idle(3)

    # register reads that straddle the packet, constant reads just ahead of it
    run.instruction(run.build(src=[2, 6, 3], const=[0, 1, 0], dst=0, mask=0))
    run.constant(6)
    run.instruction(run.build(src=[6, 4, 6], const=[1, 0, 1], dst=0, mask=0))
    run.idle(6)

    # packet beats inside an instruction are dropped, and the instruction goes on
    ops = run.build(src=[7, 7, 7], const=[1, 1, 1], dst=0, mask=0)
    run.tick(ops[0])
    run.packet(CMD_CONSTANT_LOW, index=7)
    run.tick(ops[1])
    run.packet(CMD_CONSTANT_HIGH, index=7)
    run.tick(ops[2])
    run.tick(ops[3])
    run.idle(4)
    run.read(REG_STATUS)
    run.idle(3)

    # broken beats: beat 1 alone, beat 0 alone, beat 0 before an operation, two beat 0s, beat 0 before a group write
    run.packet(CMD_CONSTANT_HIGH, index=5)
    run.idle(3)
    run.read(REG_STATUS)
    run.idle(3)
    run.packet(CMD_CONSTANT_LOW, index=5)
    run.idle(3)
    run.read(REG_STATUS)
    run.idle(3)
    run.packet(CMD_CONSTANT_LOW, index=6)
    run.instruction(run.build(src=[6, 6, 6], const=[1, 1, 1], dst=0, mask=0))
    run.packet(CMD_CONSTANT_LOW, index=300)
    run.constant(7)
    run.packet(CMD_CONSTANT_LOW, index=5)
    run.group_write(1, 30, 60)
    run.idle(2)
    run.read(REG_STATUS)
    run.read(REG_STATUS)
    run.read(REG_GROUP, group=1)
    run.idle(3)
    for address in (5, 6, 7, 300):
        run.instruction(run.build(src=[address, address, address], const=[1, 1, 1], dst=0, mask=0))
    run.idle(4)

    # a random mix of constant writes and instructions, with high constant addresses
    addresses = [5, 6, 7, 300, 301, 510, 511]
    profile = {"indices": range(16), "const": 0.6, "constants": addresses, "no_dst": 1.0}
    for _ in range(60):
        if run.rng.random() < 0.35:
            run.constant(run.rng.choice(addresses))
        else:
            run.instruction(run.random_instruction(profile))
    run.idle(14)
    return run


def order() -> Run:
    run = Run("order")
    setup(run, fill=range(0, 24), constants=[9, 10])
    run.idle(4)
    profile = {"indices": range(24), "no_dst": 1.0, "const": 0.2, "constants": [9, 10]}

    def neighbour():
        run.instruction(run.random_instruction(profile))

    def status():
        run.idle(2)
        run.read(REG_STATUS)
        run.idle(2)
        run.read(REG_STATUS)
        run.idle(3)

    # two slot-0 operations in adjacent cycles
    neighbour()
    ops = run.random_instruction(profile)
    run.tick(ops[0])
    for op in ops:
        run.tick(op)
    neighbour()
    status()

    # slots 1, 2, 3, 0
    neighbour()
    ops = run.random_instruction(profile)
    for t in (1, 2, 3, 0, 1, 2, 3):
        run.tick(ops[t])
    neighbour()
    status()

    # a packet inside an instruction, for every slot that can follow it
    for position in (1, 2, 3):
        ops = run.random_instruction(profile)
        for t in range(SLOTS):
            if t == position:
                run.read(REG_GROUP, group=1)
            run.tick(ops[t])
        neighbour()
        status()

    # slot 0 two cycles after an accepted slot 0, behind a dropped slot 3, would read bank 0 at the same edge and is
    # dropped; the next slot 0, four cycles after the first, is accepted with its instruction
    ops = run.build(src=[3, 4, 5], dst=0, mask=0)
    for t in (0, 3, 0, 3, 0, 1, 2, 3):
        run.tick(ops[t])
    neighbour()
    status()

    # no instruction is too soon for the collectors at eight entries, so COLLECTOR_OVERRUN stays clear
    run.stream(dict(profile, const=0.3), 200)
    status()

    # a group write, then operations of that group; other groups keep their base
    run.group_write(2, 12, 40)
    run.instruction(run.build(group=2, src=[1, 2, 3], dst=4, mask=0))
    run.read(REG_GROUP, group=2)
    run.instruction(run.build(group=0, src=[1, 2, 3], dst=4, mask=0))
    run.group_write(2, 200, 9)
    run.read(REG_GROUP, group=2)
    run.instruction(run.build(group=2, src=[1, 60, 70], dst=4, mask=0))
    run.idle(2)
    for group in range(16):
        run.read(REG_GROUP, group=group)
    run.read(0x03)
    run.read(0xFF)
    run.idle(4)

    # a random stream with violations that keep accepted slot-0 operations four cycles apart
    for _ in range(40):
        ops = run.random_instruction(profile)
        choice = run.rng.randrange(6)
        if choice == 0:
            order_ = [run.rng.randrange(1, 4) for _ in range(3)] + [0, 1, 2, 3]
            for t in order_:
                run.tick(ops[t])
        elif choice == 1:
            run.read(REG_STATUS)
        else:
            run.instruction(ops)
    status()
    run.idle(8)

    # slot 0, a dropped slot 3 and slot 0 again: the second instruction is dropped whole
    ops = run.build(src=[6, 7, 8], dst=0, mask=0)
    for t in (0, 3, 0, 1, 2, 3):
        run.tick(ops[t])
    neighbour()
    status()
    run.idle(8)
    for event in ("slot_order", "slot0_spacing", "packet_in_instruction", "after_violation"):
        run.require(run.events["drop_" + event] > 0, event)
    run.require(not run.events["drop_collector_overrun"], "no collector overrun at eight entries")
    return run


def returns() -> Run:
    run = Run("returns")
    setup(run, fill=range(0, 64), constants=[0])
    run.wait_credits()

    # returns under a full-rate ALU stream wait, and the slot request drains them
    profile = {"indices": range(40), "dst_indices": range(40), "full_mask": 0.5}
    run.sender.random(run.rng, 14, range(0, 48))
    run.stream(profile, 500)
    run.require(run.requests > 0, "slot request under the full-rate stream")
    run.wait(run.sender.idle)
    run.stream(profile, 200)
    run.idle(30)
    run.read(REG_RETURNS)
    run.idle(3)

    # a return and ALU writes to one register, with partial masks, read all the while
    target = 44

    def after_return(k, out):
        for event in out.events:
            if event[0] == "return_write" and event[4] == target and run.bus_free(k + 1, event[2]):
                run.inject(k + 1, event[3], target, 0b0011, lanes=[event[2]])

    run.watchers.append(after_return)
    run.sender.send(0, target, 0b0110, 0xF)
    for _ in range(16):
        run.instruction(run.build(src=[target] * 3, dst=0, mask=0))
    run.watchers.remove(after_return)
    run.idle(24)

    start = run.k + 2
    for t in range(SLOTS):
        run.inject(start + t, t, target, 0b1001, lanes=[1])
    run.sender.send(1, target, 0b1111, 0xF)
    for _ in range(12):
        run.instruction(run.build(src=[target] * 3, dst=0, mask=0))
    run.idle(16)

    # partial masks and partial threads, drained in idle cycles and constant sources, until the buffer has wrapped;
    # these returns write registers that no ALU result touches, so the final reads show every misplaced one
    loose = {"indices": range(64), "dst_indices": range(48), "const": 0.4, "constants": [0], "active": 0.7,
             "no_dst": 0.3, "full_mask": 0.4}
    run.sender.random(run.rng, 52, range(48, 64), partial=0.7)
    run.stream(loose, 800, gap=0.15)
    run.wait(run.sender.idle)
    run.require(run.events["return_accepted"] > 64, "the return buffer wraps")
    run.idle(60)
    run.read(REG_RETURNS)
    run.readback(range(0, 64))
    run.idle(14)
    return run


def return_order() -> Run:
    run = Run("return_order")
    setup(run, fill=range(0, 16))
    run.wait_credits()
    run.idle(4)

    for round_, (busy, second) in enumerate(((0, 1), (2, 3), (1, 1))):
        first = run.k + 1
        for i in range(40):
            run.inject(first + i, i % 4, 20 + (i // 4) + 12 * round_, 0xF, lanes=[busy])
        targets = [40 + 3 * round_, 41 + 3 * round_, 42 + 3 * round_]
        run.idle(2)
        run.sender.send(busy, targets[0])
        run.idle(2)
        run.sender.send(second, targets[1])
        run.sender.send(second, targets[2], 0b0101, 0b1011)
        released = run.sender.received

        # read each return as soon as its credit arrives
        for j, target in enumerate(targets):
            run.wait(lambda: run.sender.received + run.out.credit > released + j)
            run.instruction(run.build(src=[target, target, 1], swizzle=[IDENTITY] * 3, dst=0, mask=0))
        run.idle(10)
        run.read(REG_RETURNS)
        run.idle(4)
    run.idle(10)
    return run


def starvation() -> Run:
    run = Run("starvation")
    setup(run, fill=range(0, 32))
    run.wait_credits()

    profile = {"indices": range(32), "inactive": (0, 2), "full_mask": 0.5}
    run.sender.random(run.rng, 24, range(32, 48), partial=0.3, threads=0.0)
    run.stream(profile, 900)
    run.wait(run.sender.idle)
    run.require(run.requests > 0 and not run.events["drop_queue_overrun"], "returns starve, and no result is lost")
    run.idle(80)
    run.read(REG_STATUS)
    run.read(REG_RETURNS)
    run.idle(3)
    run.readback(range(0, 48))
    run.idle(14)
    return run


def slot_request() -> Run:
    run = Run("slot_request")
    setup(run, fill=range(0, 32))
    run.wait_credits()
    profile = {"indices": range(32), "full_mask": 0.8}

    for delay in (7, 30, 101):
        run.stream(profile, delay)
        run.sender.send(run.rng.randrange(LANES), 40 + delay % 8)
        run.stream(profile, 120)
    run.sender.send(1, 47)
    run.sender.send(2, 46, 0b1100, 0b0110)
    run.sender.send(3, 45)
    run.stream(profile, 250)
    run.wait(run.sender.idle)
    run.stream(profile, 60)
    run.idle(24)
    run.read(REG_STATUS)
    run.read(REG_RETURNS)
    run.idle(3)
    run.readback([40, 41, 42, 43, 44, 45, 46, 47])
    run.idle(14)
    return run


def link_reset() -> Run:
    run = Run("link_reset")
    loose = {"indices": range(32), "const": 0.3, "constants": [0], "active": 0.8, "no_dst": 0.3}

    # the sender is not ready when the top comes up, and becomes ready late
    run.tx_ready = 0
    setup(run, fill=range(0, 32))
    run.idle(40)
    run.read(REG_RETURNS)
    run.idle(5)
    run.tx_ready = 1
    run.idle(2)
    run.sender.random(run.rng, 6, range(32, 48))
    run.stream(loose, 120, gap=0.2)
    run.read(REG_RETURNS)

    # the sender resets alone while returns are in the buffer
    run.sender.random(run.rng, 10, range(32, 48))
    run.stream(loose, 30, gap=0.1)
    run.wait(lambda: not run.sender.second)
    run.require(run.model.returns_held() > 0, "returns buffered when the sender resets")
    run.tx_ready = 0
    run.tick()
    run.read(REG_RETURNS)
    run.stream(loose, 16, gap=0.3)
    run.read(REG_RETURNS)
    run.idle(2)
    run.tx_ready = 1
    run.stream(loose, 150, gap=0.3)
    run.read(REG_RETURNS)

    # a return that starts without a credit, a stray second beat, and a STATUS read in the same cycle
    run.wait(lambda: run.model.returns_held() == 0 and run.sender.idle())
    run.tx_ready = 0
    run.idle(4)
    run.tx_ready = 1
    run.sender.forced.append(Beat(0, 1, 33, 0xF, 0xF))
    run.require(run.sender.count == 0, "a return without a credit")
    run.read(REG_STATUS)
    run.read(REG_STATUS)
    run.read(REG_STATUS)
    run.idle(4)
    run.sender.forced.append(Beat(1))
    run.tick()
    run.idle(4)
    run.read(REG_RETURNS)
    run.read(REG_STATUS)
    run.idle(70)

    # the top resets alone while the sender holds credits
    run.sender.random(run.rng, 8, range(32, 48))
    run.stream(loose, 40, gap=0.1)
    run.require(run.model.returns_held() > 0 and run.sender.count > 0, "returns and credits held at the top reset")
    run.reset(8)
    run.sender.queue.clear()
    run.idle(70)
    run.read(REG_RETURNS)
    run.sender.random(run.rng, 8, range(32, 48))
    run.stream(loose, 100, gap=0.2)

    # both reset together, the sender released first and then last
    for sender_first in (True, False):
        run.sender.random(run.rng, 6, range(32, 48))
        run.stream(loose, 30, gap=0.1)
        run.wait(lambda: not run.sender.second)
        run.tx_ready = 0
        run.rst_n = 0
        run.idle(8)
        if sender_first:
            run.tx_ready = 1
            run.idle(5)
            run.rst_n = 1
            run.idle(3)
        else:
            run.rst_n = 1
            run.idle(3)
            run.idle(20)
            run.tx_ready = 1
        run.base = [0] * 16
        run.sender.queue.clear()
        run.idle(70)
        run.read(REG_RETURNS)
        run.sender.random(run.rng, 4, range(32, 48))
        run.stream(loose, 60, gap=0.2)
    run.wait(run.sender.idle)
    run.idle(30)
    run.read(REG_RETURNS)
    run.read(REG_STATUS)
    run.idle(4)
    return run


def return_link() -> Run:
    run = Run("return_link")
    setup(run, fill=())
    held = {"indices": range(32), "full_mask": 1.0}

    # a credit in a cycle with ret_tx_ready low is not counted: the first of the burst, one in the middle and the
    # last, then one while returns are held under a full-rate stream
    run.tx_ready = 0
    run.idle(3)
    run.tx_ready = 1
    for pulse in (1, 30, 64):
        run.wait(lambda: run.out.credit and run.out.rx_ready and run.sender.received + 1 == pulse)
        run.tx_ready = 0
        run.tick()
        run.tx_ready = 1
        run.idle(run.rng.randrange(1, 4))
        run.read(REG_RETURNS)
    run.fill(range(0, 48))
    run.wait_credits()
    run.stream(held, 16)
    run.sender.random(run.rng, 3, range(32, 40))
    run.stream(held, 12)
    run.require(run.model.returns_held() == 3 and run.sender.idle(), "three returns held")
    restart = run.k + 2
    run.tx_plan[restart] = 0
    run.tx_plan[restart + 2] = 1
    dropped = []

    def drop(k, out):
        if out.credit and run.tx_ready and run.sender.received + 1 == 10 and not dropped:
            run.tx_plan[k + 1] = 0
            run.tx_plan[k + 2] = 1
            dropped.append(run.model.returns_held())

    run.watchers.append(drop)
    run.stream(held, 24)
    run.watchers.remove(drop)
    run.require(dropped and dropped[0] > 0, "a credit dropped while returns are held")
    run.wait(run.sender.idle)
    run.wait(lambda: not run.model.returns_held())
    run.idle(4)
    run.read(REG_RETURNS)
    run.idle(3)

    # then 64 returns back to back raise no RETURN_OVERRUN
    run.wait_credits()
    run.sender.random(run.rng, 64, range(32, 48), partial=0.3, threads=0.3)
    first = run.k
    run.wait(run.sender.idle)
    run.require(run.k - first == 128, "64 returns back to back")
    run.wait(lambda: not run.model.returns_held())
    run.idle(4)
    run.read(REG_STATUS)
    run.read(REG_RETURNS)
    run.idle(3)
    run.readback(range(32, 48))
    run.idle(12)

    # the sender leaves the link after a first beat for one or two cycles: the return is still written, threads 2
    # and 3 undefined, and credits resume; ALU results then define those threads again
    for lane, target, low in ((2, 40, 2), (1, 41, 1)):
        run.wait_credits()
        run.sender.send(lane, target, 0xF, 0xF)
        run.wait(lambda: run.sender.second)
        run.tx_ready = 0
        run.idle(low)
        run.tx_ready = 1
        run.idle(3)
        run.read(REG_RETURNS)
        run.wait(lambda: not run.model.returns_held())
        run.idle(4)
        run.read(REG_RETURNS)
        run.readback([target])
        run.idle(8)
        first = run.k + 1
        run.inject(first, 2, target, 0xF, lanes=[lane])
        run.inject(first + 1, 3, target, 0xF, lanes=[lane])
        run.idle(8)
        run.readback([target])
        run.idle(12)

    # the sender leaves the link while two returns are held: 64 - 2 credits when it comes back, then one as each
    # held return leaves
    run.wait_credits()
    run.stream(held, 16)
    start = run.k + 2
    run.sender.send_at(start, 0, 42, 0xF, 0xF)
    run.sender.send_at(start + 2, 3, 43, 0b1010, 0xF)
    run.tx_plan[start + 4] = 0
    run.tx_plan[start + 6] = 1
    run.stream(held, 12)
    run.require(run.records[start + 5][0] & F_TX_READY == 0, "the sender leaves the link")
    rise = start + 6
    run.require(run.model.returns_held() == 2, "two returns held when the link comes back")
    run.wait(lambda: not run.model.returns_held())
    run.wait_credits()
    run.idle(8)
    credits = sum(1 for flags, _ in run.records[rise:] if flags & F_CREDIT)
    run.require(credits == 64, "64 credits after the link came back")
    run.read(REG_RETURNS)
    run.idle(3)
    run.readback([42, 43])
    run.idle(12)

    # a return that starts in the first cycle in which ret_rx_ready is low is lost with the top's reset: no
    # RETURN_OVERRUN after reset, no bank write, and the credits start again from zero
    for delay in (0, 1):
        run.wait_credits()
        run.rst_n = 0
        run.wait(lambda: not run.out.rx_ready)
        run.idle(delay)
        run.sender.forced.append(Beat(0, delay + 1, 44 + delay, 0xF, 0xF))
        run.idle(8 - 3 - delay)
        run.rst_n = 1
        run.idle(3)
        run.base = [0] * 16
        run.sender.queue.clear()
        run.read(REG_STATUS)
        run.read(REG_RETURNS)
        run.idle(3)
        run.readback([44 + delay])
        run.idle(12)
        run.read(REG_RETURNS)

    # a first beat while ret_tx_ready is low is dropped with RETURN_OVERRUN, and the second beat after it is
    # ignored; the same beat in the cycle in which ret_tx_ready rises finds no credit
    for after_rise in (False, True):
        run.wait_credits()
        run.tx_ready = 0
        run.idle(2)
        if after_rise:
            run.tx_ready = 1
        run.sender.forced.append(Beat(0, 3, 46 + after_rise, 0xF, 0xF))
        run.tick()
        if not after_rise:
            run.sender.forced.append(Beat(1))
            run.tick()
        run.tx_ready = 1
        run.idle(2)
        run.read(REG_STATUS)
        run.read(REG_RETURNS)
        run.idle(3)
        run.readback([46 + after_rise])
        run.idle(12)
    run.wait_credits()
    run.read(REG_STATUS)
    run.read(REG_RETURNS)
    run.idle(4)
    run.require(run.events["drop_return_not_ready"] == 1 and run.events["drop_return_overrun"] == 1,
                "first beats dropped while ret_tx_ready is low and without a credit")
    return run


def resets() -> Run:
    run = Run("resets")
    full = {"indices": range(32), "full_mask": 0.6, "const": 0.1, "constants": [0, 1]}
    setup(run, fill=range(0, 32), constants=[0, 1])
    run.wait_credits()

    # reset in mid-traffic with the return buffer and the write queues occupied: returns wait behind a full-rate
    # stream, then extra results pile up in the queues of banks 0 and 2 under reads
    run.stream(full, 120)
    run.sender.random(run.rng, 8, range(32, 48))
    run.stream(full, 24)
    first = run.k + OPERAND_LATENCY + ALU_LATENCY + 4
    for i in range(8):
        run.inject(first + i, 2 * (i % 2), 24 + i, 0xF)
    while run.k < first + 8:
        run.instruction(run.build(src=[run.rng.randrange(32) for _ in range(3)], dst=0, mask=0))
    run.require(run.model.returns_held() > 0 and run.queued() >= 12, "buffer and queues occupied at reset")
    run.rst_n = 0
    run.idle(8)
    run.rst_n = 1
    run.idle(3)
    run.base = [0] * 16
    run.sender.queue.clear()

    # first accepting edge: an operation and a result, and a return right after the first credit
    run.inject(run.k, 1, 5, 0b1010)
    run.sender.send(2, 36, 0xF, 0xF)
    run.instruction(run.build(src=[5, 6, 7], dst=8, mask=0xF))
    run.idle(4)
    run.instruction(run.build(src=[5, 36, 8], dst=0, mask=0))
    run.idle(12)

    # minimum-length resets from random states, with every group written away from its reset values. Group 0
    # keeps base 0 and a limit above the stream's indices, because the stream runs in group 0.
    for round_ in range(4):
        run.wait_credits(run.rng.randrange(8, 64))
        run.group_write(0, 0, run.rng.randrange(31, 255))
        for group in range(1, 16):
            run.group_write(group, run.rng.randrange(1, 256), run.rng.randrange(255))
        run.sender.random(run.rng, 6, range(32, 48))
        run.stream(dict(full, active=0.8), run.rng.randrange(30, 90), gap=0.1, packets=0.05)
        run.rst_n = 0
        run.idle(8)
        run.rst_n = 1
        run.idle(3)
        run.base = [0] * 16
        run.sender.queue.clear()
        run.inject(run.k, round_, 10 + round_, 0xF)
        run.instruction(run.build(src=[10 + round_, 1, 2], dst=0, mask=0))
        run.idle(8)
        run.readback(range(0, 12))

        # the group table is back at base 0 and limit 255
        run.readback(range(12, 18), group=run.rng.randrange(1, 16))
        for group in range(16):
            run.read(REG_GROUP, group=group)
        run.idle(2)

    # reset in each cycle of a return: the top's reset edge falls offset cycles after the first beat
    for offset in (-1, 0, 1, 2, 3, 4):
        run.wait_credits(4)
        beat_edge = run.k + 4
        reset_edge = beat_edge + offset
        while run.k < reset_edge + 6:
            if run.k == beat_edge:
                run.sender.send(run.rng.randrange(LANES), 33 + offset)
            if run.k == reset_edge - 2:
                run.rst_n = 0
            run.tick()
        run.rst_n = 1
        run.idle(3)
        run.base = [0] * 16
        run.sender.queue.clear()
        run.sender.send(0, 40 + offset)
        run.idle(12)
        run.readback([40 + offset, 33 + offset])

    # reset while credits are sent
    for offset in range(3):
        run.wait_credits(10 + offset)
        run.rst_n = 0
        run.idle(8)
        run.rst_n = 1
        run.idle(3)
        run.base = [0] * 16
        run.idle(4)
    run.wait_credits()
    run.read(REG_RETURNS)
    run.read(REG_STATUS)
    run.idle(4)
    return run


def plan_latencies(run: Run, start: int, writers: int, fixed: dict, lowest: int, highest: int):
    # results of the first writers instructions from start: fixed gives some entry cycles by (instruction, slot),
    # and every other result takes the first free cycle of the lane's bus within its latency range, counted from
    # the edge at which its operands leave
    busy = set(fixed.values())
    for i in range(writers):
        for t in range(SLOTS):
            entered = start + 4 * i + t
            if (i, t) in fixed:
                run.result_cycles[entered] = fixed[(i, t)]
                continue
            leave = entered + OPERAND_LATENCY
            cycle = next((c for c in range(leave + lowest, leave + highest + 1) if c not in busy), None)
            run.require(cycle is not None, f"a bus cycle for the result of instruction {i} slot {t}")
            busy.add(cycle)
            run.result_cycles[entered] = cycle
    latencies = [run.result_cycles[start + 4 * i + t] - (start + 4 * i + t + OPERAND_LATENCY)
                 for i in range(writers) for t in range(SLOTS)]
    return min(latencies), max(latencies)


class Backlog:
    """Watches the model's bank queues: the most writes pending at once, the results that entered with the queue
    then full, and the results dropped."""

    def __init__(self, run: Run):
        self.run = run
        self.most = defaultdict(int)
        self.full = defaultdict(int)
        self.dropped = []
        run.watchers.append(self.watch)

    def watch(self, k, out):
        for event in out.events:
            if event[0] == "drop" and event[1] == "queue_overrun":
                self.dropped.append(event[2:])
            if event[0] == "write" and event[2] == "alu":
                lane, bank = event[3], event[4]
                if len(self.run.model.lanes[lane].queue[bank]) == QUEUE_DEPTH:
                    self.full[(lane, bank)] += 1
        for l, lane in enumerate(self.run.model.lanes):
            for bank, queue in enumerate(lane.queue):
                self.most[(l, bank)] = max(self.most[(l, bank)], len(queue))

    def clear(self):
        self.most.clear()
        self.full.clear()
        self.dropped.clear()


def status(run: Run) -> int:
    responses = []

    def response(k, out):
        if out.cfg_valid:
            responses.append(out.cfg)

    run.watchers.append(response)
    run.read(REG_STATUS)
    run.idle(2)
    run.watchers.remove(response)
    return responses[-1]


def read_each(run: Run, registers):
    # one instruction for each register, naming it in all three sources
    for register in registers:
        run.instruction(run.build(src=[register] * 3, const=[0, 0, 0], swizzle=[IDENTITY] * 3, neg=[0] * 3,
                                  absolute=[0] * 3, dst=0, mask=0))


def burst(run: Run, count: int, targets, fixed: dict, lowest: int, highest: int, sources=range(200, 256)):
    # count instructions at full rate from the next cycle, every thread active and three register sources; the
    # first len(targets) write their target with mask xyzw, and the rest have no destination; the registers are
    # then read at once, newest first, while the bank still holds them, and again once it has written them
    start = run.k
    entries = {key: start + cycle for key, cycle in fixed.items()}
    span = plan_latencies(run, start, len(targets), entries, lowest, highest)
    for i in range(count):
        dst, mask = (targets[i], 0xF) if i < len(targets) else (0, 0)
        run.instruction(run.build(src=[run.rng.choice(sources) for _ in range(SOURCES)], const=[0, 0, 0],
                                  dst=dst, mask=mask))
    read_each(run, reversed(targets))
    run.idle(24)
    read_each(run, targets)
    run.idle(12)
    return span


def result_burst() -> Run:
    run = Run("result_burst")
    setup(run, fill=range(0, 256), groups={})
    run.idle(4)
    backlog = Backlog(run)
    registers = list(range(0, 200))

    # The slot-t results of instructions 0 to 5 enter one a cycle from c+t+34 (latencies 25 down to 10) into bank t
    # of every lane, and the other slots' results in the cycle after their operands leave. Instructions 6 to 9 keep
    # the bank read at three edges in four, so the sixth finds four older writes pending.
    for repetition in range(8):
        slot = repetition if repetition < SLOTS else run.rng.randrange(SLOTS)
        targets = run.rng.sample(registers, 6)
        fixed = {(i, slot): slot + 34 + i for i in range(6)}
        burst(run, 10, targets, fixed, 1, 1)
        run.require(all(backlog.most[(l, slot)] == 5 for l in range(LANES)) and not backlog.dropped,
                    f"five writes pending in bank {slot} and none dropped")
        run.require(not status(run) & QUEUE_OVERRUN, "QUEUE_OVERRUN clear")
        backlog.clear()
        run.idle(run.rng.randrange(4))

    # Latencies from 4 to 20 cycles in every slot, the widest span that the obligation allows. The slot-t results of
    # instructions 0 to 5 enter one a cycle from c+t+29 and those of instructions 6 to 11 at the shortest latency,
    # so that bank t holds five pending writes at the entry of each result from the sixth on.
    for slot in range(SLOTS):
        targets = run.rng.sample(registers, 12)
        fixed = {(i, slot): slot + 29 + i for i in range(6)}
        fixed.update({(i, slot): 4 * i + slot + OPERAND_LATENCY + 4 for i in range(6, 12)})
        span = burst(run, 12, targets, fixed, 4, 20)
        run.require(span == (4, 20), "latencies from 4 to 20 cycles")
        run.require(all(backlog.most[(l, slot)] == 5 and backlog.full[(l, slot)] == 7 for l in range(LANES))
                    and not backlog.dropped, f"bank {slot} full for seven results and none dropped")
        run.require(not status(run) & QUEUE_OVERRUN, "QUEUE_OVERRUN clear")
        backlog.clear()

    # Latencies from 10 to 27 cycles break the obligation by one cycle. The slot-2 results of instructions 0 to 5
    # enter one a cycle from c+38 and that of instruction 6 in c+45, when five older writes are pending, so it alone
    # is dropped in every lane and its destination keeps the value from before.
    slot = 2
    targets = run.rng.sample(registers, 7)
    fixed = {(i, slot): slot + 36 + i for i in range(6)}
    fixed[(6, slot)] = slot + 43
    start = run.k
    span = burst(run, 11, targets, fixed, 10, 27)
    run.require(span == (10, 27), "latencies from 10 to 27 cycles")
    run.require(sorted(backlog.dropped) == [(start + slot + 43, l, slot, targets[6]) for l in range(LANES)],
                "the result of instruction 6 dropped in every lane")
    first, second = status(run), status(run)
    run.require(first & QUEUE_OVERRUN and not second & QUEUE_OVERRUN, "QUEUE_OVERRUN set, then cleared by the read")
    run.idle(4)
    return run


RUNS = {
    "workload": workload,
    "hazards": hazards,
    "constants": constants,
    "order": order,
    "returns": returns,
    "return_order": return_order,
    "starvation": starvation,
    "slot_request": slot_request,
    "link_reset": link_reset,
    "resets": resets,
    "return_link": return_link,
    "result_burst": result_burst,
}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--stats", action="store_true", help="print event counts per run")
    parser.add_argument("--trace", nargs=3, metavar=("RUN", "FROM", "TO"), help="print the model's cycles")
    args = parser.parse_args()
    if args.trace:
        name, first, last = args.trace
        Run.trace_window = (int(first), int(last))
        args.only = [name]
    args.out.mkdir(parents=True, exist_ok=True)
    for name, build in RUNS.items():
        if args.only and name not in args.only:
            continue
        run = build()
        if args.trace:
            continue
        path = run.write(args.out)
        print(f"{name}: {len(run.records)} cycles, {path.stat().st_size} bytes")
        if args.stats:
            for event, count in sorted(run.events.items()):
                print(f"    {event}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
