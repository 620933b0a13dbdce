#!/usr/bin/env python3
"""Scan chain order traced through the final netlist and checked against the flow's chain file."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_IN = [f"rx_i[{c}]" for c in range(4)] + [f"rx_q[{c}]" for c in range(4)]
SCAN_OUT = [f"tx_data[{c}]" for c in range(CHAINS)]
TEST_MODE = "test_mode"
# the retimed scan enable of each chain's band
RETIME = "scan_enable_retime_{}"
GATE = "scan_enable_gate_{}"
FALL_GATE = "scan_enable_fall_gate_{}"

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\w+$")
LATCHES = re.compile(r"sg13g2_dl[lh]\w*$")
MUXES = re.compile(r"sg13g2_mux2_\w+$")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


class Failure(Exception):
    pass


class Broken(Failure):
    """A chain whose trace stopped, with the elements traced up to there."""

    def __init__(self, message, elements):
        super().__init__(message)
        self.elements = elements


def plural(count, one, many):
    return one if count == 1 else many


def lef_list(path):
    if not path.is_file():
        raise Failure(f"no LEF list {path}")
    paths = [Path(line.strip()) for line in path.read_text().splitlines() if line.strip()]
    if not paths:
        raise Failure(f"{path} lists no LEF")
    return paths


def read_directions(paths):
    """Pin directions of every LEF macro, bus pins also under their base name."""
    directions = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no LEF {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                # a pin without a DIRECTION, such as the bond pad's, counts as INOUT
                pin = words[1]
                directions[macro].setdefault(pin, "INOUT")
                directions[macro].setdefault(pin.split("[")[0], "INOUT")
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
                directions[macro][pin.split("[")[0]] = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return directions


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", text):
        return None
    if text.startswith("\\"):
        text = text[1:]
    if not re.fullmatch(r"[^\s(),;{}]+", text):
        raise Failure(f"unread net '{text}'")
    return text


class Netlist:
    def __init__(self, path, directions):
        if not path.is_file():
            raise Failure(f"no netlist {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        module = re.search(r"\bmodule\s+oyonnax\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise Failure(f"{path}: no module oyonnax")
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        connection = re.compile(r"\.\s*(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                match = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+)", statement)
                if not match:
                    raise Failure(f"{path}: unread port '{statement[:80]}'")
                name = net_name(match.group(4))
                if match.group(2):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
                continue
            if words[0] == "wire":
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise Failure(f"{path}: unread statement '{statement[:80]}'")
            cell, name, body = match.groups()
            name = net_name(name)
            if cell not in directions:
                raise Failure(f"{path}: no LEF macro {cell} for {name}")
            if connection.sub("", body).replace(",", "").strip():
                raise Failure(f"{path}: unread connections of {name}")
            self.cells[name] = cell
            pins = {}
            for pin, expression in connection.findall(body):
                if expression.startswith("{"):
                    parts = expression[1:-1].split(",")
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                elif expression:
                    pins[pin] = net_name(expression)
            self.pins[name] = pins
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[cell].get(pin, directions[cell].get(pin.split("[")[0]))
                if direction is None:
                    raise Failure(f"{path}: {cell} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def held(self, name):
        """Whether a flop's clock and reset are both driven by tie cells, so that it never samples."""
        for pin in ("CLK", "RESET_B"):
            driver = self.drivers.get(self.pins[name].get(pin))
            if driver is None or self.cells[driver[0]] not in TIE_CELLS:
                return False
        return True

    def pad_of(self, port):
        if port not in self.ports:
            raise Failure(f"the netlist has no port {port}")
        pads = [name for name, pin in self.loads.get(port, [])
                if pin == "pad" and self.cells[name].startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            raise Failure(f"port {port} is on {len(pads)} pad cells")
        return pads[0]

    def source(self, net, what):
        """The driver of a net behind buffers and inverters, and whether it is inverted."""
        inverted = False
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                raise Failure(f"{what}: net {net} has no driver")
            name, _ = driver
            cell = self.cells[name]
            if BUFFERS.match(cell):
                net = self.pins[name].get("A")
            elif INVERTERS.match(cell):
                net = self.pins[name].get("A")
                inverted = not inverted
            else:
                return name, inverted
        raise Failure(f"{what}: no driver within 1000 buffers")


def clock_of(netlist, instance, pin, memo):
    """Clock port of a register pin behind the clock tree, clock gates and the pad, and its polarity."""
    net = netlist.pins[instance].get(pin)
    if net is None:
        raise Failure(f"{instance} has no {pin} connection")
    start = net
    if start in memo:
        return memo[start]
    inverted = False
    while True:
        name, flip = netlist.source(net, f"clock of {instance}")
        inverted ^= flip
        cell = netlist.cells[name]
        if CLOCK_GATES.match(cell):
            net = netlist.pins[name].get("CLK")
        elif cell == "sg13g2_IOPadIn":
            port = netlist.pins[name].get("pad")
            if port not in netlist.ports:
                raise Failure(f"clock of {instance}: pad {name} is on no port")
            memo[start] = (port, inverted)
            return port, inverted
        else:
            raise Failure(f"clock of {instance} comes from {name} ({cell})")


def scan_sinks(netlist, net, targets):
    """Scan inputs that a net reaches through buffers and inverters, with the link's inversion."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if BUFFERS.match(cell) and pin == "A":
                pending.append((netlist.pins[name].get("X"), inverted))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((netlist.pins[name].get("Y"), not inverted))
            elif pin == "SCD":
                found.append((name, "flop", inverted))
            elif pin == "D" and LATCHES.match(cell):
                found.append((name, "lockup", inverted))
            elif (name, pin) in targets:
                found.append((name, "out", inverted))
    return found


def scan_out_mux(netlist, chain):
    """The test-mode multiplexer that drives a chain's scan-out pad: its A1 is the chain's end."""
    port = SCAN_OUT[chain]
    pad = netlist.pad_of(port)
    net = netlist.pins[pad].get("c2p")
    if net is None:
        raise Failure(f"scan-out pad {pad} has no c2p connection")
    mux, inverted = netlist.source(net, f"scan-out {port}")
    if not MUXES.match(netlist.cells[mux]) or inverted:
        raise Failure(f"chain {chain}: scan-out {port} is driven by {mux} ({netlist.cells[mux]}), "
                      "not by a test-mode multiplexer")
    select, inverted = netlist.source(netlist.pins[mux].get("S"), f"select of {mux}")
    if netlist.cells[select] != "sg13g2_IOPadIn" or netlist.pins[select].get("pad") != TEST_MODE or inverted:
        raise Failure(f"chain {chain}: {mux} ahead of {port} is not selected by {TEST_MODE}")
    return mux


def trace(netlist, chain, targets, memo):
    port = SCAN_IN[chain]
    pad = netlist.pad_of(port)
    net = netlist.pins[pad].get("p2c")
    end = scan_out_mux(netlist, chain)
    elements = []
    previous = f"scan-in {port}"
    visited = set()
    while True:
        sinks = scan_sinks(netlist, net, targets)
        if not sinks:
            raise Broken(f"chain {chain} does not reach {SCAN_OUT[chain]}: the trace stops after "
                          f"{sum(1 for element in elements if element['kind'] == 'flop')} flops, "
                          f"at {previous}, whose output reaches no scan input", elements)
        if len(sinks) > 1:
            names = ", ".join(f"{name} ({kind})" for name, kind, _ in sinks)
            raise Broken(f"chain {chain} forks after {previous}: {names}", elements)
        name, kind, inverted = sinks[0]
        if inverted:
            raise Failure(f"chain {chain}: the link from {previous} to {name} inverts")
        if kind == "out":
            if name != end:
                raise Failure(f"chain {chain} ends on {name}, the multiplexer of another scan-out")
            return elements
        if name in visited:
            raise Failure(f"chain {chain} loops back to {name}")
        visited.add(name)
        cell = netlist.cells[name]
        if kind == "flop":
            clock, falling = clock_of(netlist, name, "CLK", memo)
            edge = "fall" if falling else "rise"
            net = netlist.pins[name].get("Q")
        else:
            clock, falling = clock_of(netlist, name, "GATE_N", memo)
            if falling:
                raise Failure(f"chain {chain}: lockup latch {name} is open while {clock} is high")
            edge = "lockup"
            net = netlist.pins[name].get("Q")
        if net is None:
            raise Failure(f"chain {chain} does not reach {SCAN_OUT[chain]}: {name} has no Q connection")
        elements.append({"instance": name, "cell": cell, "kind": kind, "clock": clock, "edge": edge})
        previous = name


def read_chain_file(path):
    """The flow's chain file: 'chain C SCAN_IN SCAN_OUT FLOPS', then 'INSTANCE CLOCK EDGE' lines."""
    if not path.is_file():
        raise Failure(f"no chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
            current = int(words[1])
            if current in chains:
                raise Failure(f"{path}:{number}: chain {current} again")
            chains[current] = {"in": words[2], "out": words[3], "flops": int(words[4]), "elements": []}
        elif len(words) == 3 and words[2] in ("rise", "fall", "lockup") and current is not None:
            chains[current]["elements"].append(tuple(words))
        else:
            raise Failure(f"{path}:{number}: unread line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def crossings(chain, traced):
    """A chain starts at its scan-in pad with an rx_clk flop or with a falling-edge run, and a lockup
    latch of the launching clock sits exactly where the clock changes between two rising-edge flops.
    Next to a falling-edge flop the half cycle between launch and capture needs no latch, and a latch
    there would cost a cycle. A rising-edge flop never feeds a falling-edge one, which would sample
    only after the first unload edge had overwritten the captured value."""
    problems = []
    first = traced[0] if traced else None
    if first is None or first["kind"] != "flop" or (first["edge"] != "fall" and first["clock"] != "rx_clk"):
        problems.append(f"chain {chain} does not start on an rx_clk flop or a falling-edge flop "
                        "at its scan-in pad")
    for position in range(1, len(traced)):
        element, before = traced[position], traced[position - 1]
        if element["kind"] == "lockup":
            after = traced[position + 1] if position + 1 < len(traced) else None
            if before["kind"] != "flop" or after is None or after["kind"] != "flop" \
                    or after["clock"] == before["clock"] or element["clock"] != before["clock"] \
                    or before["edge"] != "rise" or after["edge"] != "rise":
                problems.append(f"chain {chain}: lockup latch {element['instance']} is not between "
                                "rising-edge runs of two clocks with the launching clock on its gate")
        elif before["kind"] == "flop" and before["edge"] == "rise" and element["edge"] == "fall":
            problems.append(f"chain {chain}: rising-edge flop {before['instance']} ({before['clock']}) feeds "
                            f"falling-edge flop {element['instance']} ({element['clock']}), so its captured "
                            "value is lost at the first unload edge")
        elif before["kind"] == "lockup" and element["edge"] == "fall":
            problems.append(f"chain {chain}: lockup latch {before['instance']} ({before['clock']}) feeds "
                            f"falling-edge flop {element['instance']} ({element['clock']}), which then takes "
                            "the bit of the rising-edge flop ahead of the latch in the same cycle")
        elif before["kind"] == "flop" and before["clock"] != element["clock"] \
                and before["edge"] == "rise" and element["edge"] == "rise":
            problems.append(f"chain {chain}: {before['instance']} ({before['clock']}) feeds "
                            f"{element['instance']} ({element['clock']}) without a lockup latch")
    return problems


def outside(chain, elements):
    """The retime flops and gates of the scan enable stay out of the chains."""
    return [f"chain {chain}: {element['instance']} stands in the chain, and the scan enable's retime flops "
            "and gates stay outside the chains"
            for element in elements if re.fullmatch(r"scan_enable_(retime|gate)_\d+", element["instance"])]


def enables(netlist, chain, traced):
    """Every flop of a chain takes its SCE from its own band's gate, or from the band's second gate for a
    falling-edge flop, and the band's retime flop is a plain flop whose output reaches no scan input."""
    problems = []
    gate = GATE.format(chain)
    retime = RETIME.format(chain)
    if retime not in netlist.cells or gate not in netlist.cells:
        return [f"chain {chain}: no {retime if retime not in netlist.cells else gate} in the netlist"]
    if "SCD" in netlist.pins[retime]:
        problems.append(f"chain {chain}: {retime} is a scan flop ({netlist.cells[retime]})")
    # The falling-edge flops' enable latch takes the retime flop's output on its D, like a lockup latch.
    q = netlist.pins[retime].get("Q")
    sinks = [name for name, _, _ in scan_sinks(netlist, q, set()) if not name.startswith("scan_enable_")] if q else []
    if sinks:
        problems.append(f"chain {chain}: {retime} feeds the scan input of {sinks[0]}")
    wrong = []
    for element in traced:
        if element["kind"] != "flop":
            continue
        net = netlist.pins[element["instance"]].get("SCE")
        source, inverted = netlist.source(net, f"SCE of {element['instance']}") if net else ("nothing", False)
        wanted = FALL_GATE.format(chain) if element["edge"] == "fall" else gate
        if source != wanted or inverted:
            wrong.append(f"{element['instance']} from {source}{' inverted' if inverted else ''}, not {wanted}")
    if wrong:
        problems.append(f"chain {chain}: {len(wrong)} {plural(len(wrong), 'flop takes', 'flops take')} the SCE "
                        f"from the wrong gate, the first {wrong[0]}")
    return problems


def compare(chain, traced, listed):
    problems = []
    if (listed["in"], listed["out"]) != (SCAN_IN[chain], SCAN_OUT[chain]):
        problems.append(f"chain {chain}: the chain file runs it from {listed['in']} to {listed['out']}, "
                        f"the interface specification from {SCAN_IN[chain]} to {SCAN_OUT[chain]}")
    flops = sum(1 for element in traced if element["kind"] == "flop")
    if flops != listed["flops"]:
        problems.append(f"chain {chain}: {flops} flops traced, {listed['flops']} in the chain file")
    pairs = [(element["instance"], element["clock"], element["edge"]) for element in traced]
    for position, (found, expected) in enumerate(zip(pairs, listed["elements"]), start=1):
        if found != expected:
            problems.append(f"chain {chain} element {position}: the netlist has {' '.join(found)}, "
                            f"the chain file {' '.join(expected)}")
            break
    else:
        if len(pairs) != len(listed["elements"]):
            problems.append(f"chain {chain}: {len(pairs)} elements traced, "
                            f"{len(listed['elements'])} in the chain file")
    return problems


def write_csv(path, netlist_path, chain_path, digest, chains):
    lines = [
        f"# Generated by scripts/chain_order.py from the final netlist {netlist_path} "
        f"(sha256 {digest[:16]}),",
        f"# traced from each scan-in pad to its scan-out multiplexer and checked against {chain_path}.",
        "# Do not edit: make chain-order writes it from the final netlist.",
        "# element numbers every cell in shift order from the scan-in pin, flop numbers the flops alone.",
        "# edge is rise or fall for a flop, lockup for a lockup latch, which is open while its clock is low.",
    ]
    for chain, elements in enumerate(chains):
        flops = sum(1 for element in elements if element["kind"] == "flop")
        latches = len(elements) - flops
        clocks = []
        for element in elements:
            if element["kind"] == "flop" and (not clocks or clocks[-1] != element["clock"]):
                clocks.append(element["clock"])
        lines.append(f"# chain {chain}: {SCAN_IN[chain]} to {SCAN_OUT[chain]}, {flops} flops, "
                     f"{latches} lockup {plural(latches, 'latch', 'latches')}, clocks {' '.join(clocks)}")
    lines.append("chain,element,flop,instance,cell,clock,edge")
    for chain, elements in enumerate(chains):
        flop = 0
        for position, element in enumerate(elements, start=1):
            if element["kind"] == "flop":
                flop += 1
                number = str(flop)
            else:
                number = ""
            instance = element["instance"]
            if "," in instance or '"' in instance:
                instance = '"' + instance.replace('"', '""') + '"'
            lines.append(f"{chain},{position},{number},{instance},{element['cell']},{element['clock']},"
                         f"{element['edge']}")
    path.write_text("\n".join(lines) + "\n")


def order(arguments):
    directions = read_directions(lef_list(arguments.lefs))
    netlist = Netlist(arguments.netlist, directions)
    listed = read_chain_file(arguments.chains)
    targets = set()
    muxes = {}
    for chain in range(CHAINS):
        muxes[chain] = scan_out_mux(netlist, chain)
        targets.add((muxes[chain], "A1"))

    memo = {}
    problems = []
    chains = []
    for chain in range(CHAINS):
        try:
            traced = trace(netlist, chain, targets, memo)
        except Failure as failure:
            problems.append(str(failure))
            chains.append(getattr(failure, "elements", []))
            continue
        chains.append(traced)
        problems += crossings(chain, traced)
        problems += outside(chain, traced)
        problems += enables(netlist, chain, traced)
        problems += compare(chain, traced, listed[chain])

    on_chains = {element["instance"] for elements in chains for element in elements}
    scan_flops = {name for name, cell in netlist.cells.items() if "SCD" in directions[cell]}
    held = {name for name in scan_flops - on_chains if netlist.held(name)}
    off = sorted(scan_flops - on_chains - held)
    if off:
        problems.append(f"{len(off)} scan {plural(len(off), 'flop is', 'flops are')} on no chain without a CLK and "
                        f"RESET_B driven by tie cells, the first {off[0]}")
    if problems:
        for problem in problems:
            print(f"chain order: {problem}")
        raise Failure(f"{len(problems)} {plural(len(problems), 'fault', 'faults')} in the traced scan chains")

    for chain, elements in enumerate(chains):
        flops = sum(1 for element in elements if element["kind"] == "flop")
        latches = len(elements) - flops
        print(f"chain {chain}: {SCAN_IN[chain]} to {SCAN_OUT[chain]} through {muxes[chain]}, {flops} flops, "
              f"{latches} lockup {plural(latches, 'latch', 'latches')}, as in the chain file, every SCE from "
              f"{GATE.format(chain)}"
              + (f" or {FALL_GATE.format(chain)}" if any(element["edge"] == "fall" for element in elements) else ""))
    print(f"chain order: {len(held)} scan {plural(len(held), 'flop', 'flops')} on no chain, each with its CLK and "
          "RESET_B driven by tie cells")
    if arguments.out:
        digest = hashlib.sha256(arguments.netlist.read_bytes()).hexdigest()
        write_csv(arguments.out, "/".join(arguments.netlist.parts[-2:]),
                  "/".join(arguments.chains.parts[-2:]), digest, chains)
        print(f"chain order: {len(on_chains)} elements written to {arguments.out}")


def listed_elements(listed):
    return [{"instance": name, "clock": clock, "edge": edge, "kind": "lockup" if edge == "lockup" else "flop"}
            for name, clock, edge in listed["elements"]]


def chains(arguments):
    """The flow's chain file on its own, after placement: the crossings as in the traced order, the
    scan-in and scan-out pins, the flop counts, a rising-edge clk flop at every end, no retime flop
    of the scan enable, and lengths within 2% of each other."""
    listed = read_chain_file(arguments.chains)
    problems = []
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        elements = listed_elements(listed[chain])
        problems += crossings(chain, elements)
        problems += outside(chain, elements)
        if (listed[chain]["in"], listed[chain]["out"]) != (SCAN_IN[chain], SCAN_OUT[chain]):
            problems.append(f"chain {chain} runs from {listed[chain]['in']} to {listed[chain]['out']}, "
                            f"the interface specification from {SCAN_IN[chain]} to {SCAN_OUT[chain]}")
        flops = sum(1 for element in elements if element["kind"] == "flop")
        if flops != listed[chain]["flops"]:
            problems.append(f"chain {chain}: {flops} flops listed under a count of {listed[chain]['flops']}")
        if not elements or (elements[-1]["clock"], elements[-1]["edge"]) != ("clk", "rise"):
            problems.append(f"chain {chain} does not end on a rising-edge clk flop")
        for element in elements:
            if element["instance"] in seen:
                problems.append(f"{element['instance']} stands in two places")
            seen.add(element["instance"])
        lengths.append(flops)
    if max(lengths) - min(lengths) > 0.02 * max(lengths):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 2%")
    if problems:
        for problem in problems:
            print(f"chain list: {problem}")
        raise Failure(f"{len(problems)} {plural(len(problems), 'fault', 'faults')} in {arguments.chains}")
    falling = [f"{chain}: {', '.join(name for name, _, edge in listed[chain]['elements'] if edge == 'fall')}"
               for chain in range(CHAINS) if any(edge == "fall" for _, _, edge in listed[chain]["elements"])]
    print(f"chain list: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops in {arguments.chains}, "
          f"falling-edge flops at the scan-in of chains {'; '.join(falling) or 'none'}")


def late(arguments):
    """A copy of the chain file with the first falling-edge flop moved behind the next rising-edge one."""
    lines = arguments.chains.read_text().splitlines()
    current = None
    fall = None
    for index, line in enumerate(lines):
        words = line.split("#")[0].split()
        if words and words[0] == "chain":
            current, fall = words[1], None
        elif len(words) == 3 and words[2] == "fall" and fall is None:
            fall = index
        elif len(words) == 3 and words[2] == "rise" and fall is not None:
            moved = lines.pop(fall)
            lines.insert(index, moved)
            note = f"# Generated by scripts/chain_order.py late as a bad input: {moved.split()[0]} moved " \
                   f"behind {words[0]} in chain {current}"
            arguments.out.write_text("\n".join([note] + lines) + "\n")
            print(note[2:])
            return
    raise Failure(f"{arguments.chains} has no falling-edge flop ahead of a rising-edge one")


def cut(arguments):
    """A copy of the netlist with the scan input of one flop of a chain left open."""
    listed = read_chain_file(arguments.chains)
    flops = [name for name, _, edge in listed[arguments.chain]["elements"] if edge != "lockup"]
    if not 0 < arguments.position <= len(flops):
        raise Failure(f"chain {arguments.chain} has no flop {arguments.position}")
    victim = flops[arguments.position - 1]
    escaped = re.escape(victim if re.fullmatch(r"[\w$]+", victim) else f"\\{victim} ")
    text = arguments.netlist.read_text()
    match = re.search(r"\s" + escaped + r"\s*\([^;]*?\.SCD\(([^()]*)\)", text)
    if not match:
        raise Failure(f"no scan input of {victim} in {arguments.netlist}")
    text = text[:match.start(1)] + "scan_link_cut" + text[match.end(1):]
    arguments.out.write_text(text)
    print(f"cut the scan input of {victim}, flop {arguments.position} of chain {arguments.chain}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("order", help="trace, check and write the chain order")
    run.add_argument("netlist", type=Path)
    run.add_argument("--chains", type=Path, required=True, help="the flow's chain file")
    run.add_argument("--lefs", type=Path, required=True, help="file that lists the layout's LEFs, one a line")
    run.add_argument("--out", type=Path)
    bad = commands.add_parser("cut", help="open one scan link, for the check's bad input")
    bad.add_argument("netlist", type=Path)
    bad.add_argument("out", type=Path)
    bad.add_argument("--chains", type=Path, required=True)
    bad.add_argument("--chain", type=int, required=True)
    bad.add_argument("--position", type=int, required=True)
    listed = commands.add_parser("chains", help="check the flow's chain file on its own")
    listed.add_argument("chains", type=Path)
    bad = commands.add_parser("late", help="move a falling-edge flop behind a rising-edge one, for the "
                              "chain file check's bad input")
    bad.add_argument("chains", type=Path)
    bad.add_argument("out", type=Path)
    arguments = parser.parse_args()
    try:
        {"order": order, "cut": cut, "chains": chains, "late": late}[arguments.command](arguments)
    except Failure as failure:
        print(f"chain order: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
