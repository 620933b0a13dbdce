#!/usr/bin/env python3
"""Verdict of the scan pattern simulation on the netlist, fault-free or with one stuck-at fault, and
of the strict SRAM model's own bench with its broken copies."""

import argparse
import re
import sys
from pathlib import Path

CAPTURES = ("capture", "reset_capture", "memory_capture", "launch_capture", "launch_shift", "launch_capture_rx",
            "launch_capture_tck")


class Failure(Exception):
    pass


def read_map(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no strobe map {path}")
    outputs = {}
    strobes = {}
    captures = {}
    cycles = None
    windows = None
    edges = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "output" and len(words) == 4 and words[1].isdigit():
            outputs[words[2]] = (int(words[1]), None if words[3] == "-" else int(words[3]))
        elif words[0] == "cycles" and len(words) == 2 and words[1].isdigit():
            cycles = int(words[1])
        elif words[0] == "capture" and len(words) == 3 and words[1] in CAPTURES and words[2].isdigit():
            captures[words[1]] = int(words[2])
        elif words[0] == "windows" and len(words) == 2 and words[1].isdigit():
            windows = int(words[1])
        elif words[0] == "edges" and len(words) == 3 and words[1].isdigit() and words[2].isdigit():
            edges = (int(words[1]), int(words[2]))
        elif words[0] == "strobe" and len(words) == 7 and words[1].isdigit() and words[4].isdigit():
            strobes[int(words[1])] = {"label": words[2], "call": words[3], "within": int(words[4]),
                                      "response": words[5], "mask": int(words[6], 16)}
        else:
            raise Failure(f"{path}:{number}: unread line '{line}'")
    if cycles is None or not outputs or edges is None:
        raise Failure(f"{path}: no cycle count, no outputs or no clock edges")
    if not strobes:
        raise Failure(f"{path}: no strobed cycle")
    for strobe in strobes.values():
        if strobe["call"] in CAPTURES and strobe["call"] not in captures:
            raise Failure(f"{path}: a strobe of {strobe['call']}, whose cycle count the map does not give")
    return outputs, strobes, cycles, captures, windows, edges


MISMATCH = re.compile(r"^mismatch cycle (\d+) (\S+) expected ([LH]) seen (\S+)$")
STRICT_MODEL = re.compile(r"strict SRAM model in (\S+), \d+ words of \d+ bits")
WINDOWS = re.compile(r"atspeed windows (\d+): inputs_held (\d+), outputs_after_capture (\d+) passed")
ENABLE = re.compile(r"scan enable: (\d+) shift and (\d+) capture edges of clk, scan_enable_at_shift (\d+) and "
                    r"scan_enable_at_capture (\d+) checks at (\d+) scan flops and (\d+) clock gates, (\d+) failed"
                    r"( \(listed\))?")
STRICT_COUNTS = re.compile(r"strict SRAM \S+: \d+ writes of both ports to one word, \d+ reads of a word being "
                           r"written, \d+ accesses with unknown controls, \d+ accesses next to a BIST_EN change, "
                           r"\d+ masked bits written through")


def read_log(path, status):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no simulation log {path}")
    if int(status) == 124:
        raise Failure(f"the simulation timed out ({path})")
    if int(status) != 0:
        raise Failure(f"the simulator ended with status {status}; see {path}")
    result = {"mismatch": [], "errors": [], "unprinted": 0, "held": [], "strict": [], "strict_counts": []}
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        match = MISMATCH.match(line)
        if match:
            result["mismatch"].append((int(match.group(1)), match.group(2), match.group(3), match.group(4)))
        elif line.startswith("FAIL "):
            result["errors"].append(line[5:])
        elif re.fullmatch(r"\d+ further mismatches not printed", line):
            result["unprinted"] = int(line.split()[0])
        elif re.fullmatch(r"cycles \d+ of -?\d+", line):
            result["cycles"], result["vectors"] = int(line.split()[1]), int(line.split()[3])
        elif re.fullmatch(r"compares \d+", line):
            result["compares"] = int(line.split()[1])
        elif re.fullmatch(r"mismatches \d+", line):
            result["mismatches"] = int(line.split()[1])
        elif re.fullmatch(r"known mismatches \d+", line):
            result["known"] = int(line.split()[2])
        elif line in ("PATTERN SIM PASS", "PATTERN SIM FAIL"):
            result["verdict"] = line.split()[-1]
        elif re.fullmatch(r"lockup \S+ held at [01]", line):
            result["held"].append(line.split()[1])
        elif re.fullmatch(r"lockup start level [01] held on \d+ latches", line):
            result["lockup"] = (int(line.split()[3]), int(line.split()[6]))
        elif STRICT_MODEL.fullmatch(line):
            result["strict"].append(STRICT_MODEL.fullmatch(line).group(1))
        elif STRICT_COUNTS.fullmatch(line):
            result["strict_counts"].append(line)
        elif line.startswith("strict SRAM open cases in captures: "):
            result["strict_captures"] = line
        elif WINDOWS.fullmatch(line):
            result["windows"] = tuple(map(int, WINDOWS.fullmatch(line).groups()))
        elif ENABLE.fullmatch(line):
            match = ENABLE.fullmatch(line)
            result["enable"] = tuple(map(int, match.groups()[:7])) + (bool(match.group(8)),)
    return result


def place(outputs, strobes, cycle, pin):
    """Pattern label, chain and cycle within the call of one bench cycle and pin."""
    if pin not in outputs:
        return f"cycle {cycle} pin {pin}, not an output of the map"
    bit, chain = outputs[pin]
    where = f"chain {chain}" if chain is not None else f"pin {pin}"
    if cycle not in strobes:
        return f"bench cycle {cycle} {where}, a cycle the map does not strobe"
    strobe = strobes[cycle]
    text = (f"pattern {strobe['label']} {where} cycle {strobe['within']} "
            f"({strobe['call']}, response of {strobe['response']}, bench cycle {cycle})")
    if not strobe["mask"] >> bit & 1:
        text += ", an output the map does not compare there"
    return text


def targets_of(detail, strobes, captures):
    """The strobed cycles of a fault list's detail and the pin they show it on (a chain number or an
    output name). 'cycle=K' counts the vectors of the labelled call, where a capture call carries its
    pattern's label. 'unload=B' counts the strobes of the pattern's response: 1 is the capture strobe
    in the last cycle of the capture call, B the strobe of shift cycle B-1 of the next load.
    'output=PIN' is the output strobe of the pattern's capture call."""
    output = re.fullmatch(r"pattern=(\S+) output=(\S+)", detail.strip())
    if output:
        label, pin = output.groups()
        targets = [cycle for cycle, strobe in strobes.items() if strobe["call"] in CAPTURES and strobe["label"] == label]
        return label, pin, sorted(targets), f"pattern {label} pin {pin} in its capture"
    match = re.fullmatch(r"pattern=(\S+) chain=(\d+) (cycle|unload)=(\d+)", detail.strip())
    if not match:
        raise Failure(f"detail '{detail}' is not 'pattern=L chain=C cycle=K', 'pattern=L chain=C unload=B' "
                      f"or 'pattern=L output=PIN'")
    label, chain, kind, number = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))
    if kind == "cycle":
        targets = [cycle for cycle, strobe in strobes.items() if strobe["label"] == label and strobe["within"] == number]
        expected = f"pattern {label} chain {chain} cycle {number}"
    elif number == 1:
        targets = [cycle for cycle, strobe in strobes.items()
                   if strobe["call"] in CAPTURES and strobe["label"] == label
                   and strobe["within"] == captures[strobe["call"]]]
        expected = f"pattern {label} chain {chain} capture strobe (unload bit 1)"
    else:
        targets = [cycle for cycle, strobe in strobes.items()
                   if strobe["call"] == "load_unload" and strobe["response"] == label and strobe["within"] == number - 1]
        expected = f"pattern {label} chain {chain} unload bit {number} (shift cycle {number - 1} of the next load)"
    return label, chain, sorted(targets), expected


def complete(log, strobes, cycles, strict=None, windows=None, edges=None, scan_flops=None, listed=False):
    """Problems of a run that did not run to its end or compared nothing, or that ran another SRAM
    model than the one asked for, or whose at-speed windows or clock edges the bench did not check
    one by one. A run may list its scan enable failures instead of failing only where the judge
    allows it (a faulted netlist)."""
    problems = [f"bench: {error}" for error in log["errors"]]
    if "enable" not in log:
        problems.append("the log lacks the line 'scan enable: N shift and N capture edges of clk, ...'")
    else:
        shift, capture, shift_checks, capture_checks, flops, _, failed, was_listed = log["enable"]
        if was_listed and not listed:
            problems.append(f"the bench listed {failed} scan enable failures instead of failing on them")
        if edges is not None and "cycles" in log and log["cycles"] == cycles:
            if (shift, capture) != edges:
                problems.append(f"the bench found {shift} shift and {capture} capture edges of clk, the map has "
                                f"{edges[0]} and {edges[1]}")
            if edges[0] and not shift_checks or edges[1] and not capture_checks:
                problems.append(f"the bench checked the scan enable {shift_checks} times at shift edges and "
                                f"{capture_checks} times at capture edges, so a scan cell's check is missing")
            if scan_flops is not None and edges[0] and flops != scan_flops:
                problems.append(f"the scan enable was checked at {flops} scan flops, the chain list has {scan_flops}")
    if windows is not None:
        if "windows" not in log:
            problems.append("the log lacks the line 'atspeed windows N: inputs_held N, outputs_after_capture N passed'")
        elif "cycles" in log and log["cycles"] == cycles and log["windows"] != (windows,) * 3:
            problems.append(f"the bench passed {log['windows'][1]} inputs_held and {log['windows'][2]} "
                            f"outputs_after_capture assertions in {log['windows'][0]} windows, the map has {windows}")
    if strict is not None:
        if strict <= 0:
            problems.append(f"the netlist holds {strict} SRAM macros, so the strict model has nothing to run on")
        elif len(log["strict"]) != strict or len(log["strict_counts"]) != strict:
            problems.append(f"the strict SRAM model started in {len(log['strict'])} and ended in "
                            f"{len(log['strict_counts'])} of the {strict} macros")
        if "strict_captures" not in log:
            problems.append("the log lacks the line 'strict SRAM open cases in captures: ...'")
    elif log["strict"]:
        problems.append(f"the strict SRAM model ran in {len(log['strict'])} macros, which the judge was not told")
    for key, line in (("cycles", "cycles N of M"), ("compares", "compares N"), ("mismatches", "mismatches N"),
                      ("known", "known mismatches N"), ("verdict", "PATTERN SIM PASS or FAIL")):
        if key not in log:
            problems.append(f"the log lacks the line '{line}'")
    if "cycles" in log:
        if log["vectors"] != cycles:
            problems.append(f"the bench read {log['vectors']} vectors, the map lists {cycles} cycles")
        if log["cycles"] < cycles:
            problems.append(f"only {log['cycles']} of the map's {cycles} cycles ran")
    if "compares" in log:
        expected = sum(bin(strobe["mask"]).count("1") for strobe in strobes.values())
        if log["compares"] == 0:
            problems.append("no compare was made")
        elif "cycles" in log and log["cycles"] == cycles and log["compares"] != expected:
            problems.append(f"{log['compares']} compares made, the map strobes {expected}")
    if "mismatches" in log and log["mismatches"] != len(log["mismatch"]) + log["unprinted"]:
        problems.append(f"{log['mismatches']} mismatches counted, {len(log['mismatch'])} printed and "
                        f"{log['unprinted']} reported unprinted")
    return problems


def set_aside(log, path, strobes, cycles, name, edges):
    """The known mismatches that the fault-free run of the same vectors shows too, taken out of a
    faulted run's log, since they are not the fault's."""
    baseline = read_log(path, 0)
    # The baseline only lends its mismatches, so a run that listed its scan enable failures may serve.
    problems = complete(baseline, strobes, cycles, edges=edges, listed=True)
    if problems:
        for problem in problems:
            print(f"  baseline: {problem}")
        raise Failure(f"{name}: the fault-free run {path} is incomplete")
    if baseline["unprinted"]:
        raise Failure(f"{name}: the fault-free run {path} has {baseline['unprinted']} mismatches not printed, "
                      f"so its share cannot be told")
    known = {entry for entry in baseline["mismatch"] if entry[3] in ("0", "1")}
    kept = [entry for entry in log["mismatch"] if entry not in known]
    removed = len(log["mismatch"]) - len(kept)
    log["mismatch"] = kept
    log["known"] -= removed
    log["mismatches"] -= removed
    print(f"{name}: {removed} known mismatches that the fault-free run {path} shows too are set aside "
          f"({len(known)} there)")


def judge(arguments):
    outputs, strobes, cycles, captures, windows, edges = read_map(arguments.map)
    log = read_log(arguments.log, arguments.status)
    problems = complete(log, strobes, cycles, arguments.strict, windows, edges, arguments.scan_flops,
                        listed=arguments.fault is not None)
    name = arguments.fault or ("the faulted run" if arguments.detail or arguments.untestable else "fault-free")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        raise Failure(f"{name}: the run is incomplete ({arguments.log})")
    print(f"{name}: {log['cycles']} cycles, {log['compares']} compares, {log['mismatches']} mismatches")
    shift, capture, shift_checks, capture_checks, flops, gates, failed, was_listed = log["enable"]
    print(f"{name}: scan enable at {shift} shift and {capture} capture edges of clk, {shift_checks + capture_checks} "
          f"checks at {flops} scan flops and {gates} clock gates, {failed} "
          f"{'listed' if was_listed else 'failed'}")
    if arguments.baseline:
        set_aside(log, arguments.baseline, strobes, cycles, name, edges)
    if arguments.strict is not None:
        print(f"{name}: {log['strict_captures']}")
    if arguments.lockup is not None:
        wanted = (arguments.lockup, arguments.latches)
        if log.get("lockup") != wanted or len(log["held"]) != arguments.latches:
            raise Failure(f"{name}: the bench held {len(log['held'])} lockup latches "
                          f"({'at level %d' % log['lockup'][0] if 'lockup' in log else 'with no summary'}), "
                          f"expected all {arguments.latches} at {arguments.lockup}")
        print(f"{name}: lockup start level {arguments.lockup} held on {' '.join(log['held'])}")

    if arguments.detail:
        label, chain, targets, expected = targets_of(arguments.detail, strobes, captures)
        pins = [pin for pin, (_, number) in outputs.items() if number == chain or pin == chain]
        if len(pins) != 1:
            raise Failure(f"{name}: {chain} is neither a chain with a scan-out nor an output of the map")
        bit = outputs[pins[0]][0]
        targets = [cycle for cycle in targets if strobes[cycle]["mask"] >> bit & 1]
        if not targets:
            raise Failure(f"{name}: the run does not compare {expected}")
        # The grader counts a strobe as a detection only where the faulty level is known, so an unknown
        # strobe of the faulted netlist is listed but neither detects nor comes first.
        known = [entry for entry in log["mismatch"] if entry[3] in ("0", "1")]
        unknown = len(log["mismatch"]) - len(known)
        if unknown:
            print(f"{name}: {unknown} strobes unknown in the faulted run, not counted as detections")
        if not known:
            raise Failure(f"{name}: no mismatch at a known level, expected at {expected}")
        first = min(cycle for cycle, _, _, _ in known)
        hits = [cycle for cycle, pin, _, _ in known if cycle in targets and pin == pins[0]]
        firsts = [place(outputs, strobes, cycle, pin) for cycle, pin, _, _ in known if cycle == first]
        if not hits and windows is not None and log["unprinted"]:
            raise Failure(f"{name}: {log['unprinted']} mismatches were not printed, so whether {expected} "
                          f"mismatches is undecided")
        if not hits:
            raise Failure(f"{name}: no mismatch at {expected}; the first is at {firsts[0]}")
        # The grader's three-valued simulation can leave a strobe unknown that the netlist's four-state
        # models resolve, so the netlist may show the fault sooner than the grader names it.
        ahead = "" if first == min(hits) else f"; the netlist shows it sooner, first at {firsts[0]}"
        print(f"{name}: detected at {place(outputs, strobes, min(hits), pins[0])} as expected"
              + (f", with {len(firsts) - 1} more in that cycle" if len(firsts) > 1 and not ahead else "") + ahead)
        return

    if arguments.untestable:
        known = [entry for entry in log["mismatch"] if entry[3] in ("0", "1")]
        for cycle, pin, want, seen in log["mismatch"][:20]:
            print(f"  mismatch at {place(outputs, strobes, cycle, pin)}: expected {want}, seen {seen}")
        if arguments.au:
            # AU is untestable under the capture and the reset capture. In a memory capture the kit's
            # SRAM model can give a word that the generator takes as unknown, so a known mismatch
            # there is listed and not held against the class.
            memory = {strobe["label"] for strobe in strobes.values() if strobe["call"] == "memory_capture"}
            shown = [entry for entry in known if strobes.get(entry[0], {}).get("response") in memory
                     or strobes.get(entry[0], {}).get("call") == "memory_capture"]
            for cycle, pin, want, seen in shown:
                print(f"  known mismatch in a memory pattern's response, not held against AU: "
                      f"{place(outputs, strobes, cycle, pin)}: expected {want}, seen {seen}")
            if len(log["mismatch"]) < log["mismatches"] and shown:
                raise Failure(f"{name}: {log['mismatches'] - len(log['mismatch'])} mismatches not printed, so "
                              f"the memory patterns' share cannot be told")
            log["known"] -= len(shown)
            known = [entry for entry in known if entry not in shown]
        if known or log["known"]:
            first = known[0] if known else None
            where = place(outputs, strobes, first[0], first[1]) if first else "an unprinted place"
            raise Failure(f"{name}: {log['known']} mismatches at a known level, the first at {where}")
        unknown = sum(1 for entry in log["mismatch"] if entry[3] not in ("0", "1"))
        print(f"{name}: no mismatch at a known level, as an untestable fault must give"
              + (f" ({unknown} unknown strobes)" if unknown else "")
              + (f", {len(shown)} in memory patterns listed" if arguments.au and shown else ""))
        return

    for cycle, pin, want, seen in log["mismatch"]:
        print(f"  mismatch at {place(outputs, strobes, cycle, pin)}: expected {want}, seen {seen}")
    if log["unprinted"]:
        print(f"  {log['unprinted']} more mismatches not printed by the bench")
    if log["mismatches"] or log["verdict"] != "PASS":
        first = log["mismatch"][0] if log["mismatch"] else None
        where = place(outputs, strobes, first[0], first[1]) if first else "an unprinted place"
        raise Failure(f"{name}: {log['mismatches']} mismatches, the first at {where}")
    if arguments.untestable:
        print(f"{name}: no mismatch, as an untestable fault must give")


def read_names(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no case list {path}")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        raise Failure(f"{path}: no cases")
    return names


CASE = re.compile(r"case (\S+) (\S+): (PASS|FAIL)( .*)?")


def model(arguments):
    """The strict SRAM model's bench: every listed case of every macro must be reported once, and
    each must pass."""
    names = read_names(arguments.cases)
    path = Path(arguments.log)
    if not path.is_file():
        raise Failure(f"no simulation log {path}")
    if int(arguments.status) != 0:
        raise Failure(f"the simulator ended with status {arguments.status}; see {path}")
    seen, verdict, counted = {}, None, None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        match = CASE.fullmatch(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in seen:
                raise Failure(f"{path}: case {key[1]} of {key[0]} reported twice")
            seen[key] = (match.group(3), (match.group(4) or "").strip())
        elif line in ("SRAM BENCH PASS", "SRAM BENCH FAIL"):
            verdict = line.split()[-1]
        elif re.fullmatch(r"cases \d+, failed \d+", line):
            counted = int(line.split()[1].rstrip(","))
    problems = []
    for macro in arguments.macros:
        for name in names:
            if (macro, name) not in seen:
                problems.append(f"no verdict for case {name} of {macro}")
    strays = [f"{macro} {name}" for macro, name in seen if macro not in arguments.macros or name not in names]
    if strays:
        problems.append(f"cases not in the list: {', '.join(strays)}")
    if verdict is None or counted is None:
        problems.append("the log lacks the lines 'cases N, failed M' and 'SRAM BENCH PASS' or 'FAIL'")
    elif counted != len(seen):
        problems.append(f"the bench counts {counted} cases and reports {len(seen)}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        raise Failure(f"the SRAM bench is incomplete ({path})")
    failures = [(macro, name, detail) for (macro, name), (result, detail) in seen.items() if result == "FAIL"]
    for macro, name, detail in failures:
        print(f"  case {name} of {macro}: {detail}")
    if failures or verdict != "PASS":
        raise Failure(f"{len(failures)} of {len(seen)} cases of the SRAM bench fail, the first {failures[0][1]}"
                      if failures else "the SRAM bench fails with every case passed")
    print(f"SRAM bench: {len(names)} cases on {len(arguments.macros)} macros as the datasheet requires")


def broken(arguments):
    """A copy of the strict model with the line of one break replaced."""
    path = Path(arguments.breaks)
    if not path.is_file():
        raise Failure(f"no list of breaks {path}")
    found = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("|")
        if len(fields) != 4 or not fields[0] or not fields[1] or not fields[2].strip():
            raise Failure(f"{path}:{number}: unread line '{line}'")
        if fields[0] == arguments.name:
            found = fields
    if found is None:
        raise Failure(f"{path}: no break {arguments.name}")
    _, case, original, replacement = found
    source = Path(arguments.model)
    if not source.is_file():
        raise Failure(f"no model {source}")
    lines = source.read_text().split("\n")
    hits = [index for index, line in enumerate(lines) if line == original]
    if len(hits) != 1:
        raise Failure(f"{source}: the line of break {arguments.name} occurs {len(hits)} times: '{original}'")
    if replacement:
        lines[hits[0]] = replacement
    else:
        del lines[hits[0]]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"break {arguments.name}: {source}:{hits[0] + 1} replaced in {arguments.out}; case {case} must fail")


INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CLOCKS = ("clk", "rx_clk", "jtag_tck")


def enables(arguments):
    """The bench's module that follows the nets at the SCE pins of the chain list's flops and of
    the clock gates. Each net belongs to the clock edges of its cells (the pad, rising or falling),
    and the bench checks the nets of an edge's group when the pad clock makes that edge. A process
    for each net wakes only when the net changes, since one for each cell's clock edge slowed the
    bench about seventy times."""
    netlist, chains = Path(arguments.netlist), Path(arguments.chains)
    for path in (netlist, chains):
        if not path.is_file():
            raise Failure(f"no file {path}")
    edges = {}
    for number, line in enumerate(chains.read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words or words[0] == "chain":
            continue
        if len(words) != 3 or words[2] not in ("rise", "fall", "lockup"):
            raise Failure(f"{chains}:{number}: unread line '{line}'")
        if words[2] != "lockup":
            if words[1] not in CLOCKS:
                raise Failure(f"{chains}:{number}: {words[0]} on clock {words[1]}, which the bench does not drive")
            edges[words[0]] = (words[1], words[2])
    nets, flops, gates = {}, 0, 0
    for match in INSTANCE.finditer(netlist.read_text()):
        cell, name = match.group(1), match.group(2).strip()
        name = name[1:] if name.startswith("\\") else name
        gate = cell.startswith("sg13g2_slgcp")
        if name not in edges and not gate:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        if "SCE" not in pins:
            raise Failure(f"{cell} {name} has no connected SCE pin")
        clock, edge = ("clk", "rise") if gate else edges.pop(name)
        group = 1 << (CLOCKS.index(clock) * 2 + (edge == "fall"))
        entry = nets.setdefault(pins["SCE"], {"groups": 0, "cells": [], "first": [""] * 6})
        entry["groups"] |= group
        entry["cells"].append(name)
        slot = group.bit_length() - 1
        entry["first"][slot] = entry["first"][slot] or name
        gates, flops = gates + gate, flops + (not gate)
    if edges:
        raise Failure(f"{len(edges)} flops of the chain list are not in {netlist}, the first {next(iter(edges))}")
    with open(arguments.out, "w") as out:
        out.write(f"// Generated by scripts/pattern_sim.py enables from {netlist} and {chains}\n")
        out.write("module pattern_scan_enables;\n\n  initial begin\n")
        out.write(f"    pattern_tb.enable_size({len(nets)}, {flops}, {gates});\n")
        for index, (net, entry) in enumerate(nets.items()):
            reference = net if re.fullmatch(r"\d*'[bB][01xXzZ]", net) else f"pattern_tb.dut.{net}{' ' if net.startswith(chr(92)) else ''}"
            text = net.replace("\\", "\\\\").strip()
            first = ", ".join(f'"{cell}"'.replace("\\", "\\\\") for cell in entry["first"])
            out.write(f"    pattern_tb.enable_net({index}, 6'b{entry['groups']:06b}, {reference}, \"{text}\", "
                      f"{len(entry['cells'])}, '{{{first}}});\n")
        out.write("  end\n\n")
        for index, net in enumerate(nets):
            if not re.fullmatch(r"\d*'[bB][01xXzZ]", net):
                reference = f"pattern_tb.dut.{net}{' ' if net.startswith(chr(92)) else ''}"
                out.write(f"  always @({reference}) pattern_tb.enable_level({index}, {reference});\n")
        out.write("\nendmodule\n")
    print(f"{arguments.out}: {len(nets)} nets at the SCE pins of {flops} scan flops and {gates} clock gates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("judge")
    command.add_argument("log")
    command.add_argument("status")
    command.add_argument("map")
    mode = command.add_mutually_exclusive_group()
    mode.add_argument("--detail", help="a faulted run must mismatch at a known level exactly at this detail "
                      "of the fault list ('pattern=L chain=C cycle=K', 'pattern=L chain=C unload=B' or "
                      "'pattern=L output=PIN')")
    mode.add_argument("--untestable", action="store_true", help="a faulted run must not mismatch")
    command.add_argument("--au", action="store_true", help="with --untestable: the fault is of class AU, so "
                         "known mismatches in memory patterns' responses are listed instead")
    command.add_argument("--fault", help="the fault's name for the messages")
    command.add_argument("--baseline", help="the log of the fault-free run of the same vectors, whose known "
                         "mismatches a faulted run does not count")
    command.add_argument("--lockup", type=int, choices=(0, 1), help="the start level the bench held the lockup "
                         "latches at (+lockup)")
    command.add_argument("--latches", type=int, help="the lockup latches of the chain list, all of which "
                         "the bench must have held")
    command.add_argument("--strict", type=int, help="the run's SRAM macros, each of which must have run the "
                         "strict model")
    command.add_argument("--scan-flops", type=int, help="the scan flops of the chain list, each of which the "
                         "bench must have checked at a shift edge")
    bench = commands.add_parser("model", help="verdict of the strict SRAM model's bench")
    bench.add_argument("log")
    bench.add_argument("status")
    bench.add_argument("--cases", required=True, help="the case names that the bench must report")
    bench.add_argument("--macros", nargs="+", required=True, help="the macros that the bench must report")
    follow = commands.add_parser("enables", help="the bench's module that follows the scan enable at the scan cells")
    follow.add_argument("netlist")
    follow.add_argument("chains")
    follow.add_argument("out")
    copy = commands.add_parser("break", help="a copy of the strict model with one open case left known")
    copy.add_argument("model")
    copy.add_argument("breaks")
    copy.add_argument("name")
    copy.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "judge" and (arguments.lockup is None) != (arguments.latches is None):
        parser.error("--lockup and --latches go together")
    try:
        {"judge": judge, "model": model, "break": broken, "enables": enables}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
