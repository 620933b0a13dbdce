#!/usr/bin/env python3
"""Routed nets that differ between a base layout and its metal ECO, with wire length and layers, and
optionally a check that the marked nets changed only on the allowed layers."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF: layer order, via shapes and the pin shapes of the cells

def read_lefs(paths):
    layers = []
    vias = {}
    pins = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no LEF {path}")
        via = macro = pin = layer = None
        for line in path.read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) >= 2 and not (via or macro) and words[1] not in layers:
                layers.append(words[1])
            if keyword == "VIA" and len(words) >= 2 and not macro:
                via, layer = words[1], None
                vias[via] = {}
            elif keyword == "MACRO" and len(words) >= 2:
                macro, pin, layer = words[1], None, None
                pins[macro] = {}
            elif macro and keyword == "SIZE" and len(words) >= 4 and not pin:
                pins[macro]["SIZE"] = [(None, (0.0, 0.0, float(words[1]), float(words[3])))]
            elif macro and keyword == "PIN" and len(words) >= 2:
                pin, layer = words[1], None
                pins[macro][pin] = []
            elif keyword == "LAYER" and len(words) >= 2 and (via or pin):
                layer = words[1]
                if via:
                    vias[via].setdefault(layer, [])
            elif keyword == "RECT" and layer and (via or pin):
                try:
                    rect = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise Failure(f"{path}: unread rectangle '{line.strip()}'")
                if via:
                    vias[via][layer].append(rect)
                else:
                    pins[macro][pin].append((layer, rect))
            elif keyword == "END" and len(words) >= 2:
                if via and words[1] == via:
                    via = layer = None
                elif macro and pin and words[1] == pin:
                    pin = layer = None
                elif macro and words[1] == macro:
                    macro = pin = layer = None
    return layers, vias, pins


def def_vias(lines):
    """Vias that the DEF defines in its VIAS section, by their layers; generated arrays carry no shapes."""
    vias = {}
    text = []
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif inside and words[:2] == ["END", "VIAS"]:
            break
        elif inside:
            text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
        if not layers:
            raise Failure(f"via {words[1]} gives no layers")
        vias[words[1]] = {layer: None for layer in layers}
    return vias


# DEF

class Layout:
    def __init__(self, path, lef_vias):
        if not path.is_file():
            raise Failure(f"no DEF {path}")
        lines = path.read_text().splitlines()
        self.dbu = None
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
                break
        if self.dbu is None:
            raise Failure(f"{path} has no UNITS")
        self.vias = dict(lef_vias)
        self.vias.update(def_vias(lines))
        self.components = {}
        pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
        for line in lines:
            match = pattern.match(line)
            if match:
                self.components[unescape(match.group(1))] = (match.group(2), int(match.group(3)),
                                                             int(match.group(4)), match.group(5))
        self.nets = {}
        self.pins = {}
        try:
            start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        except StopIteration:
            raise Failure(f"{path} has no NETS")
        statement = []
        for line in lines[start + 1:]:
            if line.strip() == "END NETS":
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, pins, shapes = self.read_net(" ".join(statement), path)
                self.nets[name] = shapes
                self.pins[name] = pins
                statement = []
        else:
            raise Failure(f"{path}: NETS has no END")

    def read_net(self, text, path):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise Failure(f"{path}: unread net statement '{text[:80]}'")
        name = unescape(tokens[1])
        pins = []
        shapes = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
            pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
            index += 4
        layer = None
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 1]
                point = None
                index += 2
            elif layer is None:
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    shapes.append(("wire", layer, min(point, (x, y)), max(point, (x, y))))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                values = tuple(int(value) for value in tokens[index + 2:index + 6])
                shapes.append(("patch", layer, point, values))
                index += 7
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("STYLE", "MASK", "TAPERRULE"):
                index += 2
            elif token in ("+", ";"):
                layer = None
                index += 1
            else:
                if token not in self.vias:
                    raise Failure(f"{path}: net {name}: unknown via or item '{token}'")
                shapes.append(("via", token, point, None))
                index += 1
        return name, pins, shapes

    def pin_rects(self, net, layer, cell_pins):
        """The shapes of the net's cell pins on one layer, in dbu, for cells in N or FS rows."""
        rects = []
        for component, pin in self.pins.get(net, []):
            if component == "PIN" or component not in self.components:
                continue
            master, x, y, orient = self.components[component]
            if master not in cell_pins or pin not in cell_pins[master]:
                raise Failure(f"no LEF shape of {master} {pin}")
            if orient not in ("N", "FS"):
                raise Failure(f"{component} is turned {orient}; only N and FS rows are read")
            if "SIZE" not in cell_pins[master]:
                raise Failure(f"no SIZE of {master}")
            height = cell_pins[master]["SIZE"][0][1][3]
            for pin_layer, (x0, y0, x1, y1) in cell_pins[master][pin]:
                if pin_layer != layer:
                    continue
                if orient == "FS":
                    y0, y1 = height - y1, height - y0
                rects.append((x + round(x0 * self.dbu), y + round(y0 * self.dbu),
                              x + round(x1 * self.dbu), y + round(y1 * self.dbu)))
        return rects


def layers_of(shape, vias):
    if shape[0] == "via":
        return list(vias[shape[1]])
    return [shape[1]]


def length(shapes):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for kind, layer, a, b in shapes if kind == "wire")


def disallowed(layout, net, moved, allowed, cell_pins):
    """Changed shapes of a net outside the allowed layers. A via may change a metal outside them only where
    its pad on that metal lies inside one of the net's pin shapes."""
    problems = []
    for shape in moved:
        kind, layer, point, extra = shape
        if kind != "via":
            if layer not in allowed:
                problems.append(f"{net}: {kind} on {layer} at ({point[0] / layout.dbu:.2f}, {point[1] / layout.dbu:.2f})")
            continue
        for via_layer, rects in layout.vias[layer].items():
            if via_layer in allowed:
                continue
            if rects is None:
                problems.append(f"{net}: generated via {layer} on {via_layer}")
                continue
            pins = layout.pin_rects(net, via_layer, cell_pins) if cell_pins else []
            for x0, y0, x1, y1 in rects:
                pad = (point[0] + round(x0 * layout.dbu), point[1] + round(y0 * layout.dbu),
                       point[0] + round(x1 * layout.dbu), point[1] + round(y1 * layout.dbu))
                if not any(p[0] <= pad[0] and p[1] <= pad[1] and pad[2] <= p[2] and pad[3] <= p[3] for p in pins):
                    problems.append(f"{net}: {layer} at ({point[0] / layout.dbu:.2f}, {point[1] / layout.dbu:.2f}) "
                                    f"changes {via_layer} outside the pins")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="the base's final DEF")
    parser.add_argument("eco", type=Path, help="the ECO's final DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="technology LEF first, then the cells' LEFs, repeated")
    parser.add_argument("--mark", action="append", default=[], help="net name to mark in the table, repeated")
    parser.add_argument("--allow", action="append", default=[],
                        help="layer on which the marked nets may change, repeated; without it nothing is checked")
    arguments = parser.parse_args()
    try:
        tech_layers, lef_vias, cell_pins = read_lefs(arguments.lef)
        base = Layout(arguments.base, lef_vias)
        eco = Layout(arguments.eco, lef_vias)
        vias = {**base.vias, **eco.vias}
        changed = sorted(name for name in set(base.nets) | set(eco.nets)
                         if sorted(map(repr, base.nets.get(name, []))) != sorted(map(repr, eco.nets.get(name, []))))
        every_layer = set()
        problems = []
        print(f"{'net':40} {'base um':>9} {'ECO um':>9}  layers of the changed shapes")
        for name in changed:
            old = {repr(shape): shape for shape in base.nets.get(name, [])}
            new = {repr(shape): shape for shape in eco.nets.get(name, [])}
            moved = [old[key] for key in old.keys() - new.keys()] + [new[key] for key in new.keys() - old.keys()]
            layers = {layer for shape in moved for layer in layers_of(shape, vias)}
            every_layer |= layers
            marked = name in arguments.mark
            if marked and arguments.allow:
                problems += disallowed(base, name, [old[key] for key in old.keys() - new.keys()],
                                       arguments.allow, cell_pins)
                problems += disallowed(eco, name, [new[key] for key in new.keys() - old.keys()],
                                       arguments.allow, cell_pins)
            print(f"{name + (' *' if marked else ''):40} {length(old.values()) / base.dbu:9.2f} "
                  f"{length(new.values()) / eco.dbu:9.2f}  {' '.join(l for l in tech_layers if l in layers)}")
    except Failure as failure:
        print(f"route diff: FAIL {failure}")
        sys.exit(1)
    print(f"route diff: {len(changed)} nets differ, on "
          f"{' '.join(layer for layer in tech_layers if layer in every_layer) or 'no layer'}")
    if arguments.allow:
        marked = [name for name in changed if name in arguments.mark]
        for problem in problems:
            print(f"route diff: {problem}")
        if problems or not marked:
            print(f"route diff: FAIL {len(problems)} changed shapes of the marked nets outside "
                  f"{' '.join(arguments.allow)}" + ("" if marked else ", or no marked net changed"))
            sys.exit(1)
        print(f"route diff: the {len(marked)} marked nets that changed did so on {' '.join(arguments.allow)} "
              f"alone, with every other via pad inside a pin")


if __name__ == "__main__":
    main()
