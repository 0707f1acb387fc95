"""Dumps, starting words and expected upper words for the loop engine testbench."""

import random
import sys

import golden as g

EXTREMES = [524287, -524287, 524279, 524280, -524280, 0, 1, -1, 8, 7, -8, -9, 24, -24]


def sum20(rng):
    roll = rng.random()
    if roll < 0.15:
        return rng.choice(EXTREMES)
    if roll < 0.5:
        return rng.randint(-3000, 3000)
    if roll < 0.8:
        return rng.randint(-60000, 60000)
    return rng.randint(-524287, 524287)


def start_word(rng):
    fields = {
        "carr_rate": rng.getrandbits(32),
        "code_rate": rng.choice([0, 2**28, rng.randint(0, 2**28), rng.getrandbits(29), 2**28 - 5, 3]),
        "ec_prev": rng.randint(-524287, 524287),
        "ed_prev": rng.randint(-524287, 524287),
        "phi": rng.getrandbits(16),
        "noise_count": rng.choice([0, 1, 2, 3, 7, 15, 16, 31, 127, 254, 255, rng.randint(0, 255)]),
        "nr": rng.choice([0, rng.getrandbits(30), rng.getrandbits(32), 2**32 - 1]),
        "nl": rng.choice([0, rng.getrandbits(30), rng.getrandbits(32), 2**32 - 1]),
    }
    return fields


def main():
    seed = int(sys.argv[1])
    count = int(sys.argv[2])
    rng = random.Random(seed)
    state = [start_word(rng) for _ in range(g.CHANNELS)]
    lines = []
    for ch in range(g.CHANNELS):
        lower = rng.getrandbits(192)
        lines.append(f"C {ch} {g.pack_upper(state[ch]):048x} {lower:048x}")

    produced = 0
    while produced < count:
        # bursts with every channel in slot order, or scattered single dumps
        if rng.random() < 0.4:
            channels = list(range(g.CHANNELS))
            gaps = [7] * len(channels)
        else:
            channels = [rng.randrange(g.CHANNELS) for _ in range(rng.randint(1, 12))]
            gaps = [rng.choice([7, 7, 8, 9, 12, 20, 60]) for _ in channels]
        for ch, gap in zip(channels, gaps):
            dump_r = [sum20(rng) for _ in range(6)]
            dump_l = [sum20(rng) for _ in range(2)]
            flag = 0
            roll = rng.random()
            if roll < 0.03:
                flag = 1
            elif roll < 0.06:
                flag = 2
            new = g.loop_update(dump_r, dump_l, state[ch])
            if flag == 0:
                state[ch] = new
            packed_r = sum((v & 0xFFFFF) << (20 * i) for i, v in enumerate(dump_r))
            # the prompt pairs as the accumulators round them
            prompt_r = (g.round16(dump_r[2]) & 0xFFFF) | (g.round16(dump_r[3]) & 0xFFFF) << 16
            prompt_l = (g.round16(dump_l[0]) & 0xFFFF) | (g.round16(dump_l[1]) & 0xFFFF) << 16
            lines.append(f"D {gap} {ch} {flag} {packed_r:030x} {prompt_r:08x} {prompt_l:08x} {g.pack_upper(new):048x}")
            produced += 1
    print("\n".join(lines))


if __name__ == "__main__":
    main()
