"""Stimulus steps of the whf_top case files (tests/cases/NAME.stim)."""

from dataclasses import dataclass, replace

WIRE_COUNT = 32
SAMPLE_BITS = 10
STEP_DIGITS = 92
MAX_REPEAT = (1 << 15) - 1


@dataclass(frozen=True)
class Step:
    samples: tuple
    fcmd_valid: int = 0
    fcmd_data: int = 0
    l1a_valid: int = 0
    l1a_time: int = 0
    ro_ready: int = 1
    rst_n: int = 1
    test_mode: int = 0
    repeat: int = 0

    @property
    def cycles(self):
        return self.repeat + 1

    def same_inputs(self, other):
        return (self.samples == other.samples and self.fcmd_valid == other.fcmd_valid
                and self.fcmd_data == other.fcmd_data and self.l1a_valid == other.l1a_valid
                and self.l1a_time == other.l1a_time and self.ro_ready == other.ro_ready
                and self.rst_n == other.rst_n and self.test_mode == other.test_mode)


def pack(step):
    value = 0
    for wire, sample in enumerate(step.samples):
        if not 0 <= sample < (1 << SAMPLE_BITS):
            raise ValueError(f"sample {sample} of wire {wire} out of range")
        value |= sample << (SAMPLE_BITS * wire)
    value |= (step.fcmd_data & 0xFFFF) << 320
    value |= (step.fcmd_valid & 1) << 336
    value |= (step.l1a_time & 0xFFF) << 337
    value |= (step.l1a_valid & 1) << 349
    value |= (step.ro_ready & 1) << 350
    value |= (step.rst_n & 1) << 351
    if not 0 <= step.repeat <= MAX_REPEAT:
        raise ValueError(f"repeat {step.repeat} out of range")
    value |= step.repeat << 352
    value |= (step.test_mode & 1) << 367
    return f"{value:0{STEP_DIGITS}x}"


def unpack(line):
    text = line.strip()
    if len(text) != STEP_DIGITS:
        raise ValueError(f"step of {len(text)} digits, expected {STEP_DIGITS}")
    value = int(text, 16)
    samples = tuple((value >> (SAMPLE_BITS * wire)) & 0x3FF for wire in range(WIRE_COUNT))
    return Step(samples=samples,
                fcmd_data=(value >> 320) & 0xFFFF,
                fcmd_valid=(value >> 336) & 1,
                l1a_time=(value >> 337) & 0xFFF,
                l1a_valid=(value >> 349) & 1,
                ro_ready=(value >> 350) & 1,
                rst_n=(value >> 351) & 1,
                repeat=(value >> 352) & MAX_REPEAT,
                test_mode=(value >> 367) & 1)


def read_steps(path):
    with open(path) as handle:
        return [unpack(line) for line in handle if line.strip()]


def compress(cycles):
    """Merge consecutive equal cycles (Step objects with repeat 0) into repeated steps."""
    steps = []
    for step in cycles:
        if steps and steps[-1].same_inputs(step) and steps[-1].repeat + step.cycles <= MAX_REPEAT:
            steps[-1] = replace(steps[-1], repeat=steps[-1].repeat + step.cycles)
        else:
            steps.append(step)
    return steps
