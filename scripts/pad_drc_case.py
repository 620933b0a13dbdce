#!/usr/bin/env python3
"""Bond pad against I/O cell: a small case for the kit's DRC deck, and the chip's Pad.fR markers by pad."""

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

KIT_DECK = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
PAD_GDS = PLATFORM / "gds/sg13g2_io.gds"
BOND_GDS = PLATFORM / "gds/bondpad_70x70.gds"
PAD_LEF = PLATFORM / "lef/sg13g2_io.lef"
BOND_LEF = PLATFORM / "lef/bondpad_70x70.lef"
BOND_MASTER = "bondpad_70x70"
BOND_SIZE = 70.0
TOP = "pad_drc_case"

# Pad.fR asks 7 um of metal beyond the pad's dfpad on every metal that leaves it.
EXIT_LENGTH = 7.0
EXIT_METALS = {"M2": (10, 0), "M3": (30, 0), "M4": (50, 0), "M5": (67, 0), "TM1": (126, 0), "TM2": (134, 0)}
PORT_LAYER = (67, 0)

DEF_ORIENT = {"N": kdb.DTrans.R0, "W": kdb.DTrans.R90, "S": kdb.DTrans.R180, "E": kdb.DTrans.R270,
              "FN": kdb.DTrans.M90, "FS": kdb.DTrans.M0, "FW": kdb.DTrans.M45, "FE": kdb.DTrans.M135}

PAD_KIND = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output", "sg13g2_IOPadInOut16mA": "bidirectional",
            "sg13g2_IOPadTriOut16mA": "tri-state", "sg13g2_IOPadVdd": "supply", "sg13g2_IOPadVss": "supply",
            "sg13g2_IOPadIOVdd": "supply", "sg13g2_IOPadIOVss": "supply", "sg13g2_Corner": "corner"}


def kind_of(master):
    if master.startswith("sg13g2_Filler"):
        return "filler"
    return PAD_KIND.get(master, master)


def lef_sizes(*paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path, sizes):
    """Pad ring components of a DEF as (name, master, transform in um)."""
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orient = match.groups()

            # A DEF location is the lower left corner of the turned outline.
            rotation = kdb.DTrans(DEF_ORIENT[orient])
            corner = (rotation * kdb.DBox(0, 0, *sizes[master])).p1
            shift = kdb.DVector(int(x) / units - corner.x, int(y) / units - corner.y)
            components.append((name, master, kdb.DTrans(shift) * rotation))
    if not components:
        sys.exit(f"pad_drc_case: no pad ring components in {path}")
    return components


def bond_placement(components):
    """The bond pad's transform in its pad cell's frame, which must be the same for every pad."""
    placed = {name: trans for name, _, trans in components}
    relations = collections.Counter()
    for name, master, trans in components:
        if master == BOND_MASTER:
            pad = name.removeprefix("IO_BOND_")
            if pad not in placed:
                sys.exit(f"pad_drc_case: bond pad {name} has no pad cell {pad} in the DEF")
            relations[str(placed[pad].inverted() * trans)] += 1
    if len(relations) != 1:
        sys.exit(f"pad_drc_case: the bond pads sit in {len(relations)} ways on their pads: {dict(relations)}")
    return kdb.DTrans.from_s(next(iter(relations)))


def exit_band(pad_trans, bond_trans, pad_width):
    """The first 7 um of the pad cell behind its outer edge, as wide as the bond pad over it."""
    bond = bond_trans * kdb.DBox(0, 0, BOND_SIZE, BOND_SIZE)
    return pad_trans * kdb.DBox(max(bond.left, 0.0), 0.0, min(bond.right, pad_width), EXIT_LENGTH)


def build_case(output, masters, fillers, bond_trans):
    layout = kdb.Layout()
    layout.read(str(PAD_GDS))
    layout.read(str(BOND_GDS))
    top = layout.create_cell(TOP)
    port = layout.layer(*PORT_LAYER)
    bond = layout.cell(BOND_MASTER)

    # bond pad with 7 um of exit metal on each of its metals
    neck = layout.create_cell(f"{BOND_MASTER}_exit")
    neck.insert(kdb.DCellInstArray(bond.cell_index(), kdb.DTrans()))
    for layer in EXIT_METALS.values():
        neck.shapes(layout.layer(*layer)).insert(kdb.DBox(0, BOND_SIZE, BOND_SIZE, BOND_SIZE + EXIT_LENGTH))

    cases = []

    def place(name, pieces, origin):
        outline = kdb.DBox()
        for cell, trans in pieces:
            moved = kdb.DTrans(origin) * trans
            top.insert(kdb.DCellInstArray(cell.cell_index(), moved))
            outline += moved * cell.dbbox()
            if cell.name == BOND_MASTER:
                # the port that the floorplan puts on the bond pad's Metal5
                top.shapes(port).insert(moved * kdb.DBox(0, 0, BOND_SIZE, BOND_SIZE))
        cases.append({"name": name, "origin": [origin.x, origin.y], "box": [outline.left, outline.bottom,
                                                                            outline.right, outline.top]})

    # row 1: each pad with its bond pad as the DEF has it, and one with a 7 um exit
    x = 0.0
    for master in masters:
        place(f"bonded/{master}", [(layout.cell(master), kdb.DTrans()), (bond, bond_trans)], kdb.DVector(x, 80))
        x += 120.0
    exit_master = "sg13g2_IOPadIn" if "sg13g2_IOPadIn" in masters else masters[0]
    exit_trans = kdb.DTrans(kdb.DVector(0, -EXIT_LENGTH)) * bond_trans
    place(f"exit/{exit_master}", [(layout.cell(exit_master), kdb.DTrans()), (neck, exit_trans)], kdb.DVector(x, 80))

    # row 2: each cell alone
    x = 0.0
    for master in masters + [BOND_MASTER]:
        place(f"alone/{master}", [(layout.cell(master), kdb.DTrans())], kdb.DVector(x, 320))
        x += 120.0

    # row 3: corner and fillers alone
    x = 0.0
    for master in ["sg13g2_Corner"] + fillers:
        place(f"alone/{master}", [(layout.cell(master), kdb.DTrans())], kdb.DVector(x, 560))
        x += 220.0 if master == "sg13g2_Corner" else 40.0

    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            cell.delete()
    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(str(output), save)
    return cases


def run_deck(gds, top, report, log, threads, switches):
    # The deck takes a relative report path from somewhere else than our working folder.
    report, log = report.resolve(), log.resolve()
    command = ["klayout", "-b", "-r", str(KIT_DECK), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}",
               "-rd", "no_recommended=false"] + [item for switch in switches for item in ("-rd", switch)]
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = log.read_text() if log.exists() else ""
    if result.returncode != 0 or "completed in" not in text or not report.exists():
        sys.exit(f"pad_drc_case: the kit's deck did not finish (exit {result.returncode}), see {log}")
    print(f"kit deck on {gds.name}: {time.time() - start:.0f} s, {report}")


def markers(report):
    database = krdb.ReportDatabase()
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        shapes = []
        for value in item.each_value():
            if value.is_box():
                shapes.append(value.box())
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
        if not shapes:
            sys.exit(f"pad_drc_case: a {rule} marker in {report} has no shape that can be read")
        found.append((rule, shapes[0]))
    return found


def judge_case(report, cases, bond_trans, sizes):
    """Every bonded pad shows Pad.fR on each exit metal, inside its exit band, and nothing else is marked."""
    counts = collections.defaultdict(collections.Counter)
    faults = []
    for rule, box in markers(report):
        owner = next((case for case in cases if kdb.DBox(*case["box"]).enlarged(10, 10).contains(box.center())), None)
        if owner is None:
            faults.append(f"{rule} at {box} lies in no case")
            continue
        name = owner["name"]
        counts[name][rule] += 1
        if not name.startswith("bonded/"):
            faults.append(f"{name}: {rule} at {box}")
            continue
        master = name.split("/", 1)[1]
        band = exit_band(kdb.DTrans(kdb.DVector(*owner["origin"])), bond_trans, sizes[master][0])
        if not rule.startswith("Pad.fR_") or not box.inside(band.enlarged(0.001, 0.001)):
            faults.append(f"{name}: {rule} at {box}, outside the exit band {band}")

    for case in cases:
        rules = counts.get(case["name"], {})
        if case["name"].startswith("bonded/"):
            missing = [metal for metal in EXIT_METALS if f"Pad.fR_{metal}" not in rules]
            if missing:
                faults.append(f"{case['name']}: no Pad.fR on {' '.join(missing)}, so the bond pad does not "
                              "meet the pad cell's exit metal as the chip has it")
        detail = " ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
        print(f"case {case['name']:<34} {sum(rules.values()):4d}  {detail}")
    return counts, faults


def chip_count(args, sizes, bond_trans, case_counts):
    """The pad table of the kit's deck on the chip, each marker given to the pad whose exit band holds it."""
    report = args.out / "chip_pad.lyrdb"
    run_deck(args.chip.resolve(), args.chip_top, report, args.out / "chip_pad.log", args.threads,
             ["tables=pad", "no_feol=true", "no_beol=true", "no_offgrid=true", "no_angle=true", "no_pin=true",
              "no_forbidden=true", f"run_mode={args.mode}"])
    components = [entry for entry in def_components(args.def_file, sizes) if entry[1] != BOND_MASTER]
    bands = [(name, master, exit_band(trans, bond_trans, sizes[master][0]))
             for name, master, trans in components if master.startswith("sg13g2_IOPad")]
    outlines = [(name, master, trans * kdb.DBox(0, 0, *sizes[master])) for name, master, trans in components]

    by_pad = collections.Counter()
    by_kind = collections.defaultdict(collections.Counter)
    faults = []
    found = markers(report)
    for rule, box in found:
        owner = next((entry for entry in bands if box.inside(entry[2].enlarged(0.001, 0.001))), None)
        if owner is None or not rule.startswith("Pad.fR_"):
            cell = next((entry for entry in outlines if entry[2].overlaps(box)), None)
            faults.append(f"chip: {rule} at {box}" + (f" on {cell[0]} ({cell[1]})" if cell else ""))
            continue
        by_pad[owner[0]] += 1
        by_kind[kind_of(owner[1])][rule] += 1

    print(f"chip {args.chip}: {len(found)} markers")
    print(f"{'kind':<14} {'master':<24} {'cells':>5} {'markers':>7} {'each':>5} {'case':>5}")
    masters = sorted({master for _, master, _ in outlines}, key=lambda name: (kind_of(name), name))
    for master in masters:
        cells = [name for name, entry, _ in outlines if entry == master]
        total = sum(by_pad[name] for name in cells)
        case = sum(case_counts.get(f"bonded/{master}", {}).values())
        each = sorted({by_pad[name] for name in cells})
        print(f"{kind_of(master):<14} {master:<24} {len(cells):5d} {total:7d} {'/'.join(map(str, each)):>5} {case:5d}")
        if each != [case]:
            faults.append(f"chip: {master} has {each} markers a cell, the case {case}")
    for kind, rules in sorted(by_kind.items()):
        print(f"kind {kind:<14} {sum(rules.values()):4d}  " + " ".join(f"{r} {n}" for r, n in sorted(rules.items())))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        default=pathlib.Path("build/flow/final/oyonnax.def"))
    parser.add_argument("--bond-offset", help="x,y in um: the bond pad here in its pad's frame, not as in the DEF")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", choices=["flat", "deep"], default="flat")
    parser.add_argument("--chip", type=pathlib.Path, help="the chip's GDS, from the same DEF, to count by pad")
    parser.add_argument("--chip-top", default="oyonnax")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # placement from the DEF
    sizes = lef_sizes(PAD_LEF, BOND_LEF)
    components = def_components(args.def_file, sizes)
    bond_trans = bond_placement(components)
    print(f"bond pad in its pad cell's frame: {bond_trans} (from {args.def_file})")
    if args.bond_offset:
        x, y = (float(value) for value in args.bond_offset.split(","))
        bond_trans = kdb.DTrans(kdb.DVector(x, y) - bond_trans.disp) * bond_trans
        print(f"bond pad moved to {bond_trans}")
    masters = sorted({master for _, master, _ in components if master.startswith("sg13g2_IOPad")})
    fillers = sorted({master for _, master, _ in components if master.startswith("sg13g2_Filler")},
                     key=lambda name: int(name.removeprefix("sg13g2_Filler")))

    # the kit's main deck on the case: front and back end, recommended rules on
    gds = args.out / "case.gds"
    cases = build_case(gds, masters, fillers, bond_trans)
    (args.out / "cases.json").write_text(json.dumps(cases, indent=1) + "\n")
    run_deck(gds.resolve(), TOP, args.out / "case.lyrdb", args.out / "case.log", args.threads,
             [f"run_mode={args.mode}"])
    case_counts, faults = judge_case(args.out / "case.lyrdb", cases, bond_trans, sizes)

    if args.chip:
        faults += chip_count(args, sizes, bond_trans, case_counts)

    for fault in faults:
        print(f"unexpected: {fault}")
    print(f"pad_drc_case: {'FAIL' if faults else 'PASS'}, {len(faults)} unexpected")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
