"""Unit tests of the reference model, with expectations worked out by hand."""

import unittest
from dataclasses import replace

from hitfinder import Channel, Record, WireSettings
from stimulus import MAX_REPEAT, Step, compress, pack, unpack
from whf_model import (EpochState, Event, ModelError, Options, Registers, Timeline, Write,
                       decode_commands, route_records, simulate)

RESET = 16
ORIGIN = RESET + 2
CLEAN = (70, 190, 250, 210, 160, 115, 80, 52, 33, 20, 11, 5, 2)
CLEAN_CHARGE = 70 + 190 + 250 + 210 + 160 + 115 + 80 + 52
NARROW = (150, 260, 140, 60, 20, 5)
OVERWRITTEN = 1 << 10
ACCEPT_LOST = 1 << 9
DATA_LOST = 1 << 8
CUT = 1 << 6


def run_channel(samples, settings, reset_sample=None, first_cycle=-1):
    """Feed one wire: a few reset loads, then samples from first_cycle on."""
    channel = Channel(0)
    for _ in range(4):
        channel.load(samples[0] if reset_sample is None else reset_sample)
    records = []
    for offset, sample in enumerate(samples):
        cycle = first_cycle + offset
        records += channel.step(sample, cycle, settings if cycle >= 0 else WireSettings())
    return records, channel


def stimulus(length, pulses=(), commands=(), accepts=(), ready_low=(), baseline=100):
    """Steps for a run of ``length`` cycles after a 16-cycle reset. Cycles are counted
    from cycle 0 of the specification."""
    samples = {}
    for wire, cycle, shape in pulses:
        for index, value in enumerate(shape):
            samples.setdefault(cycle + index, {})[wire] = baseline + value
    commands = dict(commands)
    accepts = dict(accepts)
    edges = {first for first, _ in ready_low} | {last for _, last in ready_low}
    busy = set(samples) | set(commands) | set(accepts)
    marks = sorted(busy | {c + 1 for c in busy} | edges | {-ORIGIN, -2, length})
    steps = []
    for first, last in zip(marks, marks[1:]):
        if first >= length:
            break
        command = commands.get(first)
        stamp = accepts.get(first)
        ready = int(not any(a <= first < b for a, b in ready_low))
        values = tuple(samples.get(first, {}).get(wire, baseline) for wire in range(32))
        step = Step(samples=values, fcmd_valid=int(command is not None), fcmd_data=command or 0,
                    l1a_valid=int(stamp is not None), l1a_time=stamp or 0, ro_ready=ready,
                    rst_n=int(first >= -2))
        if first in busy:
            steps.append(step)
            first += 1
            step = Step(samples=(baseline,) * 32, ro_ready=ready, rst_n=step.rst_n)
        while first < last:
            count = min(last - first, MAX_REPEAT + 1)
            steps.append(Step(step.samples, ro_ready=step.ro_ready, rst_n=step.rst_n,
                              repeat=count - 1))
            first += count
    return compress(steps)


def header(stamp, number):
    return (63 << 25) | (stamp << 13) | number


def trailer(count, number, flags=0):
    return (1 << 31) | (63 << 25) | (count << 13) | flags | (number & 0x3F)


def record(wire, time, charge, pile=0):
    return (pile << 31) | (wire << 25) | ((time & 0xFFF) << 13) | charge


def words(prediction):
    return [word for _, word in prediction.readout]


class HitFinderTest(unittest.TestCase):
    def test_worked_example(self):
        settings = WireSettings(threshold=20, rise_min=8)
        pulse = [0, 60, 140, 120, 90, 70, 71, 50, 35, 25, 15, 0, 0, 0]
        records, _ = run_channel([0] + pulse, settings)
        self.assertEqual(len(records), 1)
        self.assertEqual(records[0].charge, 636)
        self.assertEqual(records[0].time, 1)
        self.assertFalse(records[0].pile)

    def test_history_sample_is_no_crossing(self):
        # Above threshold already in cycle -1: no rising crossing in cycle 0
        settings = WireSettings()
        records, _ = run_channel([300, 300, 300, 300] + [100] * 20, settings, reset_sample=100)
        self.assertEqual(records, [])
        # Low in cycle -1 and high in cycle 0: a hit at cycle 0
        records, _ = run_channel([100, 300, 300, 300] + [100] * 20, settings, reset_sample=100)
        self.assertEqual([r.time for r in records], [0])

    def test_pedestal_after_reset(self):
        # P = 64 x during reset, and y uses the pedestal three samples back
        _, channel = run_channel([123] * 6, WireSettings())
        self.assertEqual(channel.pedestal, [64 * 123] * 3)

    def test_pedestal_update(self):
        # k = 2: P = P + floor(64 x / 4) - floor(P / 4), from 6400 towards x = 110
        _, channel = run_channel([100] * 5 + [110], WireSettings(k=2), reset_sample=100)
        self.assertEqual(channel.pedestal[0], 6400 + 64 * 110 // 4 - 6400 // 4)

    def test_freeze_lasts_32_samples(self):
        # A step of 100 above a baseline of 100 with k = 4: one hit of 8 x 100, then the
        # pedestal is frozen for 32 samples and tracks again although y stays above 40
        samples = [100] * 5 + [200] * 40
        records, channel = run_channel(samples, WireSettings(), reset_sample=100)
        self.assertEqual([(r.time, r.charge, r.pile) for r in records], [(4, 800, False)])
        pedestal = 6400
        for _ in range(40 - 32):
            pedestal = pedestal + 64 * 200 // 16 - pedestal // 16
        self.assertEqual(channel.pedestal[0], pedestal)

    def test_rise_minimum(self):
        base = [0, 100, 200, 150, 110, 90, 88, 86, 84, 82]
        tail = [80, 70, 55, 40, 25, 10, 0, 0]
        settings = WireSettings(threshold=40, rise_min=8)
        below, _ = run_channel([0] + base + [89] + tail, settings, reset_sample=0)
        at, _ = run_channel([0] + base + [90] + tail, settings, reset_sample=0)
        self.assertEqual([(r.time, r.pile) for r in below], [(1, False)])
        self.assertEqual([(r.time, r.pile) for r in at], [(1, False), (10, True)])

    def test_pile_up_inside_window(self):
        # A rise of 8 in the sixth sample cuts the open hit short: both records flagged
        pulse = [0, 100, 200, 150, 110, 90, 98, 80, 60, 40, 20, 10, 0, 0, 0, 0, 0, 0]
        records, _ = run_channel([0] + pulse, WireSettings(), reset_sample=0)
        self.assertEqual([(r.time, r.pile, r.close) for r in records],
                         [(1, True, 6), (6, True, 13)])
        self.assertEqual(records[0].charge, 100 + 200 + 150 + 110 + 90)

    def test_disabled_wire(self):
        records, _ = run_channel([100, 100] + [100 + v for v in CLEAN] + [100] * 5,
                                 WireSettings(enable=False), reset_sample=100)
        self.assertEqual(records, [])


class CommandTest(unittest.TestCase):
    def test_packets(self):
        commands = [(10, 0x3005), (11, 0x4123),      # write
                    (20, 0x3006), (22, 0x4001),      # gap: both discarded
                    (30, 0x4002),                    # orphan
                    (40, 0x3050), (41, 0x1000),      # address then bunch-counter reset
                    (50, 0x3051), (51, 0x7000)]      # reserved opcode breaks the packet
        decoded = decode_commands(commands)
        self.assertEqual(decoded.writes, [(11, 0x005, 0x123)])
        self.assertEqual(decoded.discards, [21, 22, 30, 41, 51])
        self.assertEqual(decoded.bcrs, [41])

    def test_register_fields(self):
        registers = Registers([(5, 0x003, 0xC2A), (5, 0x041, 0x00F), (5, 0x050, 0x3F),
                               (5, 0x060, 0x001)], delay=0)
        settings = registers.settings(3, 10)
        self.assertEqual((settings.enable, settings.threshold), (True, 0x02A))
        self.assertEqual(registers.settings(9, 10).k, 7)
        self.assertEqual(registers.value("window", 10), 31)
        self.assertEqual(registers.value("window", 4), 4)

    def test_record_limit_register(self):
        registers = Registers([(5, 0x053, 0xABC), (20, 0x053, 0)], delay=0)
        self.assertEqual(registers.value("limit", 4), 4095)
        self.assertEqual(registers.value("limit", 5), 0xABC)
        self.assertEqual(registers.value("limit", 20), 0)


class TimeTest(unittest.TestCase):
    def conversion(self, bcrs, cycle, stamp):
        state = EpochState(None, decode_commands([(b, 0x1000) for b in bcrs]), None, [], Options())
        return state.convert(cycle, stamp)

    def test_conversion(self):
        # Current mark 3000, previous 1000
        self.assertEqual(self.conversion([1000, 3000], 3006, 2), (3000, 3002))
        self.assertEqual(self.conversion([1000, 3000], 3005, 1990), (1000, 2990))
        # An accept in the cycle of a bunch-counter reset uses the marks before it
        self.assertEqual(self.conversion([1000, 3000, 4000], 4000, 0), (3000, 3000))
        # No reset yet: both marks are 0
        self.assertEqual(self.conversion([], 5000, 100), (0, 4196))

    def test_conversion_against_an_old_mark(self):
        # The current mark stays in force however old it is, for accepts 2^17 + 2,251 and
        # 2^18 + 100 cycles after it
        self.assertEqual(self.conversion([64], 133387, 2214), (64, 133350))
        accept = 64 + (1 << 18) + 100
        self.assertEqual(self.conversion([64], accept, 3000), (64, accept - 1196))

    def test_segment_against_an_old_mark(self):
        # Wires 22 and 23 share a partition, so wire 23 surely sees wire 22 four cycles back,
        # 2^17 + 2,014 cycles after the mark
        steps = stimulus(134000, pulses=[(22, 133146, CLEAN), (23, 133150, CLEAN)],
                         commands=[(64, 0x1000)])
        segment = (23 << 26) | (2014 << 14) | (1 << 13) | (4 << 6)
        self.assertEqual(simulate(steps).segments, [(0, segment)])


class ReadoutTest(unittest.TestCase):
    def test_event_words(self):
        steps = stimulus(1500, pulses=[(3, 200, CLEAN), (4, 203, CLEAN)], accepts=[(400, 256)])
        prediction = simulate(steps)
        self.assertEqual(words(prediction), [
            header(256, 0),
            record(3, 200, CLEAN_CHARGE),
            record(4, 203, CLEAN_CHARGE),
            trailer(2, 0)])
        # Wire 4 finds wire 3 three cycles earlier: left match, dt 3
        segment = (4 << 26) | (203 << 14) | (1 << 13) | (3 << 6)
        self.assertEqual(prediction.segments, [(0, segment)])

    def test_window_and_hold(self):
        # Offset 64 and width 32: [t_a - 64, t_a - 32) takes 200 but not 232
        steps = stimulus(1500, pulses=[(3, 200, CLEAN), (5, 232, CLEAN)], accepts=[(300, 264)])
        self.assertEqual(words(simulate(steps)),
                         [header(264, 0), record(3, 200, CLEAN_CHARGE), trailer(1, 0)])

    def test_event_counter_reset_with_accept(self):
        steps = stimulus(2000, accepts=[(100, 50), (200, 50), (300, 50)],
                         commands=[(300, 0x2000)])
        numbers = [word & 0x1FFF for word in words(simulate(steps)) if not word >> 31]
        self.assertEqual(numbers, [0, 1, 0])

    def test_lost_accept(self):
        # Ten accepts while ro_ready is low behind an event of 20 records: eight wait and the
        # tenth is lost, so numbers run 0 to 8, then 10
        pulses = [(wire, 100, CLEAN) for wire in range(0, 32, 2)]
        pulses += [(wire, 120, CLEAN) for wire in range(0, 8, 2)]
        accepts = [(400, 164)] + [(500 + 10 * i, 50) for i in range(9)] + [(2500, 50)]
        commands = [(10, 0x3052), (11, 0x4040)]
        steps = stimulus(6000, pulses=pulses, accepts=accepts, commands=commands,
                         ready_low=[(300, 1000)])
        prediction = simulate(steps)
        headers = [word & 0x1FFF for word in words(prediction) if word >> 25 == 63]
        self.assertEqual(headers, [0, 1, 2, 3, 4, 5, 6, 7, 8, 10])
        first_trailer = next(word for word in words(prediction) if word >> 25 == 0x7F)
        self.assertEqual(first_trailer, trailer(20, 0, flags=1 << 9))

    def test_packet_discard_flag(self):
        steps = stimulus(1500, commands=[(10, 0x4001)], accepts=[(300, 50), (800, 50)])
        trailers = [word for word in words(simulate(steps)) if word >> 25 == 0x7F]
        self.assertEqual(trailers, [trailer(0, 0, flags=1 << 7), trailer(0, 1)])


class StartPointTest(unittest.TestCase):
    @staticmethod
    def ring(times):
        writes = [Write(index, Record(0, time, 100, False, time + 8), time + 10, 0)
                  for index, time in enumerate(times)]
        return EpochState(None, decode_commands([]), None, writes, Options())

    @staticmethod
    def event(accept, start, width):
        return Event(0, None, accept, accept, 0, 0, 0, start + width, start, width, 4095)

    def test_entries_after_ready_are_not_read(self):
        # Window [250, 350), ready in cycle 478, so the write of 700 is not read
        scan = self.ring([100, 300, 420, 700]).ring_content(0, self.event(460, 250, 100), 4095)
        self.assertEqual([(kind, write.time) for kind, write in scan],
                         [("newer", 420), ("in", 300), ("older", 100)])

    def test_late_accept_is_ready_at_once(self):
        scan = self.ring([100, 300, 420, 700]).ring_content(0, self.event(800, 250, 100), 4095)
        self.assertEqual([(kind, write.time) for kind, write in scan],
                         [("newer", 700), ("newer", 420), ("in", 300), ("older", 100)])

    def test_overwrite_below_the_start_point(self):
        # Entry 1 below the start point goes with the 63rd write after it
        state = self.ring([100, 300] + [500 + 20 * index for index in range(63)])
        state.check_overwrite(0, 478, 1, 500 + 20 * 61 + 10)
        with self.assertRaises(ModelError):
            state.check_overwrite(0, 478, 1, 500 + 20 * 62 + 10)

    def test_wait_past_2_18_is_data_lost(self):
        # The first event's header, 14 records and trailer and the second event's header fill
        # the FIFO and ro_data, and the second event waits until 2^18 + 400 cycles after its
        # window start. Its age does not wrap, so it ends with data lost at the first read of
        # ring 0, which waited for room.
        pulses = [(wire, 250 + 6 * wire, CLEAN) for wire in range(14)]
        commands = [(10, 0x3051), (11, 0x4100), (12, 0x3052), (13, 0x4100)]
        rise = 254 + (1 << 18) + 400
        steps = stimulus(rise + 1000, pulses=pulses, commands=commands,
                         accepts=[(500, 500), (510, 510)], ready_low=[(520, rise)])
        records = [record(wire, 250 + 6 * wire, CLEAN_CHARGE) for wire in range(14)]
        self.assertEqual(words(simulate(steps)),
                         [header(500, 0)] + records + [trailer(14, 0), header(510, 1),
                                                       trailer(0, 1, DATA_LOST)])

    def test_data_lost_judged_up_to_the_first_read(self):
        # Twenty records on wire 0 and ro_ready low for 33,000 cycles. The ring's first read
        # came long before, so the ring is read to its end, and ring 1 finds the window start
        # too old.
        pulses = [(0, 1000 + 12 * index, NARROW) for index in range(20)]
        commands = [(10, 0x3051), (11, 0x412C), (12, 0x3052), (13, 0x4100)]
        steps = stimulus(36000, pulses=pulses, commands=commands, accepts=[(1300, 1300)],
                         ready_low=[(1350, 34350)])
        prediction = words(simulate(steps))
        self.assertEqual([word >> 13 & 0xFFF for word in prediction[1:-1]],
                         [1228 - 12 * index for index in range(20)])
        self.assertEqual(prediction[-1], trailer(20, 0, DATA_LOST))


class LapTest(unittest.TestCase):
    # Offset 235 and width 200. Accept A (T = 1230) holds twenty hits of wire 0 and stalls on
    # ro_ready low, and B (T = 530, window [295, 495)) takes its start points in cycle 1240
    # behind it. Ring 5 then takes its writes, 16 cycles apart from cycle 1350, after the
    # start points of both.
    COMMANDS = [(10, 0x3051), (11, 0x40EB), (12, 0x3052), (13, 0x40C8)]

    def waiting_event(self, writes, held):
        """The words after A's header and twenty records."""
        pulses = [(0, 1000 + 10 * index, NARROW) for index in range(20)]
        if held:
            pulses.append((5, 400, CLEAN))
        pulses += [(5, 1350 + 16 * index, NARROW) for index in range(writes)]
        rise = 1550 + 16 * writes
        steps = stimulus(rise + 1500, pulses=pulses, commands=self.COMMANDS,
                         accepts=[(1230, 1230), (1240, 530)], ready_low=[(1228, rise)])
        prediction = words(simulate(steps))
        self.assertEqual([word >> 13 & 0xFFF for word in prediction[1:21]],
                         [1190 - 10 * index for index in range(20)])
        return prediction[21:]

    def test_63_writes_leave_the_start_entry(self):
        self.assertEqual(self.waiting_event(63, held=True),
                         [trailer(20, 0), header(530, 1), record(5, 400, CLEAN_CHARGE),
                          trailer(1, 1)])

    def test_64_writes_skip_a_held_ring(self):
        # The ring is not read, for A (whose window it misses) as for B
        self.assertEqual(self.waiting_event(64, held=True),
                         [trailer(20, 0, OVERWRITTEN), header(530, 1), trailer(0, 1, OVERWRITTEN)])

    def test_empty_ring_sets_no_flag(self):
        for writes in (64, 130):
            self.assertEqual(self.waiting_event(writes, held=False),
                             [trailer(20, 0), header(530, 1), trailer(0, 1)])

    def test_count_against_write_times(self):
        # Writes estimated 10 cycles after their hits, each certain only 128 cycles after it.
        # One entry before the start point of cycle 478, then 64 writes from cycle 510.
        state = StartPointTest.ring([100] + [500 + 20 * index for index in range(64)])
        self.assertIsNone(state.came_round(0, 478, 1767))
        with self.assertRaises(ModelError):
            state.came_round(0, 478, 1780)
        self.assertTrue(state.came_round(0, 478, 1900))
        # An empty ring is read the same whatever its count
        state = StartPointTest.ring([500 + 20 * index for index in range(70)])
        self.assertIsNone(state.came_round(0, 478, 3000))

    def test_overwrite_under_a_stalled_scan(self):
        # Offset 300 and width 256: twenty records on wire 0, of which the header and sixteen
        # fill the FIFO and ro_data. The stall lasts while ring 0 takes 70 newer writes, so the
        # seventeenth read finds its entry overwritten and the ring ends there.
        pulses = [(0, 1000 + 12 * index, NARROW) for index in range(20)]
        pulses += [(0, 1500 + 16 * index, NARROW) for index in range(70)]
        commands = [(10, 0x3051), (11, 0x412C), (12, 0x3052), (13, 0x4100)]
        steps = stimulus(4500, pulses=pulses, commands=commands, accepts=[(1300, 1300)],
                         ready_low=[(1350, 3000)])
        prediction = words(simulate(steps))
        self.assertEqual([word >> 13 & 0xFFF for word in prediction[1:-1]],
                         [1228 - 12 * index for index in range(16)])
        self.assertEqual(prediction[-1], trailer(16, 0, OVERWRITTEN))


class LimitTest(unittest.TestCase):
    # Two records on wire 0 and two on wire 5, all in the window [200, 456) of an accept
    # with T = 456 in cycle 600. The pulses of a wire lie 100 cycles apart, so that the
    # pedestal has settled again for the second one.
    WINDOW = [(10, 0x3051), (11, 0x4100), (12, 0x3052), (13, 0x4100)]
    PULSES = [(0, 200, CLEAN), (0, 300, CLEAN), (5, 250, CLEAN), (5, 350, CLEAN)]
    RECORDS = [record(0, 300, CLEAN_CHARGE), record(0, 200, CLEAN_CHARGE),
               record(5, 350, CLEAN_CHARGE), record(5, 250, CLEAN_CHARGE)]

    def event(self, limit):
        commands = self.WINDOW + ([] if limit is None else [(20, 0x3053), (21, 0x4000 | limit)])
        steps = stimulus(1500, pulses=self.PULSES, commands=commands, accepts=[(600, 456)])
        return words(simulate(steps))

    def test_no_limit(self):
        self.assertEqual(self.event(None), [header(456, 0)] + self.RECORDS + [trailer(4, 0)])

    def test_cut_on_first_record_of_a_ring(self):
        # The example of the specification: ring 0 whole, then the newest record of ring 5
        self.assertEqual(self.event(3), [header(456, 0)] + self.RECORDS[:3] + [trailer(3, 0, CUT)])

    def test_cut_on_last_record_of_a_ring(self):
        self.assertEqual(self.event(2), [header(456, 0)] + self.RECORDS[:2] + [trailer(2, 0, CUT)])

    def test_limit_equal_to_record_count(self):
        # The scan stops at the limit without looking further, so the trailer says cut
        self.assertEqual(self.event(4), [header(456, 0)] + self.RECORDS + [trailer(4, 0, CUT)])
        self.assertEqual(self.event(5), [header(456, 0)] + self.RECORDS + [trailer(4, 0)])

    def test_limit_zero(self):
        self.assertEqual(self.event(0), [header(456, 0), trailer(0, 0, CUT)])

    def test_limits_above_any_event(self):
        for limit in (2048, 2049, 4095):
            self.assertEqual(self.event(limit), self.event(None))

    def test_limit_taken_at_accept(self):
        # The first accept waits for its hold until cycle 584 and the write of limit 1 lands
        # in between, so only the second accept takes it
        commands = self.WINDOW + [(500, 0x3053), (501, 0x4001)]
        steps = stimulus(1500, pulses=self.PULSES, commands=commands,
                         accepts=[(456, 456), (550, 456)])
        self.assertEqual(words(simulate(steps)),
                         [header(456, 0)] + self.RECORDS + [trailer(4, 0),
                          header(456, 1), self.RECORDS[0], trailer(1, 1, CUT)])

    def test_limit_zero_skips_data_lost(self):
        # An event of 20 records on wire 0 stalls for 33,000 cycles, so the windows of the
        # events behind it are more than 2^15 cycles old when they start. Limit 0 reads no
        # ring and judges no data lost, limit 1 finds the data lost at its start.
        pulses = [(0, 1000 + 12 * index, NARROW) for index in range(20)]
        commands = [(10, 0x3051), (11, 0x412C), (12, 0x3052), (13, 0x4100),
                    (1400, 0x3053), (1401, 0x4000), (1500, 0x3053), (1501, 0x4001)]
        steps = stimulus(36000, pulses=pulses, commands=commands,
                         accepts=[(1300, 1300), (1450, 1300), (1550, 1300)],
                         ready_low=[(1350, 34350)])
        frames = [word for word in words(simulate(steps)) if word >> 25 & 0x3F == 63]
        self.assertEqual(frames[-4:], [header(1300, 1), trailer(0, 1, CUT),
                                       header(1300, 2), trailer(0, 2, DATA_LOST)])

    def test_accept_lost_while_cut(self):
        # The layout of test_lost_accept with limit 18: the first event stalls before its
        # cut, the tenth accept behind it is lost, and the cut trailer flags the loss
        pulses = [(wire, 100, CLEAN) for wire in range(0, 32, 2)]
        pulses += [(wire, 120, CLEAN) for wire in range(0, 8, 2)]
        accepts = [(400, 164)] + [(500 + 10 * i, 50) for i in range(9)] + [(2500, 50)]
        commands = [(10, 0x3052), (11, 0x4040), (20, 0x3053), (21, 0x4012)]
        steps = stimulus(6000, pulses=pulses, accepts=accepts, commands=commands,
                         ready_low=[(300, 1000)])
        prediction = words(simulate(steps))
        headers = [word & 0x1FFF for word in prediction if word >> 25 == 63]
        self.assertEqual(headers, [0, 1, 2, 3, 4, 5, 6, 7, 8, 10])
        trailers = [word for word in prediction if word >> 25 == 0x7F]
        self.assertEqual(trailers[0], trailer(18, 0, ACCEPT_LOST | CUT))
        self.assertEqual(len([word for word in prediction if word >> 25 & 0x3F != 63]), 18)

    def test_trailer_number_low_six_bits(self):
        # Bit 6 of the event number is not in the trailer, bit 6 of the trailer is cut
        steps = stimulus(3000, accepts=[(100 + 40 * i, 50) for i in range(66)])
        frames = words(simulate(steps))
        self.assertEqual(frames[-4:], [header(50, 64), trailer(0, 0), header(50, 65), trailer(0, 1)])

    def test_reset_restores_limit(self):
        commands = self.WINDOW + [(20, 0x3053), (21, 0x4001)]
        steps = stimulus(1500, pulses=self.PULSES, commands=commands, accepts=[(600, 456)])
        steps += stimulus(1500, pulses=self.PULSES, commands=self.WINDOW, accepts=[(600, 456)])
        self.assertEqual(words(simulate(steps)),
                         [header(456, 0), self.RECORDS[0], trailer(1, 0, CUT),
                          header(456, 0)] + self.RECORDS + [trailer(4, 0)])


class OrderTest(unittest.TestCase):
    def test_same_cycle_neighbors_are_alternatives(self):
        # Wires 7 and 8 sit in different partitions and fire together: one of the two
        # writes sees the other, and the model cannot tell which
        steps = stimulus(1500, pulses=[(7, 200, CLEAN), (8, 200, CLEAN)])
        segments = simulate(steps).segments
        left = (8 << 26) | (200 << 14) | (1 << 13)
        right = (7 << 26) | (200 << 14) | (1 << 12)
        self.assertEqual(sorted(segments), [(0x100, right), (0x100, left)])

    def test_open_readout_timing_is_an_error(self):
        # A reset while the readout streams freely cuts an event at a point the model
        # cannot place
        steps = stimulus(350, pulses=[(wire, 100, CLEAN) for wire in range(32)],
                         accepts=[(200, 164)])
        steps += stimulus(400)
        with self.assertRaises(ModelError):
            simulate(steps)


class RecordPathTest(unittest.TestCase):
    @staticmethod
    def records(wires, closes):
        return sorted((Record(wire, close, 100, False, close) for wire in wires for close in closes),
                      key=lambda record: (record.close, record.wire))

    def test_lone_wire_never_drops(self):
        # The merger takes one record per cycle, as fast as one wire can close them
        writes, dropped = route_records(self.records([0], range(12)), 0)
        self.assertEqual(len(writes), 12)
        self.assertEqual(dropped, [])

    def test_full_fifo_drops(self):
        # Wires 0 and 1 close a record in every cycle and the merger serves them in turn, so
        # each FIFO grows by one every two cycles. Wire 1, served second, holds four records
        # at the start of cycle 6 and drops the record that closes then.
        writes, dropped = route_records(self.records([0, 1], range(7)), 0)
        self.assertEqual([(record.wire, record.close) for record in dropped], [(1, 6)])
        self.assertEqual(len(writes), 13)
        self.assertFalse(any(write.maybe_dropped or write.pressed for write in writes))

    def test_drop_is_flagged(self):
        # Eight pile-up records 3 cycles apart on every wire of partition 0, more than the
        # merger takes: the next trailer surely carries the hits-dropped flag
        train = (300, 200, 150) * 8 + (60, 20)
        steps = stimulus(1200, pulses=[(wire, 100 + wire % 2, train) for wire in range(8)],
                         accepts=[(400, 200)])
        words = [word for _, word in simulate(steps).readout]
        self.assertTrue(words[-1] & (1 << 12))

    def test_one_partition_keeps_its_merger_order(self):
        # Wires 1 and 2 fire in the same cycle in one partition: the merger sends wire 1 first,
        # so wire 2 surely sees it and the pair is no alternative group
        steps = stimulus(1500, pulses=[(1, 200, CLEAN), (2, 200, CLEAN)])
        segments = simulate(steps).segments
        self.assertEqual(segments, [(0, (2 << 26) | (200 << 14) | (1 << 13))])


class SweepTest(unittest.TestCase):
    def test_stale_entry_after_wrap(self):
        alias = 1 << 18
        steps = stimulus(alias + 2000, pulses=[(4, 100, CLEAN), (5, alias + 102, CLEAN)],
                         accepts=[(alias + 300, 144)])
        prediction = simulate(steps)
        self.assertEqual(words(prediction),
                         [header(144, 0), record(5, 102, CLEAN_CHARGE), trailer(1, 0)])
        self.assertEqual(prediction.segments, [])


class StimulusTest(unittest.TestCase):
    def test_round_trip(self):
        step = Step(samples=tuple(range(0, 1024, 32)), fcmd_valid=1, fcmd_data=0xABCD,
                    l1a_valid=1, l1a_time=0x123, ro_ready=0, rst_n=1, test_mode=1, repeat=32767)
        text = pack(step)
        self.assertEqual(len(text), 92)
        self.assertEqual(unpack(text), step)
        self.assertEqual(int(text, 16) >> 352, 0xFFFF)
        self.assertEqual((int(text, 16) >> 10) & 0x3FF, 32)
        with self.assertRaises(ValueError):
            pack(Step(samples=step.samples, repeat=32768))

    def test_timeline(self):
        steps = stimulus(100) + stimulus(50)
        timeline = Timeline(steps)
        self.assertEqual([(epoch.origin, epoch.end) for epoch in timeline.epochs],
                         [(ORIGIN, ORIGIN + 100), (2 * ORIGIN + 100, 2 * ORIGIN + 150)])

    def test_timeline_test_mode(self):
        # Cycle 0 is the cycle in which rst_n rises, and test_mode moves only in reset
        steps = [replace(step, test_mode=1) for step in stimulus(100)] + stimulus(50)
        timeline = Timeline(steps)
        self.assertEqual([(epoch.origin, epoch.end) for epoch in timeline.epochs],
                         [(RESET, ORIGIN + 100), (2 * ORIGIN + 100, 2 * ORIGIN + 150)])
        with self.assertRaises(ModelError):
            Timeline(stimulus(100) + [replace(step, test_mode=1) for step in stimulus(50)][1:])
        pulse = stimulus(100, pulses=[(3, -2, CLEAN)])
        with self.assertRaises(ModelError):
            Timeline([replace(step, test_mode=1) for step in pulse])

    def test_test_mode_times(self):
        # The same bench cycles count from a cycle 0 two cycles earlier, so every time is 2 more
        steps = stimulus(1500, pulses=[(3, 200, CLEAN), (4, 203, CLEAN)], accepts=[(400, 256)])
        prediction = simulate([replace(step, test_mode=1) for step in steps])
        self.assertEqual(words(prediction), [
            header(256, 0),
            record(3, 202, CLEAN_CHARGE),
            record(4, 205, CLEAN_CHARGE),
            trailer(2, 0)])
        segment = (4 << 26) | (205 << 14) | (1 << 13) | (3 << 6)
        self.assertEqual(prediction.segments, [(0, segment)])


if __name__ == "__main__":
    unittest.main()
