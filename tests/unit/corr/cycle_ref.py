#!/usr/bin/env python3
import argparse
import random

from corr_golden import COS, SIN, CODE_LENGTH, FRAC_BITS, SLOT_CYCLES, SUM_W, level, step_g1, step_g2

CORR_LATENCY = 12
FIRST_SUM = CORR_LATENCY - SLOT_CYCLES
WRITE_BACK = SLOT_CYCLES
PRODUCT_MAX = 45


def stimulus_fields(lanes):
    return [
        ("reset", 1), ("slot_start", 1), ("slot_ch", 5), ("carr_phase", 32), ("carr_rate", 32),
        ("code_chip", 10), ("code_frac", 28), ("code_rate", 29), ("g1", 10), ("g2", 10), ("epoch", 8),
        ("rhcp", 8 * lanes), ("lhcp", 8 * lanes), ("rhcp_valid", lanes), ("lhcp_valid", lanes),
    ]


OUTPUT_FIELDS = [
    ("sum_valid", 1), ("sum_ch", 5), ("sum_epoch", 1), ("sum_r_a", 6 * SUM_W), ("sum_r_b", 6 * SUM_W),
    ("sum_l_a", 6 * SUM_W), ("sum_l_b", 6 * SUM_W), ("nxt_carr_phase", 32), ("nxt_code_chip", 10),
    ("nxt_code_frac", 28), ("nxt_g1", 10), ("nxt_g2", 10), ("nxt_epoch", 8), ("scan_out", 3),
]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values[name]
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return word


def code_output(g1, g2):
    return ((g1 >> 9) ^ (g2 >> 9)) & 1


def advance(g1, g2, steps):
    for _ in range(steps):
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return g1, g2


def pack_totals(totals, lanes):
    # the adders are only as wide as a block's largest sum, so an idle stretch wraps them
    width = (SLOT_CYCLES * lanes * PRODUCT_MAX).bit_length() + 1
    word = 0
    for index, value in enumerate(totals):
        value &= (1 << width) - 1
        if value >> (width - 1):
            value -= 1 << width
        word |= (value & ((1 << SUM_W) - 1)) << (SUM_W * index)
    return word


class Correlator:
    """dpsd_corr's outputs after each rising edge, from its documented slot timing"""

    def __init__(self, lanes):
        self.lanes = lanes
        self.clear()

    def clear(self):
        lanes = self.lanes
        self.started = [0] * (CORR_LATENCY + 1)
        self.channel = 0
        self.sum_ch = 0
        # carrier and code NCOs, generators in the order of corr_golden
        self.phase = 0
        self.carr_rate = 0
        self.position = 0
        self.code_rate = 0
        self.g1 = 0
        self.g2 = 0
        self.epoch_count = 0
        # per lane, from the NCOs to the sums
        self.octant_line = [[0] * lanes for _ in range(3)]
        self.chip_line = [[(0, 0, 0)] * lanes for _ in range(4)]
        self.after_line = [[0] * lanes for _ in range(4)]
        self.sample_line = [[(0, 0)] * lanes for _ in range(4)]
        self.valid_line = [[(0, 0)] * lanes for _ in range(5)]
        self.wiped = [[(1, 1), (1, 1)] for _ in range(lanes)]
        self.totals = [[[0] * 6 for _ in range(2)] for _ in range(2)]
        # write-back
        self.epoch = 0
        self.chip_out = 0
        self.frac_out = 0
        self.g1_out = 0
        self.g2_out = 0
        self.epoch_out = 0
        self.phase_out = 0

    def lane_offsets(self, lane):
        offset = (self.position & ((1 << FRAC_BITS) - 1)) + self.code_rate * lane
        return offset >> FRAC_BITS, (offset >> (FRAC_BITS - 1)) & 1

    def lane_chips(self):
        chip = self.position >> FRAC_BITS
        window = []
        g1, g2 = self.g1, self.g2
        for _ in range(self.lanes + 2):
            window.append(code_output(g1, g2))
            g1, g2 = advance(g1, g2, 1)
        chips = []
        after = []
        for lane in range(self.lanes):
            whole, half = self.lane_offsets(lane)
            early = window[whole + 1 + half]
            prompt = window[whole + 1]
            late = window[whole + half]
            chips.append((early, prompt, late))
            after.append(1 if whole < self.lanes and chip + whole >= CODE_LENGTH else 0)
        return chips, after

    def next_code(self):
        moved = (self.position & ((1 << FRAC_BITS) - 1)) + self.code_rate * self.lanes
        steps = moved >> FRAC_BITS
        position = (self.position + self.code_rate * self.lanes) % (1 << 39)
        g1, g2 = advance(self.g1, self.g2, steps)
        return position, g1, g2

    def step(self, inputs):
        if inputs["reset"]:
            self.clear()
            return
        lanes = self.lanes

        # sums of the products that reach the adders in this cycle
        first = self.started[FIRST_SUM]
        totals = [[[0 if first else self.totals[port][side][k] for k in range(6)] for side in range(2)]
                  for port in range(2)]
        for lane in range(lanes):
            early, prompt, late = self.chip_line[3][lane]
            side = self.after_line[3][lane]
            for port in range(2):
                if not self.valid_line[4][lane][port]:
                    continue
                wiped_i, wiped_q = self.wiped[lane][port]
                for tap, chip in enumerate((early, prompt, late)):
                    sign = 1 - 2 * chip
                    totals[port][side][2 * tap] += sign * wiped_i
                    totals[port][side][2 * tap + 1] += sign * wiped_q

        # carrier wipe-off of the samples that have waited for their octant
        wiped = []
        for lane in range(lanes):
            octant = self.octant_line[2][lane]
            pair = []
            for sample in self.sample_line[3][lane]:
                i = level(sample & 15)
                q = level(sample >> 4)
                pair.append((i * COS[octant] + q * SIN[octant], q * COS[octant] - i * SIN[octant]))
            wiped.append(pair)

        # NCO lookups of this cycle
        octants = [((self.phase + self.carr_rate * lane) % (1 << 32)) >> 29 for lane in range(lanes)]
        chips, after = self.lane_chips()
        phase_next = (self.phase + self.carr_rate * lanes) % (1 << 32)
        position_next, g1_next, g2_next = self.next_code()

        # write-back and the wrap fix a cycle later
        if self.started[WRITE_BACK]:
            whole = position_next >> FRAC_BITS
            self.epoch = 1 if whole >= CODE_LENGTH else 0
            self.chip_out = whole & 1023
            self.frac_out = position_next & ((1 << FRAC_BITS) - 1)
            self.g1_out = g1_next
            self.g2_out = g2_next
            self.epoch_out = self.epoch_count
            self.phase_out = phase_next
            self.sum_ch = self.channel
        elif self.started[WRITE_BACK + 1] and self.epoch:
            self.chip_out = (self.chip_out + 1) & 1023
            self.epoch_out = (self.epoch_out + 1) & 255

        if inputs["slot_start"]:
            self.channel = inputs["slot_ch"]
            self.phase = inputs["carr_phase"]
            self.carr_rate = inputs["carr_rate"]
            self.position = (inputs["code_chip"] << FRAC_BITS) | inputs["code_frac"]
            self.code_rate = inputs["code_rate"]
            self.g1 = inputs["g1"]
            self.g2 = inputs["g2"]
            self.epoch_count = inputs["epoch"]
        else:
            self.phase = phase_next
            self.position = position_next
            self.g1 = g1_next
            self.g2 = g2_next

        self.started = [0, inputs["slot_start"]] + self.started[1:CORR_LATENCY]
        self.totals = totals
        self.wiped = wiped
        self.octant_line = [octants] + self.octant_line[:2]
        self.chip_line = [chips] + self.chip_line[:3]
        self.after_line = [after] + self.after_line[:3]
        samples = [((inputs["rhcp"] >> (8 * lane)) & 255, (inputs["lhcp"] >> (8 * lane)) & 255) for lane in range(lanes)]
        valids = [((inputs["rhcp_valid"] >> lane) & 1, (inputs["lhcp_valid"] >> lane) & 1) for lane in range(lanes)]
        self.sample_line = [samples] + self.sample_line[:3]
        self.valid_line = [valids] + self.valid_line[:4]

    def outputs(self):
        return {
            "sum_valid": self.started[CORR_LATENCY],
            "sum_ch": self.sum_ch,
            "sum_epoch": self.epoch,
            "sum_r_a": pack_totals(self.totals[0][0], self.lanes),
            "sum_r_b": pack_totals(self.totals[0][1], self.lanes),
            "sum_l_a": pack_totals(self.totals[1][0], self.lanes),
            "sum_l_b": pack_totals(self.totals[1][1], self.lanes),
            "nxt_carr_phase": self.phase_out,
            "nxt_code_chip": self.chip_out,
            "nxt_code_frac": self.frac_out,
            "nxt_g1": self.g1_out,
            "nxt_g2": self.g2_out,
            "nxt_epoch": self.epoch_out,
            "scan_out": 0,
        }


def slot_state(rng, lanes):
    block = SLOT_CYCLES * lanes
    return {
        "slot_ch": rng.randrange(6 * lanes),
        "carr_phase": rng.getrandbits(32),
        "carr_rate": rng.choice([rng.getrandbits(32), rng.getrandbits(24), 0]),
        "code_chip": rng.choice([rng.randrange(CODE_LENGTH), rng.randrange(CODE_LENGTH - block - 2, CODE_LENGTH),
                                 CODE_LENGTH - block, 0]),
        "code_frac": rng.getrandbits(28),
        "code_rate": rng.choice([rng.randrange((1 << 28) + 1), 1 << 28, 0]),
        "g1": rng.getrandbits(10),
        "g2": rng.getrandbits(10),
        "epoch": rng.choice([0, 255, rng.getrandbits(8)]),
    }


def schedule(rng, lanes, slots):
    # slots back to back or apart, idle stretches with samples, and resets at any cycle of a slot
    fields = stimulus_fields(lanes)
    cycles = []

    def cycle(**values):
        word = {name: rng.getrandbits(width) for name, width in fields}
        word.update(reset=0, slot_start=0)
        word.update(values)
        cycles.append(word)

    for _ in range(3):
        cycle(reset=1)
    for _ in range(slots):
        state = slot_state(rng, lanes)
        cycle(slot_start=1, **state)
        for _ in range(SLOT_CYCLES - 1):
            cycle()
        choice = rng.random()
        if choice < 0.06:
            # reset in the middle of the next slot's pipeline, then samples with no slot
            for _ in range(rng.randrange(CORR_LATENCY + 3)):
                cycle()
            for _ in range(rng.choice([1, 1, 2])):
                cycle(reset=1)
            for _ in range(rng.randrange(20, 40)):
                cycle()
        elif choice < 0.3:
            for _ in range(rng.choice([1, 2, 5, 9, 30])):
                cycle()
    for _ in range(CORR_LATENCY + 4):
        cycle()
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=2000)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = schedule(rng, args.lanes, args.slots)
    model = Correlator(args.lanes)
    fields = stimulus_fields(args.lanes)
    with open(args.stimulus, "w") as stimulus, open(args.expected, "w") as expected:
        for inputs in cycles:
            model.step(inputs)
            stimulus.write(f"{pack(fields, inputs):x}\n")
            expected.write(f"{pack(OUTPUT_FIELDS, model.outputs()):x}\n")
    print(len(cycles))


if __name__ == "__main__":
    main()
