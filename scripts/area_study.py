#!/usr/bin/env python3
"""Cells and area of a synthesized netlist by unit, by kind of cell and by register group."""

import argparse
import collections
import re
import sys
from pathlib import Path

# output pins of the kit's cells, pads and macros, as in synthesis's own count by unit
OUTPUTS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}

CELL = re.compile(r"^\s+(\w+)\s+\\?(\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s[^;]*;$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")

KINDS = [
    ("flops", re.compile(r"sg13g2_\w*df\w*$")),
    ("XOR, XNOR", re.compile(r"sg13g2_x(n)?or\w*$")),
    ("multiplexers, AND-OR", re.compile(r"sg13g2_(mux\w*|a22oi_\w+|a221oi_\w+)$")),
    ("inverters", re.compile(r"sg13g2_inv_\w+$")),
    ("clock gates", re.compile(r"sg13g2_s?lgcp_\w+$")),
    ("pads", re.compile(r"sg13g2_IOPad\w*$")),
    ("memory macros", re.compile(r"RM_\w+$")),
    ("buffers, ties", re.compile(r"sg13g2_(buf_\w+|tie\w*)$")),
    ("other gates", re.compile(r"\w+$")),
]
NOT_LOGIC = re.compile(r"sg13g2_(buf_\w+|tie\w*)$")


class Failure(Exception):
    pass


def read_liberty(paths):
    """Area of every cell in the Liberty files."""
    areas = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Failure(f"cannot read Liberty {path}: {error}")
        cell = None
        depth = cell_depth = 0
        for line in lines:
            match = LIBERTY_CELL.match(line)
            if match:
                cell, cell_depth = match.group(1), depth + 1
            match = LIBERTY_AREA.match(line)
            if cell and depth == cell_depth and match:
                areas[cell] = float(match.group(1))
            depth += line.count("{") - line.count("}")
            if cell and depth < cell_depth:
                if cell not in areas:
                    raise Failure(f"{path}: cell {cell} has no area")
                cell = None
        if depth != 0:
            raise Failure(f"{path}: braces do not balance")
    if not areas:
        raise Failure("no cell in the Liberty files")
    return areas


def read_netlist(path):
    """Cells in file order: master, input nets and driven nets, from a flat netlist."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read netlist {path}: {error}")

    masters = {}
    inputs = {}
    drivers = {}
    modules = 0
    in_header = False
    name = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()

        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if name is not None:
            if stripped == ");":
                name = None
                continue
            match = PIN.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unread line in {name}: {stripped[:80]}")
            pin, net = match.group(1), match.group(2).strip()
            # A bus in braces stays one net, as in synthesis's count, so nothing is traced
            # backwards through the macros' bus pins.
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                inputs[name].append(net)
            continue

        match = CELL.match(line)
        if match:
            master, name = match.groups()
            if name in masters:
                raise Failure(f"{path}:{number}: cell {name} appears twice")
            masters[name] = master
            inputs[name] = []
        elif stripped.startswith("module "):
            modules += 1
            in_header = not stripped.endswith(");")
        elif stripped in ("", "endmodule") or DECLARATION.match(line):
            pass
        elif stripped.startswith("/*") and stripped.endswith("*/"):
            pass
        else:
            raise Failure(f"{path}:{number}: unread line: {stripped[:80]}")

    if modules != 1:
        raise Failure(f"{path}: {modules} modules, where a flat netlist has one")
    if name is not None:
        raise Failure(f"{path}: cell {name} is not closed")
    if not masters:
        raise Failure(f"{path}: no cells")
    return masters, inputs, drivers


def unit_of(name):
    path = name.split(".")
    if path[0] != "u_core":
        return "(top: pads)"
    if len(path) > 2:
        return path[1]
    return "(u_core)"


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def attribute(masters, inputs, drivers):
    """Named cell that each cell counts for: itself, or the nearest named cell in its fanout.

    The search runs breadth first from every named cell in the order of their names, and the first
    to reach a cell takes it, exactly as synthesis's count by unit does, so that ties go the same way.
    """
    owner = {}
    queue = sorted(name for name in masters if not name.startswith("_"))
    for name in queue:
        owner[name] = name
    while queue:
        following = []
        for name in queue:
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver is not None and driver not in owner:
                    owner[driver] = owner[name]
                    following.append(driver)
        queue = following
    return owner


def kind_of(master):
    return next(kind for kind, pattern in KINDS if pattern.match(master))


def read_units(path):
    """Synthesis's own count by unit (cells_by_unit.txt)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != ["unit", "cells"]:
        raise Failure(f"{path}: no header line")
    counts = {}
    total = None
    for line in lines[1:]:
        match = re.fullmatch(r"(.+?)\s+(\d+)", line.strip())
        if not match:
            raise Failure(f"{path}: unread line: {line}")
        if match.group(1) == "logic cells":
            total = int(match.group(2))
        else:
            counts[match.group(1)] = int(match.group(2))
    if total is None:
        raise Failure(f"{path}: no total")
    return counts, total


def summary_unit(unit):
    if re.fullmatch(r"u_\w+_ram(_\d+)?", unit):
        return "memory wrappers"
    if re.fullmatch(r"u_\w+_collar(_\d+)?", unit):
        return "BIST collars"
    return unit


def number(value):
    return f"{value:,.0f}"


def study(arguments):
    areas = read_liberty(arguments.liberty)
    masters, inputs, drivers = read_netlist(arguments.netlist)
    unknown = sorted({master for master in masters.values() if master not in areas})
    if unknown:
        raise Failure(f"unknown cell master {', '.join(unknown)} in {arguments.netlist}")

    owner = attribute(masters, inputs, drivers)

    # counts and area by unit, kind and group
    unit_cells = collections.Counter()
    unit_area = collections.Counter()
    kind_cells = collections.Counter()
    kind_area = collections.Counter()
    group_flops = collections.Counter()
    group_logic = collections.Counter()
    group_unit = {}
    for name, master in masters.items():
        kind = kind_of(master)
        kind_cells[kind] += 1
        kind_area[kind] += areas[master]
        if NOT_LOGIC.match(master):
            continue
        root = owner.get(name)
        unit = unit_of(root) if root else "(unattributed)"
        group = group_of(root) if root else "(unattributed)"
        unit_cells[unit] += 1
        unit_area[unit] += areas[master]
        group_unit[group] = unit
        if kind == "flops":
            group_flops[group] += 1
        else:
            group_logic[group] += 1

    # totals against synthesis's own
    logic = sum(unit_cells.values())
    counts, total = read_units(arguments.units)
    if total != logic:
        raise Failure(f"{logic} logic cells, but {arguments.units} counts {total}")
    for unit in sorted(set(counts) | set(unit_cells)):
        if counts.get(unit, 0) != unit_cells[unit]:
            raise Failure(f"{unit}: {unit_cells[unit]} logic cells, but {arguments.units} counts "
                          f"{counts.get(unit, 0)}")
    total_area = sum(kind_area.values())

    # by unit
    summary_cells = collections.Counter()
    summary_area = collections.Counter()
    for unit in unit_cells:
        summary_cells[summary_unit(unit)] += unit_cells[unit]
        summary_area[summary_unit(unit)] += unit_area[unit]
    print(f"{arguments.netlist}: {len(masters):,} cells, {logic:,} logic cells "
          f"(without buffers and ties), {total_area:,.0f} um2")
    print()
    print(f"{'unit':<24} {'cells':>8} {'area um2':>12}")
    for unit in sorted(summary_cells, key=lambda unit: (-summary_cells[unit], unit)):
        print(f"{unit:<24} {number(summary_cells[unit]):>8} {number(summary_area[unit]):>12}")
    print(f"{'logic cells':<24} {number(logic):>8} {number(sum(unit_area.values())):>12}")

    # by kind
    print()
    print(f"{'kind':<24} {'cells':>8} {'area um2':>12}")
    for kind, _ in KINDS:
        print(f"{kind:<24} {number(kind_cells[kind]):>8} {number(kind_area[kind]):>12}")
    print(f"{'all cells':<24} {number(len(masters)):>8} {number(total_area):>12}")

    # register groups of the largest units
    units = [unit for unit in sorted(unit_cells, key=lambda unit: (-unit_cells[unit], unit))
             if unit_cells[unit] >= arguments.least]
    for unit in units:
        groups = [group for group in group_unit if group_unit[group] == unit]
        groups.sort(key=lambda group: (-(group_flops[group] + group_logic[group]), group))
        prefix = f"u_core.{unit}."
        print()
        print(f"{unit}: {number(unit_cells[unit])} logic cells in {len(groups)} groups")
        print(f"  {'group':<36} {'flops':>6} {'logic':>7} {'cells':>7}")
        for group in groups[:arguments.groups]:
            label = group[len(prefix):] if group.startswith(prefix) else group
            print(f"  {label:<36} {group_flops[group]:>6,} {group_logic[group]:>7,} "
                  f"{group_flops[group] + group_logic[group]:>7,}")
        rest = groups[arguments.groups:]
        if rest:
            flops = sum(group_flops[group] for group in rest)
            other = sum(group_logic[group] for group in rest)
            print(f"  {f'{len(rest)} more':<36} {flops:>6,} {other:>7,} {flops + other:>7,}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist written by synthesis")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file for the cell areas (once a file)")
    parser.add_argument("--units", required=True,
                        help="synthesis's cells_by_unit.txt, which the counts must equal")
    parser.add_argument("--groups", type=int, default=8, help="register groups listed for each unit")
    parser.add_argument("--least", type=int, default=500,
                        help="smallest unit whose register groups are listed")
    arguments = parser.parse_args()
    try:
        study(arguments)
    except Failure as error:
        print(f"area study: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
