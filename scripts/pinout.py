#!/usr/bin/env python3
"""Pinout of the final layout, checked against the interface specification and the pad ring RTL."""

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

SIDES = ("north", "east", "south", "west")
ORDER = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}

# sides that the requirements give each signal group
REQUIRED_SIDES = {
    "rx_clk": "west", "rx_i": "west", "rx_q": "west",
    "tx_clk": "east", "tx_data": "east",
    "spi_sclk": "south", "spi_cs_n": "south", "spi_sdio": "south",
    "jtag_tck": "south", "jtag_tms": "south", "jtag_tdi": "south", "jtag_tdo": "south",
    "rst_n": "south", "test_mode": "south",
    "clk": "north",
}

# supply pads: five of each core supply by the requirements, the I/O supplies as the pad ring has them
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_COUNTS = {"VDD": 5, "VSS": 5, "IOVDD": 6, "IOVSS": 5}
SUPPLY_NAMES = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "I/O supply", "IOVSS": "I/O ground"}
PAD_COUNT = 68

# the direction that each signal pad cell gives its pin
CELL_DIRECTIONS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out",
                   "sg13g2_IOPadInOut16mA": "in/out", "sg13g2_IOPadTriOut16mA": "out (tri)"}
RTL_DIRECTIONS = {"in": "input", "out": "output", "in/out": "inout", "out (tri)": "output"}
DEF_DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "in/out": "INOUT", "out (tri)": "OUTPUT"}

ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def lef_list(path):
    if not path.is_file():
        raise Failure(f"no LEF list {path}")
    paths = [Path(line.strip()) for line in path.read_text().splitlines() if line.strip()]
    if not paths:
        raise Failure(f"{path} lists no LEF")
    return paths


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no LEF {path}")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def def_statements(lines, start, end):
    """Statements of a DEF section, each from its '-' to its ';', as one string."""
    statement = []
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            statement = [text]
        elif statement:
            statement.append(text)
        if statement and text.endswith(";"):
            yield " ".join(statement)
            statement = []


def net_connections(lines, start, end):
    """Connections of each net of a DEF NETS or SPECIALNETS section, without the wiring."""
    nets = {}
    name = None
    reading = False
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            words = text.split()
            name = words[1]
            nets[name] = []
            reading = True
            text = " ".join(words[2:])
        if reading:
            head = text.split("+")[0]
            nets[name] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if "+" in text or text.endswith(";"):
                reading = False
    return nets


def read_def(path, sizes):
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    lines = path.read_text().splitlines()
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            sections[words[0]] = [number, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in sections:
            sections[words[1]][1] = number
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in sections or sections[section][1] is None:
            raise Failure(f"{path}: no {section} section")

    units = die = None
    for line in lines[:sections["COMPONENTS"][0]]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA line")
    die = [value / units for value in die]

    # pad cells and bond pads
    pattern = re.compile(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    components = {}
    for statement in def_statements(lines, *sections["COMPONENTS"]):
        words = statement.split()
        master = words[2]
        if not (master.startswith("sg13g2_IOPad") or master.startswith("bondpad")):
            continue
        match = pattern.match(statement)
        if not match:
            raise Failure(f"{path}: unplaced or unread component '{statement}'")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise Failure(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        components[name] = {"master": master, "fixed": "+ FIXED" in statement,
                            "box": (left, bottom, left + width, bottom + height),
                            "center": (left + width / 2, bottom + height / 2)}

    pins = {}
    for statement in def_statements(lines, *sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+) .*\+ DIRECTION (\S+)", statement)
        if not match:
            raise Failure(f"{path}: unread pin '{statement[:80]}'")
        places = [(int(x) / units, int(y) / units)
                  for x, y in re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement)]
        pins[match.group(1)] = {"net": match.group(2), "direction": match.group(3), "places": places}

    nets = net_connections(lines, *sections["SPECIALNETS"])
    for name, connections in net_connections(lines, *sections["NETS"]).items():
        nets.setdefault(name, []).extend(connections)
    return {"die": die, "components": components, "pins": pins, "nets": nets}


def side_of(box, die):
    left, bottom, right, top = box
    distances = {"west": left - die[0], "south": bottom - die[1],
                 "east": die[2] - right, "north": die[3] - top}
    return min(distances, key=distances.get)


def expand(name, widths=None):
    """Bits of a name such as rx_i[8:0], rx_i[3] or tx_data; a bus without a range takes its width."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if widths and widths.get(name, 1) > 1:
        return [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
    return [name]


def base_of(signal):
    return signal.split("[")[0]


def read_rtl(path):
    if not path.is_file():
        raise Failure(f"no RTL {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+oyonnax\b.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path}: no module oyonnax")
    header = text[match.start():match.start(1)]
    ports = {}
    widths = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
        widths[name] = abs(int(high) - int(low)) + 1 if high else 1
        for bit in expand(f"{name}[{high}:{low}]" if high else name):
            ports[bit] = direction

    pads = {}
    side = None
    for line in match.group(1).splitlines():
        comment = re.match(r"\s*//\s*(North|East|South|West)\b", line)
        if comment:
            side = comment.group(1).lower()
        elif re.match(r"\s*//", line):
            side = None
        instance = re.match(r"\s*(?:\(\*.*?\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\)\s*;", line)
        if instance:
            cell, name, connections = instance.groups()
            signal = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", connections)
            pads[name] = {"cell": cell, "signal": signal.group(1) if signal else None, "side": side}
    if not pads:
        raise Failure(f"{path}: no pad instances in module oyonnax")
    return ports, widths, pads


def is_underline(line):
    return re.fullmatch(r"([=~\-^])\1+", line.strip()) is not None


def rst_rows(text, title):
    """Rows of the first table under a section title: a simple table or a list-table."""
    lines = text.splitlines()
    titles = [number for number in range(len(lines) - 1) if lines[number].strip()
              and not lines[number].startswith(" ") and is_underline(lines[number + 1])]
    starts = [number for number in titles if lines[number].strip() == title]
    if not starts:
        raise Failure(f"the interface specification has no section {title}")
    following = [number for number in titles if number > starts[0]]
    body = lines[starts[0] + 2:following[0] if following else len(lines)]

    rows = []
    if any(line.strip().startswith(".. list-table::") for line in body):
        row = None
        for line in body:
            text_line = line.strip()
            if text_line.startswith("* - "):
                row = [text_line[4:]]
                rows.append(row)
            elif text_line.startswith("- ") and row is not None:
                row.append(text_line[2:])
            elif text_line and row is not None and line.startswith("     "):
                row[-1] += " " + text_line
        return rows[1:]

    rules = [number for number, line in enumerate(body) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(rules) < 3:
        raise Failure(f"the interface specification's section {title} has no table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", body[rules[0]])]
    for line in body[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = []
        for index, (start, _) in enumerate(columns):
            end = columns[index + 1][0] if index + 1 < len(columns) else len(line)
            cells.append(line[start:end].strip())
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [old + (" " + new if new else "") for old, new in zip(rows[-1], cells)]
    return rows


def literal(text):
    names = re.findall(r"``([^`]+)``", text)
    if not names:
        raise Failure(f"no pin name in '{text}'")
    return names


def read_interface(path, widths):
    if not path.is_file():
        raise Failure(f"no interface specification {path}")
    text = path.read_text()
    pins = {}
    for row in rst_rows(text, "Pins"):
        if len(row) != 4:
            raise Failure(f"interface specification, Pins: unread row {row}")
        for name in literal(row[0]):
            for bit in expand(name, widths):
                if bit in pins:
                    raise Failure(f"interface specification, Pins: {bit} twice")
                pins[bit] = {"side": row[1], "direction": row[2], "function": row[3]}
    if not pins:
        raise Failure("interface specification, Pins: no rows")

    modes = {}
    for row in rst_rows(text, "Pin directions by mode"):
        if len(row) != 3:
            raise Failure(f"interface specification, Pin directions by mode: unread row {row}")
        for name in literal(row[0]):
            bits = expand(name, widths)
            for index, bit in enumerate(bits):
                if bit not in pins:
                    raise Failure(f"interface specification, Pin directions by mode: {bit} is not in Pins")
                modes[bit] = tuple(per_bit(entry, index, len(bits)) for entry in row[1:])
    return pins, modes


def per_bit(entry, index, count):
    """A bus row's entry for one bit: 'scan-in 0 to 3' over rx_i[3:0] gives rx_i[2] 'scan-in 2'."""
    match = re.search(r"(\d+) to (\d+)", entry)
    if not match or count == 1:
        return entry
    first, last = int(match.group(1)), int(match.group(2))
    if abs(last - first) + 1 != count:
        raise Failure(f"'{entry}' spans {abs(last - first) + 1} bits over a bus of {count}")
    # the bus is written high bit first, the numbers low first
    value = first + (count - 1 - index) if last >= first else first - (count - 1 - index)
    return entry[:match.start()] + str(value) + entry[match.end():]


def build_pinout(layout, rtl_pads):
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    problems = []

    owners = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            owners.setdefault((instance, pin), []).append(net)

    pads = []
    for name, component in sorted(components.items()):
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        bond_name = f"IO_BOND_{name}"
        bond = components.get(bond_name)
        if bond is None:
            problems.append(f"pad {name} has no bond pad {bond_name}")
            continue
        side = side_of(component["box"], layout["die"])
        bond_side = side_of(bond["box"], layout["die"])
        cell_box, bond_box = component["box"], bond["box"]
        outward = {"west": bond_box[2] <= cell_box[0], "east": bond_box[0] >= cell_box[2],
                   "south": bond_box[3] <= cell_box[1], "north": bond_box[1] >= cell_box[3]}
        if bond_side != side or not outward[side]:
            problems.append(f"bond pad {bond_name} does not lie outside its pad {name} on the {side} side")
        if not component["fixed"] or not bond["fixed"]:
            problems.append(f"pad {name} or its bond pad is not FIXED")

        bond_nets = owners.get((bond_name, "pad"), [])
        if len(bond_nets) != 1:
            problems.append(f"bond pad {bond_name} is on {len(bond_nets)} nets")
            continue
        net = bond_nets[0]
        ports = [pin for pin, info in pins.items() if info["net"] == net]
        if len(ports) != 1:
            problems.append(f"net {net} of bond pad {bond_name} has {len(ports)} ports")
            continue
        signal = ports[0]
        left, bottom, right, top = bond["box"]
        if not any(left <= x <= right and bottom <= y <= top for x, y in pins[signal]["places"]):
            problems.append(f"port {signal} has no pin on bond pad {bond_name}")
        master = component["master"]
        if master in SUPPLY_CELLS:
            if SUPPLY_CELLS[master] != signal:
                problems.append(f"supply pad {name} ({master}) has its bond pad on {signal}")
        elif owners.get((name, "pad")) != [net]:
            problems.append(f"pad {name} and its bond pad are not both on {signal}")
        pads.append({"instance": name, "cell": master, "signal": signal, "side": side,
                     "center": component["center"], "bond": bond["center"]})

    layout_names = {pad["instance"] for pad in pads}
    for name in sorted(set(rtl_pads) - layout_names):
        problems.append(f"the pad ring RTL has pad {name}, the layout has not")
    for name in sorted(layout_names - set(rtl_pads)):
        problems.append(f"the layout has pad {name}, the pad ring RTL has not")
    return pads, problems


def check(pads, layout, rtl_ports, rtl_pads, interface):
    problems = []
    if len(pads) != PAD_COUNT:
        problems.append(f"{len(pads)} pads, the specification has {PAD_COUNT}")

    # pad ring RTL
    for pad in pads:
        name, side = pad["instance"], pad["side"]
        rtl = rtl_pads.get(name)
        if rtl is None:
            continue
        if rtl["cell"] != pad["cell"]:
            problems.append(f"{name} is {pad['cell']} in the layout, {rtl['cell']} in the RTL")
        if pad["cell"] not in SUPPLY_CELLS and rtl["signal"] != pad["signal"]:
            problems.append(f"{name} carries {pad['signal']} in the layout, {rtl['signal']} in the RTL")
        if rtl["side"] and rtl["side"] != side:
            problems.append(f"{name} is on the {side} side, under the RTL's {rtl['side']} heading")
        letter = re.fullmatch(r"u_pad_(?:io)?v(?:dd|ss)_([nesw])\d+", name)
        if letter and {"n": "north", "e": "east", "s": "south", "w": "west"}[letter.group(1)] != side:
            problems.append(f"{name} is on the {side} side against the side letter of its name")

    # interface pin list, ports and pad cells
    signals = {pad["signal"]: pad for pad in pads if pad["cell"] not in SUPPLY_CELLS}
    for name in sorted(set(interface) - set(signals)):
        problems.append(f"interface pin {name} has no pad")
    for name in sorted(set(signals) - set(interface)):
        problems.append(f"pad {signals[name]['instance']} carries {name}, which is not an interface pin")
    for name in sorted(set(interface) ^ set(rtl_ports)):
        where = "the interface specification" if name in interface else "the pad ring RTL"
        problems.append(f"{name} is a pin only in {where}")
    for name, pad in sorted(signals.items()):
        expected = interface.get(name)
        if expected is None:
            continue
        if expected["side"] != pad["side"]:
            problems.append(f"{name} is on the {pad['side']} side, "
                            f"the interface specification has it {expected['side']}")
        direction = CELL_DIRECTIONS.get(pad["cell"])
        if direction != expected["direction"]:
            problems.append(f"{name} is on a {pad['cell']}, which is not '{expected['direction']}'")
        elif rtl_ports.get(name) != RTL_DIRECTIONS[direction]:
            problems.append(f"{name} is {rtl_ports.get(name)} in the RTL, "
                            f"'{direction}' in the interface specification")
        elif layout["pins"][name]["direction"] != DEF_DIRECTIONS[direction]:
            problems.append(f"{name} is {layout['pins'][name]['direction']} in the layout, "
                            f"'{direction}' in the interface specification")

    # sides of the requirements
    for name, pad in sorted(signals.items()):
        required = REQUIRED_SIDES.get(base_of(name))
        if required is None:
            problems.append(f"{name} has no side in the requirements")
        elif required != pad["side"]:
            problems.append(f"{name} is on the {pad['side']} side, the requirements place it {required}")
    for supply, count in SUPPLY_COUNTS.items():
        found = sum(1 for pad in pads if pad["signal"] == supply)
        if found != count:
            problems.append(f"{found} {supply} pads, {count} required")
    return problems


def rst_table(pads, modes, interface):
    rows = [["No.", "Pad", "Cell", "Pin", "func, mbist", "shift, capture",
             "Cell x", "Cell y", "Bond x", "Bond y"]]
    for position, pad in enumerate(pads, start=1):
        signal = pad["signal"]
        if pad["cell"] in SUPPLY_CELLS:
            func = shift = SUPPLY_NAMES[signal]
        elif signal in modes:
            func, shift = modes[signal]
        else:
            func = shift = interface[signal]["direction"]
        rows.append([str(position), f"``{pad['instance']}``", pad["cell"], f"``{signal}``", func, shift,
                     f"{pad['center'][0]:.1f}", f"{pad['center'][1]:.1f}",
                     f"{pad['bond'][0]:.1f}", f"{pad['bond'][1]:.1f}"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, text[0], rule] + text[1:] + [rule]


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def write_rst(path, source, digest, layout, pads, modes, interface):
    die = layout["die"]
    by_side = {side: [pad for pad in pads if pad["side"] == side] for side in SIDES}
    for side in SIDES:
        axis = 0 if side in ("north", "south") else 1
        by_side[side].sort(key=lambda pad: pad["center"][axis])
    counts = {supply: sum(1 for pad in pads if pad["signal"] == supply) for supply in SUPPLY_COUNTS}
    signal_count = len(pads) - sum(counts.values())

    lines = [
        f".. Generated by scripts/pinout.py from the final DEF {source} (sha256 {digest[:16]}).",
        ".. Do not edit: make pinout writes it from the final layout.",
        "",
        "Oyonnax-TCM pinout",
        "==================",
        "",
    ]
    lines += paragraph(
        f"The die is {die[2] - die[0]:,.0f} x {die[3] - die[1]:,.0f} um and holds {len(pads)} pads: "
        f"{signal_count} signal pads, {counts['VDD']} ``VDD`` and {counts['VSS']} ``VSS`` core supply pads, "
        f"{counts['IOVDD']} ``IOVDD`` and {counts['IOVSS']} ``IOVSS`` pads. Each pad cell has its bond pad "
        "on its outer edge, and the pin's port lies on the bond pad.")
    lines += paragraph(
        "Coordinates are the centres of the pad cell and of its bond pad, in um from the die origin at "
        "the south-west corner. The directions are those of the interface specification (Pin directions "
        "by mode), for the functional modes and for the scan modes, in which ``test_mode`` is high.")
    lines += paragraph(
        "The tables are generated from the final layout. The generator fails when a pad is not on the side "
        "that the interface specification and the requirements give its pin, when the supply pad count "
        "changes, or when a pad differs from the pad ring RTL.")
    for side in SIDES:
        title = f"{side.capitalize()} side"
        lines += [title, "-" * len(title), ""]
        lines += paragraph(f"{len(by_side[side])} pads, from {ORDER[side]}.")
        lines += rst_table(by_side[side], modes, interface) + [""]
    path.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="final DEF")
    parser.add_argument("--lefs", type=Path, required=True, help="list of the layout's LEFs, one a line")
    parser.add_argument("--rtl", type=Path, default=Path("rtl/oyonnax.sv"))
    parser.add_argument("--interface", type=Path, default=Path("doc/interface.rst"))
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(lef_list(arguments.lefs))
        layout = read_def(arguments.layout, sizes)
        rtl_ports, widths, rtl_pads = read_rtl(arguments.rtl)
        interface, modes = read_interface(arguments.interface, widths)
        pads, problems = build_pinout(layout, rtl_pads)
        problems += check(pads, layout, rtl_ports, rtl_pads, interface)
        if problems:
            for problem in problems:
                print(f"pinout: {problem}")
            noun = "disagreement" if len(problems) == 1 else "disagreements"
            raise Failure(f"{len(problems)} {noun} between the layout and the pinout's sources")
        if arguments.out:
            digest = hashlib.sha256(arguments.layout.read_bytes()).hexdigest()
            source = "/".join(arguments.layout.parts[-2:])
            write_rst(arguments.out, source, digest, layout, pads, modes, interface)
            print(f"pinout: {len(pads)} pads written to {arguments.out}")
        else:
            print(f"pinout: {len(pads)} pads agree")
    except Failure as failure:
        print(f"pinout: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
