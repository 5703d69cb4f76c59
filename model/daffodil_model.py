"""Reference model of Daffodil-DEC, exact to the cycle at the level of step phases."""

import argparse
import math
from dataclasses import dataclass, field

import numpy as np

LANES = 8
DETECTORS = 16
QUBITS = 17
REDUCTION_LATENCY = 3

SELF, LEFT, RIGHT, DOWN, UP = range(5)

ADDR_ID = 0x000
ADDR_LANE_EN = 0x004
ADDR_GAP = 0x008
ADDR_DROPPED = 0x00C
ADDR_WEIGHT = 0x040
ADDR_LANE = 0x100
LANE_STRIDE = 0x20
OFFSET_STEPS = 0x00
OFFSET_CYCLES = 0x04
OFFSET_ROUNDS = 0x08
OFFSET_LATE = 0x0C
OFFSET_DUPS = 0x10

OP_RECORD = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_DRAIN = 0x03
OP_END = 0xFF

LATE_BIT = 1 << 49
RESERVED_MASK = ((1 << 64) - 1) & ~((1 << 50) - 1)
MASK16 = 0xFFFF
MASK17 = (1 << QUBITS) - 1


def saturate16(value):
    return min(value, MASK16)


class Window:
    """Constants that follow from the window depth W."""

    def __init__(self, rounds=12, label_width=None):
        if rounds % 2 or not 8 <= rounds <= 16:
            raise ValueError(f"window depth must be even, 8 to 16, not {rounds}")
        self.rounds = rounds
        self.half = rounds // 2
        self.nodes = DETECTORS * rounds
        self.label_width = label_width or math.ceil(math.log2(self.nodes + 1))
        self.t_load = self.half + 6
        self.t_commit = self.half + 2
        self.cap = 160 * rounds - 40
        self.d_end = self.cap - 1 - self.t_commit
        self.reduction_latency = REDUCTION_LATENCY


@dataclass
class Decode:
    space_selected: np.ndarray
    time_selected: np.ndarray
    t_peel: int
    overrun: bool
    cycles: int
    phases: list

    def masks(self, half):
        return [int(np.dot(self.space_selected[i].astype(np.int64), 1 << np.arange(QUBITS)))
                for i in range(half)]

    def carry(self, half):
        return int(np.dot(self.time_selected[half - 1].astype(np.int64), 1 << np.arange(DETECTORS)))


class NodeArray:
    """The 16 x W node array of one step, updated one cycle at a time."""

    def __init__(self, window, events, erasures, lowconf, w_space, w_time):
        rows = window.rounds
        self.window = window
        self.w_space = w_space
        self.w_time = w_time
        self.e = np.asarray(events, dtype=bool).copy()
        ids = 1 + DETECTORS * np.arange(rows)[:, None] + np.arange(DETECTORS)[None, :]
        self.label = (ids & ((1 << window.label_width) - 1)).astype(np.int32)
        self.parent = np.full((rows, DETECTORS), SELF, dtype=np.int8)
        self.p = self.e.copy()
        self.q = self.e.copy()
        self.g_space = np.where(np.asarray(erasures, dtype=bool), w_space, 0).astype(np.int32)
        self.g_time = np.where(np.asarray(lowconf, dtype=bool), w_time // 2, 0).astype(np.int32)

    def grown(self):
        return self.g_space >= self.w_space, self.g_time >= self.w_time

    def update_root(self):
        rows = self.window.rounds
        never = 1 << 16
        label = self.label
        space, time = self.grown()
        zero_column = np.zeros((rows, 1), dtype=np.int32)
        left = np.where(space[:, :DETECTORS], np.hstack([zero_column, label[:, :-1]]), never)
        right = np.where(space[:, 1:], np.hstack([label[:, 1:], zero_column]), never)
        down = np.full((rows, DETECTORS), never, dtype=np.int32)
        down[1:] = np.where(time[:-1], label[:-1], never)
        up = np.where(time, np.vstack([label[1:], np.zeros((1, DETECTORS), dtype=np.int32)]), never)

        # argmin keeps the first of equal labels, so ties go left, right, down, up
        candidates = np.stack([left, right, down, up])
        least = candidates.min(axis=0)
        edge = candidates.argmin(axis=0) + LEFT
        change = least < label
        self.label = np.where(change, least, label).astype(np.int32)
        self.parent = np.where(change, edge, self.parent).astype(np.int8)
        return bool(change.any())

    def update_up(self):
        parent = self.parent
        p = self.p
        total = self.e.copy()
        total[:, 1:] ^= (parent[:, :-1] == RIGHT) & p[:, :-1]
        total[:, :-1] ^= (parent[:, 1:] == LEFT) & p[:, 1:]
        total[1:] ^= (parent[:-1] == UP) & p[:-1]
        total[:-1] ^= (parent[1:] == DOWN) & p[1:]
        change = total != p
        self.p = total
        return bool(change.any())

    def update_down(self):
        rows = self.window.rounds
        parent = self.parent
        q = self.q
        zero_column = np.zeros((rows, 1), dtype=bool)
        from_left = np.hstack([zero_column, q[:, :-1]])
        from_right = np.hstack([q[:, 1:], zero_column])
        from_down = np.vstack([np.zeros((1, DETECTORS), dtype=bool), q[:-1]])
        from_up = np.vstack([q[1:], np.zeros((1, DETECTORS), dtype=bool)])
        new = np.select(
            [parent == SELF, parent == LEFT, parent == RIGHT, parent == DOWN, parent == UP],
            [self.p, from_left, from_right, from_down, from_up])
        change = new != q
        self.q = new
        return bool(change.any()), bool(new.any())

    def update_grow(self):
        rows = self.window.rounds
        q = self.q.astype(np.int32)
        zero_column = np.zeros((rows, 1), dtype=np.int32)
        space_ends = np.hstack([zero_column, q]) + np.hstack([q, zero_column])
        time_ends = q + np.vstack([q[1:], np.zeros((1, DETECTORS), dtype=np.int32)])
        space_before, time_before = self.grown()
        self.g_space = np.where(space_before, self.g_space,
                                np.minimum(self.g_space + space_ends, self.w_space))
        self.g_time = np.where(time_before, self.g_time,
                               np.minimum(self.g_time + time_ends, self.w_time))
        space_after, time_after = self.grown()
        return bool((space_after & ~space_before).any() or (time_after & ~time_before).any())

    def peel(self):
        rows = self.window.rounds
        parent = self.parent
        chosen = (parent != SELF) & self.p
        space = np.zeros((rows, QUBITS), dtype=bool)
        space[:, :DETECTORS] |= chosen & (parent == LEFT)
        space[:, 1:] |= chosen & (parent == RIGHT)
        time = chosen & (parent == UP)
        time[:-1] |= (chosen & (parent == DOWN))[1:]
        return space, time


def decode_window(window, events, erasures, lowconf, w_space, w_time):
    """Decode one step. Arrays are indexed [row, detector] and [row, qubit]."""
    array = NodeArray(window, events, erasures, lowconf, w_space, w_time)
    latency = window.reduction_latency
    cycle = window.t_load
    phase = "root"
    update = 0
    flags = []
    odd = []
    settled = False
    phases = []
    overrun = False

    while True:
        if cycle == window.d_end:
            overrun = True
            phases.append((phase, update))
            break

        # a phase that has settled repeats its last state, so its updates are skipped
        if phase == "grow":
            if update == 0:
                flags.append(array.update_grow())
        elif settled:
            flags.append(False)
            odd.append(odd[-1] if odd else False)
        elif phase == "root":
            flags.append(array.update_root())
        elif phase == "up":
            flags.append(array.update_up())
        else:
            changed, any_odd = array.update_down()
            flags.append(changed)
            odd.append(any_odd)
        if phase != "grow" and not flags[-1]:
            settled = True
        cycle += 1

        if phase == "grow":
            if update < latency:
                update += 1
                continue
            next_phase = "root" if flags[0] else "grow"
        else:
            if update < latency or flags[update - latency]:
                update += 1
                continue
            if phase == "root":
                next_phase = "up"
            elif phase == "up":
                next_phase = "down"
            else:
                next_phase = "grow" if odd[update - latency] else "peel"
        phases.append((phase, update + 1))
        if next_phase == "peel":
            break
        phase = next_phase
        update = 0
        flags = []
        odd = []
        settled = False

    space, time = array.peel()
    return Decode(space, time, cycle, overrun, cycle + 1 + window.t_commit, phases)


@dataclass
class Step:
    lane: int
    base: int
    first: bool
    w_space: int
    w_time: int
    reference: int
    carry_in: int
    decode: Decode = None
    words: list = field(default_factory=list)


class Lane:
    def __init__(self, window, index):
        self.window = window
        self.index = index
        self.open = False
        self.next_round = 0
        self.next_base = 0
        self.first = False
        self.store = {}
        self.frame = 0
        self.carry = 0
        self.weight = 0x44
        self.steps_ended = 0
        self.steps_overrun = 0
        self.cycles_last = 0
        self.cycles_longest = 0
        self.rounds_stored = 0
        self.rounds_dropped = 0
        self.late_merged = 0
        self.late_dropped = 0
        self.duplicates = 0
        self.gap = False
        self.words = []
        self.steps = []

    def uncommitted(self):
        return (self.next_round - self.next_base) % 256

    def close(self):
        if self.open:
            self.rounds_dropped = saturate16(self.rounds_dropped + self.uncommitted())
        self.open = False

    def open_stream(self, stamp):
        start = (self.next_round & 0xE0) | stamp
        self.open = True
        self.next_round = start
        self.next_base = start
        self.first = True

    def late_flag(self, stamp, record):
        if not self.open:
            self.late_dropped = saturate16(self.late_dropped + 1)
            return "late dropped"
        delta = ((self.next_round - stamp - 1) % 32) + 1
        if delta > self.uncommitted():
            self.late_dropped = saturate16(self.late_dropped + 1)
            return "late dropped"
        slot = (self.next_round - delta) % 256
        self.store[slot][1] |= (record >> 16) & MASK17
        self.late_merged = saturate16(self.late_merged + 1)
        return "late merged"

    def new_round(self, stamp, record):
        if not self.open:
            kind = "open"
            self.open_stream(stamp)
        elif stamp == (self.next_round - 1) % 32:
            self.duplicates = saturate16(self.duplicates + 1)
            return "duplicate", None
        elif stamp == self.next_round % 32:
            kind = "next"
        else:
            kind = "gap"
            self.close()
            self.gap = True
            self.open_stream(stamp)

        stored = self.next_round
        self.store[stored] = [record & MASK16, (record >> 16) & MASK17, (record >> 33) & MASK16]
        self.next_round = (stored + 1) % 256
        self.rounds_stored = (self.rounds_stored + 1) & MASK16

        step = None
        if stored == (self.next_base + self.window.rounds - 1) % 256:
            step = self.issue()
        return kind, step

    def issue(self):
        window = self.window
        base = self.next_base
        step = Step(self.index, base, self.first, self.weight & 0xF, self.weight >> 4,
                    0, 0 if self.first else self.carry)
        self.next_base = (base + window.half) % 256
        self.first = False

        if step.first:
            step.reference = (self.frame ^ (self.frame >> 1)) & MASK16
        else:
            step.reference = self.store[(base - 1) % 256][0]

        events = np.zeros((window.rounds, DETECTORS), dtype=bool)
        erasures = np.zeros((window.rounds, QUBITS), dtype=bool)
        lowconf = np.zeros((window.rounds, DETECTORS), dtype=bool)
        previous = step.reference
        for row in range(window.rounds):
            outcomes, erased, flagged = self.store[(base + row) % 256]
            bits = outcomes ^ previous
            if row == 0:
                bits ^= step.carry_in
            events[row] = [(bits >> d) & 1 for d in range(DETECTORS)]
            erasures[row] = [(erased >> k) & 1 for k in range(QUBITS)]
            lowconf[row] = [(flagged >> d) & 1 for d in range(DETECTORS)]
            previous = outcomes

        step.decode = decode_window(window, events, erasures, lowconf, step.w_space, step.w_time)
        self.finish(step)
        return step

    def finish(self, step):
        window = self.window
        decode = step.decode
        masks = decode.masks(window.half)
        for row, mask in enumerate(masks):
            last = int(row == window.half - 1)
            word = (int(decode.overrun) << 26) | (last << 25) | (mask << 8) | ((step.base + row) % 256)
            step.words.append(word)
            self.frame ^= mask
        self.carry = decode.carry(window.half)
        self.words.extend(step.words)
        self.steps.append(step)

        self.steps_ended = (self.steps_ended + 1) & MASK16
        if decode.overrun:
            self.steps_overrun = saturate16(self.steps_overrun + 1)
        self.cycles_last = decode.cycles
        self.cycles_longest = max(self.cycles_longest, decode.cycles)


class Decoder:
    """Top-level model. Records and register accesses are applied in the order given."""

    def __init__(self, window=12, label_width=None):
        self.window = Window(window, label_width)
        self.lanes = [Lane(self.window, index) for index in range(LANES)]
        self.lane_enable = 0xFF
        self.dropped_reserved = 0
        self.dropped_disabled = 0
        self.steps = []
        self.words = []

    def record(self, lane, stamp, record):
        """Apply one accepted record and return its classification."""
        if record & RESERVED_MASK:
            self.dropped_reserved = saturate16(self.dropped_reserved + 1)
            return "reserved"
        if not (self.lane_enable >> lane) & 1:
            self.dropped_disabled = saturate16(self.dropped_disabled + 1)
            return "disabled"
        target = self.lanes[lane]
        if record & LATE_BIT:
            return target.late_flag(stamp, record)
        kind, step = target.new_round(stamp, record)
        if step is not None:
            self.steps.append(step)
            self.words.extend((lane << 28) | word for word in step.words)
        return kind

    def rec_data(self, value):
        return self.record((value >> 69) & 7, (value >> 64) & 31, value & ((1 << 64) - 1))

    def apb_write(self, address, data):
        if address == ADDR_LANE_EN:
            new = data & 0xFF
            for lane in self.lanes:
                if not (new >> lane.index) & 1:
                    lane.close()
            self.lane_enable = new
        elif address == ADDR_GAP:
            for lane in self.lanes:
                if (data >> lane.index) & 1:
                    lane.gap = False
        elif ADDR_WEIGHT <= address < ADDR_WEIGHT + 4 * LANES and address % 4 == 0:
            self.lanes[(address - ADDR_WEIGHT) // 4].weight = data & 0xFF

    def apb_read(self, address):
        if address == ADDR_ID:
            return 0xDAF00100 | self.window.rounds
        if address == ADDR_LANE_EN:
            return self.lane_enable
        if address == ADDR_GAP:
            return sum(int(lane.gap) << lane.index for lane in self.lanes)
        if address == ADDR_DROPPED:
            return (self.dropped_disabled << 16) | self.dropped_reserved
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 4 * LANES and address % 4 == 0:
            return self.lanes[(address - ADDR_WEIGHT) // 4].weight
        if ADDR_LANE <= address < ADDR_LANE + LANE_STRIDE * LANES:
            lane = self.lanes[(address - ADDR_LANE) // LANE_STRIDE]
            offset = (address - ADDR_LANE) % LANE_STRIDE
            if offset == OFFSET_STEPS:
                return (lane.steps_overrun << 16) | lane.steps_ended
            if offset == OFFSET_CYCLES:
                return (lane.cycles_longest << 16) | lane.cycles_last
            if offset == OFFSET_ROUNDS:
                return (lane.rounds_dropped << 16) | lane.rounds_stored
            if offset == OFFSET_LATE:
                return (lane.late_dropped << 16) | lane.late_merged
            if offset == OFFSET_DUPS:
                return lane.duplicates
        return 0

    def register_addresses(self):
        addresses = [ADDR_ID, ADDR_LANE_EN, ADDR_GAP, ADDR_DROPPED]
        for lane in range(LANES):
            base = ADDR_LANE + LANE_STRIDE * lane
            addresses += [base + offset for offset in
                          (OFFSET_STEPS, OFFSET_CYCLES, OFFSET_ROUNDS, OFFSET_LATE, OFFSET_DUPS)]
        return addresses

    def registers(self):
        return [(address, self.apb_read(address)) for address in self.register_addresses()]

    @property
    def corr_logical(self):
        return sum((lane.frame & 1) << lane.index for lane in self.lanes)

    def run(self, items):
        """Apply stimulus items (idle, opcode, payload) and return the read checks that fail."""
        mismatches = []
        for idle, opcode, payload in items:
            if opcode == OP_RECORD:
                self.rec_data(payload)
            elif opcode == OP_WRITE:
                self.apb_write((payload >> 32) & 0xFFF, payload & 0xFFFFFFFF)
            elif opcode == OP_READ:
                address = (payload >> 32) & 0xFFF
                value = self.apb_read(address)
                if value != payload & 0xFFFFFFFF:
                    mismatches.append((address, payload & 0xFFFFFFFF, value))
            elif opcode == OP_END:
                break
        return mismatches


def read_stimulus(path):
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            items.append((value >> 80, (value >> 72) & 0xFF, value & ((1 << 72) - 1)))
    return items


def main():
    parser = argparse.ArgumentParser(description="Run the Daffodil-DEC model on a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--window", type=int, default=12)
    arguments = parser.parse_args()

    decoder = Decoder(arguments.window)
    mismatches = decoder.run(read_stimulus(arguments.stimulus))
    for word in decoder.words:
        print(f"word {word:08X}")
    for address, value in decoder.registers():
        print(f"reg {address:03X} {value:08X}")
    print(f"corr_logical {decoder.corr_logical:02X}")
    for address, expected, value in mismatches:
        print(f"read check {address:03X} expects {expected:08X}, model gives {value:08X}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    raise SystemExit(main())
