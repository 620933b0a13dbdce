#!/usr/bin/env python3
"""Map of the spare clusters, the revision tie pairs and the macros on the placed layout."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path):
    units = None
    die = None
    macros, spares, revision = [], [], []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            fields = line.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            if master.startswith("RM_IHPSG13"):
                macros.append((name, master, x, y, place.group(3)))
            elif name.startswith("spare_"):
                spares.append((x, y))
            elif ".u_revision." in name:
                revision.append((x, y))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, macros, spares, revision


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macro-size", action="append", default=[], help="MASTER=WIDTHxHEIGHT in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, macros, spares, revision = read_def(args.def_file)
    if not spares:
        sys.exit("no spare cells in the layout")
    sizes = {}
    for item in args.macro_size:
        master, size = item.split("=")
        width, height = size.split("x")
        sizes[master] = (float(width), float(height))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "spare", "revision"], 1)}
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
    # Each spare cell drawn 12 um square, so that a cluster reads at this scale
    mark = 6 * units
    for kind, points in (("spare", spares), ("revision", revision)):
        for x, y in points:
            top.shapes(layers[kind]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.load_layout_from = None
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    colours = {"die": 0x808080, "macro": 0x40a040, "spare": 0xff3030, "revision": 0x3080ff}
    for number, name in enumerate(["die", "macro", "spare", "revision"], 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name in ("spare", "revision") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 700, 900)
    print(f"{len(spares)} spare cells and {len(revision)} revision ties drawn to {args.out}")


if __name__ == "__main__":
    main()
