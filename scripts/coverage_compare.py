#!/usr/bin/env python3
"""Two coverage reports of the pattern generator side by side: classes, test coverage by unit, and
the undetected faults by cause, as reStructuredText tables."""

import argparse
import re
import sys
from pathlib import Path

UNIT_COLUMNS = "unit uncollapsed collapsed DT UT UU UR AU AB ND test_coverage"


class Failure(Exception):
    pass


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
            if len(words) < 11 or not words[10].endswith("%"):
                raise Failure(f"{path}: unit line not understood: {line}")
            units[words[0]] = (int(words[2]), words[10])
            continue
        match = re.match(r"^class (\w+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.match(r"^(test coverage|fault coverage) ([\d.]+%)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = re.match(r"^faults (\d+) uncollapsed, (\d+) collapsed$", line)
        if match:
            figures["collapsed"] = int(match.group(2))
        match = re.match(r"^patterns (\d+) capture patterns", line)
        if match:
            figures["patterns"] = int(match.group(1))
        match = re.match(r"^cause (\d+) (.+)$", line)
        if match:
            causes[match.group(2)] = int(match.group(1))
    for key in ("collapsed", "DT", "AU", "ND", "test coverage", "fault coverage", "patterns"):
        if key not in figures:
            raise Failure(f"{path}: no '{key}' in the report")
    if not units:
        raise Failure(f"{path}: no unit table")
    if not causes:
        raise Failure(f"{path}: no undetected faults by cause")
    return figures, units, causes


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()
    try:
        first = read_report(arguments.before)
        second = read_report(arguments.after)
    except (Failure, OSError) as error:
        print(f"coverage compare: FAIL: {error}")
        return 1
    before, after = arguments.names
    keys = ["collapsed", "patterns", "DT", "AU", "ND", "fault coverage", "test coverage"]
    print(table(["Figure", before, after], [[key, str(first[0][key]), str(second[0][key])] for key in keys]))
    print()
    units = sorted(set(first[1]) | set(second[1]))
    rows = []
    for unit in units:
        one = first[1].get(unit, ("", "-"))
        two = second[1].get(unit, ("", "-"))
        rows.append([f"``{unit}``", f"{one[0]} at {one[1]}" if one[0] != "" else "-",
                     f"{two[0]} at {two[1]}" if two[0] != "" else "-"])
    print(table(["Unit (collapsed faults at test coverage)", before, after], rows))
    print()
    causes = sorted(set(first[2]) | set(second[2]), key=lambda cause: -second[2].get(cause, 0))
    print(table(["Cause of undetected faults", before, after],
                [[cause, str(first[2].get(cause, 0)), str(second[2].get(cause, 0))] for cause in causes]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
