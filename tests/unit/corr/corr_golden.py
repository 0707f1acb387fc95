#!/usr/bin/env python3
import argparse
import random

LANES = 4
SLOT_CYCLES = 7
BLOCK = SLOT_CYCLES * LANES
CODE_LENGTH = 1023
FRAC_BITS = 28
SUM_W = 13

COS = [2, 1, -1, -2, -2, -1, 1, 2]
SIN = [1, 2, 2, 1, -1, -2, -2, -1]



def stimulus_fields():
    return [
        ("slot_start", 1), ("slot_ch", 5), ("carr_phase", 32), ("carr_rate", 32),
        ("code_chip", 10), ("code_frac", 28), ("code_rate", 29), ("g1", 10), ("g2", 10),
        ("epoch", 8), ("rhcp", 8 * LANES), ("lhcp", 8 * LANES), ("rhcp_valid", 1), ("lhcp_valid", 1),
    ]

EXPECT_FIELDS = [
    ("ch", 5), ("epoch_flag", 1), ("sum_r_a", 6 * SUM_W), ("sum_r_b", 6 * SUM_W),
    ("sum_l_a", 6 * SUM_W), ("sum_l_b", 6 * SUM_W), ("carr_phase", 32), ("code_chip", 10),
    ("code_frac", 28), ("g1", 10), ("g2", 10), ("epoch", 8),
]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values[name]
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return word


def step_g1(g):
    feedback = ((g >> 2) ^ (g >> 9)) & 1
    return ((g << 1) & 0x3FF) | feedback


def step_g2(g):
    feedback = 0
    for stage in (2, 3, 6, 8, 9, 10):
        feedback ^= (g >> (stage - 1)) & 1
    return ((g << 1) & 0x3FF) | feedback


def level(code):
    return 2 * code - 15


def pack_sums(values):
    word = 0
    for index, value in enumerate(values):
        assert -(1 << (SUM_W - 1)) <= value < (1 << (SUM_W - 1))
        word |= (value & ((1 << SUM_W) - 1)) << (SUM_W * index)
    return word


def correlate(state, rhcp, lhcp, valid):
    phase0 = state["carr_phase"]
    rate = state["code_rate"]
    position = (state["code_chip"] << FRAC_BITS) | state["code_frac"]
    first_index = state["code_chip"] - 1

    # chips from one before the first prompt chip on, unwrapped
    chips = []
    g1 = state["g1"]
    g2 = state["g2"]
    for _ in range(BLOCK + 12):
        chips.append(((g1 >> 9) ^ (g2 >> 9)) & 1)
        g1 = step_g1(g1)
        g2 = step_g2(g2)

    sums = [[[0] * 6 for _ in range(2)] for _ in range(2)]
    for n in range(BLOCK):
        octant = ((phase0 + n * state["carr_rate"]) % (1 << 32)) >> 29
        sample_position = position + n * rate
        prompt = sample_position >> FRAC_BITS
        early = (sample_position + (1 << (FRAC_BITS - 1))) >> FRAC_BITS
        late = (sample_position - (1 << (FRAC_BITS - 1))) >> FRAC_BITS
        side = 1 if prompt >= CODE_LENGTH else 0
        for port, samples in enumerate((rhcp, lhcp)):
            if not valid[port][n // LANES]:
                continue
            i = level(samples[n] & 15)
            q = level(samples[n] >> 4)
            wiped_i = i * COS[octant] + q * SIN[octant]
            wiped_q = q * COS[octant] - i * SIN[octant]
            assert abs(wiped_i) <= 45 and abs(wiped_q) <= 45
            for tap, index in enumerate((early, prompt, late)):
                sign = 1 - 2 * chips[index - first_index]
                sums[port][side][2 * tap] += sign * wiped_i
                sums[port][side][2 * tap + 1] += sign * wiped_q

    end = position + BLOCK * rate
    whole = end >> FRAC_BITS
    epoch_flag = 1 if whole >= CODE_LENGTH else 0
    g1 = state["g1"]
    g2 = state["g2"]
    for _ in range(whole - state["code_chip"]):
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return {
        "ch": state["slot_ch"],
        "epoch_flag": epoch_flag,
        "sum_r_a": pack_sums(sums[0][0]),
        "sum_r_b": pack_sums(sums[0][1]),
        "sum_l_a": pack_sums(sums[1][0]),
        "sum_l_b": pack_sums(sums[1][1]),
        "carr_phase": (phase0 + BLOCK * state["carr_rate"]) % (1 << 32),
        "code_chip": whole % CODE_LENGTH,
        "code_frac": end & ((1 << FRAC_BITS) - 1),
        "g1": g1,
        "g2": g2,
        "epoch": (state["epoch"] + epoch_flag) % 256,
    }


def random_state(rng, channel):
    return {
        "slot_ch": channel,
        "carr_phase": rng.getrandbits(32),
        "carr_rate": rng.getrandbits(32),
        "code_chip": rng.choice([rng.randrange(CODE_LENGTH), rng.randrange(990, CODE_LENGTH), 0, 1]),
        "code_frac": rng.getrandbits(28),
        "code_rate": rng.choice([rng.randrange((1 << 28) + 1), 1 << 28, (1 << 28) - 1, 0, rng.getrandbits(24)]),
        "g1": rng.getrandbits(10),
        "g2": rng.getrandbits(10),
        "epoch": rng.getrandbits(8),
    }


def directed_states(rng):
    states = []

    # each carrier table entry on its own
    for octant in range(8):
        states.append({
            "carr_phase": (octant << 29) | rng.getrandbits(28), "carr_rate": 0,
            "code_chip": 100, "code_frac": 1 << 26, "code_rate": 0,
        })

    # code rates up to one chip a sample, fractions at the half-chip edges, chips near the wrap
    for rate in (0, 1, 1 << 27, (1 << 28) - 1, 1 << 28):
        for frac in (0, (1 << 27) - 1, 1 << 27, (1 << 28) - 1):
            for chip in (0, 1, 994, 995, 996, 1010, 1021, 1022):
                states.append({
                    "carr_phase": rng.getrandbits(32), "carr_rate": rng.getrandbits(32),
                    "code_chip": chip, "code_frac": frac, "code_rate": rate,
                })

    # epoch exactly at the first sample after the block, and right after one
    states.append({"carr_phase": 0, "carr_rate": 0, "code_chip": CODE_LENGTH - BLOCK, "code_frac": 0, "code_rate": 1 << 28})
    states.append({"carr_phase": 0, "carr_rate": 0, "code_chip": 0, "code_frac": 0, "code_rate": 1 << 28})
    states.append({"carr_phase": 0, "carr_rate": 0, "code_chip": 0, "code_frac": 5, "code_rate": 1 << 20})

    for index, state in enumerate(states):
        state["slot_ch"] = index % (6 * LANES)
        state["g1"] = rng.getrandbits(10)
        state["g2"] = rng.getrandbits(10)
        state["epoch"] = rng.choice([0, 255, rng.getrandbits(8)])
    return states


def tracking_states(rng, blocks):
    # one channel followed through several epochs from its own write-back
    state = {
        "slot_ch": 7, "carr_phase": rng.getrandbits(32), "carr_rate": 0x0123_4567,
        "code_chip": 1000, "code_frac": rng.getrandbits(28), "code_rate": 0x0B33_3333,
        "g1": 0x3FF, "g2": 0x1F5, "epoch": 254,
    }
    for _ in range(blocks):
        yield dict(state)
        after = correlate(state, [0] * BLOCK, [0] * BLOCK, [[0] * SLOT_CYCLES, [0] * SLOT_CYCLES])
        for name in ("carr_phase", "code_chip", "code_frac", "g1", "g2", "epoch"):
            state[name] = after[name]


def main():
    global LANES, BLOCK
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=1500)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()
    LANES = args.lanes
    BLOCK = SLOT_CYCLES * LANES
    fields = stimulus_fields()
    rng = random.Random(args.seed)

    states = directed_states(rng)
    states += list(tracking_states(rng, 400))
    states += [random_state(rng, rng.randrange(6 * LANES)) for _ in range(args.random)]

    stimulus = []
    expected = []
    for state in states:
        rhcp = [rng.getrandbits(8) for _ in range(BLOCK)]
        lhcp = [rng.getrandbits(8) for _ in range(BLOCK)]
        pattern = rng.random()
        valid = [[1 if rng.random() < pattern or pattern > 0.7 else 0 for _ in range(SLOT_CYCLES)] for _ in range(2)]
        expected.append(pack(EXPECT_FIELDS, correlate(state, rhcp, lhcp, valid)))

        gap = rng.choice([0, 0, 0, 1, 2, 5])
        for cycle in range(SLOT_CYCLES + gap):
            values = {name: rng.getrandbits(width) for name, width in fields}
            values["slot_start"] = 1 if cycle == 0 else 0
            if cycle == 0:
                values.update(state)
            if cycle < SLOT_CYCLES:
                group = range(LANES * cycle, LANES * cycle + LANES)
                values["rhcp"] = sum(rhcp[n] << (8 * (n % LANES)) for n in group)
                values["lhcp"] = sum(lhcp[n] << (8 * (n % LANES)) for n in group)
                values["rhcp_valid"] = valid[0][cycle]
                values["lhcp_valid"] = valid[1][cycle]
            stimulus.append(pack(fields, values))

    # idle tail so that the last slot drains
    for _ in range(16):
        values = {name: rng.getrandbits(width) for name, width in fields}
        values["slot_start"] = 0
        stimulus.append(pack(fields, values))

    with open(args.stimulus, "w") as out:
        out.writelines(f"{word:x}\n" for word in stimulus)
    with open(args.expected, "w") as out:
        out.writelines(f"{word:x}\n" for word in expected)
    print(len(stimulus))


if __name__ == "__main__":
    main()
