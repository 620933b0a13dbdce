#!/usr/bin/env python3
"""Verdict of a unit test against an earlier release's unit, and the broken units of its bad inputs."""

import argparse
import re
import sys
from pathlib import Path

UNITS = ["best_state", "bmu", "acs", "traceback", "sram_2p", "rx_fifo"]

# Broken copies of the RTL: the unit, the text that must occur exactly once, and its replacement
BREAKS = {
    # group 1's ties go to the higher index
    "best_state_ties": ("best_state", [
        ("          if (t < s) begin\n            local_winner[g][s] &= less(",
         "          if (g == 1 ? t > s : t < s) begin\n            local_winner[g][s] &= less("),
        ("          end else if (t > s) begin\n            local_winner[g][s] &= ~less(",
         "          end else if (g == 1 ? t < s : t > s) begin\n            local_winner[g][s] &= ~less("),
    ]),
    # the second symbol's 2D subset flipped by the pair choice in the wrong bit
    "best_state_t2": ("best_state", [
        ("t2 = 2'((group_subset[g] % 4) - (group_subset[g] / 4)) ^ 2'(2 * u);",
         "t2 = 2'((group_subset[g] % 4) - (group_subset[g] / 4)) ^ 2'(u);"),
    ]),
    # metrics ordered by bit 15 of their difference
    "best_state_bit15": ("best_state", [("less = difference[16];", "less = difference[15];")]),
    "bmu_t2": ("bmu", [
        ("t2 = 2'((k % 4) - (k / 4)) ^ 2'(2 * bm_choice[k]);", "t2 = 2'((k % 4) - (k / 4)) ^ 2'(bm_choice[k]);"),
    ]),
    "acs_bit15": ("acs", [("less = difference[16];", "less = difference[15];")]),
    # previous metric cut to 16 bits, so each growth gains 2^16 while bit 16 of the metric is set
    "traceback_previous16": ("traceback", [("  logic [16:0] previous_metric;", "  logic [15:0] previous_metric;")]),
    # the LIFO banks without their reset
    "traceback_entry_reset": ("traceback", [("          entry[i] <= 3'd0;\n", "")]),
}

# the FIFO's write side and both pointer synchronizers cleared by the resets of both sides, so the
# clk side's release, asynchronous to rx_clk, lets the write side move
BREAKS["rx_fifo_pointer_reset"] = ("rx_fifo", [
    ("  // Write pointer\n", "  logic pointer_rst_n;\n  assign pointer_rst_n = rst_n & rx_rst_n;\n\n  // Write pointer\n"),
    ("  always_ff @(posedge rx_clk or negedge rx_rst_n) begin\n    if (!rx_rst_n) begin\n      write_binary",
     "  always_ff @(posedge rx_clk or negedge pointer_rst_n) begin\n    if (!pointer_rst_n) begin\n      write_binary"),
    ("  always_ff @(posedge rx_clk or negedge rx_rst_n) begin\n    if (!rx_rst_n) begin\n      for",
     "  always_ff @(posedge rx_clk or negedge pointer_rst_n) begin\n    if (!pointer_rst_n) begin\n      for"),
    ("    .clk   (rx_clk),\n    .rst_n (rx_rst_n),", "    .clk   (rx_clk),\n    .rst_n (pointer_rst_n),"),
    ("    .clk   (clk),\n    .rst_n (rst_n),", "    .clk   (clk),\n    .rst_n (pointer_rst_n),"),
    ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      read_binary",
     "  always_ff @(posedge clk or negedge pointer_rst_n) begin\n    if (!pointer_rst_n) begin\n      read_binary"),
])

# the sign-off draw's two surviving bypass mutants: bit 7 of port B's bypass inverted, and bit 17
# of the write data mix stuck at 1
BREAKS["sram_2p_256x16_bypass7"] = ("sram_2p_256x16", [
    ("      b_bypass[i % WIDTH] ^= b_controls[i];\n    end\n",
     "      b_bypass[i % WIDTH] ^= b_controls[i];\n    end\n    b_bypass[7] = ~b_bypass[7];\n")])
BREAKS["sram_2p_256x32_din17"] = ("sram_2p_256x32", [
    ("    a_bypass = a_din ^ bist_a_din;", "    a_bypass = (a_din ^ bist_a_din) | 32'h0002_0000;")])

# SRAM wrappers: the read select left out of the capture multiplexer, its flop loading 0, and its
# reset to 1
for width in (16, 32):
    wrapper = f"sram_2p_256x{width}"
    BREAKS[f"{wrapper}_ignored"] = (wrapper, [
        ("a_q <= (test_mode && !read_select) ? a_bypass : a_dout;", "a_q <= test_mode ? a_bypass : a_dout;"),
        ("b_q <= (test_mode && !read_select) ? b_bypass : b_dout;", "b_q <= test_mode ? b_bypass : b_dout;"),
    ])
    BREAKS[f"{wrapper}_unheld"] = (wrapper, [
        ("else        read_select <= read_select;", "else        read_select <= 1'b0;"),
    ])
    BREAKS[f"{wrapper}_reset1"] = (wrapper, [
        ("if (!rst_n) read_select <= 1'b0;", "if (!rst_n) read_select <= 1'b1;"),
    ])


class Failure(Exception):
    pass


def judge(log, status, unit):
    if unit not in UNITS:
        raise Failure(f"no unit test of {unit}")
    path = Path(log)
    if not path.is_file():
        raise Failure(f"no simulation log {log}")
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("ERROR") or re.match(r"\w+: FAIL", line)]
    if failures:
        raise Failure(f"{len(failures)} failure lines, the first: {failures[0]}")
    if int(status) == 124:
        raise Failure("the simulation timed out")
    if int(status) != 0:
        raise Failure(f"the simulator ended with status {status}; see {log}")
    passes = [line for line in lines if line.startswith(f"{unit}: PASS ")]
    if len(passes) != 1:
        raise Failure(f"{len(passes)} PASS lines of {unit}, expected one")
    unread = [line for line in lines if line not in passes]
    if unread:
        raise Failure(f"{len(unread)} unread lines, the first: {unread[0]}")
    print(passes[0])


def broken(name, source, out):
    if name not in BREAKS:
        raise Failure(f"no broken unit {name}")
    unit, edits = BREAKS[name]
    if Path(source).stem != unit:
        raise Failure(f"{name} breaks {unit}, not {source}")
    text = Path(source).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise Failure(f"{source}: {text.count(old)} places of '{old.strip()}', expected one")
        text = text.replace(old, new)
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge", help="the bench's verdict on the log")
    command.add_argument("log")
    command.add_argument("status", help="the simulator's exit status")
    command.add_argument("unit", choices=UNITS)
    command = commands.add_parser("break", help="bad input: a broken copy of a unit")
    command.add_argument("name", choices=sorted(BREAKS))
    command.add_argument("source")
    command.add_argument("out")
    arguments = vars(parser.parse_args())
    action = {"judge": judge, "break": broken}[arguments.pop("command")]
    label = arguments.get("unit") or arguments.get("name")
    try:
        action(*arguments.values())
    except (Failure, OSError, ValueError) as failure:
        print(f"unit test {label}: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
