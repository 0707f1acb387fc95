import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import dpsd_model as model  # noqa: E402


class Dump:
    def __init__(self, channel, history, noise_r, noise_l):
        self.channel = channel
        self.history = history
        self.noise_r = noise_r
        self.noise_l = noise_l


def main(path, count=400, seed=3):
    rng = random.Random(seed)
    engine = model.TestEngine()
    engine.thresholds = [rng.randint(-40, 10) for _ in range(8)]
    engine.ratio_window = 12
    engine.phase_window = 20
    engine.minimum = 3
    engine.multiple = 2
    engine.elevation = [rng.randint(0, 90) for _ in range(model.CHANNELS)]
    lines = []
    lines.append(" ".join(f"{t & 0xFF:02x}" for t in engine.thresholds))
    lines.append(f"{engine.ratio_window:02x} {engine.phase_window:02x} {engine.minimum:02x} {engine.multiple:02x}")
    lines.append(" ".join(f"{e:02x}" for e in engine.elevation))
    for _ in range(count):
        channel = rng.randrange(model.CHANNELS)
        amplitude = rng.choice([50, 300, 2000, 12000, 32767])
        leak = rng.uniform(0.01, 1.2)
        angle = rng.choice([0.1, 0.1, 1.3, rng.uniform(0, 6.3)])
        noise = rng.choice([1, 20, 200, 3000])
        history = []
        import cmath
        for _ in range(8):
            r = amplitude * cmath.exp(1j * rng.uniform(0, 6.3)) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            l = r * leak * cmath.exp(1j * angle) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            clamp = lambda v: max(-32767, min(32767, int(v)))  # noqa: E731
            history.append((clamp(r.real), clamp(r.imag), clamp(l.real), clamp(l.imag)))
        noise_r = min(0xFFFFFFFF, int(noise * noise * rng.uniform(0.5, 1.5)))
        noise_l = min(0xFFFFFFFF, int(noise * noise * rng.uniform(0.5, 1.5)))
        if rng.random() < 0.05:
            noise_r = rng.randrange(1 << 32)
        dump = Dump(channel, history, noise_r, noise_l)
        _, lr, ph, flags = engine.judge(dump)
        engine.update_alarm()
        words = " ".join(f"{(rq & 0xFFFF) << 16 | (ri & 0xFFFF):08x} {(lq & 0xFFFF) << 16 | (li & 0xFFFF):08x}"
                         for ri, rq, li, lq in history)
        lines.append(f"{channel:02x} {noise_r:08x} {noise_l:08x} {words} {lr & 0xFF:02x} {ph:02x} {flags:x} {int(engine.alarm)}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
