#!/usr/bin/env python3
"""Faults of a pattern run at the SRAM boundary: the undetected ones by cause group, macro, port and
pin kind, and the classes of every fault on the same pins, from the run's fault list and the netlist
it was generated on."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("DT", "UT", "UU", "UR", "AU", "AB", "ND")
UNDETECTED = ("AU", "AB", "ND")
GROUPS = {
    "memory_macro_pins": "memory macro pins",
    "memory_read_data": "memory read data",
    "logic_that_only_feeds_memory_inputs": "logic that only feeds memory inputs",
}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdf|dl[lh]|s?lgcp)")
PAD = re.compile(r"^sg13g2_IOPad|^bondpad_")
DIODE = re.compile(r"^sg13g2_antenna")
PASSIVE = re.compile(r"^(sg13g2_antenna|sg13g2_Filler|sg13g2_Corner|bondpad_)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
CAPTURE_FLOP = re.compile(r"^(u_core\.u_(?:dec_ram|unc_ram_\d+))\.([ab])_q\[\d+\]")


class Failure(Exception):
    pass


# views

def read_directions(paths):
    """Output pins of every Liberty cell, buses by their base name."""
    outputs = defaultdict(set)
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{|(\{)|(\})|direction\s*:\s*\"?(\w+)")
    for path in paths:
        text = Path(path).read_text()
        stack = []
        cell = None
        for match in group.finditer(text):
            kind, name, opening, closing, direction = match.groups()
            if kind:
                stack.append((kind, name.strip()))
                if kind == "cell":
                    cell = name.strip()
            elif opening:
                stack.append((None, None))
            elif closing:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
            elif direction and stack and stack[-1][0] in ("pin", "bus") and cell:
                if direction == "output":
                    outputs[cell].add(re.sub(r"\[.*$", "", stack[-1][1]))
        if stack:
            raise Failure(f"{path}: unbalanced braces at the end")
    if not outputs:
        raise Failure("no cells in the Liberty files")
    return outputs


def split_connections(body, where):
    """(pin, [nets]) of a connection list such as .A(n1), .B({n2, n3}), .C()."""
    connections = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            raise Failure(f"{where}: connection not understood near '{body[start:start + 40]}'")
        index = start + match.end()
        depth = 1
        expression = []
        while depth:
            if index >= len(body):
                raise Failure(f"{where}: unclosed connection of pin {match.group(1)}")
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                expression.append(body[index:end])
                index = end
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if not depth:
                    break
            expression.append(char)
            index += 1
        text = "".join(expression).strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise Failure(f"{where}: pin {match.group(1)}: concatenation not understood")
            nets = [net.strip() for net in text[1:-1].split(",")]
        else:
            nets = [text] if text else []
        connections.append((match.group(1), [net.lstrip("\\").strip() for net in nets]))
        position = index + 1
    return connections


def read_netlist(path):
    """Instances as name -> (cell, {pin bit: net}), one bit per bus pin as the fault list names them."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise Failure(f"{path}: no module")
    instances = {}
    statement = re.compile(r"\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for number, item in enumerate(body.group(1).split(";")):
        item = item.strip()
        if not item or re.match(r"(input|output|inout|wire|assign)\b", item):
            continue
        match = statement.match(item)
        if not match:
            raise Failure(f"{path}: statement {number} not understood: {item[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in split_connections(connections, f"{path}: {name}"):
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_report(path):
    classes, causes, collapsed = {}, {}, None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^class (\w+) (\d+)$", line)
        if match:
            classes[match.group(1)] = int(match.group(2))
        match = re.match(r"^cause (\d+) (.+)$", line)
        if match:
            causes[match.group(2)] = int(match.group(1))
        match = re.match(r"^faults \d+ uncollapsed, (\d+) collapsed$", line)
        if match:
            collapsed = int(match.group(1))
    missing = [name for name in CLASSES if name not in classes]
    if missing or collapsed is None:
        raise Failure(f"{path}: no {'class ' + ', '.join(missing) if missing else 'fault count'} in the report")
    if not causes:
        raise Failure(f"{path}: no undetected faults by cause")
    for group in GROUPS.values():
        if group not in causes:
            raise Failure(f"{path}: no cause line '{group}'")
    return classes, causes, collapsed


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split(None, 4)
            if len(words) != 5 or "/" not in words[0] or words[1] not in ("sa0", "sa1") or words[2] not in CLASSES \
                    or words[2] != "DT" and " " in words[4].strip():
                raise Failure(f"{path}:{number}: line not understood: {line.rstrip()}")
            site, value, state, unit, detail = words
            detail = detail.strip()
            if (state == "DT") != detail.startswith("pattern="):
                raise Failure(f"{path}:{number}: class {state} with detail '{detail}'")
            instance, pin = site.rsplit("/", 1)
            faults.append((instance, pin, value, state, unit, detail, number))
    if not faults:
        raise Failure(f"{path}: no faults")
    return faults


# structure

class Netlist:
    def __init__(self, instances, outputs):
        self.instances = instances
        self.cell_outputs = outputs
        self.outputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            if cell not in outputs and pins and not PASSIVE.match(cell):
                raise Failure(f"netlist: cell {cell} of {name} is in no Liberty file")
            out = outputs.get(cell, set())
            self.outputs[name] = [pin for pin in pins if re.sub(r"\[\d+\]$", "", pin) in out]
            for pin, net in pins.items():
                if pin in self.outputs[name]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.reach_memo = {}
        self.dout_memo = {}

    def cell(self, name):
        return self.instances[name][0]

    def is_macro(self, name):
        return self.cell(name).startswith("RM_")

    def stops(self, name):
        cell = self.cell(name)
        return bool(SEQUENTIAL.match(cell) or PAD.match(cell) or cell.startswith("RM_"))

    def sinks(self, name):
        """The pins where the output cone of a combinational instance ends: (instance, pin) at flops,
        macros and pads; antenna diodes are left out."""
        if name in self.reach_memo:
            return self.reach_memo[name]
        self.reach_memo[name] = frozenset()
        found = set()
        for pin in self.outputs[name]:
            found |= self.net_sinks(self.instances[name][1][pin])
        self.reach_memo[name] = frozenset(found)
        return self.reach_memo[name]

    def net_sinks(self, net):
        found = set()
        for load, pin in self.loads.get(net, ()):
            if DIODE.match(self.cell(load)):
                continue
            if self.stops(load):
                found.add((load, pin))
            else:
                found |= self.sinks(load)
        return found

    def fed_by_read_data(self, net):
        """Macro read-data pins that reach this net through combinational cells."""
        if net in self.dout_memo:
            return self.dout_memo[net]
        self.dout_memo[net] = frozenset()
        found = set()
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_macro(name):
                found.add((name, pin))
            elif not self.stops(name):
                for input_pin, source in self.instances[name][1].items():
                    if input_pin not in self.outputs[name]:
                        found |= self.fed_by_read_data(source)
        self.dout_memo[net] = frozenset(found)
        return self.dout_memo[net]


def pin_kind(pin):
    """Port and kind of a macro pin: A_BIST_DIN[3] -> (A, BIST_DIN)."""
    match = re.match(r"^([AB])_(\w+?)(\[\d+\])?$", pin)
    if not match:
        raise Failure(f"macro pin {pin} not understood")
    return match.group(1), match.group(2)


def element_kind(cell):
    if re.match(r"^sg13g2_dlygate", cell):
        return "delay cell"
    if re.match(r"^sg13g2_buf", cell):
        return "buffer"
    if re.match(r"^sg13g2_inv", cell):
        return "inverter"
    return "gate"


def place(netlist, instance, pin):
    """Where a fault site sits at the SRAM boundary: (group, macro, port, kind), or None."""
    if instance not in netlist.instances:
        raise Failure(f"instance {instance} is not in the netlist")
    cell, pins = netlist.instances[instance]
    if pin not in pins and re.sub(r"\[\d+\]$", "", pin) in netlist.cell_outputs.get(cell, ()):
        # an open output, such as a spare cell's, reaches nothing
        return None
    if pin not in pins:
        raise Failure(f"pin {instance}/{pin} is not in the netlist")
    if cell.startswith("RM_"):
        port, kind = pin_kind(pin)
        return "memory macro pins", instance, port, kind
    if netlist.stops(instance) or DIODE.match(cell):
        return None
    sinks = netlist.sinks(instance)
    macro_sinks = {(name, sink_pin) for name, sink_pin in sinks if netlist.is_macro(name)}
    if TIE.match(cell):
        loads = [netlist.cell(load) for net in (pins[name] for name in netlist.outputs[instance])
                 for load, _ in netlist.loads.get(net, ())]
        if not sinks and loads and all(DIODE.match(load) for load in loads):
            return "memory macro pins", None, "-", "tie on an antenna diode only"
        if not sinks:
            return None
        if macro_sinks != sinks:
            return None
        return ("memory macro pins",) + describe(macro_sinks, "tie on ")
    if sinks and macro_sinks == sinks:
        return ("logic that only feeds memory inputs",) + describe(macro_sinks, element_kind(cell) + " into ")
    captures = set()
    for name, sink_pin in sinks:
        match = CAPTURE_FLOP.match(name)
        if not match or sink_pin != "D":
            return None
        captures.add((match.group(1) + ".u_macro", match.group(2).upper()))
    if not captures:
        return None
    # The multiplexer's cells with read data at an input, and the bypass side that test_mode holds
    sources = set()
    for input_pin, net in pins.items():
        if input_pin not in netlist.outputs[instance]:
            sources |= netlist.fed_by_read_data(net)
    macros = {macro for macro, _ in captures}
    ports = {port for _, port in captures}
    if not sources:
        kind = "bypass mix and select"
    elif element_kind(cell) in ("buffer", "inverter"):
        kind = "read-data buffer"
    else:
        kind = "read-data multiplexer"
    return ("memory read data", single(macros), single(ports), kind)


def single(values):
    return next(iter(values)) if len(values) == 1 else "+".join(sorted(values))


def wrapper(macro):
    """u_core.u_unc_ram_3.u_macro -> u_unc_ram_3; cells shared by several macros count as a group."""
    names = macro.split("+")
    if len(names) > 2:
        return f"shared by {len(names)} macros"
    return "+".join(name.split(".")[1] if name.count(".") == 2 else name for name in names)


def describe(macro_sinks, prefix):
    macros = {name for name, _ in macro_sinks}
    ports = set()
    kinds = set()
    for _, pin in macro_sinks:
        port, kind = pin_kind(pin)
        ports.add(port)
        kinds.add(kind)
    return single(macros), single(ports), prefix + single(kinds)


# report

def table(title, header, rows):
    lines = [title]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) if i == 0 or isinstance(cell, str) and not cell.isdigit()
                               else str(cell).rjust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", help="faults.txt of the pattern run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the run's coverage.rpt (default: beside the fault list)")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()
    try:
        report = arguments.report or str(Path(arguments.faults).with_name("coverage.rpt"))
        classes, causes, collapsed = read_report(report)
        faults = read_faults(arguments.faults)
        netlist = Netlist(read_netlist(arguments.netlist), read_directions(arguments.liberty))
        output = summarize(faults, netlist, classes, causes, collapsed, arguments.faults)
    except (Failure, OSError) as error:
        print(f"boundary faults: FAIL: {error}")
        return 1
    print(output, end="")
    return 0


def summarize(faults, netlist, classes, causes, collapsed, path):
    # the fault list against the report
    counted = Counter(state for _, _, _, state, _, _, _ in faults)
    if len(faults) != collapsed:
        raise Failure(f"{path}: {len(faults)} faults, the report counts {collapsed} collapsed")
    for name in CLASSES:
        if counted[name] != classes[name]:
            raise Failure(f"{path}: {counted[name]} faults of class {name}, the report counts {classes[name]}")
    # The fault list writes a cause with its spaces as underscores.
    labels = Counter(detail for _, _, _, state, _, detail, _ in faults if state in UNDETECTED)
    for cause, count in causes.items():
        if labels[cause.replace(" ", "_")] != count:
            raise Failure(f"{path}: {labels[cause.replace(' ', '_')]} undetected faults of cause '{cause}', the "
                          f"report counts {count}")
    if sum(labels.values()) != sum(causes.values()):
        extra = sorted(set(labels) - {cause.replace(" ", "_") for cause in causes})
        raise Failure(f"{path}: undetected faults of causes the report does not list: {', '.join(extra)}")

    # every fault placed; an undetected one of a boundary cause must sit where its cause says
    undetected = Counter()
    by_macro = defaultdict(Counter)
    by_kind = defaultdict(Counter)
    every = defaultdict(Counter)
    for instance, pin, value, state, unit, detail, number in faults:
        where = place(netlist, instance, pin)
        group = GROUPS.get(detail) if state in UNDETECTED else None
        if group and (where is None or where[0] != group):
            raise Failure(f"{path}:{number}: {instance}/{pin} {value} {state} is of cause '{group}', but the "
                          f"netlist places it {'outside the SRAM boundary' if where is None else 'in ' + where[0]}")
        if where is None:
            continue
        found_group, macro, port, kind = where
        every[(found_group, kind)][state] += 1
        if group:
            undetected[group] += 1
            by_macro[macro or "-"][group] += 1
            by_kind[(group, port, kind)][state] += 1
    for group in GROUPS.values():
        if undetected[group] != causes[group]:
            raise Failure(f"{path}: {undetected[group]} undetected faults placed in '{group}', the report counts "
                          f"{causes[group]}")

    out = []
    group_names = list(GROUPS.values())
    rows = [[group, causes[group]] for group in group_names]
    rows.append(["all three", sum(causes[group] for group in group_names)])
    out.append(table("undetected faults (AU, AB, ND) at the SRAM boundary, against the report's cause lines",
                     ["group", "faults"], rows))
    merged = defaultdict(Counter)
    for macro, counts in by_macro.items():
        merged[wrapper(macro)].update(counts)
    rows = [[macro] + [merged[macro][group] for group in group_names] + [sum(merged[macro].values())]
            for macro in sorted(merged, key=lambda name: (name.startswith("shared"), name))]
    out.append(table("by macro", ["macro", "macro pins", "read data", "memory inputs", "all"], rows))
    rows = []
    for (group, port, kind) in sorted(by_kind, key=lambda key: (group_names.index(key[0]), key[2], key[1])):
        counts = by_kind[(group, port, kind)]
        rows.append([group, port, kind] + [counts[name] for name in UNDETECTED] + [sum(counts.values())])
    out.append(table("by port and pin kind", ["group", "port", "kind", "AU", "AB", "ND", "all"], rows))
    rows = []
    for (group, kind) in sorted(every, key=lambda key: (group_names.index(key[0]), key[1])):
        counts = every[(group, kind)]
        rows.append([group, kind] + [counts[name] for name in CLASSES] + [sum(counts.values())])
    totals = Counter()
    for counts in every.values():
        totals.update(counts)
    rows.append(["all", "-"] + [totals[name] for name in CLASSES] + [sum(totals.values())])
    out.append(table("classes of every collapsed fault on the same pins and cells", ["group", "kind"] +
                     list(CLASSES) + ["all"], rows))
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
