#!/usr/bin/env python3
"""Brute-force stuck-at answers for the small scan circuit, written to expected.txt for the pattern
generator's test. Every uncollapsed fault is held in the netlist and simulated with the scan capture
model over a chain flush and over every flop load and data-pin level of a capture cycle and of a
reset capture. A clocked flop outside the chains is unknown after the load. It takes a few minutes,
so it is run only when a circuit changes."""

import argparse
import itertools
import multiprocessing
import re
import sys
import tempfile
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from scan_capture import CLOCKS, X, Design, Failure, Function, TIE_CELLS, chain_elements, held_flops, \
    read_liberty, read_netlist  # noqa: E402

PASSIVE = re.compile(r"bondpad_70x70$|sg13g2_Corner$|sg13g2_Filler\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PAD = "sg13g2_IOPadOut16mA"
CONTROLS = {"test_mode": 1, "rst_n": 1, "spi_cs_n": 0}

# Fault counts of small.v by the collapsing rules, worked out by hand. Another circuit gives its own
# with --counts.
#
# Uncollapsed, two faults a pin:
#   8 input pads (p2c)                            16
#   3 output pads (c2p)                            6
#   9 scan flops (Q CLK D RESET_B SCD SCE)       108
#   clock gate (CLK GATE SCE GCLK)                 8
#   lockup latch (D GATE_N RESET_B Q)              8
#   2 and2, 4 nand2, 2 nor2, 2 xor2, 2 xnor2, or2 78   (13 cells of 3 pins)
#   4 mux2 (A0 A1 S X)                            32
#   a21oi (A1 A2 B1 Y)                             8
#   inv                                            4
#   tielo, tiehi                                   4
#   the tie-high with its output open              2
#   spare cluster: scan flop 12, nand2 nor2 xor2 18, inv 4, mux2 8, a21o 8, buf 4, three ties 6
#                                                 60
#   total                                        334
# The antenna diode, the bond pads, the corner, the filler and the supply pad carry none.
#
# Joins, each of which merges two classes because no join path closes a loop:
#   nets with one load, both values: spi_cs_n_core, clock_enable, the 9 D nets, tie_low, select,
#   tdo_sum, tdo_core, scan_out_0, scan_out_1, soft_enable, soft_reset_n, soft_q and the latch's
#   tie and output nets (22 nets)                                                              44
#   controlling inputs: each and2 A0 B0, each nand2 A0 B0, each nor2 A1 B1, or2 A1 B1,
#   a21oi B1 sa1, inv A0 A1                                         4 + 8 + 4 + 2 + 1 + 2 = 21
#   in the spare cluster: nand2 A0 B0, nor2 A1 B1, inv A0 A1, a21o B1 sa1, buf A0 A1
#                                                                   2 + 2 + 2 + 1 + 2 = 9
# The spare cluster's tie nets have several loads and its outputs none, so it adds no net join.
# Collapsed: 334 - 44 - 21 - 9 = 260.
#
# tests/cases/atpg_small_nonscan/nonscan.v takes the spare flop, xor and nor into its logic and drops
# u_tdo_inv: 330 uncollapsed. Its nets status_d and status_q have one load each (48 net joins), and
# the inverter's two controlling joins go (28), so it has 330 - 48 - 28 = 254 collapsed. The unheld
# copies that scripts/scan_flush.py writes only move a pin onto a net of many loads: 334 and 260.
UNCOLLAPSED = 334
COLLAPSED = 260


# Faults and their classes

def fault_pins(instances, cells):
    """(instance, pin, direction) of every pin that carries faults."""
    result = []
    for name, (cell_name, pins) in sorted(instances.items()):
        if PASSIVE.match(cell_name):
            continue
        if cell_name not in cells:
            raise Failure(f"{name}: cell {cell_name} has no Liberty view")
        directions = {pin: attributes.get("direction") for pin, attributes in cells[cell_name]["pins"].items()}
        if not any(direction in ("output", "inout") for direction in directions.values()):
            continue
        for pin, direction in sorted(directions.items()):
            if direction not in ("input", "output", "inout") or ("IOPad" in cell_name and pin == "pad"):
                continue
            if isinstance(pins.get(pin), list):
                raise Failure(f"{name}/{pin}: a bus pin, which this oracle does not take")
            if direction == "input" and pins.get(pin) is None:
                raise Failure(f"{name}/{pin}: an unconnected input")
            result.append((name, pin, "input" if direction == "input" else "output"))
    return result


def collapse(instances, cells, pins):
    """Equivalence classes by the two rules: a net with one load joins its driver's output fault to
    the load's input fault of the same value, and an input level that alone fixes a single-output
    combinational cell joins that input fault to the output fault it fixes."""
    parent = {}

    def find(fault):
        while parent[fault] != fault:
            fault = parent[fault]
        return fault

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    for name, pin, _ in pins:
        for value in (0, 1):
            parent[(name, pin, value)] = (name, pin, value)

    driver = {}
    loads = defaultdict(list)
    for name, pin, direction in pins:
        net = instances[name][1].get(pin)
        if direction == "input":
            loads[net].append((name, pin))
        elif net is not None:
            driver[net] = (name, pin)
    for net, (name, pin) in driver.items():
        if len(loads[net]) == 1:
            load, load_pin = loads[net][0]
            for value in (0, 1):
                join((name, pin, value), (load, load_pin, value))

    by_instance = defaultdict(list)
    for name, pin, direction in pins:
        by_instance[name].append((pin, direction))
    for name, entries in by_instance.items():
        cell_name = instances[name][0]
        cell = cells[cell_name]
        outputs = [pin for pin, direction in entries if direction == "output"]
        if len(outputs) != 1 or len(entries) == 1 or cell["ff"] or cell["latch"] or cell["statetable"] \
                or "IOPad" in cell_name:
            continue
        function = Function(cell["pins"][outputs[0]]["function"])
        for index, pin in enumerate(function.pins):
            for value in (0, 1):
                results = {function(*levels) for levels in itertools.product((0, 1), repeat=len(function.pins))
                           if levels[index] == value}
                if len(results) == 1:
                    join((name, pin, value), (name, outputs[0], results.pop()))
    return {fault: find(fault) for fault in parent}


def observed_structurally(instances, pins, held, nonscan=()):
    """Pins with a path to a flop, the clock gate or an output pad, and the flops outside the chains
    that are sinks. A held flop is never clocked, so only its RESET_B passes on to its Q, and none of
    its pins is a sink. A flop outside the chains is a sink only where its Q reaches one."""
    loads = defaultdict(list)
    for name, pin, direction in pins:
        if direction == "input" and (name not in held or pin == "RESET_B"):
            loads[instances[name][1][pin]].append(name)
    sinks = {name for name, (cell_name, _) in instances.items()
             if (SCAN_FLOP.match(cell_name) and name not in held and name not in nonscan)
             or CLOCK_GATE.match(cell_name) or cell_name == OUTPUT_PAD}
    outputs_of = defaultdict(list)
    for name, pin, direction in pins:
        if direction == "output" and instances[name][1].get(pin) is not None:
            outputs_of[name].append(instances[name][1][pin])

    def reaches(nets):
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads[net]:
                if load in sinks:
                    return True
                if load not in nonscan:
                    pending.extend(outputs_of[load])
        return False

    waiting = set(nonscan)
    while any(reaches(outputs_of[name]) for name in waiting):
        found = {name for name in waiting if reaches(outputs_of[name])}
        sinks |= found
        waiting -= found

    result = set()
    for name, pin, direction in pins:
        if direction == "input" and name in sinks:
            result.add((name, pin))
        elif (name in held and pin != "RESET_B" or name in nonscan) and direction == "input":
            continue
        elif reaches(outputs_of[name] if direction == "input" else [instances[name][1].get(pin)]):
            result.add((name, pin))
    return result, sorted(sinks & set(nonscan))


def spare_cells(instances, cells):
    """Cells whose every input is driven by a tie cell and whose every output drives nothing, and
    the tie cells that drive only those: the spare cells, by structure."""
    directions = {name: {pin: attributes.get("direction") for pin, attributes in cells[cell_name]["pins"].items()}
                  for name, (cell_name, _) in instances.items() if cell_name in cells}
    drivers, loads = {}, defaultdict(list)
    for name, pins in directions.items():
        for pin, direction in pins.items():
            net = instances[name][1].get(pin)
            if net is None or direction not in ("input", "output"):
                continue
            if direction == "output":
                drivers[net] = name
            else:
                loads[net].append(name)
    tie_nets = {net for net, name in drivers.items() if instances[name][0] in TIE_CELLS}
    spares = set()
    for name, pins in directions.items():
        inputs = [instances[name][1].get(pin) for pin, direction in pins.items() if direction == "input"]
        outputs = [instances[name][1].get(pin) for pin, direction in pins.items() if direction == "output"]
        if inputs and all(net in tie_nets for net in inputs) and all(not loads.get(net) for net in outputs):
            spares.add(name)
    for net in tie_nets:
        if loads[net] and all(name in spares for name in loads[net]):
            spares.add(drivers[net])
    return spares


def name_open_outputs(instances, pins):
    """The instances with a net of its own on every open output pin, so that the simulation gives
    the pin a level."""
    named = {name: (cell_name, dict(connections)) for name, (cell_name, connections) in instances.items()}
    for index, (name, pin, direction) in enumerate(pins):
        if direction == "output" and named[name][1].get(pin) is None:
            named[name][1][pin] = f"oracle_open_{index}"
    return named


# Netlist with a held pin

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?|1'b[01]", name) else f"\\{name} "


def write_netlist(path, ports, instances):
    lines = [f"module oracle_fault ({', '.join(ports)});"]
    for port, (direction, width) in ports.items():
        lines.append(f" {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};")
    for name, (cell_name, pins) in instances.items():
        connections = ", ".join(f".{pin}({verilog_name(net) if net is not None else ''})" for pin, net in pins.items())
        lines.append(f" {cell_name} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def held(instances, fault):
    """The instances with the fault's pin held: an input pin tied to the constant, an output pin cut
    from its net and the net driven by a tie cell."""
    name, pin, value, direction = fault
    edited = {other: (cell_name, dict(pins)) for other, (cell_name, pins) in instances.items()}
    pins = edited[name][1]
    if direction == "input":
        pins[pin] = f"1'b{value}"
    elif pins.get(pin) is not None:
        net = pins[pin]
        pins[pin] = "oracle_cut"
        edited["oracle_hold"] = ("sg13g2_tiehi", {"L_HI": net}) if value else ("sg13g2_tielo", {"L_LO": net})
    return edited


# Simulation

class Circuit:
    """The fault-free circuit's frames and flush, shared by the workers."""

    def __init__(self, netlist, chains, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.ports, self.instances = read_netlist(netlist)
        self.cells = read_liberty(liberty)
        self.chains = chain_elements(chains)
        self.scan_pins = read_chain_pins(chains, self.chains)
        self.flops = [name for _, elements in sorted(self.chains.items()) for name, edge in elements
                      if edge != "lockup"]
        pads_in = [pins["pad"] for cell_name, pins in self.instances.values() if cell_name == INPUT_PAD]
        self.outputs = sorted(pins["pad"] for cell_name, pins in self.instances.values() if cell_name == OUTPUT_PAD)
        for port in list(CONTROLS) + ["clk"]:
            if port not in pads_in:
                raise Failure(f"no input pad for {port}")
        self.data = sorted(port for port in pads_in if port not in CONTROLS and port not in CLOCKS)
        self.pins = fault_pins(self.instances, self.cells)
        self.classes = collapse(self.instances, self.cells, self.pins)
        chained = {name for elements in self.chains.values() for name, _ in elements}
        self.held = {name: level for name, level in held_flops(self.instances).items() if name not in chained}
        self.nonscan = sorted(name for name, (cell_name, _) in self.instances.items()
                              if SCAN_FLOP.match(cell_name) and name not in chained and name not in self.held)
        self.used, self.observed_nonscan = observed_structurally(self.instances, self.pins, self.held,
                                                                 set(self.nonscan))
        self.spares = spare_cells(self.instances, self.cells)
        self.instances = name_open_outputs(self.instances, self.pins)
        with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
            write_netlist(handle.name, self.ports, self.instances)
            design = Design(handle.name, liberty)
        missing = set(self.flops) ^ (set(design.flops) - set(self.held) - set(self.nonscan))
        if missing:
            raise Failure(f"flops not in both the chains and the netlist: {', '.join(sorted(missing))}")
        self.good_flush = flush(design, self)
        self.good_capture = [capture(design, self, load, frame) for load, frame in self.capture_frames()]
        self.good_reset = [reset_capture(design, self, load, frame) for load, frame in self.capture_frames()]
        # the fault-free captures with each level of the flops outside the chains after the load
        self.good_levels = {}
        for levels in itertools.product((0, 1), repeat=len(self.nonscan)) if self.nonscan else ():
            initial = dict(zip(self.nonscan, levels))
            self.good_levels[levels] = (
                [capture(design, self, load, frame, initial=initial) for load, frame in self.capture_frames()],
                [reset_capture(design, self, load, frame, initial=initial) for load, frame in self.capture_frames()])
        self.good_free = []
        self.levels = defaultdict(set)
        for load, frame in self.free_frames():
            self.good_free.append(capture(design, self, load, frame, self.levels, flops=self.flops + self.nonscan,
                                          observe=self.flops + self.observed_nonscan))
        levels = [level for strobe in self.good_flush for level in strobe]
        levels += [level for states, outputs in self.good_free for level in states + outputs]
        # a flop outside the chains may leave a capture unknown
        if not self.nonscan:
            levels += [level for states, outputs in self.good_capture + self.good_reset for level in states + outputs]
        if X in levels:
            raise Failure("the fault-free circuit has unknown levels in the flush or a capture frame")

    def capture_frames(self):
        for data in itertools.product((0, 1), repeat=len(self.data)):
            frame = dict(CONTROLS, **dict(zip(self.data, data)))
            for load in itertools.product((0, 1), repeat=len(self.flops)):
                yield load, frame

    def free_frames(self):
        """Frames with the control pins free and every flop loaded, those outside the chains too."""
        for controls in itertools.product((0, 1), repeat=len(CONTROLS)):
            for data in itertools.product((0, 1), repeat=len(self.data)):
                frame = dict(zip(CONTROLS, controls), **dict(zip(self.data, data)))
                for load in itertools.product((0, 1), repeat=len(self.flops) + len(self.nonscan)):
                    yield load, frame


def read_chain_pins(path, chains):
    """Scan-in and scan-out of each chain from the chain file's header lines."""
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == "chain":
            chain, length = int(words[1]), int(words[4])
            flops = sum(1 for _, edge in chains[chain] if edge != "lockup")
            if length != flops:
                raise Failure(f"chain {chain} lists {flops} flops, its header {length}")
            pins[chain] = (words[2], words[3])
    return pins


def capture(design, circuit, load, frame, levels=None, initial=None, flops=None, observe=None):
    """States of the observed flops after one capture cycle, and the outputs before its clock edge.
    The levels seen are taken with the clocks low and high, so that a clock net never counts as
    tied."""
    flops = flops or circuit.flops
    design.state = dict(zip(flops, load), **(initial or {}))
    if levels is not None:
        loaded = dict(design.state)
        design.apply_resets(design.settle(dict(frame, **{clock: 0 for clock in CLOCKS}), {}))
        for net, level in design.settle(dict(frame, **{clock: 1 for clock in CLOCKS}), {}).items():
            levels[net].add(level)
        design.state = loaded
    before, _ = design.cycle(frame, {})
    if levels is not None:
        for net, level in before.items():
            levels[net].add(level)
    return tuple(design.state.get(name, X) for name in observe or flops), \
        tuple(before.get(port, X) for port in circuit.outputs)


def reset_capture(design, circuit, load, frame, initial=None):
    """Flop states after rst_n low and then high with the clocks low and the scan enable high, and
    the outputs after rst_n has risen. A reset may clear a flop that clears another, so each level
    is held until nothing changes."""
    design.state = dict(zip(circuit.flops, load), **(initial or {}))
    for level in (0, 1):
        pins = dict(frame, rst_n=level, spi_cs_n=1, **{clock: 0 for clock in CLOCKS})
        for _ in range(len(circuit.flops) + 2):
            before = dict(design.state)
            design.apply_resets(design.settle(pins, {}))
            if design.state == before:
                break
        else:
            raise Failure("the reset capture does not settle")
    after = design.settle(pins, {})
    return tuple(design.state.get(name, X) for name in circuit.flops), tuple(after.get(port, X) for port in circuit.outputs)


def flush(design, circuit, initial=None):
    """Scan-outs before each rising edge of a flush: reset without clock pulses, then 0011 into
    every chain with the scan enable high and the other data pins low, for twice the longest chain."""
    design.state = dict(initial or {})
    base = {port: 0 for port in circuit.data}
    base.update(test_mode=1, spi_cs_n=1, rst_n=1)
    for reset in (1, 0, 1):
        low = dict(base, rst_n=reset, **{clock: 0 for clock in CLOCKS})
        design.apply_resets(design.settle(low, {}))
        design.settle(low, {})
    strobes = []
    length = max(len(elements) for elements in circuit.chains.values())
    for step in range(2 * length):
        pins = dict(base)
        for chain, (scan_in, _) in circuit.scan_pins.items():
            pins[scan_in] = (step // 2) % 2
        before, _ = design.cycle(pins, {})
        strobes.append(tuple(before.get(scan_out, X) for _, (_, scan_out) in sorted(circuit.scan_pins.items())))
    return strobes


def holds_open(cell, pin, value):
    """Whether the pin at this level keeps the cell's latch open whatever its other inputs."""
    if not cell["latch"]:
        return False
    enable = Function(cell["latch"][1]["enable"])
    if pin not in enable.pins:
        return False
    index = enable.pins.index(pin)
    return all(enable(*levels) == 1 for levels in itertools.product((0, 1), repeat=len(enable.pins))
               if levels[index] == value)


def differs(good, faulty):
    """Index of the first position where both are known and differ, and whether the faulty side is
    unknown anywhere that the good side is known."""
    unknown = False
    for index, (expected, seen) in enumerate(zip(good, faulty)):
        if expected != X and seen != X and expected != seen:
            return index, unknown
        unknown = unknown or (seen == X and expected != X)
    return None, unknown


def bits(levels):
    return "".join("01x"[level] for level in levels)


CIRCUIT = None


def every_power_up(search, names):
    """The search's first finding, and whether an unknown left it undecided. Where the search from
    unknown power-up levels finds nothing but meets unknowns, every power-up level of the named
    elements is tried, and the fault counts only when each of them shows it. This settles a flop
    that the reset misses, and a clock gate whose latch never opens because its CLK is held high."""
    found, unknown = search(None)
    if found is not None or not unknown or not names:
        return found, unknown
    trials = [search(dict(zip(names, levels))) for levels in itertools.product((0, 1), repeat=len(names))]
    if all(found is not None for found, _ in trials):
        return trials[0][0], False
    return None, all(unknown for found, unknown in trials if found is None)


def judge(fault):
    """Whether the scan test can show the fault, and how that was decided."""
    circuit = CIRCUIT
    with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
        write_netlist(handle.name, circuit.ports, held(circuit.instances, fault))
        design = Design(handle.name, circuit.liberty)
    name, pin, value, _ = fault

    def by_flush(initial):
        strobes = flush(design, circuit, initial)
        position, unknown = differs([level for cycle in circuit.good_flush for level in cycle],
                                    [level for cycle in strobes for level in cycle])
        if position is None:
            return None, unknown
        chains = sorted(circuit.scan_pins)
        return f"flush chain={chains[position % len(chains)]} cycle={position // len(chains) + 1}", unknown

    def by_procedure(initial, procedure, run, goods):
        unknown = False
        for (load, frame), good in zip(circuit.capture_frames(), goods):
            states, outputs = run(design, circuit, load, frame, initial=initial)
            position, seen_unknown = differs(good[0] + good[1], states + outputs)
            unknown = unknown or seen_unknown
            if position is not None:
                return (f"{procedure} load={bits(load)} data={bits(frame[port] for port in circuit.data)} "
                        f"seen={(circuit.flops + circuit.outputs)[position]}"), unknown
        return None, unknown

    def levels_of(initial):
        return tuple(initial[name] for name in circuit.nonscan) if initial and circuit.nonscan[0] in initial else None

    def by_capture(initial):
        levels = levels_of(initial)
        return by_procedure(initial, "capture", capture,
                            circuit.good_capture if levels is None else circuit.good_levels[levels][0])

    def by_reset_capture(initial):
        levels = levels_of(initial)
        return by_procedure(initial, "reset", reset_capture,
                            circuit.good_reset if levels is None else circuit.good_levels[levels][1])

    def by_free_frame(initial):
        unknown = False
        for (load, frame), good in zip(circuit.free_frames(), circuit.good_free):
            states, outputs = capture(design, circuit, load, frame, initial=initial, flops=circuit.flops + circuit.nonscan,
                                      observe=circuit.flops + circuit.observed_nonscan)
            position, seen_unknown = differs(good[0] + good[1], states + outputs)
            unknown = unknown or seen_unknown
            if position is not None:
                seen = (circuit.flops + circuit.observed_nonscan + circuit.outputs)[position]
                controls = " ".join(f"{control}={frame[control]}" for control in CONTROLS)
                return (f"procedure {controls} load={bits(load)} "
                        f"data={bits(frame[port] for port in circuit.data)} seen={seen}"), unknown
        return None, unknown

    latches = sorted(design.tables) + sorted(design.latches)
    undecided = []
    for search, names in ((by_flush, circuit.flops + latches), (by_capture, latches), (by_reset_capture, latches)):
        found, unknown = every_power_up(search, names)
        if found:
            return "testable", found
        if unknown:
            undecided.append(search)
    # A fault that only a given level of a flop outside the chains shows is not credited, since the
    # load leaves that flop unknown. The generator's search may choose the level and find a test that
    # its grading then does not confirm, so such a fault ends as ND.
    if circuit.nonscan:
        remaining = [search for search in undecided if search is by_flush]
        for search in (by_capture, by_reset_capture):
            trials = [search(dict(zip(circuit.nonscan, levels)))
                      for levels in itertools.product((0, 1), repeat=len(circuit.nonscan))]
            if any(found for found, _ in trials):
                return "untestable", "unknown"
            if search in undecided and any(unknown for _, unknown in trials):
                remaining.append(search)
        undecided = remaining
    if undecided:
        raise Failure(f"{name}/{pin} sa{value}: unknown levels leave the "
                      f"{' and '.join(search.__name__ for search in undecided)} search undecided")
    found, unknown = every_power_up(by_free_frame, latches)
    if found:
        if (name, pin) not in circuit.used:
            raise Failure(f"{name}/{pin} sa{value} has no path to a flop or output, yet shows: {found}")
        return "untestable", found
    if unknown:
        raise Failure(f"{name}/{pin} sa{value}: unknown levels leave the free-frame search undecided")

    # At zero delay a latch held open passes its bit just as one that closes in the high phase.
    if holds_open(circuit.cells[circuit.instances[name][0]], pin, value):
        return "untestable", "open"
    net = circuit.instances[name][1].get(pin)
    if circuit.levels.get(net) == {value}:
        return "untestable", "tied"
    if (name, pin) not in circuit.used:
        return "untestable", "unused"
    return "untestable", "redundant"


def class_marks(faults, answers, classes):
    """Answers with every tied, unused or redundant mark in a class replaced by its representative's,
    which the fault list takes for the whole class: the first output fault of the class, or its first
    fault where it has none. A nand2 with one input tied low shows why: its other input's sa0, whose
    own net is high, joins the output's sa1, which is tied."""
    members = defaultdict(list)
    for fault, answer in zip(faults, answers):
        members[classes[fault[:3]]].append((fault, answer))
    marks = {}
    for group in members.values():
        outputs = [entry for entry in group if entry[0][3] == "output"]
        (name, pin, value, _), (verdict, how) = min(outputs or group, key=lambda entry: entry[0][:3])
        if verdict == "untestable" and how in ("tied", "unused", "redundant"):
            for fault, _ in group:
                marks[fault] = how
    result = []
    for fault, (verdict, how) in zip(faults, answers):
        if fault in marks and verdict == "untestable" and how in ("tied", "unused", "redundant"):
            how = marks[fault]
        result.append((verdict, how))
    return result


def start_worker(circuit):
    global CIRCUIT
    CIRCUIT = circuit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", default=str(HERE / "small.v"))
    parser.add_argument("--chains", default=str(HERE / "small_chains.txt"))
    parser.add_argument("--out", default=str(HERE / "expected.txt"))
    parser.add_argument("--counts", type=int, nargs=2, default=(UNCOLLAPSED, COLLAPSED),
                        metavar=("UNCOLLAPSED", "COLLAPSED"), help="the circuit's fault counts, worked out by hand")
    parser.add_argument("--origin", help="the command that wrote the netlist, for the header")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    started = time.time()
    try:
        circuit = Circuit(arguments.netlist, arguments.chains, arguments.liberty)
        faults = [(name, pin, value, direction) for name, pin, direction in circuit.pins for value in (0, 1)]
        collapsed = len(set(circuit.classes.values()))
        if (len(faults), collapsed) != tuple(arguments.counts):
            raise Failure(f"the rules give {len(faults)} uncollapsed and {collapsed} collapsed faults, "
                          f"the hand count {arguments.counts[0]} and {arguments.counts[1]}")
        print(f"oracle: {len(faults)} faults, {len(circuit.good_capture)} capture frames, "
              f"{len(circuit.good_free)} free frames ({time.time() - started:.0f} s)", flush=True)
        context = multiprocessing.get_context("fork")
        with context.Pool(arguments.jobs, initializer=start_worker, initargs=(circuit,)) as pool:
            answers = class_marks(faults, pool.map(judge, faults, chunksize=1), circuit.classes)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"oracle: FAIL: {failure}")
        return 1

    library = "$PDK_ROOT/ihp-sg13g2/libs.ref"
    options = ""
    for option, given, default in (("--netlist", arguments.netlist, HERE / "small.v"),
                                   ("--chains", arguments.chains, HERE / "small_chains.txt"),
                                   ("--out", arguments.out, HERE / "expected.txt")):
        resolved = Path(given).resolve()
        if resolved != default:
            options += f" {option} {resolved.relative_to(ROOT) if resolved.is_relative_to(ROOT) else given}"
    if tuple(arguments.counts) != (UNCOLLAPSED, COLLAPSED):
        options += f" --counts {arguments.counts[0]} {arguments.counts[1]}"
    lines = [
        f"# Expected stuck-at answers for {Path(arguments.netlist).name} and {Path(arguments.chains).name}, "
        "generated by oracle.py (do not edit).",
    ] + ([f"# {Path(arguments.netlist).name} is written by {arguments.origin}"] if arguments.origin else []) + [
        "# Regenerate with",
        f"#   python3 tests/cases/atpg_small/oracle.py --liberty {library}/sg13g2_stdcell/lib/"
        f"sg13g2_stdcell_slow_1p08V_125C.lib {library}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" + options,
        "# A fault is testable when the flush, one capture cycle or one reset capture shows it, at a flop or",
        "# an output, and an untestable fault that shows with the control pins free and every output",
        "# observed is marked 'procedure', and one that holds a lockup latch open 'open'. A tied, unused or",
        "# redundant fault takes the mark of its class's representative. The spare lines name the cells fed",
        "# by tie cells alone whose outputs drive nothing, and the tie cells that feed them.",
    ]
    if circuit.nonscan:
        lines += [
            f"# The flops outside the chains ({' '.join(circuit.nonscan)}) are unknown after the load and loaded",
            "# freely in the procedure search. A fault that only a given level of theirs shows in a capture",
            "# or a reset capture is marked 'unknown'.",
        ]
    lines += [
        f"# load bits, in chain order from scan-in: {' '.join(circuit.flops)}",
        f"# data bits: {' '.join(circuit.data)}",
        f"count uncollapsed {len(faults)}",
        f"count collapsed {collapsed}",
    ]
    lines += [f"spare {name}" for name in sorted(circuit.spares)]
    for (name, pin, value, _), (verdict, how) in zip(faults, answers):
        lines.append(f"{name}/{pin} sa{value} {verdict} {how}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    untestable = sum(verdict == "untestable" for verdict, _ in answers)
    print(f"oracle: {len(faults) - untestable} testable, {untestable} untestable, wrote {arguments.out} "
          f"({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
