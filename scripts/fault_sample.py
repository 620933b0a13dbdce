#!/usr/bin/env python3
"""A seeded draw from a pattern set's fault list, stuck-at or transition, for simulation on faulted
netlists."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_capture import PASSIVE, read_liberty, read_netlist  # noqa: E402

CLASSES = ("DT", "UT", "UU", "UR", "AU", "AB", "ND")
UNTESTABLE = ("UT", "UU", "UR")
UNDETECTED = ("AB", "ND")
KINDS = ("sa0", "sa1", "STR", "STF")
DETAIL = re.compile(r"pattern=\S+ (chain=\d+ (cycle|unload)=\d+|output=\S+)")
# the generator's cause groups at the SRAM boundary, as the fault list writes them
MEMORY_GROUPS = ("memory_macro_pins", "memory_read_data", "logic_that_only_feeds_memory_inputs")
READ_DATA, MEMORY, OBSERVED = 1, 2, 4
# pins of the scan enable, of the clocks and of the scan data, by the kit's pin names
ENABLE_PINS = ("SCE",)
CLOCK_PINS = ("CLK", "GATE_N")
SCAN_DATA_PINS = ("SCD",)


class Failure(Exception):
    pass


def read_faults(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no fault list {path}")
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split(" ")
        if len(words) < 4 or "/" not in words[0] or words[1] not in KINDS or words[2] not in CLASSES:
            raise Failure(f"{path}:{number}: unread fault line '{line}'")
        fault = {"pin": words[0], "stuck": words[1], "class": words[2], "unit": words[3],
                 "detail": " ".join(words[4:]), "line": number}
        if fault["class"] == "DT":
            if not DETAIL.fullmatch(fault["detail"]):
                raise Failure(f"{path}:{number}: detected fault without 'pattern=L chain=C cycle=K' "
                              f"or 'pattern=L chain=C unload=B'")
        faults.append(fault)
    if not faults:
        raise Failure(f"{path}: no faults")
    return faults


class Boundary:
    """Sites at the SRAM boundary: macro pins, nets that carry read data alone into the capture
    multiplexer, and cells whose fanout ends only at macro inputs. The multiplexer's select pins are
    left out, because the bypass word shows some of their faults in an ordinary capture. A detected fault's detail is its
    strobe, not its cause group, so the group comes from the netlist."""

    def __init__(self, netlist, liberty):
        ports, self.instances = read_netlist(netlist)
        self.cells = read_liberty(liberty)
        self.observed = {name for name, (direction, _) in ports.items() if direction != "input"}
        self.driver, self.loads = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in self.nets(nets):
                    if self.direction(cell, pin) in ("output", "inout"):
                        self.driver[net] = (name, pin)
                    if self.direction(cell, pin) in ("input", "inout"):
                        self.loads.setdefault(net, []).append((name, pin))
        self.sink_memo, self.source_memo = {}, {}
        sys.setrecursionlimit(100000)

    @staticmethod
    def nets(nets):
        return [] if nets is None else [nets] if isinstance(nets, str) else nets

    def direction(self, cell, pin):
        if cell in PASSIVE:
            return "input"
        if cell not in self.cells or pin not in self.cells[cell]["pins"]:
            raise Failure(f"cell {cell} has no pin {pin} in the Liberty files")
        return self.cells[cell]["pins"][pin].get("direction")

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in PASSIVE:
            return "pad"
        if cell.startswith("RM_IHPSG13_"):
            return "macro"
        liberty = self.cells[cell]
        return "state" if liberty["ff"] or liberty["latch"] or liberty["statetable"] else "gate"

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.direction(cell, pin) in ("output", "inout")
                for net in self.nets(nets)]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.direction(cell, pin) in ("input", "inout")
                for net in self.nets(nets)]

    def sinks(self, net):
        """The kinds of pin that a net's fanout ends at, through gates."""
        if net in self.sink_memo:
            return self.sink_memo[net]
        self.sink_memo[net] = 0
        reach = OBSERVED if net in self.observed else 0
        for name, pin in self.loads.get(net, []):
            kind = self.kind(name)
            if kind == "macro":
                reach |= MEMORY
            elif kind == "state":
                reach |= READ_DATA if pin == "D" and (".a_q[" in name or ".b_q[" in name) else OBSERVED
            elif kind == "pad":
                reach |= OBSERVED
            else:
                for output in self.outputs(name):
                    reach |= self.sinks(output)
        self.sink_memo[net] = reach
        return reach

    def read_data(self, net):
        """Whether a net carries read data alone: driven from a macro output through gates that take
        nothing else, as the buffers before the capture multiplexer do."""
        if net not in self.source_memo:
            self.source_memo[net] = False
            driver = self.driver.get(net)
            kind = self.kind(driver[0]) if driver else None
            sources = self.inputs(driver[0]) if kind == "gate" else []
            self.source_memo[net] = kind == "macro" or bool(sources) and all(map(self.read_data, sources))
        return self.source_memo[net]

    def group(self, site):
        name, _, pin = site.rpartition("/")
        if name not in self.instances:
            raise Failure(f"fault site {site}: no instance {name} in the netlist")
        # the generator's rule, which takes in the tie cells of the macro's unused pins
        if ".u_macro" in name or self.kind(name) == "macro":
            return "memory_macro_pins"
        cell, pins = self.instances[name]
        bus = re.fullmatch(r"(\S+)\[(\d+)\]", pin)
        if isinstance(pins.get(pin), str):
            net = pins[pin]
        elif bus and isinstance(pins.get(bus.group(1)), list):
            net = pins[bus.group(1)][len(pins[bus.group(1)]) - 1 - int(bus.group(2))]
        else:
            raise Failure(f"fault site {site}: {cell} {name} has no connected pin {pin}")
        entering = self.direction(cell, pin) == "input"
        state = self.kind(name) == "state"
        if entering:
            capture = pin == "D" and (".a_q[" in name or ".b_q[" in name)
            reach = (READ_DATA if capture else OBSERVED) if state else self.sinks_of(name)
        else:
            reach = self.sinks(net)
        if reach == READ_DATA and self.read_data(net):
            return "memory_read_data"
        if not state and self.sinks_of(name) == MEMORY:
            return "logic_that_only_feeds_memory_inputs"
        return None

    def sinks_of(self, name):
        reach = 0
        for output in self.outputs(name):
            reach |= self.sinks(output)
        return reach


def read_members(path):
    """The sites of each collapsed fault's class, from the uncollapsed list."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no uncollapsed fault list {path}")
    members = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#"):
            continue
        words = line.split()
        representative = re.fullmatch(r"(\S+/\S+)_(sa[01])", words[3]) if len(words) == 4 else None
        if not representative or words[1] not in ("sa0", "sa1"):
            raise Failure(f"{path}:{number}: unread fault line '{line}'")
        members.setdefault(representative.groups(), []).append(words[0])
    return members


def spread(faults, count, generator, what):
    """Round robin over the units in sorted order, each unit's faults in a random order."""
    by_unit = {}
    for fault in faults:
        by_unit.setdefault(fault["unit"], []).append(fault)
    if len(faults) < count:
        raise Failure(f"{len(faults)} {what} faults in the list, {count} wanted")
    for unit in sorted(by_unit):
        generator.shuffle(by_unit[unit])
    drawn = []
    while len(drawn) < count:
        for unit in sorted(by_unit):
            if by_unit[unit] and len(drawn) < count:
                drawn.append(by_unit[unit].pop())
    return drawn


def on_pins(fault, names):
    return fault["pin"].rsplit("/", 1)[1] in names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults")
    parser.add_argument("out")
    parser.add_argument("--detected", type=int, default=20)
    parser.add_argument("--untestable", type=int, default=10)
    parser.add_argument("--au", type=int, default=5, help="faults of class AU, untestable under the procedure")
    parser.add_argument("--undetected", type=int, default=0, help="faults of class AB or ND")
    parser.add_argument("--memory", type=int, default=0, help="detected faults on macro pins, read data or cells "
                        "that only feed SRAM inputs, besides --detected")
    parser.add_argument("--enable", type=int, default=0, help="detected slow falls (STF) on SCE pins, besides --detected")
    parser.add_argument("--clock", type=int, default=0, help="detected slow falls on clock pins, besides --detected")
    parser.add_argument("--clock-untestable", type=int, default=0, help="slow falls on clock pins of a class other "
                        "than DT, besides --untestable and --au")
    parser.add_argument("--scan-data", type=int, default=0, help="detected faults on scan data pins (SCD), as many "
                        "as the list has up to this count")
    parser.add_argument("--netlist", help="the netlist that places a detected fault at the SRAM boundary")
    parser.add_argument("--members", help="the uncollapsed fault list, whose sites of a class all count")
    parser.add_argument("--liberty", nargs="+", help="the Liberty files of the netlist's cells")
    parser.add_argument("--seed", type=int)
    arguments = parser.parse_args()
    if arguments.memory and not (arguments.netlist and arguments.liberty and arguments.members):
        parser.error("--memory needs --netlist, --liberty and --members")
    seed = arguments.seed if arguments.seed is not None else int(time.time()) % 100000
    try:
        faults = read_faults(arguments.faults)
        generator = random.Random(seed)
        memory = []
        found = {}
        if arguments.memory:
            boundary = Boundary(arguments.netlist, arguments.liberty)
            members = read_members(arguments.members)

            def group_of(fault):
                sites = members.get((fault["pin"], fault["stuck"]), [fault["pin"]])
                groups = set(map(boundary.group, sites))
                return next((group for group in MEMORY_GROUPS if group in groups), None)

            listed = [fault for fault in faults if fault["detail"] in MEMORY_GROUPS]
            placed = sum(1 for fault in listed if group_of(fault))
            for fault in faults:
                if fault["class"] == "DT":
                    group = group_of(fault)
                    if group:
                        fault["group"] = group
                        found[group] = found.get(group, 0) + 1
            memory = spread([fault for fault in faults if "group" in fault], arguments.memory, generator,
                            "detected SRAM boundary")
        chosen = {id(fault) for fault in memory}
        falls = [fault for fault in faults if fault["stuck"] == "STF"]
        enable = spread([fault for fault in falls if fault["class"] == "DT" and on_pins(fault, ENABLE_PINS)],
                        arguments.enable, generator, "detected SCE slow fall") if arguments.enable else []
        clock = spread([fault for fault in falls if fault["class"] == "DT" and on_pins(fault, CLOCK_PINS)],
                       arguments.clock, generator, "detected clock-pin slow fall") if arguments.clock else []
        clock_untestable = spread([fault for fault in falls if fault["class"] != "DT" and on_pins(fault, CLOCK_PINS)],
                                  arguments.clock_untestable, generator,
                                  "undetected clock-pin slow fall") if arguments.clock_untestable else []
        credited = [fault for fault in faults if fault["class"] == "DT" and on_pins(fault, SCAN_DATA_PINS)]
        scan_data = spread(credited, min(arguments.scan_data, len(credited)), generator,
                           "detected scan data") if arguments.scan_data else []
        groups = enable + clock + clock_untestable + scan_data
        chosen |= {id(fault) for fault in groups}
        detected = spread([fault for fault in faults if fault["class"] == "DT" and id(fault) not in chosen],
                          arguments.detected, generator, "detected")
        untestable = spread([fault for fault in faults if fault["class"] in UNTESTABLE and id(fault) not in chosen],
                            arguments.untestable, generator, "UT, UU or UR")
        procedure = spread([fault for fault in faults if fault["class"] == "AU" and id(fault) not in chosen],
                           arguments.au, generator, "AU")
        undetected = spread([fault for fault in faults if fault["class"] in UNDETECTED], arguments.undetected,
                            generator, "AB or ND") if arguments.undetected else []
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/fault_sample.py from {arguments.faults}, seed {seed}\n")
        out.write("# pin, fault, class, unit and the detail of a detected fault\n")
        if arguments.memory:
            out.write(f"# faults {len(detected) + 1} to {len(detected) + len(memory)}: detected at the SRAM boundary\n")
        first = len(detected) + len(memory) + len(untestable) + len(procedure) + len(undetected) + 1
        for count, what in ((len(enable), "detected slow falls on SCE pins"), (len(clock), "detected slow falls on clock pins"),
                            (len(clock_untestable), "undetected slow falls on clock pins"),
                            (len(scan_data), "detected faults on scan data pins")):
            if count:
                out.write(f"# faults {first} to {first + count - 1}: {what}\n")
                first += count
        for fault in detected + memory + untestable + procedure + undetected + groups:
            detail = fault["detail"] if fault["class"] == "DT" else "-"
            out.write(" ".join([fault["pin"], fault["stuck"], fault["class"], fault["unit"], detail]) + "\n")
    units = sorted({fault["unit"] for fault in detected})
    print(f"seed {seed}: {len(detected)} detected faults from {len(units)} units, {len(untestable)} "
          f"untestable ones and {len(procedure)} of class AU"
          f"{f', {len(undetected)} of class AB or ND' if undetected else ''}, of {len(faults)} in {arguments.faults}")
    if arguments.enable or arguments.clock or arguments.clock_untestable:
        print(f"and {len(enable)} detected slow falls on SCE pins, {len(clock)} detected and {len(clock_untestable)} "
              f"undetected slow falls on clock pins")
    if arguments.scan_data:
        print(f"and {len(scan_data)} detected faults on scan data pins, of {len(credited)} that the list credits")
    if arguments.memory:
        groups = ", ".join(f"{found.get(group, 0)} {group}" for group in MEMORY_GROUPS)
        print(f"and {len(memory)} detected faults at the SRAM boundary from "
              f"{len({fault['unit'] for fault in memory})} units, of {sum(found.values())} detected there ({groups}); "
              f"the netlist places {placed} of the {len(listed)} undetected faults that the list groups at the "
              f"boundary there")


if __name__ == "__main__":
    main()
