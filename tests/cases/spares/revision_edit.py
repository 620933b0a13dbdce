#!/usr/bin/env python3
"""Bad netlists for the revision check: a bit folded to a constant, read from its other tie, or its
register's D pin tied off."""

import argparse
import re
import sys
from pathlib import Path

TIE = r"(sg13g2_tie(hi|lo))\s+\\u_core\.u_jtag_tap\.u_revision\.g_bit\[{bit}\]\.u_(high|low)\s+\(\s*\.(L_HI|L_LO)\(\s*([^()]*?)\s*\)\s*\)"

REGISTER = r"(\\u_core\.u_jtag_tap\.dr_shift\[{bit}\]\S*\s+\([^;]*?\.D)\([^()]*\)"


def ties(text, bit):
    found = {}
    for match in re.finditer(TIE.format(bit=bit), text):
        found[match.group(3)] = match
    if set(found) != {"high", "low"}:
        sys.exit(f"revision edit: the netlist has ties {sorted(found)} for bit {bit}")
    return found


def connection(net):
    """Pattern of a pin connection to the net, with the escaped name's closing blank."""
    return re.compile(r"\(\s*" + re.escape(net) + (r"\s+\)" if net.startswith("\\") else r"\s*\)"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("fold", "swap", "cut"))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", default="0x1", help="version field of the netlist")
    arguments = parser.parse_args()
    text = arguments.netlist.read_text()

    if arguments.mode == "cut":
        register = REGISTER.format(bit=28 + arguments.bit)
        text, count = re.subn(register, r"\1(1'b0)", text, count=1, flags=re.DOTALL)
        if count != 1:
            sys.exit(f"revision edit: no D pin of dr_shift[{28 + arguments.bit}]")
        arguments.out.write_text(text)
        print(f"revision edit: D of dr_shift[{28 + arguments.bit}] tied low")
        return

    found = ties(text, arguments.bit)
    reader = "high" if int(arguments.value, 0) >> arguments.bit & 1 else "low"
    other = "low" if reader == "high" else "high"
    tie = found[reader]
    net = tie.group(5)
    if not net:
        sys.exit(f"revision edit: the tie-{reader} of bit {arguments.bit} is open already")

    # the tie's output opened, then its loads moved
    head = text[:tie.start()] + tie.group(0).replace(tie.group(5), "", 1)
    tail = text[tie.end():]
    if arguments.mode == "fold":
        replacement = "(1'b1)" if reader == "high" else "(1'b0)"
    else:
        replacement = "(" + found[other].group(5) + (" )" if found[other].group(5).startswith("\\") else ")")
    head, before = connection(net).subn(replacement, head)
    tail, after = connection(net).subn(replacement, tail)
    if before + after == 0:
        sys.exit(f"revision edit: net {net} of bit {arguments.bit} has no load to move")
    arguments.out.write_text(head + tail)
    print(f"revision edit: bit {arguments.bit}: {before + after} loads of {net} moved to {replacement[1:-1].strip()}, "
          f"the tie-{reader} left open")


if __name__ == "__main__":
    main()
