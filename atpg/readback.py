#!/usr/bin/env python3
"""Read-back of the handed-off pattern files: checksums, the STIL's scan structures against the chain
list, its pattern count and load lengths, and the fault list's classes against the coverage report."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_capture import chain_elements  # noqa: E402


class Failure(Exception):
    pass


# capture procedures of an at-speed set, by release 4.0's generator
AT_SPEED_PROCEDURES = {"launch_capture", "launch_shift", "launch_capture_rx", "launch_capture_tck"}


def read(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    return Path(path).read_text()


def check_sums(folder, sums):
    count = 0
    for number, line in enumerate(read(sums).splitlines(), start=1):
        words = line.split()
        if len(words) != 2:
            raise Failure(f"{sums}:{number}: unread line '{line}'")
        digest = hashlib.sha256(Path(folder, words[1]).read_bytes()).hexdigest() \
            if Path(folder, words[1]).is_file() else None
        if digest != words[0]:
            raise Failure(f"{words[1]}: checksum {digest} differs from the listed {words[0]}")
        count += 1
    if count < 4:
        raise Failure(f"{sums} lists {count} files, expected 4")
    return count


def report_figures(path):
    figures = {"class": {}}
    for line in read(path).splitlines():
        words = line.split()
        if line.startswith("faults "):
            figures["uncollapsed"], figures["collapsed"] = int(words[1]), int(words[3])
        elif line.startswith("class "):
            figures["class"][words[1]] = int(words[2])
        elif line.startswith("patterns "):
            figures["patterns"] = int(words[1])
        elif line.startswith("memory patterns "):
            if "memory" in figures:
                raise Failure(f"{path}: two 'memory patterns' lines")
            figures["memory"] = int(words[2])
            pulses = re.search(r"\bwith (\d+) capture pulses\b", line)
            figures["pulses"] = int(pulses.group(1)) if pulses else None
        elif line.startswith("test coverage "):
            figures["test coverage"] = words[2]
        elif line.startswith("procedures "):
            counts = re.findall(r"(\d+) (launch_\w+)", line.split(";")[0])
            if not counts:
                raise Failure(f"{path}: procedures line not understood: {line}")
            figures["procedures"] = {name: int(count) for count, name in counts}
        elif line.startswith("transition test coverage "):
            figures["test coverage"] = words[3]
            figures["transition"] = True
    for key in ("uncollapsed", "collapsed", "patterns", "test coverage"):
        if key not in figures:
            raise Failure(f"{path}: no '{key}' line")
    if len(figures["class"]) != 7:
        raise Failure(f"{path}: {len(figures['class'])} class lines, expected 7")
    return figures


def check_stil(path, chains, figures):
    text = re.sub(r"//[^\n]*", "", read(path))
    if not text.startswith("STIL 1.0;"):
        raise Failure(f"{path}: no 'STIL 1.0;' at the start")
    for block in ("Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures", "PatternExec"):
        if not re.search(r"^%s\b" % block, text, re.M):
            raise Failure(f"{path}: no {block} block")
    found = re.findall(r'ScanChain "chain(\d+)" \{\s*ScanLength (\d+);\s*ScanIn "([^"]+)";\s*ScanOut "([^"]+)";'
                       r'\s*ScanCells((?:\s*"[^"]+")*)\s*;', text)
    if len(found) != len(chains):
        raise Failure(f"{path}: {len(found)} scan chains, the chain list has {len(chains)}")
    for number, length, _, _, cells in found:
        listed = [name for name, edge in chains[int(number)] if edge != "lockup"]
        names = re.findall(r'"([^"]+)"', cells)
        if int(length) != len(listed) or names != listed:
            first = next((i for i, (a, b) in enumerate(zip(names, listed)) if a != b), min(len(names), len(listed)))
            raise Failure(f"chain {number}: ScanLength {length} and {len(names)} cells, the chain list has "
                          f"{len(listed)} flops; they part at flop {first + 1}")
    labels = re.findall(r'"(pattern_\d+)": Call "load_unload"', text)
    calls = re.findall(r'Call "((?:reset_|memory_)?capture|launch_capture(?:_rx|_tck)?|launch_shift)"', text)
    if figures.get("transition"):
        if set(calls) - AT_SPEED_PROCEDURES:
            raise Failure(f"{path}: an at-speed set with calls of {sorted(set(calls) - AT_SPEED_PROCEDURES)}")
        # The report's split by procedure, where it gives one
        if "procedures" in figures and dict(Counter(calls)) != figures["procedures"]:
            raise Failure(f"{path}: calls by procedure {dict(sorted(Counter(calls).items()))}, the coverage "
                          f"report gives {dict(sorted(figures['procedures'].items()))}")
    elif set(calls) & AT_SPEED_PROCEDURES:
        raise Failure(f"{path}: a stuck-at set with at-speed calls")
    captures = len(calls)
    if captures != figures["patterns"] or len(labels) != figures["patterns"]:
        raise Failure(f"{path}: {captures} capture calls and {len(labels)} pattern loads, the coverage report "
                      f"gives {figures['patterns']} patterns")
    if labels != [f"pattern_{k}" for k in range(len(labels))]:
        raise Failure(f"{path}: the pattern labels are not numbered in order")
    memory = check_memory(path, text, calls, figures)
    lengths = Counter(len(re.sub(r"\s", "", value)) for value in
                      re.findall(r'"(?:rx_[iq]\[\d\]|tx_data\[\d\])"=\s*([01HLX\s]+);', text))
    if len(lengths) != 1:
        raise Failure(f"{path}: load and unload strings of lengths {sorted(lengths)}")
    return captures, memory, len(found), next(iter(lengths))


def check_memory(path, text, calls, figures):
    """The memory captures of the STIL against the coverage report and the STIL's own header. A report
    without a memory line is one of a release before memory patterns, which the STIL must match."""
    memory = calls.count("memory_capture")
    procedure = re.search(r'^\s*"memory_capture" \{(.*?)^\s*\}', text, re.M | re.S)
    if "memory" not in figures:
        if memory or procedure:
            raise Failure(f"{path}: {memory} memory capture calls{' and the procedure' if procedure else ''}, "
                          f"but the coverage report has no 'memory patterns' line")
        return 0
    if memory != figures["memory"]:
        raise Failure(f"{path}: {memory} memory capture calls, the coverage report gives {figures['memory']} "
                      f"memory patterns")
    if memory and not procedure:
        raise Failure(f"{path}: memory capture calls without the procedure memory_capture")
    if procedure:
        pulses = len(re.findall(r'V \{[^}]*"clocks"=P+;', procedure.group(1)))
        if figures["pulses"] is not None and memory and pulses != figures["pulses"]:
            raise Failure(f"{path}: memory_capture pulses the clocks in {pulses} cycles, the coverage report "
                          f"gives {figures['pulses']} capture pulses")
    header = re.search(r"Ann \{\*[^*]*?\b(\d+) memory captures\b", text)
    if header is None or int(header.group(1)) != memory:
        raise Failure(f"{path}: the header gives {header.group(1) if header else 'no count of'} memory captures, "
                      f"the pattern {memory}")
    if memory and calls.index("memory_capture") < len(calls) - memory:
        raise Failure(f"{path}: a memory capture before the last capture or reset capture")
    return memory


def check_faults(path, all_path, figures):
    classes = Counter()
    for number, line in enumerate(read(path).splitlines(), start=1):
        if line.startswith("#"):
            continue
        words = line.split(" ", 4)
        if len(words) != 5 or words[1] not in (("STR", "STF") if figures.get("transition") else ("sa0", "sa1")):
            raise Failure(f"{path}:{number}: unread line '{line}'")
        classes[words[2]] += 1
    if sum(classes.values()) != figures["collapsed"]:
        raise Failure(f"{path}: {sum(classes.values())} faults, the coverage report gives {figures['collapsed']}")
    for name, count in figures["class"].items():
        if classes[name] != count:
            raise Failure(f"{path}: {classes[name]} faults of class {name}, the coverage report gives {count}")
    uncollapsed = sum(1 for line in read(all_path).splitlines() if not line.startswith("#"))
    if uncollapsed != figures["uncollapsed"]:
        raise Failure(f"{all_path}: {uncollapsed} faults, the coverage report gives {figures['uncollapsed']}")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the handed-off pattern folder")
    parser.add_argument("--chains", required=True, help="the handed-off chain list")
    parser.add_argument("--stil", default="oyonnax.stil")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    try:
        files = check_sums(folder, folder / "checksums.txt")
        figures = report_figures(folder / "coverage.rpt")
        chains = chain_elements(arguments.chains)
        patterns, memory, count, length = check_stil(folder / arguments.stil, chains, figures)
        classes = check_faults(folder / "faults.txt", folder / "faults_all.txt", figures)
    except (Failure, OSError, ValueError) as failure:
        print(f"pattern read-back: FAIL: {failure}")
        return 1
    print(f"pattern read-back: PASS, {files} files as listed, {count} chains as the chain list, {patterns} "
          f"patterns ({memory} memory captures) with loads of {length} cycles, {sum(classes.values())} faults in the report's classes, "
          f"test coverage {figures['test coverage']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
