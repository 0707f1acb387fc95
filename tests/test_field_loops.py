import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dpsd_model as model  # noqa: E402
import gen_cases  # noqa: E402
import signals  # noqa: E402

EPOCH = signals.EPOCH_CHIPS * signals.samples_per_chip(signals.FIELD_CODE_RATE)


def field_channel(cn0, doppler, seed, epochs, code_error=0.0, doppler_error=0.0, carrier_error=0.0):
    generator = np.random.default_rng(seed)
    satellite = signals.genuine(int(generator.integers(1, 33)), cn0, doppler, signals.FIELD_CODE_RATE,
                                generator.uniform(0, 1023), generator.uniform(), 30, 90)
    start = 10
    length = -(-(start * model.BLOCK + (epochs + 2) * EPOCH) // model.BLOCK) * model.BLOCK
    codes = signals.synthesize([satellite], length, seed)
    assignment = signals.handover(satellite, 0, start, code_error, doppler_error, carrier_error)
    frames = model.FrameMap()
    dumps = model.run_episode(assignment, start, length // model.BLOCK, model.Streams(codes), frames,
                              model.Gains(), model.Ending())
    return satellite, assignment, frames, dumps


def errors(satellite, assignment, frames, dumps):
    rates = (assignment.code_rate, assignment.carrier_rate & model.MASK32)
    for dump in dumps:
        yield signals.tracking_errors(satellite, dump, *rates, frames)
        rates = (dump.code_rate, dump.carrier_rate)


def peak_power(cn0):
    amplitude = signals.LEVEL * math.sqrt(2 * signals.epoch_snr(cn0) / EPOCH)
    return (amplitude * EPOCH * math.sqrt(5) * math.sin(math.pi / 8) / (math.pi / 8) / 16) ** 2


# one satellite at 45 dB-Hz and 150 Hz, handed over exactly
def test_field_epoch_holds_the_prompt():
    satellite, assignment, frames, dumps = field_channel(45, 150.0, 5, 30)
    assert len(dumps) >= 30
    noise = 2 * signals.LEVEL ** 2 * 5 * EPOCH / 256
    power = [d.prompts[0] ** 2 + d.prompts[1] ** 2 - noise for d in dumps]
    assert min(power) > 0.3 * peak_power(45)
    assert np.mean(power) > 0.8 * peak_power(45)
    for code_error, carrier_error in errors(satellite, assignment, frames, dumps):
        assert abs(code_error) < 0.1
        assert abs(carrier_error) < 30 / 360


@pytest.mark.parametrize("cn0, sign, seed", [(38, 1, 1), (38, -1, 2), (41, -1, 3), (44, 1, 4), (47, -1, 5),
                                             (50, 1, 6), (50, -1, 7)])
def test_field_epoch_keeps_lock(cn0, sign, seed):
    satellite, assignment, frames, dumps = field_channel(cn0, 2000.0 * sign, seed, 32, code_error=0.2 * sign,
                                                         doppler_error=30.0 * sign, carrier_error=sign * 10 / 360)
    engine = model.TestEngine()
    engine.multiple = 1
    judged = 0
    for dump, (code_error, carrier_error) in zip(dumps, errors(satellite, assignment, frames, dumps)):
        assert abs(code_error) < 0.25
        if dump.judgeable:
            judged += 1
            assert engine.judge(dump)[3] & model.JUDGED
    assert judged >= 10


# three PRNs from one antenna at 45 dB-Hz
def test_field_epoch_spoofer_raises_alarm():
    generator = np.random.default_rng(31)
    satellites = [signals.spoofed(prn, 45, generator.uniform(-4000, 4000), signals.FIELD_CODE_RATE,
                                  generator.uniform(0, 1023), generator.uniform(), elevation, -3.0, 0.35)
                  for prn, elevation in ((3, 30), (17, 45), (24, 60))]
    length = -(-(20 * EPOCH) // model.BLOCK) * model.BLOCK
    codes = signals.synthesize(satellites, length, 31)
    packets = [model.Packet(8, model.threshold_packet(b, t)) for b, t in enumerate(gen_cases.thresholds())]
    packets.append(model.Packet(8, model.common_packet(8, 8, 3, 2)))
    for channel, satellite in enumerate(satellites):
        packets.append(model.Packet(20 + 30 * channel, signals.handover(satellite, channel, 12 + 2 * channel).packet()))
    result = model.Chip(codes, packets).run()
    assert {r[1] for r in result.reports} == {0, 1, 2}
    assert all(r[4] & model.JUDGED for r in result.reports)
    assert result.alarm_ever
