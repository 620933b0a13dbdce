#!/usr/bin/env python3
"""Inputs and verdict of the scan flush simulation on the final netlist."""

import argparse
import re
import sys
from pathlib import Path

import scan_capture
import scan_enable

CHAINS = 8
SCAN_IN = [f"rx_i[{c}]" for c in range(4)] + [f"rx_q[{c}]" for c in range(4)]
SCAN_OUT = [f"tx_data[{c}]" for c in range(CHAINS)]


class Failure(Exception):
    pass


def shift_cycles(elements):
    """Shift cycles from scan-in to scan-out, one for each flop with one exception. The tester
    changes the scan-in pin after the rising edge, as a rising-edge flop would, and a falling-edge
    flop right behind the pin or a rising-edge flop takes the bit half a cycle later and hands it on
    half a cycle before the next rise, so it costs no cycle of its own. A falling-edge flop behind
    another one costs a cycle, and a lockup latch costs none. The chain must end on a rising-edge
    flop."""
    cycles = 0
    previous = "rise"
    for instance, edge in elements:
        if edge != "lockup" and not (edge == "fall" and previous == "rise"):
            cycles += 1
        previous = edge
    if previous != "rise":
        raise Failure(f"the chain ends on {elements[-1][0]}, which is not a rising-edge flop")
    return cycles


def read_chains(path):
    """Chains of the flow's chain file: a line 'chain C SCAN_IN SCAN_OUT FLOPS' and then one line
    'INSTANCE CLOCK EDGE' for each element from scan-in to scan-out, EDGE rise, fall or lockup."""
    if not path.is_file():
        raise Failure(f"no chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
            current = int(words[1])
            if current in chains:
                raise Failure(f"{path}:{number}: chain {current} again")
            chains[current] = {"in": words[2], "out": words[3], "flops": int(words[4]), "elements": []}
        elif len(words) == 3 and words[2] in ("rise", "fall", "lockup") and current is not None:
            chains[current]["elements"].append((words[0], words[2]))
        else:
            raise Failure(f"{path}:{number}: unread line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    names = set()
    for c, chain in sorted(chains.items()):
        if (chain["in"], chain["out"]) != (SCAN_IN[c], SCAN_OUT[c]):
            raise Failure(f"chain {c} runs from {chain['in']} to {chain['out']}, "
                          f"the specification's pins are {SCAN_IN[c]} and {SCAN_OUT[c]}")
        flops = [instance for instance, edge in chain["elements"] if edge != "lockup"]
        if len(flops) != chain["flops"] or not flops:
            raise Failure(f"chain {c} lists {len(flops)} flops under a count of {chain['flops']}")
        if chain["elements"][0][1] == "lockup" or chain["elements"][-1][1] == "lockup":
            raise Failure(f"chain {c} starts or ends on a lockup latch")
        for instance, _ in chain["elements"]:
            if instance in names:
                raise Failure(f"{instance} stands in two places")
            names.add(instance)
        chain["cycles"] = shift_cycles(chain["elements"])
        chain["edge"] = "fall" if chain["elements"][0][1] == "fall" else "rise"
    return chains


def lengths(chain_file, out):
    """Each chain's shift cycles and the edge on which its first element takes the scan-in pin."""
    chains = read_chains(Path(chain_file))
    for c, chain in sorted(chains.items()):
        print(f"chain {c}: {chain['in']} to {chain['out']}, {chain['flops']} flops, {chain['cycles']} shift "
              f"cycles, scan-in taken on the {chain['edge']} edge")
    Path(out).write_text("".join(f"{chains[c]['cycles']} {chains[c]['edge']}\n" for c in range(CHAINS)))


def zeros(chain_file, out):
    """Positions of the read selects, which the test procedure loads 0 outside memory patterns: the
    chain, the flop's place among the chain's flops from the scan-in, and its name."""
    chains = read_chains(Path(chain_file))
    selects = scan_capture.read_selects({c: chain["elements"] for c, chain in chains.items()})
    rows = []
    for c, chain in sorted(chains.items()):
        # The bench counts one shift cycle for each flop after the first, so a falling-edge flop
        # behind a rising-edge one further down would put every later position one cycle off.
        previous = "rise"
        uneven = None
        index = 0
        for place, (instance, edge) in enumerate(chain["elements"]):
            if place > 0 and edge == "fall" and previous == "rise":
                uneven = uneven or instance
            previous = edge
            if edge == "lockup":
                continue
            if instance in selects:
                if uneven:
                    raise Failure(f"chain {c}: {instance} lies behind {uneven}, a falling-edge flop after "
                                  f"a rising-edge one, which the bench's chain model does not place")
                rows.append((c, index, instance))
            index += 1
    if not rows:
        raise Failure(f"{chain_file}: no read select in the chains")
    Path(out).write_text("".join(f"{c} {index} {instance}\n" for c, index, instance in rows))
    print(f"{len(rows)} read selects held at 0 in the load: "
          + ", ".join(f"chain {c} flop {index}" for c, index, _ in rows))


def misplace(zeros_file, out):
    """Every read select position moved one flop towards the scan-out."""
    rows = [line.split() for line in Path(zeros_file).read_text().splitlines() if line.strip()]
    if not rows or not all(len(row) == 3 and row[0].isdigit() and row[1].isdigit() for row in rows):
        raise Failure(f"{zeros_file}: no positions to move")
    Path(out).write_text("".join(f"{c} {int(index) + 1} {instance}\n" for c, index, instance in rows))


def read_lengths(path):
    rows = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if len(rows) != CHAINS or not all(len(row) == 2 and row[0].isdigit() and row[1] in ("rise", "fall")
                                      for row in rows):
        raise Failure(f"{path}: {len(rows)} lines, expected {CHAINS} lines of shift cycles and edge")
    return [(int(cycles), edge) for cycles, edge in rows]


def captured_bits(length):
    """Captured bits in the unload: one for each shift cycle, and one more for a falling-edge flop at
    the scan-in, which captures half a cycle after the others and hands its bit on at the first
    unload edge."""
    cycles, edge = length
    return cycles + (edge == "fall")


def lost_bits(listed, unloads, lengths):
    """Flops whose captured value is not among the sources of their chain's first unload bits."""
    lost = []
    for c, chain in sorted(listed.items()):
        sources = {source for _, source in unloads[c][:lengths[c]]}
        for instance, edge in chain["elements"]:
            if edge != "lockup" and instance not in sources:
                lost.append(f"chain {c}: the captured value of {instance} never reaches {chain['out']}")
    return lost


def enable_sources(netlist, liberty):
    """The flops, latches and pads that the SCE pins of the netlist depend on, through its gates."""
    logic = scan_enable.Logic(netlist, liberty)
    memo = {}

    def sources(net):
        if net in memo:
            return memo[net]
        memo[net] = set()
        driver = logic.drivers.get(net)
        found = set()
        if driver:
            function = logic.function(*driver)
            if function is None:
                found = {driver[0]}
            else:
                for pin in function.pins:
                    found |= sources(logic.instances[driver[0]][1].get(pin))
        memo[net] = found
        return found

    found = set()
    for cell, pins in logic.instances.values():
        if isinstance(pins.get("SCE"), str):
            found |= sources(pins["SCE"])
    return found


ENABLE_LINE = re.compile(r"^scan enable: (\d+) rising and (\d+) falling shift edges and (\d+) capture edges checked "
                         r"on (\d+) scan flops and (\d+) clock gates, (\d+) shift edges with spi_cs_n low; "
                         r"(\d+) failures$")


def judge(log, status, lengths_file, record, netlist, chains, liberty):
    """The bench's verdict, with every chain's line, its length and a clean capture, every SCE pin at
    its flop's shift and capture edges, every captured bit checked against the netlist's cell
    functions, and every flop's captured bit at the scan-out."""
    lengths = read_lengths(lengths_file)
    expected = [captured_bits(length) for length in lengths]
    listed = read_chains(Path(chains))
    path = Path(log)
    if not path.is_file():
        raise Failure(f"no simulation log {log}")
    text = path.read_text(errors="replace")
    if int(status) == 124:
        raise Failure("the simulation timed out")
    if int(status) != 0:
        raise Failure(f"the simulator ended with status {status}; see {log}")
    pattern = re.compile(r"^chain (\d+): length (\d+), (\d+) bits compared, (\d+) wrong; "
                         r"capture: (\d+) bits, (\d+) unknown, (\d+) as if shifted$")
    seen = {}
    for line in text.splitlines():
        match = pattern.match(line.strip())
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for c in range(CHAINS):
        if c not in seen:
            raise Failure(f"no result for chain {c}")

    # captured bits against the cell functions, from the bench's record
    evaluation = None
    loose = []
    try:
        _, bench_record, unloads, loaded, _, _ = scan_capture.expected_capture(netlist, chains, liberty, record)
        summary, problems = scan_capture.compare(unloads, bench_record, dict(enumerate(expected)))
        loose = scan_capture.unselected(scan_capture.chain_elements(chains), loaded, unloads,
                                        dict(enumerate(expected)))
    except scan_capture.Failure as failure:
        summary, problems, evaluation = {}, [], str(failure)
    for c in range(CHAINS):
        length, compared, wrong, unloaded, unknown, shifted = seen[c]
        checked = (f"{summary[c][1]} differ from the cell functions, {summary[c][2]} unknown to them"
                   if c in summary else "not checked against the cell functions")
        print(f"chain {c}: {unloaded} captured bits, {unknown} unknown in the simulation, {checked}")
    for problem in problems + loose + ([f"no check against the cell functions: {evaluation}"] if evaluation else []):
        print(f"  {problem}")

    # A chain flop that steers the scan enable, a chain out of order, a read select left at 1 and an
    # enable wrong at an edge each explain the bench's later failures, so they are named first.
    failures = [line.strip() for line in text.splitlines() if " FAIL " in f" {line} "]
    for line in failures:
        print(f"  {line}")
    bench = f"; the bench's first failure: {failures[0]}" if failures else ""
    chained = {instance: c for c, chain in listed.items() for instance, _ in chain["elements"]}
    steering = sorted(set(chained) & enable_sources(netlist, liberty))
    if steering:
        raise Failure(f"{steering[0]} of chain {chained[steering[0]]} feeds the scan enable, so the load "
                      f"steers shift and capture")
    lost = [] if evaluation else lost_bits(listed, unloads, expected)
    for line in lost:
        print(f"  {line}")
    if lost:
        raise Failure(f"{len(lost)} {'captured bit' if len(lost) == 1 else 'captured bits'} lost in the "
                      f"unload, the first: {lost[0]}{bench}")
    if loose:
        raise Failure(f"{len(loose)} read {'select' if len(loose) == 1 else 'selects'} not loaded 0, "
                      f"the first: {loose[0]}{bench}")
    enables = [ENABLE_LINE.match(line.strip()).groups() for line in text.splitlines()
               if ENABLE_LINE.match(line.strip())]
    if len(enables) != 1:
        raise Failure(f"no line of the scan enable at the edges{bench}")
    rising, falling, captures, flops, gates, low, wrong = map(int, enables[0])
    if wrong:
        first = next((line for line in failures if "FAIL scan enable:" in line), "")
        raise Failure(f"{wrong} SCE pins wrong at their edges, the first: {first}")
    listed_flops = sum(chain["flops"] for chain in listed.values())
    if flops != listed_flops or captures != 1 or low != 1 or not rising or not falling:
        raise Failure(f"the scan enable was checked on {flops} flops of {listed_flops}, at {rising} rising and "
                      f"{falling} falling shift edges and {captures} capture edges, {low} with spi_cs_n low; "
                      f"expected one capture edge and one shift edge with spi_cs_n low")

    if failures:
        raise Failure(f"{len(failures)} failures, the first: {failures[0]}")
    for c in range(CHAINS):
        length, compared, wrong, unloaded, unknown, shifted = seen[c]
        if length != lengths[c][0] or wrong or unloaded != expected[c] or unknown or shifted == unloaded:
            raise Failure(f"chain {c}: {seen[c]}")
    if evaluation:
        raise Failure(evaluation)
    for c in range(CHAINS):
        if summary[c][1] or summary[c][2]:
            raise Failure(f"chain {c}: {summary[c][1]} captured bits differ from the cell functions and "
                          f"{summary[c][2]} are unknown to them")
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("SCAN FLUSH PASS", "SCAN FLUSH FAIL")]
    if verdicts != ["SCAN FLUSH PASS"]:
        raise Failure(f"the bench's verdicts: {verdicts or 'none'}")
    compared = sum(summary[c][0] for c in range(CHAINS))
    flops = sum(chain["flops"] for chain in listed.values())
    selects = len(scan_capture.read_selects(scan_capture.chain_elements(chains)))
    print(f"scan flush: PASS, {CHAINS} chains of {', '.join(str(cycles) for cycles, _ in lengths)} shift "
          f"cycles and one capture, {compared} captured bits of {flops} flops compared, as the cell "
          f"functions give them, {selects} read selects loaded 0; SCE right at {rising} rising and {falling} "
          f"falling shift edges and the capture edge, spi_cs_n low at the last load edge")


def cut(netlist, out):
    """The scan input of the netlist's first flop tied low, which breaks one chain. Flops held by tie
    cells are passed over, since their scan input is tied low already."""
    _, instances = scan_capture.read_netlist(netlist)
    held = scan_capture.held_flops(instances)
    victim = next((name for name, (cell, pins) in instances.items()
                   if scan_capture.SCAN_FLOP.match(cell) and "SCD" in pins and name not in held), None)
    if victim is None:
        raise Failure(f"{netlist}: no scan input to cut")
    broken, _ = repin(Path(netlist).read_text(), victim, "SCD", "1'b0")
    Path(out).write_text(broken)


def shifting(netlist, out):
    """Every scan flop held in shift, so that the capture cycle shifts too."""
    text = Path(netlist).read_text()
    count = 0

    def hold(match):
        nonlocal count
        if ".SCD(" not in match.group(0):
            return match.group(0)
        count += 1
        return re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b1)", match.group(0))

    text = re.sub(r"\bsg13g2_\w+\s+\\?\S+\s*\([^;]*?\);", hold, text)
    if count == 0:
        raise Failure(f"{netlist}: no scan flops")
    Path(out).write_text(text)


def changed(netlist, chains, out):
    """One inverter that drives the D pin of a captured flop turned into a buffer. The flop takes the
    rising edge of an ungated clock, and the next element of its chain samples on the rising edge
    too, so that its captured value reaches the scan-out."""
    _, instances = scan_capture.read_netlist(netlist)
    elements = scan_capture.chain_elements(chains)
    observed = set()
    for chain in elements.values():
        for (instance, edge), (_, following) in zip(chain, chain[1:] + [("", "rise")]):
            if edge == "rise" and following == "rise":
                observed.add(instance)
    sinks = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                sinks.setdefault(net, []).append((name, pin))
                if pin in ("X", "Y", "GCLK", "Q", "p2c"):
                    drivers[net] = name

    def gated(net):
        for _ in range(64):
            name = drivers.get(net)
            if name is None:
                return False
            cell, pins = instances[name]
            if cell.startswith("sg13g2_slgcp"):
                return True
            if "A" not in pins or cell.startswith("sg13g2_IOPad"):
                return False
            net = pins["A"]
        return True

    for name, (cell, pins) in instances.items():
        if cell != "sg13g2_inv_1":
            continue
        for flop, pin in sinks.get(pins.get("Y"), []):
            flop_cell, flop_pins = instances[flop]
            if pin == "D" and flop in observed and flop_cell.startswith("sg13g2_sdf") and not gated(flop_pins["CLK"]):
                text = Path(netlist).read_text()
                token = re.escape(name) + r"\b" if re.fullmatch(r"\w+", name) else re.escape("\\" + name) + r"\s"
                pattern = re.compile(r"\bsg13g2_inv_1(\s+" + token + r"\s*\()([^;]*?)\.Y\(")
                text, count = pattern.subn(r"sg13g2_buf_1\1\2.X(", text, count=1)
                if count != 1:
                    raise Failure(f"{netlist}: cannot rewrite {name}")
                Path(out).write_text(text)
                print(f"{name}, before the D pin of {flop}, is a buffer in {out}")
                return
    raise Failure(f"{netlist}: no inverter drives the D pin of a captured flop")


def repin(text, instance, pin, net=None):
    """The netlist text with one pin of an instance moved onto another net, and the pin's old net."""
    name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else f"\\{instance} "
    pattern = re.compile(r"(?<=\s)" + re.escape(name) + r"\s*\([^;]*?\." + pin + r"\(([^()]*)\)")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise Failure(f"{len(matches)} {pin} pins of {instance} in the netlist")
    match = matches[0]
    if net is None:
        return text, match.group(1)
    return text[:match.start(1)] + net + text[match.end(1):], match.group(1)


def ahead(netlist, chains, out, out_chains, chain, select=False):
    """Copies of the netlist and the chain file in which the last falling-edge flop of the run at the
    scan-in of a chain and the rising-edge flop behind it change places. The rising-edge flop then
    feeds a falling-edge one and loses its captured value at the first unload edge. Without a chain
    number the first chain that starts on falling-edge flops and then a rising-edge one is taken,
    and with select the first such chain that also holds a read select."""
    listed = read_chains(Path(chains))
    selects = scan_capture.read_selects({c: listing["elements"] for c, listing in listed.items()})

    def falling_run(listing):
        edges = [edge for _, edge in listing["elements"]]
        run = 0
        while run < len(edges) and edges[run] == "fall":
            run += 1
        return run if 0 < run < len(edges) - 1 and edges[run] == "rise" else 0

    if chain is None:
        starts = [c for c, listing in sorted(listed.items()) if falling_run(listing)
                  and (not select or any(instance in selects for instance, _ in listing["elements"]))]
        if not starts:
            raise Failure(f"{chains}: no chain starts with a falling-edge flop and a rising-edge one"
                          + (" and holds a read select" if select else ""))
        chain = starts[0]
    c = int(chain)
    elements = listed[c]["elements"]
    run = falling_run(listed[c])
    if not run:
        raise Failure(f"chain {c} does not start with a falling-edge flop and a rising-edge one")
    (first, _), (second, _), (third, kind) = elements[run - 1:run + 2]
    following = "D" if kind == "lockup" else "SCD"

    # before, first, second, third becomes before, second, first, third
    text = Path(netlist).read_text()
    _, scan_in = repin(text, first, "SCD")
    _, first_out = repin(text, second, "SCD")
    _, second_out = repin(text, third, following)
    text, _ = repin(text, second, "SCD", scan_in)
    text, _ = repin(text, first, "SCD", second_out)
    text, _ = repin(text, third, following, first_out)
    note = (f"Generated by scripts/scan_flush.py ahead as a bad input: {second} moved ahead of {first} "
            f"in chain {c}")
    Path(out).write_text(f"// {note}\n{text}")

    lines = Path(chains).read_text().splitlines()
    current = None
    rows = []
    for index, line in enumerate(lines):
        words = line.split("#")[0].split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and current == c:
            rows.append(index)
    lines[rows[run - 1]], lines[rows[run]] = lines[rows[run]], lines[rows[run - 1]]
    Path(out_chains).write_text("\n".join([f"# {note}"] + lines) + "\n")
    print(f"{second} is ahead of {first} in chain {c} of {out} and {out_chains}")


def clocked(netlist, chains, out, pin):
    """The first flop that is in no chain and held by tie cells, with its CLK or RESET_B moved onto
    the net of the same pin of the first rising-edge flop of chain 0, so that it can be clocked or
    reset and must stand in a chain."""
    _, instances = scan_capture.read_netlist(netlist)
    elements = scan_capture.chain_elements(chains)
    held = sorted(scan_capture.unchained_flops(instances, elements))
    if not held:
        raise Failure(f"{netlist}: no flop outside the chains is held by tie cells")
    chained = next((name for name, edge in elements.get(0, []) if edge == "rise"), None)
    if chained is None:
        raise Failure(f"{chains}: chain 0 has no rising-edge flop")
    text = Path(netlist).read_text()
    _, net = repin(text, chained, pin)
    text, _ = repin(text, held[0], pin, net)
    note = f"Generated by scripts/scan_flush.py clocked as a bad input: {held[0]} {pin} on {net.strip()}"
    Path(out).write_text(f"// {note}\n{text}")
    print(f"{held[0]} has its {pin} on {net.strip()}, the {pin} net of {chained}, in {out}")


def longer(lengths_file, out):
    values = read_lengths(lengths_file)
    values[0] = (values[0][0] + 1, values[0][1])
    Path(out).write_text("".join(f"{cycles} {edge}\n" for cycles, edge in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lengths", help="shift cycles of each chain from the flow's chain file")
    command.add_argument("chains")
    command.add_argument("out")
    command = commands.add_parser("zeros", help="positions of the read selects in the chains, loaded 0")
    command.add_argument("chains")
    command.add_argument("out")
    command = commands.add_parser("judge", help="the bench's verdict on the log")
    command.add_argument("log")
    command.add_argument("status", help="the simulator's exit status")
    command.add_argument("lengths")
    command.add_argument("--record", required=True, help="the bench's capture record")
    command.add_argument("--netlist", required=True, help="the netlist whose cell functions give the capture")
    command.add_argument("--chains", required=True, help="the flow's chain file")
    command.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files")
    command = commands.add_parser("cut", help="bad input: the netlist with one scan link tied low")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("shifting", help="bad input: the netlist with every scan flop's enable tied high")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("changed", help="bad input: one inverter before a captured flop turned into a buffer")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("out")
    command = commands.add_parser("ahead", help="bad input: a chain's rising-edge flop moved ahead of the "
                                  "falling-edge flop at its scan-in")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("out")
    command.add_argument("out_chains")
    command.add_argument("--chain", help="the chain, by default the first that starts on a falling-edge flop")
    command.add_argument("--select", action="store_true", help="by default the first such chain with a read select")
    command = commands.add_parser("misplace", help="bad input: every read select position one flop too far")
    command.add_argument("zeros")
    command.add_argument("out")
    command = commands.add_parser("clocked", help="bad input: a held flop outside the chains with its CLK or "
                                  "RESET_B on a chained flop's net")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("out")
    command.add_argument("--pin", choices=["CLK", "RESET_B"], default="CLK")
    command = commands.add_parser("longer", help="bad input: chain 0 one cycle longer than it is")
    command.add_argument("lengths")
    command.add_argument("out")
    arguments = vars(parser.parse_args())
    action = {"lengths": lengths, "zeros": zeros, "judge": judge, "cut": cut, "shifting": shifting,
              "changed": changed, "ahead": ahead, "misplace": misplace, "clocked": clocked,
              "longer": longer}[arguments.pop("command")]
    try:
        action(*arguments.values())
    except (Failure, scan_capture.Failure, OSError, ValueError, KeyError, IndexError) as failure:
        print(f"scan flush: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
