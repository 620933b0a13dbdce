#!/usr/bin/env python3
"""Verdict of the SRAM capture-flop bypass check on the RTL, and its bad input."""

import argparse
import re
import sys
from pathlib import Path

WRAPPERS = 9
PHASES = ["functional", "shift", "capture", "shift again", "capture again", "functional again",
          "capture read selected", "functional read selected", "capture read select released",
          "capture after reset"]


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
    summary = [re.search(r"(\d+) wrapper phases checked, 0 errors$", line) for line in lines]
    summary = [match for match in summary if match]
    expected = WRAPPERS * len(PHASES)
    if len(summary) != 1 or int(summary[0].group(1)) != expected:
        raise Failure(f"no summary with {expected} wrapper phases checked")
    verdicts = [line for line in lines if line in ("READ BYPASS PASS", "READ BYPASS FAIL")]
    if verdicts != ["READ BYPASS PASS"]:
        raise Failure(f"the bench's verdicts: {verdicts or 'none'}")
    print(f"read bypass: PASS, {WRAPPERS} wrappers load the read data in func and the bypass word "
          f"in shift and capture, the read data in capture with the read select set, and the bypass "
          f"again after the reset")


def unbypass(core, instance, out):
    """The core with one wrapper's test_mode tied low, so that its capture flops never take the bypass."""
    text = Path(core).read_text()
    start = re.search(rf"^\s*sram_2p_\w+ {re.escape(instance)} \($", text, re.M)
    if not start:
        raise Failure(f"{core}: no wrapper {instance}")
    end = text.find(");", start.end())
    body, count = re.subn(r"\.test_mode(\s*)\(test_mode\)", r".test_mode\1(1'b0)", text[start.end():end])
    if count != 1:
        raise Failure(f"{core}: {instance} has no test_mode connection")
    Path(out).write_text(text[:start.end()] + body + text[end:])


def unselect(wrapper, out):
    """A wrapper whose capture flops ignore the read select."""
    text = Path(wrapper).read_text()
    text, count = re.subn(r"\(test_mode && !read_select\)", "test_mode", text)
    if count != 2:
        raise Failure(f"{wrapper}: {count} capture multiplexers with the read select, expected 2")
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge", help="the bench's verdict on the log")
    command.add_argument("log")
    command.add_argument("status", help="the simulator's exit status")
    command = commands.add_parser("unbypass", help="bad input: one wrapper without its bypass")
    command.add_argument("core")
    command.add_argument("instance")
    command.add_argument("out")
    command = commands.add_parser("unselect", help="bad input: a wrapper whose capture flops ignore the read select")
    command.add_argument("wrapper")
    command.add_argument("out")
    arguments = vars(parser.parse_args())
    action = {"judge": judge, "unbypass": unbypass, "unselect": unselect}[arguments.pop("command")]
    try:
        action(*arguments.values())
    except (Failure, OSError, ValueError) as failure:
        print(f"read bypass: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
