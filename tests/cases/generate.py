#!/usr/bin/env python3
"""Builds the whf_top bench cases in this folder from the descriptions below."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from stimulus import Step, compress, pack, unpack          # noqa: E402
from whf_model import ModelError, Options, simulate        # noqa: E402

WIRE_COUNT = 32
WIRES = 8
RESET_CYCLES = 16
TAIL_CYCLES = 40

BCR = 1
ECR = 2
ADDRESS = 3
DATA = 4

# Pulse shapes, in counts above the baseline
CLEAN = (70, 190, 250, 210, 160, 115, 80, 52, 33, 20, 11, 5, 2)
SMALL = (30, 90, 120, 100, 75, 52, 34, 20, 10, 4)
NARROW = (150, 260, 140, 60, 20, 5)
SPEC_TAIL = (60, 140, 120, 90, 70, 71, 50, 35, 25, 15)


def release_delay(test_mode):
    """Cycles from the release of rst_n to cycle 0. test_mode bypasses both reset
    synchronizers."""
    return 0 if test_mode else 2


def add(*shapes, offsets):
    """Sum of shapes, each starting at its offset."""
    length = max(offset + len(shape) for shape, offset in zip(shapes, offsets))
    total = [0] * length
    for shape, offset in zip(shapes, offsets):
        for index, value in enumerate(shape):
            total[offset + index] += value
    return tuple(total)


class Case:
    def __init__(self, name, summary, slack=2, stall=0, test_mode=0):
        self.name = name
        self.summary = summary
        self.notes = []
        self.slack = slack
        self.stall = stall
        self.origin = RESET_CYCLES + release_delay(test_mode)
        self.resets = [(0, RESET_CYCLES, test_mode)]
        self.baselines = {wire: [(0, 100)] for wire in range(WIRE_COUNT)}
        self.noise = {}
        self.pulses = []
        self.commands = {}
        self.accepts = {}
        self.ready_low = []
        self.ready_toggle = []
        self.last = 0

    # Description

    def note(self, text):
        self.notes.append(text)

    def at(self, cycle):
        bench = self.origin + cycle
        self.last = max(self.last, bench)
        return bench

    def baseline(self, wires, value, cycle=None):
        bench = 0 if cycle is None else self.at(cycle)
        for wire in wires:
            self.baselines[wire].append((bench, value))

    def add_noise(self, wires, first, last, amplitude, seed):
        generator = random.Random(seed)
        for bench in range(self.at(first), self.at(last)):
            self.noise[bench] = {wire: generator.randint(-amplitude, amplitude) for wire in wires}

    def pulse(self, wire, cycle, shape=CLEAN):
        self.pulses.append((wire, self.at(cycle), shape))
        self.at(cycle + len(shape))

    def command(self, cycle, opcode, payload=0):
        bench = self.at(cycle)
        if bench in self.commands:
            raise ValueError(f"{self.name}: two fast commands in cycle {cycle}")
        self.commands[bench] = (opcode << 12) | (payload & 0xFFF)

    def write(self, cycle, address, data):
        self.command(cycle, ADDRESS, address)
        self.command(cycle + 1, DATA, data)

    def accept(self, cycle, stamp):
        self.accepts[self.at(cycle)] = stamp & 0xFFF

    def ready(self, first, last, pattern):
        span = (self.at(first), self.at(last))
        (self.ready_low if pattern == "low" else self.ready_toggle).append(span)

    def reset(self, cycle, length, test_mode=0):
        """test_mode takes its new level in the first cycle of the reset."""
        bench = self.at(cycle)
        self.resets.append((bench, length, test_mode))
        self.origin = bench + length + release_delay(test_mode)
        self.last = max(self.last, bench + length)

    # Rendering

    def render(self, total):
        changes = set()
        for bench, length, _ in self.resets:
            changes.update((bench, bench + length))
        for history in self.baselines.values():
            changes.update(bench for bench, _ in history)
        for first, last in self.ready_low + self.ready_toggle:
            changes.update(range(first, last + 1) if (first, last) in self.ready_toggle else (first, last))
        busy = set(self.noise) | set(self.commands) | set(self.accepts)
        pulse_at = {}
        for wire, bench, shape in self.pulses:
            for index, value in enumerate(shape):
                pulse_at.setdefault(bench + index, []).append((wire, value))
        busy |= set(pulse_at)
        changes |= busy | {bench + 1 for bench in busy}

        cycles = []
        previous = None
        for bench in range(total):
            if previous is not None and bench not in changes:
                cycles.append(previous)
                continue
            rst_n = 1
            test_mode = 0
            for start, length, mode in self.resets:
                if start <= bench < start + length:
                    rst_n = 0
                if start <= bench:
                    test_mode = mode
            samples = []
            for wire in range(WIRE_COUNT):
                value = 0
                for start, level in self.baselines[wire]:
                    if start <= bench:
                        value = level
                samples.append(value)
            for wire, offset in self.noise.get(bench, {}).items():
                samples[wire] += offset
            for wire, value in pulse_at.get(bench, []):
                samples[wire] += value
            samples = tuple(min(1023, max(0, value)) for value in samples)
            ready = 1
            for first, last in self.ready_low:
                if first <= bench < last:
                    ready = 0
            for first, last in self.ready_toggle:
                if first <= bench < last:
                    ready = (bench - first) % 2
            command = self.commands.get(bench)
            stamp = self.accepts.get(bench)
            previous = Step(samples=samples,
                            fcmd_valid=int(command is not None), fcmd_data=command or 0,
                            l1a_valid=int(stamp is not None), l1a_time=stamp or 0,
                            ro_ready=ready, rst_n=rst_n, test_mode=test_mode)
            cycles.append(previous)
        return compress(cycles)


def predict(case, steps):
    base = Options(slack=case.slack, stall=case.stall)
    prediction = simulate(steps, base)
    variants = [
        Options(slack=case.slack, stall=case.stall, config_delay=-4),
        Options(slack=case.slack, stall=case.stall, config_delay=8),
        Options(slack=case.slack, stall=case.stall, arm_rule="updated"),
    ]
    for options in variants:
        other = simulate(steps, options)
        if other.readout != prediction.readout or sorted(other.segments) != sorted(prediction.segments):
            raise ModelError(f"{case.name}: the result depends on {options}")
    return prediction


def build(case):
    # A long idle tail first, then cut to what the outputs need
    steps = case.render(case.last + 20000)
    prediction = predict(case, [unpack(pack(step)) for step in steps])
    total = max(case.last, prediction.finish) + TAIL_CYCLES
    steps = case.render(total)
    steps = [unpack(pack(step)) for step in steps]
    final = predict(case, steps)
    if final.readout != prediction.readout or sorted(final.segments) != sorted(prediction.segments):
        raise ModelError(f"{case.name}: the tail changes the result")
    return steps, final


def write_case(case, steps, prediction):
    base = os.path.join(HERE, case.name)
    with open(base + ".stim", "w") as handle:
        handle.writelines(pack(step) + "\n" for step in steps)
    with open(base + ".ro", "w") as handle:
        handle.writelines(f"{mask:08x}{word:08x}\n" for mask, word in prediction.readout)
    with open(base + ".seg", "w") as handle:
        handle.writelines(f"{tag:08x}{word:08x}\n" for tag, word in prediction.segments)
    cycles = sum(step.cycles for step in steps)
    tags = [tag for tag, _ in prediction.segments]
    groups = len({tag for tag in tags if tag >= 0x100})
    masked = sum(1 for mask, _ in prediction.readout if mask != 0xFFFFFFFF)
    lines = [f"{case.name}: {case.summary}", ""]
    lines += [f"- {note}" for note in case.notes]
    lines += ["",
              f"Generated by generate.py: {len(steps)} steps, {cycles} cycles, "
              f"{len(prediction.readout)} readout words ({masked} with masked bits), "
              f"{tags.count(0)} required segment words, {tags.count(1)} optional, "
              f"{groups} alternative groups.",
              ""]
    with open(base + ".info", "w") as handle:
        handle.write("\n".join(lines))
    return cycles


# Cases

LONG = (80, 200, 260, 230, 190, 160, 135, 115, 100, 88, 78, 70, 63, 57, 50, 44, 38, 30, 20, 10)
RISE_BELOW = (100, 200, 150, 110, 90, 88, 86, 84, 82, 89, 80, 70, 55, 40, 25, 10)
RISE_AT = (100, 200, 150, 110, 90, 88, 86, 84, 82, 90, 80, 70, 55, 40, 25, 10)
EARLY_BELOW = (100, 200, 150, 110, 90, 97, 80, 60, 40, 20, 10)
EARLY_AT = (100, 200, 150, 110, 90, 98, 80, 60, 40, 20, 10)
RISE_20 = (100, 200, 150, 110, 90, 88, 86, 84, 82, 102, 80, 70, 55, 40, 25, 10)
STEP_PULSE = (60, 200, 300, 250, 180, 120, 70, 40, 20, 10)
UNDERSHOOT = (-20, -40, -30, -15, -8, -3)
TRAIN_4 = (300, 200, 150, 300, 200, 150, 300, 200, 150, 300, 200, 150, 60, 20)
TRAIN_10 = (300, 200, 150) * 10 + (60, 20)
RAMP = tuple(15 * step for step in range(1, 35)) + (510, 505, 535, 300, 100, 20)

RISE_1015 = (500, 1000, 700, 1, 1, 1016)
RISE_1014 = (500, 1000, 700, 1, 1, 1015)


def parabola(curve, rise=40):
    """A pulse whose second difference is -curve throughout, then a rise."""
    shape = [100]
    slope = 6 * curve
    for _ in range(12):
        shape.append(shape[-1] + slope)
        slope -= curve
    shape.append(shape[-1] + rise)
    return tuple(shape) + (shape[-1] // 2, 10)


# Shapes for the hit finder on a baseline of 100 with threshold 40 and rise minimum 8. The
# irregular and curved ones put the compares of the finder (rise, peak, threshold) next to
# values that differ in a single bit.
FINDER_SHAPES = (
    CLEAN,
    add(LONG, CLEAN, offsets=(0, 10)),
    add(LONG, CLEAN, offsets=(0, 8)),
    add(LONG, CLEAN, offsets=(0, 12)),
    add(LONG, CLEAN, offsets=(0, 5)),
    RISE_BELOW,
    RISE_AT,
    EARLY_BELOW,
    EARLY_AT,
    (301, 286, 340, 347, 319, 358, 357, 310, 325),
    (39, 117, 157, 131, 98, 68, 44, 26, 13, 5, 0, 0, 0, 0, 42, 127, 169, 141, 106, 73, 48, 28, 14, 5),
    (195, 585, 553, 548, 548, 484, 479, 479, 480, 487, 243, 121, 10),
    (112, 280, 364, 322, 266, 224, 189, 161, 140, 123, 109, 114, 133, 138, 120, 99, 80, 61, 40, 21, 4, 2, 1),
    (196, 210, 259, 200, 200, 210, 249, 221, 202, 227, 202, 201, 177, 221),
    (237, 285, 246, 261, 320, 347, 296, 318, 315, 262),
    (302, 319, 301, 248, 300, 276, 233, 240, 233, 210, 203, 190, 228),
    (239, 719, 718, 716, 715, 715, 699, 697, 698, 349, 174, 10),
    (124, 181, 141, 157, 106),
    (111, 107, 116, 101, 103, 97, 110, 148, 136, 142, 162, 118, 150),
    (243, 219, 212, 257, 304, 319, 345, 344, 327, 384),
    (187, 561, 497, 497, 495, 487, 487, 551, 275, 137, 10),
    (192, 175, 140, 92, 100),
    (76, 230, 222, 226, 482, 514, 257, 128, 10),
    # A crossing while the hit is open
    (150, 260, 20, 150, 100, 50, 10),
    # The peak comes after the hit closed: armed because a hit opened since the crossing
    (50, 80, 110, 140, 170, 200, 230, 260, 290, 300, 290, 280, 275, 274, 300, 200, 100, 10),
    # The same after a crossing into an open hit: never armed
    (150, 20, 60, 90, 120, 150, 180, 210, 240, 270, 300, 290, 280, 275, 274, 300, 200, 100, 10),
    (41,),
    (40,),
    (100, 300, 250, 300, 150, 50, 10),
    parabola(5),
    parabola(3),
    parabola(7),
    parabola(9),
    parabola(6),
    parabola(10),
    (200, 328, 392, 392, 328, 201, 251, 120, 10),
    (300, 556, 684, 684, 556, 301, 351, 150, 10),
    (900, 600, 100, 160, 30),
    (800, 800, 400, 460, 200, 10),
)

EVEN = tuple(range(0, WIRE_COUNT, 2))
ODD = tuple(range(1, WIRE_COUNT, 2))


def read_back(case, first, last, width):
    """Accepts, after the last window has ended, for windows of the given width (equal to
    the offset) that tile [first, last)."""
    starts = range(first, last, width)
    after = starts[-1] + width + 150
    if after - first > 4000:
        raise ValueError(f"{case.name}: a read-back span of {after - first} cycles is too long")
    for index, start in enumerate(starts):
        case.accept(after + index, start + width)


def nocontention():
    case = Case("nocontention", "isolated neighbor hits, one pair or triple at a time")
    case.note("wires 3 and 4, 7 and 8 (a partition boundary), 30 and 31: the later hit 3 or 4 "
              "cycles after the earlier one gives one segment with a left or right match")
    case.note("wires 21, 23 then 22: the middle wire matches on both sides")
    case.note("level-1 accepts read every hit back with the default offset and width")
    case.note("readout offset 8: an accept in cycle 1505 whose window [1497, 1529) holds a hit "
              "before it and one 15 cycles after it, so the event must wait for its hold")
    case.pulse(3, 200)
    case.pulse(4, 203)
    case.pulse(7, 500)
    case.pulse(8, 504)
    case.pulse(21, 800)
    case.pulse(23, 801)
    case.pulse(22, 804)
    case.pulse(31, 1100)
    case.pulse(30, 1104)
    case.accept(400, 192 + 64)
    case.accept(650, 496 + 64)
    case.accept(1000, 792 + 64)
    case.accept(1300, 1092 + 64)
    case.write(1350, 0x051, 8)
    case.pulse(15, 1500)
    case.pulse(17, 1520)
    case.accept(1505, 1505)
    return case


def workload():
    case = Case("workload", "sustained traffic on all 32 wires with noise, conflicts, pile-up and readout",
                slack=4, stall=8)
    case.note("every wire carries noise of +-3 counts on a baseline of 100 in every cycle")
    case.note("random clean, small and narrow pulses on every wire, about one per 150 cycles")
    case.note("every 400 cycles wires w, w+8, w+16 and w+24 fire together (one bank from "
              "each partition), a pile-up pair (10 and 5 samples apart) and a neighbor pair")
    case.note("segment window 20: neighbor pairs 16 cycles apart give required segment words, "
              "closer ones race")
    case.note("a level-1 accept every 700 cycles with readout offset 16 and width 64, so each "
              "window reaches 48 cycles past its accept, and ro_ready toggles for a stretch")
    case.note("write-order races between neighbor wires are alternatives or optional words; no "
              "wire or segment backlog comes near a drop, so the trailer flags are checked exactly")
    end = 4200
    case.add_noise(range(WIRE_COUNT), -2, end, 3, seed=11)
    case.write(10, 0x050, 20)
    case.write(12, 0x051, 16)
    case.write(14, 0x052, 64)
    generator = random.Random(12)
    busy = {wire: [] for wire in range(WIRE_COUNT)}

    def place(wire, cycle, shape):
        busy[wire].append((cycle, shape))

    for index, cycle in enumerate(range(300, end - 400, 400)):
        bank = index % 8
        for partition in range(4):
            place(bank + 8 * partition, cycle, CLEAN)
        pile_wire = (bank + 3 + 8 * (index % 4)) % WIRE_COUNT
        place(pile_wire, cycle + 100, add(LONG, CLEAN, offsets=(0, 10 if index % 2 else 5)))
        pair = (bank * 4 + 1 + index) % (WIRE_COUNT - 1)
        place(pair, cycle + 200, SMALL)
        place(pair + 1, cycle + 203 if index % 2 else cycle + 217, CLEAN)
    shapes = (CLEAN, SMALL, NARROW)
    for wire in range(WIRE_COUNT):
        cycle = generator.randint(40, 160)
        while cycle < end - 400:
            if all(abs(cycle - other) > 45 for other, _ in busy[wire]):
                place(wire, cycle, generator.choice(shapes))
            cycle += generator.randint(100, 220)
    for wire, pulses in busy.items():
        for cycle, shape in pulses:
            case.pulse(wire, cycle, shape)

    for cycle in range(600, end - 200, 700):
        case.accept(cycle, cycle)
    case.ready(1800, 2600, "toggle")
    return case


def pileup():
    case = Case("pileup", "the hit finder on every wire: pile-up, rise minimum, threshold, enable and steps")
    case.note("readout offset and width 1024, and accepts after each part for windows that tile "
              "it, so every record is read back once")
    case.note(f"the even wires, then the odd wires, each run the same train of {len(FINDER_SHAPES)} "
              "shapes on a baseline of 100: clean pulses, tail pile-up 5 to 12 samples apart, "
              "the rise minimum just below and at, a crossing while a hit is open, a peak after "
              "the hit closed with and without a hit opened since the crossing, curves with a "
              "constant second difference, and irregular shapes")
    case.note("every wire: a step of +200 that stays above threshold past the 32 frozen samples, a "
              "pulse while the pedestal tracks, a step back and a pulse on the falling pedestal")
    case.note("every wire on a baseline of 20 with threshold 983: single samples 984 and 983 above "
              "the pedestal, one hit and none; on 100 with threshold 40: 41 and 40")
    case.note("wire 9 on a flat baseline of 0 with threshold 20: the worked example of the "
              "specification, one record with charge 636")
    case.note("every wire on a baseline of 0 with threshold 0 and rise minimum 1015: a rise of 1015 "
              "splits the hit and a rise of 1014 does not")
    case.note("every wire disabled: a pulse opens no hit; a disable written 5 cycles after a "
              "crossing lets the open hit finish; enabled again, a pulse is found")
    width = 1024
    case.write(10, 0x051, width)
    case.write(12, 0x052, width)
    gap = 50

    # Shape trains, even wires then odd wires. Each round is read back after it ends, so that
    # the scans do not compete with its lookups.
    cycle = 100
    for wires in (EVEN, ODD):
        longest = 0
        for order, wire in enumerate(wires):
            at = cycle + 3 * order
            for shape in FINDER_SHAPES:
                case.pulse(wire, at, shape)
                at += len(shape) + gap
            longest = max(longest, at)
        read_back(case, cycle - 20, longest, width)
        cycle = longest + 3300

    # Baseline steps
    trains_end = cycle - 40
    for wire in range(WIRE_COUNT):
        at = cycle + 6 * wire
        case.baseline([wire], 300, cycle=at)
        case.pulse(wire, at + 90, CLEAN)
        case.baseline([wire], 100, cycle=at + 300)
        case.pulse(wire, at + 340, CLEAN)
    cycle += 6 * WIRE_COUNT + 500
    read_back(case, trains_end, cycle, width)
    trains_end = cycle

    # Threshold probes
    for wire in range(WIRE_COUNT):
        case.pulse(wire, cycle + 6 * wire, (41,))
        case.pulse(wire, cycle + 6 * wire + 20, (40,))
    cycle += 6 * WIRE_COUNT + 40
    case.baseline(range(WIRE_COUNT), 20, cycle=cycle)
    cycle += 200
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 0x800 | 983)
    cycle += 2 * WIRE_COUNT + 20
    for wire in range(WIRE_COUNT):
        case.pulse(wire, cycle + 6 * wire, (984,))
        case.pulse(wire, cycle + 6 * wire + 20, (983,))
    cycle += 6 * WIRE_COUNT + 40

    read_back(case, trains_end, cycle, width)
    trains_end = cycle

    # Flat baseline of 0: the worked example, then the rise minimum
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 0x800 | 1023)
    cycle += 2 * WIRE_COUNT + 20
    case.baseline(range(WIRE_COUNT), 0, cycle=cycle)
    cycle += 200
    case.write(cycle, 0x009, 0x800 | 20)
    case.pulse(9, cycle + 20, SPEC_TAIL)
    cycle += 60
    case.write(cycle, 0x044, 1015)
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 + 2 * wire, wire, 0x800)
    cycle += 2 * WIRE_COUNT + 20
    for wire in range(WIRE_COUNT):
        case.pulse(wire, cycle + 15 * wire, RISE_1015)
        case.pulse(wire, cycle + 15 * wire + 8 * WIRE_COUNT + 8, RISE_1014)
    cycle += 23 * WIRE_COUNT + 40

    # Back to a baseline of 100, threshold 40 and rise minimum 8, with the threshold out of
    # reach while the pedestal settles
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 0x800 | 1023)
    cycle += 2 * WIRE_COUNT + 20
    case.baseline(range(WIRE_COUNT), 100, cycle=cycle)
    case.write(cycle + 10, 0x044, 8)
    cycle += 200
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 0x800 | 40)
    cycle += 2 * WIRE_COUNT + 20

    # Enable
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 40)
    cycle += 2 * WIRE_COUNT + 20
    for wire in range(WIRE_COUNT):
        case.pulse(wire, cycle + 6 * wire, CLEAN)
    cycle += 6 * WIRE_COUNT + 40
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 0x800 | 40)
    cycle += 2 * WIRE_COUNT + 20
    for wire in range(WIRE_COUNT):
        at = cycle + 12 * wire
        case.pulse(wire, at, NARROW)
        case.write(at + 4, wire, 40)
    cycle += 12 * WIRE_COUNT + 40
    for wire in range(WIRE_COUNT):
        case.write(cycle + 2 * wire, wire, 0x800 | 40)
    cycle += 2 * WIRE_COUNT + 20
    for wire in range(WIRE_COUNT):
        case.pulse(wire, cycle + 6 * wire, SMALL)
    cycle += 6 * WIRE_COUNT + 40

    read_back(case, trains_end, cycle, width)
    return case


def pedestal():
    case = Case("pedestal", "pedestal tracking with every time constant on every partition, "
                "on baselines that use all ten bits")
    case.note("even wires sit on a baseline of 682 and odd wires on 341, so that every bit of the "
              "shifted sample and of the shifted pedestal takes both values")
    case.note("each partition steps k through all eight values, one value every 300 cycles and "
              "each partition in its own order. Every block ends with a write of k = 0 while the "
              "wires are flat, which sets the pedestal to exactly 64 times the baseline, so that "
              "the next write of k acts on a settled pedestal whenever it takes effect")
    case.note("between the writes, every wire gets clean pulses scaled by 0.6 to 1.6 (reaching the "
              "sample limit of 1023 on the high baseline) and undershoots below the baseline, at "
              "random times, so that the pedestal moves and its value shows in the charge of the "
              "next pulse")
    case.note("readout offset and width 1024, with accepts after the last block for windows that "
              "tile the case")
    block = 300
    width = 1024
    case.write(10, 0x051, width)
    case.write(12, 0x052, width)
    for wire in range(WIRE_COUNT):
        case.baseline([wire], 682 if wire % 2 == 0 else 341)
    first = 100
    for index in range(8):
        at = first + block * index
        for partition in range(4):
            case.write(at + 2 * partition, 0x040 + partition, (index + 3 * partition) % 8)
            case.write(at + block - 40 + 2 * partition, 0x040 + partition, 0)
    for wire in range(WIRE_COUNT):
        generator = random.Random(100 + wire)
        for index in range(8):
            at = first + block * index + 30
            stop = first + block * (index + 1) - 60
            while at < stop:
                if generator.random() < 0.5:
                    factor = generator.uniform(0.6, 1.6)
                    shape = tuple(int(value * factor) for value in CLEAN)
                else:
                    factor = generator.uniform(0.5, 2.0)
                    shape = tuple(int(value * factor) for value in UNDERSHOOT)
                case.pulse(wire, at, shape)
                at += len(shape) + generator.randint(15, 40)
    last = first + 8 * block
    read_back(case, 0, last, width)
    return case


def times():
    case = Case("times", "bunch-counter resets: marks, segment times and accept conversion")
    case.note("bunch-counter reset in cycle 1000 between neighbor hits on wires 13, 14 (before it) "
              "and 10, 11 (across it): segment times against the mark in force at each hit")
    case.note("an accept after that reset reads a window that spans it: record times count from "
              "the new mark, so hits before it wrap to 409x")
    case.note("bunch-counter reset in cycle 3000, then accepts 5 and 6 cycles later: T = 1990 "
              "resolves against the previous mark, T = 2 against the current one")
    case.note("an accept in the same cycle as the bunch-counter reset of cycle 4000 is converted "
              "with the marks before it")
    case.note("neighbor hits on wires 28 and 29 across the reset of cycle 4000")
    case.note("readout offset and width 2048: eight accepts in a row for the window [0x1555, "
              "0x1d55) and eight for [0x2aaa, 0x32aa), after a bunch-counter reset in cycle "
              "0x205f, so that every queue entry holds both windows, both marks and both T. "
              "Hits on the first and last cycle of each window and on the cycles just outside it "
              "make every bit of the start and end of every entry decide a record")
    case.note("segment window 5: for every bank b, two wires of bank b in two partitions hit one "
              "cycle apart, and 4 cycles after the later one the wire left of it and the wire "
              "right of the other hit together, so that one row holds a left and a right lookup "
              "of bank b and both match")
    case.pulse(13, 994)
    case.pulse(10, 997)
    case.pulse(14, 998)
    case.pulse(11, 1001)
    case.command(1000, BCR)
    case.accept(1100, 40)

    case.pulse(20, 2930)
    case.pulse(26, 2950)
    case.command(3000, BCR)
    case.accept(3005, 1990)
    case.accept(3006, 2)

    case.pulse(2, 3950)
    case.pulse(28, 3998)
    case.command(4000, BCR)
    case.accept(4000, 0)
    case.pulse(29, 4002)
    case.accept(4100, 40)

    # Eight queued accepts with one window, twice. The windows have complementary low 12 bits
    # in start and end, and hits on their first and last cycle and just outside them, so that
    # every bit of the start and end of every queue entry decides a record.
    case.write(4300, 0x051, 2048)
    case.write(4302, 0x052, 2048)
    marks = [4000]
    for start, wires in ((0x1555, (1, 5, 9, 13)), (0x2AAA, (17, 21, 25, 29))):
        end = start + 2048
        for wire, cycle in zip(wires, (start - 1, start, end - 1, end)):
            case.pulse(wire, cycle)
        if start == 0x2AAA:
            case.command(0x205F, BCR)
            marks.append(0x205F)
        for index in range(8):
            case.accept(end + 1 + index, (end - marks[-1]) & 0xFFF)

    # Both lookups of a bank in one row
    case.write(16900, 0x051, 64)
    case.write(16902, 0x052, 32)
    case.write(16904, 0x050, 5)
    for bank in range(8):
        at = 17000 + 100 * bank
        # Wire right_ring - 1 looks up right_ring as its right neighbor and wire left_ring + 1
        # looks up left_ring as its left one. Both rings sit in this bank and the two wires in
        # different partitions, so that their writes share a grant cycle.
        pairs = [(bank + 8 * one, bank + 8 * two) for one in range(4) for two in range(4)]
        pairs = [(right_ring, left_ring) for right_ring, left_ring in pairs
                 if right_ring >= 1 and left_ring <= 30 and right_ring != left_ring
                 and (right_ring - 1) // 8 != (left_ring + 1) // 8]
        right_ring, left_ring = pairs[(3 * bank) % len(pairs)]
        case.pulse(right_ring, at)
        case.pulse(left_ring, at - 1)
        case.pulse(right_ring - 1, at + 4)
        case.pulse(left_ring + 1, at + 4)
        case.accept(at + 70, (at + 64 - 8 - marks[-1]) & 0xFFF)
    return case


def quiet():
    case = Case("quiet", "stale ring entries after 4,096 and 2^18 cycles, the sweep of every ring "
                "and marks with high bits")
    alias = 1 << 18
    marks = []

    def stamp(time):
        """T that names the time against the mark in force at it."""
        mark = max([0] + [m for m in marks if m <= time])
        return (time - mark) & 0xFFF

    def bunch_reset(cycle):
        case.command(cycle, BCR)
        marks.append(cycle)

    case.note("wires 3, 4 and 5 have hits at 90, 100 and 110, every other wire at 150 + 10 w, all "
              "read back at once with offset and width 512")
    case.note("wire 12 hit at 1918 is read back by its own accept, then an accept 4,182 cycles "
              "later whose 12-bit window covers 1918 again sends only the fresh hit of wire 13, "
              "and wire 13 (4,101 cycles after wire 12) gets no segment")
    case.note("bunch-counter resets at 0x15555 and 0x2aaaa, each with neighbor hits just before and "
              "after it and a second reset 619 and 638 cycles later, and accepts converted against "
              "the current and against the previous mark, so every bit of both marks takes both "
              "values in the conversion, the segment times and the record times")
    case.note("every ring but those written again is emptied by the sweep long before the 18-bit "
              "alias of its hit")
    case.note("at the 18-bit alias, neighbor hits on wires 3 and 5 match nothing, and accepts whose "
              "windows cover the alias of all the early hits read only the fresh hits")
    case.note("wire 12 gets a fresh hit next to the 18-bit alias of its swept hit at 1918: an "
              "accept whose window covers both reads only the fresh one, because the sweep "
              "cleared the fill count")
    case.write(10, 0x051, 512)
    case.write(12, 0x052, 512)
    case.pulse(3, 90)
    case.pulse(4, 100)
    case.pulse(5, 110)
    for wire in range(WIRE_COUNT):
        if wire not in (3, 4, 5):
            case.pulse(wire, 150 + 10 * wire)
    case.accept(700, 592)
    case.write(800, 0x051, 64)
    case.write(802, 0x052, 32)
    case.pulse(12, 1918)
    case.accept(2100, 1908 + 64)
    case.pulse(13, 1918 + 4101)
    case.accept(6100, (1908 + 4096 + 64) & 0xFFF)

    # Marks with high bits, and the previous mark in use
    for first, second in ((0x15555, 0x15555 + 619), (0x2AAAA, 0x2AAAA + 638)):
        case.pulse(22, first - 2)
        case.pulse(23, first - 1)
        case.pulse(20, first - 3)
        case.pulse(21, first + 1)
        case.pulse(26, first + 40)
        case.pulse(27, first + 43)
        bunch_reset(first)
        case.accept(first + 300, stamp(first + 60))
        case.pulse(9, second - 30)
        bunch_reset(second)
        case.accept(second + 5, stamp(first + 60))
        case.accept(second + 6, stamp(first + 100))
        case.accept(second + 300, stamp(second + 40))

    case.pulse(3, alias + 97)
    case.pulse(5, alias + 102)
    case.accept(alias + 300, stamp(alias + 80 + 64))
    case.write(alias + 400, 0x051, 512)
    case.write(alias + 402, 0x052, 512)
    case.accept(alias + 1000, stamp(alias + 105 + 512))
    case.write(alias + 1100, 0x051, 64)
    case.write(alias + 1102, 0x052, 32)
    case.pulse(12, alias + 1925)
    case.accept(alias + 2100, stamp(alias + 1908 + 64))
    return case


def config():
    case = Case("config", "fast-command configuration packets, discards and register effects")
    case.note("an address cut by a gap and the data word after it, then an orphan data word: "
              "both discarded, the threshold of wire 5 stays 40 and the next trailer flags it")
    case.note("an address followed by a bunch-counter reset: the address is discarded and the "
              "mark moves to cycle 1501")
    case.note("threshold 300 on wire 6 and enable 0 on wire 7 suppress their hits, bit 10 of a "
              "wire register and address 0x060 are ignored")
    case.note("a neighbor pair 9 cycles apart gives no segment with window 4 and one with window 12")
    case.note("readout offset 20 and width 120 move the window of a later accept to cover both pairs")
    case.note("rise minimum 30 suppresses a pile-up split by a rise of 20")
    case.note("an address followed by a reserved opcode is discarded and leaves the window at 12")
    case.command(100, ADDRESS, 0x005)
    case.command(102, DATA, 300)
    case.command(150, DATA, 300)
    case.pulse(5, 300)
    case.accept(500, 292 + 64)

    case.pulse(20, 1000, SMALL)
    case.pulse(21, 1010)
    case.command(1500, ADDRESS, 0x006)
    case.command(1501, BCR)
    case.write(1700, 0x006, 0x800 | 300)
    case.write(1702, 0x007, 0x028)
    case.write(1704, 0x005, 0xC28)
    case.write(1706, 0x060, 0x800)
    case.pulse(5, 1900)
    case.pulse(6, 1900)
    case.pulse(7, 1900)
    case.accept(2100, 1892 + 64 - 1501)

    case.write(2300, 0x006, 0x828)
    case.write(2302, 0x007, 0x828)
    case.write(2400, 0x050, 12)
    case.pulse(6, 2600, SMALL)
    case.pulse(7, 2610)
    case.pulse(20, 2700, SMALL)
    case.pulse(21, 2710)
    case.accept(2900, 2592 + 64 - 1501)

    case.write(3000, 0x051, 20)
    case.write(3002, 0x052, 120)
    case.accept(3300, 2620 - 1501)

    case.write(3500, 0x044, 30)
    case.pulse(25, 3700, RISE_20)
    case.command(3800, ADDRESS, 0x050)
    case.command(3801, 7, 0x000)
    case.pulse(26, 3900, SMALL)
    case.pulse(27, 3910)
    case.accept(4200, 3720 - 1501)
    return case


def readout():
    case = Case("readout", "readout flow control, lost accepts, event numbers, data lost, the "
                "catch-up after a stall and rings that come round while their events wait")
    case.note("readout width 64: every event of the first part holds 32 records of the even wires")
    case.note("three back-to-back events with ro_ready toggling in every cycle")
    case.note("ro_ready low while ten accepts arrive: the first event stalls in its records, eight "
              "wait and the tenth (event 12) is lost, so the stalled event's trailer flags it and "
              "the next accept is event 13")
    case.note("an event-counter reset in the same cycle as an accept numbers that event 0")
    case.note("offset 300 and width 256, twenty hits on wire 0 and two on wire 2 in the window, "
              "and ro_ready low for 33,000 cycles: the stalled event finishes wire 0 and ends "
              "with data lost, and the accept that waited behind it is a header and a "
              "data-lost trailer")
    case.note("offset and width 1024: 66 hits on wire 16, so its ring is full and every entry is "
              "in the window, read back while wire 24 is written every 12 cycles")
    case.note("offset and width 100 from cycle 44,000 on. Every wire gets a clean hit every 128 "
              "cycles, wire w at phase 37 w mod 128, which makes 0.25 hits a cycle and keeps "
              "neighbor hits far apart, and an accept every 600 cycles, whose T reads as its own "
              "cycle, reads the 100 cycles before it")
    case.note("ro_ready low from cycle 50,000 to 51,500 under that load. The events queued behind "
              "the stall cost no more than the others, so the queue drains, no accept is lost up "
              "to cycle 74,000, and every event sends the hits of its window")
    case.write(20, 0x052, 64)
    for wire in EVEN:
        case.pulse(wire, 200, NARROW)
        case.pulse(wire, 230, NARROW)
    case.ready(480, 1500, "toggle")
    case.accept(500, 256)
    case.accept(501, 256)
    case.accept(502, 256)

    for wire in EVEN:
        case.pulse(wire, 2000, NARROW)
        case.pulse(wire, 2030, NARROW)
    case.ready(2300, 3000, "low")
    case.accept(2350, 2064)
    case.accept(2400, 2064)
    for index in range(8):
        case.accept(2410 + 10 * index, 2200 + 64)
    case.accept(5000, 2264)
    for wire in (1, 5, 9):
        case.pulse(wire, 6900)
    case.command(7000, ECR)
    case.accept(7000, 6892 + 64)
    case.accept(7010, 6892 + 64)

    case.write(7600, 0x051, 300)
    case.write(7602, 0x052, 256)
    for index in range(20):
        case.pulse(0, 8000 + 12 * index, NARROW)
    case.pulse(2, 8050, NARROW)
    case.pulse(2, 8100, NARROW)
    case.accept(8300, 8300)
    case.ready(8350, 8350 + 33000, "low")
    case.accept(9000, 8300)
    case.write(9010, 0x053, 0)
    case.accept(9030, 8300)
    case.write(9050, 0x053, 4095)

    # A full ring read to its last entry while the ring eight above it is written
    deep = 41600
    case.write(deep, 0x051, 1024)
    case.write(deep + 2, 0x052, 1024)
    for index in range(66):
        case.pulse(16, deep + 100 + 12 * index, NARROW)
    for index in range(30):
        case.pulse(24, deep + 1150 + 12 * index, NARROW)
    case.accept(deep + 1130, deep + 1124)

    # Steady load and a stall, after which the readout must catch up
    load = 44000
    end = load + 30000
    case.write(load + 10, 0x051, 100)
    case.write(load + 12, 0x052, 100)
    for wire in range(WIRE_COUNT):
        for cycle in range(load + 200 + 37 * wire % 128, end - 300, 128):
            case.pulse(wire, cycle)
    for cycle in range(load + 600, end, 600):
        case.accept(cycle, cycle)
    case.ready(load + 6000, load + 7500, "low")

    # Rings that come round while their events wait, each part after a reset
    case.reset(end + 3000, 16)
    lapped_parts(case)
    case.reset(4000, 16)
    lapstall_part(case)
    case.reset(30250, 16)
    overwritten_part(case)
    return case


def reset():
    case = Case("reset", "resets in func and test mode, in mid-traffic, and an access in the first "
                "cycle after each", test_mode=1)
    case.note("epoch 1: test_mode high from the start and through the first reset, so rst_n acts "
              "on every register directly and cycle 0 is the cycle in which rst_n rises, two "
              "cycles earlier than in func")
    case.note("epochs 1 to 3: readout offset and width 128, written in cycles 20 and 22. Wire w "
              "fires in cycle 100 + 3 w, so every wire but 0 makes a segment with a left match 3 "
              "cycles back, and one accept reads all 32 records back: in test mode their times "
              "and the segment times count from the earlier cycle 0")
    case.note("epoch 2 repeats the pattern in func after a reset with test_mode low, and epoch 3 "
              "in test mode again after a reset with test_mode high. The samples stay on the "
              "baseline from well before each release to well after it")
    case.note("test_mode falls with the reset of 16 cycles that starts epoch 4, and every later "
              "epoch runs in func. Epoch 4: a normal event read with the reset values of offset "
              "and width, then an event stalled by ro_ready of which exactly five words are "
              "taken, a queued accept, and pulses in flight when rst_n falls for 16 cycles")
    case.note("epoch 5, cycle 0: a pulse crossing, an accept with T = 0 and the data word of a "
              "packet whose address came in cycle -1, so the word is an orphan and the first "
              "trailer flags it; the cycle-0 hit is read back and makes a segment with wire 10")
    case.note("epoch 5 ends in the same way with a reset of 40 cycles")
    case.note("epoch 6, cycle 0: a pulse crossing, an accept and a packet that sets the segment "
              "window to 8, seen in a segment 7 cycles apart")
    case.note("epoch 6 then moves every register away from its reset value (window 12, rise "
              "minimum 20, offset 100, width 200, k = 2, thresholds 60, wire 31 disabled), "
              "makes two bunch-counter resets, holds ro_ready low, queues eight accepts, sends an "
              "orphan data word, and lets all 32 wires fire together (every fourth with four "
              "pile-up records) so that record FIFOs, input buffers and the segment FIFO are "
              "loaded when rst_n falls 32 cycles later")
    case.note("epoch 7: an accept with offset and width 4095 reads no record and a clean trailer "
              "numbered 0; pulses of 50 above a baseline step of 10 on every wire (found only "
              "with threshold 40, charge set by k = 4), rises of 8 (split only with rise "
              "minimum 8) and neighbor hits 8 cycles apart (no segment with window 4); an accept "
              "with offset and width 2048 covers the times of epoch 6 and reads only the new "
              "records")
    case.note("epoch 8 starts in the middle of a ramp of 15 counts per cycle on the even wires, "
              "which opened a hit before the reset and stays above threshold through it: it "
              "peaks and rises again by 30 after cycle 0 and gives no record, because the reset "
              "closed the hit and cleared what it had seen. On the odd wires a pulse starts in "
              "cycle -1 and gives no record either, and a pulse on wire 3 in cycle 60 is read "
              "back")
    case.note("epoch 8 then sets the segment window to 0 and lets every wire send four pile-up "
              "records from cycle 500, the odd wires one cycle after the even ones. Every "
              "partition sends the same bank sequence, so the input buffers are loaded when "
              "rst_n falls in cycle 525")
    case.note("epoch 9: wire w fires in cycle 600 + 3 w, and an accept with offset and width "
              "1000 reads exactly these 32 records back from a window that also covers the times "
              "of the burst. A record left behind in an input buffer would reach its ring after "
              "the reset and show up in the event or in place of a new record")

    # Test mode, func and test mode again, with quiet samples around every release
    def pattern():
        case.write(20, 0x051, 128)
        case.write(22, 0x052, 128)
        for wire in range(WIRE_COUNT):
            case.pulse(wire, 100 + 3 * wire)
        read_back(case, 96, 196, 128)

    pattern()
    case.reset(1200, RESET_CYCLES, test_mode=0)
    pattern()
    case.reset(1200, RESET_CYCLES, test_mode=1)
    pattern()
    case.reset(1200, RESET_CYCLES, test_mode=0)

    # Resets in mid-traffic
    case.pulse(2, 200)
    case.pulse(3, 204)
    case.accept(400, 192 + 64)
    case.ready(900, 1500, "low")
    for wire in range(16, 32, 2):
        for cycle in (950, 965, 980):
            case.pulse(wire, cycle, NARROW)
    case.accept(1020, 950 + 64)
    case.ready(1505, 1550, "low")
    case.accept(1510, 950 + 64)
    case.pulse(11, 1530)
    case.pulse(12, 1534)
    case.pulse(9, 1545)
    case.reset(1550, 16)

    case.command(-1, ADDRESS, 0x050)
    case.command(0, DATA, 0)
    case.accept(0, 0)
    case.pulse(9, 0)
    case.pulse(10, 4)
    case.accept(300, 64)
    case.ready(800, 1500, "low")
    for wire in range(16, 32, 2):
        for cycle in (850, 865, 880):
            case.pulse(wire, cycle, NARROW)
    case.accept(920, 850 + 64)
    case.ready(1505, 1600, "low")
    case.pulse(27, 1590)
    case.reset(1600, 40)

    case.write(0, 0x050, 8)
    case.accept(0, 0)
    case.pulse(20, 0)
    case.pulse(21, 7)
    case.accept(300, 64)

    # Every register away from its reset value and every queue loaded when rst_n falls
    case.write(400, 0x050, 12)
    case.write(402, 0x044, 20)
    case.write(404, 0x051, 100)
    case.write(406, 0x052, 200)
    for partition in range(4):
        case.write(408 + 2 * partition, 0x040 + partition, 2)
    for wire in range(WIRE_COUNT):
        case.write(420 + 2 * wire, wire, 0x800 | 60 if wire != 31 else 60)
    case.command(700, BCR)
    case.command(1100, BCR)
    case.ready(1100, 1300, "low")
    for index in range(8):
        case.accept(1150 + index, 1150 - 1100)
    case.command(1190, DATA, 0x123)
    for wire in range(WIRE_COUNT):
        case.pulse(wire, 1200 + wire % 2, TRAIN_4 if wire % 4 == 0 else NARROW)
    case.reset(1232, 16)

    # After it: reset values, empty queues and rings, marks 0 and event 0
    case.write(10, 0x051, 4095)
    case.write(12, 0x052, 4095)
    case.accept(150, 150)
    case.baseline(range(WIRE_COUNT), 110, cycle=300)
    for wire in range(WIRE_COUNT):
        case.pulse(wire, 340 + 10 * wire, (50, 45, 20, 5))
    for wire in range(0, WIRE_COUNT, 4):
        case.pulse(wire, 700 + 10 * wire, RISE_AT)
        case.pulse(wire + 1, 708 + 10 * wire)
    case.write(1000, 0x051, 2048)
    case.write(1002, 0x052, 2048)
    case.accept(2100, 2048)
    case.reset(3000, 16)

    # Across the last reset: a ramp that opened a hit before it and stays above threshold,
    # and a pulse whose first sample above threshold is the sample of cycle -1
    for wire in range(WIRE_COUNT):
        if wire % 2 == 0:
            case.pulse(wire, -30, RAMP)
        else:
            case.pulse(wire, -1, NARROW)
    case.pulse(3, 60)
    case.write(10, 0x051, 200)
    case.write(12, 0x052, 200)
    case.accept(300, 150)

    # Input buffers loaded when rst_n falls
    case.write(400, 0x050, 0)
    for wire in range(WIRE_COUNT):
        case.pulse(wire, 500 + wire % 2, TRAIN_4)
    case.reset(525, 16)

    # After it: only the new records, in a window that also covers the burst
    case.write(10, 0x051, 1000)
    case.write(12, 0x052, 1000)
    for wire in range(WIRE_COUNT):
        case.pulse(wire, 600 + 3 * wire)
    case.accept(1000, 1000)
    return case


def conflict():
    case = Case("conflict", "bank conflicts, full record FIFOs and a full segment FIFO",
                slack=4, stall=8)
    case.note("segment window 0 and readout width 80")
    case.note("four bursts 16 cycles apart: the even wires fire together and the odd wires one "
              "cycle later, so all four partitions send the same bank sequence at one record "
              "per cycle; one accept reads all 128 records back")
    case.note("neighbor hits are one cycle apart, so no segment comes from the bursts")
    case.note("then wires 7 and 8, 15 and 16, 23 and 24 fire in the same cycle with wires 0, 31 "
              "and 4 to 28 step 8 loading the banks: each boundary pair gives exactly one of two "
              "segment words (an alternative group), depending on the write order")
    case.note("each partition in turn: all its wires send ten pile-up records 3 cycles apart, the "
              "odd wires one cycle after the even ones, so the merger falls behind, the record "
              "FIFOs fill to four and the later records are dropped; the records that remain are "
              "read back and the trailer flags the drop")
    case.note("partitions 0 and 1, then 2 and 3: four records on every wire, with both partitions "
              "sending the same bank sequence, so hit_ready falls and the record FIFOs fill to "
              "four without a drop")
    case.note("segment window 31: three bursts 10 cycles apart on all wires, partition p one "
              "cycle after partition p - 1, give far more segments than the segment FIFO holds; "
              "the segment words are optional, the drop is flagged in the next trailer")
    case.write(10, 0x050, 0)
    case.write(12, 0x052, 80)
    for burst in range(4):
        for wire in range(WIRE_COUNT):
            case.pulse(wire, 200 + 16 * burst + wire % 2, NARROW)
    case.accept(500, 192 + 64)
    for wire in (7, 8, 15, 16, 23, 24, 0, 31, 4, 12, 20, 28):
        case.pulse(wire, 1000, NARROW)
    case.accept(1300, 992 + 64)

    # One partition at a time: ten records on each of its wires within 30 cycles, more than the
    # merger takes, so every record FIFO fills and drops
    for partition in range(4):
        at = 1500 + 300 * partition
        for local in range(WIRES):
            case.pulse(8 * partition + local, at + local % 2, TRAIN_10)
        case.accept(at + 200, at + 56)

    # Two partitions at a time with the same bank sequence: four records on each wire, so the
    # record FIFOs fill to four behind a held hit_ready, and none can drop
    for pair in range(2):
        at = 2800 + 300 * pair
        for wire in range(16 * pair, 16 * pair + 16):
            case.pulse(wire, at + wire % 2, TRAIN_4)
        case.accept(at + 200, at + 56)

    # Segment window 31 and three bursts of all 32 wires, the partitions one cycle apart: up to
    # four segments per cycle against one sent, so the segment FIFO overflows
    # The readout is idle by then, so the next trailer surely carries the drop.
    case.write(6900, 0x050, 31)
    for burst in range(3):
        for wire in range(WIRE_COUNT):
            case.pulse(wire, 7000 + 10 * burst + wire // WIRES, NARROW)
    case.accept(7200, 6992 + 64)
    case.accept(7400, 7200)
    return case


def limit():
    case = Case("limit", "the record limit: where events are cut, when the limit is taken, a "
                "burst with and without a limit, and reset")
    case.note("readout offset and width 256. Two records on wire 0, two on wire 5 with a newer "
              "hit after the window, and one on wire 9, read by five accepts of one window with "
              "limits 2 (cut on the last record of ring 0), 3 (cut on the first record of ring "
              "5, after the newer entry is skipped), 5 (the event's record count, cut), 6 (no "
              "cut) and 0 (header and trailer only, cut)")
    case.note("limit 20 for an event of 24 records on wires 16 and 20. Limit 4095 is written "
              "after its accept and before its readout, and limit 1 while its scan stalls on "
              "ro_ready low, so it sends 20 records and is cut. Nine accepts of an empty window "
              "arrive during the stall, the ninth is lost, and the cut trailer flags it. A later "
              "accept of the same window takes limit 1")
    case.note("offset and width 1024 and a burst of 16 records on every wire, read by sixteen "
              "accepts 32 cycles apart with no limit, so that seven are lost. A second burst "
              "read in the same way with limit 4 loses none")
    case.note("twenty accepts with limit 0 bring the event number past 63, and event 68, of "
              "limit 4095, reads an empty window and is not cut. The trailers carry the low six "
              "bits of the number")
    case.note("limit 20 again and an event of 24 records that stalls on ro_ready low with five "
              "words taken, a second accept queued behind it, then a reset. After the reset an "
              "event of 24 records is read whole with the limit back at 4095")
    case.write(10, 0x051, 256)
    case.write(12, 0x052, 256)

    # Where the cut falls
    case.pulse(0, 200)
    case.pulse(0, 300)
    case.pulse(5, 250)
    case.pulse(5, 350)
    case.pulse(5, 500)
    case.pulse(9, 280)
    for index, value in enumerate((2, 3, 5, 6, 0)):
        case.write(580 + 50 * index, 0x053, value)
        case.accept(600 + 50 * index, 456)

    # Limit taken at the accept, and an accept lost behind a cut event
    for index in range(12):
        case.pulse(16, 1100 + 12 * index, NARROW)
        case.pulse(20, 1106 + 12 * index, NARROW)
    case.write(1250, 0x053, 20)
    case.accept(1300, 1300)
    case.write(1340, 0x053, 4095)
    case.ready(1400, 2000, "low")
    for index in range(9):
        case.accept(1500 + 10 * index, 1000)
    case.write(1600, 0x053, 1)
    case.accept(2100, 1300)

    # Bursts read without and with a limit
    def burst(at):
        for wire in range(WIRE_COUNT):
            for index in range(16):
                case.pulse(wire, at + 5 * wire + 12 * index, NARROW)

    case.write(2500, 0x051, 1024)
    case.write(2502, 0x052, 1024)
    case.write(2504, 0x053, 4095)
    burst(3000)
    for index in range(16):
        case.accept(3400 + 32 * index, 3380)
    case.write(11900, 0x053, 4)
    burst(12000)
    for index in range(16):
        case.accept(12400 + 32 * index, 12380)

    # Event numbers past 63, with and without a cut
    case.write(13000, 0x053, 0)
    for index in range(20):
        case.accept(13020 + 16 * index, 13000)
    case.write(13400, 0x053, 4095)
    case.write(13402, 0x051, 256)
    case.write(13404, 0x052, 256)
    case.accept(13420, 13420)

    # Reset while a cut event stalls
    case.write(13640, 0x053, 20)
    for index in range(12):
        case.pulse(24, 13700 + 12 * index, NARROW)
        case.pulse(28, 13706 + 12 * index, NARROW)
    case.accept(13900, 13900)
    case.ready(14020, 14500, "low")
    case.ready(14505, 14550, "low")
    case.accept(14050, 13900)
    case.reset(14550, 16)

    case.write(10, 0x051, 256)
    case.write(12, 0x052, 256)
    case.command(20, ADDRESS, 0x053)
    for index in range(12):
        case.pulse(24, 100 + 12 * index, NARROW)
        case.pulse(28, 106 + 12 * index, NARROW)
    case.accept(300, 300)
    return case


def aging():
    case = Case("aging", "events and marks that age past 2^17 and 2^18 cycles while ro_ready is low")
    mark = 64
    alias = 1 << 18
    case.note("a single bunch-counter reset makes cycle 64 the current mark for the whole case, "
              "and the previous mark stays 0")
    case.note("readout offset and width 512. An event with 14 records fills the readout FIFO and "
              "the ro_data register with its header, records and trailer, together with the "
              "header of the next event, and ro_ready stays low from cycle 750 to cycle 263,544. "
              "Every run of the model so holds the scan at the same point")
    case.note("that next event's window [1000, 1512) holds two hits on every odd wire and three "
              "on every even wire, and every wire w gets a new hit in cycle 1000 + 2^18 + 5 + 6 w, "
              "whose 18-bit time lies in the window. The event ends with data lost at its "
              "first read, which waits for room until ro_ready rises, and sends no record. The "
              "new hits came after the event became ready, so they are never read for it")
    case.note("offset 200 and width 150 for six accepts in cycles 100,400 to 100,415, each with "
              "most of a row of hits on every wire. They wait behind the stalled event, between "
              "2^17 and 2^18 cycles past their window ends, and follow it at once as a header "
              "and a data-lost trailer each")
    case.note("hits on wires 23 and 24 in cycles 133,146 and 133,147, 2^17 + 2,011 cycles after "
              "the mark, give one segment, from either wire depending on the write order, whose "
              "time is taken against the mark (2010 or 2011)")
    case.note("offset 100 and width 200 for an accept in cycle a = 64 + 2^18 + 100 with "
              "T = 3000, which reads as cycle a - 1196 against the current mark. Every wire has a "
              "hit in its window [a - 1296, a - 1096), neighbors 6 cycles apart, and the records "
              "carry their times against mark 64 (wire 0 is 2905). A neighbor pair on wires 2 "
              "and 3 before the window, 2^18 - 1,396 cycles after the mark, gives a segment with "
              "time 2700")
    case.note("an accept after the stall reads the new hits with their times against mark 64")

    def accept(cycle, time):
        case.accept(cycle, time - mark)

    case.command(mark, BCR)
    case.write(10, 0x051, 512)
    case.write(12, 0x052, 512)

    # The filler event, then the event held for 2^18 cycles
    for wire in range(14):
        case.pulse(wire, 400 + 6 * wire)
    accept(700, 700)
    start = 1000
    for wire in range(WIRE_COUNT):
        for index in range(3 if wire % 2 == 0 else 2):
            case.pulse(wire, start + 10 + 6 * wire + 150 * index)
    accept(start + 512, start + 512)
    rise = start + alias + 400
    case.ready(750, rise, "low")

    # Events that wait between 2^17 and 2^18 cycles
    case.write(99000, 0x051, 200)
    case.write(99002, 0x052, 150)
    for wire in range(WIRE_COUNT):
        case.pulse(wire, 100205 + 5 * wire)
    for index in range(6):
        accept(100400 + 3 * index, 100400 + 3 * index)

    # A segment 2^17 cycles after the mark
    case.pulse(23, 133146)
    case.pulse(24, 133147)

    # An accept 2^18 cycles after the mark
    case.write(250000, 0x051, 100)
    case.write(250002, 0x052, 200)
    late = mark + alias + 100
    case.pulse(2, late - 1500)
    case.pulse(3, late - 1496)
    for wire in range(WIRE_COUNT):
        case.pulse(wire, late - 1291 + 6 * wire)
    case.accept(late, 3000)

    # New hits whose 18-bit times alias into the held window, read by their own accept
    for wire in range(WIRE_COUNT):
        case.pulse(wire, start + alias + 5 + 6 * wire)
    case.write(263000, 0x051, 512)
    case.write(263002, 0x052, 512)
    accept(rise + 500, start + alias + 500)
    return case


def lapped_parts(case):
    """Rings that come round between an event's start points and its scan, each part after a
    reset of its own."""
    writes = (20, 63, 64, 70, 130)
    case.note("then five parts, each after a reset, with readout offset 235 and width 200. Twenty hits on "
              "wire 0 in cycles 1000 to 1190, ro_ready low from cycle 1228, and accept A in cycle "
              "1230 (T = 1230), whose window holds all twenty, so its scan waits for room. Accept "
              "B in cycle 1240 (T = 530) reads a window that ended long ago and takes its start "
              "points at once, while every ring but ring 0 is still empty")
    case.note("from cycle 1350, after the start points of A and B, k rounds 16 cycles apart of "
              "one hit on each of wires 1 to 31, neighbors 5 or 10 cycles apart, and ro_ready "
              f"high from cycle 1550 + 16 k. The parts take k = {', '.join(map(str, writes))} "
              "in turn, each after a reset. B is a header and a trailer with a count of 0 and no "
              "flag for every k. For k of 64 and more the rings came round before their scan and "
              "are not read, and a ring that came round twice sets no flag because it was empty "
              "at the start point")
    case.note("ten accepts 180 cycles apart from 100 cycles after ro_ready rises, each of an "
              "empty window after the last round, so that every ring ends at its first read. "
              "They all arrive within 1,720 cycles of the rise and none may be lost. A scan that "
              "read the newer entries of rings that came round would spend about 2,000 cycles "
              "on each of A and B and lose at least two of them")
    case.note("a part after a reset, offset 1000 and width 900: 24 hits on wire 0, five on wire 3, five on "
              "wire 4 and two on wire 10, all in the window of T = 1000. ro_ready is low from "
              "cycle 1040 to 2600, and accepts in cycles 1050 and 1100 both read that window. "
              "After their start points ring 3 takes 70 writes and ring 4 takes 40. Both events "
              "send 31 records (none of ring 3) and set ring overwritten")
    case.note("another part, offset 1000 and width 900: an event of 20 records on wire 1 stalls "
              "on ro_ready low from cycle 590. An accept in cycle 1480 (T = 1440) reads 60 hits "
              "on wire 0, four on wire 20 and two on wire 21, and waits behind it while ring 20 "
              "takes 30 writes. ro_ready is high from cycle 2100 to 2160, long enough for the "
              "first event to end and the second to begin its scan, which then waits in ring 0 "
              "until cycle 3060. Ring 20 takes 40 more writes from cycle 2210, so it comes round "
              "while the event is read out. The event sends 62 records (none of ring 20) and "
              "sets ring overwritten")

    for rounds in writes:
        case.write(10, 0x051, 235)
        case.write(12, 0x052, 200)
        for index in range(20):
            case.pulse(0, 1000 + 10 * index, NARROW)
        rise = 1550 + 16 * rounds
        case.ready(1228, rise, "low")
        case.accept(1230, 1230)
        case.accept(1240, 530)
        for round_index in range(rounds):
            for wire in range(1, WIRE_COUNT):
                case.pulse(wire, 1350 + 16 * round_index + 5 * (wire % 3))

        # Cheap accepts that must all fit behind A and B
        for index in range(10):
            at = rise + 100 + 180 * index
            case.accept(at, at)
        case.reset(rise + 5000, 16)

    # Rings that held entries at the start point and came round while the events waited
    case.write(10, 0x051, 1000)
    case.write(12, 0x052, 900)
    for index in range(24):
        case.pulse(0, 200 + 12 * index, NARROW)
    for index in range(5):
        case.pulse(3, 300 + 20 * index, NARROW)
        case.pulse(4, 305 + 20 * index, NARROW)
    case.pulse(10, 320, NARROW)
    case.pulse(10, 340, NARROW)
    case.ready(1040, 2600, "low")
    case.accept(1050, 1000)
    case.accept(1100, 1000)
    for index in range(70):
        case.pulse(3, 1200 + 16 * index, NARROW)
    for index in range(40):
        case.pulse(4, 1205 + 16 * index, NARROW)
    case.reset(3200, 16)

    # A ring that comes round partly while its event waits and partly while it is read out
    case.write(10, 0x051, 1000)
    case.write(12, 0x052, 900)
    for index in range(20):
        case.pulse(1, 100 + 12 * index, NARROW)
    case.ready(590, 2100, "low")
    case.accept(600, 500)
    for index in range(60):
        case.pulse(0, 620 + 12 * index, NARROW)
    for index in range(4):
        case.pulse(20, 700 + 25 * index, NARROW)
    case.pulse(21, 720, NARROW)
    case.pulse(21, 760, NARROW)
    case.accept(1480, 1440)
    for index in range(30):
        case.pulse(20, 1520 + 16 * index, NARROW)
    case.ready(2160, 3060, "low")
    for index in range(40):
        case.pulse(20, 2210 + 16 * index, NARROW)


def lapstall_part(case):
    """A stall under steady load long enough that every waiting event's rings come round."""
    # The stall begins once the slowest readout that the model allows has finished the event
    # before it, and lasts until every waiting event surely finds its rings come round.
    stall = (6750, 20250)
    case.note("a last part after a reset, offset and width 100. From cycle 82 every wire gets a clean hit every 128 cycles, "
              "wire w at phase 16 (3 w mod 8) + 4 (w / 8), which makes 0.25 hits a cycle, keeps "
              "neighbor hits 48 cycles or more apart and the four wires of one bank 4 cycles "
              "apart, so that no lookup finds a partner for both ports of its bank and the "
              "slowest readout that the model allows keeps up. From cycle 682 an accept every "
              "600 cycles, whose T reads as its own cycle, reads the 100 cycles before it")
    case.note(f"ro_ready low from cycle {stall[0]:,} to {stall[1]:,}. The event that "
              "became ready in cycle 6,810 stalls after 16 records, eight accepts wait and the "
              "later ones are lost. When ro_ready rises, the stalled event's next entry has been "
              "overwritten and its other rings have come round, and so have the rings of every "
              "waiting event, so each of those ends with ring overwritten and the waiting ones "
              "send no record")
    case.note(f"the queue then drains at once: no accept is lost after the stall up to cycle "
              f"{stall[1] + 8000:,}, and every event sends the hits of its window")
    end = stall[1] + 8000
    case.write(10, 0x051, 100)
    case.write(12, 0x052, 100)
    for wire in range(WIRE_COUNT):
        phase = 16 * (3 * wire % 8) + 4 * (wire // 8)
        for cycle in range(82 + phase, end - 300, 128):
            case.pulse(wire, cycle)
    for cycle in range(682, end, 600):
        case.accept(cycle, cycle)
    case.ready(stall[0], stall[1], "low")


def overwritten_part(case):
    """Rings overwritten below an event's start point while the event waits, and rings whose
    writes since stop short of it, in two parts after a reset each."""
    case.note("a part after a reset, offset and width 1000: 64 hits on wire 5 from cycle 150, "
              "12 cycles apart, so that its ring is full, and 20 hits on wire 0 from cycle 920. "
              "ro_ready is low from cycle 1200 to 2100. Accept C in cycle 1120 (T = 1120) reads "
              "all of them. Offset and width then go to 500, and accept D in cycle 1150 "
              "(T = 1120) reads the 24 newest hits of wire 5 and those of wire 0. Both take "
              "their start points in cycle 1248, and C stalls in ring 0")
    case.note("ring 5 then takes 20 writes from cycle 1350, which overwrite the 20 oldest "
              "entries that it held at the start point. C sends 20 records of ring 0 and the "
              "44 that are left in ring 5, whose next entry is gone, so its trailer sets ring "
              "overwritten. D's window ends at an older entry that survived, so D sends 44 "
              "records and no flag")
    case.note("another part after a reset: 40 hits on wire 21 from cycle 150 and 40 on wire 12 "
              "from cycle 700, 12 cycles apart, and 20 on wire 0 from cycle 1200. Accept E in "
              "cycle 1400 (T = 1400, offset and width 740) reads wires 0 and 12, and accept F "
              "in cycle 1430 (T = 1400, offset and width 1300) reads all three. ro_ready is low "
              "from cycle 1450 to 2400, and E stalls in ring 0")
    case.note("from cycle 1600, after the start points, ring 12 takes 24 writes, which fill it "
              "exactly, and ring 21 takes 25, one more than its free entries. E sends all 40 "
              "records of ring 12 and no flag. F sends those, the 39 records left in ring 21 "
              "and ring overwritten")

    # A full ring, overwritten below the start point
    case.write(10, 0x051, 1000)
    case.write(12, 0x052, 1000)
    for index in range(64):
        case.pulse(5, 150 + 12 * index, NARROW)
    for index in range(20):
        case.pulse(0, 920 + 9 * index, NARROW)
    case.accept(1120, 1120)
    case.write(1130, 0x051, 500)
    case.write(1132, 0x052, 500)
    case.accept(1150, 1120)
    case.ready(1200, 2100, "low")
    for index in range(20):
        case.pulse(5, 1350 + 16 * index, NARROW)
    case.reset(3500, 16)

    # Rings of 40 entries that take 24 and 25 writes
    case.write(10, 0x051, 740)
    case.write(12, 0x052, 740)
    for index in range(40):
        case.pulse(21, 150 + 12 * index, NARROW)
        case.pulse(12, 700 + 12 * index, NARROW)
    for index in range(20):
        case.pulse(0, 1200 + 9 * index, NARROW)
    case.accept(1400, 1400)
    case.write(1410, 0x051, 1300)
    case.write(1412, 0x052, 1300)
    case.accept(1430, 1400)
    case.ready(1450, 2400, "low")
    for index in range(24):
        case.pulse(12, 1600 + 16 * index, NARROW)
    for index in range(25):
        case.pulse(21, 1605 + 16 * index, NARROW)


CASES = [nocontention, workload, pileup, pedestal, times, quiet, config, readout, reset, conflict,
         limit, aging]


def main():
    selected = sys.argv[1:]
    for factory in CASES:
        case = factory()
        if selected and case.name not in selected:
            continue
        steps, prediction = build(case)
        cycles = write_case(case, steps, prediction)
        print(f"{case.name:14s} {cycles:7d} cycles {len(steps):6d} steps "
              f"{len(prediction.readout):5d} readout words {len(prediction.segments):4d} segment lines")


if __name__ == "__main__":
    main()
