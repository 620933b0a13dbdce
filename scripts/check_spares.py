#!/usr/bin/env python3
"""Spare cell clusters and revision tie pairs of a placed layout, held to the ECO plan."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy

# the specification's ECO resources: reach, cluster contents and tie loads
REACH = 150.0
FANOUT_LIMIT = 8
CLUSTER = {
    "dff0": ("sg13g2_sdfrbpq_1", {"D": "low0", "SCD": "low0", "SCE": "low0", "CLK": "low0", "RESET_B": "low0"}),
    "nand0": ("sg13g2_nand2_1", {"A": "low0", "B": "high0"}),
    "nor0": ("sg13g2_nor2_1", {"A": "high0", "B": "high0"}),
    "inv0": ("sg13g2_inv_1", {"A": "low0"}),
    "mux0": ("sg13g2_mux2_1", {"A0": "high0", "A1": "high0", "S": "high0"}),
    "ao0": ("sg13g2_a21o_1", {"A1": "low1", "A2": "low1", "B1": "low1"}),
    "xor0": ("sg13g2_xor2_1", {"A": "low1", "B": "low1"}),
    "dly0": ("sg13g2_dlygate4sd3_1", {"A": "low1"}),
    "ant0": ("sg13g2_antennanp", {"A": "low1"}),
    "buf0": ("sg13g2_buf_8", {"A": "low0"}),
    "tielo0": ("sg13g2_tielo", {}),
    "tiehi0": ("sg13g2_tiehi", {}),
    "tielo1": ("sg13g2_tielo", {}),
}
TIES = {"tielo0": ("L_LO", "low0"), "tiehi0": ("L_HI", "high0"), "tielo1": ("L_LO", "low1")}

CLUSTER_NAME = re.compile(r"spare_r\d\d_c\d\d(_h|_g)?\d*$")
REVISION = "u_core.u_jtag_tap.u_revision.g_bit[{bit}].u_{kind}"
REVISION_MASTERS = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
REVISION_BITS = 4
# IDCODE bits 28 to 31 are these bits of the TAP's data register.
REVISION_REGISTER = "u_core.u_jtag_tap.dr_shift[{bit}]"
REVISION_FIRST_BIT = 28
# A flip moves the reading pin's wire from one tie to the other, so the reading cell must lie this
# close (cell centres, Manhattan) to both ties, and the ties this close (cell edges) to the register.
REVISION_FLIP = 6.0
REVISION_GAP = 6.0
# The open tie's track is kept clear by an obstruction on this layer.
REVISION_TRACK_LAYER = "Metal2"

ROW_FLIPS = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "SPECIALNETS", "GROUPS", "PROPERTYDEFINITIONS",
                    "PINPROPERTIES", "SCANCHAINS", "FILLS", "SLOTS", "STYLES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
                     "GCELLGRID"}
NET_OPTIONS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
               "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "COVER", "FIXED", "ROUTED",
               "NOSHIELD", "SHAPE", "MASK"}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# plan settings of the layout stage

def tcl_list(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index == len(text):
                    raise Failure(f"{where}: unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            word = text[start:index]
            if re.search(r'[{}"\[\]$\\;]', word):
                raise Failure(f"{where}: cannot read the word '{word}'")
            words.append(word)
    return words


def read_settings(path):
    if not path.is_file():
        raise Failure(f"no settings file {path}")
    text = path.read_text()
    values = {}
    for match in re.finditer(r"^set (spare_\w+) ", text, re.MULTILINE):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise Failure(f"{path}: {match.group(1)} has unbalanced braces")
            values[match.group(1)] = text[start + 1:end]
        else:
            values[match.group(1)] = text[start:].split("\n", 1)[0].strip()
    for name in ("spare_reach", "spare_lower", "spare_upper", "spare_ties"):
        if name not in values:
            raise Failure(f"{path} sets no {name}")

    try:
        reach = float(values["spare_reach"])
    except ValueError:
        raise Failure(f"{path}: spare_reach '{values['spare_reach']}' is no number")
    rows = []
    for name in ("spare_lower", "spare_upper"):
        words = tcl_list(values[name], f"{path} {name}")
        if len(words) % 2:
            raise Failure(f"{path}: {name} is not a list of kind and master pairs")
        rows.append(dict(zip(words[0::2], words[1::2])))
    ties = {}
    words = tcl_list(values["spare_ties"], f"{path} spare_ties")
    if len(words) % 4:
        raise Failure(f"{path}: spare_ties is not a list of tie, pin, net and loads")
    for tie, pin, net, loads in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
        load_words = tcl_list(loads, f"{path} spare_ties {tie}")
        if len(load_words) % 2:
            raise Failure(f"{path}: the loads of {tie} are not kind and pin pairs")
        ties[tie] = (pin, net, list(zip(load_words[0::2], load_words[1::2])))
    return reach, rows, ties


def compare_plan(settings, reach, rows, ties):
    """The layout stage's settings against the specification's figures."""
    problems = []
    if reach != REACH:
        problems.append(f"{settings} sets a reach of {reach} um, the specification {REACH} um")
    placed = {**rows[0], **rows[1]}
    if set(rows[0]) & set(rows[1]):
        problems.append(f"{settings} puts {sorted(set(rows[0]) & set(rows[1]))} in both rows")
    for kind, (master, inputs) in CLUSTER.items():
        if placed.get(kind) != master:
            problems.append(f"{settings} gives kind {kind} the master {placed.get(kind)}, the specification {master}")
    for kind in sorted(set(placed) - set(CLUSTER)):
        problems.append(f"{settings} places kind {kind}, which the specification has not")
    if set(ties) != set(TIES):
        problems.append(f"{settings} ties from {sorted(ties)}, the specification from {sorted(TIES)}")
    set_loads = {}
    for tie, (pin, net, loads) in ties.items():
        if TIES.get(tie, (pin, net)) != (pin, net):
            problems.append(f"{settings}: {tie} drives {net} from {pin}, the specification {TIES[tie][1]} "
                            f"from {TIES[tie][0]}")
        if len(loads) > FANOUT_LIMIT:
            problems.append(f"{settings}: {tie} has {len(loads)} loads, more than {FANOUT_LIMIT}")
        for kind, load_pin in loads:
            if (kind, load_pin) in set_loads:
                problems.append(f"{settings} ties {kind} {load_pin} twice")
            set_loads[(kind, load_pin)] = net
    wanted = {(kind, pin): net for kind, (master, inputs) in CLUSTER.items() for pin, net in inputs.items()}
    for key in sorted(set(wanted) | set(set_loads)):
        if wanted.get(key) != set_loads.get(key):
            problems.append(f"{settings} ties {key[0]} {key[1]} to {set_loads.get(key)}, "
                            f"the specification to {wanted.get(key)}")
    return problems


# LEF views

def read_lefs(path):
    if not path.is_file():
        raise Failure(f"no LEF list {path}")
    paths = [Path(line.strip()) for line in path.read_text().splitlines() if line.strip()]
    if not paths:
        raise Failure(f"{path} lists no LEF")
    macros = {}
    for lef in paths:
        if not lef.is_file():
            raise Failure(f"no LEF {lef}")
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                macros[macro] = {"size": None, "pins": {}}
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE":
                macros[macro]["pins"][pin]["use"] = words[1]
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    return macros


def signal_pins(macros, master, direction):
    if master not in macros:
        raise Failure(f"no LEF has {master}")
    return {pin for pin, info in macros[master]["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")}


# DEF

class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.placement_blockages = []
        self.layer_blockages = []
        self.nets = {}


def statements(lines, index, section, path):
    """Statements of a DEF section, each as (line number, tokens), up to its END line."""
    current = None
    start = index
    while index < len(lines):
        line = lines[index]
        index += 1
        words = line.split()
        if not words:
            continue
        if current is None:
            if words == ["END", section]:
                return index
            if words[0] != "-":
                raise Failure(f"{path}:{index}: unread line in {section}: '{line.strip()[:80]}'")
            current = [line]
            start = index
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            yield start, " ".join(current).replace(";", " ; ").split()
            current = None
    raise Failure(f"{path}: {section} has no END")


def read_rect(tokens, index, where):
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] != "(" or tokens[index + 7] != ")":
            raise ValueError
        return (int(tokens[index + 1]), int(tokens[index + 2]), int(tokens[index + 5]), int(tokens[index + 6])), \
            index + 8
    except (IndexError, ValueError):
        raise Failure(f"{where}: cannot read a rectangle")


def read_component(tokens, where):
    if len(tokens) < 4:
        raise Failure(f"{where}: short component statement")
    name, master = unescape(tokens[1]), tokens[2]
    status = None
    place = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Failure(f"{where}: unread component option '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            try:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError
                place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            except (IndexError, ValueError):
                raise Failure(f"{where}: cannot read the placement of {name}")
            status = key
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise Failure(f"{where}: unread component option '+ {key}'")
        if index >= len(tokens):
            raise Failure(f"{where}: component statement of {name} ends early")
    return name, master, status, place


def read_blockage(tokens, where):
    """A placement blockage's rectangles, or a layer blockage's as (layer, rectangle)."""
    if tokens[1] == "LAYER":
        if "RECT" not in tokens and "POLYGON" not in tokens:
            raise Failure(f"{where}: layer blockage without a shape")
        return [(tokens[2], read_rect(tokens, index + 1, where)[0])
                for index, token in enumerate(tokens) if token == "RECT"]
    if tokens[1] != "PLACEMENT":
        raise Failure(f"{where}: unread blockage '{tokens[1]}'")
    rects = []
    index = 2
    while tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] == "COMPONENT":
            index += 3
        elif tokens[index] == "+" and tokens[index + 1] in ("SOFT", "PUSHDOWN"):
            index += 2
        elif tokens[index] == "+" and tokens[index + 1] == "PARTIAL":
            index += 3
        elif tokens[index] == "RECT":
            rect, index = read_rect(tokens, index + 1, where)
            rects.append(rect)
        else:
            raise Failure(f"{where}: unread placement blockage item '{tokens[index]}'")
    if not rects:
        raise Failure(f"{where}: placement blockage without a rectangle")
    return rects


def read_net(tokens, where):
    name = unescape(tokens[1])
    pins = []
    index = 2
    while tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise Failure(f"{where}: connection of {name} without ')'")
        item = tokens[index + 1:close]
        if len(item) != 2 and not (len(item) == 4 and item[2:] == ["+", "SYNTHESIZED"]):
            raise Failure(f"{where}: unread connection '( {' '.join(item)} )' of {name}")
        pins.append((unescape(item[0]), unescape(item[1])))
        index = close + 1
    if tokens[index] == "MUSTJOIN":
        raise Failure(f"{where}: MUSTJOIN net {name} is not read")
    if tokens[index] not in ("+", ";"):
        raise Failure(f"{where}: unread item '{tokens[index]}' in net {name}")
    for position in range(index, len(tokens) - 1):
        if tokens[position] == "+" and tokens[position + 1] not in NET_OPTIONS:
            raise Failure(f"{where}: unread net option '+ {tokens[position + 1]}' in {name}")
    return name, pins


def read_def(path):
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    lines = path.read_text().splitlines()
    layout = Layout()
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        words = line.replace(";", " ; ").split()
        where = f"{path}:{index}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "END" and words[1:2] == ["DESIGN"]:
            seen.add("END DESIGN")
            break
        if keyword in HEADER_STATEMENTS:
            if words[-1] != ";":
                raise Failure(f"{where}: unread line '{line.strip()[:80]}'")
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                raise Failure(f"{where}: unread units '{line.strip()}'")
            layout.dbu = int(words[3])
        elif keyword == "DIEAREA":
            read_rect(words, 1, where)
        elif keyword == "ROW":
            try:
                site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
                count, step, rows, step_y = 1, 0, 1, 0
                if words[6] == "DO":
                    if words[8] != "BY":
                        raise ValueError
                    count, rows = int(words[7]), int(words[9])
                    if words[10] == "STEP":
                        step, step_y = int(words[11]), int(words[12])
                if orient not in ROW_FLIPS:
                    raise ValueError
            except (IndexError, ValueError):
                raise Failure(f"{where}: unread row '{line.strip()}'")
            for number in range(rows):
                layout.rows.append({"name": words[1], "site": site, "x": x, "y": y + number * step_y,
                                    "orient": orient, "count": count, "step": step})
        elif keyword in ("COMPONENTS", "BLOCKAGES", "NETS"):
            if len(words) != 3 or words[2] != ";":
                raise Failure(f"{where}: unread section line '{line.strip()}'")
            declared = int(words[1])
            count = 0
            parts = statements(lines, index, keyword, path)
            while True:
                try:
                    number, tokens = next(parts)
                except StopIteration as stop:
                    index = stop.value
                    break
                where = f"{path}:{number}"
                count += 1
                if keyword == "COMPONENTS":
                    name, master, status, place = read_component(tokens, where)
                    layout.components[name] = {"master": master, "status": status, "place": place}
                elif keyword == "BLOCKAGES":
                    rects = read_blockage(tokens, where)
                    if tokens[1] == "LAYER":
                        layout.layer_blockages.extend(rects)
                    else:
                        layout.placement_blockages.extend(rects)
                else:
                    name, pins = read_net(tokens, where)
                    layout.nets[name] = pins
            if count != declared:
                raise Failure(f"{path}: {keyword} declares {declared} items and holds {count}")
            seen.add(keyword)
        elif keyword in SKIPPED_SECTIONS:
            end = ["END", keyword]
            while index < len(lines) and lines[index].split() != end:
                index += 1
            if index == len(lines):
                raise Failure(f"{path}: {keyword} has no END")
            index += 1
        else:
            raise Failure(f"{where}: unread line '{line.strip()[:80]}'")
    missing = [name for name in ("COMPONENTS", "BLOCKAGES", "NETS", "END DESIGN") if name not in seen]
    if layout.dbu is None:
        missing.append("UNITS")
    if not layout.rows:
        missing.append("ROW")
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)}")
    return layout


def read_clusters(path):
    if not path.is_file():
        raise Failure(f"no cluster list {path}")
    clusters = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 3:
                raise ValueError
            clusters[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            raise Failure(f"{path}:{number}: unread line '{line}'")
    if not clusters:
        raise Failure(f"{path} lists no cluster")
    return clusters


def read_chain_elements(path):
    if not path.is_file():
        raise Failure(f"no chain list {path}")
    elements = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5:
            continue
        if len(words) == 3 and words[2] in ("rise", "fall", "lockup"):
            elements.add(words[0])
            continue
        raise Failure(f"{path}:{number}: unread line '{line}'")
    if not elements:
        raise Failure(f"{path} lists no chain element")
    return elements


# geometry

def cell_box(layout, macros, name):
    component = layout.components[name]
    width, height = macros[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * layout.dbu), y + round(height * layout.dbu)


def overlaps(box, rect):
    return box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]


def row_problems(layout, macros, name, blockages=True):
    """Where a cell is not on a row site, in the core or (unless it has a blockage of its own) clear of
    the placement blockages."""
    problems = []
    component = layout.components[name]
    box = cell_box(layout, macros, name)
    x, y, orient = component["place"]
    on_row = False
    for row in layout.rows:
        end = row["x"] + row["count"] * row["step"]
        if row["y"] == y and row["x"] <= x and box[2] <= end and (x - row["x"]) % max(row["step"], 1) == 0:
            on_row = orient in ROW_FLIPS[row["orient"]]
            if not on_row:
                problems.append(f"{name} has orientation {orient} on row {row['name']} ({row['orient']})")
                return problems
            break
    if not on_row:
        problems.append(f"{name} at ({x / layout.dbu:.2f}, {y / layout.dbu:.2f}) is on no row site")
    core = core_box(layout)
    if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
        problems.append(f"{name} lies outside the core")
    for rect in layout.placement_blockages if blockages else []:
        if overlaps(box, rect):
            problems.append(f"{name} lies in the placement blockage "
                            f"({rect[0] / layout.dbu:.2f}, {rect[1] / layout.dbu:.2f}) "
                            f"({rect[2] / layout.dbu:.2f}, {rect[3] / layout.dbu:.2f})")
            break
    return problems


def core_box(layout):
    return (min(row["x"] for row in layout.rows), min(row["y"] for row in layout.rows),
            max(row["x"] + row["count"] * row["step"] for row in layout.rows),
            max(row["y"] for row in layout.rows) + layout.row_height)


def row_positions(layout):
    """Centres of the row sites clear of the placement blockages, in dbu, row by row with the row's y."""
    for row in layout.rows:
        step = row["step"]
        xs = row["x"] + step * numpy.arange(row["count"])
        free = numpy.ones(row["count"], dtype=bool)
        for rect in layout.placement_blockages:
            if row["y"] < rect[3] and rect[1] < row["y"] + layout.row_height:
                free &= ~((xs < rect[2]) & (rect[0] < xs + step))
        yield row["y"], row["y"] + layout.row_height / 2, xs[free] + step / 2


# checks

def check(arguments):
    reach, plan_rows, ties = read_settings(arguments.settings)
    problems = compare_plan(arguments.settings, reach, plan_rows, ties)
    macros = read_lefs(arguments.lefs)
    layout = read_def(arguments.layout)
    plan = read_clusters(arguments.clusters)
    chain_elements = read_chain_elements(arguments.chains)
    dbu = layout.dbu

    # every input of a spare master is tied by the plan
    for kind, (master, inputs) in CLUSTER.items():
        lef_inputs = signal_pins(macros, master, "INPUT")
        if lef_inputs != set(inputs):
            problems.append(f"{master} has inputs {sorted(lef_inputs)}, the plan ties {sorted(inputs)}")
        if macros[master]["size"] is None:
            problems.append(f"{master} has no SIZE in the LEFs")
    for tie, (pin, net) in TIES.items():
        if signal_pins(macros, CLUSTER[tie][0], "OUTPUT") != {pin}:
            problems.append(f"{CLUSTER[tie][0]} has no single output {pin}")
    if problems:
        raise_all(problems, "in the plan")

    heights = {macros[master]["size"][1] for master, inputs in CLUSTER.values()}
    if len(heights) != 1:
        raise Failure(f"the spare masters are {sorted(heights)} um high, one row height expected")
    layout.row_height = round(heights.pop() * dbu)
    row_ys = {row["y"] for row in layout.rows}

    # spare cells by cluster
    kind_pattern = re.compile(r"(spare_.*)_(" + "|".join(CLUSTER) + r")$")
    found = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = kind_pattern.match(name)
        if not match or not CLUSTER_NAME.match(match.group(1)):
            problems.append(f"{name} is named like no cell of a spare cluster")
            continue
        found.setdefault(match.group(1), {})[match.group(2)] = name
    for cluster in sorted(set(plan) - set(found)):
        problems.append(f"cluster {cluster} of the cluster list is not in the layout")
    for cluster in sorted(set(found) - set(plan)):
        problems.append(f"cluster {cluster} is in the layout but not in the cluster list")

    pin_net = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            if pin[0].startswith("spare_"):
                pin_net.setdefault(pin, []).append(net)

    centres = {}
    for cluster in sorted(found):
        cells = found[cluster]
        missing = sorted(set(CLUSTER) - set(cells))
        if missing:
            problems.append(f"cluster {cluster} has {len(cells)} cells, without {', '.join(missing)}")
        for kind, name in sorted(cells.items()):
            component = layout.components[name]
            if component["master"] != CLUSTER[kind][0]:
                problems.append(f"{name} is a {component['master']}, the plan a {CLUSTER[kind][0]}")
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status'] or 'without placement'}, not FIXED")
            if component["place"] is None:
                continue
            problems.extend(row_problems(layout, macros, name))
        placed = [name for name in cells.values() if layout.components[name]["place"] is not None]
        if not placed:
            continue
        boxes = [cell_box(layout, macros, name) for name in placed]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[cluster] = ((left + right) / 2, (bottom + top) / 2)

        # two abutting rows, the plan's lower and upper kinds
        for number, kinds in enumerate(plan_rows):
            wrong = [kind for kind in kinds if kind in cells and layout.components[cells[kind]]["place"]
                     and layout.components[cells[kind]]["place"][1] != bottom + number * layout.row_height]
            if wrong:
                problems.append(f"cluster {cluster}: {', '.join(wrong)} not in its "
                                f"{'lower' if number == 0 else 'upper'} row at "
                                f"{(bottom + number * layout.row_height) / dbu:.2f} um")
        if top - bottom != 2 * layout.row_height or bottom + layout.row_height not in row_ys:
            problems.append(f"cluster {cluster} spans {(top - bottom) / dbu:.2f} um of height, not two abutting rows")

        if cluster in plan:
            listed = plan[cluster]
            if abs(listed[0] - centres[cluster][0] / dbu) > 0.01 or abs(listed[1] - centres[cluster][1] / dbu) > 0.01:
                problems.append(f"cluster {cluster} has its centre at ({centres[cluster][0] / dbu:.2f}, "
                                f"{centres[cluster][1] / dbu:.2f}), the cluster list at ({listed[0]:.2f}, "
                                f"{listed[1]:.2f})")

        # inputs on the plan's tie nets, ties with the plan's loads only, outputs open
        for tie, (pin, net_kind) in TIES.items():
            net = f"{cluster}_{net_kind}"
            wanted = {(f"{cluster}_{tie}", pin)} | {(f"{cluster}_{kind}", load_pin)
                                                   for kind, (master, inputs) in CLUSTER.items()
                                                   for load_pin, tied in inputs.items() if tied == net_kind}
            if net not in layout.nets:
                problems.append(f"cluster {cluster} has no tie net {net}")
                continue
            pins = set(layout.nets[net])
            for extra in sorted(pins - wanted):
                problems.append(f"tie net {net} also connects {extra[0]} {extra[1]}")
            for absent in sorted(wanted - pins):
                problems.append(f"tie net {net} lacks {absent[0]} {absent[1]}")
        for kind, name in sorted(cells.items()):
            master = CLUSTER[kind][0]
            for pin in sorted(signal_pins(macros, master, "INPUT")):
                nets = pin_net.get((name, pin), [])
                wanted = f"{cluster}_{CLUSTER[kind][1].get(pin)}"
                if nets != [wanted]:
                    problems.append(f"input {pin} of {name} is on {', '.join(nets) or 'no net'}, "
                                    f"the plan ties it to {wanted}")
            if kind in TIES:
                continue
            for pin in sorted(signal_pins(macros, master, "OUTPUT") | signal_pins(macros, master, "INOUT")):
                nets = pin_net.get((name, pin), [])
                if nets:
                    problems.append(f"output {pin} of {name} is on net {', '.join(nets)}, not left open")
            if name in chain_elements:
                problems.append(f"{name} is in a scan chain")
    for element in sorted(chain_elements):
        if element.startswith("spare_") and element not in layout.components:
            problems.append(f"the chain list holds {element}, which the layout does not have")

    # reach of every row position
    worst = (0.0, None, None)
    positions = 0
    if centres:
        names = sorted(centres)
        centre_x = numpy.array([centres[name][0] for name in names])
        centre_y = numpy.array([centres[name][1] for name in names])
        for row_y, y, xs in row_positions(layout):
            if not len(xs):
                continue
            positions += len(xs)
            distance = numpy.abs(xs[:, None] - centre_x[None, :]) + numpy.abs(y - centre_y)[None, :]
            nearest = distance.min(axis=1)
            far = int(nearest.argmax())
            if nearest[far] > worst[0]:
                worst = (float(nearest[far]), (float(xs[far]), row_y), names[int(distance[far].argmin())])
            out = nearest > reach * dbu
            if out.any():
                first = int(numpy.argmax(out))
                problems.append(f"{int(out.sum())} row positions of the row at {row_y / dbu:.2f} um lie farther than "
                                f"{reach} um from a cluster centre, from x {xs[first] / dbu:.2f} um, the farthest "
                                f"{nearest.max() / dbu:.1f} um")
    if not positions:
        problems.append("the rows hold no position clear of the placement blockages")

    # revision ties, each pair beside its register and reading cell
    pin_nets = {pin: net for net, pins in layout.nets.items() for pin in pins}
    pairs = []
    for bit in range(REVISION_BITS):
        names = {kind: REVISION.format(bit=bit, kind=kind) for kind in REVISION_MASTERS}
        absent = [name for name in names.values() if name not in layout.components]
        if absent:
            problems.append(f"revision bit {bit}: no {', '.join(absent)}")
            continue
        good = True
        for kind, name in names.items():
            component = layout.components[name]
            if component["master"] != REVISION_MASTERS[kind]:
                problems.append(f"revision bit {bit}: {name} is a {component['master']}")
                good = False
            if component["status"] != "FIXED":
                problems.append(f"revision bit {bit}: {name} is {component['status'] or 'unplaced'}, not FIXED")
                good = False
            if component["place"] is None:
                good = False
            else:
                placement = row_problems(layout, macros, name, blockages=False)
                problems.extend(f"revision bit {bit}: {problem}" for problem in placement)
                good = good and not placement
        if not good:
            continue
        high, low = (cell_box(layout, macros, names[kind]) for kind in ("high", "low"))
        pair = (min(high[0], low[0]), min(high[1], low[1]), max(high[2], low[2]), max(high[3], low[3]))
        problem = revision_group(layout, macros, bit, names, pair, pin_nets)
        if isinstance(problem, list):
            problems.extend(f"revision bit {bit}: {text}" for text in problem)
        else:
            pairs.append((bit, pair, problem))

    if problems:
        raise_all(problems, f"in {arguments.layout}")

    # summary
    kinds = {}
    for cells in found.values():
        for kind in cells:
            kinds[kind] = kinds.get(kind, 0) + 1
    classes = {"lattice": 0, "hot spot": 0, "gap": 0}
    for cluster in found:
        classes["hot spot" if "_h" in cluster else "gap" if "_g" in cluster else "lattice"] += 1
    cells = sum(kinds.values())
    print(f"spares: {len(found)} clusters ({classes['lattice']} on the lattice, {classes['hot spot']} at hot spots, "
          f"{classes['gap']} in gaps), {cells} cells, all FIXED on two abutting rows, inputs on their tie nets, "
          f"outputs open, none in {arguments.chains.name}")
    print("spares: cells by kind: " + ", ".join(f"{kind} {kinds.get(kind, 0)}" for kind in CLUSTER))
    x, y = worst[1]
    print(f"spares: worst reach {worst[0] / dbu:.2f} um (limit {reach:.1f} um), from {worst[2]} to x {x / dbu:.2f} um "
          f"in the row at {y / dbu:.2f} um, over {positions} row sites clear of {len(layout.placement_blockages)} "
          f"placement blockages")
    if arguments.report:
        logic = logic_cells(arguments.report)
        spare_logic = sum(count for kind, count in kinds.items() if kind not in TIES and kind != "buf0")
        total = logic + spare_logic
        print(f"spares: {logic} logic cells by sign-off and {spare_logic} spare logic cells (without buffers and "
              f"ties), {total} of at most {LOGIC_CAP}; {logic + cells} with every spare cell")
        if total > LOGIC_CAP:
            raise Failure(f"{total} logic cells with the spares, more than {LOGIC_CAP}")
    for bit, pair, (register, readers, flip, gap) in pairs:
        print(f"spares: revision bit {bit} (IDCODE bit {REVISION_FIRST_BIT + bit}): ties at x {pair[0] / dbu:.2f} to "
              f"{pair[2] / dbu:.2f} um and y {pair[1] / dbu:.2f} to {pair[3] / dbu:.2f} um, {gap / dbu:.2f} um from "
              f"{register}, read by {', '.join(readers)} within {flip / dbu:.2f} um of either tie, each tie under a "
              f"placement blockage that holds it alone, the open tie's track under a {REVISION_TRACK_LAYER} obstruction")


def revision_group(layout, macros, bit, names, pair, pin_nets):
    """The register and the reading cell of one revision bit, which must stand beside its ties, each tie under
    a placement blockage that holds it alone; returns the problems, or (register, readers, flip, gap)."""
    dbu = layout.dbu
    problems = []
    net_name = REVISION_REGISTER.format(bit=REVISION_FIRST_BIT + bit)
    drivers = [component for component, pin in layout.nets.get(net_name, [])
               if component in layout.components
               and pin in signal_pins(macros, layout.components[component]["master"], "OUTPUT")]
    if len(drivers) != 1:
        return [f"{len(drivers)} drivers of {net_name}, one register expected"]
    register = drivers[0]

    readers = []
    loaded = []
    for kind, name in names.items():
        output = "L_HI" if kind == "high" else "L_LO"
        net = pin_nets.get((name, output))
        loads = [component for component, pin in layout.nets.get(net, []) if component != name] if net else []
        if loads:
            loaded.append(kind)
        readers.extend(load for load in loads if load != register and load not in readers)
    if len(loaded) != 1:
        return [f"{len(loaded)} of its ties have loads, one expected"]
    for name in [register] + readers:
        if name not in layout.components:
            return [f"{name} on the tie net is no placed cell"]
        component = layout.components[name]
        if component["status"] != "FIXED" or component["place"] is None:
            problems.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
            continue
        problems.extend(row_problems(layout, macros, name, blockages=False))
    if problems:
        return problems

    box = cell_box(layout, macros, register)
    gap = max(pair[0] - box[2], box[0] - pair[2], 0) + max(pair[1] - box[3], box[1] - pair[3], 0)
    if gap > REVISION_GAP * dbu:
        problems.append(f"the tie pair lies {gap / dbu:.2f} um from its register {register}, "
                        f"more than {REVISION_GAP} um")
    flip = 0
    for reader in readers:
        reader_box = cell_box(layout, macros, reader)
        centre = ((reader_box[0] + reader_box[2]) / 2, (reader_box[1] + reader_box[3]) / 2)
        for kind, name in names.items():
            tie = cell_box(layout, macros, name)
            distance = abs((tie[0] + tie[2]) / 2 - centre[0]) + abs((tie[1] + tie[3]) / 2 - centre[1])
            flip = max(flip, distance)
            if distance > REVISION_FLIP * dbu:
                problems.append(f"{reader}, which reads the tie, lies {distance / dbu:.2f} um from the tie-{kind}, "
                                f"more than {REVISION_FLIP} um")

    # the open tie's half of the track, kept free by a Metal2 obstruction from its cell into the
    # reading cell
    for kind, name in names.items():
        if kind in loaded:
            continue
        tie = cell_box(layout, macros, name)
        near = [cell_box(layout, macros, reader) for reader in readers]
        kept = [rect for layer, rect in layout.layer_blockages
                if layer == REVISION_TRACK_LAYER and overlaps(rect, tie) and tie[0] <= rect[0] and rect[2] <= tie[2]
                and any(overlaps(rect, box) for box in near)]
        if not kept:
            problems.append(f"the open tie-{kind} has no {REVISION_TRACK_LAYER} obstruction over its track "
                            f"towards {', '.join(readers)}")

    group = set(names.values()) | {register} | set(readers)
    for kind, name in names.items():
        tie = cell_box(layout, macros, name)
        covers = [rect for rect in layout.placement_blockages
                  if rect[0] <= tie[0] and rect[1] <= tie[1] and tie[2] <= rect[2] and tie[3] <= rect[3]]
        if not covers:
            problems.append(f"the tie-{kind} ({tie[0] / dbu:.2f}, {tie[1] / dbu:.2f}) is under no placement blockage")
        for rect in covers:
            for other, component in layout.components.items():
                if other not in group and component["place"] is not None and component["master"] in macros \
                        and overlaps(cell_box(layout, macros, other), rect):
                    problems.append(f"{other} lies under the placement blockage of the tie-{kind}")
    return problems or (register, readers, flip, gap)


# the specification's cap on logic cells, counted without buffers and ties
LOGIC_CAP = 35200


def logic_cells(report):
    try:
        figures = json.loads(report.read_text())["figures"]
        return int(figures["logic_cells"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"no logic_cells figure in {report}: {error}")


def raise_all(problems, where):
    for problem in problems:
        print(f"spares: {problem}")
    raise Failure(f"{len(problems)} {'fault' if len(problems) == 1 else 'faults'} {where}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="placed or final DEF")
    parser.add_argument("--lefs", type=Path, required=True, help="file that lists the layout's LEFs, one a line")
    parser.add_argument("--chains", type=Path, required=True, help="the flow's chain list")
    parser.add_argument("--clusters", type=Path, required=True, help="the cluster list of the spare stage")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--report", type=Path, help="sign-off report whose logic_cells the spares join")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except Failure as failure:
        print(f"spares: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
