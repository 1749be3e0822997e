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


def add(*shapes, offsets):
    """Sum of shapes, each starting at its offset."""
    length = max(offset + len(shape) for shape, offset in zip(shapes, offsets))
    total = [0] * length
    for shape, offset in zip(shapes, offsets):
        for index, value in enumerate(shape):
            total[offset + index] += value
    return tuple(total)


class Case:
    def __init__(self, name, summary, slack=2, stall=0):
        self.name = name
        self.summary = summary
        self.notes = []
        self.slack = slack
        self.stall = stall
        self.origin = RESET_CYCLES + 2
        self.resets = [(0, RESET_CYCLES)]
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

    def reset(self, cycle, length):
        bench = self.at(cycle)
        self.resets.append((bench, length))
        self.origin = bench + length + 2
        self.last = max(self.last, bench + length)

    # Rendering

    def render(self, total):
        changes = set()
        for bench, length in self.resets:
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
            for start, length in self.resets:
                if start <= bench < start + length:
                    rst_n = 0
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
                            ro_ready=ready, rst_n=rst_n)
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

EVEN = tuple(range(0, WIRE_COUNT, 2))
ODD = tuple(range(1, WIRE_COUNT, 2))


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
    case = Case("pileup", "pile-up separation, the worked example and the rise minimum")
    case.note("wires 1, 3, 5: a second pulse 10, 8 and 12 samples after the first on its tail, "
              "two records each, only the second flagged")
    case.note("wire 7: a second pulse 5 samples after the first, the first hit cut short and both flagged")
    case.note("wire 9: the worked example of the specification on a baseline of 0 with threshold 20, "
              "one record with charge 636")
    case.note("wires 11 and 13: a rise of 7 and of 8 (the rise minimum) after the window, "
              "one record and two records")
    case.note("wires 16 and 18: a rise of 7 and of 8 inside the window, one record, and a cut-short "
              "hit with its successor, both flagged")
    case.note("only non-neighbor wires fire, so no segment is expected")
    case.baseline([9], 0)
    case.write(20, 0x009, 0x800 | 20)
    case.pulse(1, 200, add(LONG, CLEAN, offsets=(0, 10)))
    case.pulse(3, 200, add(LONG, CLEAN, offsets=(0, 8)))
    case.pulse(5, 200, add(LONG, CLEAN, offsets=(0, 12)))
    case.pulse(7, 200, add(LONG, CLEAN, offsets=(0, 5)))
    case.pulse(9, 200, SPEC_TAIL)
    case.pulse(11, 200, RISE_BELOW)
    case.pulse(13, 200, RISE_AT)
    case.accept(400, 192 + 64)
    case.pulse(16, 700, EARLY_BELOW)
    case.pulse(18, 700, EARLY_AT)
    case.accept(900, 692 + 64)
    return case


def pedestal():
    case = Case("pedestal", "pedestal time constant changes, baseline steps and the clean-pulse charge")
    case.note("partition 1 (wires 8 to 15) on a baseline of 300: k set to 7, pulses on wires 8, 10 "
              "and 12, then k set to 2 with the partition quiet, and pulses on every wire of it later")
    case.note("pulses on wires 2, 4, 17, 19 and 28 of the other partitions around the write of k = 2")
    case.note("wire 20: a baseline step of +100 (more than the threshold) gives one hit, tracking "
              "resumes after 32 samples, and a pulse 60 cycles after the step is found")
    case.note("wire 18: a baseline step of -100 gives no hit and a later pulse is found")
    case.note("wires 25 (k = 2) and 1 (k = 4): a clean pulse 160, 300, 400 on a flat baseline of 100 "
              "keeps the full charge of 1220")
    case.baseline(range(8, 16), 300)
    case.write(100, 0x041, 7)
    case.pulse(8, 400)
    case.pulse(10, 400)
    case.pulse(12, 400)
    case.accept(600, 392 + 64)
    for wire in (2, 4, 17, 19, 28):
        case.pulse(wire, 1790)
        case.pulse(wire, 1810, SMALL)
    case.write(1800, 0x041, 2)
    case.accept(2000, 1786 + 64)
    for wire in range(8, 16, 2):
        case.pulse(wire, 2000)
    for wire in range(9, 16, 2):
        case.pulse(wire, 2100)
    case.accept(2300, 1992 + 64)
    case.accept(2310, 2092 + 64)

    case.baseline([20], 200, cycle=2500)
    case.baseline([18], 0, cycle=2500)
    case.pulse(20, 2560)
    case.pulse(18, 2560)
    case.accept(2700, 2492 + 64)
    case.accept(2710, 2552 + 64)

    case.write(2800, 0x043, 2)
    case.pulse(25, 3000, STEP_PULSE)
    case.pulse(1, 3000, STEP_PULSE)
    case.accept(3200, 2992 + 64)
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
    return case


def quiet():
    case = Case("quiet", "stale ring entries after 4,096 and 2^18 cycles")
    alias = 1 << 18
    case.note("wire 12 hit at 1918 is read back by its own accept, then an accept 4,182 cycles "
              "later whose 12-bit window covers 1918 again sends only the fresh hit of wire 13, "
              "and wire 13 (4,101 cycles after wire 12) gets no segment")
    case.note("wire 4 hit at cycle 100 stays the newest entry of its ring while the block is quiet "
              "for 2^18 cycles, so the sweep empties its ring")
    case.note("at the 18-bit alias of that hit, neighbor hits on wires 3 and 5 match nothing and "
              "an accept whose window covers the alias reads only the fresh hits")
    case.note("wire 12 gets a fresh hit next to the 18-bit alias of its swept hit at 1918: an "
              "accept whose window covers both reads only the fresh one, because the sweep "
              "cleared the fill count")
    case.pulse(4, 100)
    case.pulse(12, 1918)
    case.accept(2100, 1908 + 64)
    case.pulse(13, 1918 + 4101)
    case.accept(6100, (1908 + 4096 + 64) & 0xFFF)
    case.pulse(3, alias + 97)
    case.pulse(5, alias + 102)
    case.accept(alias + 300, (80 + 64) & 0xFFF)
    case.pulse(12, alias + 1925)
    case.accept(alias + 2100, (1908 + 64) & 0xFFF)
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
    case = Case("readout", "readout flow control, lost accepts, event numbers and data lost")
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
    return case


def reset():
    case = Case("reset", "resets in mid-traffic and an access in the first cycle after each")
    case.note("epoch 1: a normal event, then an event stalled by ro_ready of which exactly five "
              "words are taken, a queued accept, and pulses in flight when rst_n falls for 16 cycles")
    case.note("epoch 2, cycle 0: a pulse crossing, an accept with T = 0 and the data word of a "
              "packet whose address came in cycle -1, so the word is an orphan and the first "
              "trailer flags it; the cycle-0 hit is read back and makes a segment with wire 10")
    case.note("epoch 2 ends in the same way with a reset of 40 cycles")
    case.note("epoch 3, cycle 0: a pulse crossing, an accept and a packet that sets the segment "
              "window to 8, seen in a segment 7 cycles apart")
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
    return case


def conflict():
    case = Case("conflict", "four-way bank conflicts at the full merger rate, no record lost",
                slack=4, stall=8)
    case.note("segment window 0 and readout width 80")
    case.note("four bursts 16 cycles apart: the even wires fire together and the odd wires one "
              "cycle later, so all four partitions send the same bank sequence at one record "
              "per cycle; one accept reads all 128 records back")
    case.note("neighbor hits are one cycle apart, so no segment comes from the bursts")
    case.note("then wires 7 and 8, 15 and 16, 23 and 24 fire in the same cycle with wires 0, 31 "
              "and 4 to 28 step 8 loading the banks: each boundary pair gives exactly one of two "
              "segment words (an alternative group), depending on the write order")
    case.write(10, 0x050, 0)
    case.write(12, 0x052, 80)
    for burst in range(4):
        for wire in range(WIRE_COUNT):
            case.pulse(wire, 200 + 16 * burst + wire % 2, NARROW)
    case.accept(500, 192 + 64)
    for wire in (7, 8, 15, 16, 23, 24, 0, 31, 4, 12, 20, 28):
        case.pulse(wire, 1000, NARROW)
    case.accept(1300, 992 + 64)
    return case


CASES = [nocontention, workload, pileup, pedestal, times, quiet, config, readout, reset, conflict]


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
