"""Per-wire filters, pedestal tracker and hit finder."""

from dataclasses import dataclass

CHARGE_MAX = 8191
FREEZE_LIMIT = 32
HIT_SAMPLES = 8


@dataclass(frozen=True)
class Record:
    wire: int
    time: int       # leading-edge cycle, counted from cycle 0 of the reset epoch
    charge: int
    pile: bool
    close: int      # cycle of the sample that closed the hit


@dataclass(frozen=True)
class WireSettings:
    enable: bool = True
    threshold: int = 40
    k: int = 4
    rise_min: int = 8


class Channel:
    """One wire, fed with load() during reset and step() from cycle -1 on.

    Step 7 of the finder reads ``open`` at the start of the sample (arm_rule "state") or
    after steps 4 to 6 ("updated"). The two differ only when a hit closes at its eighth
    sample while ``seen`` is low, and the case generator runs both.
    """

    def __init__(self, wire, arm_rule="state"):
        self.wire = wire
        self.arm_rule = arm_rule
        self.x = [0, 0, 0]           # x[n-1], x[n-2], x[n-3]
        self.pedestal = [0, 0, 0]    # P[n-1], P[n-2], P[n-3]
        self.clear_finder()

    def clear_finder(self):
        self.freeze_run = 0
        self.open = False
        self.count = 0
        self.charge = 0
        self.t0 = 0
        self.pile = False
        self.armed = False
        self.ymin = 0
        self.seen = False
        self.above = True

    def state(self):
        return (tuple(self.x), tuple(self.pedestal), self.freeze_run, self.open, self.count,
                self.charge, self.t0, self.pile, self.armed, self.ymin, self.seen, self.above)

    def shift(self, sample, pedestal):
        self.x = [sample, self.x[0], self.x[1]]
        self.pedestal = [pedestal, self.pedestal[0], self.pedestal[1]]

    def load(self, sample):
        """A sample seen during reset (cycle -2 and earlier): P = 64 x."""
        self.clear_finder()
        self.shift(sample, 64 * sample)

    def step(self, sample, cycle, settings):
        """Sample of ``cycle`` (-1 or later). Returns the records sent in this cycle."""
        x1, x2, x3 = self.x
        y = sample - (self.pedestal[2] >> 6)
        above_threshold = y > settings.threshold
        d1 = sample - x1
        d1_previous = x1 - x2
        d2 = d1 - d1_previous
        d2_previous = d1_previous - (x2 - x3)

        # Pedestal
        previous = self.pedestal[0]
        if above_threshold and self.freeze_run < FREEZE_LIMIT:
            pedestal = previous
            self.freeze_run += 1
        else:
            k = settings.k
            pedestal = previous + ((64 * sample) >> k) - (previous >> k)
            if not above_threshold:
                self.freeze_run = 0
        self.shift(sample, pedestal)

        # Cycle -1 is history only
        if cycle < 0:
            self.above = above_threshold
            return []

        records = []
        enable = settings.enable
        cross = above_threshold and not self.above
        rise = (enable and self.armed and above_threshold and d1 > 0
                and y - self.ymin >= settings.rise_min)
        start = rise or (enable and cross and not self.open)
        was_open = self.open

        if self.open and rise:
            records.append(Record(self.wire, self.t0, self.charge, True, cycle))
            self.open = False
        if start:
            self.open = True
            self.t0 = cycle
            self.count = 1
            self.charge = max(y, 0)
            self.pile = rise
        elif self.open:
            self.count += 1
            self.charge = min(CHARGE_MAX, self.charge + max(y, 0))
            if self.count == HIT_SAMPLES:
                records.append(Record(self.wire, self.t0, self.charge, self.pile, cycle))
                self.open = False

        peak_passed = d2_previous < 0 and d2 > d2_previous
        open_for_arm = was_open if self.arm_rule == "state" else self.open
        armed = (above_threshold and not start
                 and (self.armed or (peak_passed and d1 <= 0 and (open_for_arm or self.seen))))
        if armed:
            self.ymin = min(self.ymin, y) if self.armed else y
        self.armed = armed
        self.seen = above_threshold and (self.seen or start)
        self.above = above_threshold
        return records
