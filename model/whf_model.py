"""Transaction-level reference model of whf_top, for the bench cases."""

import bisect
import itertools
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

from hitfinder import Channel, WireSettings

TIME_MOD = 1 << 18
TIME_HALF = 1 << 17
WIRES = 8
PARTITIONS = 4
WIRE_COUNT = WIRES * PARTITIONS
BANKS = 8
RING_DEPTH = 64
RECORD_FIFO_DEPTH = 4
ACCEPT_QUEUE = 8
EVENT_MASK = (1 << 13) - 1
FRAME_WIRE = 63
HOLD_CYCLES = 128
DATA_LOST_AGE = 1 << 15
SWEEP_AGE_BLOCKS = 17
SWEEP_BLOCK_SHIFT = 12

# Bounds on what the specification leaves to the implementation
WRITE_BOUND = 128           # pins to ring
LOOKUP_BOUND = 24           # write to lookup data
SEGMENT_BOUND = 48          # write to seg_valid
SWEEP_PERIOD = 40           # one visit per ring every 32 cycles, plus pipeline
SLOW_READ = 8               # one readout read at most: the wait for a port and the bank latency
LOOKUP_HOLD = 3             # cycles for which one lookup can keep a readout read off its bank
RING_OVERHEAD = 10          # a ring's start and the return of the read that ends it
CUT_OVERHEAD = 8            # an event's start and trailer, covered by the ring overheads of a
                            # full scan but not by those of an event cut after a ring or two
SEGMENT_FIFO_DEPTH = 16
READOUT_HELD = 17           # words held under a stall: the readout FIFO and the ro_data register
READY_SPREAD = 8            # cycles after its ready cycle by which an event takes its start points
LOOKUP_SPREAD = 4           # extra cycles by which the lookups of two writes can move together

DEFAULTS = {"window": 4, "offset": 64, "width": 32, "limit": 4095, "rise_min": 8, "k": 4,
            "enable": True, "threshold": 40}

OPCODE_BCR = 1
OPCODE_ECR = 2
OPCODE_ADDRESS = 3
OPCODE_DATA = 4

FLAG_BITS = {"hits": 12, "segments": 11, "overwritten": 10, "accept": 9, "lost": 8, "packet": 7,
             "cut": 6}
TRAILER_NUMBER_MASK = 0x3F


class ModelError(Exception):
    """The case depends on timing that the specification does not fix."""


@dataclass
class Options:
    config_delay: int = 0       # cycles after the data word at which a write acts (-4 to 8)
    arm_rule: str = "state"     # see hitfinder.Channel
    slack: int = 2              # write-order margin between neighbor writes, in cycles
    stall: int = 0              # cycles for which the top may hold off records under load, added
                                # to the margins of writes close to backpressure


def signed18(value):
    return ((value + TIME_HALF) % TIME_MOD) - TIME_HALF


# Stimulus timeline

@dataclass
class Epoch:
    index: int
    origin: int                 # bench cycle of cycle 0
    end: int                    # bench cycle of the next reset assertion, or the end
    commands: list = field(default_factory=list)    # (cycle, fcmd_data)
    accepts: list = field(default_factory=list)     # (cycle, T)

    @property
    def last_cycle(self):
        return self.end - self.origin


class Timeline:
    def __init__(self, steps):
        self.steps = steps
        self.starts = []
        bench = 0
        for step in steps:
            self.starts.append(bench)
            bench += step.cycles
        self.total = bench

        # Resets and epochs. With test_mode high rst_n bypasses the synchronizers, so cycle 0
        # is the cycle in which rst_n rises instead of two cycles later.
        releases = []
        asserts = []
        low = True
        previous = None
        for start, step in zip(self.starts, steps):
            if previous is not None and step.test_mode != previous.test_mode and step.rst_n:
                raise ModelError(f"test_mode changes with rst_n high in bench cycle {start}")
            previous = step
            if step.rst_n and low:
                releases.append((start, step.test_mode))
                low = False
            elif not step.rst_n and not low:
                asserts.append(start)
                low = True
        self.asserts = asserts
        self.epochs = []
        for index, (release, test_mode) in enumerate(releases):
            later = [a for a in asserts if a > release]
            end = later[0] if later else self.total
            origin = release if test_mode else release + 2
            self.epochs.append(Epoch(index, origin, end))
            if test_mode:
                self.check_steady(release - 4, release + 4)

        # Fast commands and accepts
        for start, step in zip(self.starts, steps):
            if not step.rst_n or not (step.fcmd_valid or step.l1a_valid):
                continue
            for bench in range(start, start + step.cycles):
                epoch = self.epoch_at(bench)
                if epoch is None:
                    continue
                cycle = bench - epoch.origin
                if step.fcmd_valid:
                    epoch.commands.append((cycle, step.fcmd_data))
                if step.l1a_valid:
                    epoch.accepts.append((cycle, step.l1a_time))

    def check_steady(self, first, last):
        """The specification leaves open which samples around a release in test mode reach
        the hit finders, so they must not change there."""
        seen = set()
        for start, step in zip(self.starts, self.steps):
            if start < last and start + step.cycles > first:
                seen.add(step.samples)
        if len(seen) > 1:
            raise ModelError(f"samples change in bench cycles {first} to {last - 1}, "
                             f"around a release in test mode")

    def epoch_at(self, bench):
        """The epoch whose cycle 0 or later contains this bench cycle, else None."""
        for epoch in self.epochs:
            if epoch.origin <= bench < epoch.end:
                return epoch
        return None

    def phase(self, bench):
        """(epoch, cycle) for a bench cycle with rst_n high, cycle possibly -2 or -1."""
        for epoch in self.epochs:
            if epoch.origin - 2 <= bench < epoch.end:
                return epoch, bench - epoch.origin
        return None, None

    def ready_runs(self):
        return [(start, step.cycles, step.ro_ready, step.rst_n)
                for start, step in zip(self.starts, self.steps)]


# Configuration

@dataclass
class Commands:
    writes: list            # (cycle, address, data)
    discards: list          # cycles
    bcrs: list              # cycles
    ecrs: list              # cycles


def decode_commands(commands):
    writes, discards, bcrs, ecrs = [], [], [], []
    pending = None
    for cycle, data in commands:
        opcode = data >> 12
        payload = data & 0xFFF
        if pending is not None and pending[0] != cycle - 1:
            discards.append(pending[0] + 1)
            pending = None
        if opcode == OPCODE_DATA:
            if pending is not None:
                writes.append((cycle, pending[1], payload))
                pending = None
            else:
                discards.append(cycle)
            continue
        if pending is not None:
            discards.append(cycle)
            pending = None
        if opcode == OPCODE_ADDRESS:
            pending = (cycle, payload)
        elif opcode == OPCODE_BCR:
            bcrs.append(cycle)
        elif opcode == OPCODE_ECR:
            ecrs.append(cycle)
    if pending is not None:
        discards.append(pending[0] + 1)
    return Commands(writes, discards, bcrs, ecrs)


class Registers:
    """Register values of one epoch as a function of the cycle at which they are used."""

    def __init__(self, writes, delay):
        self.delay = delay
        self.wire = [[(-1 << 40, DEFAULTS["enable"], DEFAULTS["threshold"])] for _ in range(WIRE_COUNT)]
        self.k = [[(-1 << 40, DEFAULTS["k"])] for _ in range(PARTITIONS)]
        self.top = {name: [(-1 << 40, DEFAULTS[name])]
                    for name in ("rise_min", "window", "offset", "width", "limit")}
        for cycle, address, data in writes:
            when = cycle + delay
            if address < WIRE_COUNT:
                self.wire[address].append((when, bool(data >> 11 & 1), data & 0x3FF))
            elif 0x40 <= address < 0x40 + PARTITIONS:
                self.k[address - 0x40].append((when, data & 7))
            elif address == 0x44:
                self.top["rise_min"].append((when, data & 0x3FF))
            elif address == 0x50:
                self.top["window"].append((when, data & 0x1F))
            elif address == 0x51:
                self.top["offset"].append((when, data & 0xFFF))
            elif address == 0x52:
                self.top["width"].append((when, data & 0xFFF))
            elif address == 0x53:
                self.top["limit"].append((when, data & 0xFFF))
        self.changes = [sorted({when for when, *_ in self.wire[w]}
                               | {when for when, _ in self.k[w // WIRES]}
                               | {when for when, _ in self.top["rise_min"]})
                        for w in range(WIRE_COUNT)]

    @staticmethod
    def lookup(history, cycle):
        value = history[0]
        for entry in history:
            if entry[0] <= cycle:
                value = entry
        return value

    def value(self, name, cycle):
        return self.lookup(self.top[name], cycle)[1]

    def values_between(self, name, first, last):
        values = {self.value(name, first)}
        for when, value in self.top[name]:
            if first < when <= last:
                values.add(value)
        return values

    def settings(self, wire, cycle):
        _, enable, threshold = self.lookup(self.wire[wire], cycle)
        k = self.lookup(self.k[wire // WIRES], cycle)[1]
        return WireSettings(enable, threshold, k, self.value("rise_min", cycle))

    def next_change(self, wire, cycle):
        changes = self.changes[wire]
        index = bisect.bisect_right(changes, cycle)
        return changes[index] if index < len(changes) else None


RESET_SETTINGS = WireSettings()


# Hit finding

def find_hits(timeline, registers, arm_rule):
    """Records of every epoch, in close order: {epoch index: [Record]}."""
    channels = [Channel(wire, arm_rule) for wire in range(WIRE_COUNT)]
    records = defaultdict(list)
    for start, step in zip(timeline.starts, timeline.steps):
        for wire in range(WIRE_COUNT):
            run_wire(channels[wire], step.samples[wire], start, step.cycles, step.rst_n,
                     timeline, registers, records)
    for epoch_records in records.values():
        epoch_records.sort(key=lambda record: (record.close, record.wire))
    return records


def run_wire(channel, sample, start, count, rst_n, timeline, registers, records):
    bench = start
    end = start + count
    wire = channel.wire
    while bench < end:
        epoch, cycle = (None, None) if not rst_n else timeline.phase(bench)
        if epoch is None or cycle <= -2:
            # Reset: four loads settle the whole history
            if epoch is None:
                stop = end
            else:
                stop = min(end, epoch.origin - 1)
            for _ in range(min(stop - bench, 4)):
                channel.load(sample)
            bench = stop
            continue
        if cycle == -1:
            channel.step(sample, -1, RESET_SETTINGS)
            bench += 1
            continue
        regs = registers[epoch.index]
        stop = min(end, epoch.end)
        while bench < stop:
            cycle = bench - epoch.origin
            before = channel.state()
            found = channel.step(sample, cycle, regs.settings(wire, cycle))
            bench += 1
            if found:
                records[epoch.index].extend(found)
            elif channel.state() == before:
                # Nothing moves until the settings change
                change = regs.next_change(wire, cycle)
                limit = stop if change is None else min(stop, epoch.origin + change)
                bench = max(bench, limit)


# Record path

@dataclass(eq=False)
class Write:
    index: int
    record: object
    estimate: int           # write cycle with the top always ready
    queued: int             # cycles lost to the merger and the crossbar on the way
    maybe_dropped: bool = False
    pressed: bool = False   # the top may have held back records of its partition near it
    sent: int = 0           # merger cycle, which orders the writes of one partition

    @property
    def wire(self):
        return self.record.wire

    @property
    def time(self):
        return self.record.time

    @property
    def latest(self):
        return self.record.time + WRITE_BOUND


PRESSURE_BEFORE = 40        # backpressure this long before a record closes can fill its FIFO
PRESSURE_AFTER = 4


def route_records(records, stall):
    """Write-cycle estimates through the record FIFOs, mergers and bank arbiters, and the
    records dropped at full record FIFOs.

    With the top always ready, the FIFOs and the merger are exact: the merger can take a
    record from the cycle after it closes, and a record is dropped when its FIFO holds four
    records at the start of the cycle in which it closes. The top is always ready while no
    input buffer holds more than one record. Where the estimate shows more, the top may hold
    records back, and a record of that partition close to it is maybe_dropped when its wire
    sent more than four records within its possible wait.
    Returns (writes, dropped): the writes of the records that may reach the rings, and the
    records that are surely dropped."""
    if not records:
        return [], []
    by_close = defaultdict(list)
    for record in records:
        by_close[record.close].append(record)
    fifos = [[deque() for _ in range(WIRES)] for _ in range(PARTITIONS)]
    held = [[0] * WIRES for _ in range(PARTITIONS)]
    last_wire = [WIRES - 1] * PARTITIONS
    buffers = [deque() for _ in range(PARTITIONS)]
    last_partition = [PARTITIONS - 1] * BANKS
    granted = {}
    sent = {}
    full = set()
    pressure = [[] for _ in range(PARTITIONS)]
    cycle = records[0].close + 1
    remaining = len(records)
    while remaining:
        for record in by_close.get(cycle - 1, []):
            partition, local = divmod(record.wire, WIRES)
            if held[partition][local] >= RECORD_FIFO_DEPTH:
                full.add(id(record))
                remaining -= 1
            else:
                fifos[partition][local].append(record)
        for partition in range(PARTITIONS):
            for local in range(WIRES):
                held[partition][local] = len(fifos[partition][local])

        # Bank arbiters
        requests = defaultdict(list)
        for partition, buffer in enumerate(buffers):
            if buffer and buffer[0][1] <= cycle:
                requests[buffer[0][0].wire % BANKS].append(partition)
        for bank, partitions in requests.items():
            order = [(last_partition[bank] + 1 + i) % PARTITIONS for i in range(PARTITIONS)]
            winner = next(p for p in order if p in partitions)
            record, _ = buffers[winner].popleft()
            granted[id(record)] = cycle
            last_partition[bank] = winner
            remaining -= 1

        # Mergers
        for partition in range(PARTITIONS):
            if len(buffers[partition]) >= RECORD_FIFO_DEPTH:
                continue
            for step in range(1, WIRES + 1):
                local = (last_wire[partition] + step) % WIRES
                if fifos[partition][local]:
                    record = fifos[partition][local].popleft()
                    buffers[partition].append((record, cycle + 1))
                    sent[id(record)] = cycle
                    last_wire[partition] = local
                    break
            if len(buffers[partition]) > 1:
                pressure[partition].append(cycle)
        cycle += 1

    writes = []
    dropped = []
    waits = defaultdict(int)
    for record in records:
        if id(record) in sent:
            waits[record.wire] = max(waits[record.wire], sent[id(record)] - record.close)
    for index, record in enumerate(records):
        times = pressure[record.wire // WIRES]
        first = bisect.bisect_left(times, record.close - PRESSURE_BEFORE)
        pressed = first < len(times) and times[first] <= record.close + PRESSURE_AFTER
        # Four entries per wire: under backpressure a record is safe when fewer than four older
        # ones of its wire can still be waiting.
        maybe = False
        if pressed:
            horizon = waits[record.wire] + stall + 8
            recent = [r for r in records
                      if r.wire == record.wire and record.close - horizon <= r.close <= record.close]
            maybe = len(recent) > RECORD_FIFO_DEPTH
        if id(record) in full:
            if not pressed:
                dropped.append(record)
                continue
            estimate = record.close + 2
        else:
            estimate = granted[id(record)]
        write = Write(index, record, estimate, estimate - (record.close + 2))
        write.maybe_dropped = maybe or id(record) in full
        write.pressed = pressed
        write.sent = sent.get(id(record), estimate)
        writes.append(write)
    return writes, dropped


# Segment builder

class EpochState:
    """Rings, lookups and events of one reset epoch."""

    def __init__(self, epoch, commands, registers, writes, options):
        self.epoch = epoch
        self.commands = commands
        self.registers = registers
        self.writes = writes
        self.options = options
        self.by_wire = defaultdict(list)
        for write in writes:
            self.by_wire[write.wire].append(write)
        self.times_cache = {}
        self.bcrs = sorted(commands.bcrs)
        # A readout read waits only while both ports of its bank are taken: by a left and a
        # right lookup of one row, or by a lookup and a write. Only lookups with such a
        # partner near them count.
        sides = (defaultdict(list), defaultdict(list))
        bank_writes = defaultdict(list)
        for write in writes:
            bank_writes[write.wire % BANKS].append(write.estimate)
            for side, neighbor in enumerate((write.wire - 1, write.wire + 1)):
                if 0 <= neighbor < WIRE_COUNT:
                    sides[side][neighbor % BANKS].append(write.estimate)
        near = 4 + options.stall
        self.lookups = defaultdict(list)
        for side in (0, 1):
            for bank, times in sides[side].items():
                partners = sorted(sides[1 - side][bank] + bank_writes[bank])
                for time in times:
                    if (bisect.bisect_right(partners, time + near)
                            > bisect.bisect_left(partners, time - near)):
                        self.lookups[bank].append(time)
        for times in self.lookups.values():
            times.sort()

    def margin(self, first, second):
        stall = self.options.stall if first.pressed or second.pressed else 0
        return self.options.slack + stall + first.queued + second.queued

    def relation(self, write, other):
        """-1 if other is written before write, 1 if after, 0 if the order is open."""
        if (write.wire // WIRES == other.wire // WIRES and not write.pressed and not other.pressed
                and write.sent != other.sent):
            # One partition's records reach the rings in the order its merger sent them
            return -1 if other.sent < write.sent else 1
        margin = self.margin(write, other)
        if other.estimate < write.estimate - margin:
            return -1
        if other.estimate > write.estimate + margin:
            return 1
        return 0

    def mark_for_time(self, time, produced_by):
        marks = [b for b in self.bcrs if b <= time]
        later = [b for b in self.bcrs if time < b <= produced_by]
        if len(later) > 1:
            raise ModelError(f"two bunch-counter resets between time {time} and its output")
        return marks[-1] if marks else 0

    def sweep_time(self, write):
        return ((write.time >> SWEEP_BLOCK_SHIFT) + SWEEP_AGE_BLOCKS) << SWEEP_BLOCK_SHIFT

    def newest_options(self, ring, seen_index, first, last):
        """Possible newest entries of a ring whose writes up to seen_index (exclusive) are
        written, looked up between cycles first and last: a set of Write or None."""
        options = set()
        index = seen_index - 1
        while index >= 0:
            candidate = ring[index]
            sweep = self.sweep_time(candidate)
            if last < sweep:
                options.add(candidate)
            elif first > sweep + SWEEP_PERIOD:
                options.add(None)
            else:
                options.update((candidate, None))
            if not candidate.maybe_dropped:
                return options
            index -= 1
        options.add(None)
        return options

    def lookup_range(self, write):
        return write.estimate, write.latest + LOOKUP_BOUND

    def segment_word(self, write, left, right, window):
        matches = []
        for neighbor in (left, right):
            if neighbor is None:
                matches.append((0, 0))
                continue
            dt = signed18(write.time - neighbor.time)
            matches.append((1, dt) if abs(dt) <= window else (0, 0))
        if not (matches[0][0] or matches[1][0]):
            return None
        mark = self.mark_for_time(write.time, write.latest + SEGMENT_BOUND)
        time = (write.time - mark) & 0xFFF
        return ((write.wire << 26) | (time << 14) | (matches[0][0] << 13) | (matches[1][0] << 12)
                | ((matches[0][1] & 0x3F) << 6) | (matches[1][1] & 0x3F))

    def segment_options(self, write, before):
        """Possible segment words of a write for a given set of writes ordered before it.
        Returns (words, loose): loose when anything but the given order widens the set."""
        first, last = self.lookup_range(write)
        windows = self.registers.values_between("window", first, last)
        sides = []
        for neighbor_wire in (write.wire - 1, write.wire + 1):
            if not 0 <= neighbor_wire < WIRE_COUNT:
                sides.append({None})
                continue
            ring = self.by_wire[neighbor_wire]
            seen = [i for i, other in enumerate(ring) if other.index in before]
            seen_index = seen[-1] + 1 if seen else 0
            sides.append(self.newest_options(ring, seen_index, first, last))
        words = set()
        for left, right, window in itertools.product(sides[0], sides[1], windows):
            words.add(self.segment_word(write, left, right, window))
        loose = len(sides[0]) > 1 or len(sides[1]) > 1 or len(windows) > 1 or write.maybe_dropped
        return words, loose

    def segments(self, reset_at):
        """Segment expectations: (required words, optional words, groups) and drop times."""
        edges = {}
        certain = {}
        for write in self.writes:
            before = set()
            for neighbor_wire in (write.wire - 1, write.wire + 1):
                for other in self.by_wire.get(neighbor_wire, []):
                    relation = self.relation(write, other)
                    if relation < 0:
                        before.add(other.index)
                    elif relation == 0:
                        key = (min(write.index, other.index), max(write.index, other.index))
                        edges[key] = True
            certain[write.index] = before

        # Connected groups of writes with open order
        parent = {write.index: write.index for write in self.writes}

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in edges:
            parent[root(first)] = root(second)
        clusters = defaultdict(list)
        for write in self.writes:
            clusters[root(write.index)].append(write)
        cluster_edges = defaultdict(list)
        for key in edges:
            cluster_edges[root(key[0])].append(key)

        # Every write's possible words, for the backlog estimate
        possible = {}
        loose = set()
        for write in self.writes:
            open_edges = [key for key in edges if write.index in key]
            others = [key[0] if key[1] == write.index else key[1] for key in open_edges]
            if len(others) > 10:
                raise ModelError(f"wire {write.wire} time {write.time}: too many open neighbor writes")
            words = set()
            for chosen in itertools.product((False, True), repeat=len(others)):
                before = set(certain[write.index])
                before.update(other for other, flag in zip(others, chosen) if flag)
                found, widened = self.segment_options(write, before)
                words |= found
                if widened:
                    loose.add(write.index)
            possible[write.index] = words - {None}

        # Reset cuts
        for write in self.writes:
            if reset_at is None or not possible[write.index]:
                continue
            if reset_at <= write.estimate + 2:
                possible[write.index] = set()
            elif reset_at <= write.latest + SEGMENT_BOUND:
                loose.add(write.index)

        # Segment FIFO: 16 entries, one word out per cycle. A burst of producers can overflow it
        # only if more of them than 16 plus the words sent meanwhile can arrive together, with
        # the arrival times shifted by the margins of the writes that make them.
        drop_times = []
        producers = sorted((w for w in self.writes if possible[w.index]), key=lambda w: w.estimate)
        sure = [w.index not in loose and None not in self.segment_options(w, certain[w.index])[0]
                for w in producers]
        for first in range(len(producers)):
            count = 0
            sure_count = 0
            reach = None
            for last in range(first, len(producers)):
                count += 1
                sure_count += sure[last]
                span = producers[last].estimate - producers[first].estimate
                margin = self.margin(producers[first], producers[last]) + LOOKUP_SPREAD
                if span - margin > len(producers) - first:
                    break
                if count > SEGMENT_FIFO_DEPTH + max(0, span - margin):
                    for member in producers[first:last + 1]:
                        loose.add(member.index)
                    reach = (last, sure_count > SEGMENT_FIFO_DEPTH + span + margin + 1)
            if reach is not None:
                last, certain_drop = reach
                drop_times.append((producers[first].estimate, producers[last].latest + SEGMENT_BOUND,
                                   certain_drop))

        required, optional, groups = Counter(), set(), []
        for cluster_root, members in clusters.items():
            keys = cluster_edges.get(cluster_root, [])
            if len(keys) > 12:
                # Too many open pairs to enumerate: every word of the cluster is optional
                for write in members:
                    optional |= possible[write.index]
                continue
            scenarios = []
            for chosen in itertools.product((False, True), repeat=len(keys)):
                # chosen[i]: the lower-indexed write of the pair is written first
                words = Counter()
                for write in members:
                    if write.index in loose or not possible[write.index]:
                        continue
                    before = set(certain[write.index])
                    for (first, second), flag in zip(keys, chosen):
                        if second == write.index and flag:
                            before.add(first)
                        elif first == write.index and not flag:
                            before.add(second)
                    found, _ = self.segment_options(write, before)
                    (word,) = found
                    if word is not None:
                        words[word] += 1
                scenarios.append(words)
            for write in members:
                if write.index in loose:
                    optional |= possible[write.index]
            if not scenarios:
                continue
            common = scenarios[0].copy()
            for words in scenarios[1:]:
                common &= words
            required.update(common)
            rest = [words - common for words in scenarios]
            union = set()
            for words in rest:
                union |= set(words)
            if not union:
                continue
            if all(sum(words.values()) == 1 for words in rest):
                groups.append(sorted(union))
            else:
                optional |= union
        return required, optional, groups, drop_times

    # Readout side

    def marks_at(self, cycle):
        """(current, previous) marks seen by an accept in this cycle."""
        before = [b for b in self.bcrs if b < cycle]
        current = before[-1] if before else 0
        previous = before[-2] if len(before) > 1 else 0
        return current, previous

    def convert(self, cycle, stamp):
        current, previous = self.marks_at(cycle)
        candidate = cycle - ((cycle - current - stamp) % 4096)
        if candidate >= current:
            mark, time = current, candidate
        else:
            mark = previous
            time = (current - 1) - ((current - 1 - previous - stamp) % 4096)
        return mark, time

    def live_entries(self, present, scan_cycle):
        """The writes of a ring that the sweep has not emptied away by scan_cycle."""
        following = [w.estimate for w in present[1:]] + [scan_cycle]
        live = []
        for write, after in zip(present, following):
            live.append(write)
            sweep = self.sweep_time(write)
            if after > sweep + SWEEP_PERIOD:
                live = []
            elif after >= sweep:
                raise ModelError(f"ring {write.wire} is swept around cycle {after}")
        return live

    def read_cost(self, wire, first, reads):
        """Upper bound on the cycles that ``reads`` readout reads of one ring take from cycle
        first: one cycle per read and the ring's overhead, plus the cycles that the lookups of
        the ring's bank can hold the reads off their port, at most SLOW_READ per read. An
        empty ring takes one cycle."""
        if reads == 0:
            return 1
        times = self.lookups.get(wire % BANKS, [])
        low = bisect.bisect_left(times, first - LOOKUP_BOUND - self.options.stall - 8)
        cost = reads + RING_OVERHEAD
        for _ in range(8):
            near = bisect.bisect_right(times, first + cost) - low
            longer = reads + RING_OVERHEAD + min(reads * (SLOW_READ - 1), LOOKUP_HOLD * near)
            if longer == cost:
                break
            cost = longer
        return cost

    def start_entries(self, wire, ready):
        """The live entries of ring ``wire`` at a start point taken in cycle ``ready``, oldest
        first: (surely, possibly), for the writes surely before it and for those that may be."""
        ring = self.by_wire.get(wire, [])

        # A write comes after its record closes, and a record closes within a few cycles of
        # its time, so the writes that can be present all close before the start point.
        closes = self.ring_times(wire)[3]
        ring = ring[:bisect.bisect_left(closes, ready + READY_SPREAD)]
        surely = [w for w in ring if w.latest < ready]
        maybe = [w for w in ring if w.estimate < ready + READY_SPREAD and ready <= w.latest]
        sets = []
        for present in (surely, surely + maybe):
            # Sweeps before the last RING_DEPTH + 1 entries cannot change the newest RING_DEPTH
            present = sorted(present, key=lambda w: w.index)[-(RING_DEPTH + 1):]
            sets.append(self.live_entries(present, ready))
        return sets

    def ring_content(self, wire, event, wanted):
        """The reads of ring ``wire`` for an event: its entries at the event's start point
        (the ring's newest entry in the cycle the event became ready), newest first, up to the
        entry that ends the ring or the ``wanted``-th record. Returns [(kind, write)], kind
        "in", "newer" or "older" than the window."""

        def classify(write):
            if write.time < event.start:
                return "older"
            return "in" if write.time < event.start + event.width else "newer"

        scans = []
        for present in self.start_entries(wire, event.ready):
            scan = []
            found = 0
            for write in reversed(present[-RING_DEPTH:]):
                kind = classify(write)
                scan.append((kind, write))
                if kind == "older":
                    break
                if kind == "in":
                    if write.maybe_dropped:
                        raise ModelError(f"a record of wire {wire} in a readout window may be dropped")
                    found += 1
                    if found == wanted:
                        break
            scans.append(scan)
        records = [[write for kind, write in scan if kind == "in"] for scan in scans]
        if records[0] != records[1]:
            raise ModelError(f"ring {wire} content at the start point in cycle {event.ready} "
                             f"depends on write timing")
        return scans[1]

    def writes_since(self, wire, ready, cycle):
        """(fewest, most) writes to ring ``wire`` after the start point that an event ready
        in cycle ``ready`` took, that are in the ring by ``cycle``."""
        ring = self.by_wire.get(wire, [])
        closes = self.ring_times(wire)[3]
        margin = self.options.slack
        fewest = most = 0
        first = bisect.bisect_left(closes, ready - WRITE_BOUND - margin)
        for write in ring[first:bisect.bisect_right(closes, cycle + margin)]:
            earliest = write.estimate
            latest = max(write.estimate, write.latest)
            if latest >= ready and earliest <= cycle + margin:
                most += 1
            if (earliest > ready + READY_SPREAD + margin and latest < cycle - margin
                    and not write.maybe_dropped):
                fewest += 1
        return fewest, most

    def came_round(self, wire, ready, cycle):
        """Whether ring ``wire`` has taken RING_DEPTH writes or more since the start point of an
        event ready in cycle ``ready``, by ``cycle``, in which the scan comes to it. Returns
        None when it has not, else whether the ring held an entry at the start point, which
        sets ring overwritten. A ring that was empty at the start point gives None as well,
        because it is read the same either way. A count that write timing can put on either
        side of the depth stops the generator."""
        fewest, most = self.writes_since(wire, ready, cycle)
        if most < RING_DEPTH:
            return None

        # A ring empty at the start point is read the same either way
        surely, possibly = self.start_entries(wire, ready)
        if not possibly:
            return None
        if fewest < RING_DEPTH:
            raise ModelError(f"ring {wire} may or may not have come round since the start point "
                             f"of cycle {ready} by cycle {cycle} ({fewest} to {most} writes)")
        held = any(not write.maybe_dropped for write in surely)
        if held != bool(possibly):
            raise ModelError(f"ring {wire} came round, and whether it held an entry at the start "
                             f"point of cycle {ready} depends on write timing")
        return held

    def check_overwrite(self, wire, ready, position, read_cycle):
        """Whether writes after the start point have reached the entry at ``position`` below
        it by read_cycle, so that the ring ends there with ring overwritten. Every entry read
        counts, also a newer one that is skipped. Stops the generator when write timing leaves
        it open."""
        estimates, latests, late, _ = self.ring_times(wire)
        later = (bisect.bisect_right(estimates, read_cycle) - bisect.bisect_left(latests, ready)
                 + sum(1 for w in late if w.latest < ready and w.estimate > read_cycle))
        if later < RING_DEPTH - position:
            return False
        if self.writes_since(wire, ready, read_cycle)[0] >= RING_DEPTH - position:
            return True
        raise ModelError(f"ring {wire} may be overwritten under the scan in cycle {read_cycle}")

    def ring_times(self, wire):
        if wire not in self.times_cache:
            ring = self.by_wire.get(wire, [])
            # Writes estimated past their bound are counted one by one
            self.times_cache[wire] = (sorted(w.estimate for w in ring), sorted(w.latest for w in ring),
                                      [w for w in ring if w.estimate > w.latest],
                                      [w.record.close for w in ring])
        return self.times_cache[wire]


# Readout

@dataclass
class Event:
    ident: int
    epoch: object
    accept: int             # bench cycle
    cycle: int              # epoch cycle of the accept
    number: int
    stamp: int
    mark: int
    time: int               # t_a, epoch cycles
    start: int
    width: int
    limit: int

    @property
    def hold(self):
        return self.start + self.width + HOLD_CYCLES

    @property
    def ready(self):
        """The cycle from which the event is ready, also when it comes after its hold."""
        return max(self.hold, self.cycle)


@dataclass
class SimResult:
    taken: list             # (event ident, kind, payload)
    trailers: dict          # event ident -> (certain flags, possible flags, count, data lost,
                            # cycle, cut, ring overwritten)
    lost: list              # event idents lost
    finish: int             # bench cycle of the last readout activity


class ReadoutSim:
    """Readout engine with a bound on its speed: fast (no read cost) or slow (the read_cost
    bound of every ring), a FIFO depth, and where an event that waits for its hold
    counts: as being read out (hold_in_queue False) or as waiting in the queue."""

    def __init__(self, timeline, states, events, flag_events, fast, depth, hold_in_queue):
        self.timeline = timeline
        self.states = states
        self.events = events
        self.flag_events = flag_events
        self.fast = fast
        self.depth = depth
        self.hold_in_queue = hold_in_queue

    def run(self):
        timeline = self.timeline
        runs = timeline.ready_runs()
        run_index = 0
        arrivals = defaultdict(list)
        for event in self.events:
            arrivals[event.accept].append(event)
        resets = set(timeline.asserts)
        fifo = deque()
        queue = deque()
        current = None
        taken = []
        trailers = {}
        lost = []
        flags_pending = []
        flag_queue = sorted(self.flag_events, key=lambda f: f[1])
        flag_index = 0
        finish = 0
        busy_until = 0
        bench = 0
        arrival_times = sorted(arrivals)
        while bench < timeline.total:
            while run_index + 1 < len(runs) and runs[run_index + 1][0] <= bench:
                run_index += 1
            run_start, run_count, ready, rst_n = runs[run_index]
            run_end = run_start + run_count

            if not rst_n or bench in resets:
                fifo.clear()
                queue.clear()
                current = None
                flags_pending = []
                while flag_index < len(flag_queue) and flag_queue[flag_index][1] <= bench:
                    flag_index += 1
                bench = run_end if not rst_n else bench + 1
                continue

            # Flag events become visible to the next trailer
            while flag_index < len(flag_queue) and flag_queue[flag_index][1] < bench:
                flags_pending.append(flag_queue[flag_index])
                flag_index += 1

            # Word taken
            if ready and fifo:
                taken.append(fifo.popleft())
                finish = bench

            # Accepts
            for event in arrivals.get(bench, []):
                waiting = len(queue)
                if current is not None and current["waiting"] and self.hold_in_queue:
                    waiting += 1
                if waiting >= ACCEPT_QUEUE:
                    lost.append(event.ident)
                    flags_pending.append(("accept", bench, bench, True))
                else:
                    queue.append(event)

            # Engine
            if current is None and queue:
                event = queue.popleft()
                current = {"event": event, "waiting": True, "ring": -1, "words": deque(),
                           "reads": deque(), "count": 0, "lost": False, "overwritten": False}
            if current is not None:
                current, busy_until = self.advance(current, bench, busy_until, fifo, trailers, flags_pending)

            # Skip quiet stretches
            bench += 1
            if not fifo and current is None and not queue:
                upcoming = [t for t in arrival_times if t >= bench]
                target = min(upcoming) if upcoming else timeline.total
                target = min([target] + [a for a in timeline.asserts if a >= bench])
                bench = max(bench, target)
            elif current is not None and not ready and len(fifo) >= self.depth:
                upcoming = [t for t in arrival_times if t >= bench]
                target = min([run_end] + upcoming[:1])
                bench = max(bench, target)
        if fifo or current is not None or queue:
            raise ModelError(f"the readout does not drain before the end of the stimulus "
                             f"({len(fifo)} words in the FIFO, {len(queue)} events queued)")
        return SimResult(taken, trailers, lost, finish)

    def advance(self, current, bench, busy_until, fifo, trailers, flags_pending):
        event = current["event"]
        state = self.states[event.epoch.index]
        cycle = bench - event.epoch.origin
        if current["waiting"]:
            if cycle < event.hold:
                return current, busy_until
            current["waiting"] = False
            current["words"].append((event.ident, "header", None))
            busy_until = bench
            if event.limit == 0:
                current["ring"] = WIRE_COUNT
                busy_until += 0 if self.fast else CUT_OVERHEAD
            elif cycle - event.start >= DATA_LOST_AGE:
                current["lost"] = True
                current["ring"] = WIRE_COUNT

        self.read_entries(current, state, cycle, fifo)

        # One word per cycle into the FIFO
        if current["words"] and len(fifo) < self.depth:
            fifo.append(current["words"].popleft())
        if current["words"] or current["reads"] or bench < busy_until:
            return current, busy_until

        if current["ring"] + 1 < WIRE_COUNT:
            current["ring"] += 1
            ring = current["ring"]
            if cycle - event.start >= DATA_LOST_AGE:
                current["lost"] = True
                current["ring"] = WIRE_COUNT
                return current, busy_until
            # A ring that came round since the start point holds nothing the event may read
            held = state.came_round(ring, event.ready, cycle)
            if held is None:
                scan = state.ring_content(ring, event, event.limit - current["count"])
            else:
                scan = []
                current["overwritten"] |= held
            current["reads"] = deque(scan)
            current["scan_ring"] = ring
            current["ring_start"] = cycle
            current["position"] = 0
            current["cut_ring"] = False
            busy_until = bench + (0 if self.fast else state.read_cost(ring, cycle, len(scan)))
            if current["count"] + sum(kind == "in" for kind, _ in scan) == event.limit:
                current["ring"] = WIRE_COUNT
                current["cut_ring"] = True
                busy_until += 0 if self.fast else CUT_OVERHEAD
            self.read_entries(current, state, cycle, fifo)
            return current, busy_until

        if current["ring"] + 1 >= WIRE_COUNT and "trailer" not in current:
            current["trailer"] = True
            certain = {kind for kind, _, _, sure in flags_pending if sure}
            possible = {kind for kind, _, _, sure in flags_pending}
            cut = current["count"] == event.limit
            trailers[event.ident] = (certain, possible, current["count"], current["lost"], bench,
                                     cut, current["overwritten"])
            flags_pending.clear()
            current["words"].append((event.ident, "trailer", None))
            return current, busy_until
        return None, busy_until

    def read_entries(self, current, state, cycle, fifo):
        """Reads of the ring under scan, in order, each once there is room for what it may
        return. Room counts the ro_data register in both runs, so that a stall holds the scan
        at the same entry in both. Data lost is judged up to the ring's first read, which the
        slow run places at the latest cycle its bound allows, so that an age reached between
        the two runs' reads stops the generator. A read whose entry writes have surely
        reached ends the ring with ring overwritten."""
        event = current["event"]
        reads = current["reads"]
        while reads and len(fifo) + len(current["words"]) < READOUT_HELD:
            position = current["position"]
            ring = current["scan_ring"]
            when = cycle
            if not self.fast:
                first = current["ring_start"]
                when = max(cycle + SLOW_READ, first + state.read_cost(ring, first, position + 1))
            if position == 0 and when - event.start >= DATA_LOST_AGE:
                current["lost"] = True
                current["ring"] = WIRE_COUNT
                reads.clear()
                return
            if state.check_overwrite(ring, event.ready, position, when):
                if current["cut_ring"]:
                    raise ModelError(f"ring {ring} is overwritten under the scan before the cut "
                                     f"that the model placed in it")
                current["overwritten"] = True
                reads.clear()
                return
            kind, write = reads.popleft()
            current["position"] += 1
            if kind == "in":
                current["words"].append((event.ident, "record", write))
                current["count"] += 1


def build_events(timeline, states):
    events = []
    ident = 0
    for epoch in timeline.epochs:
        state = states[epoch.index]
        counter = 0
        ecrs = set(state.commands.ecrs)
        accepts = sorted(epoch.accepts)
        points = sorted(set(ecrs) | {cycle for cycle, _ in accepts})
        by_cycle = defaultdict(list)
        for cycle, stamp in accepts:
            by_cycle[cycle].append(stamp)
        for cycle in points:
            if cycle in ecrs:
                counter = 0
            for stamp in by_cycle.get(cycle, []):
                mark, time = state.convert(cycle, stamp)
                offset = state.registers.value("offset", cycle)
                width = state.registers.value("width", cycle)
                limit = state.registers.value("limit", cycle)
                events.append(Event(ident, epoch, epoch.origin + cycle, cycle, counter, stamp,
                                    mark, time, time - offset, width, limit))
                ident += 1
                counter = (counter + 1) & EVENT_MASK
    return events


def record_word(write, mark):
    record = write.record
    return ((int(record.pile) << 31) | (record.wire << 25) | (((record.time - mark) & 0xFFF) << 13)
            | record.charge)


@dataclass
class Prediction:
    readout: list           # (mask, word)
    segments: list          # (tag, word)
    finish: int             # bench cycle after which nothing more is expected


def simulate(steps, options=None):
    options = options or Options()
    timeline = Timeline(steps)

    decoded = {}
    registers = {}
    for epoch in timeline.epochs:
        decoded[epoch.index] = decode_commands(epoch.commands)
        registers[epoch.index] = Registers(decoded[epoch.index].writes, options.config_delay)

    records = find_hits(timeline, registers, options.arm_rule)

    states = {}
    segment_lines = []
    flag_events = []
    finish = 0
    group_count = 0
    def flag(kind, first, last, sure, epoch):
        # A reset clears the sticky flags, so nothing of an epoch flags a later one
        last = min(last, epoch.end - 1)
        if first <= last:
            flag_events.append((kind, first, last, sure))

    for epoch in timeline.epochs:
        writes, dropped = route_records(records.get(epoch.index, []), options.stall)
        for record in dropped:
            flag("hits", epoch.origin + record.close, epoch.origin + record.close + 4, True, epoch)
        state = EpochState(epoch, decoded[epoch.index], registers[epoch.index], writes, options)
        states[epoch.index] = state
        reset_at = epoch.last_cycle if epoch.end < timeline.total else None
        required, optional, groups, drops = state.segments(reset_at)
        for word in sorted(required):
            segment_lines.extend([(0, word)] * required[word])
        for word in sorted(optional):
            segment_lines.append((1, word))
        for group in groups:
            segment_lines.extend((0x100 + group_count, word) for word in group)
            group_count += 1

        for write in writes:
            if reset_at is None and write.latest + SEGMENT_BOUND + epoch.origin > timeline.total:
                raise ModelError("a segment may come after the end of the stimulus")
            if write.maybe_dropped:
                flag("hits", epoch.origin + write.record.close, epoch.origin + write.latest, False,
                     epoch)
        for first, last, sure in drops:
            flag("segments", epoch.origin + first, epoch.origin + last, sure, epoch)
        for cycle in decoded[epoch.index].discards:
            flag("packet", epoch.origin + cycle, epoch.origin + cycle + 2, True, epoch)
        if writes:
            finish = max(finish, epoch.origin + max(w.latest for w in writes) + SEGMENT_BOUND)

    events = build_events(timeline, states)
    results = []
    for fast, depth, hold_in_queue in ((True, 17, False), (True, 17, True),
                                       (False, 16, False), (False, 16, True)):
        sims = []
        # A flag event with an open time is tried at both ends
        for edge in (1, 2):
            flags = [(kind, first if edge == 1 else last, last, sure)
                     for kind, first, last, sure in flag_events]
            sims.append(ReadoutSim(timeline, states, events, flags, fast, depth, hold_in_queue).run())
        results.extend(sims)

    def outline(result):
        return [(ident, kind, payload.index if payload is not None else None)
                for ident, kind, payload in result.taken]

    reference = results[0]
    for other in results[1:]:
        first, second = outline(reference), outline(other)
        if first != second:
            where = next((i for i, pair in enumerate(zip(first, second)) if pair[0] != pair[1]),
                         min(len(first), len(second)))
            raise ModelError(f"the readout words depend on the readout timing: word {where} is "
                             f"{first[where:where + 1]} or {second[where:where + 1]}")
        if other.lost != reference.lost:
            raise ModelError("lost accepts depend on the readout timing")
        for ident, (_, _, count, lost, _, cut, overwritten) in other.trailers.items():
            ref = reference.trailers.get(ident)
            if ref is not None and ref[2:4] + ref[5:] != (count, lost, cut, overwritten):
                raise ModelError("an event's records depend on the readout timing")

    # A trailer is sent somewhere between its times in the fastest and the slowest run, and a
    # flag cause spread over a stretch of cycles (a burst of drops) can reach any trailer sent
    # after the stretch began whose predecessor may have been sent before it ended.
    sent_range = {}
    for result in results:
        for ident, trailer in result.trailers.items():
            low, high = sent_range.get(ident, (trailer[4], trailer[4]))
            sent_range[ident] = (min(low, trailer[4]), max(high, trailer[4]))
    spread = defaultdict(set)
    previous_low = None
    previous_epoch = None
    for ident in sorted(sent_range, key=lambda ident: sent_range[ident][0]):
        low, high = sent_range[ident]
        epoch = timeline.epoch_at(low)
        if epoch is not previous_epoch:
            previous_low = None
        for kind, first, last, _ in flag_events:
            if (high > first and (epoch is None or last >= epoch.origin)
                    and (previous_low is None or previous_low <= last)):
                spread[ident].add(kind)
        previous_low = low
        previous_epoch = epoch

    by_ident = {event.ident: event for event in events}
    readout = []
    for ident, kind, payload in reference.taken:
        event = by_ident[ident]
        if kind == "header":
            readout.append((0xFFFFFFFF, (FRAME_WIRE << 25) | (event.stamp << 13) | event.number))
        elif kind == "record":
            readout.append((0xFFFFFFFF, record_word(payload, event.mark)))
        else:
            _, _, count, lost, _, cut, overwritten = reference.trailers[ident]
            word = ((1 << 31) | (FRAME_WIRE << 25) | ((count & 0xFFF) << 13)
                    | (event.number & TRAILER_NUMBER_MASK))
            if lost:
                word |= 1 << FLAG_BITS["lost"]
            if overwritten:
                word |= 1 << FLAG_BITS["overwritten"]
            if cut:
                word |= 1 << FLAG_BITS["cut"]
            mask = 0xFFFFFFFF
            for kind_name in ("hits", "segments", "accept", "packet"):
                bit = 1 << FLAG_BITS[kind_name]
                certain = all(kind_name in result.trailers[ident][0] for result in results)
                possible = (any(kind_name in result.trailers[ident][1] for result in results)
                            or kind_name in spread[ident])
                if certain:
                    word |= bit
                elif possible:
                    mask &= ~bit
            readout.append((mask, word))
    finish = max([finish] + [result.finish for result in results])
    return Prediction(readout, segment_lines, finish)
