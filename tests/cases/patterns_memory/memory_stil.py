#!/usr/bin/env python3
"""A release 3.0 pattern file with its last capture patterns turned into memory captures, for the
expander, the bench and the judge before the generator writes memory patterns."""

import argparse
import re
import sys
from pathlib import Path

PROCEDURE = """  "memory_capture" {{
    W "tester";
    V {{ "clocks"=000; "_data"=#; "spi_cs_n"=0; "_po"={masked}; }}
    V {{ "clocks"=PPP; }}
    V {{ "clocks"=PPP; }}
    V {{ "clocks"=PPP; }}
    V {{ "clocks"=PPP; "spi_cs_n"=1; "_xo"={others}; "_so"=#; }}
  }}"""

CAPTURE = re.compile(r'^  Call "capture" \{ "_data"=([01]+); "_po"=[LHX]+; "_so"=[LHX]+; \}$')
LOAD = re.compile(r'^  "([^"]+)": Call "load_unload" \{$')
MISMATCH = re.compile(r"^mismatch cycle (\d+) (\S+) expected ([LH]) seen (\S+)$")


def simulated_levels(log, map_file):
    """Unload levels of a run whose memory pattern strobes were all written L: the level seen at each
    strobe, by response label, scan-out and unload bit (1 the capture strobe, B shift cycle B-1)."""
    outputs, strobes = {}, []
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if words and words[0] == "output":
            outputs[int(words[1])] = words[2]
        elif words and words[0] == "strobe":
            strobes.append((int(words[1]), words[2], words[3], int(words[4]), words[5], int(words[6], 16)))
    seen = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = MISMATCH.match(line.strip())
        if match:
            seen[(int(match.group(1)), match.group(2))] = match.group(4)
    if any(line.strip().endswith("further mismatches not printed") for line in Path(log).read_text().splitlines()):
        raise SystemExit(f"FAIL {log}: mismatches not printed, run the bench with a higher +print_limit")
    levels = {}
    for cycle, label, call, within, response, mask in strobes:
        if call == "memory_capture":
            key = (label, 1)
        elif call == "load_unload":
            key = (response, within + 1)
        else:
            continue
        for bit, pin in outputs.items():
            if mask >> bit & 1:
                level = seen.get((cycle, pin), "0")
                levels[(key[0], pin, key[1])] = {"0": "L", "1": "H"}.get(level, "X")
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=2, help="capture patterns at the end to turn")
    parser.add_argument("--strobe", choices=("X", "L"), default="X",
                        help="the turned patterns' unload strobes, unless --levels gives them")
    parser.add_argument("--levels", nargs=2, metavar=("LOG", "MAP"),
                        help="a bench log and map of a run of the file written with --strobe L")
    arguments = parser.parse_args()
    lines = Path(arguments.stil).read_text().splitlines()
    scan_outs = [match.group(1) for match in map(re.compile(r'\s*ScanOut "([^"]+)";').match, lines) if match]
    outputs = [match.group(1) for match in map(re.compile(r'\s*"([^"]+)" Out;').match, lines) if match]
    captures = [number for number, line in enumerate(lines) if CAPTURE.match(line)]
    if len(scan_outs) != 8 or not outputs or len(captures) < arguments.count:
        print(f"FAIL {arguments.stil}: {len(scan_outs)} scan-outs and {len(captures)} capture calls")
        return 1
    levels = simulated_levels(*arguments.levels) if arguments.levels else {}
    turned = set(captures[len(captures) - arguments.count:])

    def level(label, pin, bit):
        return levels.get((label, pin, bit), "X") if arguments.levels else arguments.strobe

    result = []
    label, pending, response, signal, bit = None, None, None, None, 0
    for number, line in enumerate(lines):
        load = LOAD.match(line)
        if load:
            label, response, pending, signal = load.group(1), pending, None, None
        if number in turned:
            data = CAPTURE.match(line).group(1)
            first = "".join(level(label, pin, 1) for pin in scan_outs)
            result.append(f'  Call "memory_capture" {{ "_data"={data}; "_so"={first}; }}')
            pending = label
            continue

        # the scan-out strings of the unload after a turned pattern
        assignment = re.fullmatch(r'    "([^"]+)"=', line)
        if assignment:
            signal = assignment.group(1) if response is not None and assignment.group(1) in scan_outs else None
            bit = 1
        elif signal is not None:
            text = ""
            for char in line.strip():
                if char in "LHX":
                    bit += 1
                    char = level(response, signal, bit)
                text += char
            line = line[:len(line) - len(line.lstrip())] + text
            if line.endswith(";"):
                signal = None

        if line.startswith('  "test_end" {'):
            result.append(PROCEDURE.format(masked="X" * len(outputs), others="X" * (len(outputs) - len(scan_outs))))
        if "Ann {* written by" in line:
            line = re.sub(r"(\d+) of them reset captures",
                          rf"\1 of them reset captures and {arguments.count} memory captures", line)
        result.append(line)
    Path(arguments.out).write_text("\n".join(result) + "\n")
    source = f"levels of {arguments.levels[0]}" if arguments.levels else f"every unload strobe {arguments.strobe}"
    print(f"{arguments.out}: the last {arguments.count} capture patterns as memory captures, {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
