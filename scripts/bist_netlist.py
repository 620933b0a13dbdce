#!/usr/bin/env python3
"""Verdict of the memory BIST simulation on the final netlist."""

import argparse
import re
import sys
from pathlib import Path

MACROS = ["u_dec_ram"] + [f"u_unc_ram_{k}" for k in range(8)]


class Failure(Exception):
    pass


def judge(log, status):
    path = Path(log)
    if not path.is_file():
        raise Failure(f"no simulation log {log}")
    if int(status) == 124:
        raise Failure("the simulation timed out")
    if int(status) != 0:
        raise Failure(f"the simulator ended with status {status}; see {log}")
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    failures = [line for line in lines if " FAIL " in f" {line} "]
    if failures:
        raise Failure(f"{len(failures)} failures, the first: {failures[0]}")
    results = dict(re.findall(r"^macro (\w+): (\w+), both ports busy in \d+ cycles$", "\n".join(lines), re.M))
    missing = [name for name in MACROS if results.get(name) != "pass"]
    if missing:
        raise Failure(f"no pass for {', '.join(missing)}")
    run = [re.search(r"BIST (\d+) clk cycles, 0 errors$", line) for line in lines]
    run = [match for match in run if match]
    verdicts = [line for line in lines if line in ("BIST PASS", "BIST FAIL")]
    if len(run) != 1 or verdicts != ["BIST PASS"]:
        raise Failure(f"the bench's verdicts: {verdicts or 'none'}")
    print(f"memory BIST: PASS on {len(MACROS)} macros, done {run[0].group(1)} clk cycles after the start")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge", help="the bench's verdict on the log")
    command.add_argument("log")
    command.add_argument("status", help="the simulator's exit status")
    arguments = parser.parse_args()
    try:
        judge(arguments.log, arguments.status)
    except (Failure, OSError, ValueError) as failure:
        print(f"memory BIST: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
