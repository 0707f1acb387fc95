import math
from dataclasses import dataclass

import numpy as np

import dpsd_model as model

SAMPLE_RATE = 20.46e6
EPOCH_CHIPS = 1023

# the L1 C/A code at 1.023 Mchip/s
FIELD_CODE_RATE = 1 / 20

# RHCP level per component at the quantizer (noise and signals), in units of the odd levels
LEVEL = 5.0

CODES = {}


def ca_code(prn):
    if prn not in CODES:
        CODES[prn] = 1 - 2 * np.array(model.selector_code(prn), dtype=np.float64)
    return CODES[prn]


def epoch_snr(cn0):
    """Post-correlation SNR of a 1 ms epoch at this C/N0, taken as that of every 1,023-chip epoch."""
    return 10 ** (cn0 / 10) * 1e-3


def samples_per_chip(code_rate):
    """Whole samples a chip: 1 for the fast code, 20 at the field code rate.

    An epoch's SNR is spread over this many times 1,023 samples. Rounding keeps the fast code at
    exactly 1,023, so its samples do not depend on its small offset from one chip a sample."""
    return max(1, round(1 / code_rate))


def fast_code_rate(random):
    """Chips a sample of a satellite's fast code.

    The code runs a little below one chip a sample: the code NCO cannot exceed one chip a sample,
    and a code that slides across the sample grid gives the early-late discriminator its slope."""
    return 1 - random.uniform(1.5e-3, 4.5e-3)


def leakage(elevation):
    """Cross-polar ratio (LHCP over RHCP, dB) of the antenna for a genuine signal."""
    return -6.0 - 16.0 * elevation / 90.0


@dataclass
class Satellite:
    prn: int
    cn0: float
    doppler: float
    code_rate: float
    code_phase: float
    carrier_phase: float
    elevation: float
    xpol_ratio: float
    xpol_phase: float
    first: int = 0
    last: int = None
    amplitude: float = None

    def code_at(self, sample):
        return (self.code_phase + sample * self.code_rate) % EPOCH_CHIPS

    def carrier_at(self, sample):
        return (self.carrier_phase + sample * self.doppler / SAMPLE_RATE) % 1.0

    def epoch_samples(self, first, last):
        """Samples in [first, last) at which the code wraps to chip 0."""
        start = math.ceil((self.code_phase + first * self.code_rate) / EPOCH_CHIPS)
        samples = []
        k = start
        while True:
            sample = math.ceil((k * EPOCH_CHIPS - self.code_phase) / self.code_rate)
            if sample >= last:
                return samples
            if sample >= first:
                samples.append(sample)
            k += 1


def genuine(prn, cn0, doppler, code_rate, code_phase, carrier_phase, elevation, azimuth, **extra):
    """A satellite seen through the antenna: leakage by elevation, cross-polar phase by azimuth."""
    return Satellite(prn, cn0, doppler, code_rate, code_phase, carrier_phase, elevation,
                     leakage(elevation), (2 * azimuth / 360.0 + 0.1) % 1.0, **extra)


def spoofed(prn, cn0, doppler, code_rate, code_phase, carrier_phase, elevation, ratio, phase, **extra):
    """A signal of a single-antenna spoofer: every PRN shares its ratio and phase."""
    return Satellite(prn, cn0, doppler, code_rate, code_phase, carrier_phase, elevation, ratio, phase, **extra)


def thermal_noise(satellites, level=LEVEL):
    """Thermal noise per component that leaves each satellite its C/N0 against all other RHCP power.

    The satellites add to the noise of one another, because with one chip a sample a
    satellite at 50 dB-Hz is only 10 dB below the noise."""
    load = sum(epoch_snr(satellite.cn0) / samples_per_chip(satellite.code_rate)
               for satellite in satellites if satellite.amplitude is None) / EPOCH_CHIPS
    if load > 0.8:
        raise ValueError(f"satellites take {load:.0%} of the RHCP power")
    return level * math.sqrt(1 - load)


def synthesize(satellites, length, seed, level=LEVEL):
    """Quantized codes (RHCP I, RHCP Q, LHCP I, LHCP Q) for `length` sample lines.

    Both ports share one gain, set so that RHCP noise and signals together have `level` per
    component. The chip pairs LHCP line k with RHCP line k + 1, so line k of LHCP carries the
    antenna's LHCP signal of sample k + 1. With one chip a sample, a one-sample skew would
    otherwise put LHCP a whole chip off its replica. A satellite with its own amplitude is added
    on top and takes no share of that level."""
    noise = thermal_noise(satellites, level)
    n = np.arange(length + 1, dtype=np.float64)
    rhcp = np.zeros(length + 1, dtype=np.complex128)
    lhcp = np.zeros(length + 1, dtype=np.complex128)
    for satellite in satellites:
        amplitude = satellite.amplitude
        if amplitude is None:
            samples = EPOCH_CHIPS * samples_per_chip(satellite.code_rate)
            amplitude = level * math.sqrt(2 * epoch_snr(satellite.cn0) / samples)
        phase = satellite.code_phase + n * satellite.code_rate
        chips = ca_code(satellite.prn)[np.floor(phase).astype(np.int64) % EPOCH_CHIPS]
        carrier = np.exp(2j * np.pi * (satellite.carrier_phase + n * satellite.doppler / SAMPLE_RATE))
        signal = amplitude * chips * carrier
        last = length + 1 if satellite.last is None else satellite.last
        signal[:satellite.first] = 0
        signal[last:] = 0
        rhcp += signal
        cross = 10 ** (satellite.xpol_ratio / 20) * np.exp(2j * np.pi * satellite.xpol_phase)
        lhcp += cross * signal

    generator = np.random.default_rng(seed)
    rhcp += noise * (generator.standard_normal(length + 1) + 1j * generator.standard_normal(length + 1))
    lhcp += noise * (generator.standard_normal(length + 1) + 1j * generator.standard_normal(length + 1))

    codes = np.empty((length, 4), dtype=np.int64)
    codes[:, 0] = quantize(rhcp.real[:length])
    codes[:, 1] = quantize(rhcp.imag[:length])
    codes[:, 2] = quantize(lhcp.real[1:])
    codes[:, 3] = quantize(lhcp.imag[1:])
    return codes


def quantize(values):
    """Nearest odd level -15 to +15, as the code 0 to 15."""
    return np.clip(np.floor(values / 2) + 8, 0, 15).astype(np.int64)


def tracking_errors(satellite, dump, code_rate, carrier_rate, frame_map):
    """Code error (chips) and carrier error (cycles, modulo half a cycle, as a Costas loop sees it)
    of a full-epoch dump at the middle of its epoch, from the rates that ran through the epoch."""
    half = EPOCH_CHIPS * samples_per_chip(satellite.code_rate) // 2
    middle = frame_map.first_sample(dump.frame + 1) - half
    code = (dump.code_phase - code_rate * half) / model.CODE_ONE
    carrier = ((dump.carrier_phase - carrier_rate * half) & model.MASK32) / 2 ** 32
    code_error = (code - satellite.code_at(middle) + EPOCH_CHIPS / 2) % EPOCH_CHIPS - EPOCH_CHIPS / 2
    carrier_error = (carrier - satellite.carrier_at(middle) + 0.25) % 0.5 - 0.25
    return code_error, carrier_error


def handover(satellite, channel, start_block, code_error=0.0, doppler_error=0.0, carrier_error=0.0,
             elevation=None):
    """ASSIGN for the start block's first sample, from the satellite's truth and the given errors."""
    sample = start_block * model.BLOCK
    code = (satellite.code_at(sample) + code_error) % EPOCH_CHIPS
    chip = int(math.floor(code))
    fraction = min(int(round((code - chip) * model.CODE_ONE)), model.CODE_ONE - 1)
    prn = model.prn_state(satellite.prn)
    g1, g2 = model.generator_state(prn, chip - 1)
    code_rate = min(int(round(satellite.code_rate * model.CODE_ONE)), model.CODE_ONE)
    carrier = (satellite.carrier_at(sample) + carrier_error) % 1.0
    carrier_rate = int(round((satellite.doppler + doppler_error) / SAMPLE_RATE * 2 ** 32))
    if elevation is None:
        elevation = int(round(satellite.elevation))
    return model.Assignment(channel, start_block, prn, g1, g2, chip, fraction, code_rate,
                            int(carrier * 2 ** 32) & model.MASK32, carrier_rate, elevation)
