"""Scan test model of a flat netlist: the capture and shift frames as one levelized network, the
stuck-at fault list and its equivalence classes."""

import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_capture import TIE_CELLS, Failure, chain_elements, compile_function, held_flops, pins_of, read_liberty, \
    read_netlist  # noqa: E402

# Three-valued operations of a gate program. Registers 0 to k-1 hold the gate's inputs.
OP_COPY, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO, OP_ONE = range(7)

# Node kinds. Sources take their values from the frame; every other node is a gate.
SOURCE_PI, SOURCE_STATE, SOURCE_UNKNOWN, SOURCE_ONE, GATE = range(5)

CLOCK_PINS = ("clk", "rx_clk", "jtag_tck")
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PADS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadTriOut16mA")
BIDIRECTIONAL_PAD = "sg13g2_IOPadInOut16mA"
PAD_SIDE = "pad"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
# the scan enable's retime flop of each band, a plain flop outside the chains
RETIME_FLOP = re.compile(r"sg13g2_dfrbpq_\d+$")
RETIME_NAME = re.compile(r"scan_enable_retime_(\d+)$")
# Bond pads, corner and filler pads have no Liberty view and no logic.
PASSIVE = re.compile(r"bondpad_70x70$|sg13g2_Corner$|sg13g2_Filler\d+$")


class Program:
    """A cell function compiled to three-valued register operations."""

    cache = {}

    @classmethod
    def of_function(cls, text):
        if text in cls.cache:
            return cls.cache[text]
        tree = compile_function(text)
        inputs = sorted(pins_of(tree))
        operations = []
        registers = [len(inputs)]

        def emit(node):
            kind = node[0]
            if kind == "pin":
                return inputs.index(node[1])
            target = registers[0]
            registers[0] += 1
            if kind == "const":
                operations.append((OP_ONE if node[1] else OP_ZERO, target, 0, 0))
            elif kind == "not":
                operations.append((OP_NOT, target, emit(node[1]), 0))
            else:
                left, right = emit(node[1]), emit(node[2])
                operations.append(({"and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind], target, left, right))
            return target

        result = emit(tree)
        if not operations or operations[-1][1] != result:
            operations.append((OP_COPY, registers[0], result, 0))
            registers[0] += 1
        program = (tuple(inputs), tuple(operations))
        cls.cache[text] = program
        return program


# Programs of the model's own nodes, written as Liberty functions
FLOP_NEXT = Program.of_function("RESET_B * ((CLK * ((SCE * SCD) + (!SCE * D))) + (!CLK * Q))")
CLOCK_ENABLE = Program.of_function("CLK * (GATE + SCE)")
RESET_HOLD = Program.of_function("RESET_B * Q")
BOTH = Program.of_function("A * B")
LOCKUP_LATCH = Program.of_function("D * RESET_B")
COPY = Program.of_function("A")
# what a held flop would take at an edge that never comes
HELD_INPUTS = Program.of_function("CLK * ((SCE * SCD) + (!SCE * D))")


def evaluate_program(program, levels):
    """A program on 0/1 inputs, for constant folding and the truth tables of collapsing."""
    inputs, operations = program
    registers = list(levels) + [0] * (len(operations) + 1)
    for operation, target, left, right in operations:
        a, b = registers[left], registers[right]
        registers[target] = {OP_COPY: a, OP_NOT: 1 - a, OP_AND: a & b, OP_OR: a | b, OP_XOR: a ^ b,
                             OP_ZERO: 0, OP_ONE: 1}[operation]
    return registers[operations[-1][1]]


class Model:
    """Nodes of the two capture stages and the shift, with the map from each physical pin fault to
    the node inputs or outputs that carry it."""

    def __init__(self, netlist, chain_file, liberty, reset="rst_n", scan_enable="spi_cs_n", test_mode="test_mode"):
        self.reset_port = reset
        self.scan_enable_port = scan_enable
        self.test_mode_port = test_mode
        self.ports, self.instances = read_netlist(netlist)
        self.cells = read_liberty(liberty)
        self.chains = chain_elements(chain_file)
        chained = {name for elements in self.chains.values() for name, _ in elements}
        self.held = {name: level for name, level in held_flops(self.instances).items() if name not in chained}
        # Clocked flops in no chain: never loaded or strobed, but they sample in every pulse.
        self.nonscan = sorted(name for name, (cell_name, _) in self.instances.items()
                              if SCAN_FLOP.match(cell_name) and name not in chained and name not in self.held)
        # The retime flops are clocked like the rest but start every capture at a level the
        # procedure sets, so they are known sources of the frames: band -> flop.
        self.retimed = {}
        for name, (cell_name, _) in sorted(self.instances.items()):
            match = RETIME_NAME.match(name)
            if match:
                if not RETIME_FLOP.match(cell_name) or name in chained:
                    raise Failure(f"{name} is a {cell_name}{' in a chain' if name in chained else ''}, not a "
                                  f"plain flop outside the chains")
                self.retimed[int(match.group(1))] = name
        self.retime_names = set(self.retimed.values())
        self.nonscan = sorted(self.nonscan + list(self.retime_names))
        self.kind = []
        self.program = []
        self.fanin = []
        self.label = []
        self.pi = {}
        self.late_pi = {}
        self.clock_source = {}
        self.edge = {}
        self.states = {}
        self.next = {}
        self.outputs = {}
        self.memory_inputs = []
        # physical pin (instance, pin) -> list of (node, input index or -1 for the output)
        self.sites = defaultdict(list)
        # pins whose faults of either value stop a clock: (instance, pin) -> True
        self.clock_pins = set()
        self.lockup_enables = set()
        self.lockups = {}
        self.unconnected = []
        self.reset_next = {}
        self.reset_outputs = {}
        self.reset_fixed = {}
        # power-up levels of the held flops
        self.power_up = set()
        self.build()

    # nodes

    def add(self, kind, program=None, fanin=(), label=""):
        self.kind.append(kind)
        self.program.append(program)
        self.fanin.append(list(fanin))
        self.label.append(label)
        return len(self.kind) - 1

    def build(self):
        self.read_cells()
        self.find_clock_network()
        self.make_nodes()
        self.find_latch_enables()
        self.reset_net = {name: self.fanin[node][FLOP_NEXT[0].index("RESET_B")] for name, node in self.next.items()}
        self.make_falling_stage()
        self.make_reset_stage()
        self.order()
        self.check_retime()

    def read_cells(self):
        """Logic instances with their input and output pins, bus pins split into bits; the driver
        of every net."""
        self.logic = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_name, pins) in sorted(self.instances.items()):
            if PASSIVE.match(cell_name):
                continue
            if cell_name not in self.cells:
                raise Failure(f"{name}: cell {cell_name} has no Liberty view")
            cell = self.cells[cell_name]
            sequential = cell["ff"] or cell["latch"] or cell["statetable"]
            if sequential and not (SCAN_FLOP.match(cell_name) or CLOCK_GATE.match(cell_name) or LOCKUP.match(cell_name)
                                   or name in self.retime_names):
                # a set pin or a second clock would need a model of its own
                raise Failure(f"{name}: sequential cell {cell_name}, which the model does not take")
            if not any(attributes.get("direction") in ("output", "inout") for attributes in cell["pins"].values()):
                # antenna diodes and supply pads carry no logic
                continue
            inputs, outputs = [], []
            for pin, attributes in sorted(cell["pins"].items()):
                direction = attributes.get("direction")
                if direction not in ("input", "output", "inout") or pin == PAD_SIDE and "IOPad" in cell_name:
                    continue
                nets = pins.get(pin)
                bits = [(pin, nets)] if not isinstance(nets, list) else \
                    [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                for bit, net in bits:
                    (outputs if direction != "input" else inputs).append((bit, net))
            self.logic[name] = (cell_name, inputs, outputs)
            for bit, net in outputs:
                if net is None:
                    self.unconnected.append((name, bit))
                    continue
                if net in self.driver:
                    raise Failure(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                self.driver[net] = (name, bit)
            for bit, net in inputs:
                if net is None:
                    raise Failure(f"{name}: input {bit} is unconnected")
                self.loads[net].append((name, bit))

    def find_clock_network(self):
        """The cells between the clock pads and the clock pins of flops, clock gates, latches and
        memories. A clock gate's GATE and SCE inputs are data, and so is the CLK of a flop outside
        the chains that a tie cell holds, which never pulses."""
        tie_nets = {net for net, (name, _) in self.driver.items() if self.logic[name][0] in TIE_CELLS}
        self.tied_clocks = {name for name in self.nonscan if dict(self.logic[name][1])["CLK"] in tie_nets}
        clock_inputs = {}
        for name, (cell_name, inputs, outputs) in self.logic.items():
            for bit, net in inputs:
                if name in self.held or name in self.tied_clocks:
                    continue
                if ((SCAN_FLOP.match(cell_name) or RETIME_FLOP.match(cell_name)) and bit == "CLK") \
                        or (CLOCK_GATE.match(cell_name) and bit == "CLK") \
                        or (LOCKUP.match(cell_name) and bit == "GATE_N") or (cell_name.startswith("RM_") and "CLK" in bit):
                    clock_inputs[(name, bit)] = net
        self.clock_cells = set()
        pending = deque(clock_inputs.values())
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                raise Failure(f"clock net {net} has no driver")
            name, _ = self.driver[net]
            cell_name, inputs, _ = self.logic[name]
            if cell_name == INPUT_PAD:
                continue
            if CLOCK_GATE.match(cell_name):
                self.clock_cells.add(name)
                pending.append(dict(inputs)["CLK"])
                continue
            function = self.cells[cell_name]["pins"][self.driver[net][1]].get("function", "")
            if len(inputs) != 1 or re.sub(r"[\s()]", "", function) not in ("A", "!A", "A'"):
                raise Failure(f"{name} ({cell_name}) on a clock path is not a buffer, an inverter or a clock gate")
            self.clock_cells.add(name)
            pending.append(inputs[0][1])
        self.clock_nets = seen
        for name in self.nonscan:
            self.edge[name] = self.clock_edge(name)
        for net in seen:
            for name, bit in self.loads[net]:
                if name in self.clock_cells or (name, bit) in clock_inputs:
                    continue
                raise Failure(f"clock net {net} also feeds {name}/{bit} as data")
        self.clock_inputs = clock_inputs

    def clock_edge(self, name):
        """The edge of the clock pad at which a flop outside the chains samples, from the inverters
        between them."""
        if name in self.tied_clocks:
            return "rise"
        inverted = False
        net = dict(self.logic[name][1])["CLK"]
        while True:
            driver, bit = self.driver[net]
            cell_name, inputs, _ = self.logic[driver]
            if cell_name == INPUT_PAD:
                return "fall" if inverted else "rise"
            if CLOCK_GATE.match(cell_name):
                net = dict(inputs)["CLK"]
                continue
            inverted ^= self.inverts(driver, bit)
            net = inputs[0][1]

    def make_nodes(self):
        net_node = {}
        self.net_node = net_node
        one = self.add(SOURCE_ONE, label="1")
        net_node["1'b1"] = one
        zero = self.add(GATE, Program.of_function("0"), label="0")
        net_node["1'b0"] = zero
        self.flops = {}
        for chain, elements in self.chains.items():
            for position, (instance, edge) in enumerate(elements):
                if edge in ("rise", "fall"):
                    self.edge[instance] = edge

        # sources: input pads, flop states, memory read data
        pending_held = []
        for name, (cell_name, inputs, outputs) in self.logic.items():
            if cell_name in (INPUT_PAD, BIDIRECTIONAL_PAD):
                port = self.instances[name][1][PAD_SIDE]
                for bit, net in outputs:
                    if bit != "p2c" or net is None:
                        continue
                    if net in self.clock_nets:
                        # 1 in a cycle with a clock pulse
                        node = self.add(SOURCE_PI, label=port)
                        self.clock_source[port] = node
                        self.clock_pins.add((name, bit))
                    else:
                        node = self.add(SOURCE_PI, label=port)
                        self.pi[port] = node
                    net_node[net] = node
                    self.sites[(name, bit)].append((node, -1))
            elif SCAN_FLOP.match(cell_name) and name in self.held:
                self.add_held_flop(name, inputs, outputs, net_node, pending_held)
            elif SCAN_FLOP.match(cell_name) or name in self.retime_names:
                if name not in self.edge:
                    raise Failure(f"flop {name} is in no scan chain")
                node = self.add(SOURCE_STATE, label=name)
                self.states[name] = node
                if name in self.nonscan:
                    # Nothing loads a flop outside the chains, so its state is unknown, but a reset that
                    # is low in the frame clears its output.
                    pins = dict(inputs)
                    state = node
                    node = self.add(GATE, RESET_HOLD, label=f"{name} output")
                    pending_held.append((node, [(name, pin, pins[pin]) if pin != "Q" else state for pin in RESET_HOLD[0]]))
                    self.sites[(name, "RESET_B")].append((node, RESET_HOLD[0].index("RESET_B")))
                net = dict(outputs)["Q"]
                if net is not None:
                    net_node[net] = node
                self.sites[(name, "Q")].append((node, -1))
            elif cell_name.startswith("RM_"):
                for bit, net in outputs:
                    node = self.add(SOURCE_UNKNOWN, label=f"{name}/{bit}")
                    if net is not None:
                        net_node[net] = node
                    self.sites[(name, bit)].append((node, -1))

        # gates in any order; their inputs are joined once every net has its node
        pending = pending_held
        for name, (cell_name, inputs, outputs) in self.logic.items():
            if cell_name in (INPUT_PAD,) or SCAN_FLOP.match(cell_name) or name in self.retime_names \
                    or cell_name.startswith("RM_"):
                continue
            cell = self.cells[cell_name]
            if cell_name in OUTPUT_PADS or cell_name == BIDIRECTIONAL_PAD:
                port = self.instances[name][1][PAD_SIDE]
                pins = dict(inputs)
                node = self.add(GATE, COPY, label=f"{port} out")
                pending.append((node, [(name, "c2p", pins["c2p"])]))
                self.outputs[port] = node
                self.sites[(name, "c2p")].append((node, 0))
                if "c2p_en" in pins:
                    # The driver enable is held off in the scan modes and never compared.
                    enable = self.add(GATE, COPY, label=f"{port} enable")
                    pending.append((enable, [(name, "c2p_en", pins["c2p_en"])]))
                    self.outputs[port + " enable"] = enable
                    self.sites[(name, "c2p_en")].append((enable, 0))
                continue
            if CLOCK_GATE.match(cell_name):
                pins = dict(inputs)
                node = self.add(GATE, CLOCK_ENABLE, label=name)
                pending.append((node, [(name, pin, pins[pin]) for pin in CLOCK_ENABLE[0]]))
                net = dict(outputs)["GCLK"]
                net_node[net] = node
                for index, pin in enumerate(CLOCK_ENABLE[0]):
                    self.sites[(name, pin)].append((node, index))
                self.sites[(name, "GCLK")].append((node, -1))
                self.clock_pins.update({(name, "CLK"), (name, "GCLK")})
                continue
            if LOCKUP.match(cell_name):
                pins = dict(inputs)
                node = self.add(GATE, LOCKUP_LATCH, label=name)
                self.lockups[name] = node
                pending.append((node, [(name, pin, pins[pin]) for pin in LOCKUP_LATCH[0]]))
                net = dict(outputs)["Q"]
                if net is not None:
                    net_node[net] = node
                for index, pin in enumerate(LOCKUP_LATCH[0]):
                    self.sites[(name, pin)].append((node, index))
                self.sites[(name, "Q")].append((node, -1))
                self.lockup_enables.add((name, "GATE_N"))
                continue
            for bit, net in outputs:
                attributes = cell["pins"][bit]
                text = attributes.get("function")
                if text is None:
                    raise Failure(f"{name} ({cell_name}): output {bit} has no function")
                if name in self.clock_cells:
                    # A clock buffer or inverter passes the clock on: its node is 1 while pulses pass.
                    program = COPY
                    pins = [(name, inputs[0][0], inputs[0][1])]
                    self.clock_pins.update({(name, inputs[0][0]), (name, bit)})
                else:
                    program = Program.of_function(text)
                    by_pin = dict(inputs)
                    pins = [(name, pin, by_pin[pin]) for pin in program[0]]
                node = self.add(GATE, program, label=f"{name}/{bit}")
                pending.append((node, pins))
                if net is not None:
                    net_node[net] = node
                for index, (_, pin, _) in enumerate(pins):
                    self.sites[(name, pin)].append((node, index))
                self.sites[(name, bit)].append((node, -1))

        # flop next states of the first stage, memory inputs
        for name, (cell_name, inputs, outputs) in self.logic.items():
            pins = dict(inputs)
            if (SCAN_FLOP.match(cell_name) and name not in self.held) or name in self.retime_names:
                node = self.add(GATE, FLOP_NEXT, label=f"{name} next")
                # a plain flop is the model's scan flop with its scan multiplexer held on D
                sources = [None if pin == "Q" else (name, pin, pins[pin]) if pin in pins else zero
                           for pin in FLOP_NEXT[0]]
                self.next[name] = node
                for index, pin in enumerate(FLOP_NEXT[0]):
                    if pin in pins and pin != "Q" and not (pin == "CLK" and name in self.tied_clocks):
                        self.sites[(name, pin)].append((node, index))
                if name in self.tied_clocks:
                    # A tied clock has no edge, stuck or not, so the flop never samples and its CLK
                    # faults end in a node that feeds nothing.
                    sources[FLOP_NEXT[0].index("CLK")] = zero
                    sink = self.add(GATE, COPY, label=f"{name} tied clock")
                    pending.append((sink, [(name, "CLK", pins["CLK"])]))
                    self.sites[(name, "CLK")].append((sink, 0))
                else:
                    self.clock_pins.add((name, "CLK"))
                pending.append((node, sources))
            elif cell_name.startswith("RM_"):
                for bit, net in inputs:
                    node = self.add(GATE, COPY, label=f"{name}/{bit}")
                    pending.append((node, [(name, bit, net)]))
                    self.memory_inputs.append(node)
                    self.sites[(name, bit)].append((node, 0))
                    if "CLK" in bit:
                        self.clock_pins.add((name, bit))
        for node, pins in pending:
            fanin = []
            for entry in pins:
                if entry is None:
                    fanin.append(self.states[self.label[node][:-len(" next")]])
                    continue
                if isinstance(entry, int):
                    fanin.append(entry)
                    continue
                name, pin, net = entry
                if net not in net_node:
                    raise Failure(f"{name}/{pin}: net {net} has no driver in the model")
                fanin.append(net_node[net])
            self.fanin[node] = fanin

    def add_held_flop(self, name, inputs, outputs, net_node, pending):
        """A flop in no chain whose clock and reset are tied never samples: Q is RESET_B and its
        power-up level, and D, SCD, SCE and CLK end in a node that feeds nothing."""
        pins = dict(inputs)
        power_up = self.add(SOURCE_UNKNOWN, label=f"{name} power-up level")
        self.power_up.add(power_up)
        node = self.add(GATE, RESET_HOLD, label=f"{name} held")
        pending.append((node, [(name, pin, pins[pin]) if pin != "Q" else power_up for pin in RESET_HOLD[0]]))
        net = dict(outputs)["Q"]
        if net is not None:
            net_node[net] = node
        self.sites[(name, "RESET_B")].append((node, RESET_HOLD[0].index("RESET_B")))
        self.sites[(name, "Q")].append((node, -1))
        sink = self.add(GATE, HELD_INPUTS, label=f"{name} unclocked inputs")
        pending.append((sink, [(name, pin, pins[pin]) for pin in HELD_INPUTS[0]]))
        for index, pin in enumerate(HELD_INPUTS[0]):
            self.sites[(name, pin)].append((sink, index))

    def find_latch_enables(self):
        """A clock buffer or inverter whose output reaches nothing but lockup latches' GATE_N,
        directly or through others of its kind, is an enable of those latches: (instance, pin) ->
        list of (latch, inverted)."""
        self.latch_enable = {}
        gates = set(self.lockup_enables)
        reach = {}

        def latches_of(net):
            """The latches that a net reaches through clock buffers and inverters alone, or None
            where it reaches anything else."""
            if net in reach:
                return reach[net]
            reach[net] = None
            if net in self.ports or not self.loads[net]:
                return None
            found = []
            for name, pin in self.loads[net]:
                if (name, pin) in gates:
                    found.append((name, False))
                    continue
                cell_name, inputs, outputs = self.logic[name]
                if name not in self.clock_cells or CLOCK_GATE.match(cell_name) or len(inputs) != 1 \
                        or len(outputs) != 1:
                    return None
                below = latches_of(outputs[0][1])
                if below is None:
                    return None
                flip = self.inverts(name, outputs[0][0])
                found.extend((latch, inverted ^ flip) for latch, inverted in below)
            reach[net] = found
            return found

        for name in sorted(gates):
            latch = name[0]
            self.latch_enable[name] = [(latch, False)]
            net = dict(self.logic[latch][1])["GATE_N"]
            while net in self.driver:
                found = latches_of(net)
                driver, bit = self.driver[net]
                cell_name, inputs, _ = self.logic[driver]
                if not found or driver not in self.clock_cells or CLOCK_GATE.match(cell_name) or len(inputs) != 1:
                    break
                self.latch_enable[(driver, bit)] = found
                flip = self.inverts(driver, bit)
                self.latch_enable[(driver, inputs[0][0])] = [(other, inverted ^ flip) for other, inverted in found]
                net = inputs[0][1]
        self.lockup_enables = set(self.latch_enable)

    def inverts(self, name, bit):
        cell_name = self.logic[name][0]
        function = self.cells[cell_name]["pins"][bit].get("function", "")
        return re.sub(r"[\s()]", "", function) != "A"

    def make_falling_stage(self):
        """The falling-edge flops sample half a cycle after the rest, so their next state is
        computed again from the rising-edge flops' new states. The gates between are copied, and
        each copy carries the faults of its original."""
        self.second_stage = {}
        copies = {}
        falling = [name for name, edge in self.edge.items() if edge == "fall"]
        fall_set = set(falling)

        def copy(node):
            if node in copies:
                return copies[node]
            kind = self.kind[node]
            if kind == SOURCE_STATE:
                name = self.label[node]
                result = node if name in fall_set else self.next[name]
            elif kind == SOURCE_PI and node not in self.clock_source.values():
                # The falling edge sees the inputs of its own cycle, the rising edge those of the cycle
                # before. In capture they are the same, in shift the scan-in pins differ.
                port = self.label[node]
                result = self.add(SOURCE_PI, label=port + " (falling edge)")
                self.late_pi[port] = result
                self.copy_of = getattr(self, "copy_of", {})
                self.copy_of[result] = node
            elif kind != GATE:
                result = node
            else:
                fanin = [copy(source) for source in self.fanin[node]]
                if fanin == self.fanin[node]:
                    result = node
                else:
                    result = self.add(GATE, self.program[node], fanin, self.label[node] + " (falling stage)")
                    self.copy_of = getattr(self, "copy_of", {})
                    self.copy_of[result] = node
            copies[node] = result
            return result

        sys.setrecursionlimit(100000)
        for name in sorted(falling):
            original = self.next[name]
            fanin = [copy(source) if source != self.states[name] else source for source in self.fanin[original]]
            node = self.add(GATE, FLOP_NEXT, fanin, f"{name} next (falling stage)")
            self.copy_of = getattr(self, "copy_of", {})
            self.copy_of[node] = original
            self.second_stage[name] = node
        # every physical site of a copied gate also sits on the copy
        originals = defaultdict(list)
        for node, original in getattr(self, "copy_of", {}).items():
            originals[original].append(node)
        for key, sites in self.sites.items():
            extra = []
            for node, index in sites:
                for duplicate in originals.get(node, ()):
                    extra.append((duplicate, index))
            sites.extend(extra)
        for name in falling:
            self.next[name] = self.second_stage[name]

    def make_reset_stage(self):
        """The reset capture: after the load, rst_n low and then high with the clocks low and the
        scan enable high. A flop whose RESET_B falls holds 0 from then on. A flop in the fanin of some
        RESET_B can reset others in turn, but each such flop changes at most once, so each phase
        settles within one evaluation more than there are such flops."""
        cone = set()
        pending = list(set(self.reset_net.values()))
        while pending:
            node = pending.pop()
            if node in cone:
                continue
            cone.add(node)
            pending.extend(self.fanin[node])
        sources = sorted(self.label[node] for node in cone if self.kind[node] == SOURCE_STATE)
        scan_enable = self.pi.get(self.scan_enable_port)
        reset = self.pi.get(self.reset_port)
        if reset is None or scan_enable is None:
            raise Failure(f"no input pad for {self.reset_port} or {self.scan_enable_port}")
        copies = defaultdict(list)

        def stage_input(original, label, level):
            node = self.add(SOURCE_PI, label=f"{label} (reset capture)")
            self.reset_fixed[node] = level
            copies[original].append(node)
            return node

        held_enable = stage_input(scan_enable, self.scan_enable_port, 1)
        clocks = {node: stage_input(node, port, 0) for port, node in self.clock_source.items()}
        phases = [stage_input(reset, f"{self.reset_port} low", 0), stage_input(reset, f"{self.reset_port} high", 1)]

        def copier(inputs, states):
            memo = {}

            def copy(node):
                if node in memo:
                    return memo[node]
                kind = self.kind[node]
                if kind == SOURCE_STATE:
                    result = states.get(self.label[node], node)
                elif kind == SOURCE_PI:
                    result = inputs.get(node, node)
                elif kind != GATE:
                    result = node
                else:
                    fanin = [copy(source) for source in self.fanin[node]]
                    if fanin == self.fanin[node]:
                        result = node
                    else:
                        result = self.add(GATE, self.program[node], fanin, self.label[node] + " (reset capture)")
                        copies[node].append(result)
                memo[node] = result
                return result
            return copy

        hold_reset = RESET_HOLD[0].index("RESET_B")
        state = {name: self.states[name] for name in sources}
        settled = {}
        for reset_level in phases:
            inputs = {scan_enable: held_enable, reset: reset_level, **clocks}
            for _ in range(len(sources) + 1):
                copy = copier(inputs, state)
                levels = {net: copy(net) for net in sorted(set(self.reset_net.values()))}
                for net, node in levels.items():
                    settled[net] = node if net not in settled else \
                        self.add(GATE, BOTH, [settled[net], node], f"{self.label[net]} (reset capture, held)")
                following = {}
                for name in sources:
                    fanin = [None, None]
                    fanin[hold_reset] = levels[self.reset_net[name]]
                    fanin[1 - hold_reset] = state[name]
                    following[name] = self.add(GATE, RESET_HOLD, fanin, f"{name} (reset capture)")
                    self.sites[(name, "RESET_B")].append((following[name], hold_reset))
                    self.sites[(name, "Q")].append((following[name], -1))
                state = following
        for name, node in self.states.items():
            if name in state:
                self.reset_next[name] = state[name]
                continue
            fanin = [None, None]
            fanin[hold_reset] = settled[self.reset_net[name]]
            fanin[1 - hold_reset] = node
            final = self.add(GATE, RESET_HOLD, fanin, f"{name} (reset capture)")
            self.sites[(name, "RESET_B")].append((final, hold_reset))
            self.sites[(name, "Q")].append((final, -1))
            self.reset_next[name] = final
        # outputs strobed after rst_n has risen
        copy = copier({scan_enable: held_enable, reset: phases[1], **clocks}, self.reset_next)
        for port, node in self.outputs.items():
            self.reset_outputs[port] = copy(node)
        for key, sites in self.sites.items():
            extra = []
            for node, index in sites:
                for duplicate in copies.get(node, ()):
                    extra.append((duplicate, index))
            sites.extend(extra)
        self.reset_sources = sources

    def check_retime(self):
        """The retime flops as the scan procedures need them: D on test_mode & spi_cs_n, CLK on the
        rising edge of clk without a clock gate, RESET_B high in the scan modes, and every scan
        enable pin of the chains (clock gates' among them) 0 with test_mode low and spi_cs_n | q of
        one band with test_mode high. A netlist without retime flops keeps the enable of release 3.3."""
        self.band_of = {}
        self.band_users = {}
        if not self.retimed:
            return
        for port in (self.test_mode_port, self.scan_enable_port, self.reset_port):
            if port not in self.pi:
                raise Failure(f"no input pad for {port}")
        bands = sorted(self.retimed)
        enable = {port: self.truth_tables(bands, port_levels) for port, port_levels in
                  (("test", 1), ("function", 0))}
        test, function = enable["test"], enable["function"]
        full, spi, q = test["full"], test["spi"], test["q"]
        retimed = {spi | q[band]: band for band in bands}

        for band in bands:
            name = self.retimed[band]
            pins = dict(self.logic[name][1])
            data = self.fanin[self.next[name]][FLOP_NEXT[0].index("D")]
            if test["levels"][data] != (spi, full ^ spi) or function["levels"][data] != (0, full):
                raise Failure(f"{name}: D is not {self.test_mode_port} & {self.scan_enable_port}")
            root, inverted, gated = self.clock_root(pins["CLK"])
            if root != CLOCK_PINS[0] or inverted or gated:
                raise Failure(f"{name}: CLK is not the rising edge of {CLOCK_PINS[0]} without a clock gate "
                              f"({root}{', inverted' if inverted else ''}{', gated' if gated else ''})")
            reset = self.fanin[self.next[name]][FLOP_NEXT[0].index("RESET_B")]
            if self.held_level(reset, {self.reset_port: 1, self.test_mode_port: 1}) != 1:
                raise Failure(f"{name}: RESET_B is not held high by {self.reset_port} in test mode")

        chained = {name for elements in self.chains.values() for name, edge in elements if edge in ("rise", "fall")}
        enables = sorted((name, "SCE") for name in chained) + \
            sorted((name, "SCE") for name, (cell_name, _, _) in self.logic.items() if CLOCK_GATE.match(cell_name))
        users = defaultdict(int)
        scan_enable = self.pi[self.scan_enable_port]
        for name, pin in enables:
            for node, index in self.sites[(name, pin)]:
                if self.kind[node] != GATE or index < 0:
                    continue
                source = self.fanin[node][index]
                one, zero = test["levels"][source]
                if CLOCK_GATE.match(self.logic[name][0]) and not self.reaches(source, scan_enable):
                    # a clock gate whose test enable is not the scan enable
                    break
                if function["levels"][source] != (0, full):
                    raise Failure(f"{name}/{pin} is not held low with {self.test_mode_port} low")
                if (one, zero) == (spi, full ^ spi):
                    raise Failure(f"{name}/{pin} is {self.test_mode_port} & {self.scan_enable_port}, "
                                  f"without the retime flop")
                if one | zero != full or one not in retimed:
                    raise Failure(f"{name}/{pin} is not {self.test_mode_port} & ({self.scan_enable_port} | q) "
                                  f"of one retime flop")
                self.band_of[name] = retimed[one]
                users[retimed[one]] += 1
                break
        for band in bands:
            if not users[band]:
                raise Failure(f"{self.retimed[band]} reaches no scan enable pin")
        self.band_users = dict(users)

    def truth_tables(self, bands, test_mode):
        """Every node's levels as (one, zero) truth tables over spi_cs_n and each band's q, one bit a
        combination, with test_mode at the given level, rst_n high and every other source unknown."""
        count = 1 + len(bands)
        full = (1 << (1 << count)) - 1

        def variable(index):
            word = 0
            for combination in range(1 << count):
                if combination >> index & 1:
                    word |= 1 << combination
            return word

        levels = {}
        for port, level in ((self.scan_enable_port, variable(0)), (self.test_mode_port, full if test_mode else 0),
                            (self.reset_port, full)):
            for node in (self.pi[port], self.late_pi.get(port)):
                if node is not None:
                    levels[node] = (level, full ^ level)
        q = {}
        outputs = {}
        for index, band in enumerate(bands):
            name = self.retimed[band]
            q[band] = variable(1 + index)
            levels[self.states[name]] = (q[band], full ^ q[band])
            # RESET_B is high in the scan modes, which the check of the retime flops makes sure of
            outputs[self.net_node[dict(self.logic[name][2])["Q"]]] = self.states[name]
        for node in self.ordered:
            if node in levels:
                continue
            kind = self.kind[node]
            if node in outputs:
                levels[node] = levels[outputs[node]]
            elif kind == SOURCE_ONE:
                levels[node] = (full, 0)
            elif kind != GATE:
                levels[node] = (0, 0)
            else:
                inputs, program = self.program[node]
                registers = [levels[source] for source in self.fanin[node]] + [(0, 0)] * (len(program) + 1)
                for operation, target, left, right in program:
                    (a1, a0), (b1, b0) = registers[left], registers[right]
                    registers[target] = {OP_COPY: (a1, a0), OP_NOT: (a0, a1), OP_AND: (a1 & b1, a0 | b0),
                                         OP_OR: (a1 | b1, a0 & b0),
                                         OP_XOR: ((a1 & b0) | (a0 & b1), (a1 & b1) | (a0 & b0)),
                                         OP_ZERO: (0, full), OP_ONE: (full, 0)}[operation]
                levels[node] = registers[program[-1][1]]
        return {"levels": levels, "full": full, "spi": variable(0), "q": q}

    def clock_root(self, net):
        """The clock pad that drives a net through buffers, inverters and clock gates, whether the
        path inverts and whether it passes a clock gate."""
        inverted = gated = False
        while True:
            if net not in self.driver:
                return None, inverted, gated
            driver, bit = self.driver[net]
            cell_name, inputs, _ = self.logic[driver]
            if cell_name == INPUT_PAD:
                return self.instances[driver][1][PAD_SIDE], inverted, gated
            if CLOCK_GATE.match(cell_name):
                gated = True
                net = dict(inputs)["CLK"]
                continue
            if len(inputs) != 1:
                return None, inverted, gated
            inverted ^= self.inverts(driver, bit)
            net = inputs[0][1]

    def held_level(self, node, ports):
        """A node's level with the given input pads held and every other source unknown (None)."""
        levels = {}
        for port, level in ports.items():
            for source in (self.pi.get(port), self.late_pi.get(port)):
                if source is not None:
                    levels[source] = level
        pending = [node]
        while pending:
            current = pending[-1]
            if current in levels:
                pending.pop()
                continue
            kind = self.kind[current]
            if kind == SOURCE_ONE:
                levels[current] = 1
            elif kind != GATE:
                levels[current] = None
            else:
                waiting = [source for source in self.fanin[current] if source not in levels]
                if waiting:
                    pending.extend(waiting)
                    continue
                inputs = [levels[source] for source in self.fanin[current]]
                unknown = [index for index, level in enumerate(inputs) if level is None]
                results = set()
                for choice in range(1 << len(unknown)):
                    trial = list(inputs)
                    for bit, index in enumerate(unknown):
                        trial[index] = choice >> bit & 1
                    results.add(evaluate_program(self.program[current], trial))
                    if len(results) > 1:
                        break
                levels[current] = results.pop() if len(results) == 1 else None
            pending.pop()
        return levels[node]

    def ternary(self, node, inputs):
        """A gate's level from input levels of 0, 1 or None for unknown."""
        unknown = [index for index, level in enumerate(inputs) if level is None]
        results = set()
        for choice in range(1 << len(unknown)):
            trial = list(inputs)
            for bit, index in enumerate(unknown):
                trial[index] = choice >> bit & 1
            results.add(evaluate_program(self.program[node], trial))
            if len(results) > 1:
                return None
        return results.pop()

    def reaches(self, node, source):
        """Whether a node depends on a source."""
        pending, seen = [node], set()
        while pending:
            current = pending.pop()
            if current == source:
                return True
            if current not in seen:
                seen.add(current)
                pending.extend(self.fanin[current])
        return False

    def order(self):
        """Levels: sources at 0, every gate one above its highest input."""
        count = len(self.kind)
        self.level = [0] * count
        fanout = [[] for _ in range(count)]
        waiting = [0] * count
        for node in range(count):
            for source in self.fanin[node]:
                fanout[source].append(node)
            waiting[node] = len(self.fanin[node])
        ready = deque(node for node in range(count) if waiting[node] == 0)
        ordered = []
        while ready:
            node = ready.popleft()
            ordered.append(node)
            for target in fanout[node]:
                self.level[target] = max(self.level[target], self.level[node] + 1)
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if len(ordered) != count:
            stuck = next(node for node in range(count) if waiting[node] > 0)
            raise Failure(f"combinational loop through {self.label[stuck]}")
        self.ordered = sorted(range(count), key=lambda node: (self.level[node], node))
        self.fanout = fanout
