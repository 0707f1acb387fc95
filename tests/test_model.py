import math
import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dpsd_model as model  # noqa: E402
import gen_cases  # noqa: E402
import signals  # noqa: E402

CASES = gen_cases.CASES


def test_package_gains():
    package = model.read_package()
    for name in ("CARR_KP", "CARR_KI", "CODE_KP", "CODE_KI", "XPOL_K", "NOISE_SETTLE"):
        assert name in package
    assert 3 <= package["LANES"] <= 5
    assert package["CHANNELS"] == 6 * package["LANES"] == model.CHANNELS
    assert package["BLOCK_SAMPLES"] == 7 * package["LANES"] == model.BLOCK


def test_package_lanes_by_define(tmp_path):
    assert model.read_package(defines={})["CHANNELS"] == 18
    four = model.read_package(defines={"DPSD_LANES": "4"})
    assert (four["LANES"], four["CHANNELS"], four["BLOCK_SAMPLES"]) == (4, 24, 28)
    broken = tmp_path / "pkg.sv"
    broken.write_text(model.PACKAGE_FILE.read_text().replace("`endif", "", 1))
    with pytest.raises(ValueError):
        model.read_package(broken, defines={})


@pytest.mark.parametrize("value, rounded", [(524287, 32767), (524279, 32767), (524280, 32767), (-524287, -32767),
                                            (0, 0), (7, 0), (8, 1), (-8, 0), (-9, -1)])
def test_rounding(value, rounded):
    assert model.round_prompt(value) == rounded


@pytest.mark.parametrize("value, code", [(1, 0), (2, 16), (3, 24), (16, 64), (17, 65), (31, 79), (32, 80),
                                         (1 << 20, 320), ((1 << 20) + (1 << 19), 328)])
def test_log2(value, code):
    assert model.log2_code(value) == code


def test_cordic_axes():
    assert model.cordic_phase(1000, 0) == 0
    assert model.cordic_phase(0, 1000) == 64
    assert model.cordic_phase(-1000, 0) == 128
    assert model.cordic_phase(0, -1000) == 192
    assert model.cordic_phase(5000, 5000) == 32


@pytest.mark.parametrize("radius", [20000, 3_000_000, 10 ** 10])
def test_cordic_known_angles(radius):
    for k in range(256):
        angle = 2 * math.pi * k / 256
        xi = round(radius * math.cos(angle))
        xq = round(radius * math.sin(angle))
        assert model.cordic_phase(xi, xq) == k


def test_cordic_small_vectors():
    for k in range(0, 256, 7):
        angle = 2 * math.pi * k / 256
        phase = model.cordic_phase(round(300 * math.cos(angle)), round(300 * math.sin(angle)))
        assert (phase - k + 128) % 256 - 128 in (-1, 0, 1)


# first ten chips of the C/A codes, in the usual octal notation
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454,
               9: 0o1626, 10: 0o1504, 17: 0o1156, 24: 0o1706, 31: 0o1625, 32: 0o1712}


@pytest.mark.parametrize("prn", sorted(FIRST_CHIPS))
def test_code_generator_first_chips(prn):
    chips = model.generator_code(0x3FF, model.prn_state(prn), 10)
    assert int("".join(map(str, chips)), 2) == FIRST_CHIPS[prn]


@pytest.mark.parametrize("prn", [1, 2, 19, 32])
def test_code_generator_sequence(prn):
    chips = model.generator_code(0x3FF, model.prn_state(prn))
    assert chips == model.selector_code(prn)
    assert sum(chips) == 512
    g1, g2 = model.generator_state(model.prn_state(prn), 1022)
    assert model.generator_code(g1, g2, 2) == [chips[1022], chips[0]]


def test_gold_cross_correlation():
    one = 1 - 2 * np.array(model.generator_code(0x3FF, model.prn_state(3)))
    other = 1 - 2 * np.array(model.generator_code(0x3FF, model.prn_state(11)))
    values = {int(np.dot(one, np.roll(other, shift))) for shift in range(1023)}
    assert values <= {-65, -1, 63}


def test_carrier_table():
    for k in range(8):
        cos, sin = model.CARRIER_COS[k], model.CARRIER_SIN[k]
        assert cos * cos + sin * sin == 5
        error = math.atan2(sin, cos) - 2 * math.pi * (k + 0.5) / 8
        assert abs((error + math.pi) % (2 * math.pi) - math.pi) < math.radians(4.1)


def test_carrier_wipeoff():
    # a carrier that the NCO follows exactly comes out near angle zero
    rate = int(0.013 * 2 ** 32)
    phase = int(0.3 * 2 ** 32)
    total = 0
    for n in range(1023):
        angle = 2 * math.pi * ((phase + n * rate) % 2 ** 32) / 2 ** 32
        i, q = round(9 * math.cos(angle)), round(9 * math.sin(angle))
        k = ((phase + n * rate) % 2 ** 32) >> 29
        total += complex(i * model.CARRIER_COS[k] + q * model.CARRIER_SIN[k],
                         q * model.CARRIER_COS[k] - i * model.CARRIER_SIN[k])
    assert abs(math.degrees(np.angle(total))) < 2
    assert abs(total) > 0.95 * 1023 * 9 * math.sqrt(5)


def reference_block(state, rhcp, lhcp):
    """One block per sample, the generator stepped one chip at a time."""
    carrier, carrier_rate, code, code_rate, g1, g2, previous_chip = state
    chip_of = lambda g: ((g[0] >> 9) ^ (g[1] >> 9)) & 1  # noqa: E731
    step = lambda g: (model.lfsr_step(g[0], model.G1_TAPS), model.lfsr_step(g[1], model.G2_TAPS))  # noqa: E731
    before = (g1, g2)
    current = step(before)
    after = step(current)
    sums = [[0] * 12, [0] * 12]
    epoch = None
    floor = code >> 28
    for n in range(model.BLOCK):
        unwrapped = code + n * code_rate
        if n and (unwrapped >> 28) != floor:
            before, current, after = current, after, step(after)
        floor = unwrapped >> 28
        chip = (unwrapped % model.CODE_MODULUS) >> 28
        if epoch is None and n and chip < previous_chip:
            epoch = n
        previous_chip = chip
        early = after if ((unwrapped + (1 << 27)) >> 28) > floor else current
        late = before if ((unwrapped - (1 << 27)) >> 28) < floor else current
        k = ((carrier + n * carrier_rate) & model.MASK32) >> 29
        cos, sin = model.CARRIER_COS[k], model.CARRIER_SIN[k]
        (ri, rq), (li, lq) = rhcp[n], lhcp[n]
        wiped = (ri * cos + rq * sin, rq * cos - ri * sin, li * cos + lq * sin, lq * cos - li * sin)
        values = [1 - 2 * chip_of(g) for g in (early, current, late)]
        products = [wiped[port + arm] * value for port in (0, 2) for value in values for arm in (0, 1)]
        target = sums[1] if epoch is not None else sums[0]
        for i, value in enumerate(products):
            target[i] += value
    final = code + model.BLOCK * code_rate
    if epoch is None and final >= model.CODE_MODULUS:
        epoch = model.BLOCK
    stored = current if (final >> 28) != floor else before
    return sums, epoch, ((carrier + model.BLOCK * carrier_rate) & model.MASK32, final % model.CODE_MODULUS, stored)


def test_block_against_reference():
    generator = np.random.default_rng(7)
    epochs = 0
    for trial in range(300):
        prn = model.prn_state(int(generator.integers(1, 33)))
        chip = int(generator.integers(0, 1023))
        if trial % 3 == 0:
            chip = 1022 - int(generator.integers(0, 25))
        code_rate = model.CODE_ONE - int(generator.integers(0, 1 << 22)) if trial % 5 else model.CODE_ONE
        code = (chip << 28) | int(generator.integers(0, model.CODE_ONE))
        g1, g2 = model.generator_state(prn, chip - 1)
        carrier = int(generator.integers(0, 1 << 32))
        carrier_rate = int(generator.integers(-(1 << 22), 1 << 22))
        assignment = model.Assignment(0, 0, prn, g1, g2, chip, code & (model.CODE_ONE - 1), code_rate, carrier,
                                      carrier_rate, 0)
        channel = model.Channel.assign(assignment)
        codes = generator.integers(0, 16, size=(model.BLOCK + 1, 4))
        streams = model.Streams(codes)
        rhcp = list(zip(streams.ri[:model.BLOCK].tolist(), streams.rq[:model.BLOCK].tolist()))
        lhcp = list(zip(streams.li[:model.BLOCK].tolist(), streams.lq[:model.BLOCK].tolist()))
        sums, epoch, written = reference_block(
            (carrier, carrier_rate & model.MASK32, code, code_rate, g1, g2, channel.previous_chip), rhcp, lhcp)

        taken, epoch_block, closing = model.correlate(channel, streams, 0, 1)
        assert taken == 1
        if epoch is None:
            assert closing is None
            assert channel.accumulators == sums[0]
        else:
            epochs += 1
            assert closing == sums[0]
            assert channel.accumulators == sums[1]
        assert (channel.carrier_phase, channel.code_phase) == written[:2]
        g1_state = model.G1_SEQUENCE.states[channel.generator.g1]
        g2_state = model.G2_SEQUENCE.states[channel.generator.g2]
        assert (g1_state, g2_state) == written[2]
    assert epochs > 50


def test_blocks_in_one_call():
    generator = np.random.default_rng(8)
    blocks = 1200 // model.BLOCK
    codes = generator.integers(0, 16, size=(blocks * model.BLOCK, 4))
    streams = model.Streams(codes)
    prn = model.prn_state(9)
    g1, g2 = model.generator_state(prn, 99)
    assignment = model.Assignment(0, 0, prn, g1, g2, 100, 12345, model.CODE_ONE - 70000, 5, 880000, 0)
    whole = model.Channel.assign(assignment)
    single = model.Channel.assign(assignment)
    taken, epoch_block, closing = model.correlate(whole, streams, 0, blocks)
    frame = 0
    while frame < taken:
        _, block_epoch, block_closing = model.correlate(single, streams, frame * model.BLOCK, 1)
        frame += 1
    assert block_closing == closing and epoch_block == frame - 1
    assert whole.accumulators == single.accumulators
    assert (whole.code_phase, whole.carrier_phase, whole.previous_chip) == \
        (single.code_phase, single.carrier_phase, single.previous_chip)


def single_channel(cn0, seed, length=26000):
    generator = np.random.default_rng(seed)
    satellite = signals.genuine(12, cn0, generator.uniform(-4000, 4000), signals.fast_code_rate(generator),
                                generator.uniform(0, 1023), generator.uniform(), 30, 90)
    codes = signals.synthesize([satellite], length, seed)
    assignment = signals.handover(satellite, 0, 6, code_error=0.1, doppler_error=25, carrier_error=0.02)
    frames = model.FrameMap()
    dumps = model.run_episode(assignment, 6, length // model.BLOCK, model.Streams(codes), frames, model.Gains(),
                              model.Ending())
    return satellite, frames, dumps


@pytest.mark.parametrize("cn0, seed", [(38, 1), (38, 2), (50, 3)])
def test_closed_loop_keeps_lock(cn0, seed):
    satellite, frames, dumps = single_channel(cn0, seed)
    assert len(dumps) >= 22
    engine = model.TestEngine()
    engine.multiple = 1
    for dump in dumps[2:]:
        sample = frames.first_sample(dump.frame + 1)
        code_error = (dump.code_phase / model.CODE_ONE - satellite.code_at(sample) + 511.5) % 1023 - 511.5
        carrier_error = (dump.carrier_phase / 2 ** 32 - satellite.carrier_at(sample) + 0.25) % 0.5 - 0.25
        assert abs(code_error) < 0.3
        assert abs(carrier_error) < 45 / 360
        if dump.judgeable:
            assert engine.judge(dump)[3] & model.JUDGED


def sky_case(spoofer, seed=21, length=24024):
    generator = np.random.default_rng(seed)
    satellites = []
    for k, (prn, elevation) in enumerate(((3, 30), (8, 45), (15, 55), (22, 70), (27, 80))):
        arguments = (prn, 45, generator.uniform(-4000, 4000), signals.fast_code_rate(generator),
                     generator.uniform(0, 1023), generator.uniform(), elevation)
        if spoofer:
            satellites.append(signals.spoofed(*arguments, -3.0, 0.6))
        else:
            satellites.append(signals.genuine(*arguments, 72 * k + 10))
    codes = signals.synthesize(satellites, length, seed)
    packets = [model.Packet(8, model.threshold_packet(b, t)) for b, t in enumerate((-4, -15, -27, -28, -28, -28, -28,
                                                                                     -28))]
    packets.append(model.Packet(8, model.common_packet(8, 8, 4, 2)))
    for channel, satellite in enumerate(satellites):
        assignment = signals.handover(satellite, channel, 12 + 2 * channel, code_error=0.05)
        packets.append(model.Packet(20 + 30 * channel, assignment.packet()))
    return model.Chip(codes, packets).run()


def test_spoofer_raises_alarm():
    result = sky_case(spoofer=True)
    assert result.alarm_ever and result.alarm_final
    assert result.first_decision is not None
    assert result.alarms[0][0] >= 1
    assert sum(1 for r in result.reports if r[4] & model.COMMON) > len(result.reports) // 2


def test_genuine_sky_raises_no_alarm():
    result = sky_case(spoofer=False)
    assert len(result.reports) > 20
    assert all(r[4] == model.JUDGED for r in result.reports)
    assert not result.alarm_ever


def test_assign_rejected_while_channel_busy():
    codes = np.full((2500, 4), 8)
    prn = model.prn_state(4)

    def assign(start):
        return model.Assignment(3, start, prn, *model.generator_state(prn, 9), 10, 0, model.CODE_ONE, 0, 0, 40)

    packets = [model.Packet(8, assign(20).packet()), model.Packet(100, assign(30).packet()),
               model.Packet(900, assign(40).packet()), model.Packet(950, model.disable_packet(3)),
               model.Packet(1000, assign(60).packet()), model.Packet(1100, model.disable_packet(3)),
               model.Packet(1150, assign(70).packet())]
    result = model.Chip(codes, packets).run()
    assert [index for index, _, _ in result.rejects] == [1, 2]
    assert [episode.packet for episode in result.episodes] == [0, 4, 6]
    assert result.episodes[1].stop == result.episodes[1].start


def test_sums_saturate():
    # An all-zero generator stays at zero, so every chip correlates as +1. With constant samples and
    # the carrier at table entry 0 each sum is the sample count times the wiped level, clamped.
    codes = np.tile([8, 7, 15, 0], (66000, 1))
    start = 10
    rate = model.CODE_ONE // 64
    assignment = model.Assignment(0, start, 0, 0, 0, 1022, 0, rate, 0, 0, 40)
    packets = [model.Packet(8, assignment.packet()), model.Packet(1000, model.read_sums_packet(0))]
    result = model.Chip(codes, packets).run()

    # the partial epoch ends 64 samples after the start, the full one 1023 * 64 samples later
    samples = 1023 * 64
    last = start * model.BLOCK + 64 + samples - 1
    rhcp_i, rhcp_q = 1 * 2 + -1 * 1, -1 * 2 - 1 * 1
    lhcp_i, lhcp_q = 15 * 2 + -15 * 1, -15 * 2 - 15 * 1
    assert (rhcp_i * samples, rhcp_q * samples) == (65472, -196416)
    assert (lhcp_i * samples, lhcp_q * samples) == (982080, -2946240)
    expected = (65472, -196416) * 3 + (524287, -524287) * 3

    [(index, dump)] = result.captures
    assert index == 1
    assert (dump.channel, dump.frame, dump.epoch) == (0, last // model.BLOCK, 2)
    assert dump.sums == expected
    assert dump.prompts == (4092, -12276, 32767, -32767)
    assert result.dump(0, dump.frame) is dump
    assert result.dump(0, dump.frame - 1) is None


def test_sums_hold_the_history_prompts():
    satellite, _, dumps = single_channel(50, 3)
    judged = 0
    for k, dump in enumerate(dumps):
        assert all(abs(value) <= model.ACC_MAX for value in dump.sums)
        assert dump.prompts == tuple(model.round_prompt(dump.sums[i]) for i in model.PROMPT_SUMS)
        if dump.judgeable:
            judged += 1
            for back in range(8):
                assert dump.history[(dump.epoch - back) % 8] == dumps[k - back].prompts
    assert judged > 5

    # a tracked code peaks at the prompt in both ports
    power = np.sum(np.square([d.sums for d in dumps[2:]], dtype=np.float64), axis=0)
    early, prompt, late = (power[2 * k] + power[2 * k + 1] for k in range(3))
    lhcp_early, lhcp_prompt, lhcp_late = (power[6 + 2 * k] + power[7 + 2 * k] for k in range(3))
    assert prompt > 2 * max(early, late)
    assert lhcp_prompt > 1.5 * max(lhcp_early, lhcp_late)


def test_read_sums_rejects_and_cancels():
    codes = np.full((7500, 4), 8)
    prn = model.prn_state(4)

    def assign(channel, start, chip):
        return model.Assignment(channel, start, prn, *model.generator_state(prn, chip - 1), chip, 0, model.CODE_ONE,
                                0, 0, 40).packet()

    # epochs at one chip a sample, the first of each channel partial
    third = [20 * model.BLOCK + 1013 + 1023 * k for k in range(6)]
    fifth = [30 * model.BLOCK + 223 + 1023 * k for k in range(6)]
    packets = [(8, assign(3, 20, 10)), (40, assign(5, 30, 800)),
               (100, model.read_sums_packet(model.CHANNELS)), (110, model.read_sums_packet(4)),
               (120, model.read_sums_packet(3)),
               (third[0] + 300, model.read_sums_packet(3)), (third[0] + 350, model.read_sums_packet(3)),
               (third[1] + 700, model.read_sums_packet(3)), (third[1] + 750, model.disable_packet(3)),
               (third[1] + 750, model.read_sums_packet(5)), (third[1] + 1050, model.read_sums_packet(3)),
               (fifth[3] + 700, model.bist_packet()), (fifth[3] + 800, model.read_sums_packet(5)),
               (fifth[3] + 2600, model.read_sums_packet(5))]
    result = model.Chip(codes, [model.Packet(*packet) for packet in packets]).run()
    assert [(index, channel) for index, kind, channel in result.rejects] == \
        [(2, model.CHANNELS), (3, 4), (4, 3), (6, 3), (10, 3), (12, 5), (13, 5)]
    assert all(kind == model.READ_SUMS for _, kind, _ in result.rejects)
    assert [(index, d.channel, d.frame, d.epoch) for index, d in result.captures] == \
        [(5, 3, (third[1] - 1) // model.BLOCK, 2), (9, 5, (fifth[3] - 1) // model.BLOCK, 4)]



def test_read_sums_cancelled_when_executed():
    codes = np.full((7500, 4), 8)
    prn = model.prn_state(4)
    last = model.CHANNELS - 1

    def assign(channel, chip):
        return model.Assignment(channel, 20, prn, *model.generator_state(prn, chip - 1), chip, 0, model.CODE_ONE,
                                0, 0, 40).packet()

    def frame_start(epoch):
        return model.BLOCK * (epoch // model.BLOCK + 1)

    # epochs at one chip a sample, with the high channels' slots late in their frames
    epochs = {channel: [20 * model.BLOCK + 1023 - chip + 1023 * k for k in range(7)]
              for channel, chip in ((last, 10), (3, 500), (16, 700))}
    disable = frame_start(epochs[last][2]) + 4
    taken = frame_start(epochs[3][3]) + 26
    bist = frame_start(epochs[16][4]) + 4
    packets = [(8, assign(last, 10)), (40, assign(3, 500)), (70, assign(16, 700)),
               (epochs[last][1] + 300, model.read_sums_packet(last)),
               (disable, model.disable_packet(last)), (disable, model.read_sums_packet(last)),
               (disable, model.read_sums_packet(3)),
               (taken, model.disable_packet(3)), (taken, model.read_sums_packet(16)),
               (bist - 200, model.read_sums_packet(16)), (bist, model.bist_packet()),
               (bist, model.read_sums_packet(3)), (bist + 1700, model.read_sums_packet(16))]
    result = model.Chip(codes, [model.Packet(*packet) for packet in packets]).run()

    # A DISABLE ahead of the slot in the frame of the epoch cancels, though the slot still runs.
    # The READ_SUMS behind it finds the disable pending, and one of another channel finds the capture free.
    assert result.dump(last, epochs[last][2] // model.BLOCK) is not None
    assert [(index, channel) for index, _, channel in result.rejects] == [(5, last), (8, 16), (11, 3), (12, 16)]

    # A DISABLE after the dump is taken leaves the report to be sent, which holds off the next
    # READ_SUMS. A BIST_START ahead of the slot cancels at once.
    assert [(index, d.channel, d.frame, d.epoch) for index, d in result.captures] == \
        [(6, 3, epochs[3][3] // model.BLOCK, 4)]


def read_expect(path):
    expected = {"reports": [], "sums": []}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "CHANNEL":
            expected["reports"].append(tuple(int(w) for w in words[1:]))
        elif words[0] == "SUMS":
            expected["sums"].append(tuple(int(w) for w in words[1:]))
        else:
            expected[words[0]] = int(words[1])
    return expected


def case_differences(folder):
    codes = model.read_samples(folder / "samples.hex")
    packets = model.read_host(folder / "host.txt")
    expected = read_expect(folder / "expect.txt")
    result = model.Chip(codes, packets).run()
    found = {"END": len(codes), "reports": [r[1:] for r in result.reports],
             "sums": [(d.channel, d.frame, d.epoch) + d.sums for _, d in result.captures],
             "ALARM_FINAL": int(result.alarm_final), "ALARM_EVER": int(result.alarm_ever),
             "FIRST_DECISION": result.first_decision}
    differences = [name for name, value in found.items() if expected.get(name) != value]
    if len(codes) % model.BLOCK:
        differences.append("block")
    return differences


@pytest.mark.parametrize("folder", sorted(p for p in CASES.iterdir() if (p / "expect.txt").exists()),
                         ids=lambda p: p.name)
def test_committed_case(folder):
    assert case_differences(folder) == []


def test_every_case_committed():
    assert {builder.__name__ for builder in gen_cases.BUILDERS} <= {p.name for p in CASES.iterdir()}


def test_changed_case_is_seen(tmp_path):
    folder = tmp_path / "xpol"
    shutil.copytree(CASES / "xpol", folder)
    text = (folder / "expect.txt").read_text()
    line = next(line for line in text.splitlines() if line.startswith("CHANNEL "))
    words = line.split()
    words[2] = str(int(words[2]) + 1)
    (folder / "expect.txt").write_text(text.replace(line, " ".join(words), 1))
    assert case_differences(folder) == ["reports"]
