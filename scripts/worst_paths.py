#!/usr/bin/env python3
"""Worst setup and hold path of each mode at each corner, from a sign-off report, as an RST table."""

import argparse
import json
import re
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ITEM = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least 0\), (\S+) to (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as file:
            report = json.load(file)
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"worst paths: no slack items in {arguments.report}: {error}")

    paths = {}
    for item in items:
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        if kind not in ("setup", "hold"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            sys.exit(f"worst paths: unread item {item['name']}: {item['text']}")
        paths[(kind, mode, corner)] = match.groups()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                if (kind, mode, corner) not in paths:
                    sys.exit(f"worst paths: no {kind} item for {mode} at {corner}")
                slack, start, end = paths[(kind, mode, corner)]
                rows.append((mode, corner, kind, f"{float(slack):+.3f}", start, end))

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - " + "\n     - ".join(["Mode", "Corner", "Check", "Slack (ns)", "Start", "End"]))
    for mode, corner, kind, slack, start, end in rows:
        print("   * - " + "\n     - ".join([mode, corner, kind, slack, f"``{start}``", f"``{end}``"]))

if __name__ == "__main__":
    main()
