#!/usr/bin/env python3
"""Routed nets that differ between a base layout and its metal ECO, with wire length and layers."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# via masters and their layers

def lef_vias(paths):
    vias = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no LEF {path}")
        via = None
        for line in path.read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            keyword = words[0].upper() if words else ""
            if len(words) >= 2 and keyword == "VIA":
                via = words[1]
                vias[via] = []
            elif via and len(words) >= 2 and keyword == "LAYER":
                if words[1] not in vias[via]:
                    vias[via].append(words[1])
            elif via and keyword == "END" and words[1:2] == [via]:
                via = None
    return vias


def def_vias(lines, tech_layers):
    """Vias that the DEF defines in its VIAS section, by their layers."""
    vias = {}
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
            continue
        if inside and words[:2] == ["END", "VIAS"]:
            break
        if inside:
            text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "+ LAYERS" in " ".join(words):
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
        if "VIARULE" in words and not layers:
            raise Failure(f"via {words[1]} gives no layers")
        vias[words[1]] = [layer for layer in tech_layers if layer in layers]
    return vias


def tech_layer_order(path):
    order = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "LAYER" and words[1] not in order:
            order.append(words[1])
    return order


# routes

def read_routes(path, lef_via_layers, tech_layers):
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    lines = path.read_text().splitlines()
    vias = dict(lef_via_layers)
    vias.update(def_vias(lines, tech_layers))
    try:
        start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    except StopIteration:
        raise Failure(f"{path} has no NETS")
    nets = {}
    statement = []
    for line in lines[start + 1:]:
        if line.strip() == "END NETS":
            break
        statement.append(line)
        if line.rstrip().endswith(";"):
            name, shapes = read_net(" ".join(statement), vias, path)
            nets[name] = shapes
            statement = []
    else:
        raise Failure(f"{path}: NETS has no END")
    return nets


def read_net(text, vias, path):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise Failure(f"{path}: unread net statement '{text[:80]}'")
    name = unescape(tokens[1])
    shapes = []
    index = 2
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes.append(("wire", layer, min(point, (x, y)), max(point, (x, y))))
            point = (x, y)
            index = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append(("patch", layer, point, tuple(values)))
            index += 7
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("STYLE", "MASK", "TAPERRULE"):
            index += 2
        elif token in ("+", ";"):
            layer = None
            index += 1
        else:
            if token not in vias:
                raise Failure(f"{path}: net {name}: unknown via or item '{token}'")
            shapes.append(("via", token, point, None))
            index += 1
    return name, shapes


def layers_of(shape, vias):
    if shape[0] == "via":
        return vias[shape[1]]
    return [shape[1]]


def length(shapes):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for kind, layer, a, b in shapes if kind == "wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="the base's final DEF")
    parser.add_argument("eco", type=Path, help="the ECO's final DEF")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--mark", action="append", default=[], help="net name to mark in the table, repeated")
    arguments = parser.parse_args()
    try:
        tech_layers = tech_layer_order(arguments.tech_lef)
        lef_via_layers = lef_vias([arguments.tech_lef])
        base = read_routes(arguments.base, lef_via_layers, tech_layers)
        eco = read_routes(arguments.eco, lef_via_layers, tech_layers)
        vias = dict(lef_via_layers)
        for path in (arguments.base, arguments.eco):
            vias.update(def_vias(path.read_text().splitlines(), tech_layers))
    except Failure as failure:
        print(f"route diff: FAIL {failure}")
        sys.exit(1)

    changed = sorted(name for name in set(base) | set(eco)
                     if sorted(map(repr, base.get(name, []))) != sorted(map(repr, eco.get(name, []))))
    every_layer = set()
    print(f"{'net':40} {'base um':>9} {'ECO um':>9}  layers of the changed shapes")
    for name in changed:
        old = base.get(name, [])
        new = eco.get(name, [])
        old_set = {repr(shape): shape for shape in old}
        new_set = {repr(shape): shape for shape in new}
        moved = [old_set[key] for key in old_set.keys() - new_set.keys()] + \
            [new_set[key] for key in new_set.keys() - old_set.keys()]
        layers = {layer for shape in moved for layer in layers_of(shape, vias)}
        every_layer |= layers
        mark = " *" if name in arguments.mark else ""
        print(f"{name + mark:40} {length(old) / arguments.dbu:9.2f} {length(new) / arguments.dbu:9.2f}  "
              f"{' '.join(layer for layer in tech_layers if layer in layers)}")
    print(f"route diff: {len(changed)} nets differ, on "
          f"{' '.join(layer for layer in tech_layers if layer in every_layer) or 'no layer'}")


if __name__ == "__main__":
    main()
