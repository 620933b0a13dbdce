#!/usr/bin/env python3
"""Revision tie cells of a gate netlist, traced to the IDCODE register's version bits."""

import argparse
import re
import sys
from pathlib import Path

BITS = 4
REVISION = "u_core.u_jtag_tap.u_revision.g_bit[{bit}].u_{kind}"
REGISTER = re.compile(r"u_core\.u_jtag_tap\.dr_shift\[(\d+)\](\$.*)?$")
FIRST_BIT = 28


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.DOTALL)


def liberty_tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unread Liberty text")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    return tokens


def liberty_groups(tokens, path):
    """The library as nested (kind, arguments, attributes, groups)."""
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(tokens):
                raise Failure(f"{path}: group {kind} ({arguments}) is not closed")
            word = tokens[position]
            if word == "}":
                position += 1
                return kind, arguments, attributes, children
            if word in "(){}:;,":
                raise Failure(f"{path}: unexpected '{word}' in group {kind} ({arguments})")
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if following == ":":
                end = position + 2
                while end < len(tokens) and tokens[end] not in (";", "}"):
                    end += 1
                if end == len(tokens) or tokens[end] != ";":
                    raise Failure(f"{path}: attribute {word} of group {kind} ({arguments}) has no ';'")
                attributes[word] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                try:
                    close = tokens.index(")", position + 2)
                except ValueError:
                    raise Failure(f"{path}: '{word} (' is not closed")
                inner = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, inner))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                else:
                    raise Failure(f"{path}: '{word} ({' '.join(inner)})' in group {kind} ({arguments}) has no ';'")
            else:
                raise Failure(f"{path}: unread Liberty item '{word}' in group {kind} ({arguments})")

    if tokens[:2] != ["library", "("]:
        raise Failure(f"{path} does not begin with a library group")
    close = tokens.index(")")
    position = close + 2
    if tokens[close + 1] != "{":
        raise Failure(f"{path}: the library group has no body")
    library = group("library", tokens[2:close])
    if position != len(tokens):
        raise Failure(f"{path}: text after the library group")
    return library


def read_liberty(paths):
    """Each cell's pins with direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no Liberty {path}")
        library = liberty_groups(liberty_tokens(path), path)
        for kind, arguments, attributes, children in library[3]:
            if kind != "cell":
                continue
            pins = {}
            sequential = False
            for child_kind, child_arguments, child_attributes, grandchildren in children:
                if child_kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    sequential = True
                elif child_kind == "pin":
                    for name in child_arguments:
                        pins[name] = (child_attributes.get("direction"), child_attributes.get("function"))
                elif child_kind in ("bus", "bundle"):
                    for pin_kind, pin_arguments, pin_attributes, _ in grandchildren:
                        if pin_kind == "pin":
                            for name in pin_arguments:
                                pins[name] = (pin_attributes.get("direction") or child_attributes.get("direction"),
                                              pin_attributes.get("function"))
            cells[arguments[0]] = {"pins": pins, "sequential": sequential}
    return cells


def tie_value(cell):
    """1 or 0 for a tie cell, else None."""
    if cell["sequential"]:
        return None
    directions = [direction for direction, function in cell["pins"].values()]
    outputs = [function for direction, function in cell["pins"].values() if direction == "output"]
    if "input" in directions or len(outputs) != 1:
        return None
    return {"1": 1, "0": 0}.get((outputs[0] or "").strip())


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
                           r"|(\d+)|([()\[\]{},;.:=#]))")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.aliases = []


def verilog_tokens(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unread netlist text '{text[position:position + 40].strip()}'")
        kind = match.lastindex
        word = match.group(kind)
        if kind == 1:
            word = word[1:]
        tokens.append((kind, word, position))
        position = match.end()
    return text, tokens


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text, tokens = verilog_tokens(path)
    netlist = Netlist()
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: the netlist ends early")
        word = tokens[position][1]
        if expected is not None and word != expected:
            raise Failure(f"{where()}: '{expected}' expected, '{word}' found")
        position += 1
        return word

    def name():
        if position >= len(tokens):
            raise Failure(f"{path}: the netlist ends early")
        if tokens[position][0] not in (1, 2):
            raise Failure(f"{where()}: a name expected, '{peek()}' found")
        return take()

    def number():
        word = take()
        if not word.isdigit():
            raise Failure(f"{where()}: a number expected, '{word}' found")
        return int(word)

    def bit_range():
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def reference():
        """The nets of one expression: a name, a bit or part, a constant or a concatenation."""
        if peek() == "{":
            take("{")
            bits = reference()
            while peek() == ",":
                take(",")
                bits += reference()
            take("}")
            return bits
        kind = tokens[position][0]
        if kind == 3:
            word = take()
            match = re.fullmatch(r"(\d+)'[sS]?[bB]([01]+)", word)
            if not match or int(match.group(1)) != len(match.group(2)):
                raise Failure(f"{where()}: unread constant {word}")
            return [f"1'b{digit}" for digit in match.group(2)]
        base = name()
        escaped = tokens[position - 1][0] == 1
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{base}[{high}]"]
        if not escaped and base in netlist.ranges:
            high, low = netlist.ranges[base]
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        return [base]

    modules = 0
    while position < len(tokens):
        take("module")
        modules += 1
        if modules > 1:
            raise Failure(f"{path} holds more than one module; the check reads a flat netlist")
        name()
        if peek() == "(":
            take("(")
            while peek() != ")":
                name()
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            if peek() is None:
                raise Failure(f"{path}: no endmodule")
            keyword = take()
            if keyword in DECLARATIONS:
                span = bit_range() if peek() == "[" else None
                while True:
                    declared = name()
                    if span:
                        netlist.ranges[declared] = span
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[declared] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    raise Failure(f"{where()}: assign of {len(right)} bits to {len(left)}")
                netlist.aliases.extend(zip(left, right))
            elif tokens[position - 1][0] in (1, 2):
                master = keyword
                if peek() == "#":
                    raise Failure(f"{where()}: parameters of {master} are not read")
                instance = name()
                if instance in netlist.cells:
                    raise Failure(f"{where()}: {instance} twice")
                pins = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = name()
                    take("(")
                    bits = [] if peek() == ")" else reference()
                    take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                take(")")
                take(";")
                netlist.cells[instance] = (master, pins)
            else:
                raise Failure(f"{where()}: unread netlist item '{keyword}'")
        take("endmodule")
    if not modules:
        raise Failure(f"{path} holds no module")
    return netlist


# connectivity

def connectivity(netlist, library):
    """Each net's driving and loading pins after the assigns are folded in."""
    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[root(left)] = root(right)
    drivers = {}
    loads = {}
    for instance, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            direction = None
            if cell:
                direction = (cell["pins"].get(pin) or (None, None))[0]
            if direction == "output":
                drivers.setdefault(root(net), []).append((instance, pin))
            else:
                loads.setdefault(root(net), []).append((instance, pin))
    for port, direction in netlist.ports.items():
        bits = [port]
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            bits = [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if direction == "output":
                loads.setdefault(root(bit), []).append(("port", bit))
    return root, drivers, loads


def trace(start, target, netlist, library, root, loads):
    """Whether the net reaches the target register's D pin through combinational cells only."""
    seen = {start}
    pending = [start]
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            if instance == target and pin == "D":
                return True
            if instance == "port":
                continue
            master = netlist.cells[instance][0]
            cell = library.get(master)
            if cell is None:
                raise Failure(f"{instance} on the cone of the revision ties is a {master}, which no Liberty has")
            if cell["sequential"]:
                continue
            for output, net_out in netlist.cells[instance][1].items():
                if (cell["pins"].get(output) or (None,))[0] == "output":
                    following = root(net_out)
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
    return False


def check(arguments):
    library = read_liberty(arguments.lib)
    netlist = read_netlist(arguments.netlist)
    root, drivers, loads = connectivity(netlist, library)
    value = int(arguments.value, 0)

    registers = {}
    for instance in netlist.cells:
        match = REGISTER.match(instance)
        if match:
            registers.setdefault(int(match.group(1)), []).append(instance)

    problems = []
    summary = []
    for bit in range(BITS):
        names = {kind: REVISION.format(bit=bit, kind=kind) for kind in ("high", "low")}
        ties = {}
        for kind, instance in names.items():
            if instance not in netlist.cells:
                problems.append(f"bit {bit}: no {instance}")
                continue
            master, pins = netlist.cells[instance]
            if master not in library:
                problems.append(f"bit {bit}: {instance} is a {master}, which no Liberty has")
                continue
            wanted = 1 if kind == "high" else 0
            if tie_value(library[master]) != wanted:
                problems.append(f"bit {bit}: {instance} is a {master}, not a tie-{kind} cell")
                continue
            output = next(pin for pin, (direction, function) in library[master]["pins"].items()
                          if direction == "output")
            net = pins.get(output)
            ties[kind] = (instance, output, root(net) if net else None)
        if len(ties) != 2:
            continue

        reader = "high" if value >> bit & 1 else "low"
        other = "low" if reader == "high" else "high"
        instance, output, net = ties[reader]
        register_bit = FIRST_BIT + bit
        register = registers.get(register_bit, [])
        if len(register) != 1:
            problems.append(f"bit {bit}: {len(register)} registers for dr_shift[{register_bit}]")
            continue
        register = register[0]
        master = netlist.cells[register][0]
        if master not in library or not library[master]["sequential"] or "D" not in library[master]["pins"]:
            problems.append(f"bit {bit}: {register} is a {master}, not a register with a D pin")
            continue
        own_loads = [load for load in loads.get(net, []) if load != (instance, output)] if net else []
        other_drivers = [driver for driver in drivers.get(net, []) if driver != (instance, output)] if net else []
        if other_drivers:
            problems.append(f"bit {bit}: net {net} of {instance} is also driven by "
                            f"{other_drivers[0][0]} {other_drivers[0][1]}")
        elif not own_loads:
            problems.append(f"bit {bit}: {instance}, which gives the value {value >> bit & 1}, "
                            f"drives no load ({'output open' if net is None else 'net ' + net})")
        elif not trace(net, register, netlist, library, root, loads):
            problems.append(f"bit {bit}: {instance} does not reach D of {register} through combinational cells")
        else:
            summary.append(f"bit {bit} (IDCODE bit {register_bit}) = {value >> bit & 1}: "
                           f"{instance} drives net {net} to D of {register}")
        other_instance, other_output, other_net = ties[other]
        other_loads = [load for load in loads.get(other_net, [])
                       if load != (other_instance, other_output)] if other_net else []
        if other_loads:
            shown = ", ".join(f"{load[0]} {load[1]}" for load in other_loads[:3])
            problems.append(f"bit {bit}: {other_instance} should be open and has {len(other_loads)} "
                            f"{'load' if len(other_loads) == 1 else 'loads'} ({shown})")

    if problems:
        for problem in problems:
            print(f"revision: {problem}")
        raise Failure(f"{len(problems)} {'fault' if len(problems) == 1 else 'faults'} in {arguments.netlist}")
    for line in summary:
        print(f"revision: {line}")
    print(f"revision: IDCODE version field {value:#x} from its tie cells in {arguments.netlist}, "
          f"the other tie of each bit open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat gate netlist")
    parser.add_argument("--lib", type=Path, action="append", required=True, help="Liberty of the cells, repeated")
    parser.add_argument("--value", default="0x1", help="version field the ties must give")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except Failure as failure:
        print(f"revision: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
