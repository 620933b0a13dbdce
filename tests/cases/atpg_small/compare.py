#!/usr/bin/env python3
"""Checks the pattern generator's fault classes for the small scan circuit against expected.txt."""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLASSES = ("DT", "UT", "UU", "UR", "AU", "AB", "ND")
FAULT = r"(\S+/\S+) (sa[01])"
COLLAPSED_LINE = re.compile(rf"{FAULT} ({'|'.join(CLASSES)}) \S.*$")
ALL_LINE = re.compile(rf"{FAULT} ({'|'.join(CLASSES)}) (\S+/\S+)_(sa[01])$")
EXPECTED_LINE = re.compile(rf"{FAULT} (testable (?:flush|capture|reset)|untestable (?:procedure|open|tied|unused|redundant|unknown))(?: \S.*)?$")
COUNT_LINE = re.compile(r"count (uncollapsed|collapsed) (\d+)$")
SPARE_LINE = re.compile(r"spare (\S+)$")
SPARE_ROW = re.compile(r"spare_cells" + r" (\d+)" * (3 + len(CLASSES)))

# Classes that the generator may give an untestable fault, by how the oracle decided it. A fault that
# only a given level of a flop outside the chains shows is found by the search but never confirmed.
UNTESTABLE_CLASSES = {"procedure": "AU", "open": "AU", "tied": "UT", "unused": "UU", "redundant": "UR",
                      "unknown": "ND"}


class Failure(Exception):
    pass


def lines_of(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.strip() and not line.startswith("#"):
            yield number, line.strip()


def read_faults(path, pattern):
    faults = {}
    for number, line in lines_of(path):
        match = pattern.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{number}: unread line '{line}'")
        name = f"{match.group(1)} {match.group(2)}"
        if name in faults:
            raise Failure(f"{path}:{number}: {name} is listed twice")
        faults[name] = match.groups()[2:]
    if not faults:
        raise Failure(f"{path} lists no faults")
    return faults


def read_expected(path):
    counts = {}
    faults = {}
    spares = set()
    for number, line in lines_of(path):
        count = COUNT_LINE.fullmatch(line)
        match = EXPECTED_LINE.fullmatch(line)
        spare = SPARE_LINE.fullmatch(line)
        if count and count.group(1) not in counts:
            counts[count.group(1)] = int(count.group(2))
        elif match and f"{match.group(1)} {match.group(2)}" not in faults:
            faults[f"{match.group(1)} {match.group(2)}"] = match.group(3).split()
        elif spare and spare.group(1) not in spares:
            spares.add(spare.group(1))
        else:
            raise Failure(f"{path}:{number}: unread or repeated line '{line}'")
    for key in ("uncollapsed", "collapsed"):
        if key not in counts:
            raise Failure(f"{path} gives no {key} count")
    if not spares:
        raise Failure(f"{path} names no spare cells")
    return counts, faults, spares


def spare_problems(run, expected, spares, uncollapsed):
    """The report's spare cell row against the oracle's spare cells and their answers: the cells,
    their faults, the classes those faults fall in and the count of each class."""
    report = Path(run) / "coverage.rpt"
    if not report.is_file():
        raise Failure(f"no file {report}")
    rows = [SPARE_ROW.fullmatch(line.strip()) for line in report.read_text().splitlines()
            if line.startswith("spare_cells ")]
    if len(rows) != 1 or rows[0] is None:
        raise Failure(f"{report}: {len(rows)} spare cell rows, or one that is not read")
    cells, faults, collapsed, *classes = (int(value) for value in rows[0].groups())
    names = [name for name in expected if name.split("/")[0] in spares]
    wanted = dict.fromkeys(CLASSES, 0)
    for name in names:
        verdict, how = expected[name][:2]
        wanted["DT" if verdict == "testable" else UNTESTABLE_CLASSES[how]] += 1
    representatives = {uncollapsed[name][1:] for name in names if name in uncollapsed}
    problems = []
    for label, seen, expected_count in (("cells", cells, len(spares)), ("faults", faults, len(names)),
                                        ("collapsed classes", collapsed, len(representatives))):
        if seen != expected_count:
            problems.append(f"the report's spare cell row gives {seen} {label}, expected {expected_count}")
    for name, seen in zip(CLASSES, classes):
        if seen != wanted[name]:
            problems.append(f"the report's spare cell row gives {seen} faults of class {name}, expected {wanted[name]}")
    return problems


def problems_of(run, expected_path):
    counts, expected, spares = read_expected(expected_path)
    collapsed = read_faults(Path(run) / "faults.txt", COLLAPSED_LINE)
    uncollapsed = read_faults(Path(run) / "faults_all.txt", ALL_LINE)
    problems = []

    if len(uncollapsed) != counts["uncollapsed"]:
        problems.append(f"{len(uncollapsed)} uncollapsed faults, expected {counts['uncollapsed']}")
    if len(collapsed) != counts["collapsed"]:
        problems.append(f"{len(collapsed)} collapsed faults, expected {counts['collapsed']}")
    for name in sorted(set(expected) - set(uncollapsed)):
        problems.append(f"{name} is missing from faults_all.txt")
    for name in sorted(set(uncollapsed) - set(expected)):
        problems.append(f"{name} is in faults_all.txt but not expected")

    # both files of the run agree
    representatives = set()
    for name, (kind, instance_pin, value) in sorted(uncollapsed.items()):
        representative = f"{instance_pin} {value}"
        representatives.add(representative)
        if representative not in collapsed:
            problems.append(f"{name}: its representative {representative} is not in faults.txt")
        elif collapsed[representative][0] != kind:
            problems.append(f"{name} is {kind}, its representative {representative} {collapsed[representative][0]}")
    for name in sorted(set(collapsed) - representatives):
        problems.append(f"{name} in faults.txt represents no fault of faults_all.txt")

    for name, (verdict, how, *_) in sorted(expected.items()):
        if name not in uncollapsed:
            continue
        kind = uncollapsed[name][0]
        if verdict == "testable" and kind != "DT":
            problems.append(f"{name} is testable ({how}) but {kind}")
        elif verdict == "untestable" and kind == "DT":
            problems.append(f"{name} is untestable ({how}) but DT")
        elif verdict == "untestable" and kind != UNTESTABLE_CLASSES[how]:
            problems.append(f"{name} is untestable ({how}) but {kind}, not {UNTESTABLE_CLASSES[how]}")
    problems += spare_problems(run, expected, spares, uncollapsed)
    return problems, len(expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the generator's output folder, with faults.txt and faults_all.txt")
    parser.add_argument("--expected", default=str(HERE / "expected.txt"))
    arguments = parser.parse_args()
    try:
        problems, total = problems_of(arguments.run, arguments.expected)
    except (Failure, OSError, ValueError) as failure:
        print(f"atpg small: FAIL: {failure}")
        return 1
    for problem in problems:
        print(f"atpg small: FAIL: {problem}")
    if problems:
        print(f"atpg small: FAIL: findings {len(problems)}, faults {total}")
        return 1
    print(f"atpg small: PASS: {total} faults, both counts and the spare cell row agree with the oracle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
