#!/usr/bin/env python3
"""A copy of the netlist with one fault on one instance pin: a stuck-at fault, or a transition fault
made a delay of its rising (STR) or falling (STF) edge."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


DIRECTION = re.compile(r"\b(input|output|inout)\b")


def model_ports(cell, models):
    """Direction and width of each port of a cell, from its Verilog model."""
    for path in models:
        text = Path(path).read_text(errors="replace")
        # line comments first: the kit's banners are '//****' lines
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            continue
        body = match.group(1)
        ports = {}
        for declaration in DIRECTION.finditer(body):
            rest = body[declaration.end():]
            stop = re.search(r";|\)|\b(?:input|output|inout)\b", rest)
            words = rest[:stop.start() if stop else len(rest)]
            width = 1
            bus = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", words)
            if bus:
                width = abs(int(bus.group(1)) - int(bus.group(2))) + 1
                words = words[:bus.start()] + " " + words[bus.end():]
            for name in words.replace(",", " ").split():
                if name not in ("wire", "reg", "logic", "signed"):
                    ports[name] = (declaration.group(1), width)
        return ports
    raise Failure(f"no model of cell {cell} in {', '.join(str(path) for path in models)}")


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            # an escaped name runs to the next white space and may hold parentheses
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Failure(f"unbalanced parentheses from character {start}")


def find_instance(text, name):
    escaped = "\\" + name
    pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(" + re.escape(escaped) + r"\s|" +
                         (re.escape(name) + r"\b" if re.fullmatch(r"[A-Za-z_]\w*", name) else r"(?!)") +
                         r")\s*\(", re.M)
    found = list(pattern.finditer(text))
    if not found:
        raise Failure(f"no instance {name} in the netlist")
    if len(found) > 1:
        raise Failure(f"instance {name} stands {len(found)} times in the netlist")
    match = found[0]
    open_at = match.end() - 1
    close_at = balanced(text, open_at)
    return match.group(1), open_at, close_at


def connections(text, open_at, close_at):
    """The '.PIN(expression)' connections of an instance with their places in the text."""
    result = {}
    index = open_at + 1
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, index)
        if not match:
            break
        end = balanced(text, match.end() - 1)
        result[match.group(1)] = (match.end(), end - 1)
        index = end
    if not re.fullmatch(r"\s*\)", text[index:close_at]):
        raise Failure(f"unread connection text '{text[index:close_at][:60].strip()}'")
    return result


def split_concatenation(expression):
    """Elements of '{a, b, c}', most significant first, or None for a plain expression."""
    inner = expression.strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        return None
    elements = []
    for element in re.findall(r"\\\S+\s|[^,\s\\{}][^,\\{}]*", inner[1:-1] + " "):
        if element.strip():
            elements.append(element.strip())
    body = re.sub(r"\\\S+\s", "", inner[1:-1] + " ")
    if "{" in body or "}" in body:
        raise Failure(f"nested concatenation in '{expression.strip()[:60]}'")
    if len(elements) != body.count(",") + 1:
        raise Failure(f"unread concatenation '{expression.strip()[:60]}'")
    return elements


def net_text(name):
    """A net as an assignment's target, with the space that ends an escaped name."""
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def inject(netlist, fault, stuck, models, out, delay=None):
    text = Path(netlist).read_text()
    if "/" not in fault:
        raise Failure(f"fault '{fault}' is not INSTANCE/PIN")
    instance, pin = fault.rsplit("/", 1)
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not match:
        raise Failure(f"pin '{pin}' is not a name or a name with a bit")
    port, bit = match.group(1), None if match.group(2) is None else int(match.group(2))
    value = {"sa0": "1'b0", "sa1": "1'b1"}.get(stuck)
    if stuck in ("STR", "STF"):
        if delay is None or delay <= 0:
            raise Failure(f"a transition fault ({stuck}) needs a delay in ns (--delay)")
        # a continuous assignment's rise and fall delays; a change to X takes the shorter one
        value = f"#({delay:g}ns, 0ns)" if stuck == "STR" else f"#(0ns, {delay:g}ns)"
        edge = "rising" if stuck == "STR" else "falling"
    elif value is None:
        raise Failure(f"fault kind '{stuck}', expected sa0, sa1, STR or STF")
    elif delay is not None:
        raise Failure(f"--delay is for transition faults, not {stuck}")
    transition = stuck in ("STR", "STF")

    cell, open_at, close_at = find_instance(text, instance)
    ports = model_ports(cell, models)
    if port not in ports:
        raise Failure(f"cell {cell} of {instance} has no pin {port}")
    direction, width = ports[port]
    if (bit is None) != (width == 1) or (bit is not None and bit >= width):
        raise Failure(f"pin {pin} does not fit port {port} of {width} bits")
    if direction == "inout":
        raise Failure(f"pin {pin} of {instance} is an inout, which is not faulted")
    connected = connections(text, open_at, close_at)

    open_output = f"{instance}/{pin} ({cell} output) is open, so the fault changes nothing: {out} is an unchanged copy"
    if port not in connected:
        if direction == "output" and width == 1 or transition and direction == "input":
            Path(out).write_text(text)
            return open_output if direction == "output" else \
                f"{instance}/{pin} ({cell} input) is open and never changes, so {out} is an unchanged copy"
        if direction == "output" or width > 1:
            raise Failure(f"pin {pin} of {instance} is not connected")
        # an open input takes the constant through a connection of its own
        changed = text[:close_at - 1].rstrip() + f",\n    .{port}({value}))" + text[close_at:]
        Path(out).write_text(changed)
        return f"{instance}/{pin} ({cell} input, unconnected) tied to {value}"

    start, end = connected[port]
    expression = text[start:end]
    elements = split_concatenation(expression) if width > 1 else None
    if width > 1 and (elements is None or len(elements) != width):
        raise Failure(f"pin {port} of {instance} is connected to '{expression.strip()[:60]}', "
                      f"not a concatenation of {width} bits")
    net = elements[width - 1 - bit] if elements else expression.strip()
    if transition:
        if not net:
            Path(out).write_text(text)
            return open_output
        if elements:
            elements[width - 1 - bit] = "fault_delayed"
            replacement = "{" + ", ".join(net_text(element) for element in elements) + "}"
        else:
            replacement = "fault_delayed"
        changed = text[:start] + replacement + text[end:]
        tail = changed.rfind("endmodule")
        if direction == "input":
            assignment = f" wire fault_delayed;\n assign {value} fault_delayed = {net_text(net)};\n"
            summary = f"{instance}/{pin} ({cell} input on {net.strip()}) takes its {edge} edges {delay:g} ns late"
        else:
            if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ]+", net):
                raise Failure(f"output pin {pin} of {instance} drives '{net}', not a net")
            assignment = f" wire fault_delayed;\n assign {value} {net_text(net)}= fault_delayed;\n"
            summary = f"{instance}/{pin} ({cell} output) gives its {edge} edges to {net.strip()} {delay:g} ns late"
        changed = changed[:tail] + assignment + changed[tail:]
        if changed.count("endmodule") != text.count("endmodule"):
            raise Failure("the edit changed the module structure")
        Path(out).write_text(changed)
        return summary
    if direction == "input":
        if elements:
            elements[width - 1 - bit] = value
            replacement = "{" + ", ".join(net_text(element) for element in elements) + "}"
        else:
            replacement = value
        changed = text[:start] + replacement + text[end:]
        summary = f"{instance}/{pin} ({cell} input on {net.strip()}) tied to {value}"
    elif not net and not elements:
        Path(out).write_text(text)
        return open_output
    else:
        if not net or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ]+", net):
            raise Failure(f"output pin {pin} of {instance} drives '{net}', not a net")
        if elements:
            elements[width - 1 - bit] = "fault_open"
            replacement = "{" + ", ".join(net_text(element) for element in elements) + "}"
        else:
            replacement = ""
        changed = text[:start] + replacement + text[end:]
        tail = changed.rfind("endmodule")
        declaration = " wire fault_open;\n" if elements else ""
        changed = changed[:tail] + declaration + f" assign {net_text(net)}= {value};\n" + changed[tail:]
        summary = f"{instance}/{pin} ({cell} output) disconnected, its net {net.strip()} driven by {value}"
    if changed.count("endmodule") != text.count("endmodule"):
        raise Failure("the edit changed the module structure")
    Path(out).write_text(changed)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("pin", help="INSTANCE/PIN as in the fault list")
    parser.add_argument("stuck", help="sa0, sa1, or STR or STF with --delay")
    parser.add_argument("out")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--delay", type=float, help="ns by which a transition fault delays its edge")
    arguments = parser.parse_args()
    try:
        print(inject(arguments.netlist, arguments.pin, arguments.stuck, arguments.models, arguments.out,
                     arguments.delay))
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
