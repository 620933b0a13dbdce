"""Single stuck-at faults on the pins of the model's instances, collapsed by equivalence, and the
unit that each instance counts to."""

import itertools
import re
from collections import Counter, defaultdict, deque

from model import CLOCK_GATE, GATE, LOCKUP, RETIME_FLOP, SCAN_FLOP, Program, evaluate_program

UNIT_NAMES = {
    "u_dfe": "DFE", "u_bmu": "BMU", "u_acs": "ACS", "u_best_state": "best-state search",
    "u_traceback": "traceback", "u_demapper": "demapper", "u_rx_fifo": "rx FIFO", "u_tx_out": "output",
    "u_spi_slave": "SPI slave", "u_csr": "CSR", "u_jtag_tap": "TAP", "u_mbist": "BIST controller",
    "u_dec_ram": "decision RAM", "u_dec_collar": "BIST collar", "u_rst_clk": "reset synchronizer",
    "u_rst_dp": "reset synchronizer", "u_rst_rx": "reset synchronizer", "u_rst_tck": "reset synchronizer",
    "u_core": "core glue", "scan": "test-mode and scan-out logic", "pads": "pads", "clock_tree": "clock tree",
}


def unit_label(unit):
    if unit.startswith("u_unc_ram_"):
        return "uncoded RAM"
    if unit.startswith("u_unc_collar_"):
        return "BIST collar"
    return UNIT_NAMES.get(unit, unit)


class Fault:
    __slots__ = ("instance", "pin", "value", "sites", "unit", "note", "levels")

    def __init__(self, instance, pin, value):
        self.instance = instance
        self.pin = pin
        self.value = value
        self.sites = []
        self.unit = None
        self.note = None
        self.levels = None

    @property
    def name(self):
        return f"{self.instance}/{self.pin} sa{self.value}"


class FaultList:
    def __init__(self, model):
        self.model = model
        self.units = self.assign_units()
        self.faults = []
        self.index = {}
        pins = set(model.sites) | model.lockup_enables
        for instance, pin in sorted(pins):
            for value in (0, 1):
                fault = Fault(instance, pin, value)
                fault.unit = self.units[instance]
                if (instance, pin) in model.lockup_enables:
                    # GATE_N low holds the latch open, which changes nothing at zero delay. High
                    # closes it for good, and with RESET_B tied high it keeps whatever level it had,
                    # so the fault has a site list for each level and counts only where both show.
                    # The clock buffers that drive GATE_N alone count the same.
                    # A buffer that drives several latches closes them all, and each keeps a
                    # level of its own.
                    # A latch in the cone of a falling-edge flop has a copy in the second stage,
                    # which holds the same level.
                    closed = [[node for node, index in model.sites[(name, "Q")] if index < 0]
                              for name, inverted in model.latch_enable[(instance, pin)] if value ^ inverted]
                    fault.levels = [[(node, -1, level) for nodes, level in zip(closed, levels) for node in nodes]
                                    for levels in itertools.product((0, 1), repeat=len(closed))] if closed else None
                    fault.sites = fault.levels[0] if closed else []
                    fault.note = None if closed else "lockup latch held open"
                elif (instance, pin) in model.clock_pins:
                    # either level on a clock pin stops the pulses
                    fault.sites = [(node, index, 0) for node, index in model.sites[(instance, pin)]]
                else:
                    fault.sites = [(node, index, value) for node, index in model.sites[(instance, pin)]]
                self.index[(instance, pin, value)] = len(self.faults)
                self.faults.append(fault)
        self.check_pins()
        self.collapse()

    def check_pins(self):
        """Every signal pin of every logic instance has its two faults."""
        model = self.model
        for name, (cell_name, inputs, outputs) in model.logic.items():
            for bit, _ in inputs + outputs:
                if (name, bit, 0) not in self.index:
                    raise ValueError(f"{name}/{bit} has no fault site in the model")

    def assign_units(self):
        """Named instances count to their unit. A cell that synthesis or the layout named counts to
        the unit of the nearest named instance in its fanout, or in its fanin if it drives nothing."""
        model = self.model
        units = {}
        for name, (cell_name, _, _) in model.logic.items():
            if name.startswith("u_core."):
                parts = name.split(".")
                units[name] = parts[1] if len(parts) > 2 else "u_core"
            elif name.startswith("scan_"):
                units[name] = "scan"
            elif name.startswith("u_pad_"):
                units[name] = "pads"
            elif name in model.clock_cells:
                units[name] = "clock_tree"
        net_loads = model.loads
        outputs_of = {name: [net for _, net in outputs if net is not None]
                      for name, (_, _, outputs) in model.logic.items()}
        inputs_of = {name: [net for _, net in inputs] for name, (_, inputs, _) in model.logic.items()}

        def search(start, step):
            seen = {start}
            frontier = [start]
            while frontier:
                following = []
                for name in frontier:
                    for other in step(name):
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
                named = Counter(units[other] for other in following if other in units)
                if named:
                    return sorted(named.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier = following
            return None

        def downstream(name):
            return [load for net in outputs_of[name] for load, _ in net_loads.get(net, ())]

        def upstream(name):
            return [model.driver[net][0] for net in inputs_of[name] if net in model.driver]

        found = {}
        for name in model.logic:
            if name not in units:
                found[name] = search(name, downstream) or search(name, upstream) or "u_core"
        units.update(found)
        return units

    def collapse(self):
        """Equivalence classes: a net with one load joins its driver's output fault to that load's
        input fault of the same value, and an input value that fixes a gate's output joins the input
        fault to that output fault."""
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
            if len(outputs) != 1 or not inputs or SCAN_FLOP.match(cell_name) or CLOCK_GATE.match(cell_name) \
                    or LOCKUP.match(cell_name) or RETIME_FLOP.match(cell_name) or "IOPad" in cell_name \
                    or cell_name.startswith("RM_"):
                continue
            bit = outputs[0][0]
            text = model.cells[cell_name]["pins"][bit].get("function")
            program = Program.of_function(text)
            pins = program[0]
            for index, pin in enumerate(pins):
                for value in (0, 1):
                    results = set()
                    for levels in itertools.product((0, 1), repeat=len(pins)):
                        if levels[index] != value:
                            continue
                        results.add(evaluate_program(program, levels))
                        if len(results) > 1:
                            break
                    if len(results) == 1:
                        join(self.index[(name, pin, value)], self.index[(name, bit, results.pop())])
        members = defaultdict(list)
        for number in range(len(self.faults)):
            members[find(number)].append(number)
        self.classes = []
        self.class_of = [0] * len(self.faults)
        for root in sorted(members):
            group = members[root]
            # an output pin's fault names the class where the class has one
            outputs = [n for n in group if self.faults[n].sites and self.faults[n].sites[0][1] < 0]
            representative = min(outputs or group, key=lambda n: (self.faults[n].instance, self.faults[n].pin,
                                                                 self.faults[n].value))
            self.classes.append((representative, group))
        self.classes.sort(key=lambda entry: entry[0])
        for number, (_, group) in enumerate(self.classes):
            for member in group:
                self.class_of[member] = number

    def counts_by_unit(self):
        uncollapsed = Counter(fault.unit for fault in self.faults)
        collapsed = Counter(self.faults[representative].unit for representative, _ in self.classes)
        return uncollapsed, collapsed
