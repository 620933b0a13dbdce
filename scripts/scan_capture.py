#!/usr/bin/env python3
"""Expected scan capture of the flat netlist from the kit's Liberty cell functions."""

import argparse
import re
import sys
from pathlib import Path

X = 2
NOT = (1, 0, X)

# Bond pads have no Liberty view and only join the pad pin to the port. Corner and filler pads,
# which connect nothing, are passed over too.
PASSIVE = {"bondpad_70x70"}

# Clocks that the tester pulses together in shift and capture
CLOCKS = ("clk", "rx_clk", "jtag_tck")


class Failure(Exception):
    pass


# Netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?|(\d+'[bB][01]+|\d+)|([(){},.;:\[\]])|(\S)")


def netlist_tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in NETLIST_TOKEN.finditer(text):
        escaped, name, index, number, mark, other = match.groups()
        if other is not None:
            raise Failure(f"unread character '{other}' in the netlist")
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name + (re.sub(r"\s", "", index) if index else "")
        else:
            yield number if number is not None else mark


def read_netlist(path):
    """Ports and instances of a flat structural netlist. A bus pin's nets are listed from the most
    significant bit down."""
    if not Path(path).is_file():
        raise Failure(f"no netlist {path}")
    words = list(netlist_tokens(Path(path).read_text()))
    ports = {}
    instances = {}
    i = 0

    def expect(word):
        nonlocal i
        if words[i] != word:
            raise Failure(f"{path}: '{word}' expected before '{' '.join(words[i:i + 4])}'")
        i += 1

    while i < len(words):
        word = words[i]
        if word == "module":
            while words[i] != ";":
                i += 1
            i += 1
        elif word == "endmodule":
            i += 1
        elif word in ("input", "output", "inout", "wire"):
            i += 1
            width = None
            if words[i] == "[":
                width = (int(words[i + 1]), int(words[i + 3]))
                i += 5
            while words[i] != ";":
                if words[i] != "," and word != "wire":
                    ports[words[i]] = (word, width)
                i += 1
            i += 1
        elif word == "assign":
            raise Failure(f"{path}: an assign statement, which this reader does not take")
        else:
            cell, name = word, words[i + 1]
            i += 2
            expect("(")
            pins = {}
            while words[i] != ")":
                if words[i] == ",":
                    i += 1
                    continue
                expect(".")
                pin = words[i]
                i += 1
                expect("(")
                if words[i] == "{":
                    i += 1
                    bits = []
                    while words[i] != "}":
                        if words[i] != ",":
                            bits.append(words[i])
                        i += 1
                    i += 1
                    pins[pin] = bits
                elif words[i] == ")":
                    pins[pin] = None
                else:
                    pins[pin] = words[i]
                    i += 1
                expect(")")
            i += 1
            expect(";")
            if name in instances:
                raise Failure(f"{path}: instance {name} twice")
            instances[name] = (cell, pins)
    return ports, instances


# Liberty

LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])')


def read_liberty(paths):
    """Cells of the Liberty files: pins with their attributes, and the ff, latch or statetable group."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no Liberty file {path}")
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        words = [m.group(1) if m.group(1) is not None else (m.group(2) or m.group(3))
                 for m in LIBERTY_TOKEN.finditer(text)]
        stack = [["", [], {}, []]]
        i = 0
        while i < len(words):
            if words[i] == "}":
                stack.pop()
                i += 1
            elif i + 1 < len(words) and words[i + 1] == ":":
                stack[-1][2][words[i]] = words[i + 2]
                i += 3
                if i < len(words) and words[i] == ";":
                    i += 1
            elif i + 1 < len(words) and words[i + 1] == "(":
                j = i + 2
                arguments = []
                while words[j] != ")":
                    if words[j] != ",":
                        arguments.append(words[j])
                    j += 1
                j += 1
                if j < len(words) and words[j] == "{":
                    group = [words[i], arguments, {}, []]
                    stack[-1][3].append(group)
                    stack.append(group)
                    i = j + 1
                else:
                    i = j + 1 if j < len(words) and words[j] == ";" else j
            else:
                i += 1
        for library in stack[0][3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = {"pins": {}, "ff": None, "latch": None, "statetable": None}
                for child in group[3]:
                    if child[0] in ("pin", "bus"):
                        for pin in child[1]:
                            cell["pins"][pin] = child[2]
                    elif child[0] in ("ff", "latch", "statetable"):
                        cell[child[0]] = (child[1], child[2])
                cells[group[1][0]] = cell
    return cells


# Boolean functions of Liberty, in three values: 0, 1 and X (2)

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    """The syntax tree of a Liberty function. The operators are ! and ' (not), * & and juxtaposition
    (and), + | (or) and ^ (xor)."""
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"unread function '{text}'")
        words.append(match.group(1))
        position = match.end()
    words.append(None)
    index = 0

    def peek():
        return words[index]

    def take():
        nonlocal index
        index += 1
        return words[index - 1]

    def primary():
        word = take()
        if word == "!":
            operand = primary()
            node = ("not", operand)
        elif word == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function '{text}'")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif word is not None and re.match(r"[A-Za-z_]", word):
            node = ("pin", word)
        else:
            raise Failure(f"unread function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1")
                                                               or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"unread function '{text}'")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(node) for node in tree[1:]))


def python_of(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return f"(1 - {python_of(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_of(tree[1], names)} {operator} {python_of(tree[2], names)})"


class Function:
    """A cell function over its pins in sorted order. Known inputs take the compiled form; with
    unknown inputs every completion is tried, so that a gate is never more pessimistic than its
    truth table (a mux with equal data and an unknown select gives the data)."""

    cache = {}

    def __new__(cls, text):
        if text not in cls.cache:
            function = super().__new__(cls)
            tree = compile_function(text)
            function.pins = sorted(pins_of(tree))
            names = {pin: f"v{index}" for index, pin in enumerate(function.pins)}
            function.known = eval(f"lambda {', '.join(names.values())}: {python_of(tree, names)}")
            cls.cache[text] = function
        return cls.cache[text]

    def __call__(self, *levels):
        if X not in levels:
            return self.known(*levels)
        unknown = [index for index, level in enumerate(levels) if level == X]
        results = set()
        for completion in range(1 << len(unknown)):
            trial = list(levels)
            for bit, index in enumerate(unknown):
                trial[index] = (completion >> bit) & 1
            results.add(self.known(*trial))
            if len(results) > 1:
                return X
        return results.pop()


def statetable_next(table, inputs, state):
    """Next internal value of a Liberty statetable from its inputs (0, 1, X) and current value, X
    where the rows that the unknown inputs could match disagree."""
    rows = []
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise Failure(f"unread statetable row '{row.strip()}'")
        rows.append(fields)
    results = set()

    def fits(symbol, level):
        return symbol == "-" or (symbol == "L" and level in (0, X)) or (symbol == "H" and level in (1, X))

    for given, current, following in rows:
        if all(fits(symbol, level) for symbol, level in zip(given, inputs)) and fits(current[0], state):
            symbol = following[0]
            results.add(state if symbol == "N" else 0 if symbol == "L" else 1 if symbol == "H" else X)
    return results.pop() if len(results) == 1 else X


# Model of the netlist

class Design:
    """Combinational gates in evaluation order, and the state of flops, latches and clock gates.
    A state is held under the instance name, and each function reads nets, or the state of its own
    instance under the state's name in the Liberty (IQ, IQN, int_GATE)."""

    def __init__(self, netlist, liberty):
        self.ports, instances = read_netlist(netlist)
        self.instances = instances
        cells = read_liberty(liberty)
        self.gates = []
        self.flops = {}
        self.latches = {}
        self.tables = {}
        self.unknown_outputs = set()
        self.state = {}
        # gates to evaluate, or None for all of them
        self.only = None
        drivers = {}
        for name, (cell_name, pins) in instances.items():
            if cell_name in PASSIVE or not any(net is not None for net in pins.values()):
                continue
            if cell_name not in cells:
                raise Failure(f"{name}: cell {cell_name} has no Liberty view")
            cell = cells[cell_name]
            for pin in pins:
                if pin not in cell["pins"]:
                    raise Failure(f"{name}: {cell_name} has no pin {pin}")
            outputs = [pin for pin, attributes in cell["pins"].items()
                       if attributes.get("direction") in ("output", "inout") and pins.get(pin) is not None]
            for pin in outputs:
                for net in ([pins[pin]] if isinstance(pins[pin], str) else pins[pin]):
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
            single = {pin: net for pin, net in pins.items() if isinstance(net, str)}
            states = ()
            element = {"name": name, "cell": cell_name, "pins": single}
            if cell["ff"] or cell["latch"]:
                kind = "ff" if cell["ff"] else "latch"
                states, attributes = cell[kind]
                for key in ("clear", "preset", "clocked_on", "next_state", "enable", "data_in"):
                    if key in attributes:
                        element[key] = self.bind(Function(attributes[key]), element, states)
                (self.flops if kind == "ff" else self.latches)[name] = element
            elif cell["statetable"]:
                header, attributes = cell["statetable"]
                element["inputs"] = header[0].split()
                states = tuple(header[1].split())
                if len(states) != 1:
                    raise Failure(f"{name}: a statetable with {len(states)} internal nodes")
                element["table"] = attributes["table"]
                self.tables[name] = element
            for pin in outputs:
                attributes = cell["pins"][pin]
                text = attributes.get("function") or attributes.get("state_function")
                if text is None or isinstance(pins[pin], list):
                    # Macro read data: the contents are unknown to the tester.
                    self.unknown_outputs.update([pins[pin]] if isinstance(pins[pin], str) else pins[pin])
                    continue
                gate = {"name": name, "net": single[pin], "function": self.bind(Function(text), element, states)}
                if "three_state" in attributes:
                    gate["off"] = self.bind(Function(attributes["three_state"]), element, states)
                self.gates.append(gate)
        self.order_gates()

    def bind(self, function, element, states):
        """The function's inputs as nets of the instance or as its own state."""
        inputs = []
        for pin in function.pins:
            if pin in states:
                inputs.append(("state", element["name"], states.index(pin)))
            else:
                inputs.append(("net", element["pins"].get(pin)))
        return (function, inputs)

    def read(self, bound, values):
        function, inputs = bound
        levels = []
        for source in inputs:
            if source[0] == "net":
                levels.append(values.get(source[1], X))
            else:
                level = self.state.get(source[1], X)
                levels.append(level if source[2] == 0 else NOT[level])
        return function(*levels)

    def order_gates(self):
        """Gates in an order where every input net is computed first. Flop, latch and clock gate
        states are sources."""
        by_net = {gate["net"]: gate for gate in self.gates}

        def upstream(gate):
            nets = [source[1] for source in gate["function"][1] if source[0] == "net"]
            if "off" in gate:
                nets += [source[1] for source in gate["off"][1] if source[0] == "net"]
            return [by_net[net] for net in nets if net in by_net]

        ordered = []
        mark = {}
        for start in self.gates:
            if start["net"] in mark:
                continue
            mark[start["net"]] = 1
            stack = [(start, iter(upstream(start)))]
            while stack:
                gate, pending = stack[-1]
                for previous in pending:
                    if mark.get(previous["net"]) == 1:
                        raise Failure(f"combinational loop through {previous['name']}")
                    if previous["net"] not in mark:
                        mark[previous["net"]] = 1
                        stack.append((previous, iter(upstream(previous))))
                        break
                else:
                    mark[gate["net"]] = 2
                    ordered.append(gate)
                    stack.pop()
        self.gates = ordered

    def clock_cone(self):
        """The gates that the flops' clock pins and the latches' enables depend on, through the
        clock gates' latches too."""
        by_net = {gate["net"]: gate for gate in self.gates}
        pending = [source[1] for element in self.flops.values() for source in element["clocked_on"][1]
                   if source[0] == "net"]
        pending += [source[1] for element in self.latches.values() for source in element["enable"][1]
                    if source[0] == "net"]
        cone = set()
        while pending:
            net = pending.pop()
            gate = by_net.get(net)
            if gate is None or id(gate) in cone:
                continue
            cone.add(id(gate))
            for source in gate["function"][1] + gate.get("off", (None, []))[1]:
                if source[0] == "net":
                    pending.append(source[1])
                elif source[1] in self.tables:
                    table = self.tables[source[1]]
                    pending += [table["pins"][pin] for pin in table["inputs"] if pin in table["pins"]]
        return [gate for gate in self.gates if id(gate) in cone]

    def combinational(self, pins, external):
        values = {"1'b0": 0, "1'b1": 1}
        values.update(pins)
        for net in self.unknown_outputs:
            values[net] = X
        for gate in self.gates if self.only is None else self.only:
            level = self.read(gate["function"], values)
            if "off" in gate:
                # a pad driver that is off leaves the pin to the bench's own weak drive
                off = self.read(gate["off"], values)
                outside = external.get(gate["net"], X)
                level = outside if off == 1 else level if off == 0 else (level if level == outside else X)
            values[gate["net"]] = level
        return values

    def settle(self, pins, external):
        """Net values for the given pins and the present state. Open latches and the latches of the
        clock gates follow their inputs until nothing changes."""
        for _ in range(8):
            values = self.combinational(pins, external)
            changed = False
            for name, latch in self.latches.items():
                old = self.state.get(name, X)
                if "clear" in latch and self.read(latch["clear"], values) == 1:
                    level = 0
                else:
                    enable = self.read(latch["enable"], values)
                    data = self.read(latch["data_in"], values)
                    level = data if enable == 1 else old if enable == 0 or data == old else X
                if level != old:
                    self.state[name] = level
                    changed = True
            for name, table in self.tables.items():
                old = self.state.get(name, X)
                inputs = [values.get(table["pins"].get(pin), X) for pin in table["inputs"]]
                level = statetable_next(table["table"], inputs, old)
                if level != old:
                    self.state[name] = level
                    changed = True
            if not changed:
                return values
        raise Failure("the latches do not settle")

    def clock_levels(self, values):
        levels = {name: self.read(flop["clocked_on"], values) for name, flop in self.flops.items()}
        levels.update((name, self.read(latch["enable"], values)) for name, latch in self.latches.items())
        return levels

    def next_levels(self, values):
        return {name: self.read(flop["next_state"], values) for name, flop in self.flops.items()}

    def apply_edges(self, before, after, following):
        """Flops whose clock rose from 'before' to 'after' take the value computed before the edge."""
        for name in self.flops:
            old = self.state.get(name, X)
            if before[name] == 0 and after[name] == 1:
                self.state[name] = following[name]
            elif before[name] in (0, X) and after[name] in (1, X):
                self.state[name] = old if following[name] == old else X

    def apply_resets(self, values):
        for name, flop in self.flops.items():
            for key, level in (("clear", 0), ("preset", 1)):
                if key not in flop:
                    continue
                active = self.read(flop[key], values)
                if active == 1:
                    self.state[name] = level
                elif active == X and self.state.get(name, X) != level:
                    self.state[name] = X

    def cycle(self, pins, external):
        """One tester cycle from the low phase: the rising edge of the clocks, then the falling one.
        Returns the net values before the rising edge and the flops' clock levels in both phases."""
        low = dict(pins, **{clock: 0 for clock in CLOCKS})
        high = dict(pins, **{clock: 1 for clock in CLOCKS})
        before = self.settle(low, external)
        self.apply_resets(before)
        before = self.settle(low, external)
        clock_low = self.clock_levels(before)
        following = self.next_levels(before)
        clock_high = self.clock_levels(self.settle(high, external))
        self.apply_edges(clock_low, clock_high, following)
        raised = self.settle(high, external)
        self.apply_resets(raised)
        settled = self.clock_levels(raised)
        if any(settled[name] != clock_high[name] for name in self.flops):
            raise Failure("a flop's clock changes after the rising edge")
        following = self.next_levels(raised)
        clock_fallen = self.clock_levels(self.settle(low, external))
        self.apply_edges(clock_high, clock_fallen, following)
        self.apply_resets(self.settle(low, external))
        return before, {"low": clock_low, "high": clock_high}


# Flops outside the chains

TIE_CELLS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")


def held_flops(instances):
    """Scan flops whose CLK and RESET_B are both driven by tie cells, each with the level its Q
    keeps: 0 where RESET_B is tied low, X where the flop keeps its power-up level. Such a flop is
    never clocked, so it may stay out of the chains (a spare flop is one)."""
    tied = {}
    for cell, pins in instances.values():
        if cell in TIE_CELLS:
            for net in pins.values():
                if isinstance(net, str):
                    tied[net] = TIE_CELLS[cell]
    held = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell) and pins.get("CLK") in tied and pins.get("RESET_B") in tied:
            held[name] = 0 if tied[pins["RESET_B"]] == 0 else X
    return held


def unchained_flops(instances, chains):
    """The scan flops in no chain, which must all be held; a flop in no chain that can be clocked
    fails."""
    chained = {instance for elements in chains.values() for instance, _ in elements}
    held = held_flops(instances)
    for name, (cell, _) in sorted(instances.items()):
        if SCAN_FLOP.match(cell) and name not in chained and name not in held:
            raise Failure(f"flop {name} is in no scan chain, and its CLK or RESET_B is not held by a tie cell")
    return {name: level for name, level in held.items() if name not in chained}


# Scan chains and the bench's record

def chain_elements(path):
    """Chains of the flow's chain file: a list of (instance, edge) from scan-in to scan-out."""
    if not Path(path).is_file():
        raise Failure(f"no chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            current = int(words[1])
            chains[current] = []
        elif len(words) == 3 and words[2] in ("rise", "fall", "lockup") and current is not None:
            chains[current].append((words[0], words[2]))
        else:
            raise Failure(f"{path}:{number}: unread line '{line}'")
    return chains


def shift(elements, values, scan_in):
    """One shift cycle of a chain whose elements are 'rise' or 'fall' flops, or latches open in the
    'high' or 'low' phase of their clock: the scan-out seen before the rising edge, then each edge
    with the flops that sample at it, and each phase with the latches that open in it. A flop takes
    what its neighbour held just before the edge, as it does in silicon while hold is met."""
    seen = values[elements[-1][0]]
    for edge, phase in (("rise", "high"), ("fall", "low")):
        previous = scan_in
        updated = {}
        for instance, kind in elements:
            if kind == edge:
                updated[instance] = previous
            previous = values[instance]
        values.update(updated)
        previous = scan_in
        for instance, kind in elements:
            if kind == phase:
                values[instance] = previous
            previous = values[instance]
    return seen


def read_record(path):
    """The bench's record: 'load C BITS' (scan-in of each load cycle), 'last NAME BITS' (inputs at the
    last load edge), 'pin NAME BITS' (inputs in the capture cycle, most significant bit first), 'pull
    NAME BIT' (the bench's weak drive on a pin that the chip may drive) and 'unload C BITS' (scan-out
    seen in each unload cycle)."""
    if not Path(path).is_file():
        raise Failure(f"no capture record {path}")
    record = {"load": {}, "last": {}, "pin": {}, "pull": {}, "unload": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in record or not re.fullmatch(r"[01xXzZ]+", words[2]):
            raise Failure(f"{path}:{number}: unread line '{line}'")
        key = int(words[1]) if words[0] in ("load", "unload") else words[1]
        record[words[0]][key] = words[2].lower()
    return record


def level_of(bit):
    return {"0": 0, "1": 1}.get(bit, X)


def port_values(design, record, key="pin"):
    pins = {}
    for name, bits in record[key].items():
        if name not in design.ports:
            raise Failure(f"the record drives {name}, which the netlist has no port for")
        direction, width = design.ports[name]
        if width is None:
            pins[name] = level_of(bits)
            continue
        high, low = width
        if len(bits) != abs(high - low) + 1:
            raise Failure(f"the record gives {name} {len(bits)} bits, the port has {abs(high - low) + 1}")
        step = -1 if high >= low else 1
        for offset, bit in enumerate(bits):
            pins[f"{name}[{high + step * offset}]"] = level_of(bit)
    for name, direction in ((name, kind) for name, (kind, _) in design.ports.items()):
        if direction == "input" and name not in record[key] and name not in CLOCKS:
            raise Failure(f"the record leaves input {name} undriven")
    external = {name: level_of(bit) for name, bit in record["pull"].items()}
    return pins, external


def expected_capture(netlist, chain_file, liberty, record_file):
    """For each chain, the scan-out bits of the unload after the capture and the element each bit
    comes from, computed from the load, the capture cycle's pins and the cell functions."""
    design = Design(netlist, liberty)
    chains = chain_elements(chain_file)
    record = read_record(record_file)
    pins, external = port_values(design, record)

    # Edges of the chain elements in shift, from the clock network: flops that sample at the rising
    # or falling edge, and latches open in the high or low phase.
    design.only = design.clock_cone()
    _, clocks = design.cycle(dict(pins, spi_cs_n=1), external)
    design.only = None
    design.state = {}
    kinds = {}
    for c, elements in sorted(chains.items()):
        if c not in record["load"] or c not in record["unload"]:
            raise Failure(f"the record has no load or unload of chain {c}")
        kinds[c] = []
        for instance, listed in elements:
            if instance not in design.flops and instance not in design.latches:
                raise Failure(f"chain {c}: {instance} is not a flop or latch of the netlist")
            levels = (clocks["low"][instance], clocks["high"][instance])
            if instance in design.flops:
                kind = {(0, 1): "rise", (1, 0): "fall"}.get(levels)
                fits = kind == listed
            else:
                kind = {(1, 0): "low", (0, 1): "high"}.get(levels)
                fits = kind is not None and listed == "lockup"
            if not fits:
                raise Failure(f"chain {c}: {instance} is listed as {listed}, but its clock pin goes "
                              f"{'01x'[levels[0]]} to {'01x'[levels[1]]} at the rising edge in shift")
            kinds[c].append((instance, kind))
    chains = kinds

    # the load
    for c, elements in sorted(chains.items()):
        values = {instance: "x" for instance, _ in elements}
        for bit in record["load"][c]:
            shift(elements, values, bit)
        for instance, _ in elements:
            design.state[instance] = level_of(values[instance])
    held = unchained_flops(design.instances, chains)
    for name, level in held.items():
        design.state[name] = level
    non_scan_flops(design, chains, held, record, external)

    # the capture cycle, then the unload
    loaded = dict(design.state)
    before, clocks = design.cycle(pins, external)
    result = {}
    for c, elements in sorted(chains.items()):
        values = {instance: design.state.get(instance, X) for instance, _ in elements}
        # A latch that is open in the low phase still holds what the element ahead of it captured.
        sources = {}
        previous = None
        for instance, kind in elements:
            sources[instance] = instance if kind != "low" else sources[previous] if previous else None
            previous = instance
        result[c] = [(shift(elements, values, X), shift(elements, sources, None))
                     for _ in record["unload"][c]]
    return design, record, result, loaded, before, clocks


def non_scan_flops(design, chains, held, record, external):
    """The level of each flop outside the chains that can be clocked, such as a scan enable's retime
    flop, at the capture: what it took at the last load edge from the pins alone. Its input cone is
    evaluated with every chain flop unknown, so a flop that depends on the load stays unknown."""
    chained = {instance for elements in chains.values() for instance, _ in elements}
    names = sorted(name for name in design.flops if name not in chained and name not in held)
    if not names:
        return
    if not record["last"]:
        raise Failure(f"the record has no pins of the last load edge, which {len(names)} flops outside the "
                      f"chains take, the first {names[0]}")
    pins, _ = port_values(design, record, "last")
    loaded = design.state
    design.state = {name: level for name, level in held.items()}
    values = design.settle(dict(pins, **{clock: 0 for clock in CLOCKS}), external)
    levels = {}
    for name in names:
        flop = design.flops[name]
        cleared = "clear" in flop and design.read(flop["clear"], values) == 1
        levels[name] = 0 if cleared else design.read(flop["next_state"], values)
    design.state = loaded
    design.state.update(levels)


def compare(expected, record, lengths):
    """Per chain: the captured bits compared, those that differ from the cell functions and those
    that the functions leave unknown, with the first few of each by name."""
    summary = {}
    problems = []
    for c, bits in sorted(expected.items()):
        seen = record["unload"][c]
        cycles = sum(source is not None for _, source in bits)
        if cycles != lengths[c] or any(source is None for _, source in bits[:cycles]):
            raise Failure(f"chain {c}: its elements unload in {cycles} cycles by the netlist's clocks, "
                          f"the chain file gives {lengths[c]}")
        wrong = unknown = 0
        for index, (level, source) in enumerate(bits[:lengths[c]]):
            if level == X:
                unknown += 1
                if unknown <= 3:
                    problems.append(f"chain {c}: {source} is unknown after the capture by the cell functions")
            elif level_of(seen[index]) != level:
                wrong += 1
                if wrong <= 3:
                    problems.append(f"chain {c}: {source} unloads {seen[index]}, the cell functions give {level}")
        summary[c] = (lengths[c], wrong, unknown)
    return summary, problems


def read_selects(chains):
    """The read select flops of the chains, each with its SRAM wrapper's instance path."""
    selects = {}
    for elements in chains.values():
        for instance, _ in elements:
            match = re.fullmatch(r"(.+)\.read_select(\$\w*)?", instance)
            if match:
                selects[instance] = match.group(1)
    return selects


def unselected(chains, loaded, expected, lengths):
    """Read selects that the load leaves other than 0, with the wrapper's capture flops among the
    captured bits compared. Such a wrapper's capture flops take the macro's read data."""
    judged = {source for c, bits in expected.items() for _, source in bits[:lengths[c]]}
    problems = []
    for select, wrapper in sorted(read_selects(chains).items()):
        level = loaded.get(select, X)
        if level == 0:
            continue
        captures = sorted(flop for flop in judged if flop.startswith(wrapper + ".") and flop != select)
        if captures:
            problems.append(f"{select} is loaded {'01x'[level]}, so the capture flops of {wrapper} take "
                            f"its read data: {len(captures)} of them judged, the first {captures[0]}")
        else:
            problems.append(f"{select} is loaded {'01x'[level]}, the test procedure loads it 0")
    return problems


def explain(design, before, flop, depth):
    """The input cone of one flop before the capture edge, for tracing an unknown or a mismatch."""
    if flop not in design.flops:
        raise Failure(f"no flop {flop}")
    gates = {gate["net"]: gate for gate in design.gates}

    def show(net, level, label):
        gate = gates.get(net)
        origin = f" from {gate['name']}" if gate else " from a macro" if net in design.unknown_outputs else ""
        print(f"{'  ' * level}{label} {net} = {'01x'[before.get(net, X)]}{origin}")
        if gate and level < depth:
            function, inputs = gate["function"]
            for pin, source in zip(function.pins, inputs):
                if source[0] == "net":
                    show(source[1], level + 1, pin)
                else:
                    print(f"{'  ' * (level + 1)}{pin} = {'01x'[design.state.get(source[1], X)]} (state)")

    function, inputs = design.flops[flop]["next_state"]
    for pin, source in zip(function.pins, inputs):
        show(source[1], 1, pin)
    function, inputs = design.flops[flop]["clocked_on"]
    for pin, source in zip(function.pins, inputs):
        show(source[1], 1, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("record", help="the scan flush bench's capture record")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--explain", nargs="*", default=[], help="flops whose input cones to print")
    parser.add_argument("--depth", type=int, default=4)
    arguments = parser.parse_args()
    try:
        design, record, expected, loaded, before, clocks = expected_capture(
            arguments.netlist, arguments.chains, arguments.liberty, arguments.record)
        lengths = {c: sum(source is not None for _, source in bits) for c, bits in expected.items()}
        summary, problems = compare(expected, record, lengths)
        for c, (compared, wrong, unknown) in sorted(summary.items()):
            print(f"chain {c}: {compared} captured bits, {wrong} differ, {unknown} unknown")
        for problem in problems:
            print(problem)
        loose = unselected(chain_elements(arguments.chains), loaded, expected, lengths)
        for problem in loose:
            print(problem)
        for flop in arguments.explain:
            print(f"{flop}: loaded {'01x'[loaded.get(flop, X)]}, clock {clocks['low'].get(flop)} to "
                  f"{clocks['high'].get(flop)}, captured {'01x'[design.state.get(flop, X)]}")
            explain(design, before, flop, arguments.depth)
        if loose:
            raise Failure(f"{len(loose)} read selects not loaded 0, the first: {loose[0]}")
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"scan capture: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
