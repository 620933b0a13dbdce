#!/usr/bin/env python3
"""Supply current density of the sign-off power run against the technology LEF's DC limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
TOLERANCE = 0.0015
# The solver puts one node of a via resistor on the cut array, the other up to a few um beside it.
VIA_MARGIN = 5.0


class Failure(Exception):
    pass


OPENERS = {
    None: ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"),
    "MACRO": ("PIN", "OBS"),
    "PIN": ("PORT",),
    "NONDEFAULTRULE": ("LAYER", "VIA"),
}


def lef_blocks(path):
    """Statements of a LEF file as word lists, with the blocks that each one stands in."""
    if not path.is_file():
        raise Failure(f"no LEF {path}")
    stack = []
    for line in path.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "END":
            if stack and (words[1:2] == [stack[-1][1]] or len(words) == 1 and stack[-1][1] is None):
                stack.pop()
            continue
        yield [block for block, _ in stack], keyword, words
        if keyword in OPENERS.get(stack[-1][0] if stack else None, ()):
            if keyword in ("PORT", "OBS"):
                stack.append((keyword, None))
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                stack.append((keyword, keyword))
            else:
                stack.append((keyword, words[1]))


def read_tech(path):
    """Layers in order with type and DC limit, and the rectangles of each fixed via by layer."""
    layers = {}
    order = []
    vias = {}
    name = layer = None
    for blocks, keyword, words in lef_blocks(path):
        if not blocks and keyword == "LAYER":
            name = words[1]
            layers[name] = {"type": None, "limit": None}
            order.append(name)
        elif not blocks and keyword == "VIA":
            name = words[1]
            vias[name] = defaultdict(list)
        elif blocks == ["LAYER"] and keyword == "TYPE":
            layers[name]["type"] = words[1]
        elif blocks == ["LAYER"] and keyword == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            layers[name]["limit"] = float(words[2])
        elif blocks == ["VIA"] and keyword == "LAYER":
            layer = words[1]
        elif blocks == ["VIA"] and keyword == "RECT":
            vias[name][layer].append(tuple(float(value) for value in words[1:5]))
    return layers, order, {name: dict(boxes) for name, boxes in vias.items()}


def read_cells(paths):
    """Size of each cell and the rectangles of its pins by layer."""
    cells = {}
    name = pin = layer = None
    for path in paths:
        for blocks, keyword, words in lef_blocks(path):
            if not blocks and keyword == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": defaultdict(list)}
            elif blocks == ["MACRO"] and keyword == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif blocks == ["MACRO"] and keyword == "PIN":
                pin = words[1]
            elif blocks == ["MACRO", "PIN", "PORT"] and keyword == "LAYER":
                layer = words[1]
            elif blocks == ["MACRO", "PIN", "PORT"] and keyword == "RECT":
                cells[name]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
    return cells


def cut_between(layers, order, lower, upper):
    """The cut layer between two routing layers."""
    for name in (lower, upper):
        if name not in layers or layers[name]["type"] != "ROUTING":
            raise Failure(f"{name} is not a routing layer of the technology LEF")
    low, high = sorted((order.index(lower), order.index(upper)))
    between = order[low + 1:high]
    if [layers[name]["type"] for name in between] != ["CUT"]:
        raise Failure(f"{lower} and {upper} are not neighbouring routing layers")
    return between[0]


def orient(box, orientation, width, height):
    """A cell's rectangle placed with its lower left corner at the origin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in turns:
        raise Failure(f"unknown orientation {orientation}")
    (ax, ay), (bx, by) = (turns[orientation](x, y) for x, y in corners)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else None


def statements(text):
    """DEF statements of a section as word lists."""
    return [part.split() for part in re.sub(r"[()]", lambda match: f" {match.group(0)} ", text).split(";")]


def read_def(path, nets, layers, fixed_vias, cells):
    """For each net: its special wiring by layer, its via arrays by cut layer, and the pins of the
    cells on it by layer."""
    if not path.is_file():
        raise Failure(f"no layout {path}")
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))
    cut_layers = {name for name, layer in layers.items() if layer["type"] == "CUT"}

    # via definitions: cut and metal rectangles around the origin
    vias = dict(fixed_vias)
    for words in statements(section(text, "VIAS") or ""):
        if not words or words[0] != "-":
            continue
        shapes = defaultdict(list)
        if "VIARULE" in words:
            if "PATTERN" in words or "OFFSET" in words:
                raise Failure(f"via {words[1]}: cut patterns and offsets are not read")
            bottom, cut, top = words[words.index("LAYERS") + 1:][:3]
            size = [float(value) * scale for value in words[words.index("CUTSIZE") + 1:][:2]]
            spacing = [float(value) * scale for value in words[words.index("CUTSPACING") + 1:][:2]]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                rows, columns = int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])
            origin = (0.0, 0.0)
            if "ORIGIN" in words:
                origin = tuple(float(value) * scale for value in words[words.index("ORIGIN") + 1:][:2])
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            for row in range(rows):
                for column in range(columns):
                    x = origin[0] - width / 2 + column * (size[0] + spacing[0])
                    y = origin[1] - height / 2 + row * (size[1] + spacing[1])
                    shapes[cut].append((x, y, x + size[0], y + size[1]))
            enclosure = [float(value) * scale for value in words[words.index("ENCLOSURE") + 1:][:4]]
            for layer, (ex, ey) in ((bottom, enclosure[:2]), (top, enclosure[2:])):
                shapes[layer].append((origin[0] - width / 2 - ex, origin[1] - height / 2 - ey,
                                      origin[0] + width / 2 + ex, origin[1] + height / 2 + ey))
        for i, word in enumerate(words):
            if word == "RECT":
                x0, y0, x1, y1 = (float(words[j]) * scale for j in (i + 3, i + 4, i + 7, i + 8))
                shapes[words[i + 1]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not any(layer in cut_layers for layer in shapes):
            raise Failure(f"via {words[1]}: no cuts read")
        vias[words[1]] = dict(shapes)

    # placed cells
    places = {}
    for words in statements(section(text, "COMPONENTS") or ""):
        if len(words) < 3 or words[0] != "-":
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                i = words.index(status)
                places[words[1]] = (words[2], float(words[i + 2]) * scale, float(words[i + 3]) * scale, words[i + 5])

    wiring = section(text, "SPECIALNETS")
    if wiring is None:
        raise Failure(f"{path}: no SPECIALNETS section")
    found = {}
    for words in statements(wiring):
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = {"wires": defaultdict(list), "vias": defaultdict(list), "pins": defaultdict(list)}
        i = 2
        connections = []
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i = words.index(")", i) + 1
        while i < len(words):
            if words[i] in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[i - 1] == "+" or words[i] == "NEW":
                i = route(words, i + (2 if words[i] == "SHIELD" else 1), scale, vias, cut_layers, net)
            elif words[i] == "RECT" and words[i - 1] == "+":
                x0, y0, x1, y1 = (float(words[j]) * scale for j in (i + 3, i + 4, i + 7, i + 8))
                net["wires"][words[i + 1]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                i += 10
            elif words[i] == "POLYGON" and words[i - 1] == "+":
                raise Failure(f"net {words[1]}: polygons are not read")
            else:
                i += 1
        for instance, (master, x, y, orientation) in places.items():
            pins = {pin for component, pin in connections if component in ("*", instance)}
            if not pins or master not in cells:
                continue
            width, height = cells[master]["size"]
            for pin in pins:
                for layer, box in cells[master]["pins"].get(pin, []):
                    x0, y0, x1, y1 = orient(box, orientation, width, height)
                    net["pins"][layer].append((x0 + x, y0 + y, x1 + x, y1 + y))
        found[words[1]] = net

    # block pins of the nets, which the power run treats as wires
    for words in statements(section(text, "PINS") or ""):
        if "NET" not in words or words[words.index("NET") + 1] not in found:
            continue
        net = found[words[words.index("NET") + 1]]
        boxes = []
        for i, word in enumerate(words):
            if word == "LAYER":
                boxes.append((words[i + 1], [float(words[j]) * scale for j in (i + 3, i + 4, i + 7, i + 8)]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = float(words[i + 2]) * scale, float(words[i + 3]) * scale, words[i + 5]
                for layer, box in boxes:
                    x0, y0, x1, y1 = orient(box, orientation, 0.0, 0.0)
                    net["wires"][layer].append((x0 + x, y0 + y, x1 + x, y1 + y))
                boxes = []
    return found


def route(words, i, scale, vias, cut_layers, net):
    """One routing statement: layer, width, options, then points and vias."""
    layer = words[i]
    width = float(words[i + 1]) * scale
    i += 2
    while i < len(words) and words[i] == "+":
        i += 3
    previous = None
    while i < len(words) and words[i] not in ("NEW", "+"):
        if words[i] == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            point = (previous[0] if values[0] == "*" else float(values[0]) * scale,
                     previous[1] if values[1] == "*" else float(values[1]) * scale)
            if previous is not None and width > 0:
                half = width / 2
                x0, x1 = sorted((previous[0], point[0]))
                y0, y1 = sorted((previous[1], point[1]))
                net["wires"][layer].append((x0 - half, y0 - half, x1 + half, y1 + half))
            previous = point
            i = close + 1
        elif words[i] in vias:
            if previous is None:
                raise Failure(f"via {words[i]} without a place")
            name = words[i]
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            i += 1
            if i < len(words) and words[i] == "DO":
                columns, rows = int(words[i + 1]), int(words[i + 3])
                step_x, step_y = float(words[i + 5]) * scale, float(words[i + 6]) * scale
                i += 7
            for column in range(columns):
                for row in range(rows):
                    x = previous[0] + column * step_x
                    y = previous[1] + row * step_y
                    for layer, boxes in vias[name].items():
                        if layer in cut_layers:
                            box = (min(b[0] for b in boxes) + x, min(b[1] for b in boxes) + y,
                                   max(b[2] for b in boxes) + x, max(b[3] for b in boxes) + y)
                            net["vias"][layer].append((box, len(boxes)))
                        else:
                            net["wires"][layer].extend((b[0] + x, b[1] + y, b[2] + x, b[3] + y) for b in boxes)
        else:
            raise Failure(f"unread wiring near '{' '.join(words[max(0, i - 4):i + 4])}'")
    return i


class Index:
    """Rectangles of one layer in square buckets."""

    def __init__(self, items, margin=0.0):
        self.buckets = defaultdict(list)
        for item in items:
            box = item[0] if isinstance(item[0], tuple) else item
            box = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
            for bx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
                for by in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                    self.buckets[(bx, by)].append((box, item))

    def holding(self, *points):
        """Every item whose rectangle holds all the points."""
        x, y = points[0]
        return [item for box, item in self.buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
                if all(box[0] - TOLERANCE <= px <= box[2] + TOLERANCE and box[1] - TOLERANCE <= py <= box[3] + TOLERANCE
                       for px, py in points)]


def check_net(path, name, net, layers, order, scale, share):
    """Worst wire and via of one net, the ones over the limit, and the rows on cells' own pins.

    A wire segment takes the width, across it, of the widest rectangle of the net's wiring that
    holds it. The solver splits a via array into several resistors, so the rows of one array
    add up and share its cuts. Rows on the pins of cells and macros are their own metal, which
    their libraries answer for: they are counted but not judged."""
    if not path.is_file():
        raise Failure(f"no current file {path}")
    wires = {layer: Index(boxes) for layer, boxes in net["wires"].items()}
    arrays = {layer: Index(items, VIA_MARGIN) for layer, items in net["vias"].items()}
    pins = {layer: Index(boxes) for layer, boxes in net["pins"].items()}
    entries = []
    array_current = defaultdict(float)
    counts = defaultdict(int)
    pin_worst = None

    def on_metal(layer, point):
        return any(index.get(layer) and index[layer].holding(point) for index in (wires, pins))

    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path.name}: no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                first = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                second = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                amperes = abs(float(row["Current"]))
            except (TypeError, ValueError):
                raise Failure(f"{path.name}:{number}: unread row {row}")
            if not all(math.isfinite(value) for value in first + second + (amperes,)):
                raise Failure(f"{path.name}:{number}: unread row {row}")
            milliamperes = amperes * 1000 * scale
            place = f"({first[0]:g}, {first[1]:g}) to ({second[0]:g}, {second[1]:g})"
            if lower == upper:
                if lower not in layers or layers[lower]["type"] != "ROUTING":
                    raise Failure(f"{path.name}:{number}: {lower} is not a routing layer of the technology LEF")
                holders = wires[lower].holding(first, second) if lower in wires else []
                if holders:
                    horizontal = abs(second[0] - first[0]) >= abs(second[1] - first[1])
                    width = max(box[3] - box[1] if horizontal else box[2] - box[0] for box in holders)
                    entries.append((lower, place, milliamperes, width))
                    counts["wire"] += 1
                    continue
                on_pin = [point for point in (first, second) if lower in pins and pins[lower].holding(point)]
                if on_pin and all(on_metal(lower, point) for point in (first, second)):
                    counts["pin"] += 1
                    if pin_worst is None or milliamperes > pin_worst[0]:
                        pin_worst = (milliamperes, f"{lower} {place}")
                    continue
                raise Failure(f"{path.name}:{number}: no {name} wire or pin on {lower} holds {place}")
            cut = cut_between(layers, order, lower, upper)
            holders = arrays[cut].holding(first) + arrays[cut].holding(second) if cut in arrays else []
            if holders:
                middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                box, cuts = min(holders, key=lambda item: abs((item[0][0] + item[0][2]) / 2 - middle[0])
                                + abs((item[0][1] + item[0][3]) / 2 - middle[1]))
                array_current[(cut, box, cuts)] += milliamperes
                counts["via"] += 1
                continue
            if on_metal(lower, first) and on_metal(upper, second) and \
                    (lower in pins and pins[lower].holding(first) or upper in pins and pins[upper].holding(second)):
                counts["pin"] += 1
                if pin_worst is None or milliamperes > pin_worst[0]:
                    pin_worst = (milliamperes, f"{cut} {place}")
                continue
            raise Failure(f"{path.name}:{number}: no {name} via on {cut} at {place}")
    if not counts:
        raise Failure(f"{path.name}: no rows")
    for (cut, box, cuts), milliamperes in array_current.items():
        middle = f"({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})"
        entries.append((cut, middle, milliamperes / cuts, None))

    worst = {"wire": None, "via": None}
    over = []
    for layer, place, milliamperes, width in entries:
        limit = layers[layer]["limit"]
        if limit is None:
            raise Failure(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
        kind = "via" if width is None else "wire"
        density = milliamperes if width is None else milliamperes / width
        entry = (density / limit, layer, place, milliamperes, width, density, limit)
        if worst[kind] is None or entry[0] > worst[kind][0]:
            worst[kind] = entry
        if entry[0] > share:
            over.append(entry)
    return worst, over, counts, pin_worst


def describe(entry):
    ratio, layer, place, milliamperes, width, density, limit = entry
    if width is None:
        return f"{layer} array at {place}: {density:.4g} mA a cut of {limit:g}, {100 * ratio:.1f}% of the limit"
    return (f"{layer} {place}: {milliamperes:.4g} mA in {width:g} um, {density:.4g} mA/um of {limit:g}, "
            f"{100 * ratio:.1f}% of the limit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF")
    parser.add_argument("--cells", type=Path, nargs="+", default=[], help="LEF of the cells, pads and macros")
    parser.add_argument("--layout", type=Path, required=True, help="DEF of the layout that the power run read")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the currents")
    parser.add_argument("--share", type=float, default=0.70, help="allowed share of the DC limit")
    parser.add_argument("files", type=Path, nargs="*", help="NET.current.csv of each supply net")
    arguments = parser.parse_args()

    try:
        if not arguments.files:
            raise Failure("no current files")
        for path in arguments.files:
            if not path.name.endswith(".current.csv"):
                raise Failure(f"{path}: not a NET.current.csv file")
        files = {path.name.removesuffix(".current.csv"): path for path in arguments.files}
        layers, order, fixed_vias = read_tech(arguments.tech)
        cells = read_cells(arguments.cells)
        nets = read_def(arguments.layout, set(files), layers, fixed_vias, cells)
        failed = 0
        for name, path in files.items():
            if name not in nets:
                raise Failure(f"{path.name}: the layout has no special net {name}")
            worst, over, counts, pin_worst = check_net(path, name, nets[name], layers, order,
                                                       arguments.scale, arguments.share)
            print(f"{name}: {counts['wire']} wire segments, {counts['via']} via rows, "
                  f"currents times {arguments.scale:g}")
            for kind in ("wire", "via"):
                if worst[kind] is not None:
                    print(f"  worst {kind}: {describe(worst[kind])}")
            if pin_worst is not None:
                print(f"  {counts['pin']} rows on cell and macro pins, not judged; "
                      f"the largest {pin_worst[0]:.4g} mA on {pin_worst[1]}")
            for entry in sorted(over, reverse=True)[:20]:
                print(f"  over {100 * arguments.share:.0f}%: {describe(entry)}")
            failed += len(over)
    except Failure as failure:
        print(f"current density: FAIL: {failure}")
        return 1
    if failed:
        print(f"current density: FAIL: {failed} wires or via arrays above {100 * arguments.share:.0f}% "
              f"of the DC limit")
        return 1
    print(f"current density: PASS, every wire and via array within {100 * arguments.share:.0f}% of the DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
