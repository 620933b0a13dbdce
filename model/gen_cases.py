#!/usr/bin/env python3
# Writes the testbench vectors into tests/cases

import argparse
import os
import random
import sys

import tcm

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# postcursor taps in 1/1024 of the symbol, delays 7 to 10 so that every N_TAPS from 4 up cancels them
CHANNEL_128 = {7: (40, -20), 8: (-25, 15), 9: (15, 10), 10: (-10, -5)}
CHANNEL_512 = {7: (20, -10), 8: (-12, 8), 9: (8, 5), 10: (-5, -3)}

# Sigma is the noise per dimension in 1/16 input unit. Stops are (step, CTRL): the input stands after
# the step while CTRL is written. Ties cases are built by tie_samples, and uniform cases spread their
# samples evenly over the whole input range, so neither carries sent words.
CASES = {
    "w128": dict(size=128, adapt=True, slip_enable=False, steps=1400, channel=CHANNEL_128, sigma=96, seed=1281),
    "w512": dict(size=512, adapt=True, slip_enable=False, steps=600, channel=CHANNEL_512, sigma=48, seed=5121),
    "clean128": dict(size=128, adapt=False, slip_enable=False, steps=400, channel={}, sigma=0, seed=1282),
    "slip128": dict(size=128, adapt=False, slip_enable=True, steps=1500, channel={}, sigma=80, seed=1283),
    "n512": dict(size=512, adapt=False, slip_enable=False, steps=1600, channel=CHANNEL_512, sigma=56, seed=5122,
                 stops=[(60, 0x0003), (61, 0x0001), (120, 0x0003), (121, 0x0001), (200, 0x0003)]),
    "ties128": dict(size=128, adapt=False, slip_enable=False, steps=64 + 96 * 240, channel={}, sigma=0, seed=1284,
                    ties=True),
    "u128": dict(size=128, adapt=True, slip_enable=False, steps=64 + 96 * 8, channel={}, sigma=0, seed=1285,
                 uniform=True),
    "u512": dict(size=512, adapt=True, slip_enable=False, steps=64 + 96 * 8, channel={}, sigma=0, seed=5123,
                 uniform=True),
}

# The origin is equally far from every 2D subset, so on it all branch metrics tie, every decision is
# branch 0 and the survivors of different states never merge.
FLAT = (0, 0)
TIE_SPREAD = 16
TIE_GAP = 32


def control_word(case):
    return (case["size"] == 512) | (case["adapt"] << 1) | (case["slip_enable"] << 2)


# Short runs of samples near the origin that leave a chosen best state and runner-up
class TieSearch:
    def __init__(self, mode):
        values = range(-TIE_SPREAD, TIE_SPREAD + 1)
        self.mode = mode
        self.metrics = {(i, q): [tcm.slice_subset((i, q), t, mode)[0] for t in range(4)]
                        for i in values for q in values}
        self.labels = [[tcm.pair_labels(k, u) for u in range(2)] for k in range(8)]
        self.branches = [[(tcm.predecessor(s, b), tcm.branch_subset(s, b)) for b in range(4)]
                         for s in range(tcm.STATES)]

    # Same arithmetic as tcm.bmu and tcm.acs from equal metrics, small enough to need no modulo
    def profile(self, samples):
        metrics = [0] * tcm.STATES
        words = []
        for n in range(0, len(samples), 2):
            first = self.metrics[samples[n]]
            second = self.metrics[samples[n + 1]]
            branch_metrics = [min(first[t1] + second[t2] for t1, t2 in pairs) for pairs in self.labels]
            new_metrics = []
            decisions = 0
            for state, branches in enumerate(self.branches):
                candidates = [metrics[p] + branch_metrics[k] for p, k in branches]
                low = 1 if candidates[1] < candidates[0] else 0
                high = 3 if candidates[3] < candidates[2] else 2
                chosen = high if candidates[high] < candidates[low] else low
                new_metrics.append(candidates[chosen])
                decisions |= chosen << (2 * state)
            metrics = new_metrics
            words.append(decisions)
        return metrics, words

    def reference_profile(self, samples):
        metrics = [0] * tcm.STATES
        for n in range(0, len(samples), 2):
            branch_metrics, _, _ = tcm.bmu(samples[n], samples[n + 1], self.mode)
            metrics, _ = tcm.acs(metrics, branch_metrics)
        return metrics

    # Best and runner-up, when the runner-up is unique, within TIE_GAP, and no other state's
    # survivor has met the best one's by the start of the run
    @staticmethod
    def ranking(metrics, words):
        order = sorted(range(tcm.STATES), key=lambda s: (metrics[s], s))
        best, runner = order[0], order[1]
        if metrics[order[2]] <= metrics[runner] or metrics[runner] - metrics[best] > TIE_GAP:
            return None
        entry = []
        for state in range(tcm.STATES):
            for word in reversed(words):
                state = tcm.predecessor(state, (word >> (2 * state)) & 3)
            entry.append(state)
        if entry.count(entry[best]) > 1:
            return None
        return best, runner

    def runs(self, generator):
        pairs = [(best, runner) for best in range(tcm.STATES) for runner in range(tcm.STATES) if best != runner]
        found = {}
        attempt = 0
        while len(found) < len(pairs):
            attempt += 1
            samples = [(generator.randint(-TIE_SPREAD, TIE_SPREAD), generator.randint(-TIE_SPREAD, TIE_SPREAD))
                       for _ in range(2 * (5 + attempt % 3))]
            metrics, words = self.profile(samples)
            pair = self.ranking(metrics, words)
            if pair is None or pair in found:
                continue
            if self.reference_profile(samples) != metrics:
                sys.exit("tie search: fast metrics differ from the model")
            found[pair] = samples
        return [found[pair] for pair in pairs]


# Flat steps, and before each traceback start a run that sets its best state and runner-up,
# one block for each ordered pair of states
def tie_samples(mode, generator, steps):
    runs = TieSearch(mode).runs(generator)
    if tcm.emitted_steps(steps) != tcm.BLOCK_STEPS * len(runs):
        sys.exit(f"a ties case needs {tcm.MERGE_DEPTH + tcm.BLOCK_STEPS * len(runs)} steps")
    samples = [FLAT] * (2 * steps)
    for block, run in enumerate(runs):
        last = tcm.MERGE_DEPTH + tcm.BLOCK_STEPS * (block + 1) - 1
        first = 2 * (last + 1) - len(run)
        samples[first:2 * (last + 1)] = run
    return samples


# ADAPT for the update of step j is the one in force when symbol 2j+7, in step j+3, is taken
def run_with_stops(receiver, samples, case):
    control = [control_word(case)] * (len(samples) // 2)
    for stop, value in case["stops"]:
        if (value ^ control_word(case)) & ~0x0002:
            sys.exit("a stop may change ADAPT only")
        control[stop + 1:] = [value] * (len(control) - stop - 1)
    for step in range(len(control)):
        receiver.dfe.adapt = step >= 2 and bool(control[step - 2] & 0x0002)
        receiver.step(step, samples[2 * step], samples[2 * step + 1])
    return receiver.output


def make_case(case, taps):
    mode = tcm.Mode(case["size"])
    if case.get("ties"):
        words = []
        samples = tie_samples(mode, random.Random(case["seed"]), case["steps"])
    elif case.get("uniform"):
        words = []
        generator = random.Random(case["seed"])
        samples = [(generator.randint(-256, 255), generator.randint(-256, 255)) for _ in range(2 * case["steps"])]
    else:
        words = tcm.random_words(case["steps"], mode, random.Random(case["seed"]))
        symbols = tcm.transmit(words, mode)
        samples = tcm.Channel(mode, case["channel"], case["sigma"], case["seed"] + 1).run(symbols)
    receiver = tcm.Receiver(mode, taps, case["adapt"], tcm.SYNC_THRESHOLD, case["slip_enable"])
    if "stops" in case:
        expected = run_with_stops(receiver, samples, case)
    else:
        expected = receiver.run(samples)
    return words, samples, expected, receiver


def write_hex(path, header, values):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:05x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--taps", type=int, default=4, choices=range(4, 9), help="N_TAPS of the chip")
    parser.add_argument("--out", default=CASES_FOLDER, help="output folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, case in CASES.items():
        words, samples, expected, receiver = make_case(case, arguments.taps)

        # expected stream assumes no slip
        if receiver.slip_steps:
            sys.exit(f"{name}: the monitor slips at step {receiver.slip_steps[0]}, so the expected stream is undefined")
        if len(expected) != tcm.emitted_steps(case["steps"]):
            sys.exit(f"{name}: {len(expected)} steps decoded, {tcm.emitted_steps(case['steps'])} expected")

        header = (f"generated by model/gen_cases.py --taps {arguments.taps}: {name}, {case['size']}-QAM, "
                  f"CTRL 0x{control_word(case):04x}, SYNC_THRESHOLD 0x{tcm.SYNC_THRESHOLD:04x}, "
                  f"{case['steps']} steps, seed {case['seed']}")
        base = os.path.join(arguments.out, name)
        write_hex(base + ".rx.hex", header + ", rx {i, q}",
                  [((i & 0x1FF) << 9) | (q & 0x1FF) for i, q in samples])
        write_hex(base + ".tx.hex", header + ", tx_data of every emitted step", expected)
        write_hex(base + ".len.hex", header + ", symbols and emitted steps", [len(samples), len(expected)])
        if case["slip_enable"]:
            write_hex(base + ".bits.hex", header + ", transmitted step words, all steps", words)
        if "stops" in case:
            write_hex(base + ".stops.hex", header + ", input stops as symbols taken before the stop and the CTRL "
                      "written in it", [value for stop, control in case["stops"] for value in (2 * (stop + 1), control)])
        if words:
            errors = sum(a != b for a, b in zip(expected, words))
            print(f"{name}: {len(samples)} symbols, {len(expected)} steps, {errors} decoded steps differ from the sent ones")
        else:
            print(f"{name}: {len(samples)} symbols, {len(expected)} steps")


if __name__ == "__main__":
    main()
