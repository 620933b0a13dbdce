#!/usr/bin/env python3
"""The at-speed generator's fault lists for a small circuit against the oracle's answers: both
fault counts, every fault's class against its verdict, the two lists against each other, and for
a fault that only a later procedure tests (launch on shift or a domain's window), the procedure of
its first detecting pattern."""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
COLLAPSED_LINE = re.compile(r"(\S+) (STR|STF) (DT|UT|UU|UR|AU|AB|ND) (\S+) (.+)$")
ALL_LINE = re.compile(r"(\S+) (STR|STF) (DT|UT|UU|UR|AU|AB|ND) (\S+)_(STR|STF)$")
EXPECTED_LINE = re.compile(r"(\S+) (STR|STF) (testable|untestable) (.*)$")


def read_lines(path, pattern):
    result = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        key = f"{match.group(1)} {match.group(2)}"
        if key in result:
            raise ValueError(f"{path}:{number}: {key} listed twice")
        result[key] = match.groups()[2:]
    return result


def read_expected(path):
    counts = {}
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("count "):
            words = line.split()
            counts[words[1]] = int(words[2])
        elif line and not line.startswith("#"):
            lines.append(line)
    if set(counts) != {"uncollapsed", "collapsed"}:
        raise ValueError(f"{path}: no fault counts")
    expected = {}
    for line in lines:
        match = EXPECTED_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unread line '{line}'")
        expected[f"{match.group(1)} {match.group(2)}"] = (match.group(3), match.group(4).split()[0],
                                                          match.group(4).split()[1:])
    return counts, expected


def pattern_procedures(path):
    """The procedure of each pattern in patterns.txt, from its procedure column, or from its
    launch_shift column where it has no procedure column."""
    procedures = {}
    header = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if header is None:
            header = words
            continue
        if len(words) != len(header):
            raise ValueError(f"{path}: unread line '{line}'")
        if "procedure" in header:
            procedures[words[0]] = words[header.index("procedure")]
        elif "launch_shift" in header:
            procedures[words[0]] = "launch_shift" if words[header.index("launch_shift")] == "1" else "launch_capture"
    return procedures


def problems_of(run, expected_path):
    counts, expected = read_expected(expected_path)
    collapsed = read_lines(Path(run) / "faults.txt", COLLAPSED_LINE)
    uncollapsed = read_lines(Path(run) / "faults_all.txt", ALL_LINE)
    procedures = pattern_procedures(Path(run) / "patterns.txt")
    problems = []
    if len(uncollapsed) != counts["uncollapsed"]:
        problems.append(f"{len(uncollapsed)} uncollapsed faults, expected {counts['uncollapsed']}")
    if len(collapsed) != counts["collapsed"]:
        problems.append(f"{len(collapsed)} collapsed faults, expected {counts['collapsed']}")
    for name in sorted(set(expected) - set(uncollapsed)):
        problems.append(f"{name} is missing from faults_all.txt")
    for name in sorted(set(uncollapsed) - set(expected)):
        problems.append(f"{name} is in faults_all.txt but not expected")
    representatives = set()
    for name, (kind, pin, transition) in sorted(uncollapsed.items()):
        representative = f"{pin} {transition}"
        representatives.add(representative)
        if representative not in collapsed:
            problems.append(f"{name}: its representative {representative} is not in faults.txt")
        elif collapsed[representative][0] != kind:
            problems.append(f"{name} is {kind}, its representative {representative} {collapsed[representative][0]}")
    for name in sorted(set(collapsed) - representatives):
        problems.append(f"{name} in faults.txt represents no fault of faults_all.txt")
    for name, (verdict, how, rest) in sorted(expected.items()):
        if name not in uncollapsed:
            continue
        kind = uncollapsed[name][0]
        if verdict == "testable" and kind != "DT":
            problems.append(f"{name} is testable ({how} {' '.join(rest)}) but {kind}")
        elif verdict == "testable" and how != "launch_capture":
            representative = " ".join(uncollapsed[name][1:])
            pattern = collapsed.get(representative, ("", "", ""))[2].split()[0].removeprefix("pattern=")
            if procedures.get(pattern) != how:
                problems.append(f"{name} is testable first by {how}, but its first pattern {pattern} is "
                                f"{procedures.get(pattern, 'not in patterns.txt')}")
        elif verdict == "untestable" and kind == "DT":
            problems.append(f"{name} is untestable ({how}) but DT")
        elif how == "tied" and kind != ("UT" if rest == ["same"] else "UR"):
            problems.append(f"{name} is tied to its {'stuck' if rest == ['same'] else 'other'} level but {kind}")
        elif how == "unused" and kind != "UU":
            problems.append(f"{name} is unused but {kind}")
        elif how == "procedure" and kind not in ("UR", "AU"):
            problems.append(f"{name} is untestable in the window but {kind}, neither UR nor AU")
    return problems, len(expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the generator's output folder, with faults.txt and faults_all.txt")
    parser.add_argument("--expected", default=str(HERE / "expected.txt"))
    arguments = parser.parse_args()
    try:
        problems, total = problems_of(arguments.run, arguments.expected)
    except (OSError, ValueError) as failure:
        print(f"atpg small atspeed: FAIL: {failure}")
        return 1
    for problem in problems:
        print(f"atpg small atspeed: FAIL: {problem}")
    if problems:
        print(f"atpg small atspeed: FAIL: findings {len(problems)}, faults {total}")
        return 1
    print(f"atpg small atspeed: PASS: {total} faults and both counts agree with the oracle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
