"""Compare a record of the back-end unit test with the reference model."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import tcm  # noqa: E402


def read_runs(path):
    runs = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "run":
            mode512, threshold, slip_enable, count = (int(f) for f in fields[1:])
            runs.append(dict(mode=tcm.Mode(512 if mode512 else 128), threshold=threshold,
                             slip_enable=bool(slip_enable), count=count, steps=[], out=[], bad={},
                             slips=[], enables={}))
        elif fields[0] == "step":
            decisions, best, metric, uncoded = (int(f, 16) for f in fields[1:])
            words = [(uncoded >> (16 * k)) & 0xFFFF for k in range(8)]
            runs[-1]["steps"].append((decisions, best, metric, words))
        elif fields[0] == "out":
            runs[-1]["out"].append(int(fields[1], 16))
        elif fields[0] == "bad":
            runs[-1]["bad"][int(fields[1])] = bool(int(fields[2]))
        elif fields[0] == "enable":
            runs[-1]["enables"][int(fields[1])] = bool(int(fields[2]))
        elif fields[0] == "slip":
            runs[-1]["slips"].append(int(fields[1]))
        else:
            raise ValueError(f"unparsed line: {line}")
    return runs


def expected_outputs(run):
    steps = run["steps"]
    decision_words = [s[0] for s in steps]
    demapper = tcm.Demapper(run["mode"])
    output = []
    last = tcm.MERGE_DEPTH + tcm.BLOCK_STEPS - 1
    while last < len(steps):
        subsets = tcm.traceback(decision_words, last, steps[last][1], tcm.MERGE_DEPTH + tcm.BLOCK_STEPS)
        first = last - tcm.MERGE_DEPTH - tcm.BLOCK_STEPS + 1
        for offset in range(tcm.BLOCK_STEPS):
            k = subsets[-1 - offset]
            output.append(demapper.map(k, steps[first + offset][3][k]))
        last += tcm.BLOCK_STEPS
    return output


def expected_monitor(run):
    monitor = tcm.SyncMonitor(run["threshold"], run["slip_enable"])
    bad = {}
    slips = []
    for m, step in enumerate(run["steps"]):
        if m % tcm.WINDOW_STEPS == tcm.WINDOW_STEPS - 1:
            monitor.slip_enable = run["enables"][m // tcm.WINDOW_STEPS]
        if monitor.step(step[2]):
            slips.append(m // tcm.WINDOW_STEPS)
        if m % tcm.WINDOW_STEPS == tcm.WINDOW_STEPS - 1:
            bad[m // tcm.WINDOW_STEPS] = monitor.sync_bad
    return bad, slips


def main():
    runs = read_runs(sys.argv[1])
    if not runs:
        print("FAIL: no runs in the record")
        return 1
    failures = 0
    for number, run in enumerate(runs):
        output = expected_outputs(run)
        bad, slips = expected_monitor(run)
        mismatches = sum(1 for a, b in zip(run["out"], output) if a != b)
        if len(run["out"]) != len(output) or mismatches:
            print(f"run {number}: {len(run['out'])} steps against {len(output)}, {mismatches} differ")
            failures += 1
        wrong_windows = [w for w, value in run["bad"].items() if bad.get(w) != value]
        if not run["bad"] or wrong_windows:
            print(f"run {number}: sync_bad differs in windows {wrong_windows}")
            failures += 1
        if run["slips"] != slips:
            print(f"run {number}: slips after windows {run['slips']}, model {slips}")
            failures += 1
        print(f"run {number}: {len(output)} steps, {len(run['bad'])} windows, {len(slips)} slips checked")
    print("PASS" if failures == 0 else f"FAIL: {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
