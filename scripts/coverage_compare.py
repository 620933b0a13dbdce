#!/usr/bin/env python3
"""Coverage reports of the pattern generator side by side: classes, test coverage by unit, and the
undetected faults by cause, as reStructuredText tables."""

import argparse
import re
import sys
from pathlib import Path

UNIT_COLUMNS = "unit uncollapsed collapsed DT UT UU UR AU AB ND test_coverage"
CLASSES = ("DT", "UT", "UU", "UR", "AU", "AB", "ND")
UNTESTABLE = ("UT", "UU", "UR")
UNDETECTED = ("AU", "AB", "ND")


class Failure(Exception):
    pass


def percent(count, total):
    return f"{100.0 * count / total:.2f}%" if total else None


def read_report(path):
    lines = Path(path).read_text().splitlines()
    figures = {}
    units = {}
    causes = {}
    in_units = False
    for line in lines:
        if line.startswith(UNIT_COLUMNS):
            in_units = True
            continue
        if in_units:
            if not line.strip():
                in_units = False
                continue
            words = line.split()
            if len(words) not in (11, 12) or not words[10].endswith("%") \
                    or not all(word.isdigit() for word in words[1:10]):
                raise Failure(f"{path}: unit line not understood: {line}")
            counts = dict(zip(("uncollapsed", "collapsed") + CLASSES, map(int, words[1:10])))
            if sum(counts[name] for name in CLASSES) != counts["collapsed"]:
                raise Failure(f"{path}: the classes of unit {words[0]} do not add up to its collapsed faults")
            expected = percent(counts["DT"], counts["collapsed"] - sum(counts[name] for name in UNTESTABLE))
            if expected and expected != words[10]:
                raise Failure(f"{path}: unit {words[0]} reads {words[10]}, its counts give {expected}")
            units[words[0]] = counts | {"test coverage": words[10]}
            continue
        match = re.match(r"^class (\w+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.match(r"^(test coverage|fault coverage) ([\d.]+%)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = re.match(r"^faults (\d+) uncollapsed, (\d+) collapsed$", line)
        if match:
            figures["uncollapsed"] = int(match.group(1))
            figures["collapsed"] = int(match.group(2))
        match = re.match(r"^patterns (\d+) capture patterns", line)
        if match:
            figures["patterns"] = int(match.group(1))
        match = re.match(r"^cause (\d+) (.+)$", line)
        if match:
            causes[match.group(2)] = int(match.group(1))
    for key in ("uncollapsed", "collapsed", "test coverage", "fault coverage", "patterns") + CLASSES:
        if key not in figures:
            raise Failure(f"{path}: no '{key}' in the report")
    if not units:
        raise Failure(f"{path}: no unit table")

    # A report cut anywhere in its tables no longer adds up.
    for key in ("uncollapsed", "collapsed") + CLASSES:
        total = sum(unit[key] for unit in units.values())
        if total != figures[key]:
            raise Failure(f"{path}: the units hold {total} {key} faults, the report counts {figures[key]}")
    if not causes:
        raise Failure(f"{path}: no undetected faults by cause")
    undetected = sum(figures[name] for name in UNDETECTED)
    if sum(causes.values()) != undetected:
        raise Failure(f"{path}: the causes hold {sum(causes.values())} faults, classes AU, AB and ND "
                      f"count {undetected}")
    tested = figures["collapsed"] - sum(figures[name] for name in UNTESTABLE)
    for key, total in (("test coverage", tested), ("fault coverage", figures["collapsed"])):
        if percent(figures["DT"], total) != figures[key]:
            raise Failure(f"{path}: {key} reads {figures[key]}, DT gives {percent(figures['DT'], total)}")
    return figures, units, causes


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="oldest first")
    parser.add_argument("--names", nargs="+")
    arguments = parser.parse_args()
    names = arguments.names or [Path(path).stem for path in arguments.reports]
    try:
        if len(arguments.reports) < 2:
            raise Failure("two reports or more are compared")
        if len(names) != len(arguments.reports):
            raise Failure(f"{len(names)} names for {len(arguments.reports)} reports")
        reports = [read_report(path) for path in arguments.reports]
    except (Failure, OSError) as error:
        print(f"coverage compare: FAIL: {error}")
        return 1

    keys = ["collapsed", "patterns", "DT", "AU", "ND", "fault coverage", "test coverage"]
    print(table(["Figure"] + names, [[key] + [str(report[0][key]) for report in reports] for key in keys]))
    print()

    units = sorted(set().union(*(report[1] for report in reports)))
    rows = []
    for unit in units:
        cells = [report[1].get(unit) for report in reports]
        rows.append([f"``{unit}``"] + [f"{cell['collapsed']} at {cell['test coverage']}" if cell else "-"
                                       for cell in cells])
    print(table(["Unit (collapsed faults at test coverage)"] + names, rows))
    print()

    latest = reports[-1][2]
    causes = sorted(set().union(*(report[2] for report in reports)), key=lambda cause: -latest.get(cause, 0))
    print(table(["Cause of undetected faults"] + names,
                [[cause] + [str(report[2].get(cause, 0)) for report in reports] for cause in causes]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
