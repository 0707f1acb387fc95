"""Bit-exact model of the loop and test engine equations."""

import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PACKAGE = ROOT / "rtl" / "dpsd_pkg.sv"

# the model's reader follows the package's lane define
sys.path.insert(0, str(ROOT / "model"))
from dpsd_model import read_package  # noqa: E402


def package_constants():
    return read_package(PACKAGE)


PKG = package_constants()
CHANNELS = PKG["CHANNELS"]
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
COS_TABLE = [round(127 * math.cos(2 * math.pi * m / 16)) for m in range(16)]
SIN_TABLE = [round(127 * math.sin(2 * math.pi * m / 16)) for m in range(16)]


def clamp(x, low, high):
    return max(low, min(high, x))


def sat20(x):
    return clamp(x, -(2**19 - 1), 2**19 - 1)


def sat16(x):
    return clamp(x, -32767, 32767)


def gain(x, shift):
    return x << shift if shift >= 0 else x >> -shift


def round16(x):
    return sat16((x + 8) >> 4)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# loop engine

UPPER_FIELDS = (
    ("carr_rate", 0, 32), ("code_rate", 32, 29), ("ec_prev", 64, 20), ("ed_prev", 84, 20),
    ("phi", 104, 16), ("noise_count", 120, 8), ("nr", 128, 32), ("nl", 160, 32),
)
SIGNED_FIELDS = {"ec_prev", "ed_prev"}


def unpack_upper(word):
    fields = {}
    for name, low, width in UPPER_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        fields[name] = signed(value, width) if name in SIGNED_FIELDS else value
    return fields


def pack_upper(fields):
    word = 0
    for name, low, width in UPPER_FIELDS:
        word |= (fields[name] & ((1 << width) - 1)) << low
    return word


def noise_shift(count):
    return min(8, int(math.floor(math.log2(count + 1))))


def loop_update(dump_r, dump_l, upper):
    """dump_r: EI, EQ, PI, PQ, LI, LQ; dump_l: PI, PQ; upper: dict of fields."""
    rei, req, rpi, rpq, rli, rlq = dump_r
    lpi, lpq = dump_l
    ri, rq, li, lq = round16(rpi), round16(rpq), round16(lpi), round16(lpq)

    ec = sat20(rpq if rpi >= 0 else -rpq)
    carr = (upper["carr_rate"] + gain(ec - upper["ec_prev"], PKG["CARR_KP"]) + gain(ec, PKG["CARR_KI"])) % 2**32

    ed = sat20((abs(rei) + abs(req)) - (abs(rli) + abs(rlq)))
    code = clamp(upper["code_rate"] + gain(ed - upper["ed_prev"], PKG["CODE_KP"]) + gain(ed, PKG["CODE_KI"]), 0, 2**28)

    xi = li * ri + lq * rq
    xq = lq * ri - li * rq
    m = upper["phi"] >> 12
    c, s = COS_TABLE[m], SIN_TABLE[m]
    ex = xq * c - xi * s
    phi = (upper["phi"] + sat16(gain(ex, PKG["XPOL_K"]))) % 2**16

    count = upper["noise_count"]
    shift = noise_shift(count)
    nr = rq * rq
    nl = sat16((lq * c - li * s) >> 7) ** 2
    new_nr = upper["nr"] + ((nr - upper["nr"]) >> shift)
    new_nl = upper["nl"] + ((nl - upper["nl"]) >> shift)

    return {
        "carr_rate": carr, "code_rate": code, "ec_prev": ec, "ed_prev": ed, "phi": phi,
        "noise_count": min(255, count + 1), "nr": new_nr % 2**32, "nl": new_nl % 2**32,
    }


# test engine

def log2_frac(x):
    b = x.bit_length() - 1
    f = ((x << 4) >> b) & 15
    return 16 * b + f


def cordic_phase(xi, xq):
    k = max(0, max(abs(xi), abs(xq)).bit_length() - 15)
    x, y = xi >> k, xq >> k
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return ((z + 128) >> 8) % 256


def judge(prompts, nr, nl, snr_multiple):
    """prompts: eight (ri, rq, li, lq). Returns the sums and, if tracking, (lr, ph)."""
    pr = sum(ri * ri + rq * rq for ri, rq, _, _ in prompts)
    pl = sum(li * li + lq * lq for _, _, li, lq in prompts)
    xi = sum(li * ri + lq * rq for ri, rq, li, lq in prompts)
    xq = sum(lq * ri - li * rq for ri, rq, li, lq in prompts)
    sr = pr - 16 * nr
    sl = pl - 16 * nl
    tracking = sr > snr_multiple * 16 * nr
    result = {"pr": pr, "pl": pl, "xi": xi, "xq": xq, "sr": sr, "sl": sl, "tracking": tracking}
    if tracking:
        result["lr"] = clamp(log2_frac(max(sl, 1)) - log2_frac(sr), -128, 127)
        result["ph"] = cordic_phase(xi, xq)
    return result


def elevation_bin(elevation):
    return min(7, elevation // 12)


def phase_distance(a, b):
    d = (a - b) % 256
    return abs(d - 256 if d >= 128 else d)
