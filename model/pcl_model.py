from collections import deque
from dataclasses import dataclass, field

WELLS = 512
DYES = 4
CHANNELS = 2
PHASES = 2

METRIC_MAX = 16383
SCORE_MIN = -2048
SCORE_MAX = 2047
AMPLITUDE_MAX = 8191
WIDTH_MAX = 255
STEP_MODULUS = 1 << 28
QUEUE_ENTRIES = 16
QUEUE_HELD = QUEUE_ENTRIES + 1
# a call enters the output register or the queue at E10
CALL_EDGE = 10

# register offsets
REG_CTRL = 0x004
REG_BASE_SHIFT = 0x00C
REG_PEN_ENTER = 0x010
REG_PEN_ADVANCE = 0x020
REG_PEN_STAY = 0x024
REG_PEN_LEAVE = 0x028
REG_PEN_SWITCH = 0x02C
REG_EMIT_BIAS = 0x030
REG_QUEUE_PEAK = 0x054
REG_ACTIVE = 0x100
WINDOW_GAIN = 0x1000
WINDOW_SIGNATURE = (0x2000, 0x3000)

CTRL_RUN = 1


class FramingError(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Config:
    states_per_dye: int = 2
    base_shift: int = 6
    pen_enter: list = field(default_factory=lambda: [64] * DYES)
    pen_advance: int = 16
    pen_stay: int = 0
    pen_leave: int = 64
    pen_switch: int = 128
    emit_bias: list = field(default_factory=lambda: [0x10] * DYES)
    # gains[well][dye], 8-bit unsigned
    gains: list = field(default_factory=lambda: [[64] * DYES for _ in range(WELLS)])
    # signatures[phase][well][dye][channel], 8-bit signed
    signatures: list = field(default_factory=lambda: [[[[0] * CHANNELS for _ in range(DYES)]
                                                       for _ in range(WELLS)] for _ in range(PHASES)])
    active: list = field(default_factory=lambda: [False] * WELLS)

    @property
    def state_count(self):
        return 1 + DYES * self.states_per_dye


# register writes

def signature_word(coefficients):
    word = 0
    for dye in range(DYES):
        for channel in range(CHANNELS):
            word |= (coefficients[dye][channel] & 0xFF) << (16 * dye + 8 * channel)
    return word


def dye_bytes(gains):
    word = 0
    for dye in range(DYES):
        word |= (gains[dye] & 0xFF) << (8 * dye)
    return word


def register_writes(config):
    writes = [(REG_BASE_SHIFT, config.base_shift)]
    for dye in range(DYES):
        writes.append((REG_PEN_ENTER + 4 * dye, config.pen_enter[dye]))
    writes += [
        (REG_PEN_ADVANCE, config.pen_advance),
        (REG_PEN_STAY, config.pen_stay),
        (REG_PEN_LEAVE, config.pen_leave),
        (REG_PEN_SWITCH, config.pen_switch),
        (REG_EMIT_BIAS, dye_bytes(config.emit_bias)),
    ]

    for well in range(WELLS):
        writes.append((WINDOW_GAIN + 4 * well, dye_bytes(config.gains[well])))

    for phase in range(PHASES):
        for well in range(WELLS):
            word = signature_word(config.signatures[phase][well])
            address = WINDOW_SIGNATURE[phase] + 8 * well
            writes.append((address, word & 0xFFFFFFFF))
            writes.append((address + 4, word >> 32))

    for index in range(WELLS // 32):
        bits = sum(1 << bit for bit in range(32) if config.active[32 * index + bit])
        writes.append((REG_ACTIVE + 4 * index, bits))

    writes.append((REG_CTRL, CTRL_RUN))
    return writes


# frame words

def frame_word(channel0, channel1, first, phase, sequence):
    return ((channel0 & 0xFFF) | (channel1 & 0xFFF) << 12 | int(first) << 24
            | (phase & 1) << 25 | (sequence & 0x3F) << 26)


def split_frame_word(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 1, (word >> 25) & 1, (word >> 26) & 0x3F


def build_stream(sample, steps, first_sequence=0, lead_idle=8, trail_idle=32,
                 gap=None, idle_data=None):
    """sample(step, phase, well) returns the two channel values, and gap(step, phase,
    well) the number of idle cycles placed before that word."""
    idle = idle_data or (lambda: 0)
    stream = [(0, idle()) for _ in range(lead_idle)]
    sequence = first_sequence
    for step in range(steps):
        for phase in range(PHASES):
            for well in range(WELLS):
                if gap:
                    stream += [(0, idle()) for _ in range(gap(step, phase, well))]
                channel0, channel1 = sample(step, phase, well)
                stream.append((1, frame_word(channel0, channel1, well == 0, phase, sequence)))
            sequence = (sequence + 1) % 64
    stream += [(0, idle()) for _ in range(trail_idle)]
    return stream


# baseline

def difference(sample, baseline):
    return sample - (baseline >> 4)


def next_baseline(sample, baseline, shift, init, held):
    if init:
        return sample << 4
    if held:
        return baseline
    return baseline + (((sample << 4) - baseline) >> shift)


# spectral fit and emission

def partial_sum(difference0, difference1, coefficients):
    dot = difference0 * coefficients[0] + difference1 * coefficients[1]
    return (dot + 16) >> 5


def emission(fit, gain, bias):
    return clamp(((fit * gain) >> 6) - 4 * bias, SCORE_MIN, SCORE_MAX)


def amplitude(fit):
    return clamp(fit >> 3, 0, AMPLITUDE_MAX)


# hidden markov model

class Trellis:
    def __init__(self, config):
        self.states_per_dye = config.states_per_dye
        self.count = config.state_count
        self.predecessors = [[] for _ in range(self.count)]
        self._connect(config)

    def start(self, dye):
        return 1 + dye * self.states_per_dye

    def last(self, dye):
        return self.states_per_dye + dye * self.states_per_dye

    def dye(self, state):
        return None if state == 0 else (state - 1) // self.states_per_dye

    def _connect(self, config):
        links = self.predecessors
        links[0].append((0, 0))
        for dye in range(DYES):
            links[0].append((self.last(dye), config.pen_leave))

        for dye in range(DYES):
            start = self.start(dye)
            links[start].append((0, config.pen_enter[dye]))
            for other in range(DYES):
                if other != dye:
                    links[start].append((self.last(other), config.pen_switch))
            for state in range(start + 1, self.last(dye) + 1):
                links[state].append((state - 1, config.pen_advance))
            links[self.last(dye)].append((self.last(dye), config.pen_stay))

    def initial_metrics(self):
        return [0] + [METRIC_MAX] * (self.count - 1)

    def step(self, metrics, scores):
        emissions = [0] + [scores[self.dye(state)] for state in range(1, self.count)]
        costs = [min(metrics[i] + penalty for i, penalty in self.predecessors[j]) - emissions[j]
                 for j in range(self.count)]
        low = min(costs)
        best = costs.index(low)
        return [min(METRIC_MAX, cost - low) for cost in costs], best, costs


def metric_words(metrics):
    packed = 0
    for index, metric in enumerate(metrics):
        packed |= metric << (14 * index)
    return [(packed >> (32 * word)) & 0xFFFFFFFF for word in range((14 * len(metrics) + 31) // 32)]


# pulse assembler

@dataclass(frozen=True)
class RunState:
    in_pulse: bool = False
    dye: int = 0
    width: int = 0
    total: int = 0

    @property
    def word(self):
        return int(self.in_pulse) << 31 | self.dye << 29 | self.width << 21 | self.total


@dataclass(frozen=True)
class Call:
    well: int
    dye: int
    continued: bool
    start: int
    width: int
    mean: int
    cycle: int = -1

    @property
    def word(self):
        return (self.well | self.dye << 9 | int(self.continued) << 11 | self.start << 12
                | self.width << 40 | self.mean << 48)


def pulse_step(run, best_dye, amplitudes, step, well=0, cycle=-1):
    call = None
    if run.in_pulse and (best_dye != run.dye or run.width == WIDTH_MAX):
        call = Call(well, run.dye, best_dye == run.dye, (step - run.width) % STEP_MODULUS,
                    run.width, 8 * run.total // run.width, cycle)

    if best_dye is None:
        return RunState(), call
    if run.in_pulse and best_dye == run.dye and run.width < WIDTH_MAX:
        return RunState(True, run.dye, run.width + 1, run.total + amplitudes[run.dye]), call
    return RunState(True, best_dye, 1, amplitudes[best_dye]), call


# caller

class Well:
    def __init__(self, trellis):
        self.baseline = [[0] * CHANNELS for _ in range(PHASES)]
        self.partial = [0] * DYES
        self.metrics = trellis.initial_metrics()
        self.run = RunState()


class Caller:
    """Takes the error-free stream with call_ready high and lists the calls, each
    with the index of the stream cycle that presents the word ending the pulse."""

    def __init__(self, config):
        self.config = config
        self.trellis = Trellis(config)
        self.wells = [Well(self.trellis) for _ in range(WELLS)]
        self.running = False
        self.step = 0
        self.phase = 0
        self.sequence = 0
        self.next_well = 0
        self.words = 0
        self.calls = []
        self.ties = 0
        self.near_ties = 0

    def run_stream(self, stream):
        for cycle, (valid, word) in enumerate(stream):
            if valid:
                self.take(word, cycle)
        return self.calls

    def take(self, word, cycle=-1):
        channel0, channel1, first, phase, sequence = split_frame_word(word)

        if not self.running:
            if not (first and phase == 0):
                return
            self.running = True
            self.step, self.phase, self.sequence, self.next_well = 0, 0, sequence, 0
        elif first:
            if self.next_well != WELLS:
                raise FramingError(f"first-well mark at well {self.next_well}")
            if phase == self.phase:
                raise FramingError("phase did not alternate")
            if sequence != (self.sequence + 1) % 64:
                raise FramingError("sequence number did not grow by one")
            if phase == 0:
                self.step = (self.step + 1) % STEP_MODULUS
            self.phase, self.sequence, self.next_well = phase, sequence, 0
        elif self.next_well in (0, WELLS) or phase != self.phase or sequence != self.sequence:
            raise FramingError(f"bad word at well {self.next_well}")

        well = self.next_well
        self.next_well += 1
        self.words += 1
        if self.config.active[well]:
            self._sample(well, phase, (channel0, channel1), cycle)

    def _count_ties(self, costs):
        lowest = {}
        for state, cost in enumerate(costs):
            group = self.trellis.dye(state)
            lowest[group] = min(cost, lowest.get(group, cost))
        first, second = sorted(lowest.values())[:2]
        if first == second:
            self.ties += 1
        elif second - first <= 2:
            self.near_ties += 1

    def _sample(self, index, phase, samples, cycle):
        config = self.config
        well = self.wells[index]
        init = self.step == 0

        # baseline, held while the stored run state is in a pulse
        differences = []
        for channel in range(CHANNELS):
            baseline = well.baseline[phase][channel]
            differences.append(difference(samples[channel], baseline))
            well.baseline[phase][channel] = next_baseline(
                samples[channel], baseline, config.base_shift, init, well.run.in_pulse)

        if init:
            if phase == 1:
                well.metrics = self.trellis.initial_metrics()
                well.run = RunState()
            return

        # fit
        signature = config.signatures[phase][index]
        partial = [partial_sum(differences[0], differences[1], signature[dye]) for dye in range(DYES)]
        if phase == 0:
            well.partial = partial
            return
        fits = [well.partial[dye] + partial[dye] for dye in range(DYES)]

        # emission and hmm
        scores = [emission(fits[dye], config.gains[index][dye], config.emit_bias[dye])
                  for dye in range(DYES)]
        well.metrics, best, costs = self.trellis.step(well.metrics, scores)
        self._count_ties(costs)

        # pulse
        amplitudes = [amplitude(fit) for fit in fits]
        well.run, call = pulse_step(well.run, self.trellis.dye(best), amplitudes,
                                    self.step, index, cycle)
        if call:
            self.calls.append(call)


# call queue

class CallQueue:
    """The output register and the queue behind it, one core edge at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = deque()
        self.peak = 0
        self.drops = 0
        self.dropped = False

    @property
    def occupancy(self):
        return len(self.held)

    def edge(self, call=None, ready=True, start=False, clear_dropped=False):
        # the peak takes the occupancy of the cycle before the edge, and a start wins
        occupancy = len(self.held)
        self.peak = 0 if start else max(self.peak, occupancy)
        if start:
            self.drops = 0

        taken = self.held.popleft() if self.held and ready else None
        dropped = call is not None and occupancy == QUEUE_HELD and taken is None
        if dropped:
            self.drops += 1
        elif call is not None:
            self.held.append(call)

        # STATUS.DROPPED (release 2.2): sticky, a drop wins over a software clear, a start leaves it
        self.dropped = dropped or (self.dropped and not clear_dropped)
        return taken, dropped


def queue_peak(calls, ready=lambda edge: True):
    """Gives QUEUE_PEAK once every call of a case has been made. Edge n is the one
    that registers stream word n (E0 of that word), and ready(n) is call_ready in
    the cycle before it. The peak cannot rise after the last call."""
    queue = CallQueue()
    made = {call.cycle + CALL_EDGE: call for call in calls}
    if len(made) < len(calls):
        raise ValueError("two calls made in one cycle")
    for edge in range(max(made, default=0) + 2):
        queue.edge(made.get(edge), ready(edge))
    return queue.peak


def run_case(config, stream):
    caller = Caller(config)
    caller.run_stream(stream)
    return caller
