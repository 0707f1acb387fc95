import math
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "dpsd_pkg.sv"


def build_defines():
    """The RTL's defines for the part being modelled: DPSD_LANES from the environment, else none."""
    lanes = os.environ.get("DPSD_LANES", "")
    return {"DPSD_LANES": lanes} if lanes else {}


def preprocess(text, defines):
    """The lines that `ifdef, `ifndef, `else and `endif keep, with each `NAME replaced by its value."""
    kept = []
    taking = [True]
    for line in text.splitlines():
        words = line.split()
        directive = words[0] if words else ""
        if directive in ("`ifdef", "`ifndef"):
            present = words[1] in defines
            taking.append(taking[-1] and present == (directive == "`ifdef"))
        elif directive == "`else":
            taking[-1] = taking[-2] and not taking[-1]
        elif directive == "`endif":
            taking.pop()
        elif taking[-1]:
            kept.append(re.sub(r"`(\w+)", lambda match: str(defines[match.group(1)]), line))
    if len(taking) != 1:
        raise ValueError("unbalanced `ifdef in the package")
    return "\n".join(kept)


def read_package(path=PACKAGE_FILE, defines=None):
    defines = build_defines() if defines is None else defines
    text = preprocess(Path(path).read_text(), defines)
    params = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if not re.fullmatch(r"[\w\s+*()-]+", expression):
            raise ValueError(f"cannot read {name} = {expression}")
        params[name] = int(eval(expression, {"__builtins__": {}}, dict(params)))
    return params


PACKAGE = read_package()
CHANNELS = PACKAGE["CHANNELS"]
BLOCK = PACKAGE["BLOCK_SAMPLES"]
NOISE_SETTLE = PACKAGE["NOISE_SETTLE"]

# number formats
ACC_MAX = (1 << 19) - 1
PROMPT_MAX = 32767
CHIPS = 1023
CODE_ONE = 1 << 28
CODE_MODULUS = CHIPS << 28
MASK32 = 0xFFFFFFFF

# carrier table, entry k at 2*pi*(k + 0.5)/8
CARRIER_COS = (2, 1, -1, -2, -2, -1, 1, 2)
CARRIER_SIN = (1, 2, 2, 1, -1, -2, -2, -1)
CARRIER_COS_ARRAY = np.array(CARRIER_COS, dtype=np.int64)
CARRIER_SIN_ARRAY = np.array(CARRIER_SIN, dtype=np.int64)

# cross-polar table at 2*pi*m/16
XPOL_COS = tuple(round(127 * math.cos(2 * math.pi * m / 16)) for m in range(16))
XPOL_SIN = tuple(round(127 * math.sin(2 * math.pi * m / 16)) for m in range(16))

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# report flags
JUDGED = 1
SPOOFED = 2
COMMON = 4
NOT_TRACKING = 8

# packet types
ASSIGN = 0x01
DISABLE = 0x02
ELEVATION = 0x03
THRESHOLD = 0x04
COMMON_PACKET = 0x05
BIST_START = 0x06
SOFT_RESET = 0x07
STATUS_REQUEST = 0x08
READ_SUMS = 0x09
PAYLOAD = {ASSIGN: 29, DISABLE: 1, ELEVATION: 2, THRESHOLD: 2, COMMON_PACKET: 4,
           BIST_START: 0, SOFT_RESET: 1, STATUS_REQUEST: 0, READ_SUMS: 1}

# a dump holds the early, prompt and late I and Q sums of RHCP and then LHCP, as the SUMS report does
PROMPT_SUMS = (2, 3, 8, 9)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def round_prompt(value):
    return saturate((value + 8) >> 4, PROMPT_MAX)


def log2_code(value):
    lead = value.bit_length() - 1
    return 16 * lead + (((value << 4) >> lead) & 15)


def cordic_phase(xi, xq):
    k = max(0, max(abs(xi), abs(xq)).bit_length() - 15)
    x = xi >> k
    y = xq >> k
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y > 0:
            x, y = x + (y >> i), y - (x >> i)
            z += angle
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= angle
    return ((z + 128) >> 8) % 256


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# code generator

def lfsr_step(state, taps):
    feedback = 0
    for stage in taps:
        feedback ^= (state >> (stage - 1)) & 1
    return ((state << 1) & 0x3FF) | feedback


G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)

# phase-selector taps of the standard C/A codes
G2_SELECT = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}


class Sequence:
    def __init__(self, start, taps):
        self.states = []
        state = start
        for _ in range(CHIPS):
            self.states.append(state)
            state = lfsr_step(state, taps)
        self.position = {state: i for i, state in enumerate(self.states)}
        self.output = np.array([(state >> 9) & 1 for state in self.states], dtype=np.int64)


G1_SEQUENCE = Sequence(0x3FF, G1_TAPS)
G2_SEQUENCE = Sequence(0x3FF, G2_TAPS)


def selector_code(prn):
    first, second = G2_SELECT[prn]
    g1 = g2 = 0x3FF
    chips = []
    for _ in range(CHIPS):
        select = ((g2 >> (first - 1)) ^ (g2 >> (second - 1))) & 1
        chips.append(((g1 >> 9) & 1) ^ select)
        g1 = lfsr_step(g1, G1_TAPS)
        g2 = lfsr_step(g2, G2_TAPS)
    return chips


def prn_state(prn):
    """G2 state at code chip 0, stage 1 in bit 0."""
    chips = selector_code(prn)
    state = 0
    for i in range(10):
        state |= (chips[i] ^ 1) << (9 - i)
    return state


def generator_code(g1, g2, count=CHIPS):
    chips = []
    for _ in range(count):
        chips.append(((g1 >> 9) ^ (g2 >> 9)) & 1)
        g1 = lfsr_step(g1, G1_TAPS)
        g2 = lfsr_step(g2, G2_TAPS)
    return chips


def generator_state(prn_g2, chip):
    """G1 and G2 whose output is code chip `chip`."""
    g1 = G1_SEQUENCE.states[chip % CHIPS]
    g2 = G2_SEQUENCE.states[(G2_SEQUENCE.position[prn_g2] + chip) % CHIPS]
    return g1, g2


class Generator:
    """G1 and G2 as positions in their cycles, so that a step is an add."""

    def __init__(self, g1, g2):
        self.g1 = self._position(G1_SEQUENCE, g1)
        self.g2 = self._position(G2_SEQUENCE, g2)

    @staticmethod
    def _position(sequence, state):
        return sequence.position.get(state & 0x3FF)

    def chips(self, steps):
        out1 = G1_SEQUENCE.output[(self.g1 + steps) % CHIPS] if self.g1 is not None else 0
        out2 = G2_SEQUENCE.output[(self.g2 + steps) % CHIPS] if self.g2 is not None else 0
        return out1 ^ out2

    def step(self, steps):
        if self.g1 is not None:
            self.g1 = (self.g1 + steps) % CHIPS
        if self.g2 is not None:
            self.g2 = (self.g2 + steps) % CHIPS


# host packets

@dataclass(frozen=True)
class Assignment:
    channel: int
    start_block: int
    prn: int
    g1: int
    g2: int
    code_chip: int
    code_fraction: int
    code_rate: int
    carrier_phase: int
    carrier_rate: int
    elevation: int

    def packet(self):
        fields = [(self.channel, 1), (self.start_block, 3), (self.prn, 2), (self.g1, 2), (self.g2, 2),
                  (self.code_chip, 2), (self.code_fraction, 4), (self.code_rate, 4),
                  (self.carrier_phase & MASK32, 4), (self.carrier_rate & MASK32, 4), (self.elevation, 1)]
        data = bytes([ASSIGN])
        for value, size in fields:
            data += value.to_bytes(size, "big")
        return data

    @classmethod
    def decode(cls, data):
        sizes = (1, 3, 2, 2, 2, 2, 4, 4, 4, 4, 1)
        values = []
        position = 1
        for size in sizes:
            values.append(int.from_bytes(data[position:position + size], "big"))
            position += size
        channel, start, prn, g1, g2, chip, fraction, rate, phase, carrier_rate, elevation = values
        return cls(channel, start, prn & 0x3FF, g1 & 0x3FF, g2 & 0x3FF, chip, fraction & (CODE_ONE - 1),
                   rate & 0x1FFFFFFF, phase, signed(carrier_rate, 32), elevation)


def disable_packet(channel):
    return bytes([DISABLE, channel])


def elevation_packet(channel, elevation):
    return bytes([ELEVATION, channel, elevation])


def threshold_packet(bin_index, threshold):
    return bytes([THRESHOLD, bin_index, threshold & 0xFF])


def common_packet(ratio_window, phase_window, minimum, multiple):
    return bytes([COMMON_PACKET, ratio_window, phase_window, minimum, multiple & 15])


def bist_packet():
    return bytes([BIST_START])


def soft_reset_packet(rhcp, lhcp):
    return bytes([SOFT_RESET, (1 if rhcp else 0) | (2 if lhcp else 0)])


def read_sums_packet(channel):
    return bytes([READ_SUMS, channel])


@dataclass
class Packet:
    sample: int
    data: bytes


# timing at the pins, in sample periods (48.875 ns, 7 core cycles)

# No latency from a sample edge to its frame, or from a packet to its effect, is fixed at the
# pins, so each is a window. Frame f starts when block f is complete.

CORE = 1 / 7
NIBBLE = 20.0 / 48.875
FRAME_START = (BLOCK + 0.3, BLOCK + 2.0)
SLOTS = CHANNELS * 7 * CORE
ACCUMULATION = (PACKAGE["CORR_LATENCY"] + 2) * CORE
LOOP_LANDING = (0.3, 112 * CORE)
JUDGEMENT = 8.0
DECODE = (0.2, 3.0)
GAP = (2 * NIBBLE, 6 * NIBBLE)
RHCP_READ = 1.2
BIST_LENGTH = (5000 * CORE, 10000 * CORE + 30)
SOFT_RESET_LENGTH = PACKAGE["SOFT_RESET_CYCLES"] * CORE

# A SUMS report takes 84 nibbles of clk_div4 and can wait behind a burst of CHANNEL reports.
SUMS_REPORT = (84 * 4 * CORE, 84 * 4 * CORE + 400)


class Ambiguous(Exception):
    pass


def packet_windows(packets):
    """Execution window of each packet, sent in order at 50 MHz."""
    windows = []
    end = (-1e9, -1e9)
    for packet in packets:
        length = 2 * len(packet.data) * NIBBLE
        start = (max(packet.sample, end[0] + GAP[0]), max(packet.sample + NIBBLE, end[1] + GAP[1]))
        end = (start[0] + length, start[1] + length)
        windows.append((end[0] + DECODE[0], end[1] + DECODE[1]))
    return windows


class FrameMap:
    """First RHCP sample of each frame, moved by a reset of the RHCP ingest."""

    def __init__(self):
        self.breaks = []

    def first_sample(self, frame):
        first = BLOCK * frame
        for start, sample in self.breaks:
            if frame >= start:
                first = sample + BLOCK * (frame - start)
        return first

    def start_time(self, frame):
        first = self.first_sample(frame)
        return first + FRAME_START[0], first + FRAME_START[1]

    def running(self, window):
        """Frames that can be the last one started in the window."""
        low, high = window
        frames = []
        for frame in range(max(0, int(low // BLOCK) - 4), int(high // BLOCK) + 4):
            if self.start_time(frame)[0] <= high and self.start_time(frame + 1)[1] > low:
                frames.append(frame)
        return frames

    def judgement_time(self, frame, channel):
        start = self.start_time(frame)
        slot = channel * 7 * CORE + ACCUMULATION
        return start[0] + slot + LOOP_LANDING[0], start[1] + slot + LOOP_LANDING[1] + JUDGEMENT

    def landing_time(self, frame, channel):
        start = self.start_time(frame)
        slot = channel * 7 * CORE + ACCUMULATION
        return start[0] + slot + LOOP_LANDING[0], start[1] + slot + LOOP_LANDING[1]

    def take_time(self, frame, channel):
        """When the loop engine can take the dump of a channel's slot, from the slot start on."""
        start = self.start_time(frame)
        slot = channel * 7 * CORE
        return start[0] + slot, start[1] + slot + ACCUMULATION + LOOP_LANDING[1]


# channel

@dataclass
class Dump:
    frame: int
    channel: int
    epoch: int
    sums: tuple
    prompts: tuple
    history: tuple
    noise_r: int
    noise_l: int
    noise_count: int
    judgeable: bool
    carrier_rate: int
    code_rate: int
    code_phase: int
    carrier_phase: int
    phi: int


@dataclass
class Channel:
    number: int
    carrier_phase: int
    carrier_rate: int
    code_phase: int
    code_rate: int
    generator: Generator
    epoch_count: int = 0
    ec_prev: int = 0
    ed_prev: int = 0
    phi: int = 0
    noise_count: int = 0
    noise_r: int = 0
    noise_l: int = 0
    fresh: int = 0
    partial: bool = True
    previous_chip: int = 0
    accumulators: list = field(default_factory=lambda: [0] * 12)

    @classmethod
    def assign(cls, assignment):
        code_phase = ((assignment.code_chip % CHIPS) << 28) | assignment.code_fraction
        code_rate = min(assignment.code_rate, CODE_ONE)
        channel = cls(assignment.channel, assignment.carrier_phase & MASK32, assignment.carrier_rate & MASK32,
                      code_phase, code_rate, Generator(assignment.g1, assignment.g2))
        channel.previous_chip = ((code_phase - code_rate) % CODE_MODULUS) >> 28
        return channel


class Gains:
    def __init__(self, package=None):
        package = package or PACKAGE
        self.carrier_kp = package["CARR_KP"]
        self.carrier_ki = package["CARR_KI"]
        self.code_kp = package["CODE_KP"]
        self.code_ki = package["CODE_KI"]
        self.xpol_k = package["XPOL_K"]
        self.noise_settle = package["NOISE_SETTLE"]


def loop_update(channel, sums, gains):
    rei, req, rpi, rpq, rli, rlq = sums[:6]
    lpi, lpq = sums[8], sums[9]
    ri, rq, li, lq = (round_prompt(value) for value in (rpi, rpq, lpi, lpq))

    # carrier
    ec = saturate(rpq if rpi >= 0 else -rpq, ACC_MAX)
    step = shift(ec - channel.ec_prev, gains.carrier_kp) + shift(ec, gains.carrier_ki)
    channel.carrier_rate = (channel.carrier_rate + step) & MASK32
    channel.ec_prev = ec

    # code
    ed = saturate((abs(rei) + abs(req)) - (abs(rli) + abs(rlq)), ACC_MAX)
    step = shift(ed - channel.ed_prev, gains.code_kp) + shift(ed, gains.code_ki)
    channel.code_rate = max(0, min(CODE_ONE, channel.code_rate + step))
    channel.ed_prev = ed

    # cross-polar
    sector = channel.phi >> 12
    c = XPOL_COS[sector]
    s = XPOL_SIN[sector]
    xi = li * ri + lq * rq
    xq = lq * ri - li * rq
    ex = xq * c - xi * s
    channel.phi = (channel.phi + saturate(shift(ex, gains.xpol_k), PROMPT_MAX)) & 0xFFFF

    # noise powers
    nr = rq * rq
    nl = saturate((lq * c - li * s) >> 7, PROMPT_MAX) ** 2
    t = min(8, (channel.noise_count + 1).bit_length() - 1)
    channel.noise_r += (nr - channel.noise_r) >> t
    channel.noise_l += (nl - channel.noise_l) >> t
    channel.noise_count = min(255, channel.noise_count + 1)


class Streams:
    """Sample pairs by RHCP sample number: the RHCP levels and the LHCP level paired with each."""

    def __init__(self, codes, lhcp_zero=()):
        levels = 2 * np.asarray(codes, dtype=np.int64) - 15
        self.count = len(levels)
        self.ri = levels[:, 0].copy()
        self.rq = levels[:, 1].copy()
        self.li = np.zeros(self.count, dtype=np.int64)
        self.lq = np.zeros(self.count, dtype=np.int64)
        self.li[1:] = levels[:-1, 2]
        self.lq[1:] = levels[:-1, 3]
        for first, last in lhcp_zero:
            self.li[max(0, first):last + 1] = 0
            self.lq[max(0, first):last + 1] = 0


def correlate(channel, streams, first_sample, blocks):
    """Correlate whole blocks up to and including the first epoch.

    Returns the blocks taken and, at an epoch, the block holding it and the closing sums."""
    count = blocks * BLOCK
    end = first_sample + count
    n = np.arange(count, dtype=np.int64)

    # carrier wipeoff with the RHCP carrier NCO
    phase = (channel.carrier_phase + n * channel.carrier_rate) & MASK32
    cos = CARRIER_COS_ARRAY[phase >> 29]
    sin = CARRIER_SIN_ARRAY[phase >> 29]
    ri = streams.ri[first_sample:end]
    rq = streams.rq[first_sample:end]
    li = streams.li[first_sample:end]
    lq = streams.lq[first_sample:end]
    rhcp_i = ri * cos + rq * sin
    rhcp_q = rq * cos - ri * sin
    lhcp_i = li * cos + lq * sin
    lhcp_q = lq * cos - li * sin

    # code NCO and epoch
    unwrapped = channel.code_phase + n * channel.code_rate
    chip = (unwrapped % CODE_MODULUS) >> 28
    # the epoch is the first sample whose phase has passed chip 1023; a wrap on a
    # block boundary belongs to the block that ends there, with an empty set B
    passed = np.nonzero(channel.code_phase + (n + 1) * channel.code_rate >= CODE_MODULUS)[0]
    epoch_block = None
    if len(passed):
        split = int(passed[0]) + 1
        epoch_block = (split - 1) // BLOCK
        blocks = epoch_block + 1
        count = blocks * BLOCK

    # early, prompt and late chips
    steps = 1 + (unwrapped[:count] >> 28) - (channel.code_phase >> 28)
    early = steps + ((unwrapped[:count] + (1 << 27)) >> 28) - (unwrapped[:count] >> 28)
    late = steps + ((unwrapped[:count] - (1 << 27)) >> 28) - (unwrapped[:count] >> 28)
    prompt = 1 - 2 * channel.generator.chips(steps)
    early = 1 - 2 * channel.generator.chips(early)
    late = 1 - 2 * channel.generator.chips(late)
    products = []
    for wiped_i, wiped_q in ((rhcp_i[:count], rhcp_q[:count]), (lhcp_i[:count], lhcp_q[:count])):
        for chips in (early, prompt, late):
            products += [wiped_i * chips, wiped_q * chips]
    products = np.stack(products)

    # accumulators
    open_blocks = blocks if epoch_block is None else epoch_block
    accumulators = channel.accumulators
    if open_blocks:
        block_sums = products[:, :open_blocks * BLOCK].reshape(len(products), open_blocks, BLOCK).sum(axis=2)
        running = np.cumsum(block_sums, axis=1) + np.array(accumulators, dtype=np.int64)[:, None]
        if np.abs(running).max() <= ACC_MAX:
            accumulators = [int(value) for value in running[:, -1]]
        else:
            for b in range(open_blocks):
                accumulators = [saturate(a + int(s), ACC_MAX) for a, s in zip(accumulators, block_sums[:, b])]
    closing = None
    if epoch_block is not None:
        set_a = products[:, epoch_block * BLOCK:split].sum(axis=1)
        set_b = products[:, split:count].sum(axis=1)
        closing = [saturate(a + int(s), ACC_MAX) for a, s in zip(accumulators, set_a)]
        accumulators = [int(s) for s in set_b]
    channel.accumulators = accumulators

    # write-back with the rates of these blocks
    final = channel.code_phase + count * channel.code_rate
    channel.generator.step((final >> 28) - (channel.code_phase >> 28))
    channel.previous_chip = int(chip[count - 1])
    channel.code_phase = final % CODE_MODULUS
    channel.carrier_phase = (channel.carrier_phase + count * channel.carrier_rate) & MASK32
    return blocks, epoch_block, closing


@dataclass(frozen=True)
class Ending:
    """How an assignment ends: the last frame run and whether its dump still lands."""
    last_frame: int = None
    last_lands: bool = True
    reset_window: tuple = None


def run_episode(assignment, start, stop, streams, frame_map, gains, ending):
    channel = Channel.assign(assignment)
    history = [None] * 8
    dumps = []
    frame = start
    while frame < stop:
        if channel.code_rate:
            to_epoch = (CODE_MODULUS - channel.code_phase + channel.code_rate - 1) // channel.code_rate
            blocks = to_epoch // BLOCK + 2
        else:
            blocks = stop - frame
        blocks = max(1, min(blocks, stop - frame, 256))
        first = frame_map.first_sample(frame)
        if frame_map.first_sample(frame + blocks - 1) != first + BLOCK * (blocks - 1):
            raise ValueError("assignment spans a restart of the RHCP ingest")
        taken, epoch_block, closing = correlate(channel, streams, first, blocks)
        dump_frame = frame + (epoch_block or 0)
        frame += taken
        if closing is None:
            continue
        channel.epoch_count = (channel.epoch_count + 1) & 0xFF
        if channel.partial:
            channel.partial = False
            continue

        # dump: history, loop update, judgement request
        lands = True
        if ending.reset_window is not None:
            landing = frame_map.landing_time(dump_frame, channel.number)
            if landing[1] < ending.reset_window[0]:
                lands = True
            elif landing[0] > ending.reset_window[1]:
                lands = False
            else:
                raise Ambiguous(f"channel {channel.number} dump at frame {dump_frame} meets the RHCP reset")
        if dump_frame == ending.last_frame:
            lands = ending.last_lands
        prompts = tuple(round_prompt(closing[i]) for i in PROMPT_SUMS)
        history[channel.epoch_count % 8] = prompts
        channel.fresh = min(8, channel.fresh + 1)
        if lands:
            loop_update(channel, closing, gains)
        judgeable = lands and channel.fresh == 8 and channel.noise_count >= gains.noise_settle
        dumps.append(Dump(dump_frame, channel.number, channel.epoch_count, tuple(closing), prompts,
                          tuple(history) if judgeable else None, channel.noise_r, channel.noise_l,
                          channel.noise_count, judgeable, channel.carrier_rate, channel.code_rate,
                          channel.code_phase, channel.carrier_phase, channel.phi))
    return dumps


# test engine

class TestEngine:
    def __init__(self):
        self.thresholds = [0] * 8
        self.ratio_window = 8
        self.phase_window = 8
        self.minimum = 4
        self.multiple = 2
        self.elevation = [0] * CHANNELS
        self.decisions = [None] * CHANNELS
        self.alarm = False

    def judge(self, dump):
        history = dump.history
        pr = sum(ri * ri + rq * rq for ri, rq, _, _ in history)
        pl = sum(li * li + lq * lq for _, _, li, lq in history)
        xi = sum(li * ri + lq * rq for ri, rq, li, lq in history)
        xq = sum(lq * ri - li * rq for ri, rq, li, lq in history)
        sr = pr - 16 * dump.noise_r
        sl = pl - 16 * dump.noise_l
        channel = dump.channel
        if not sr > self.multiple * 16 * dump.noise_r:
            self.decisions[channel] = None
            return channel, 0, 0, NOT_TRACKING
        ratio = max(-128, min(127, log2_code(max(sl, 1)) - log2_code(sr)))
        phase = cordic_phase(xi, xq)
        flags = JUDGED
        if ratio > self.thresholds[min(7, self.elevation[channel] // 12)]:
            flags |= SPOOFED
        self.decisions[channel] = (ratio, phase, flags)
        count = 0
        for decision in self.decisions:
            if decision is None:
                continue
            difference = (decision[1] - phase + 128) % 256 - 128
            if abs(decision[0] - ratio) <= self.ratio_window and abs(difference) <= self.phase_window:
                count += 1
        if count >= self.minimum:
            flags |= COMMON
        self.decisions[channel] = (ratio, phase, flags)
        return channel, ratio, phase, flags

    def update_alarm(self):
        alarm = any(d is not None and d[2] & (SPOOFED | COMMON) for d in self.decisions)
        changed = alarm != self.alarm
        self.alarm = alarm
        return changed


# chip

@dataclass
class Episode:
    assignment: Assignment
    packet: int
    start: int
    stop: int = None
    ending: Ending = Ending()
    free: tuple = None
    dumps: list = None


@dataclass
class Event:
    packet: int
    kind: str
    window: tuple = None
    channel: int = None
    value: tuple = None
    after_frame: int = None
    episode: Episode = None
    cut: int = None


@dataclass
class Result:
    reports: list
    alarms: list
    dumps: list
    options: dict
    rejects: list
    ingests: list
    frame_map: FrameMap
    episodes: list
    captures: list

    def dump(self, channel, frame):
        """The full-epoch dump that a SUMS report of this channel and block count carries."""
        return next((d for d in self.dumps if d.channel == channel and d.frame == frame), None)

    @property
    def alarm_ever(self):
        return any(level for _, level in self.alarms)

    @property
    def alarm_final(self):
        return self.alarms[-1][1] if self.alarms else False

    @property
    def first_decision(self):
        return self.frame_map.first_sample(self.reports[0][0]) if self.reports else None


class Chip:
    """Samples and host packets in, reports out.

    Where the pins leave the effect of a packet open by a frame or a sample, `run` takes the
    first candidate unless `choice` names another, and lists the candidates in `options`."""

    def __init__(self, codes, packets, gains=None, bist_clears=True):
        self.codes = np.asarray(codes)
        self.packets = list(packets)
        self.windows = packet_windows(self.packets)
        self.gains = gains or Gains()
        self.bist_clears = bist_clears
        self.cache = {}

    def run(self, choice=None):
        self.choice = choice or {}
        self.options = {}
        self.frame_map = FrameMap()
        self.episodes = []
        self.events = []
        self.rejects = []
        self.ingests = []
        self.zero = []
        self.requests = []
        self.cancels = []
        self._packets()
        dumps = self._channels()
        captures = self._sums()
        self.rejects.sort()
        judgements = [d for d in dumps if d.judgeable]
        self._order(judgements)
        reports, alarms = self._test(judgements)
        return Result(reports, alarms, dumps, self.options, self.rejects, self.ingests, self.frame_map,
                      self.episodes, captures)

    def _pick(self, name, candidates):
        candidates = list(candidates)
        self.options[name] = len(candidates)
        return candidates[min(self.choice.get(name, 0), len(candidates) - 1)]

    def _stop_all(self, current, last, ending):
        for channel, episode in enumerate(current):
            if episode is None or episode.free is not None:
                continue
            if episode.start > last:
                episode.stop = episode.start
            else:
                episode.stop = last + 1
                episode.ending = ending
            current[channel] = None

    def _packets(self):
        frame_map = self.frame_map
        current = [None] * CHANNELS
        bist = None
        for index, (packet, window) in enumerate(zip(self.packets, self.windows)):
            data = packet.data
            kind = data[0]
            if kind not in PAYLOAD or len(data) != PAYLOAD[kind] + 1:
                continue

            # BIST run and channel number
            busy = False
            if bist is not None:
                if window[0] > bist[1]:
                    bist = None
                elif window[1] < bist[0]:
                    busy = True
                else:
                    raise Ambiguous(f"packet {index} meets the end of the BIST run")
            if busy and kind in (ASSIGN, DISABLE, SOFT_RESET, BIST_START, READ_SUMS):
                self.rejects.append((index, kind, data[1] if kind in (ASSIGN, DISABLE, READ_SUMS) else 0))
                continue
            channel = data[1] if kind in (ASSIGN, DISABLE, ELEVATION, READ_SUMS) else None
            if channel is not None and channel >= CHANNELS:
                self.rejects.append((index, kind, channel))
                continue

            if kind == ASSIGN:
                assignment = Assignment.decode(data)
                episode = current[channel]
                if episode is not None:
                    if episode.free is None or window[1] < episode.free[0]:
                        self.rejects.append((index, kind, channel))
                        continue
                    if window[0] <= episode.free[1]:
                        raise Ambiguous(f"ASSIGN of channel {channel} meets its disable")
                if frame_map.start_time(assignment.start_block)[0] <= window[1] + LOOP_LANDING[1] + 1:
                    raise ValueError(f"packet {index}: start block {assignment.start_block} is not in the future")
                episode = Episode(assignment, index, assignment.start_block)
                self.episodes.append(episode)
                current[channel] = episode
                self.events.append(Event(index, "elevation", channel=channel, value=(assignment.elevation,),
                                         episode=episode))

            elif kind == DISABLE:
                episode = current[channel]
                if episode is None or episode.free is not None:
                    continue
                self.cancels.append((index, window, {channel}))
                start = frame_map.start_time(episode.start)
                if start[0] > window[1]:
                    episode.stop = episode.start
                    episode.free = window
                    current[channel] = None
                    continue
                if start[1] >= window[0]:
                    raise Ambiguous(f"DISABLE of channel {channel} meets its start block")
                last = self._pick(f"{index}:frame", frame_map.running(window))
                frame_start = frame_map.start_time(last)
                boundary = (max(window[0], frame_start[0] + SLOTS), max(window[1], frame_start[1] + SLOTS + 1))
                landing = frame_map.landing_time(last, channel)
                if landing[1] < boundary[0]:
                    lands = True
                elif landing[0] > boundary[1]:
                    lands = False
                else:
                    lands = self._pick(f"{index}:lands", (True, False))
                episode.stop = last + 1
                episode.ending = Ending(last, lands)
                episode.free = boundary
                self.events.append(Event(index, "clear", boundary, channel))

            elif kind == ELEVATION:
                self.events.append(Event(index, "elevation", window, channel, (data[2],)))

            elif kind == THRESHOLD:
                if data[1] < 8:
                    self.events.append(Event(index, "threshold", window, value=(data[1], signed(data[2], 8))))

            elif kind == COMMON_PACKET:
                self.events.append(Event(index, "common", window, value=tuple(data[1:5])))

            elif kind == BIST_START:
                # slots stop at the frame boundary and the loop and test engines drain
                last = self._pick(f"{index}:frame", frame_map.running(window))
                self._stop_all(current, last, Ending(last, True))
                self.cancels.append((index, window, set(range(CHANNELS))))
                bist = (window[0] + BIST_LENGTH[0], window[1] + BIST_LENGTH[1])
                if self.bist_clears:
                    self.events.append(Event(index, "clear_all", after_frame=last))

            elif kind == SOFT_RESET:
                ports = data[1] & 3
                self.ingests.append((index, ports))
                running = frame_map.running(window)
                if ports & 2:
                    # LHCP is zero from the first pair the reset can reach, which may be in the block
                    # buffer already, until the first LHCP sample captured after the domain restarts
                    first = frame_map.first_sample(min(running))
                    last = math.floor(window[1] - RHCP_READ) + 1
                    resume = (math.floor(window[0] + SOFT_RESET_LENGTH) + 2,
                              math.floor(window[1] + SOFT_RESET_LENGTH) + 4)
                    self.zero.append(self._pick(f"{index}:lhcp", [(a, m) for a in range(first, last + 1)
                                                                  for m in range(resume[0], resume[1] + 1)]))
                if ports & 1:
                    last = max(running)
                    self._stop_all(current, last, Ending(reset_window=window))
                    self.cancels.append((index, window, set(range(CHANNELS))))
                    restart = self._pick(f"{index}:restart",
                                         range(math.floor(window[0] + SOFT_RESET_LENGTH) + 2,
                                               math.floor(window[1] + SOFT_RESET_LENGTH) + 5))
                    following = self._pick(f"{index}:count", (last + 1, last + 2))
                    frame_map.breaks.append((following, restart))
                    self.zero.append((restart, restart))
                    self.events.append(Event(index, "clear_all", after_frame=last))

            elif kind == READ_SUMS:
                episode = current[channel]
                if episode is None:
                    self.rejects.append((index, kind, channel))
                    continue
                if episode.free is not None:
                    self.rejects.append((index, kind, channel))
                    continue
                start = frame_map.start_time(episode.start)
                if start[0] > window[1]:
                    self.rejects.append((index, kind, channel))
                    continue
                if start[1] >= window[0]:
                    raise Ambiguous(f"READ_SUMS of channel {channel} meets its start block")
                self.requests.append((index, channel, window, episode))

    def _channels(self):
        frame_map = self.frame_map
        streams = Streams(self.codes, self.zero)
        frames = 0
        while frame_map.first_sample(frames) + BLOCK <= len(self.codes):
            frames += 1
        dumps = []
        for episode in self.episodes:
            stop = frames if episode.stop is None else min(episode.stop, frames)
            episode.dumps = []
            if stop <= episode.start:
                continue
            first = frame_map.first_sample(episode.start)
            last = frame_map.first_sample(stop - 1) + BLOCK
            zeros = tuple((max(a, first), min(m, last)) for a, m in self.zero if a < last and m >= first)
            key = (episode.assignment, episode.start, stop, episode.ending, zeros, tuple(frame_map.breaks))
            if key not in self.cache:
                self.cache[key] = run_episode(episode.assignment, episode.start, stop, streams, frame_map,
                                              self.gains, episode.ending)
            episode.dumps = self.cache[key]
            dumps.extend(episode.dumps)
        dumps.sort(key=lambda d: (d.frame, d.channel))
        return dumps

    def _sums(self):
        """Captures of the READ_SUMS packets that range, BIST and enable let through.

        A capture is in progress from its packet until its report has left. A cancelling packet
        executed before the dump is taken frees it for the next packet, and one executed after
        leaves the report to be sent."""
        captures = []
        left = (-math.inf, -math.inf)
        free_from = 0
        for index, channel, window, episode in self.requests:
            if index < free_from or window[1] < left[0]:
                self.rejects.append((index, READ_SUMS, channel))
                continue
            if window[0] <= left[1]:
                raise Ambiguous(f"READ_SUMS {index} meets the SUMS report before it")

            # first full-epoch dump that the loop engine can take after the packet
            dump = None
            for candidate in episode.dumps:
                take = self.frame_map.take_time(candidate.frame, channel)
                if take[1] >= window[0]:
                    if take[0] <= window[1]:
                        raise Ambiguous(f"READ_SUMS {index} meets the dump of frame {candidate.frame}")
                    dump = candidate
                    break
            cancel = next((c for c in self.cancels if c[0] > index and channel in c[2]), None)

            if dump is not None and (cancel is None or take[1] < cancel[1][0]):
                left = (take[0] + SUMS_REPORT[0], take[1] + SUMS_REPORT[1])
                captures.append((index, dump))
            elif cancel is not None and (dump is None or cancel[1][1] < take[0]):
                free_from = cancel[0] + 1
            elif cancel is None:
                free_from = math.inf
            else:
                raise Ambiguous(f"packet {cancel[0]} meets the capture of READ_SUMS {index}")
        return captures

    def _order(self, judgements):
        """Place each test engine event among the judgements, taken in (frame, channel) order."""
        times = [self.frame_map.judgement_time(d.frame, d.channel) for d in judgements]
        for event in self.events:
            if event.after_frame is not None:
                event.cut = next((k for k, d in enumerate(judgements) if d.frame > event.after_frame),
                                 len(judgements))
                continue
            if event.episode is not None:
                event.cut = next((k for k, d in enumerate(judgements)
                                  if d.channel == event.channel and d.frame >= event.episode.start),
                                 len(judgements))
                continue
            low = 0
            while low < len(judgements) and times[low][1] < event.window[0]:
                low += 1
            high = len(judgements)
            while high > low and times[high - 1][0] > event.window[1]:
                high -= 1
            if event.kind == "clear":
                own = [k for k, d in enumerate(judgements) if d.channel == event.channel and k < high]
                if own:
                    low = max(low, own[-1] + 1)
                    high = max(high, low)
            cuts = list(range(low, high + 1))
            if event.kind == "elevation":
                cuts = [k for k in cuts if k == high or judgements[k].channel == event.channel]
            event.cut = self._pick(f"{event.packet}:cut", cuts)

    def _test(self, judgements):
        engine = TestEngine()
        reports = []
        alarms = []
        ordered = sorted(self.events, key=lambda e: (e.cut, e.packet))
        position = 0
        for k in range(len(judgements) + 1):
            while position < len(ordered) and ordered[position].cut <= k:
                event = ordered[position]
                position += 1
                if event.kind == "elevation":
                    engine.elevation[event.channel] = event.value[0]
                elif event.kind == "threshold":
                    engine.thresholds[event.value[0]] = event.value[1]
                elif event.kind == "common":
                    (engine.ratio_window, engine.phase_window, engine.minimum,
                     engine.multiple) = event.value[0], event.value[1], event.value[2], event.value[3] & 15
                elif event.kind == "clear":
                    engine.decisions[event.channel] = None
                elif event.kind == "clear_all":
                    engine.decisions = [None] * CHANNELS
                if engine.update_alarm():
                    alarms.append((k, engine.alarm))
            if k == len(judgements):
                break
            reports.append((judgements[k].frame,) + engine.judge(judgements[k]))
            if engine.update_alarm():
                alarms.append((k + 1, engine.alarm))
        return reports, alarms


# files

def read_samples(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line[0] in "#/":
            continue
        value = int(line, 16)
        rows.append(((value >> 8) & 15, (value >> 12) & 15, value & 15, (value >> 4) & 15))
    return np.array(rows, dtype=np.int64)


def write_samples(path, codes, note):
    lines = [f"// {note}"]
    for ri, rq, li, lq in np.asarray(codes):
        lines.append(f"{(rq << 12) | (ri << 8) | (lq << 4) | li:04x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_host(path):
    packets = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sample, text = line.split()[:2]
        packets.append(Packet(int(sample), bytes.fromhex(text)))
    return packets
