#!/usr/bin/env python3
# Self-check of the reference model and of the vectors in tests/cases

import argparse
import os
import random
import re
import sys

import gen_cases
import tcm

TAPS = 4
results = []


def report(name, failure):
    results.append(failure is None)
    print(f"PASS {name}" if failure is None else f"FAIL {name}: {failure}")


def check_points(mode, corrupt):
    # subsets partition the cross constellation, indices in raster order
    if corrupt:
        mode.points[0][0], mode.points[0][1] = mode.points[0][1], mode.points[0][0]
    seen = set()
    for t in range(4):
        points = mode.points[t]
        if None in points or len(set(points)) != len(points):
            return f"subset {t} has missing or repeated points"
        ordered = sorted(points, key=lambda point: (point[1], point[0]))
        if ordered != points:
            return f"subset {t} indices are not in raster order"
        for x_i, x_q in points:
            alpha, beta = tcm.label_cosets(t)
            if tcm.coset(x_i) != alpha or tcm.coset(x_q) != beta:
                return f"point {(x_i, x_q)} is not in subset {t}"
        seen.update(points)
    expected = {(x_i, x_q) for x_i in range(-mode.outer, mode.outer + 1, 2)
                for x_q in range(-mode.outer, mode.outer + 1, 2)
                if abs(x_i) <= mode.corner or abs(x_q) <= mode.corner}
    return None if seen == expected else "subsets do not cover the constellation"


def check_trellis(corrupt):
    for state in range(tcm.STATES):
        for branch in range(4):
            following = tcm.encoder_next(state, branch & 1, branch >> 1)
            if corrupt and state == 5:
                following ^= 8
            if tcm.predecessor(following, branch) != state:
                return f"predecessor of {following} on branch {branch} is not {state}"
            if (tcm.branch_subset(following, branch) & 1) != (state & 1):
                return f"y0 of the branch into {following} is not the old r1"
    return None


def check_metric_bound(corrupt):
    # Random branch metrics up to the largest, step after step from reset; the corrupt run draws
    # them up to 40,000, beyond the bound that 17-bit metrics need.
    draw = random.Random(11)
    largest = 40000 if corrupt else tcm.BRANCH_METRIC_MAX
    state_metrics = [0] * tcm.STATES
    exact_metrics = [0] * tcm.STATES
    for step in range(20000):
        branch_metrics = [draw.choice((0, largest, draw.randint(0, largest))) for _ in range(8)]
        state_metrics, decisions = tcm.acs(state_metrics, branch_metrics)
        try:
            exact_metrics = tcm.exact_acs(exact_metrics, branch_metrics, state_metrics, decisions)
        except tcm.MetricBoundError as error:
            return f"step {step}: {error}"
    return None


def check_loopback(mode, corrupt):
    words = tcm.random_words(2000, mode, random.Random(7))
    symbols = tcm.transmit(words, mode)

    # Moving a symbol by 4 units keeps it in its 2D subset, which no decoder can correct.
    if corrupt:
        x_i, x_q = symbols[21]
        moved = x_i + 4 if x_i + 4 <= mode.corner else x_i - 4
        symbols[21] = (moved, x_q)

    samples = [(mode.gain * x_i, mode.gain * x_q) for x_i, x_q in symbols]
    receiver = tcm.Receiver(mode, TAPS, adapt=False)
    decoded = receiver.run(samples)
    if len(decoded) != tcm.emitted_steps(len(words)):
        return f"{len(decoded)} steps decoded"
    for step, (got, sent) in enumerate(zip(decoded, words)):
        if got != sent:
            return f"step {step} decoded {got:05x}, sent {sent:05x}"
    if any((got & 3) != (sent & 3) for got, sent in zip(decoded, words)):
        return "differential decoding lost X"
    return None


def read_hex(path):
    values = []
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("//"):
                header = header or line
            elif line:
                values.append(int(line, 16))
    return header, values


def check_case(name, corrupt):
    base = os.path.join(gen_cases.CASES_FOLDER, name)
    try:
        header, received = read_hex(base + ".rx.hex")
        _, expected = read_hex(base + ".tx.hex")
        _, lengths = read_hex(base + ".len.hex")
    except OSError as error:
        return str(error)
    match = re.search(r"--taps (\d+)", header or "")
    if not match:
        return "no --taps in the header"
    if corrupt:
        expected[5] ^= 1 << 4

    words, samples, decoded, _ = gen_cases.make_case(gen_cases.CASES[name], int(match.group(1)))
    if received != [((i & 0x1FF) << 9) | (q & 0x1FF) for i, q in samples]:
        return "rx vector differs from the model"
    if gen_cases.CASES[name]["slip_enable"]:
        try:
            _, sent = read_hex(base + ".bits.hex")
        except OSError as error:
            return str(error)
        if sent != words:
            return "sent words differ from the model"
    if lengths != [len(received), len(expected)]:
        return f"lengths {lengths} do not match the files"
    for step, (got, want) in enumerate(zip(decoded, expected)):
        if got != want:
            return f"step {step}: model {got:05x}, file {want:05x}"
    return None if len(decoded) == len(expected) else "step count differs"


def main():
    parser = argparse.ArgumentParser(description="Check the model and the vectors in tests/cases.")
    parser.add_argument("--corrupt", action="store_true", help="feed every check a deliberately wrong input")
    arguments = parser.parse_args()

    for size in (128, 512):
        mode = tcm.Mode(size)
        report(f"points_{size}", check_points(tcm.Mode(size), arguments.corrupt))
        report(f"loopback_{size}", check_loopback(mode, arguments.corrupt))
    report("trellis", check_trellis(arguments.corrupt))
    report("metric_bound", check_metric_bound(arguments.corrupt))
    for name in gen_cases.CASES:
        report(f"case_{name}", check_case(name, arguments.corrupt))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
