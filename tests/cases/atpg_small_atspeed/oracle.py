#!/usr/bin/env python3
"""Exhaustive at-speed answers for a small circuit, written to the expected list of the at-speed
generator's test. Every window (each load of the chain flops with each free scan-in level) is
simulated at once, one bit a window, in the launch frame, after the launch pulse and after the
capture pulse, for the fault-free circuit and for each transition fault held in the capture frame.
Launch on capture starts the scan enable's retime flops low. Where the circuit has retime flops,
launch on shift starts them high, and its launch pulse then takes the scan data that the enable
selects. Where flops sit on rx_clk or jtag_tck, a window of that clock alone follows, with clk
held. A pulse clocks the rising-edge flops first and the falling-edge flops of the same clock
from the state after them. It takes a few seconds."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "scripts"))
from scan_capture import Failure, chain_elements, compile_function, read_liberty, read_netlist  # noqa: E402

PASSIVE = re.compile(r"bondpad_70x70$|sg13g2_Corner$|sg13g2_Filler\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
RETIME_FLOP = re.compile(r"sg13g2_dfrbpq_\d+$")
RETIME_NAME = re.compile(r"scan_enable_retime_\d+$")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PAD = "sg13g2_IOPadOut16mA"
LAUNCH = "clk"
CLOCKS = ("clk", "rx_clk", "jtag_tck")
# levels of the window: the scan enable low, test mode and reset high, other data pins quiet
CONTROLS = {"test_mode": 1, "rst_n": 1, "spi_cs_n": 0}
NAMES = ("STR", "STF")
# the clock that pulses in each procedure and the retime flops' level at its launch pulse
PROCEDURES = (("launch_capture", LAUNCH, 0), ("launch_shift", LAUNCH, 1), ("launch_capture_rx", "rx_clk", 0),
              ("launch_capture_tck", "jtag_tck", 0))


def evaluate(tree, pins, full):
    """A Liberty function tree on words, one bit a window."""
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], pins, full)
    left, right = evaluate(tree[1], pins, full), evaluate(tree[2], pins, full)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def ternary(tree, pins):
    """The same function on 0, 1 and None for unknown."""
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = ternary(tree[1], pins)
        return None if value is None else 1 - value
    left, right = ternary(tree[1], pins), ternary(tree[2], pins)
    if kind == "and":
        return 0 if 0 in (left, right) else None if None in (left, right) else 1
    if kind == "or":
        return 1 if 1 in (left, right) else None if None in (left, right) else 0
    return None if None in (left, right) else left ^ right


class Circuit:
    def __init__(self, netlist, chains, liberty):
        self.ports, instances = read_netlist(netlist)
        self.cells = read_liberty(liberty)
        self.chains = chain_elements(chains)
        self.clock_of = {}
        self.scan_in = {}
        for line in Path(chains).read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) == 5 and words[0] == "chain":
                self.scan_in[int(words[1])] = words[2]
            elif len(words) == 3:
                self.clock_of[words[0]] = words[1]
        self.instances = {name: entry for name, entry in instances.items() if not PASSIVE.match(entry[0])}
        self.pins = []
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_name, connections) in sorted(self.instances.items()):
            if cell_name not in self.cells:
                raise Failure(f"{name}: cell {cell_name} has no Liberty view")
            directions = {pin: attributes.get("direction") for pin, attributes in self.cells[cell_name]["pins"].items()}
            if not any(direction in ("output", "inout") for direction in directions.values()):
                continue
            for pin, direction in sorted(directions.items()):
                if direction not in ("input", "output") or (pin == "pad" and "IOPad" in cell_name):
                    continue
                net = connections.get(pin)
                if isinstance(net, list):
                    raise Failure(f"{name}/{pin}: a bus pin, which this oracle does not take")
                self.pins.append((name, pin))
                if direction == "input":
                    if net is None:
                        raise Failure(f"{name}/{pin}: an unconnected input")
                    self.inputs[name][pin] = net
                    self.loads[net].append((name, pin))
                else:
                    self.outputs[name][pin] = net
                    if net is not None:
                        self.driver[net] = (name, pin)
        self.pad_port = {name: connections["pad"] for name, (cell_name, connections) in self.instances.items()
                         if cell_name == INPUT_PAD}
        self.flops = [name for _, elements in sorted(self.chains.items()) for name, edge in elements
                      if edge != "lockup"]
        self.retime = sorted(name for name, (cell_name, _) in self.instances.items() if RETIME_NAME.match(name))
        for name, (cell_name, _) in self.instances.items():
            if SCAN_FLOP.match(cell_name) and name not in self.flops:
                raise Failure(f"flop {name} is in no chain, which this oracle does not take")
            if RETIME_FLOP.match(cell_name) and name not in self.retime or name in self.retime and \
                    not RETIME_FLOP.match(cell_name):
                raise Failure(f"{name} ({cell_name}): only the retime flops may be plain flops")
        self.edge = {name: edge for elements in self.chains.values() for name, edge in elements}
        self.edge.update(dict.fromkeys(self.retime, "rise"))
        self.functions = {}
        for name, pins in self.outputs.items():
            cell_name = self.instances[name][0]
            for pin in pins:
                text = self.cells[cell_name]["pins"][pin].get("function")
                if text is not None:
                    self.functions[(name, pin)] = compile_function(text)
        self.order = self.combinational_order()
        self.clock_paths()
        self.windows()

    def combinational_order(self):
        """Instances whose outputs follow their inputs in a settled frame, inputs before loads. The
        lockup latch is open while its clock is low and the clock gate's output is low."""
        order, state = [], {}

        def visit(name):
            if state.get(name) == 2:
                return
            if state.get(name) == 1:
                raise Failure(f"combinational loop through {name}")
            state[name] = 1
            for net in self.inputs[name].values():
                if net in self.driver:
                    driver = self.driver[net][0]
                    if not self.sequential(driver) and self.instances[driver][0] != INPUT_PAD:
                        visit(driver)
            state[name] = 2
            order.append(name)

        for name in sorted(self.outputs):
            cell_name = self.instances[name][0]
            if not self.sequential(name) and cell_name != INPUT_PAD:
                visit(name)
        return order

    def sequential(self, name):
        return SCAN_FLOP.match(self.instances[name][0]) or name in self.retime

    def clock_paths(self):
        """For each flop, the pins from its clock pad to its CLK pin and the clock gates on the way."""
        self.path = {}
        self.gates = {}
        self.root = {}
        for flop in self.flops + self.retime:
            pins = [(flop, "CLK")]
            gates = []
            net = self.inputs[flop]["CLK"]
            while True:
                name, pin = self.driver[net]
                pins.append((name, pin))
                cell_name = self.instances[name][0]
                if cell_name == INPUT_PAD:
                    self.root[flop] = self.pad_port[name]
                    break
                if CLOCK_GATE.match(cell_name):
                    gates.append(name)
                    pins.append((name, "CLK"))
                    net = self.inputs[name]["CLK"]
                elif len(self.inputs[name]) == 1:
                    only = next(iter(self.inputs[name]))
                    pins.append((name, only))
                    net = self.inputs[name][only]
                else:
                    raise Failure(f"{flop}: its clock passes {name}, which this oracle does not take")
            self.path[flop] = set(pins)
            self.gates[flop] = gates
            listed = self.clock_of.get(flop)
            if flop in self.retime:
                if self.root[flop] != LAUNCH or gates or self.inverted(pins):
                    raise Failure(f"{flop} is not clocked by the rising edge of {LAUNCH} without a clock gate")
            elif listed != self.root[flop]:
                raise Failure(f"{flop} is on {listed} in the chain file and on {self.root[flop]} in the netlist")
        self.clock_pins = set().union(*self.path.values()) | {(name, "GATE_N") for name in self.outputs
                                                               if LATCH.match(self.instances[name][0])}
        self.launching = {clock: [flop for flop in self.flops if self.root[flop] == clock] for clock in CLOCKS}
        self.procedures = [(procedure, clock, start) for procedure, clock, start in PROCEDURES
                           if self.launching[clock] and (procedure != "launch_shift" or self.retime)]

    def pin_inverted(self, name, pin):
        """Whether a clock pin carries its pad's pulses inverted."""
        if pin in self.outputs[name]:
            if self.instances[name][0] == INPUT_PAD:
                return False
            if CLOCK_GATE.match(self.instances[name][0]):
                return self.pin_inverted(name, "CLK")
            only = next(iter(self.inputs[name]))
            tree = self.functions[(name, pin)]
            return (ternary(tree, {only: 1}) == 0) != self.pin_inverted(name, only)
        return self.pin_inverted(*self.driver[self.inputs[name][pin]])

    def inverted(self, pins):
        """Whether a clock path (pins from the flop to the pad) has an odd count of inverters."""
        count = 0
        for name, pin in pins:
            tree = self.functions.get((name, pin))
            if tree is not None and len(self.inputs[name]) == 1 and \
                    ternary(tree, {next(iter(self.inputs[name])): 1}) == 0:
                count += 1
        return count % 2 == 1

    def windows(self):
        """One variable a flop load and a free scan-in level; a rising-edge chain head never takes the
        last shift cycle's scan-in level, which the pin then holds through the window."""
        self.variables = list(self.flops)
        self.free = {}
        self.tied_scan_in = {}
        for chain, elements in sorted(self.chains.items()):
            if not elements or elements[0][1] not in ("rise", "fall"):
                raise Failure(f"chain {chain} does not start with a flop")
            if elements[0][1] == "fall":
                # a falling-edge head took the last shift cycle's level, which the pin still holds
                self.tied_scan_in[self.scan_in[chain]] = self.flops.index(elements[0][0])
                continue
            self.free[self.scan_in[chain]] = len(self.variables)
            self.variables.append(self.scan_in[chain])
        count = 1 << len(self.variables)
        self.full = (1 << count) - 1
        self.words = []
        for index in range(len(self.variables)):
            word = 0
            for window in range(count):
                if window >> index & 1:
                    word |= 1 << window
            self.words.append(word)

    # simulation

    def frame(self, state, fault=None):
        """Net levels of a settled frame, with fault (instance, pin, level) held if given."""
        full = self.full
        nets = {}
        held = {}
        if fault is not None:
            name, pin, level = fault
            held[(name, pin)] = full if level else 0

        def drive(name, pin, value):
            net = self.outputs[name].get(pin)
            value = held.get((name, pin), value)
            if net is not None:
                nets[net] = value

        for name, port in self.pad_port.items():
            if port in CLOCKS:
                level = 0
            elif port in CONTROLS:
                level = full if CONTROLS[port] else 0
            elif port in self.free:
                level = self.words[self.free[port]]
            elif port in self.tied_scan_in:
                level = self.words[self.tied_scan_in[port]]
            else:
                level = 0
            drive(name, "p2c", level)
        for flop in self.flops + self.retime:
            drive(flop, "Q", state[flop])
        for name in self.order:
            cell_name = self.instances[name][0]
            pins = {pin: held.get((name, pin), nets[net]) for pin, net in self.inputs[name].items()}
            if cell_name in TIES:
                drive(name, next(iter(self.outputs[name])), full if TIES[cell_name] else 0)
            elif LATCH.match(cell_name):
                drive(name, "Q", pins["D"] & pins["RESET_B"])
            elif CLOCK_GATE.match(cell_name):
                drive(name, "GCLK", 0)
            else:
                for pin in self.outputs[name]:
                    if (name, pin) in self.functions:
                        drive(name, pin, evaluate(self.functions[(name, pin)], pins, full))
        return nets, held

    def pin_level(self, nets, held, name, pin):
        if (name, pin) in held:
            return held[(name, pin)]
        net = self.inputs[name].get(pin) or self.outputs[name].get(pin)
        return nets[net]

    def pulse(self, state, nets, held, lost=(), clock=LAUNCH, fault=None):
        """The stored levels after a pulse of the clock: a flop of that clock whose clock gates are
        on takes its input, every other flop keeps its level, and a low reset clears either. The
        falling-edge flops take theirs from the frame after the rising edge, with the fault held."""
        following = self.edge_step(state, nets, held, lost, clock, "rise")
        if any(self.root[flop] == clock and self.edge[flop] == "fall" for flop in self.flops):
            nets, held = self.frame(following, fault)
            following = self.edge_step(following, nets, held, lost, clock, "fall")
        return following

    def edge_step(self, state, nets, held, lost, clock, edge):
        full = self.full
        following = {}
        for flop in self.flops + self.retime:
            level = lambda pin: self.pin_level(nets, held, flop, pin)  # noqa: E731
            if self.root[flop] != clock or self.edge[flop] != edge:
                following[flop] = level("RESET_B") & state[flop]
                continue
            reset = level("RESET_B")
            if flop in self.retime:
                taken = level("D")
            else:
                taken = (level("SCE") & level("SCD")) | ((full ^ level("SCE")) & level("D"))
            pulsed = 0
            if flop not in lost:
                pulsed = full
                for gate in self.gates[flop]:
                    pulsed &= self.pin_level(nets, held, gate, "GATE") | self.pin_level(nets, held, gate, "SCE")
            following[flop] = reset & ((pulsed & taken) | ((full ^ pulsed) & state[flop]))
        return following

    def loaded(self, start):
        loaded = {flop: self.words[index] for index, flop in enumerate(self.flops)}
        loaded.update({flop: self.full if start else 0 for flop in self.retime})
        return loaded

    def window_run(self, fault=None, start=0, clock=LAUNCH):
        """Stored levels after the capture pulse, with a level fault held in the capture frame or a
        clock fault's lost pulses, the retime flops starting at the given level."""
        loaded = self.loaded(start)
        first, _ = self.frame(loaded)
        level_fault = clock_fault = None
        if fault is not None:
            name, pin, value = fault
            if (name, pin) in self.clock_pins:
                clock_fault = ({flop for flop in self.flops + self.retime if (name, pin) in self.path[flop]}, value)
            else:
                level_fault = fault
        # Behind an odd count of inverters the pulses are low-going, and the slow fall loses both.
        lost_launch = clock_fault[0] if clock_fault and (clock_fault[1] == 0) != self.pin_inverted(*fault[:2]) else ()
        lost_capture = clock_fault[0] if clock_fault else ()
        launched = self.pulse(loaded, first, {}, lost_launch, clock)
        second, held = self.frame(launched, level_fault)
        captured = self.pulse(launched, second, held, lost_capture, clock, level_fault)
        return first, second, launched, captured

    def masked_flops(self, clock=LAUNCH):
        """Flops of the clock whose capture a held flop's level can change in some window of a
        procedure of that clock."""
        masked = set()
        launching = self.launching[clock]
        for _, procedure_clock, start in self.procedures:
            if procedure_clock != clock:
                continue
            loaded = self.loaded(start)
            first, _ = self.frame(loaded)
            launched = self.pulse(loaded, first, {}, (), clock)
            second, _ = self.frame(launched)
            good = self.pulse(launched, second, {}, (), clock)
            for held in self.flops:
                if held in launching:
                    continue
                flipped = dict(launched)
                flipped[held] = self.full ^ launched[held]
                nets, _ = self.frame(flipped)
                other = self.pulse(launched, nets, {}, (), clock)
                masked.update(flop for flop in launching if other[flop] != good[flop])
        return masked

    # faults and classes

    def collapse(self):
        """Classes by the two transition rules: a net with one load joins its driver's pin to that
        load's pin, and a buffer or inverter joins its input to its output."""
        parent = {}

        def find(fault):
            while parent[fault] != fault:
                fault = parent[fault]
            return fault

        def join(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        for name, pin in self.pins:
            for value in (0, 1):
                parent[(name, pin, value)] = (name, pin, value)
        for net, (name, pin) in self.driver.items():
            loads = self.loads.get(net, [])
            # a latch enable keeps its own faults, which leave the latch at whatever level it had
            if len(loads) == 1 and net not in self.ports and loads[0][1] != "GATE_N":
                for value in (0, 1):
                    join((name, pin, value), (loads[0][0], loads[0][1], value))
        for name, pins in self.outputs.items():
            cell_name = self.instances[name][0]
            if len(pins) != 1 or len(self.inputs[name]) != 1 or "IOPad" in cell_name:
                continue
            output = next(iter(pins))
            source = next(iter(self.inputs[name]))
            tree = self.functions.get((name, output))
            if tree is None:
                continue
            low, high = ternary(tree, {source: 0}), ternary(tree, {source: 1})
            if low == high:
                continue
            for value in (0, 1):
                join((name, source, value), (name, output, value if high else 1 - value))
        return {fault: find(fault) for fault in parent}

    def tied(self):
        """Pin levels that hold with every pad and flop unknown."""
        nets = {}
        for name in self.pad_port:
            nets[self.outputs[name]["p2c"]] = None
        for flop in self.flops + self.retime:
            if self.outputs[flop].get("Q") is not None:
                nets[self.outputs[flop]["Q"]] = None
        for name in self.order:
            cell_name = self.instances[name][0]
            pins = {pin: nets[net] for pin, net in self.inputs[name].items()}
            for pin, net in self.outputs[name].items():
                if net is None:
                    continue
                if cell_name in TIES:
                    nets[net] = TIES[cell_name]
                elif (name, pin) in self.functions and not LATCH.match(cell_name) and not CLOCK_GATE.match(cell_name):
                    nets[net] = ternary(self.functions[(name, pin)], pins)
                else:
                    nets[net] = None
        result = {}
        for name, pin in self.pins:
            net = self.inputs[name].get(pin) or self.outputs[name].get(pin)
            result[(name, pin)] = nets.get(net)
        return result

    def used(self):
        """Pins with a path to a flop, a clock gate or an output pad."""
        sinks = {name for name, (cell_name, _) in self.instances.items()
                 if self.sequential(name) or CLOCK_GATE.match(cell_name) or cell_name == OUTPUT_PAD}

        def reaches(net, seen):
            for load, _ in self.loads.get(net, []):
                if load in sinks:
                    return True
                for out in self.outputs[load].values():
                    if out is not None and out not in seen:
                        seen.add(out)
                        if reaches(out, seen):
                            return True
            return False

        result = set()
        for name, pin in self.pins:
            if pin in self.inputs[name]:
                if name in sinks or any(out is not None and reaches(out, {out}) for out in self.outputs[name].values()):
                    result.add((name, pin))
            elif self.outputs[name].get(pin) is not None and reaches(self.outputs[name][pin], {self.outputs[name][pin]}):
                result.add((name, pin))
        return result


def window_name(circuit, window, procedure):
    load = "".join(str(window >> index & 1) for index, _ in enumerate(circuit.flops))
    free = "".join(str(window >> circuit.free[port] & 1) for port in sorted(circuit.free))
    return f"{procedure} load={load} scan_in={free}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(HERE / "small.v"))
    parser.add_argument("--chains", default=str(HERE / "small_chains.txt"))
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", default=str(HERE / "expected.txt"))
    arguments = parser.parse_args()
    try:
        circuit = Circuit(arguments.netlist, arguments.chains, arguments.liberty)
    except (Failure, OSError, KeyError) as failure:
        print(f"oracle: FAIL: {failure}")
        return 1
    clocks = sorted({clock for _, clock, _ in circuit.procedures}, key=CLOCKS.index)
    masked = {clock: circuit.masked_flops(clock) for clock in clocks}
    observed = {clock: [flop for flop in circuit.launching[clock] if flop not in masked[clock]] for clock in clocks}
    runs = {procedure: circuit.window_run(start=start, clock=clock) for procedure, clock, start in circuit.procedures}
    classes = circuit.collapse()
    tied = circuit.tied()
    used = circuit.used()
    inputs = ""
    if Path(arguments.netlist).resolve() != HERE / "small.v":
        inputs = " ".join(f"--{option} {Path(path).resolve().relative_to(HERE.parents[2])}" for option, path in (
            ("netlist", arguments.netlist), ("chains", arguments.chains), ("out", arguments.out))) + " "
    lines = [
        f"# Expected transition answers for {Path(arguments.netlist).name} and {Path(arguments.chains).name}, "
        "generated by oracle.py (do not edit).",
        "# Regenerate with",
        f"#   python3 tests/cases/atpg_small_atspeed/oracle.py {inputs}--liberty "
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib "
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
        "# A fault is testable when some window launches it (its pin at the start level in the launch frame",
        "# and at the other level in the capture frame, or for a clock pin its lost pulses) and the capture",
        "# differs at a flop of the pulsed clock whose strobe is not masked. The first such window is named,",
        "# in the order of the procedures. An untestable fault is 'tied same' where its",
        "# pin holds its stuck level with every pad and flop unknown, then 'unused' where no path leads to",
        "# a flop, a clock gate or an output, 'tied other' where the pin holds the other level, and",
        "# 'procedure' otherwise.",
        f"# window bits: loads of {' '.join(circuit.flops)}, then scan-in levels of {' '.join(sorted(circuit.free))}",
        f"# procedures: {' '.join(procedure for procedure, _, _ in circuit.procedures)}"
        + (f", retime flops {' '.join(circuit.retime)}" if circuit.retime else ""),
        "# masked capture strobes: " + "; ".join(f"{clock} {' '.join(sorted(masked[clock])) or 'none'}"
                                                  for clock in clocks),
        f"count uncollapsed {2 * len(circuit.pins)}",
        f"count collapsed {len(set(classes.values()))}",
    ]
    for name, pin in sorted(circuit.pins):
        for value in (0, 1):
            fault = (name, pin, value)
            label = f"{name}/{pin} {NAMES[value]}"
            found = None
            for procedure, clock, start_level in circuit.procedures:
                first, second, _, good = runs[procedure]
                if (name, pin) in circuit.clock_pins:
                    launch = circuit.full
                else:
                    start = circuit.pin_level(first, {}, name, pin)
                    end = circuit.pin_level(second, {}, name, pin)
                    launch = (start ^ circuit.full if value == 0 else start) & \
                        (end if value == 0 else end ^ circuit.full)
                _, _, _, faulty = circuit.window_run(fault, start_level, clock)
                differ = 0
                for flop in observed[clock]:
                    differ |= good[flop] ^ faulty[flop]
                shown = differ & launch
                if shown:
                    window = (shown & -shown).bit_length() - 1
                    found = window_name(circuit, window, procedure)
                    break
            if found:
                lines.append(f"{label} testable {found}")
            elif tied[(name, pin)] == value:
                lines.append(f"{label} untestable tied same")
            elif (name, pin) not in used:
                lines.append(f"{label} untestable unused")
            elif tied[(name, pin)] is not None:
                lines.append(f"{label} untestable tied other")
            else:
                lines.append(f"{label} untestable procedure")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    testable = sum(1 for line in lines if " testable " in line)
    print(f"oracle: {2 * len(circuit.pins)} faults, {testable} testable, masked " +
          "; ".join(f"{clock} {' '.join(sorted(masked[clock])) or 'none'}" for clock in clocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
