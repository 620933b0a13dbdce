"""Launch-on-capture test of transition faults: the capture frame copied twice, the transition fault
list and its collapsing, and the search of one fault on the two frames."""

import itertools
import re
from collections import defaultdict
from pathlib import Path

import numpy as np
from pysat.solvers import Cadical153

from faults import FaultList
from model import CLOCK_GATE, COPY, FLOP_NEXT, GATE, LOCKUP, SCAN_FLOP, SOURCE_ONE, SOURCE_PI, SOURCE_STATE, SOURCE_UNKNOWN, \
    Failure, Program, evaluate_program
from sat import ABORTED, TESTABLE, UNTESTABLE, clause_template
from simulate import ALL

LAUNCH_CLOCK = "clk"
TRANSITIONS = ("STR", "STF")
# fault kinds
LEVEL, PULSE, NO_PULSE, LATCH, NO_SITE = "level", "pulse", "no pulse", "latch", "no site"


def chain_clocks(path):
    """The clock of each chain element, from the chain file's element lines."""
    clocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 3 and words[2] in ("rise", "fall", "lockup"):
            clocks[words[0]] = words[1]
    return clocks


class TwoFrameModel:
    """The launch frame on the loaded state and the capture frame on the state after the launch
    pulse. The inputs hold across both, so each port has one source with a buffer in each frame,
    which carries the pad's faults of that frame. A flop whose clock does not pulse keeps its state
    through its own next-state gate, which sees its clock low."""

    def __init__(self, base, levels, tied=None):
        self.base = base
        # port -> flop whose load the port's level in the window is
        tied = tied or {}
        self.kind, self.program, self.fanin, self.label = [], [], [], []
        self.one = self.add(SOURCE_ONE, label="1")
        self.pi = {}
        self.states = {}
        self.frames = ({}, {})
        self.next = ({}, {})
        ports = {}
        for port, node in base.pi.items():
            ports[node] = port
        for port, node in base.late_pi.items():
            ports[node] = port
        for port, node in base.clock_source.items():
            ports[node] = port
        for port in sorted(set(ports.values())):
            self.pi[port] = self.add(SOURCE_PI, label=port)
        # A clocked flop outside the chains is never loaded, so it starts the window unknown, but for
        # the retime flops, whose level the procedure sets.
        unloaded = set(getattr(base, "nonscan", ())) - set(getattr(base, "retime_names", ()))
        for name in sorted(base.states):
            if name not in unloaded:
                self.states[name] = self.add(SOURCE_STATE, label=name)
        for port, name in tied.items():
            if port in levels or name not in self.states:
                raise Failure(f"{port}: held at a fixed level and at the load of {name}")
        for port, level in levels.items():
            if port not in self.pi:
                raise Failure(f"no input pad for {port}")
        # A flop that does not pulse keeps its stored level, which a slow Q pin does not change, so
        # the capture frame's next-state gate takes its hold level from the launch frame's gate.
        own = {node: name for name, node in base.next.items()}
        hold = FLOP_NEXT[0].index("Q")
        needed = set()
        pending = list(base.next.values())
        while pending:
            node = pending.pop()
            if node not in needed:
                needed.add(node)
                pending.extend(base.fanin[node])
        for frame in (0, 1):
            copies = self.frames[frame]
            buffers = {}
            for node in base.ordered:
                if node not in needed:
                    continue
                kind = base.kind[node]
                if kind == SOURCE_PI:
                    if node not in ports:
                        raise Failure(f"{base.label[node]}: an input of the reset capture in the capture cone")
                    port = ports[node]
                    if port not in buffers:
                        source = self.states[tied[port]] if port in tied else self.pi[port]
                        buffers[port] = self.add(GATE, COPY, [source], f"{port} (frame {frame + 1})")
                    copies[node] = buffers[port]
                elif kind == SOURCE_STATE:
                    name = base.label[node]
                    if frame == 0 and name in unloaded:
                        copies[node] = self.add(SOURCE_UNKNOWN, label=f"{name} (not loaded)")
                    elif frame == 0:
                        copies[node] = self.states[name]
                    else:
                        copies[node] = self.add(GATE, COPY, [self.next[0][name]], f"{name} after the launch")
                elif kind == SOURCE_ONE:
                    copies[node] = self.one
                elif kind == SOURCE_UNKNOWN:
                    copies[node] = self.add(SOURCE_UNKNOWN, label=f"{base.label[node]} (frame {frame + 1})")
                else:
                    fanin = [copies[source] for source in base.fanin[node]]
                    if frame == 1 and node in own and base.program[node] is FLOP_NEXT:
                        fanin[hold] = self.next[0][own[node]]
                    copies[node] = self.add(GATE, base.program[node], fanin, f"{base.label[node]} (frame {frame + 1})")
            for name, node in base.next.items():
                self.next[frame][name] = copies[node]
        self.order()

    def add(self, kind, program=None, fanin=(), label=""):
        self.kind.append(kind)
        self.program.append(program)
        self.fanin.append(list(fanin))
        self.label.append(label)
        return len(self.kind) - 1

    def order(self):
        count = len(self.kind)
        self.level = [0] * count
        self.fanout = [[] for _ in range(count)]
        for node in range(count):
            for source in self.fanin[node]:
                if source >= node:
                    raise Failure(f"two-frame node {self.label[node]} comes before its input")
                self.fanout[source].append(node)
                self.level[node] = max(self.level[node], self.level[source] + 1)
        self.ordered = sorted(range(count), key=lambda node: (self.level[node], node))

    def sites(self, sites, frames):
        """Base sites carried to their copies in the given frames (0 launch, 1 capture)."""
        result = []
        for node, pin, value in sites:
            for frame in frames:
                copy = self.frames[frame].get(node)
                if copy is not None:
                    result.append((copy, pin, value))
        return result

    def launch_node(self, sites):
        """The launch-frame node whose level is the pin's, from the first site in the copied cone."""
        for node, pin, _ in sites:
            if node in self.frames[0]:
                source = node if pin < 0 else self.base.fanin[node][pin]
                return self.frames[0][source]
        return None


def depends(program, constants):
    """The inputs of a program that can change its output while the inputs in constants (index:
    level) hold."""
    inputs = len(program[0])
    free = [index for index in range(inputs) if index not in constants]
    result = []
    for index in free:
        others = [other for other in free if other != index]
        for levels in itertools.product((0, 1), repeat=len(others)):
            assignment = [0] * inputs
            for other, level in constants.items():
                assignment[other] = level
            for other, level in zip(others, levels):
                assignment[other] = level
            low = evaluate_program(program, assignment)
            assignment[index] = 1
            if evaluate_program(program, assignment) != low:
                result.append(index)
                break
    return result


class Sensitivity:
    """The fanin edges that the window's fixed inputs leave open. A node is constant where the
    simulation of the fixed inputs alone gives it a level in every frame."""

    def __init__(self, model, one, zero):
        self.model = model
        self.constant = {}
        for node in range(len(model.kind)):
            if int(one[node]) == int(ALL):
                self.constant[node] = 1
            elif int(zero[node]) == int(ALL):
                self.constant[node] = 0
        cache = {}
        self.open = []
        # The edges that a fault's forced level passes, from a constant input too: a site that is
        # constant in the capture frame may still have had the other level in the launch frame,
        # where the frames' fixed levels differ (launch on shift) or a flop's next state is fixed.
        self.through = []
        for node in range(len(model.kind)):
            if model.kind[node] != GATE:
                self.open.append(())
                self.through.append(())
                continue
            fanin = model.fanin[node]
            constants = {index: self.constant[source] for index, source in enumerate(fanin) if source in self.constant}
            key = (id(model.program[node]), tuple(sorted(constants.items())))
            if key not in cache:
                passing = tuple(index for index in range(len(fanin)) if index in depends(
                    model.program[node], {other: level for other, level in constants.items() if other != index}))
                cache[key] = (tuple(depends(model.program[node], constants)), passing)
            self.open.append(() if node in self.constant else cache[key][0])
            self.through.append(cache[key][1])

    def passes(self, node, pin):
        """Whether a level forced on the input can change the gate's output while the other fixed
        inputs hold; the input itself may be one of them."""
        model = self.model
        if model.kind[node] != GATE:
            return False
        constants = {index: self.constant[source] for index, source in enumerate(model.fanin[node])
                     if source in self.constant and index != pin}
        return pin in depends(model.program[node], constants)

    def forward(self, starts):
        """Nodes that a change at any of starts can reach through open edges."""
        model = self.model
        reached = set(starts)
        for node in model.ordered:
            if node in reached:
                continue
            if any(model.fanin[node][index] in reached for index in self.open[node]):
                reached.add(node)
        return reached

    def observable(self, points):
        """Nodes with a path to one of points along which a forced level passes."""
        model = self.model
        seen = set(points)
        for node in reversed(model.ordered):
            if node not in seen:
                continue
            for index in self.through[node]:
                seen.add(model.fanin[node][index])
        return seen


class TransitionFaults(FaultList):
    """A slow-to-rise and a slow-to-fall fault at every stuck-at site: STR carries the stuck-at-0
    sites, STF the stuck-at-1 ones. Faults join only along a net with one load and through buffers
    and inverters, since a controlling input level fixes a gate's output but not its timing."""

    def collapse(self):
        parent = list(range(len(self.faults)))

        def find(a):
            while parent[a] != a:
                parent[a] = parent[parent[a]]
                a = parent[a]
            return a

        def join(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        model = self.model
        for net, (driver, bit) in sorted(model.driver.items()):
            loads = model.loads.get(net, [])
            if len(loads) != 1 or net in model.ports:
                continue
            load, pin = loads[0]
            if (load, pin) in model.lockup_enables:
                continue
            for value in (0, 1):
                join(self.index[(driver, bit, value)], self.index[(load, pin, value)])
        for name, (cell_name, inputs, outputs) in model.logic.items():
            if len(outputs) != 1 or len(inputs) != 1 or SCAN_FLOP.match(cell_name) or CLOCK_GATE.match(cell_name) \
                    or LOCKUP.match(cell_name) or "IOPad" in cell_name or cell_name.startswith("RM_"):
                continue
            bit = outputs[0][0]
            program = Program.of_function(model.cells[cell_name]["pins"][bit].get("function"))
            low, high = evaluate_program(program, [0]), evaluate_program(program, [1])
            if low == high:
                continue
            pin = inputs[0][0]
            for value in (0, 1):
                join(self.index[(name, pin, value)], self.index[(name, bit, value if high else 1 - value)])
        members = defaultdict(list)
        for number in range(len(self.faults)):
            members[find(number)].append(number)
        self.classes = []
        self.class_of = [0] * len(self.faults)
        for root in sorted(members):
            group = members[root]
            outputs = [n for n in group if self.faults[n].sites and self.faults[n].sites[0][1] < 0]
            representative = min(outputs or group, key=lambda n: (self.faults[n].instance, self.faults[n].pin,
                                                                 self.faults[n].value))
            self.classes.append((representative, group))
        self.classes.sort(key=lambda entry: entry[0])
        for number, (_, group) in enumerate(self.classes):
            for member in group:
                self.class_of[member] = number

    def name(self, number):
        fault = self.faults[self.classes[number][0]]
        return f"{fault.instance}/{fault.pin} {TRANSITIONS[fault.value]}"


class Targets:
    """What the two frames need of each collapsed fault: its kind, its sites in the frames and the
    launch-frame level that its pin must have.

    A fault on a pin that carries the window's pulses is tried as lost pulses: a slow rise swallows
    both pulses, so its flops keep their loads, and a slow fall stretches the launch pulse over the
    capture pulse's rise, so its flops miss the capture. Behind an odd count of inverters the pulses
    are low-going, so there the slow fall swallows both. A pin on a clock that does not pulse in the
    window has no effect there."""

    def __init__(self, faults, frames, clock_levels):
        model = faults.model
        self.kind = []
        self.sites = []
        self.launch = []
        for representative, _ in faults.classes:
            fault = faults.faults[representative]
            pin = (fault.instance, fault.pin)
            if pin in model.lockup_enables:
                self.add(LATCH, [], None)
            elif pin in model.clock_pins:
                base = model.sites[pin]
                pulsed = [node for node, index in base
                          if clock_levels.get(node if index < 0 else model.fanin[node][index], 0)]
                if not pulsed:
                    self.add(NO_PULSE, [], None)
                    continue
                leading = (fault.value == 0) != clock_inverted(model, fault.instance, fault.pin)
                copies = frames.sites(fault.sites, (0, 1) if leading else (1,))
                self.add(PULSE if copies else NO_SITE, copies, None)
            else:
                copies = frames.sites(fault.sites, (1,))
                node = frames.launch_node(fault.sites)
                if not copies or node is None:
                    self.add(NO_SITE, [], None)
                else:
                    self.add(LEVEL, copies, (node, fault.value))

    def add(self, kind, sites, launch):
        self.kind.append(kind)
        self.sites.append(sites)
        self.launch.append(launch)


def clock_inverted(model, instance, pin):
    """Whether a clock pin carries its pad's pulses inverted, through the inverters between them."""
    cell_name, inputs, outputs = model.logic[instance]
    if pin in dict(outputs):
        if "IOPad" in cell_name or len(inputs) != 1 and not CLOCK_GATE.match(cell_name):
            return False
        if CLOCK_GATE.match(cell_name):
            return clock_inverted(model, instance, "CLK")
        return model.inverts(instance, pin) != clock_inverted(model, instance, inputs[0][0])
    net = dict(inputs)[pin]
    if net not in model.driver:
        return False
    return clock_inverted(model, *model.driver[net])


class TransitionGenerator:
    """The stuck-at search of the capture frame, one small solver a fault: the fault's fanout cone
    with the fanin of every node in it and of the launch-frame node, the good and the faulty values
    of the cone, and a difference at one of its observation points. The launch-frame level of the
    fault's pin is one more assumption. One instance serves several searches under different
    assumptions, which the dynamic compaction uses to place a fault in a cube found before.

    The cube fixes the sources that the found test needs: the side inputs of the part of the cone
    that leads to the point where the difference shows, and the launch-frame node, each traced back
    through the inputs that fix its gate with the window's fixed levels in place."""

    def __init__(self, model, fixed, observed, budget, constant=None):
        self.model = model
        self.fixed = fixed
        self.observed = observed
        self.budget = budget
        self.constant = constant or {}
        self.templates = {}
        self.forcing = {}

    # one instance a fault

    def instance(self, sites, launch=None):
        model = self.model
        cone = set()
        pending = []
        for node, _, _ in sites:
            if node not in cone:
                cone.add(node)
                pending.append(node)
        while pending:
            node = pending.pop()
            for target in model.fanout[node]:
                if target not in cone:
                    cone.add(target)
                    pending.append(target)
        points = sorted(node for node in cone if node in self.observed)
        if not points:
            return None
        needed = set()
        pending = [source for node in cone for source in model.fanin[node]] + list(cone)
        if launch is not None:
            pending.append(launch[0])
        while pending:
            node = pending.pop()
            if node not in needed:
                needed.add(node)
                pending.extend(model.fanin[node])
        solver = Cadical153()
        # Variable elimination over the growing clause set took minutes on a single fault, so it
        # is off, as in the stuck-at search.
        solver.configure({"elim": 0})
        count = [0]

        def fresh():
            count[0] += 1
            return count[0]

        variable = {node: fresh() for node in sorted(needed)}
        one = fresh()
        solver.add_clause([one])
        for node in sorted(needed):
            kind = model.kind[node]
            if kind == GATE:
                self.encode(solver, fresh, node, variable[node], [variable[source] for source in model.fanin[node]])
            elif kind == SOURCE_ONE:
                solver.add_clause([variable[node]])
            if node in self.fixed:
                solver.add_clause([variable[node] if self.fixed[node] else -variable[node]])
        faulty = {node: fresh() for node in sorted(cone)}
        stuck_inputs, stuck_outputs = {}, {}
        for node, pin, value in sites:
            if pin < 0:
                stuck_outputs[node] = value
            else:
                stuck_inputs.setdefault(node, {})[pin] = value
        for node in sorted(cone):
            output = faulty[node]
            if node in stuck_outputs:
                solver.add_clause([output if stuck_outputs[node] else -output])
                continue
            if model.kind[node] != GATE:
                solver.add_clause([-output, variable[node]])
                solver.add_clause([output, -variable[node]])
                continue
            inputs = []
            for pin, source in enumerate(model.fanin[node]):
                held = stuck_inputs.get(node, {}).get(pin)
                if held is not None:
                    inputs.append(one if held else -one)
                else:
                    inputs.append(faulty[source] if source in cone else variable[source])
            self.encode(solver, fresh, node, output, inputs)
        differences = []
        for node in points:
            difference = fresh()
            solver.add_clause([-difference, variable[node], faulty[node]])
            solver.add_clause([-difference, -variable[node], -faulty[node]])
            differences.append(difference)
        solver.add_clause(differences)
        extra = []
        if launch is not None:
            node, level = launch
            extra.append(variable[node] if level else -variable[node])
        return {"solver": solver, "variable": variable, "faulty": faulty, "cone": cone, "points": points,
                "sites": sites, "launch": launch, "extra": extra, "stuck": stuck_inputs}

    def encode(self, solver, fresh, node, output, inputs):
        program = self.model.program[node]
        key = id(program)
        if key not in self.templates:
            self.templates[key] = clause_template(program)
        count, result, size, clauses = self.templates[key]
        registers = list(inputs) + [0] * (size - count)
        for index in range(count, size):
            registers[index] = fresh()
        registers[result] = output
        for clause in clauses:
            solver.add_clause([registers[r] if polarity else -registers[r] for r, polarity in clause])

    def search(self, instance, literals, budget):
        """True with the cube, False, or None where the budget ran out. Literals are source levels
        (node: level); those outside the instance do not bear on this fault."""
        variable = instance["variable"]
        assumptions = list(instance["extra"])
        assumptions += [variable[node] if level else -variable[node] for node, level in literals.items()
                        if node in variable]
        solver = instance["solver"]
        solver.conf_budget(budget)
        answer = solver.solve_limited(assumptions=assumptions)
        if not answer:
            return answer, None
        return True, self.justify(instance, solver.get_model())

    def justify(self, instance, assignment):
        model = self.model
        variable, faulty, cone = instance["variable"], instance["faulty"], instance["cone"]

        def good(node):
            return assignment[variable[node] - 1] > 0

        def bad(node):
            return assignment[faulty[node] - 1] > 0

        point = next(node for node in instance["points"] if good(node) != bad(node))
        needed = []
        seen = set()
        pending = [point]
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            for source in model.fanin[node]:
                if source in cone:
                    pending.append(source)
                else:
                    needed.append(source)
        for node, pin, _ in instance["sites"]:
            if node in seen and pin < 0:
                needed.extend(model.fanin[node])
        if instance["launch"] is not None:
            needed.append(instance["launch"][0])
        return self.trace(needed, good)

    def trace(self, pending, good):
        """Source levels that fix the given nodes, through the inputs that fix each gate while the
        fixed levels hold."""
        model = self.model
        cube = {}
        seen = set()
        pending = list(pending)
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            kind = model.kind[node]
            if node in self.fixed or node in self.constant or kind in (SOURCE_ONE, SOURCE_UNKNOWN):
                continue
            if kind in (SOURCE_PI, SOURCE_STATE):
                cube[node] = 1 if good(node) else 0
                continue
            fanin = model.fanin[node]
            levels = tuple(1 if good(source) else 0 for source in fanin)
            held = tuple(index for index, source in enumerate(fanin) if source in self.constant)
            key = (id(model.program[node]), levels, held)
            if key not in self.forcing:
                self.forcing[key] = fixing_inputs(model.program[node], levels, held)
            pending.extend(fanin[index] for index in self.forcing[key])
        return cube

    # the calls of a worker

    def solve(self, sites, launch=None, budget=None):
        instance = self.instance(sites, launch)
        if instance is None:
            return UNTESTABLE, None, "no observation point in the fanout"
        answer, cube = self.search(instance, {}, budget or self.budget)
        instance["solver"].delete()
        if answer is None:
            return ABORTED, None, None
        if not answer:
            return UNTESTABLE, None, "unsatisfiable"
        return TESTABLE, (cube, "capture"), None

    def verdict(self, sites, budget=None):
        """The search's answer alone, without a cube."""
        instance = self.instance(sites)
        if instance is None:
            return UNTESTABLE
        solver = instance["solver"]
        solver.conf_budget(budget or self.budget)
        answer = solver.solve_limited(assumptions=instance["extra"])
        solver.delete()
        return ABORTED if answer is None else TESTABLE if answer else UNTESTABLE

    def compact(self, jobs, budget, secondary_budget, tries):
        """Faults in order, each tried first under the levels of the last few cubes of this list and
        then on its own. Returns each fault's answer with the index of its cube, and the cubes."""
        cubes = []
        results = []
        for sites, launch in jobs:
            instance = self.instance(sites, launch)
            if instance is None:
                results.append((UNTESTABLE, None, "no observation point in the fanout"))
                continue
            placed = None
            for index in range(len(cubes) - 1, max(-1, len(cubes) - 1 - tries), -1):
                answer, cube = self.search(instance, cubes[index], secondary_budget)
                if answer:
                    cubes[index].update(cube)
                    placed = index
                    break
            if placed is None:
                answer, cube = self.search(instance, {}, budget)
                if answer:
                    cubes.append(dict(cube))
                    placed = len(cubes) - 1
            instance["solver"].delete()
            if placed is not None:
                results.append((TESTABLE, placed, None))
            elif answer is None:
                results.append((ABORTED, None, None))
            else:
                results.append((UNTESTABLE, None, "unsatisfiable"))
        return results, cubes


def fixing_inputs(program, levels, held):
    """Inputs whose levels, with the held inputs at theirs, fix the output: one input where one is
    enough, otherwise every input that the output still depends on."""
    count = len(levels)
    output = evaluate_program(program, levels)
    free = [index for index in range(count) if index not in held]
    for index in free:
        others = [other for other in free if other != index]
        fixed = True
        for trial in itertools.product((0, 1), repeat=len(others)):
            candidate = list(levels)
            for other, level in zip(others, trial):
                candidate[other] = level
            if evaluate_program(program, candidate) != output:
                fixed = False
                break
        if fixed:
            return (index,)
    return tuple(depends(program, {index: levels[index] for index in held}))


def condition_masks(one, zero, nodes, levels):
    """For each fault, the windows in which its pin has its launch level (levels true for 1) at
    its launch-frame node."""
    return np.where(levels, one[nodes], zero[nodes]).astype(np.uint64)


def test_point_cells(model, port="test_mode"):
    """Cells that take the test-mode input through buffers alone: the test-mode multiplexers and gates
    of the design, the reset bypass and scan-out multiplexers among them."""
    pad = next((name for name, (cell_name, _) in model.instances.items()
                if "IOPadIn" in cell_name and model.instances[name][1].get("pad") == port), None)
    if pad is None:
        raise Failure(f"no input pad for {port}")
    nets = [dict(model.logic[pad][2])["p2c"]]
    found = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in model.loads.get(net, ()):
            cell_name, inputs, outputs = model.logic[name]
            if re.match(r"sg13g2_buf_\d+$", cell_name):
                nets.extend(out for _, out in outputs if out is not None)
            else:
                found.add(name)
    return found
