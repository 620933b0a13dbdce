#!/usr/bin/env python3
"""Map of the BIST_STATUS fail bits to the placed memory macros, from the RTL and a DEF."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


def instances(text, module):
    """Instances of one module in RTL text: name and the port connections."""
    pattern = re.compile(rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(((?:[^;])*?)\)\s*;", re.S)
    found = {}
    for match in pattern.finditer(text):
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
        found[match.group(1)] = ports
    return found


def fail_bits(core, tap, sequencer):
    """BIST_STATUS bit of each memory instance, through its collar's fail output."""
    text = Path(core).read_text()
    memories = {}
    for module in ("sram_2p_256x32", "sram_2p_256x16"):
        memories.update(instances(text, module))
    collars = instances(text, "mbist_collar")
    if not memories or not collars:
        raise Failure(f"{core}: {len(memories)} memories and {len(collars)} collars found")

    # The sequencer registers the collars' fail bits unchanged, and the TAP captures them above done.
    if not re.search(r"\bbist_fail\s*<=\s*collar_fail\s*;", Path(sequencer).read_text()):
        raise Failure(f"{sequencer}: bist_fail is not taken from collar_fail as it stands")
    capture = re.search(r"IR_BIST_STATUS\s*:\s*dr_shift\s*<=\s*\{([^;]*)\}\s*;", Path(tap).read_text())
    if not capture:
        raise Failure(f"{tap}: no capture of BIST_STATUS")
    parts = [part.strip() for part in re.split(r",(?![^{]*\})", capture.group(1))]
    holders = [i for i, part in enumerate(parts) if part.startswith("bist_fail")]
    if len(holders) != 1 or not all(re.fullmatch(r"\w+", part) for part in parts[holders[0] + 1:]):
        raise Failure(f"{tap}: BIST_STATUS captures {{{capture.group(1)}}}, which this map cannot read")
    offset = len(parts) - holders[0] - 1

    by_output = {ports.get("a_q"): name for name, ports in memories.items()}
    bits = {}
    for collar, ports in collars.items():
        fail = re.fullmatch(r"collar_fail\[(\d+)\]", ports.get("fail", ""))
        if not fail:
            raise Failure(f"{core}: collar {collar} drives fail from '{ports.get('fail')}'")
        memory = by_output.get(ports.get("a_q"))
        if memory is None:
            raise Failure(f"{core}: collar {collar} checks {ports.get('a_q')}, which no memory drives")
        bit = int(fail.group(1)) + offset
        if bit in bits:
            raise Failure(f"{core}: fail bit {bit} is driven by {bits[bit]} and {memory}")
        bits[bit] = memory
    unchecked = sorted(set(memories) - set(bits.values()))
    if unchecked:
        raise Failure(f"{core}: no collar checks {', '.join(unchecked)}")
    return bits


def read_lef(paths):
    """Class and size in um of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and len(words) >= 2:
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


def read_def(path):
    """Units, die area and the components of a DEF."""
    units = None
    die = None
    declared = None
    components = []
    statement = []
    inside = False
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Failure(f"{path}:{number}: die area '{line.strip()}' is not a rectangle")
                    die = numbers
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] == ";":
                components.append(component(path, number, statement))
                statement = []
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if statement or len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return units, die, components


def component(path, number, words):
    if words[0] != "-" or len(words) < 4:
        raise Failure(f"{path}:{number}: unread component '{' '.join(words)}'")
    entry = {"name": words[1].replace("\\", ""), "master": words[2], "status": "UNPLACED", "at": None,
             "orientation": None}
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[i - 1] == "+":
            if words[i + 1] != "(" or words[i + 4] != ")" or words[i + 5] not in ORIENTATIONS:
                raise Failure(f"{path}:{number}: unread placement of {entry['name']}")
            entry.update(status=word, at=(int(words[i + 2]), int(words[i + 3])), orientation=words[i + 5])
    return entry


def levels(name):
    return re.split(r"[./]", name)


def build_map(def_path, lefs, core, tap, sequencer):
    bits = fail_bits(core, tap, sequencer)
    masters = read_lef(lefs)
    units, die, components = read_def(def_path)

    unknown = sorted({entry["master"] for entry in components} - set(masters))
    if unknown:
        raise Failure(f"{def_path}: no LEF for {', '.join(unknown[:5])}")
    blocks = [entry for entry in components if masters[entry["master"]]["class"] == "BLOCK"]

    problems = []
    placed = {}
    for entry in blocks:
        owners = [memory for memory in bits.values() if memory in levels(entry["name"])]
        if len(owners) != 1:
            problems.append(f"macro {entry['name']} ({entry['master']}) has no fail bit" if not owners
                            else f"macro {entry['name']} stands for {', '.join(owners)}")
            continue
        if entry["status"] == "UNPLACED":
            problems.append(f"macro {entry['name']} is not placed")
            continue
        if owners[0] in placed:
            problems.append(f"{owners[0]} has two macros, {placed[owners[0]]['name']} and {entry['name']}")
        placed[owners[0]] = entry
    for bit, memory in sorted(bits.items()):
        if memory not in placed:
            problems.append(f"fail bit {bit} ({memory}) has no placed macro in {def_path}")
    if problems:
        raise Failure("; ".join(problems))

    rows = []
    for bit, memory in sorted(bits.items()):
        entry = placed[memory]
        width, height = masters[entry["master"]]["size"] or (None, None)
        if width is None:
            raise Failure(f"no SIZE for {entry['master']}")
        if entry["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = ((entry["at"][0] - die[0]) / units, (entry["at"][1] - die[1]) / units)
        rows.append((bit, entry["name"], entry["master"], (x, y), entry["orientation"],
                     (x + width / 2, y + height / 2)))
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return rows, size


def write_map(rows, size, def_path, out):
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()[:16]
    point = lambda xy: f"{xy[0]:,.3f}, {xy[1]:,.3f}"
    lines = [
        f".. Generated by scripts/macro_map.py from the final DEF final/{Path(def_path).name} (sha256 {digest}).",
        ".. Do not edit: make fail-map writes it from the final layout.",
        "",
        f"Coordinates are in um from the south-west corner of the die, which is {size[0]:,.0f} x {size[1]:,.0f} um.",
        "The origin is the lower-left corner of the placed macro, and the orientation is the DEF's.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Fail bit",
        "     - Macro instance",
        "     - Master",
        "     - Origin x, y",
        "     - Orientation",
        "     - Centre x, y",
    ]
    for bit, name, master, origin, orientation, centre in rows:
        lines += [f"   * - {bit}", f"     - ``{name}``", f"     - ``{master}``", f"     - {point(origin)}",
                  f"     - {orientation}", f"     - {point(centre)}"]
    text = "\n".join(lines) + "\n"
    temporary = Path(str(out) + ".new")
    temporary.write_text(text)
    temporary.replace(out)


def drop(def_path, name, out):
    """Bad input: the DEF without one component, its count lowered to match."""
    kept = []
    removed = 0
    skipping = False
    with open(def_path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["-", name]:
                skipping = True
                removed += 1
            if skipping:
                skipping = words[-1:] != [";"]
                continue
            kept.append(line)
    if removed != 1:
        raise Failure(f"{def_path}: {removed} components named {name}")
    for i, line in enumerate(kept):
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            kept[i] = f"COMPONENTS {int(match.group(1)) - 1} ;\n"
    Path(out).write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("map", help="write the fail map of a DEF")
    command.add_argument("def_file")
    command.add_argument("--lefs", required=True, help="file listing the LEF views, one a line")
    command.add_argument("--core", default="rtl/oyonnax_core.sv")
    command.add_argument("--tap", default="rtl/jtag_tap.sv")
    command.add_argument("--sequencer", default="rtl/mbist.sv")
    command.add_argument("--out", required=True)
    command = commands.add_parser("drop", help="bad input: a DEF without one component")
    command.add_argument("def_file")
    command.add_argument("name")
    command.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "map":
            lefs = Path(arguments.lefs).read_text().split()
            rows, size = build_map(arguments.def_file, lefs, arguments.core, arguments.tap, arguments.sequencer)
            write_map(rows, size, arguments.def_file, arguments.out)
            print(f"fail map: {len(rows)} fail bits on {len(rows)} placed macros, {arguments.out}")
        else:
            drop(arguments.def_file, arguments.name, arguments.out)
    except (Failure, OSError, ValueError, IndexError) as failure:
        print(f"fail map: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
