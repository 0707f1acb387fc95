"""Scenario and expected reports for the test engine testbench."""

import cmath
import math
import random
import sys

import golden as g

SETTLE = g.PKG["NOISE_SETTLE"]


class Engine:
    def __init__(self):
        self.thresholds = [0] * 8
        self.window_ratio, self.window_phase, self.minimum, self.multiple = 8, 8, 4, 2
        self.elevation = [0] * g.CHANNELS
        self.decisions = [None] * g.CHANNELS
        self.alarm = False
        self.enable = [True] * g.CHANNELS
        self.fresh = [True] * g.CHANNELS
        self.upper = [(SETTLE, 0, 0)] * g.CHANNELS
        self.history = [[(0, 0, 0, 0)] * 8 for _ in range(g.CHANNELS)]
        self.reports = []
        self.alarms = []

    def update_alarm(self):
        alarm = any(d is not None and d[2] & 6 for d in self.decisions)
        if alarm != self.alarm:
            self.alarm = alarm
            self.alarms.append(int(alarm))

    def judge(self, ch):
        if not (self.enable[ch] and self.fresh[ch]):
            return
        count, nr, nl = self.upper[ch]
        if count < SETTLE:
            return
        result = g.judge(self.history[ch], nr, nl, self.multiple)
        if not result["tracking"]:
            self.decisions[ch] = None
            self.reports.append((ch, 0, 0, 8))
        else:
            lr, ph = result["lr"], result["ph"]
            flags = 1
            if lr > self.thresholds[g.elevation_bin(self.elevation[ch])]:
                flags |= 2
            self.decisions[ch] = (lr, ph, flags)
            matches = sum(1 for d in self.decisions if d is not None
                          and abs(d[0] - lr) <= self.window_ratio and g.phase_distance(d[1], ph) <= self.window_phase)
            if matches >= self.minimum:
                flags |= 4
            self.decisions[ch] = (lr, ph, flags)
            self.reports.append((ch, lr, ph, flags))
        self.update_alarm()

    def clear(self, ch):
        self.decisions[ch] = None
        self.update_alarm()


def prompts(rng, amplitude, leakage_db, phase_cycles, noise, extreme=False):
    gain = 10 ** (leakage_db / 20) * cmath.exp(2j * math.pi * phase_cycles)
    carrier = rng.random()
    words = []
    for _ in range(8):
        r = amplitude * cmath.exp(2j * math.pi * carrier) * rng.choice([1, -1])
        l = r * gain
        values = [r.real, r.imag, l.real, l.imag]
        values = [int(round(v + rng.gauss(0, noise))) for v in values]
        if extreme:
            values = [rng.choice([32767, -32767, 0, 1, -1]) for _ in values]
        words.append(tuple(g.clamp(v, -32767, 32767) for v in values))
    return words


def main():
    seed = int(sys.argv[1])
    rng = random.Random(seed)
    engine = Engine()
    out = []

    def set_channel(ch, words, count, nr, nl):
        engine.history[ch] = words
        engine.upper[ch] = (count, nr, nl)
        word = (count << 120) | (nr << 128) | (nl << 160) | rng.getrandbits(120)
        out.append(f"U {ch} {word:048x}")
        for e, (ri, rq, li, lq) in enumerate(words):
            out.append(f"H {ch * 8 + e} {(rq & 0xFFFF) << 16 | (ri & 0xFFFF):08x} {(lq & 0xFFFF) << 16 | (li & 0xFFFF):08x}")

    def random_channel(ch):
        kind = rng.random()
        noise = rng.choice([30, 100, 400, 1500])
        nr = int(noise ** 2 * rng.uniform(0.7, 1.3))
        nl = int(noise ** 2 * rng.uniform(0.7, 1.3))
        count = rng.choice([SETTLE, SETTLE + 1, 40, 255, rng.randint(SETTLE, 255)])
        if kind < 0.1:
            words = prompts(rng, rng.choice([0, 50, 200]), -10, 0, noise)
        elif kind < 0.15:
            words = prompts(rng, 0, 0, 0, 0, extreme=True)
            nr, nl = rng.choice([(0, 0), (2**32 - 1, 0), (0, 2**32 - 1), (rng.getrandbits(32), rng.getrandbits(32))])
        elif kind < 0.2:
            count = rng.randint(0, SETTLE - 1)
            words = prompts(rng, 8000, -15, rng.random(), noise)
        else:
            amplitude = rng.choice([600, 3000, 12000, 30000])
            words = prompts(rng, amplitude, rng.uniform(-30, 3), rng.random(), noise)
        set_channel(ch, words, count, nr, nl)

    def judge(channels):
        out.append("J " + " ".join(str(ch) for ch in channels))
        for ch in channels:
            engine.judge(ch)

    for ch in range(g.CHANNELS):
        random_channel(ch)

    # a single antenna: the last six channels share one ratio and phase
    for ch in range(g.CHANNELS - 6, g.CHANNELS):
        set_channel(ch, prompts(rng, rng.choice([5000, 9000]), -6, 0.3, 40), 100, 1600, 1600)
    judge(list(range(g.CHANNELS)))

    for _ in range(60):
        roll = rng.random()
        if roll < 0.35:
            channels = sorted(rng.sample(range(g.CHANNELS), rng.randint(1, 8)))
            for ch in channels:
                if rng.random() < 0.7:
                    random_channel(ch)
            judge(channels)
        elif roll < 0.45:
            ch = rng.randrange(g.CHANNELS)
            out.append(f"C {ch}")
            engine.clear(ch)
        elif roll < 0.5:
            ch = rng.randrange(g.CHANNELS)
            random_channel(ch)
            delay = rng.choice([1, 3, 10, 25])
            out.append(f"X {ch} {delay}")
            engine.clear(ch)
        elif roll < 0.55:
            out.append("A")
            for ch in range(g.CHANNELS):
                engine.decisions[ch] = None
            engine.update_alarm()
        elif roll < 0.65:
            ch = rng.randrange(g.CHANNELS)
            degrees = rng.choice([0, 11, 12, 23, 24, 47, 60, 83, 84, 90, rng.randint(0, 90)])
            engine.elevation[ch] = degrees
            out.append(f"ELEV {ch} {degrees}")
        elif roll < 0.75:
            b = rng.randrange(8)
            value = rng.choice([0, -128, 127, -20, -60, rng.randint(-128, 127)])
            engine.thresholds[b] = value
            out.append(f"THR {b} {value & 0xFF}")
        elif roll < 0.82:
            wr = rng.choice([0, 1, 8, 16, 255])
            wp = rng.choice([0, 4, 8, 20, 128, 255])
            mc = rng.choice([0, 1, 2, 4, 6, 24, 25])
            m = rng.choice([0, 1, 2, 4, 15])
            engine.window_ratio, engine.window_phase, engine.minimum, engine.multiple = wr, wp, mc, m
            out.append(f"COM {wr} {wp} {mc} {m}")
        elif roll < 0.9:
            enable = [rng.random() < 0.9 for _ in range(g.CHANNELS)]
            fresh = [rng.random() < 0.9 for _ in range(g.CHANNELS)]
            engine.enable, engine.fresh = enable, fresh
            out.append("E " + format(sum(1 << i for i, v in enumerate(enable) if v), "06x")
                       + " " + format(sum(1 << i for i, v in enumerate(fresh) if v), "06x"))
        else:
            judge(sorted(rng.sample(range(g.CHANNELS), rng.randint(8, g.CHANNELS))))

    for ch, lr, ph, flags in engine.reports:
        out.append(f"R {ch} {lr & 0xFF} {ph} {flags}")
    for level in engine.alarms:
        out.append(f"L {level}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
