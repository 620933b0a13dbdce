#!/usr/bin/env python3
"""Read-backs of the hand-off views: pins, netlists, timing models, parasitics, constraints, LVS verdict."""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_USE = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "out (tri)": "OUTPUT", "in/out": "INOUT"}
RTL_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
FILL_CELLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
PASSIVATION = (9, 0)
BOND_PAD = "bondpad_70x70"


class Failed(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"no file {path}")
    return path.read_text(errors="replace")


def plain(name):
    """A name as the netlist, DEF and SPEF give it, without escapes."""
    return name.replace("\\", "").strip()


# pins

def rtl_pads(text):
    """Each pad of the RTL top: instance, master, and its port or supply."""
    ports = {name: RTL_DIRECTIONS[way] for way, name in
             re.findall(r"^\s*(input|output|inout)\s+wire\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M)}
    widths = {name: (int(high), int(low)) for high, low, name in
              re.findall(r"^\s*(?:input|output|inout)\s+wire\s+\[(\d+):(\d+)\]\s*(\w+)", text, re.M)}
    pads = []
    for master, instance, body in re.findall(r"^\s*(?:\(\*[^)]*\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*?)\);", text, re.M):
        if master in SUPPLY_PADS:
            pads.append((instance, master, SUPPLY_PADS[master]))
            continue
        found = re.search(r"\.pad\(\s*(\w+)(?:\[(\d+)\])?\s*\)", body)
        if not found:
            raise Failed(f"RTL pad {instance} has no pad connection")
        pads.append((instance, master, found[1] + (f"[{found[2]}]" if found[2] else "")))
    return ports, widths, pads


def interface_pins(text):
    """The pin table of the interface specification: base name, side, direction."""
    pins = {}
    section = re.search(r"^Pins\n-+\n(.*?)^\S[^\n]*\n[~-]+\n", text, re.M | re.S)
    if not section:
        raise Failed("interface specification: no Pins section")
    for line in section[1].splitlines():
        if not line.startswith("``"):
            continue
        found = re.match(r"``(\w+)(?:\[\d+:\d+\])?``\s+(north|south|east|west)\s+(in/out|out \(tri\)|in|out)\s", line)
        if not found:
            raise Failed(f"interface specification: unread pin row: {line.strip()}")
        pins[found[1]] = (found[2], DIRECTIONS[found[3]])
    if not pins:
        raise Failed("interface specification: no pin rows")
    return pins


def lef_macro(text, name):
    """Size and pins of one macro of a LEF file: pin -> direction, use and ports of (layer, rectangles)."""
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise Failed(f"LEF: no macro {name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body[1], re.M)
    if not size:
        raise Failed(f"LEF: macro {name} has no SIZE")
    pins = {}
    for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body[1], re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        ports = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", block, re.M | re.S):
            shapes, layer = [], None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
            ports.append(shapes)
        pins[pin] = (direction[1] if direction else None, use[1] if use else "SIGNAL", ports)
    return (float(size[1]), float(size[2])), pins


def pad_openings(gds):
    """The passivation opening of each bond pad of the GDS, in um."""
    import klayout.db as db
    if not Path(gds).is_file():
        raise Failed(f"no file {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    bond = layout.cell(BOND_PAD)
    if bond is None:
        raise Failed(f"GDS: no cell {BOND_PAD}")
    opening = bond.dbbox_per_layer(layout.layer(*PASSIVATION))
    if opening.empty():
        raise Failed(f"GDS: {BOND_PAD} has no passivation opening on {PASSIVATION[0]}/{PASSIVATION[1]}")
    boxes = []
    for instance in top.each_inst():
        if instance.cell_index == bond.cell_index():
            boxes.append(instance.dcplx_trans * opening)
    return top.name, boxes


def side_of(box, size):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(distances, key=distances.get)


def check_pins(args):
    ports, widths, pads = rtl_pads(read(args.rtl))
    documented = interface_pins(read(args.interface))
    size, pins = lef_macro(read(args.lef), args.top)
    faults = []

    signals = {pad for _, master, pad in pads if master not in SUPPLY_PADS}
    supplies = {}
    for _, master, pad in pads:
        if master in SUPPLY_PADS:
            supplies[pad] = supplies.get(pad, 0) + 1
    print(f"RTL: {len(pads)} pads, {len(signals)} signal pins, supplies "
          + ", ".join(f"{count} {net}" for net, count in sorted(supplies.items())))
    if len(pads) != args.pads:
        faults.append(f"the RTL has {len(pads)} pads, not {args.pads}")

    bases = {re.sub(r"\[\d+\]$", "", pin) for pin in signals}
    for base in sorted(bases ^ set(documented)):
        faults.append(f"pin {base} is {'in the RTL only' if base in bases else 'in the interface specification only'}")
    for base, (high, low) in widths.items():
        for bit in range(low, high + 1):
            if f"{base}[{bit}]" not in signals:
                faults.append(f"RTL port {base}[{bit}] has no pad")

    # every pad's pin in the abstract, each port over one bond pad's opening
    expected = {pin: 1 for pin in signals} | supplies
    for pin in sorted(set(pins) - set(expected)):
        faults.append(f"LEF pin {pin} is on no pad")
    shapes = []
    for pin, count in sorted(expected.items()):
        if pin not in pins:
            faults.append(f"LEF has no pin {pin}")
            continue
        direction, use, lef_ports = pins[pin]
        if len(lef_ports) != count:
            faults.append(f"LEF pin {pin} has {len(lef_ports)} ports for {count} pads")
        if pin in supplies:
            if use != SUPPLY_USE[pin]:
                faults.append(f"LEF pin {pin} is USE {use}, not {SUPPLY_USE[pin]}")
        else:
            base = re.sub(r"\[\d+\]$", "", pin)
            if direction != ports.get(base):
                faults.append(f"LEF pin {pin} is {direction}, the RTL port {ports.get(base)}")
            if base in documented and direction != documented[base][1]:
                faults.append(f"LEF pin {pin} is {direction}, the interface specification {documented[base][1]}")
        for port in lef_ports:
            rects = [rect for _, rect in port]
            if not rects:
                faults.append(f"LEF pin {pin} has a port without a shape")
                continue
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            shapes.append((pin, box, sorted({layer for layer, _ in port})))
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in documented and side_of(box, size) != documented[base][0]:
                faults.append(f"LEF pin {pin} is on the {side_of(box, size)} side, the interface specification's {documented[base][0]}")

    top, openings = pad_openings(args.gds)
    print(f"GDS {top}: {len(openings)} bond pad openings, {openings[0].width():.3f} x {openings[0].height():.3f} um" if openings
          else f"GDS {top}: no bond pad")
    if len(openings) != args.pads:
        faults.append(f"the GDS has {len(openings)} bond pad openings, not {args.pads}")
    covered = [0] * len(openings)
    for pin, box, layers in shapes:
        inside = [index for index, opening in enumerate(openings)
                  if box[0] - args.grid <= opening.left and opening.right <= box[2] + args.grid
                  and box[1] - args.grid <= opening.bottom and opening.top <= box[3] + args.grid]
        if len(inside) != 1:
            faults.append(f"LEF pin {pin} at ({box[0]}, {box[1]}) covers {len(inside)} pad openings")
            continue
        covered[inside[0]] += 1
        center = openings[inside[0]].center()
        if abs(center.x - (box[0] + box[2]) / 2) > args.grid or abs(center.y - (box[1] + box[3]) / 2) > args.grid:
            faults.append(f"LEF pin {pin} is off its pad opening's center by ({(box[0] + box[2]) / 2 - center.x:.3f}, "
                          f"{(box[1] + box[3]) / 2 - center.y:.3f}) um")
    for index, count in enumerate(covered):
        if count != 1:
            faults.append(f"pad opening at ({openings[index].left:.3f}, {openings[index].bottom:.3f}) is under {count} LEF pins")

    layers = sorted({layer for _, _, names in shapes for layer in names})
    print(f"LEF {args.top}: {size[0]:g} x {size[1]:g} um, {len(pins)} pins, {len(shapes)} ports on {', '.join(layers)}")
    return faults


# netlists

def def_design(text):
    """Components, and each net's connections, of a DEF: (instance, pin) with '*' for every instance."""
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failed("DEF: no COMPONENTS")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M):
        components[plain(name)] = master
    nets, kinds = {}, {}
    for part in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{part} \d+ ;(.*?)^END {part}", text, re.M | re.S)
        if not section:
            raise Failed(f"DEF: no {part}")
        for statement in section[1].split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            wiring = re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b", statement)
            statement_head = statement[:wiring.start()] if wiring else statement
            name = plain(head[1])
            connections = nets.setdefault(name, set())
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement_head[head.end():]):
                connections.add((plain(instance) if instance != "PIN" else "PIN", plain(pin)))
            use = re.search(r"\+\s*USE\s+(\w+)", statement_head)
            kinds[name] = use[1] if use else "SIGNAL"
    return components, nets, kinds


def verilog_design(text):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    body = re.sub(r"//.*", "", text)
    instances = {}
    for master, name, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        found = re.findall(r"\.(\\\S+\s+|\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)
        if len(found) != len(re.findall(r"(?:^|[(,])\s*\.", connections)):
            raise Failed(f"netlist: unread connection of {plain(name)}")
        for pin, net in found:
            pin = plain(pin)
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if not instances:
        raise Failed("netlist: no instance")
    return instances


def check_netlist(args):
    components, nets, kinds = def_design(read(args.def_file))
    owners = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            owners.setdefault((instance, pin), set()).add(net)
    supplies = {net for net, kind in kinds.items() if kind in ("POWER", "GROUND")}
    faults = []
    for path, with_supplies in ((args.pg, True), (args.sim, False)):
        instances = verilog_design(read(path))
        label = Path(path).name
        wanted = {name: master for name, master in components.items() if with_supplies or master not in FILL_CELLS}
        missing = sorted(set(wanted) - set(instances))
        extra = sorted(set(instances) - set(wanted))
        faults += [f"{label}: no instance {name} ({wanted[name]})" for name in missing[:10]]
        faults += [f"{label}: instance {name} is not in the DEF" for name in extra[:10]]
        checked = 0
        for name, (master, pins) in instances.items():
            if name in wanted and master != wanted[name]:
                faults.append(f"{label}: {name} is {master}, the DEF's {wanted[name]}")
            for pin, net in pins.items():
                if net == "":
                    continue
                checked += 1
                held = owners.get((name, pin), set()) | owners.get(("*", pin), set())
                if net in ("1'b1", "1'b0"):
                    # Without supplies, a pin on a supply net is written as a constant.
                    if not with_supplies and any(kinds.get(one) == ("POWER" if net == "1'b1" else "GROUND") for one in held):
                        continue
                    faults.append(f"{label}: {name}/{pin} is tied to {net}, the DEF's {sorted(held) or 'no net'}")
                elif net not in held:
                    faults.append(f"{label}: {name}/{pin} is on {net}, the DEF's {sorted(held) or 'no net'}")
                elif not with_supplies and net in supplies:
                    faults.append(f"{label}: {name}/{pin} is on the supply {net}")
        # every signal connection of the DEF is in the netlist too
        written = {(name, pin) for name, (_, pins) in instances.items() for pin, net in pins.items() if net}
        for net, connections in nets.items():
            if net in supplies:
                continue
            for instance, pin in connections:
                if instance != "PIN" and instance in wanted and (instance, pin) not in written:
                    faults.append(f"{label}: {instance}/{pin} of net {net} is not connected")
        print(f"{label}: {len(instances)} instances, {checked} connections against the DEF's {len(wanted)} components")
    return faults


# timing models

def report_paths(text):
    """Paths of a timing report: start, end, type, arrival, required, slack, pessimism removed and tx_clk latency."""
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        start = re.match(r"Startpoint: (\S+)", block)[1]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s*(-?[\d.]+)\s+data required time", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and kind and arrival and required and slack):
            if re.search(r"unconstrained|No paths found", block):
                continue
            raise Failed(f"unread path from {start}")
        pessimism = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", block, re.M)
        capture = block[arrival.end():]
        # The capture clock's arrival at the tx_clk pin: expanded in sign-off's paths, one line through the model
        edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock tx_clk \((?:rise|fall) edge\)", capture, re.M)
        port = re.search(r"^.*\s(-?[\d.]+)\s+[v^]\s+tx_clk \(out\)", capture, re.M) \
            or re.search(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock network delay \(propagated\)", capture, re.M)
        latency = float(port[1]) - float(edge[2]) if edge and port else None
        scan = re.search(r"/SCD \(\S+\)\s*\n\s*-?[\d.]+\s+data arrival time", block) is not None
        paths.append({"start": start, "end": end[1], "scan": scan, "type": kind[1], "arrival": float(arrival[1]),
                      "required": float(required[1]), "slack": float(slack[1]),
                      "pessimism": float(pessimism[1]) if pessimism else 0.0, "latency": latency})
    return paths


def port_of(path, ports):
    return path["start"] if path["start"] in ports else path["end"] if path["end"] in ports else None


def worst(paths, ports):
    found = {}
    for path in paths:
        port = port_of(path, ports)
        key = (port, path["type"])
        if port and (key not in found or path["slack"] < found[key]["slack"]):
            found[key] = path
    return found


def check_timing(args):
    model = report_paths(read(args.model_report))
    folder = Path(args.signoff) / "timing" / args.mode / args.corner
    signoff = report_paths(read(folder / "setup.rpt") + read(folder / "hold.rpt"))
    # A path into a scan input is bounded by set_max_delay in func and mbist, where no flop takes its scan
    # input; a timing model has no arc for it, so sign-off's such paths are left out, and counted.
    scan_inputs = [path for path in signoff if path["scan"]]
    signoff = [path for path in signoff if not path["scan"]]
    inputs = {f"rx_{part}[{bit}]" for part in "iq" for bit in range(9)} | {"jtag_tdi", "jtag_tms"}
    outputs = {f"tx_data[{bit}]" for bit in range(17)} | {"jtag_tdo"}
    ports = inputs | outputs
    ours, theirs = worst(model, ports), worst(signoff, ports)
    faults = [f"{args.corner} {port} {kind}: no path in the model" for port in sorted(ports) for kind in ("max", "min")
              if (port, kind) not in ours]
    rows = []

    # Times must agree both ways. A slack may read less than sign-off's by the tool's pessimism, and
    # more by a small margin only. Against an upper bound only the margin above is judged.
    def compare(what, port, kind, mine, reference, bound=False):
        difference = mine - reference
        low, high = (-args.slack[0], args.slack[1]) if what.startswith("slack") else (-args.times, args.times)
        rows.append(f"  {port:12} {kind} {what:22} model {mine:9.4f}  sign-off {reference:9.4f}  {difference:+.4f}")
        if difference > high or not bound and difference < low:
            allowed = f"at most {high:+g}" if bound else f"outside {low:+g} to {high:+g}"
            faults.append(f"{args.corner} {port} {kind} {what}: model {mine:.4f}, sign-off {reference:.4f} ns, "
                          f"{difference:+.4f}, {allowed} ns")

    # Output paths that sign-off reports in full: arrival, required time and slack, with its pessimism removal
    # taken out, since the model's arcs cannot share a clock path. Its input paths end inside the chip, so only
    # their slack compares.
    for key in sorted(theirs):
        if key not in ours:
            faults.append(f"{args.corner} {key[0]} {key[1]}: no path in the model")
            continue
        mine, reference = ours[key], theirs[key]
        if key[0] in outputs:
            compare("arrival", *key, mine["arrival"], reference["arrival"])
            compare("required, no CRPR", *key, mine["required"] - mine["pessimism"], reference["required"] - reference["pessimism"])
        side = 1 if key[1] == "max" else -1
        compare("slack, no CRPR", *key, mine["slack"] - side * mine["pessimism"], reference["slack"] - side * reference["pessimism"])
        if reference["latency"] is not None:
            if mine["latency"] is None:
                faults.append(f"{args.corner} {key[0]} {key[1]}: the model's path has no tx_clk latency")
            else:
                compare("tx_clk latency", *key, mine["latency"], reference["latency"])

    # Every input pin's worst setup and hold slack, from sign-off's table of endpoints
    table = read(folder / "sta.tsv")
    listed = {}
    for row in table.splitlines():
        fields = row.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[2] in ("setup", "hold") and fields[6] in inputs \
                and not fields[5].endswith("/SCD"):
            key = (fields[6], fields[1])
            listed[key] = min(listed.get(key, float("inf")), float(fields[4]))
    # The table keeps the worst path of each endpoint, so it misses a pin's paths to endpoints that have a
    # worse path from elsewhere. Its least slack for a pin is thus at least the pin's worst, and a pin whose
    # endpoints all have a worse path from elsewhere is not in it.
    absent = []
    for port in sorted(inputs):
        for kind in ("max", "min"):
            if (port, kind) not in listed:
                absent.append(f"{port} {kind}")
            elif (port, kind) in ours:
                compare("slack, bound", port, kind, ours[port, kind]["slack"], listed[port, kind], bound=True)
    if len(absent) > len(inputs):
        faults.append(f"{args.corner}: sign-off's table has {2 * len(inputs) - len(absent)} of the {2 * len(inputs)} input checks")

    print(f"{args.corner}: {len(rows)} figures of {len(theirs)} reported paths and {len(inputs)} input pins, "
          f"times within {args.times} ns, slacks within -{args.slack[0]} to +{args.slack[1]} ns "
          f"(bounds from sign-off's table of endpoints: +{args.slack[1]} ns at most):")
    print("\n".join(rows))
    if absent:
        print(f"  not in sign-off's table, not compared: {', '.join(absent)}")
    if scan_inputs:
        print(f"  left out: {len(scan_inputs)} of sign-off's reported paths end on a scan input, "
              f"the worst {min(path['slack'] for path in scan_inputs):+.4f} ns from {min(scan_inputs, key=lambda path: path['slack'])['start']}")
    return faults


# parasitics

def spef_totals(path):
    """Unit and each net's total capacitance in pF."""
    names, totals, unit = {}, {}, None
    if not Path(path).is_file():
        raise Failed(f"no file {path}")
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("*D_NET"):
                words = line.split()
                totals[plain(names.get(words[1], words[1]))] = float(words[2])
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[words[2].upper()]
            elif not totals and re.match(r"\*\d+\s", line):
                index, name = line.split()[:2]
                names[index] = name
    if unit is None or not totals:
        raise Failed(f"{path}: no C_UNIT or no net")
    return {name: value * unit for name, value in totals.items()}


def check_spef(args):
    faults = []
    nominal = spef_totals(args.nominal)
    for path, corner in zip(args.spef, args.corner, strict=True):
        source = Path(args.signoff) / "parasitics" / f"{corner}.spef"
        mine, theirs = spef_totals(path), spef_totals(source)
        name = Path(path).name
        only_mine, only_theirs = sorted(set(mine) - set(theirs)), sorted(set(theirs) - set(mine))
        faults += [f"{name}: net {net} is not in sign-off's {corner} extraction" for net in only_mine[:5]]
        faults += [f"{name}: net {net} of sign-off's {corner} extraction is missing" for net in only_theirs[:5]]

        # one factor on every net's capacitance against the nominal extraction
        ratios = [mine[net] / nominal[net] for net in mine if net in nominal and nominal[net] > 1e-6]
        factor = sorted(ratios)[len(ratios) // 2] if ratios else 0.0
        uneven = sum(1 for ratio in ratios if abs(ratio - factor) > 1e-5 * factor)
        if set(mine) != set(nominal) or uneven:
            faults.append(f"{name}: {uneven} nets off the common factor {factor:.5f}, "
                          f"{len(set(mine) ^ set(nominal))} nets not in both this and the nominal file")

        # The hand-off passes sign-off's file on, so every net and the file itself must be the same.
        differing = sorted((net for net in mine if net in theirs and mine[net] != theirs[net]),
                           key=lambda net: -abs(mine[net] - theirs[net]))
        total, reference = math.fsum(mine.values()), math.fsum(theirs.values())
        same_file = digest(path) == digest(source)
        print(f"{name}: {len(mine)} nets, {total:.6f} pF, {factor:.5f} times nominal; sign-off {corner}: "
              f"{len(theirs)} nets, {reference:.6f} pF; {len(differing)} nets differ; "
              f"{'the same file' if same_file else 'another file'}")
        if differing:
            net = differing[0]
            faults.append(f"{name}: {len(differing)} of {len(mine)} nets differ from the sign-off extraction at {corner}, "
                          f"the most {net} ({1e3 * mine[net]:.4f} fF against {1e3 * theirs[net]:.4f} fF)")
        if total != reference:
            faults.append(f"{name}: total capacitance {total:.6f} pF differs from sign-off's {corner} "
                          f"{reference:.6f} pF ({100 * (total / reference - 1):+.3f}%)")
        if not same_file:
            faults.append(f"{name}: not the file {source}")
    return faults


# constraints

def written_sdc(path):
    lines = [line.rstrip() for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise Failed(f"{path}: no constraint")
    return lines


def check_sdc(args):
    faults = []
    text = read(args.flat)
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\s", line):
            faults.append(f"{Path(args.flat).name}:{number}: still sources a file: {line.strip()}")
    if not re.search(r"^set_propagated_clock \[all_clocks\]$", text, re.M):
        faults.append(f"{Path(args.flat).name}: no set_propagated_clock")
    try:
        original, flat = written_sdc(args.original_written), written_sdc(args.flat_written)
    except Failed as error:
        return faults + [f"{Path(args.flat).name}: not read back: {error}"]
    if original != flat:
        extra = [line for line in flat if line not in original]
        missing = [line for line in original if line not in flat]
        faults.append(f"{Path(args.flat).name}: constraints differ from {args.source}: "
                      f"{len(missing)} lines missing (first: {missing[:1]}), {len(extra)} more (first: {extra[:1]})")
    print(f"{Path(args.flat).name}: {len(text.splitlines())} lines, read as {len(flat)} constraints; "
          f"{args.source} as {len(original)}")
    return faults


# layout against schematic

def digest(path):
    if not Path(path).is_file():
        raise Failed(f"no file {path}")
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def check_lvs(args):
    faults = []
    handed = digest(args.gds)
    if handed != digest(args.built):
        faults.append(f"{args.gds} is not the GDS that the flow built, {args.built}")
    if read(args.read).split()[:1] != [handed]:
        faults.append(f"sign-off's lvs read another GDS than {args.gds} ({args.read})")
    report = json.loads(read(Path(args.signoff) / "report.json"))
    lvs = report.get("checks", {}).get("lvs")
    if not lvs:
        raise Failed(f"{args.signoff}: sign-off ran no lvs")
    items = lvs.get("items", [])
    print(f"sign-off lvs in {args.signoff}: {lvs.get('status')}, "
          f"{sum(1 for item in items if item.get('status') == 'pass')} of {len(items)} items passed")
    if lvs.get("status") != "pass":
        faults.append(f"sign-off lvs is {lvs.get('status')}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="the abstract's pins against the pads of the RTL, the interface and the GDS")
    pins.add_argument("lef")
    pins.add_argument("--top", default="oyonnax")
    pins.add_argument("--rtl", required=True)
    pins.add_argument("--interface", required=True)
    pins.add_argument("--gds", required=True)
    pins.add_argument("--pads", type=int, default=68)
    pins.add_argument("--grid", type=float, default=0.005, help="um")

    netlist = commands.add_parser("netlist", help="both netlists against the DEF")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--pg", required=True)
    netlist.add_argument("--sim", required=True)

    timing = commands.add_parser("timing", help="a model's port paths on the board against sign-off's")
    timing.add_argument("model_report")
    timing.add_argument("--signoff", required=True)
    timing.add_argument("--mode", default="func")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--times", type=float, required=True, help="ns either way")
    timing.add_argument("--slack", type=float, nargs=2, required=True, metavar=("LESS", "MORE"),
                        help="ns that the model's slack may read below and above sign-off's")

    spef = commands.add_parser("spef", help="each corner's parasitics against sign-off's extraction")
    spef.add_argument("--spef", nargs="+", required=True)
    spef.add_argument("--corner", nargs="+", required=True)
    spef.add_argument("--nominal", required=True)
    spef.add_argument("--signoff", required=True)

    sdc = commands.add_parser("sdc", help="a flattened SDC read as its source")
    sdc.add_argument("flat")
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--original-written", required=True)
    sdc.add_argument("--flat-written", required=True)

    lvs = commands.add_parser("lvs", help="the verdict of sign-off's lvs")
    lvs.add_argument("signoff")
    lvs.add_argument("--gds", required=True, help="the hand-off copy")
    lvs.add_argument("--built", required=True, help="the GDS that the flow built")
    lvs.add_argument("--read", required=True, help="the sum of the GDS that sign-off's lvs read")

    args = parser.parse_args()
    try:
        faults = globals()[f"check_{args.command}"](args)
    except Failed as error:
        faults = [str(error)]
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"{args.command}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
