"""The memory capture: the capture frame unrolled over several pulses, with the two-port SRAMs as
gates that give a read the data of an earlier write in the same capture, and unknown otherwise."""

import re
import sys
from collections import defaultdict

from model import GATE, SOURCE_ONE, SOURCE_PI, SOURCE_STATE, SOURCE_UNKNOWN, Failure, Program
from stil import MEMORY_PULSES as PULSES, shift_sources

READ_SELECT = re.compile(r"read_select(\b|_|$)")

MUX = Program.of_function("(S*A)+(!S*B)")
AND = Program.of_function("A*B")
OR = Program.of_function("A+B")
NOT = Program.of_function("!A")
XNOR = Program.of_function("!(A^B)")
ZERO = Program.of_function("0")
BUFFER = Program.of_function("A")
INVERTER = Program.of_function("!A")

PORT_PINS = ("MEN", "WEN", "REN", "ADDR", "DIN", "BM")


def read_select_flops(model):
    return sorted(name for name in model.states if READ_SELECT.search(name.split(".")[-1].replace("\\", "")))


def last_shift_levels(chain_flops, length):
    """For each flop, the flop whose load it holds in the load's last shift cycle."""
    before = {}
    for flops in chain_flops.values():
        held = shift_sources(flops, length - 1)
        loaded = {source: index for index, source in enumerate(shift_sources(flops, length)) if isinstance(source, int)}
        for index, source in enumerate(held):
            if isinstance(source, int) and source in loaded:
                before[flops[index][0]] = flops[loaded[source]][0]
    return before


class MemoryModel:
    """Nodes of the memory capture. Frame 1 is the capture frame after the load; the flops of frame
    k take the next states of frame k-1 and the inputs hold. A read's data is known only where an
    earlier pulse of this capture wrote its address, from one port, and the other port does not
    write that address in the pulse of the read. A bit that a write masks keeps what it held, so it
    stays known where an earlier write left it known. Every macro node has a known
    node beside it, which the search uses to keep a fault from passing through an unknown read."""

    def __init__(self, base, pulses=PULSES, before=None):
        self.base = base
        # flop -> the flop whose load it held before the load's last shift edge
        self.before = before or {}
        self.pulses = pulses
        self.kind, self.program, self.fanin, self.label = [], [], [], []
        self.copies = defaultdict(list)
        self.known = {}
        self.pi = {}
        self.states = {}
        self.frames = []
        self.unknown = self.add(SOURCE_UNKNOWN, label="unknown")
        self.one = self.add(SOURCE_ONE, label="1")
        self.zero = self.gate(ZERO, {}, "0")
        self.macros = self.find_macros()
        self.build()
        self.order()

    def add(self, kind, program=None, fanin=(), label=""):
        self.kind.append(kind)
        self.program.append(program)
        self.fanin.append(list(fanin))
        self.label.append(label)
        return len(self.kind) - 1

    def gate(self, program, pins, label):
        return self.add(GATE, program, [pins[name] for name in program[0]], label)

    # the macros' pins in the base model

    def find_macros(self):
        base = self.base
        macros = defaultdict(dict)
        for node in base.memory_inputs:
            name, pin = base.label[node].rsplit("/", 1)
            macros[name][pin] = node
        for node, kind in enumerate(base.kind):
            if kind == SOURCE_UNKNOWN and "/" in base.label[node] and node not in base.power_up:
                name, pin = base.label[node].rsplit("/", 1)
                if name in macros:
                    macros[name][pin] = node
        for name, pins in macros.items():
            for port in "AB":
                for prefix in ("", "BIST_"):
                    for pin in ("MEN", "WEN", "REN"):
                        if f"{port}_{prefix}{pin}" not in pins:
                            raise Failure(f"{name}: no pin {port}_{prefix}{pin} in the model")
                if f"{port}_BIST_EN" not in pins or f"{port}_ADDR[0]" not in pins or f"{port}_DOUT[0]" not in pins:
                    raise Failure(f"{name}: port {port} is incomplete in the model")
        return dict(macros)

    def bus(self, pins, name):
        bits = []
        while f"{name}[{len(bits)}]" in pins:
            bits.append(pins[f"{name}[{len(bits)}]"])
        return bits

    # frames

    def copier(self, frame, states, outputs):
        base = self.base
        memo = {}
        late = {node: port for port, node in base.late_pi.items()}
        clocks = {node: port for port, node in base.clock_source.items()}

        def copy(node):
            if node in memo:
                return memo[node]
            kind = base.kind[node]
            if kind == SOURCE_PI:
                port = late.get(node) or clocks.get(node) or base.label[node]
                if port not in self.pi:
                    self.pi[port] = self.add(SOURCE_PI, label=port)
                result = self.pi[port]
            elif kind == SOURCE_ONE:
                result = self.one
            elif kind == SOURCE_STATE:
                result = states[base.label[node]]
            elif kind == SOURCE_UNKNOWN and node in base.power_up:
                result = self.unknown
            elif kind == SOURCE_UNKNOWN:
                if node not in outputs:
                    raise Failure(f"{base.label[node]}: an unknown source that is no macro output")
                result = outputs[node]
            else:
                fanin = [copy(source) for source in base.fanin[node]]
                result = self.add(GATE, base.program[node], fanin, f"{base.label[node]} (pulse {frame})")
                self.copies[node].append(result)
            memo[node] = result
            return result
        return copy

    def build(self):
        base = self.base
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
        states = {}
        for name in sorted(base.states):
            states[name] = self.add(SOURCE_STATE, label=name)
            self.states[name] = states[name]
            self.copies[base.states[name]].append(states[name])
        # read data before the first pulse: whatever the shift left
        outputs = {}
        self.held = {}
        for name in sorted(self.macros):
            for port in "AB":
                for node in self.output_nodes(name, port):
                    outputs[node] = self.add(SOURCE_UNKNOWN, label=f"{base.label[node]} (pulse 1)")
                    self.known[outputs[node]] = self.zero
                    self.copies[node].append(outputs[node])
                    self.held[node] = (outputs[node], self.zero)
        history = {name: [] for name in self.macros}
        copy = self.copier(1, states, outputs)
        bist = {name: self.bist_levels(name, copy) for name in self.macros}
        previous_bist = {name: self.shift_levels(name, states) for name in self.macros}
        for frame in range(1, self.pulses + 1):
            nexts = {name: copy(base.next[name]) for name in sorted(base.next)}
            self.frames.append({"states": states, "next": nexts})
            if frame == self.pulses:
                break
            # The next frame's copier exists before its read data, which only the macros' reads
            # below give, so that its BIST_EN levels can judge this pulse.
            following = {}
            copy_next = self.copier(frame + 1, nexts, following)
            for name in sorted(self.macros):
                pins = {pin: copy(node) for pin, node in self.macros[name].items() if "DOUT" not in pin}
                following_bist = self.bist_levels(name, copy_next)
                trusted = self.trusted(name, frame, previous_bist[name], bist[name], following_bist)
                operations = {port: self.operation(name, port, pins, frame) for port in "AB"}
                for port in "AB":
                    operations[port]["trusted"] = trusted
                history[name].append(operations)
                for port in "AB":
                    self.read(name, port, frame, history[name], outputs, following)
                previous_bist[name], bist[name] = bist[name], following_bist
            outputs = following
            states = nexts
            copy = copy_next
            # a stuck flop output holds in every pulse
            for name, node in nexts.items():
                self.copies[base.states[name]].append(node)
        self.next = self.frames[-1]["next"]

    def bist_levels(self, name, copy):
        return [copy(self.macros[name][f"{port}_BIST_EN"]) for port in "AB"]

    def shift_levels(self, name, states):
        """BIST_EN of each port in the load's last shift cycle: the level that its flop passes on at
        the last edge, which is the load of the flop after it. None where the pin does not come from
        one flop through buffers and inverters."""
        base = self.base
        levels = []
        for port in "AB":
            node = base.fanin[self.macros[name][f"{port}_BIST_EN"]][0]
            inverted = False
            while base.kind[node] == GATE and base.program[node] in (BUFFER, INVERTER):
                inverted ^= base.program[node] is INVERTER
                node = base.fanin[node][0]
            if base.kind[node] != SOURCE_STATE or base.label[node] not in self.before:
                return None
            level = states[self.before[base.label[node]]]
            if inverted:
                level = self.gate(NOT, {"A": level}, f"{name}/{port}_BIST_EN in the last shift cycle")
            levels.append(level)
        return levels

    def trusted(self, name, frame, before, now, after):
        """1 where a pulse's accesses are defined: the macros allow no access in the cycle before or
        after a change of BIST_EN. The first pulse counts only where BIST_EN holds across the load's
        last shift edge."""
        if before is None:
            return self.zero
        result = None
        for levels in (before, after):
            for first, second in zip(levels, now):
                same = self.gate(XNOR, {"A": first, "B": second}, f"{name} BIST_EN steady at pulse {frame}")
                result = same if result is None else self.gate(AND, {"A": result, "B": same},
                                                               f"{name} BIST_EN steady at pulse {frame}")
        return result

    def operation(self, name, port, pins, frame):
        """The port's effective pins at one pulse, after the BIST multiplexer."""
        select = pins[f"{port}_BIST_EN"]
        effective = {}
        for pin in PORT_PINS:
            functional = [pins[pin_name] for pin_name in self.names(pins, f"{port}_{pin}")]
            bist = [pins[pin_name] for pin_name in self.names(pins, f"{port}_BIST_{pin}")]
            if len(functional) != len(bist):
                raise Failure(f"{name}: {port}_{pin} and {port}_BIST_{pin} differ in width")
            effective[pin] = [self.gate(MUX, {"S": select, "A": b, "B": f}, f"{name}/{port}_{pin} used (pulse {frame})")
                              for f, b in zip(functional, bist)]
        men, wen, ren = effective["MEN"][0], effective["WEN"][0], effective["REN"][0]
        label = f"{name}/{port} (pulse {frame})"
        write = self.gate(AND, {"A": men, "B": wen}, f"{label} write")
        reading = self.gate(AND, {"A": men, "B": ren}, f"{label} read enable")
        not_write = self.gate(NOT, {"A": wen}, f"{label} not write")
        read = self.gate(AND, {"A": reading, "B": not_write}, f"{label} read")
        through = self.gate(AND, {"A": write, "B": ren}, f"{label} write through")
        return {"write": write, "read": read, "through": through, "address": effective["ADDR"],
                "data": effective["DIN"], "mask": effective["BM"], "label": label}

    @staticmethod
    def names(pins, name):
        if name in pins:
            return [name]
        bits = []
        while f"{name}[{len(bits)}]" in pins:
            bits.append(f"{name}[{len(bits)}]")
        if not bits:
            raise Failure(f"no pin {name} in the model")
        return bits

    def equal(self, first, second, label):
        """1 where two addresses are equal."""
        result = None
        for index, (a, b) in enumerate(zip(first, second)):
            bit = self.gate(XNOR, {"A": a, "B": b}, f"{label} bit {index}")
            result = bit if result is None else self.gate(AND, {"A": result, "B": bit}, label)
        return result

    def read(self, name, port, frame, history, outputs, following):
        """DOUT of the port after this pulse, with its known node, into 'following' (base node ->
        node of the next frame)."""
        base = self.base
        now = history[-1][port]
        other = history[-1]["B" if port == "A" else "A"]
        label = f"{name}/{port}_DOUT (pulse {frame})"
        width = len(now["data"])
        # contents at the read address before this pulse: the latest write of an earlier pulse
        value = [self.unknown] * width
        known = [self.zero] * width
        for pulse, operations in enumerate(history[:-1], start=1):
            # an undefined pulse leaves the whole array unknown, its own writes too
            trusted = operations["A"]["trusted"]
            for bit in range(width):
                value[bit] = self.gate(MUX, {"S": trusted, "A": value[bit], "B": self.unknown},
                                       f"{label} bit {bit} after pulse {pulse - 1}")
                known[bit] = self.gate(AND, {"A": trusted, "B": known[bit]}, f"{label} bit {bit} known after pulse {pulse - 1}")
            hits = {}
            for writer in "AB":
                operation = operations[writer]
                same = self.equal(operation["address"], now["address"], f"{label} address of {writer} at pulse {pulse}")
                hits[writer] = self.gate(AND, {"A": operation["write"], "B": same}, f"{label} {writer} wrote at pulse {pulse}")
                hits[writer] = self.gate(AND, {"A": hits[writer], "B": trusted}, f"{label} {writer} wrote at pulse {pulse}")
            either = self.gate(OR, {"A": hits["A"], "B": hits["B"]}, f"{label} written at pulse {pulse}")
            both = self.gate(AND, {"A": hits["A"], "B": hits["B"]}, f"{label} both ports at pulse {pulse}")
            single = self.gate(NOT, {"A": both}, f"{label} one port at pulse {pulse}")
            for bit in range(width):
                written, sure = {}, {}
                for writer in "AB":
                    operation = operations[writer]
                    mask = operation["mask"][bit]
                    # a masked bit keeps its content, known where it was known before the write
                    written[writer] = self.gate(MUX, {"S": mask, "A": operation["data"][bit], "B": value[bit]},
                                                f"{label} bit {bit} from {writer} at pulse {pulse}")
                    sure[writer] = self.gate(OR, {"A": mask, "B": known[bit]},
                                             f"{label} bit {bit} known from {writer} at pulse {pulse}")
                data = self.gate(MUX, {"S": hits["A"], "A": written["A"], "B": written["B"]},
                                 f"{label} bit {bit} at pulse {pulse}")
                data = self.gate(MUX, {"S": single, "A": data, "B": self.unknown}, f"{label} bit {bit} at pulse {pulse}")
                data_known = self.gate(MUX, {"S": hits["A"], "A": sure["A"], "B": sure["B"]},
                                       f"{label} bit {bit} known at pulse {pulse}")
                data_known = self.gate(AND, {"A": single, "B": data_known}, f"{label} bit {bit} known at pulse {pulse}")
                value[bit] = self.gate(MUX, {"S": either, "A": data, "B": value[bit]}, f"{label} bit {bit}")
                known[bit] = self.gate(MUX, {"S": either, "A": data_known, "B": known[bit]}, f"{label} bit {bit} known")
        # the other port writing the read address in the same pulse leaves the read unknown
        same = self.equal(other["address"], now["address"], f"{label} address of the other port")
        clash = self.gate(AND, {"A": other["write"], "B": same}, f"{label} written by the other port")
        clear = self.gate(NOT, {"A": clash}, f"{label} not written by the other port")
        clear = self.gate(AND, {"A": clear, "B": now["trusted"]}, f"{label} defined")
        outputs_now = self.output_nodes(name, port)
        for bit in range(width):
            base_node = outputs_now[bit]
            read_value = self.gate(MUX, {"S": clear, "A": value[bit], "B": self.unknown}, f"{label} bit {bit} read")
            read_known = self.gate(AND, {"A": clear, "B": known[bit]}, f"{label} bit {bit} read known")
            through = self.gate(MUX, {"S": now["mask"][bit], "A": now["data"][bit], "B": self.unknown},
                                f"{label} bit {bit} written through")
            held, held_known = self.held[base_node]
            result = self.gate(MUX, {"S": now["through"], "A": through, "B": held}, f"{label} bit {bit} held")
            result_known = self.gate(MUX, {"S": now["through"], "A": now["mask"][bit], "B": held_known},
                                     f"{label} bit {bit} held known")
            result = self.gate(MUX, {"S": now["read"], "A": read_value, "B": result}, f"{label} bit {bit}")
            result_known = self.gate(MUX, {"S": now["read"], "A": read_known, "B": result_known},
                                     f"{label} bit {bit} known")
            # after an undefined pulse the read data is unknown, access or not
            result = self.gate(MUX, {"S": now["trusted"], "A": result, "B": self.unknown}, f"{label} bit {bit} defined")
            result_known = self.gate(AND, {"A": now["trusted"], "B": result_known}, f"{label} bit {bit} defined known")
            following[base_node] = result
            self.known[result] = result_known
            self.held[base_node] = (result, result_known)
            self.copies[base_node].append(result)

    def output_nodes(self, name, port):
        pins = self.macros[name]
        bits = []
        while f"{port}_DOUT[{len(bits)}]" in pins:
            bits.append(pins[f"{port}_DOUT[{len(bits)}]"])
        return bits

    def order(self):
        count = len(self.kind)
        self.level = [0] * count
        self.fanout = [[] for _ in range(count)]
        for node in range(count):
            for source in self.fanin[node]:
                if source >= node:
                    raise Failure(f"memory capture node {self.label[node]} comes before its input")
                self.fanout[source].append(node)
                self.level[node] = max(self.level[node], self.level[source] + 1)
        self.ordered = sorted(range(count), key=lambda node: (self.level[node], node))

    def sites(self, sites):
        """A fault's sites in the base model carried to every pulse's copy."""
        result = []
        for node, pin, value in sites:
            for copy in self.copies.get(node, ()):
                if pin >= 0 and self.kind[copy] != GATE:
                    continue
                result.append((copy, pin, value))
        return result
