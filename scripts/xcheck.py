#!/usr/bin/env python3
"""Verdict of the four-state control-output check, and its bad inputs."""

import argparse
import re
import sys
from pathlib import Path

HOLDS = ["assign spi_sdio_oe = spi_oe & ~test_mode;", "assign jtag_tdo_oe = tdo_oe & ~test_mode;"]


class Failure(Exception):
    pass


def judge(log, status, mode):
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
    summary = [re.search(rf"mode {mode}: (\d+) samples, (\d+) tx_clk rises, (\d+) tx_data changes, 0 errors$", line)
               for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1 or int(summary[0].group(1)) == 0:
        raise Failure(f"no summary of mode {mode} with samples")
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if verdicts != ["XCHECK PASS"]:
        raise Failure(f"the bench's verdicts: {verdicts or 'none'}")
    print(f"xcheck {mode}: PASS, {summary[0].group(1)} samples, {summary[0].group(2)} tx_clk rises")


def ungate(core, out):
    text = Path(core).read_text()
    for line in HOLDS:
        if text.count(line) != 1:
            raise Failure(f"{core}: no line '{line}'")
        text = text.replace(line, line.replace(" & ~test_mode", ""))
    Path(out).write_text(text)


def floating(netlist, out):
    text = Path(netlist).read_text()
    pad = re.search(r"sg13g2_IOPadInOut\w*\s+\\?\S*spi_sdio\S*\s*\((.*?)\);", text, re.S)
    if not pad:
        raise Failure(f"{netlist}: no spi_sdio pad")
    body, count = re.subn(r"\.c2p_en\([^()]*\)", ".c2p_en(xcheck_floating)", pad.group(1))
    if count != 1:
        raise Failure(f"{netlist}: the spi_sdio pad has no c2p_en")
    text = text[:pad.start(1)] + body + text[pad.end(1):]
    Path(out).write_text(text.replace("endmodule", " wire xcheck_floating;\nendmodule", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge", help="the bench's verdict on the log")
    command.add_argument("log")
    command.add_argument("status", help="the simulator's exit status")
    command.add_argument("mode", choices=["func", "test"])
    command = commands.add_parser("ungate", help="bad input: the core without the test-mode hold on its drivers")
    command.add_argument("core")
    command.add_argument("out")
    command = commands.add_parser("float", help="bad input: the netlist with spi_sdio's pad enable undriven")
    command.add_argument("netlist")
    command.add_argument("out")
    arguments = vars(parser.parse_args())
    action = {"judge": judge, "ungate": ungate, "float": floating}[arguments.pop("command")]
    try:
        action(*arguments.values())
    except (Failure, OSError, ValueError) as failure:
        print(f"xcheck: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
