#!/usr/bin/env python3
"""Verdict of a unit bench of tests/units/ on its log, and the broken RTL of its bad inputs."""

import argparse
import re
import shutil
import sys
from pathlib import Path

import unit_judge
from unit_judge import Failure

# The unit tests' broken units, and one of the loop bench's own
BREAKS = dict(unit_judge.BREAKS, **{
    # the pair choice of 4D subset 2 inverted at S2
    "bmu_choice2": ("bmu", [("bm_choice <= pair_choice;", "bm_choice <= pair_choice ^ 8'h04;")]),
})

# Each bench's pass line and the other lines it may print
BENCHES = {
    "rx_fifo": (r"PASS tb_rx_fifo: \d+ symbols, \d+ slips", [
        r"[\w ]+: rx_clk \d+\.\d to \d+\.\d ns, \d+ symbols out",
    ]),
    "tx_out": (r"PASS tb_tx_out", [
        r"[\w ]+: \d+ steps delivered",
    ]),
    "back": (r"PASS tb_back", [
        r"run of \d+ steps, gaps \d, mode512 [01], unc delay \d: \d+ steps, \d+ slips, \d+ windows",
        r"run of \d+ steps cut after \d+: \d+ steps received",
    ]),
    "back_model": (r"PASS", [
        r"run \d+: \d+ steps, \d+ windows, \d+ slips checked",
    ]),
    "jtag_tap": (r"PASS tb_jtag_tap", []),
    "spi_csr": (r"PASS tb_spi_csr", []),
    "wrappers": (r"PASS tb_wrappers", []),
    "mbist": (r"PASS tb_mbist", [
        r"run done after \d+ cycles, fail 0{9}",
        r"FIGURE bist_cycles \d+",
        r"abort after \d+ cycles",
    ]),
    "core": (r"PASS tb_core", [
        r"datapath reset low for \d+ clk cycles after a soft reset",
        r"\d+ functional writes before the run",
        r"BIST hold \d+ clk edges after Update-DR",
        r"BIST done after \d+ clk cycles \(\d+ polls\), status 0{9}1",
    ]),
    "loop": (r"[1-9]\d* passed, 0 failed", []),
}

FAILURE = re.compile(r"^(ERROR|FAIL|MISMATCH|MISSING)\b|\berror\b")


def judge(name, bench, log, status):
    path = Path(log)
    if not path.is_file():
        raise Failure(f"no log {log}")
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        raise Failure(f"{len(failures)} failure lines, the first: {failures[0]}")
    if int(status) == 124:
        raise Failure("the run timed out")
    if int(status) != 0:
        raise Failure(f"the run ended with status {status}; see {log}")
    passing, known = BENCHES[bench]
    passes = [line for line in lines if re.fullmatch(passing, line)]
    if len(passes) != 1:
        raise Failure(f"{len(passes)} pass lines, expected one")
    unread = [line for line in lines if line not in passes
              and not any(re.fullmatch(pattern, line) for pattern in known)]
    if unread:
        raise Failure(f"{len(unread)} unread lines, the first: {unread[0]}")
    print(f"{name}: {passes[0]}")


# A copy of rtl/ and of the bench folders beside it, so that the benches' file lists, which
# name the RTL as ../../../rtl, read the broken unit.
def broken_tree(name, root, out):
    if name not in BREAKS:
        raise Failure(f"no broken unit {name}")
    root = Path(root)
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(root / "rtl", out / "rtl")
    shutil.copytree(root / "tests" / "units", out / "tests" / "units")
    unit, edits = BREAKS[name]
    path = out / "rtl" / f"{unit}.sv"
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise Failure(f"rtl/{unit}.sv: {text.count(old)} places of '{old.strip()}', expected one")
        text = text.replace(old, new)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge", help="the bench's verdict on the log")
    command.add_argument("name", help="the run's name in the verdict")
    command.add_argument("bench", choices=sorted(BENCHES))
    command.add_argument("log")
    command.add_argument("status", help="the exit status of the run")
    command = commands.add_parser("break", help="bad input: the RTL and benches with one unit broken")
    command.add_argument("name", choices=sorted(BREAKS))
    command.add_argument("root", help="the repository")
    command.add_argument("out")
    arguments = vars(parser.parse_args())
    action = {"judge": judge, "break": broken_tree}[arguments.pop("command")]
    label = arguments["name"]
    try:
        action(*arguments.values())
    except (Failure, OSError, ValueError) as failure:
        print(f"{label}: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
