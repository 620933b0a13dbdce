#!/usr/bin/env python3
"""Cycle vectors and strobe map of the scan pattern set (STIL) for the netlist pattern bench."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

CHAINS = 8
LOAD_UNLOAD = "load_unload"
CAPTURE = "capture"
RESET_CAPTURE = "reset_capture"
MEMORY_CAPTURE = "memory_capture"
LAUNCH_CAPTURE = "launch_capture"
LAUNCH_SHIFT = "launch_shift"
AT_SPEED = (LAUNCH_CAPTURE, LAUNCH_SHIFT)
# the rx_clk and tck windows, with clk held: rx_clk's pair in its own table, tck's as two tester cycles
LAUNCH_CAPTURE_RX = "launch_capture_rx"
LAUNCH_CAPTURE_TCK = "launch_capture_tck"
DOMAIN_WINDOWS = (LAUNCH_CAPTURE_RX, LAUNCH_CAPTURE_TCK)
CAPTURES = (CAPTURE, RESET_CAPTURE, MEMORY_CAPTURE, LAUNCH_CAPTURE, LAUNCH_SHIFT) + DOMAIN_WINDOWS
MEMORY_PULSES = 4
# launch on capture and on shift: the tester's table, and the table of the cycle that gives clk its
# two pulses
TESTER = "tester"
ATSPEED = "atspeed"
ATSPEED_CLOCK = "clk"
LAUNCH_RISE = 10000
PULSE_WIDTH = 3636
SPACING = 7272
ATSPEED_RX = "atspeed_rx"
RX_CLOCK = "rx_clk"
RX_PULSE_WIDTH = 5000
RX_SPACING = 10000
TCK_CLOCK = "jtag_tck"
# The vector file's last column gives each cycle's clock edges to the bench's scan enable
# assertions: shift edges, capture edges, the launch_shift cycle whose launch pulse shifts and whose
# capture pulse captures, or edges that neither assertion checks (setup and exit).
SHIFT_MODE = "S"
CAPTURE_MODE = "C"
LAUNCH_SHIFT_MODE = "L"
FREE_MODE = "-"
PAD = "spi_cs_n"
SETUP = "test_setup"
END = "test_end"
BLOCKS = ("STIL", "Header", "Signals", "SignalGroups", "Timing", "ScanStructures", "PatternBurst",
          "PatternExec", "Procedures", "Pattern")
UNITS = {"ps": 1, "ns": 1000, "us": 1000000}


class Failure(Exception):
    pass


# Tokens

class Token:
    def __init__(self, kind, text, line, start):
        self.kind, self.text, self.line, self.start = kind, text, line, start


WORD = re.compile(r"[A-Za-z0-9_#%.\[\]/-]+")


def tokenize(text, path):
    tokens = []
    position, line = 0, 1
    while position < len(text):
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif text.startswith("Ann", position) and re.match(r"Ann\s*\{\*", text[position:]):
            end = text.find("*}", position)
            if end < 0:
                raise Failure(f"{path}:{line}: annotation without its end '*}}'")
            tokens.append(Token("ann", "Ann", line, position))
            line += text.count("\n", position, end)
            position = end + 2
        elif char in "\"'":
            end = text.find(char, position + 1)
            if end < 0:
                raise Failure(f"{path}:{line}: string without its closing {char}")
            tokens.append(Token("string" if char == '"' else "quoted", text[position + 1:end], line, position))
            line += text.count("\n", position, end)
            position = end + 1
        elif char in "{};=:+":
            tokens.append(Token("punct", char, line, position))
            position += 1
        else:
            match = WORD.match(text, position)
            if not match:
                raise Failure(f"{path}:{line}: unexpected character '{char}'")
            tokens.append(Token("word", match.group(), line, position))
            position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens, self.path, self.index = tokens, path, 0

    def where(self, token=None):
        token = token or self.peek()
        line = token.line if token else (self.tokens[-1].line if self.tokens else 1)
        return f"{self.path}:{line}"

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self, what="a token"):
        token = self.peek()
        if token is None:
            raise Failure(f"{self.where()}: the file ends where {what} is expected")
        self.index += 1
        return token

    def expect(self, kind, text=None):
        token = self.next(text or kind)
        if token.kind != kind or (text is not None and token.text != text):
            raise Failure(f"{self.where(token)}: '{token.text}' where {text or kind} is expected")
        return token

    def is_punct(self, text, offset=0):
        token = self.peek(offset)
        return token is not None and token.kind == "punct" and token.text == text

    def skip_annotations(self):
        while self.peek() is not None and self.peek().kind == "ann":
            self.index += 1

    def value(self):
        """Waveform characters up to the ';', with any whitespace between them dropped."""
        parts = []
        while not self.is_punct(";"):
            token = self.next("';'")
            if token.kind != "word":
                raise Failure(f"{self.where(token)}: '{token.text}' inside vector data")
            parts.append(token)
        self.expect("punct", ";")
        if not parts:
            raise Failure(f"{self.where()}: empty vector data")
        return "".join(part.text for part in parts), parts


def parse_time(text, where):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(ps|ns|us)\s*", text)
    if not match:
        raise Failure(f"{where}: time '{text}' is not a number with ps, ns or us")
    value = float(match.group(1)) * UNITS[match.group(2)]
    if abs(value - round(value)) > 1e-6:
        raise Failure(f"{where}: time '{text}' is finer than 1 ps")
    return int(round(value))


# Blocks

class PatternSet:
    def __init__(self):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.pattern = []


def parse(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no pattern file {path}")
    text = path.read_text()
    reader = Reader(tokenize(text, path), path)
    patterns = PatternSet()
    patterns.text = text
    seen = []
    while True:
        reader.skip_annotations()
        token = reader.peek()
        if token is None:
            break
        if token.kind != "word" or token.text not in BLOCKS:
            raise Failure(f"{reader.where(token)}: unknown block '{token.text}'")
        if seen and BLOCKS.index(token.text) <= BLOCKS.index(seen[-1]):
            raise Failure(f"{reader.where(token)}: block {token.text} after {seen[-1]}")
        seen.append(token.text)
        reader.next()
        PARSERS[token.text](reader, patterns)
    missing = [block for block in BLOCKS if block not in seen]
    if missing:
        raise Failure(f"{path}: no block {', '.join(missing)}")
    return patterns


def parse_stil(reader, patterns):
    version = reader.expect("word")
    if version.text != "1.0":
        raise Failure(f"{reader.where(version)}: STIL version {version.text}, expected 1.0")
    reader.expect("punct", ";")


def parse_header(reader, patterns):
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            return
        keyword = reader.expect("word")
        if keyword.text not in ("Title", "Source", "Date"):
            raise Failure(f"{reader.where(keyword)}: unknown header statement '{keyword.text}'")
        reader.expect("string")
        reader.expect("punct", ";")


def parse_signals(reader, patterns):
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            break
        name = reader.expect("string")
        direction = reader.expect("word")
        if direction.text not in ("In", "Out", "InOut"):
            raise Failure(f"{reader.where(direction)}: signal direction '{direction.text}'")
        if name.text in patterns.signals:
            raise Failure(f"{reader.where(name)}: signal {name.text} declared twice")
        patterns.signals[name.text] = direction.text
        patterns.order.append(name.text)
        reader.expect("punct", ";")
    if not patterns.signals:
        raise Failure(f"{reader.where()}: no signals")


def parse_signalgroups(reader, patterns):
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            return
        name = reader.expect("string")
        reader.expect("punct", "=")
        expression = reader.expect("quoted")
        reader.expect("punct", ";")
        if name.text in patterns.groups or name.text in patterns.signals:
            raise Failure(f"{reader.where(name)}: group {name.text} declared twice or named as a signal")
        members = []
        for index, part in enumerate(expression.text.split("+")):
            match = re.fullmatch(r'\s*"([^"]+)"\s*', part)
            if not match:
                raise Failure(f"{reader.where(expression)}: group {name.text}: term {index + 1} "
                              f"'{part.strip()}' is not a quoted signal name")
            if match.group(1) not in patterns.signals:
                raise Failure(f"{reader.where(expression)}: group {name.text}: no signal {match.group(1)}")
            members.append(match.group(1))
        if len(set(members)) != len(members):
            raise Failure(f"{reader.where(expression)}: group {name.text} names a signal twice")
        patterns.groups[name.text] = members


def parse_timing(reader, patterns):
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            break
        keyword = reader.expect("word")
        if keyword.text != "WaveformTable":
            raise Failure(f"{reader.where(keyword)}: unknown timing statement '{keyword.text}'")
        name = reader.expect("string")
        patterns.tables[name.text] = parse_table(reader, patterns, name.text)
    if not patterns.tables:
        raise Failure(f"{reader.where()}: no WaveformTable")


def parse_table(reader, patterns, table_name):
    period = None
    waves = {}
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            break
        keyword = reader.expect("word")
        if keyword.text == "Period":
            period = parse_time(reader.expect("quoted").text, reader.where(keyword))
            reader.expect("punct", ";")
        elif keyword.text == "Waveforms":
            reader.expect("punct", "{")
            while not reader.is_punct("}"):
                reader.skip_annotations()
                target = reader.expect("string")
                signals = resolve(patterns, target.text, reader.where(target))
                reader.expect("punct", "{")
                wave = {}
                while not reader.is_punct("}"):
                    characters = reader.expect("word")
                    reader.expect("punct", "{")
                    events = []
                    while not reader.is_punct("}"):
                        moment = reader.expect("quoted")
                        at = parse_time(moment.text, reader.where(moment))
                        kinds = reader.expect("word").text.split("/")
                        reader.expect("punct", ";")
                        if len(kinds) == 1:
                            kinds = kinds * len(characters.text)
                        if len(kinds) != len(characters.text):
                            raise Failure(f"{reader.where(moment)}: {len(kinds)} events for the "
                                          f"{len(characters.text)} characters {characters.text}")
                        events.append((at, kinds))
                    reader.expect("punct", "}")
                    for index, char in enumerate(characters.text):
                        if char in wave:
                            raise Failure(f"{reader.where(characters)}: a second waveform for character {char}")
                        wave[char] = [(at, kinds[index]) for at, kinds in events]
                reader.expect("punct", "}")
                for signal in signals:
                    if signal in waves:
                        raise Failure(f"{reader.where(target)}: a second waveform for {signal}")
                    waves[signal] = dict(wave)
                    waves[signal]["where"] = reader.where(target)
            reader.expect("punct", "}")
        else:
            raise Failure(f"{reader.where(keyword)}: unknown WaveformTable statement '{keyword.text}'")
    if period is None:
        raise Failure(f"{reader.where()}: WaveformTable {table_name} has no Period")
    return reduce_table(patterns, table_name, period, waves)


def reduce_table(patterns, table_name, period, waves):
    """Each signal's events brought to the bench's terms: a clock's rise and fall, an input's drive
    time or an output's strobe time. A waveform that does not fit one of these shapes fails."""
    timing = {"period": period, "clock": {}, "drive": {}, "strobe": {}, "pulses": {}, "characters": {}}
    for signal, wave in waves.items():
        where = wave.pop("where")
        characters = set(wave)
        timing["characters"][signal] = characters
        times = [at for events in wave.values() for at, _ in events]
        if any(at < 0 or at >= period for at in times):
            raise Failure(f"{where}: {signal}: an event outside the period of {period} ps")
        if "T" in characters:
            if not characters <= {"0", "T"}:
                raise Failure(f"{where}: clock {signal} has characters {''.join(sorted(characters))}")
            if "0" in wave and [kind for _, kind in wave["0"]] != ["D"]:
                raise Failure(f"{where}: clock {signal}: 0 is not a steady level")
            train = wave["T"][1:] if wave["T"] and wave["T"][0] == (0, "D") else wave["T"]
            edges = [at for at, _ in train]
            if [kind for _, kind in train] != ["U", "D"] * (len(train) // 2) or len(train) % 2 \
                    or edges != sorted(set(edges)):
                raise Failure(f"{where}: clock {signal}: T is not a train of rises and falls")
            timing["pulses"][signal] = [tuple(edges[index:index + 2]) for index in range(0, len(edges), 2)]
        elif "P" in characters:
            if not characters <= {"0", "1", "P"}:
                raise Failure(f"{where}: clock {signal} has characters {''.join(sorted(characters))}")
            pulse = wave["P"]
            if [kind for _, kind in pulse] != ["U", "D"] or pulse[0][0] >= pulse[1][0]:
                raise Failure(f"{where}: clock {signal}: P is not a rise and then a fall")
            for char, level in (("0", "D"), ("1", "U")):
                if char in wave and any(kind != level for _, kind in wave[char]):
                    raise Failure(f"{where}: clock {signal}: {char} is not a steady level")
            timing["clock"][signal] = (pulse[0][0], pulse[1][0])
        elif characters <= {"0", "1"}:
            for char, level in (("0", "D"), ("1", "U")):
                if char in wave and [kind for _, kind in wave[char]] != [level]:
                    raise Failure(f"{where}: input {signal}: {char} is not one {level} event")
            drives = {wave[char][0][0] for char in characters}
            if len(drives) != 1:
                raise Failure(f"{where}: input {signal} changes at different times for 0 and 1")
            timing["drive"][signal] = drives.pop()
        elif characters <= {"L", "H", "X"}:
            strobes = set()
            for char in characters:
                final = wave[char][-1]
                if final[1] != char or any(kind != "X" for _, kind in wave[char][:-1]):
                    raise Failure(f"{where}: output {signal}: {char} is not a strobe {char}")
                if char != "X":
                    strobes.add(final[0])
            if len(strobes) > 1:
                raise Failure(f"{where}: output {signal} is strobed at different times")
            timing["strobe"][signal] = strobes.pop() if strobes else wave["X"][-1][0]
        else:
            raise Failure(f"{where}: {signal} has characters {''.join(sorted(characters))}, "
                          f"neither a clock, an input nor an output")
        direction = patterns.signals[signal]
        if (signal in timing["strobe"]) != (direction == "Out"):
            raise Failure(f"{where}: the waveform of {signal} does not fit its direction {direction}")
    return timing


def resolve(patterns, name, where):
    if name in patterns.groups:
        return patterns.groups[name]
    if name in patterns.signals:
        return [name]
    raise Failure(f"{where}: no signal or group {name}")


def parse_scanstructures(reader, patterns):
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            break
        keyword = reader.expect("word")
        if keyword.text != "ScanChain":
            raise Failure(f"{reader.where(keyword)}: unknown scan statement '{keyword.text}'")
        name = reader.expect("string")
        chain = {"where": reader.where(name)}
        reader.expect("punct", "{")
        while not reader.is_punct("}"):
            reader.skip_annotations()
            field = reader.expect("word")
            if field.text == "ScanLength":
                length = reader.expect("word")
                if not length.text.isdigit():
                    raise Failure(f"{reader.where(length)}: ScanLength '{length.text}'")
                chain["length"] = int(length.text)
            elif field.text in ("ScanIn", "ScanOut"):
                pin = reader.expect("string")
                resolve(patterns, pin.text, reader.where(pin))
                chain[field.text] = pin.text
            elif field.text == "ScanCells":
                cells = []
                while not reader.is_punct(";"):
                    cells.append(reader.expect("string").text)
                chain["cells"] = cells
            else:
                raise Failure(f"{reader.where(field)}: unknown ScanChain statement '{field.text}'")
            reader.expect("punct", ";")
        reader.expect("punct", "}")
        for field in ("length", "ScanIn", "ScanOut", "cells"):
            if field not in chain:
                raise Failure(f"{chain['where']}: ScanChain {name.text} has no {field}")
        if len(chain["cells"]) != chain["length"]:
            raise Failure(f"{chain['where']}: ScanChain {name.text} lists {len(chain['cells'])} cells "
                          f"under a ScanLength of {chain['length']}")
        match = re.fullmatch(r"chain(\d+)", name.text)
        if not match:
            raise Failure(f"{chain['where']}: scan chain name {name.text} is not chainN")
        patterns.chains[int(match.group(1))] = chain
    if sorted(patterns.chains) != list(range(CHAINS)):
        raise Failure(f"{reader.where()}: chains {sorted(patterns.chains)}, expected 0 to {CHAINS - 1}")


def parse_patternburst(reader, patterns):
    reader.expect("string")
    reader.expect("punct", "{")
    reader.expect("word", "PatList")
    reader.expect("punct", "{")
    patterns.burst = reader.expect("string").text
    reader.expect("punct", ";")
    reader.expect("punct", "}")
    reader.expect("punct", "}")


def parse_patternexec(reader, patterns):
    reader.expect("punct", "{")
    reader.expect("word", "PatternBurst")
    reader.expect("string")
    reader.expect("punct", ";")
    reader.expect("punct", "}")


def parse_procedures(reader, patterns):
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            break
        name = reader.expect("string")
        if name.text in patterns.procedures:
            raise Failure(f"{reader.where(name)}: procedure {name.text} defined twice")
        patterns.procedures[name.text] = statements(reader, patterns, inside="procedure")


def parse_pattern(reader, patterns):
    name = reader.expect("string")
    if name.text != getattr(patterns, "burst", name.text):
        raise Failure(f"{reader.where(name)}: pattern {name.text} is not the burst's {patterns.burst}")
    patterns.pattern = statements(reader, patterns, inside="pattern")


def assignments(reader, patterns, allow_parameter):
    """The '"signal"=value;' list of a V, C or Call block."""
    result = []
    reader.expect("punct", "{")
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            return result
        target = reader.expect("string")
        signals = resolve(patterns, target.text, reader.where(target))
        reader.expect("punct", "=")
        data, parts = reader.value()
        if data == "#":
            if not allow_parameter:
                raise Failure(f"{reader.where(target)}: parameter '#' outside a procedure")
        elif "#" in data or "%" in data:
            raise Failure(f"{reader.where(target)}: data '{data[:20]}' mixes parameters and characters")
        result.append({"name": target.text, "signals": signals, "data": data, "parts": parts,
                       "where": reader.where(target)})


def statements(reader, patterns, inside):
    body = []
    reader.expect("punct", "{")
    label = None
    while True:
        reader.skip_annotations()
        if reader.is_punct("}"):
            reader.next()
            if label is not None:
                raise Failure(f"{reader.where()}: label {label} before no statement")
            return body
        token = reader.next()
        if token.kind == "string" and reader.is_punct(":"):
            reader.next()
            if label is not None:
                raise Failure(f"{reader.where(token)}: two labels on one statement")
            label = token.text
            continue
        if token.kind != "word":
            raise Failure(f"{reader.where(token)}: '{token.text}' where a statement is expected")
        where = reader.where(token)
        if token.text == "W":
            table = reader.expect("string")
            if table.text not in patterns.tables:
                raise Failure(f"{reader.where(table)}: no WaveformTable {table.text}")
            reader.expect("punct", ";")
            statement = {"kind": "W", "table": table.text}
        elif token.text in ("V", "C") and inside == "procedure":
            statement = {"kind": token.text, "values": assignments(reader, patterns, True)}
        elif token.text == "Shift" and inside == "procedure":
            reader.expect("punct", "{")
            reader.skip_annotations()
            reader.expect("word", "V")
            statement = {"kind": "Shift", "values": assignments(reader, patterns, True)}
            reader.skip_annotations()
            reader.expect("punct", "}")
        elif token.text == "Call" and inside == "pattern":
            procedure = reader.expect("string")
            if procedure.text not in patterns.procedures:
                raise Failure(f"{reader.where(procedure)}: no procedure {procedure.text}")
            parameters = []
            if reader.is_punct("{"):
                parameters = assignments(reader, patterns, False)
            else:
                reader.expect("punct", ";")
            statement = {"kind": "Call", "procedure": procedure.text, "parameters": parameters}
        else:
            raise Failure(f"{where}: statement '{token.text}' is not understood in a {inside}")
        statement["where"] = where
        statement["label"] = label
        if label is not None and statement["kind"] != "Call":
            raise Failure(f"{where}: label {label} on a {statement['kind']} statement")
        label = None
        body.append(statement)


PARSERS = {"STIL": parse_stil, "Header": parse_header, "Signals": parse_signals,
           "SignalGroups": parse_signalgroups, "Timing": parse_timing, "ScanStructures": parse_scanstructures,
           "PatternBurst": parse_patternburst, "PatternExec": parse_patternexec,
           "Procedures": parse_procedures, "Pattern": parse_pattern}


# Pattern structure

def structure(patterns):
    """The calls of the pattern: setup, chain test, capture patterns by number, the final unload
    and the exit. Each capture pattern is its load_unload call and the capture call after it."""
    calls = []
    for statement in patterns.pattern:
        if statement["kind"] == "Call":
            calls.append(statement)
    if not calls or calls[0]["procedure"] != SETUP:
        raise Failure(f"the pattern does not begin with a call of {SETUP}")
    if calls[-1]["procedure"] != END:
        raise Failure(f"the pattern does not end with a call of {END}")
    labels = set()
    numbered = {}
    for index, call in enumerate(calls):
        if call["procedure"] in (SETUP, END) and 0 < index < len(calls) - 1:
            raise Failure(f"{call['where']}: {call['procedure']} in the middle of the pattern")
        if call["procedure"] in CAPTURES:
            previous = calls[index - 1]
            if previous["procedure"] != LOAD_UNLOAD:
                raise Failure(f"{call['where']}: capture not after a load_unload")
            if call["label"] is None:
                call["label"] = previous["label"]
            match = re.fullmatch(r"pattern_(\d+)", previous["label"] or "")
            if not match:
                raise Failure(f"{previous['where']}: the load before a capture is labelled "
                              f"{previous['label']}, not pattern_K")
            numbered[int(match.group(1))] = index - 1
        elif call["procedure"] == LOAD_UNLOAD:
            if call["label"] is None:
                raise Failure(f"{call['where']}: load_unload without a label")
            if call["label"] in labels:
                raise Failure(f"{call['where']}: label {call['label']} used twice")
            labels.add(call["label"])
        if call["label"] is None:
            call["label"] = "-"
        call["index"] = index
    for index, call in enumerate(calls):
        if call["procedure"] == LOAD_UNLOAD and re.fullmatch(r"pattern_\d+", call["label"]) \
                and calls[index + 1]["procedure"] not in CAPTURES:
            raise Failure(f"{call['where']}: {call['label']} is not followed by a capture")
    chain_test = [index for index, call in enumerate(calls) if call["label"].startswith("chain_test")]
    check_memory_capture(patterns)
    check_at_speed(patterns)
    check_calls(patterns, calls)
    memory = memory_patterns(calls, numbered)
    others = [number for number in numbered if number not in memory]
    if memory and others and min(memory) < max(others):
        raise Failure(f"{calls[numbered[memory[0]] + 1]['where']}: memory pattern pattern_{memory[0]} before "
                      f"pattern_{max(others)}, which is not one")
    return calls, numbered, chain_test


def check_memory_capture(patterns):
    """One cycle with the clocks at 0, then MEMORY_PULSES cycles that pulse them all. The generator's
    model unrolls exactly that many frames, so another count would strobe responses it never computed."""
    procedure = patterns.procedures.get(MEMORY_CAPTURE)
    if procedure is None:
        return
    clocks = base_table(patterns)["clock"]
    levels, cycles = {}, ""
    for statement in procedure:
        if statement["kind"] == "Shift":
            raise Failure(f"{statement['where']}: a Shift in {MEMORY_CAPTURE}")
        for value in statement.get("values", []):
            data = value["data"] * len(value["signals"]) if value["data"] == "#" else value["data"]
            levels.update((signal, char) for signal, char in zip(value["signals"], data) if signal in clocks)
        if statement["kind"] == "V":
            seen = {levels.get(clock) for clock in clocks}
            cycles += seen.pop() if len(seen) == 1 and seen <= {"0", "P"} else "?"
    if cycles != "0" + "P" * MEMORY_PULSES:
        where = procedure[0]["where"] if procedure else f"procedure {MEMORY_CAPTURE}"
        raise Failure(f"{where}: {MEMORY_CAPTURE} pulses the clocks in {cycles.count('P')} of its {len(cycles)} "
                      f"cycles ({cycles}), expected one cycle at 0 and {MEMORY_PULSES} pulses")


def base_table(patterns):
    """The table whose times the vector file carries: the only one, or the tester's beside the
    at-speed table, which may differ from it only in the pulses of clk."""
    if len(patterns.tables) == 1:
        return next(iter(patterns.tables.values()))
    if set(patterns.tables) in ({TESTER, ATSPEED}, {TESTER, ATSPEED, ATSPEED_RX}):
        return patterns.tables[TESTER]
    raise Failure(f"{len(patterns.tables)} WaveformTables, the bench takes one, or {TESTER} and {ATSPEED} "
                  f"for {LAUNCH_CAPTURE}, with {ATSPEED_RX} for {LAUNCH_CAPTURE_RX}")


def check_at_speed(patterns):
    """The at-speed table and the launch_capture and launch_shift procedures. The table must keep the
    tester's period and every input's drive time, pulse clk twice at the protocol's times and hold the
    other clocks at 0. Each procedure runs the se_fall, dead, atspeed and unload_start cycles in that
    order. What the cycles do to the other pins is left to the bench's inputs_held and
    outputs_after_capture, and the scan enable at each edge to scan_enable_at_shift and
    scan_enable_at_capture."""
    procedures = {name: patterns.procedures[name] for name in AT_SPEED if name in patterns.procedures}
    atspeed = patterns.tables.get(ATSPEED)
    for name, body in patterns.procedures.items():
        for statement in body:
            if statement["kind"] == "W" and statement["table"] == ATSPEED and name not in AT_SPEED:
                raise Failure(f"{statement['where']}: WaveformTable {ATSPEED} used in {name}")
    for statement in patterns.pattern:
        if statement["kind"] == "W" and statement["table"] == ATSPEED:
            raise Failure(f"{statement['where']}: WaveformTable {ATSPEED} used in the pattern")
    if not procedures and atspeed is None:
        return
    if not procedures:
        raise Failure(f"a WaveformTable {ATSPEED} without a procedure {LAUNCH_CAPTURE} or {LAUNCH_SHIFT}")
    first = next(iter(procedures))
    where = procedures[first][0]["where"] if procedures[first] else f"procedure {first}"
    if atspeed is None or TESTER not in patterns.tables:
        raise Failure(f"{where}: {first} needs the WaveformTables {TESTER} and {ATSPEED}")
    tester = base_table(patterns)

    if atspeed["period"] != tester["period"]:
        raise Failure(f"WaveformTable {ATSPEED}: period {atspeed['period']} ps, the {TESTER} table's is "
                      f"{tester['period']} ps")
    if tester["pulses"]:
        raise Failure(f"WaveformTable {TESTER}: a pulse train on {', '.join(tester['pulses'])}")
    if set(atspeed["pulses"]) != {ATSPEED_CLOCK}:
        raise Failure(f"WaveformTable {ATSPEED}: pulse trains on {', '.join(atspeed['pulses']) or 'no clock'}, "
                      f"expected on {ATSPEED_CLOCK} alone")
    train = atspeed["pulses"][ATSPEED_CLOCK]
    if len(train) != 2:
        raise Failure(f"WaveformTable {ATSPEED}: {ATSPEED_CLOCK} gives {len(train)} pulse"
                      f"{'' if len(train) == 1 else 's'} in T, and {first} needs a launch and a "
                      f"capture pulse")
    (launch, launch_end), (capture, capture_end) = train
    if launch != LAUNCH_RISE or launch_end - launch != PULSE_WIDTH or capture_end - capture != PULSE_WIDTH:
        raise Failure(f"WaveformTable {ATSPEED}: {ATSPEED_CLOCK} pulses at {launch}-{launch_end} and "
                      f"{capture}-{capture_end} ps, expected a launch rise at {LAUNCH_RISE} ps and pulses of "
                      f"{PULSE_WIDTH} ps")
    if capture - launch != SPACING:
        raise Failure(f"WaveformTable {ATSPEED}: the capture pulse rises {capture - launch} ps after the launch "
                      f"pulse, and the spacing is {SPACING} ps")
    for signal in patterns.order:
        if signal == ATSPEED_CLOCK:
            continue
        if signal not in atspeed["characters"]:
            raise Failure(f"WaveformTable {ATSPEED}: no waveform for {signal}")
        characters = atspeed["characters"][signal]
        if signal in tester["clock"]:
            if characters != {"0"} or atspeed["drive"].get(signal) != 0:
                raise Failure(f"WaveformTable {ATSPEED}: clock {signal} is not held at 0")
        elif signal in tester["drive"]:
            if atspeed["drive"].get(signal) != tester["drive"][signal] \
                    or not characters <= tester["characters"][signal]:
                raise Failure(f"WaveformTable {ATSPEED}: input {signal} is driven otherwise than in the "
                              f"{TESTER} table")
        elif characters - {"X"} and atspeed["strobe"].get(signal) != tester["strobe"][signal]:
            raise Failure(f"WaveformTable {ATSPEED}: output {signal} is strobed at {atspeed['strobe'].get(signal)} "
                          f"ps, the bench strobes it at the {TESTER} table's {tester['strobe'][signal]} ps")

    clocks = [ATSPEED_CLOCK] + [clock for clock in tester["clock"] if clock != ATSPEED_CLOCK]
    for name, procedure in procedures.items():
        where = procedure[0]["where"] if procedure else f"procedure {name}"
        levels, table, cycles = {}, None, []
        for statement in procedure:
            if statement["kind"] == "Shift":
                raise Failure(f"{statement['where']}: a Shift in {name}")
            if statement["kind"] == "W":
                table = statement["table"]
            for value in statement.get("values", []):
                data = value["data"] * len(value["signals"]) if value["data"] == "#" else value["data"]
                levels.update((signal, char) for signal, char in zip(value["signals"], data) if signal in clocks)
            if statement["kind"] == "V":
                cycles.append(f"{''.join(levels.get(clock, '?') for clock in clocks)} ({table})")
        expected = [f"000 ({TESTER})", f"000 ({TESTER})", f"T00 ({ATSPEED})", f"000 ({TESTER})"]
        if cycles != expected:
            raise Failure(f"{where}: {name} gives {'/'.join(clocks)} the levels {', '.join(cycles)}, expected "
                          f"{', '.join(expected)} (se_fall, dead, atspeed, unload_start)")
    check_domain_windows(patterns)


def procedure_cycles(name, procedure, clocks):
    """Each V cycle of a procedure as the clocks' levels and its table."""
    levels, table, cycles = {}, None, []
    for statement in procedure:
        if statement["kind"] == "Shift":
            raise Failure(f"{statement['where']}: a Shift in {name}")
        if statement["kind"] == "W":
            table = statement["table"]
        for value in statement.get("values", []):
            data = value["data"] * len(value["signals"]) if value["data"] == "#" else value["data"]
            levels.update((signal, char) for signal, char in zip(value["signals"], data) if signal in clocks)
        if statement["kind"] == "V":
            cycles.append(f"{''.join(levels.get(clock, '?') for clock in clocks)} ({table})")
    return cycles


def check_domain_windows(patterns):
    """The atspeed_rx table and the launch_capture_rx and launch_capture_tck procedures. The table
    keeps the tester's period and drive times and gives rx_clk alone two pulses of 5 ns, 10 ns apart,
    from 10 ns on. launch_capture_rx runs se_fall, dead, one atspeed_rx cycle and unload_start, and
    launch_capture_tck se_fall, dead, two tester cycles that pulse jtag_tck alone and unload_start."""
    table = patterns.tables.get(ATSPEED_RX)
    for name, body in list(patterns.procedures.items()) + [("the pattern", patterns.pattern)]:
        for statement in body:
            if statement["kind"] == "W" and statement["table"] == ATSPEED_RX and name != LAUNCH_CAPTURE_RX:
                raise Failure(f"{statement['where']}: WaveformTable {ATSPEED_RX} used in {name}")
    if table is None and LAUNCH_CAPTURE_RX in patterns.procedures:
        raise Failure(f"{LAUNCH_CAPTURE_RX} needs the WaveformTable {ATSPEED_RX}")
    tester = base_table(patterns) if table is not None or any(name in patterns.procedures
                                                             for name in DOMAIN_WINDOWS) else None
    if table is not None:
        if table["period"] != tester["period"]:
            raise Failure(f"WaveformTable {ATSPEED_RX}: period {table['period']} ps, the {TESTER} table's is "
                          f"{tester['period']} ps")
        if set(table["pulses"]) != {RX_CLOCK}:
            raise Failure(f"WaveformTable {ATSPEED_RX}: pulse trains on {', '.join(table['pulses']) or 'no clock'}, "
                          f"expected on {RX_CLOCK} alone")
        train = table["pulses"][RX_CLOCK]
        if len(train) != 2:
            raise Failure(f"WaveformTable {ATSPEED_RX}: {RX_CLOCK} gives {len(train)} pulses in T, and "
                          f"{LAUNCH_CAPTURE_RX} needs a launch and a capture pulse")
        (launch, launch_end), (capture, capture_end) = train
        if launch != LAUNCH_RISE or launch_end - launch != RX_PULSE_WIDTH or capture_end - capture != RX_PULSE_WIDTH:
            raise Failure(f"WaveformTable {ATSPEED_RX}: {RX_CLOCK} pulses at {launch}-{launch_end} and "
                          f"{capture}-{capture_end} ps, expected a launch rise at {LAUNCH_RISE} ps and pulses of "
                          f"{RX_PULSE_WIDTH} ps")
        if capture - launch != RX_SPACING:
            raise Failure(f"WaveformTable {ATSPEED_RX}: the capture pulse rises {capture - launch} ps after the "
                          f"launch pulse, and {RX_CLOCK}'s period is {RX_SPACING} ps")
        for signal in patterns.order:
            if signal == RX_CLOCK:
                continue
            if signal not in table["characters"]:
                raise Failure(f"WaveformTable {ATSPEED_RX}: no waveform for {signal}")
            characters = table["characters"][signal]
            if signal in tester["clock"]:
                if characters != {"0"} or table["drive"].get(signal) != 0:
                    raise Failure(f"WaveformTable {ATSPEED_RX}: clock {signal} is not held at 0")
            elif signal in tester["drive"]:
                if table["drive"].get(signal) != tester["drive"][signal] \
                        or not characters <= tester["characters"][signal]:
                    raise Failure(f"WaveformTable {ATSPEED_RX}: input {signal} is driven otherwise than in the "
                                  f"{TESTER} table")
            elif characters - {"X"} and table["strobe"].get(signal) != tester["strobe"][signal]:
                raise Failure(f"WaveformTable {ATSPEED_RX}: output {signal} is strobed at {table['strobe'].get(signal)} "
                              f"ps, the bench strobes it at the {TESTER} table's {tester['strobe'][signal]} ps")
    clocks = [ATSPEED_CLOCK, RX_CLOCK, TCK_CLOCK]
    expected = {LAUNCH_CAPTURE_RX: [f"000 ({TESTER})", f"000 ({TESTER})", f"0T0 ({ATSPEED_RX})", f"000 ({TESTER})"],
                LAUNCH_CAPTURE_TCK: [f"000 ({TESTER})", f"000 ({TESTER})", f"00P ({TESTER})", f"00P ({TESTER})",
                                     f"000 ({TESTER})"]}
    for name, cycles in expected.items():
        if name not in patterns.procedures:
            continue
        procedure = patterns.procedures[name]
        where = procedure[0]["where"] if procedure else f"procedure {name}"
        seen = procedure_cycles(name, procedure, clocks)
        if seen != cycles:
            raise Failure(f"{where}: {name} gives {'/'.join(clocks)} the levels {', '.join(seen)}, expected "
                          f"{', '.join(cycles)}")


def check_calls(patterns, calls):
    """Every call's parameters against its procedure, the selected ones or not: each '#' given, each
    parameter used, its characters those of its signals, a group's one per member and the Shift
    data of every load_unload of one length, enough for the longest chain."""
    timing = base_table(patterns)
    loads = set()
    for call in calls:
        shifted, plain = set(), set()
        for statement in patterns.procedures[call["procedure"]]:
            for value in statement.get("values", []):
                if value["data"] == "#":
                    (shifted if statement["kind"] == "Shift" else plain).add(value["name"])
        given = {value["name"]: value for value in call["parameters"]}
        for name in sorted((shifted | plain) - set(given)):
            raise Failure(f"{call['where']}: the call gives no parameter {name}")
        lengths = set()
        for name, value in given.items():
            if name not in shifted | plain:
                raise Failure(f"{value['where']}: parameter {name} is not used by {call['procedure']}")
            if name in plain and len(value["data"]) != len(value["signals"]):
                raise Failure(f"{value['where']}: {len(value['data'])} characters for {name} "
                              f"of {len(value['signals'])} signals")
            if name in shifted:
                lengths.add(len(value["data"]))
            for signal in value["signals"]:
                if not set(value["data"]) <= set(allowed(patterns, signal, timing)):
                    bad = sorted(set(value["data"]) - set(allowed(patterns, signal, timing)))
                    raise Failure(f"{value['where']}: character {bad[0]} for {signal}")
        if len(lengths) > 1:
            raise Failure(f"{call['where']}: Shift parameters of lengths {', '.join(map(str, sorted(lengths)))}")
        loads |= lengths
    if len(loads) > 1:
        raise Failure(f"load_unload calls of lengths {', '.join(map(str, sorted(loads)))}")
    longest = max(chain["length"] for chain in patterns.chains.values())
    if loads and loads.pop() < longest:
        raise Failure(f"the loads are shorter than the longest chain of {longest}")


def selection(calls, numbered, chain_test, wanted, with_chain_test):
    """Call sequence of a run: (file index, file index of the unload data) for load_unload calls,
    (file index, None) for the others. A load_unload keeps the unload data of the file's call that
    follows the item run before it, so that each strobe shows the response it was written for."""
    run = [0]
    if with_chain_test:
        run += chain_test
    for number in wanted:
        run += [numbered[number], numbered[number] + 1]
    closing = run[-1] + 1
    if calls[closing]["procedure"] == LOAD_UNLOAD:
        run.append(closing)
    run.append(len(calls) - 1)
    sequence = []
    for position, index in enumerate(run):
        if calls[index]["procedure"] == LOAD_UNLOAD and position > 0:
            follower = run[position - 1] + 1
            unload = follower if calls[follower]["procedure"] == LOAD_UNLOAD else None
            sequence.append((index, unload, run[position - 1]))
        else:
            sequence.append((index, None, run[position - 1] if position else None))
    return sequence


# Vectors

def expand(patterns, calls, sequence):
    """Cycle vectors of the call sequence, one character for each signal in declaration order and
    the cycle's edge mode, for every strobed cycle the label, call, cycle within the call and the
    response it shows, and by label the scan-out strobes that the file masks with X."""
    state = {}
    vectors = []
    strobes = []
    masked = {}
    inputs = [signal for signal in patterns.order if patterns.signals[signal] != "Out"]
    outputs = [signal for signal in patterns.order if patterns.signals[signal] == "Out"]
    scan_length = {chain["ScanOut"]: chain["length"] for chain in patterns.chains.values()}
    table = None

    def is_output(value):
        return all(patterns.signals[signal] == "Out" for signal in value["signals"])

    def apply(values, data, step, call):
        if table is None:
            raise Failure(f"{call['where']}: {call['procedure']} sets signals before any W statement")
        for value in values:
            text = value["data"]
            if text == "#":
                if value["name"] in data:
                    text = data[value["name"]]
                    text = text[step] if step is not None else text
                elif unknown_response and is_output(value):
                    text = "X" * len(value["signals"])
                else:
                    raise Failure(f"{call['where']}: the call gives no parameter {value['name']} "
                                  f"for {value['where']}")
            if len(text) != len(value["signals"]):
                raise Failure(f"{value['where']}: {len(text)} characters for {value['name']} "
                              f"of {len(value['signals'])} signals")
            for signal, char in zip(value["signals"], text):
                if char not in allowed(patterns, signal, table):
                    raise Failure(f"{value['where']}: character {char} for {signal}")
                state[signal] = char

    def cycle(label, call, within, response, shifting):
        unset = [signal for signal in inputs if signal not in state]
        if unset:
            raise Failure(f"{call['where']}: a vector before {unset[0]} is set")
        if shifting:
            mode = SHIFT_MODE
        elif call["procedure"] == LAUNCH_SHIFT and state.get(ATSPEED_CLOCK) == "T":
            mode = LAUNCH_SHIFT_MODE
        elif call["procedure"] in CAPTURES:
            mode = CAPTURE_MODE
        else:
            mode = FREE_MODE
        vector = "".join(state.get(signal, "X") for signal in patterns.order) + mode
        vectors.append(vector)
        mask = sum(1 << bit for bit, signal in enumerate(outputs) if state.get(signal, "X") in "LH")
        if mask:
            strobes.append((len(vectors), label, call["procedure"], within, response, mask))

    for index, unload, previous in sequence:
        call = calls[index]
        parameters = {value["name"]: value for value in call["parameters"]}
        label = call["label"]
        unknown_response = call["procedure"] == LOAD_UNLOAD and unload is None
        if call["procedure"] == LOAD_UNLOAD and unload != index:
            # the load of this call with the expected unload of another, or with none
            parameters = {name: value for name, value in parameters.items() if not is_output(value)}
            if unload is not None:
                source = calls[unload]
                parameters.update({value["name"]: value for value in source["parameters"] if is_output(value)})
                label = source["label"]
                # From cycle ScanLength on, a scan-out can show this call's own load instead of the
                # response, and that load is not the one the expected data were written with, so
                # those strobes are dropped.
                for value in list(parameters.values()):
                    if value["name"] in scan_length:
                        length = scan_length[value["name"]] - 1
                        data = value["data"][:length] + "X" * max(0, len(value["data"]) - length)
                        parameters[value["name"]] = {**value, "data": data}
                        masked[label] = masked.get(label, 0) + value["data"][:length].count("X")
        if call["procedure"] == LOAD_UNLOAD and unload == index:
            for value in parameters.values():
                if value["name"] in scan_length:
                    masked[label] = masked.get(label, 0) + value["data"].count("X")
        elif call["procedure"] in CAPTURES:
            scan_outs = [value for value in parameters.values() if is_output(value)
                         and set(value["signals"]) <= set(scan_length)]
            masked[label] = masked.get(label, 0) + sum(value["data"].count("X") for value in scan_outs)
        if previous is None:
            response = "-"
        elif calls[previous]["procedure"] == SETUP:
            response = SETUP
        else:
            response = calls[previous]["label"]
        data = {name: value["data"] for name, value in parameters.items()}

        procedure = patterns.procedures[call["procedure"]]
        lengths = {len(data[value["name"]]) for statement in procedure if statement["kind"] == "Shift"
                   for value in statement["values"] if value["name"] in data}
        within = 0
        for statement in procedure:
            kind = statement["kind"]
            if kind == "W":
                table = patterns.tables[statement["table"]]
            elif kind == "C":
                apply(statement["values"], data, None, call)
            elif kind == "V":
                apply(statement["values"], data, None, call)
                within += 1
                cycle(label, call, within, response, False)
            elif kind == "Shift":
                if not lengths:
                    raise Failure(f"{call['where']}: a Shift block without data")
                for step in range(next(iter(lengths))):
                    apply(statement["values"], data, step, call)
                    within += 1
                    cycle(label, call, within, response, True)
    return vectors, strobes, masked


def allowed(patterns, signal, table):
    if table is None:
        return ""
    if signal in table["pulses"]:
        kinds = "0T"
    elif signal in table["clock"]:
        kinds = "01P"
    elif signal in table["drive"]:
        kinds = "01"
    elif signal in table["strobe"]:
        kinds = "LHX"
    else:
        return ""
    return "".join(char for char in kinds if char in table["characters"][signal])


# Selection and files

def parse_numbers(text, numbered):
    if text == "all":
        return sorted(numbered)
    if text == "none":
        return []
    wanted = set()
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise Failure(f"pattern selection '{part}' is not a number or a range")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for number in range(first, last + 1):
            if number not in numbered:
                raise Failure(f"no capture pattern pattern_{number}")
            wanted.add(number)
    return sorted(wanted)


def for_label(label, calls, numbered, chain_test):
    """The patterns whose run shows the strobes of a labelled call: the capture pattern of that
    label, and the pattern or chain test whose response the call unloads."""
    matches = [call for call in calls if call["label"] == label]
    if not matches:
        raise Failure(f"no call labelled {label}")
    wanted, with_chain_test = set(), False
    for call in matches:
        index = call["index"]
        if call["procedure"] in CAPTURES:
            wanted.add(int(label.split("_")[1]))
        elif call["procedure"] == LOAD_UNLOAD:
            match = re.fullmatch(r"pattern_(\d+)", label)
            if match:
                wanted.add(int(match.group(1)))
            previous = calls[index - 1]
            if previous["procedure"] in CAPTURES:
                wanted.add(int(previous["label"].split("_")[1]))
            elif previous["procedure"] == LOAD_UNLOAD or label.startswith("chain_test"):
                with_chain_test = True
    return sorted(wanted), with_chain_test


def check_chains(patterns, chain_file):
    """The ScanStructures against the flow's chain list: pins and flops in order."""
    path = Path(chain_file)
    if not path.is_file():
        raise Failure(f"no chain file {path}")
    listed = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            current = int(words[1])
            listed[current] = {"in": words[2], "out": words[3], "flops": []}
        elif len(words) == 3 and current is not None and words[2] in ("rise", "fall", "lockup"):
            if words[2] != "lockup":
                listed[current]["flops"].append(words[0])
        else:
            raise Failure(f"{path}:{number}: unread line '{line}'")
    for c, chain in sorted(patterns.chains.items()):
        if c not in listed:
            raise Failure(f"chain {c} is not in {path}")
        expected = listed[c]
        if (chain["ScanIn"], chain["ScanOut"]) != (expected["in"], expected["out"]):
            raise Failure(f"{chain['where']}: chain {c} runs from {chain['ScanIn']} to {chain['ScanOut']}, "
                          f"the chain list from {expected['in']} to {expected['out']}")
        if chain["cells"] != expected["flops"]:
            for position, (given, wanted) in enumerate(zip(chain["cells"], expected["flops"]), start=1):
                if given != wanted:
                    raise Failure(f"{chain['where']}: chain {c} cell {position} is {given}, "
                                  f"the chain list has {wanted}")
            raise Failure(f"{chain['where']}: chain {c} has {len(chain['cells'])} cells, "
                          f"the chain list {len(expected['flops'])}")


def write_vectors(path, patterns, vectors, notes):
    timing = base_table(patterns)
    with open(path, "w") as out:
        out.write("# Generated by scripts/stil_vectors.py\n")
        for note in notes:
            out.write(f"# {note}\n")
        out.write(f"period {timing['period']}\n")
        for signal in patterns.order:
            if signal in timing["clock"]:
                rise, fall = timing["clock"][signal]
                out.write(f"clock {signal} {rise} {fall}\n")
            elif signal in timing["drive"]:
                out.write(f"input {signal} {timing['drive'][signal]}\n")
            elif signal in timing["strobe"]:
                out.write(f"output {signal} {timing['strobe'][signal]}\n")
            else:
                raise Failure(f"no waveform for signal {signal}")
        out.write("mode\n")
        for name in (ATSPEED, ATSPEED_RX):
            for signal, train in patterns.tables.get(name, {"pulses": {}})["pulses"].items():
                out.write(f"pulses {signal} {' '.join(f'{rise} {fall}' for rise, fall in train)}\n")
        out.write(f"vectors {len(vectors)}\n")
        for vector in vectors:
            out.write(vector + "\n")
        out.write("end\n")


def clock_edges(patterns, vectors):
    """The rising edges of clk that the bench must find at shift and at capture."""
    column = patterns.order.index(ATSPEED_CLOCK) if ATSPEED_CLOCK in patterns.order else None
    shift = capture = 0
    for vector in vectors:
        level, mode = (vector[column] if column is not None else "0"), vector[-1]
        pulses = 2 if level == "T" else 1 if level == "P" else 0
        if mode == SHIFT_MODE:
            shift += pulses
        elif mode == CAPTURE_MODE:
            capture += pulses
        elif mode == LAUNCH_SHIFT_MODE:
            shift += pulses // 2
            capture += pulses - pulses // 2
    return shift, capture


def write_map(path, patterns, strobes, cycles, notes, windows=0, edges=(0, 0)):
    with open(path, "w") as out:
        out.write("# Generated by scripts/stil_vectors.py\n")
        for note in notes:
            out.write(f"# {note}\n")
        chain_of = {chain["ScanOut"]: c for c, chain in patterns.chains.items()}
        outputs = [signal for signal in patterns.order if patterns.signals[signal] == "Out"]
        for bit, signal in enumerate(outputs):
            out.write(f"output {bit} {signal} {chain_of.get(signal, '-')}\n")
        out.write(f"cycles {cycles}\n")
        # the capture procedures' cycles, the last of which strobes unload bit 1
        for name in CAPTURES:
            if name in patterns.procedures:
                count = sum(1 for statement in patterns.procedures[name] if statement["kind"] == "V")
                out.write(f"capture {name} {count}\n")
        # the launch_capture and launch_shift calls of the run, each of which the bench's at-speed
        # assertions must see
        if any(name in patterns.procedures for name in AT_SPEED + DOMAIN_WINDOWS):
            out.write(f"windows {windows}\n")
        # rising edges of clk at shift and at capture, each of which the scan enable assertions must see
        out.write(f"edges {edges[0]} {edges[1]}\n")
        # strobed cycle, label, call, cycle within the call, response shown, compared outputs (bit mask)
        for cycle, label, call, within, response, mask in strobes:
            out.write(f"strobe {cycle} {label} {call} {within} {response} {mask:x}\n")


def vectors_command(arguments):
    patterns = parse(arguments.stil)
    if arguments.chains:
        check_chains(patterns, arguments.chains)
    calls, numbered, chain_test = structure(patterns)
    notes = [f"from {arguments.stil}"]
    with_chain_test = arguments.chain_test
    if arguments.detail:
        match = re.fullmatch(r"pattern=(\S+) (?:chain=\d+ (cycle|unload)=\d+|(output)=\S+)", arguments.detail.strip())
        if not match:
            raise Failure(f"detail '{arguments.detail}' is not 'pattern=L chain=C cycle=K', 'unload=B' "
                          f"or 'pattern=L output=PIN'")
        if match.group(2) == "cycle":
            wanted, needs_chain_test = for_label(match.group(1), calls, numbered, chain_test)
            with_chain_test = with_chain_test or needs_chain_test
        elif re.fullmatch(r"pattern_\d+", match.group(1)):
            wanted = parse_numbers(match.group(1).replace("pattern_", ""), numbered)
        else:
            raise Failure(f"detail '{arguments.detail}': a strobe of {match.group(1)}, not of a capture pattern")
        notes.append(f"patterns for the strobes of {arguments.detail}: {wanted or 'none'}")
    elif arguments.patterns is not None:
        wanted = parse_numbers(arguments.patterns, numbered)
        notes.append(f"patterns {arguments.patterns}: {len(wanted)} capture patterns")
    elif arguments.first is not None:
        seed = arguments.seed if arguments.seed is not None else int(time.time()) % 100000
        numbers = sorted(numbered)
        first = numbers[:arguments.first]
        rest = numbers[arguments.first:]
        drawn = sorted(random.Random(seed).sample(rest, min(arguments.draw, len(rest))))
        wanted = first + drawn
        print(f"seed {seed}: the first {len(first)} capture patterns and {len(drawn)} drawn: "
              f"{','.join(str(number) for number in drawn)}")
        notes.append(f"the first {len(first)} capture patterns and {len(drawn)} drawn with seed {seed}: "
                     f"{','.join(str(number) for number in drawn)}")
    else:
        raise Failure("no selection: --patterns, --first/--draw or --detail")
    if arguments.add:
        added = parse_numbers(arguments.add, numbered)
        notes.append(f"and the patterns {arguments.add}")
        print(f"{len(set(added) - set(wanted))} patterns added to the {len(wanted)} selected")
        wanted = sorted(set(wanted) | set(added))
    if arguments.fill:
        seed = arguments.seed if arguments.seed is not None else int(time.time()) % 100000
        rest = [number for number in sorted(numbered) if number not in wanted]
        drawn = sorted(random.Random(seed).sample(rest, min(max(0, arguments.fill - len(wanted)), len(rest))))
        print(f"seed {seed}: {len(drawn)} drawn to fill the selection to {len(wanted) + len(drawn)}: "
              f"{','.join(str(number) for number in drawn)}")
        notes.append(f"{len(drawn)} drawn with seed {seed} to fill the selection")
        wanted = sorted(set(wanted) | set(drawn))
    memory = memory_patterns(calls, numbered)
    if arguments.memory:
        added = [number for number in memory[:arguments.memory] if number not in wanted]
        wanted = sorted(set(wanted) | set(memory[:arguments.memory]))
        if memory:
            print(f"the first {min(arguments.memory, len(memory))} memory patterns of {len(memory)} "
                  f"({len(added)} not selected before)")
            notes.append(f"the first {min(arguments.memory, len(memory))} memory patterns of {len(memory)}")
        else:
            print("no memory pattern in the file to add")
    if with_chain_test:
        if not chain_test:
            raise Failure("--chain-test, but no call is labelled chain_test*")
        notes.append("with the chain test")
    sequence = selection(calls, numbered, chain_test, wanted, with_chain_test)
    vectors, strobes, masked = expand(patterns, calls, sequence)
    if not strobes:
        raise Failure("the selection strobes no output")
    if arguments.list:
        Path(arguments.list).write_text("".join(f"{number}\n" for number in wanted))
    windows = sum(1 for index, _, _ in sequence if calls[index]["procedure"] in AT_SPEED + DOMAIN_WINDOWS)
    tck_windows = sum(1 for index, _, _ in sequence if calls[index]["procedure"] == LAUNCH_CAPTURE_TCK)
    shifts = sum(1 for index, _, _ in sequence if calls[index]["procedure"] == LAUNCH_SHIFT)
    edges = clock_edges(patterns, vectors)
    write_vectors(arguments.vectors, patterns, vectors, notes)
    write_map(arguments.map, patterns, strobes, len(vectors), notes, windows, edges)
    resets = sum(1 for number in wanted if calls[numbered[number] + 1]["procedure"] == RESET_CAPTURE)
    chosen = sum(1 for number in wanted if number in memory)
    print(f"{arguments.stil}: {len(numbered)} capture patterns ({len(memory)} memory captures), {len(wanted)} "
          f"selected ({resets} reset captures, {chosen} memory captures)"
          f"{', with the chain test' if with_chain_test else ''}: {len(vectors)} cycles, "
          f"{len(strobes)} strobed")
    rx_windows = sum(1 for index, _, _ in sequence if calls[index]["procedure"] == LAUNCH_CAPTURE_RX)
    if rx_windows:
        train = " and ".join(f"{rise}-{fall}" for rise, fall in patterns.tables[ATSPEED_RX]["pulses"][RX_CLOCK])
        print(f"{rx_windows} rx_clk windows, {RX_CLOCK} pulses at {train} ps in each {ATSPEED_RX} cycle")
    if tck_windows:
        print(f"{tck_windows} jtag_tck windows, two tester cycles that pulse {TCK_CLOCK} alone")
    if any(name in patterns.procedures for name in AT_SPEED):
        train = " and ".join(f"{rise}-{fall}" for rise, fall in patterns.tables[ATSPEED]["pulses"][ATSPEED_CLOCK])
        print(f"{windows - shifts - rx_windows - tck_windows} launch captures and {shifts} launch shifts, {ATSPEED_CLOCK} pulses at {train} ps "
              f"in each atspeed cycle")
    print(f"{ATSPEED_CLOCK} rises at {edges[0]} shift edges and {edges[1]} capture edges")
    chain = {label: count for label, count in masked.items() if label.startswith("chain_test")}
    others = [count for label, count in masked.items() if label not in chain and count]
    print(f"masked scan-out strobes: {sum(masked.values())}, "
          + ", ".join(f"{count} in {label}" for label, count in chain.items())
          + f"{', ' if chain else ''}{sum(others)} in {len(others)} other calls")


def memory_patterns(calls, numbered):
    return [number for number in sorted(numbered) if calls[numbered[number] + 1]["procedure"] == MEMORY_CAPTURE]


def call_cycles(patterns, call):
    cycles = 0
    for statement in patterns.procedures[call["procedure"]]:
        if statement["kind"] == "V":
            cycles += 1
        elif statement["kind"] == "Shift":
            names = {value["name"] for value in statement["values"] if value["data"] == "#"}
            lengths = [len(value["data"]) for value in call["parameters"] if value["name"] in names]
            cycles += max(lengths) if lengths else 0
    return cycles


def plan_command(arguments):
    """Whether the whole set fits the time budget at the rate of a measured run, and if so the
    parts it runs in, each short enough for the simulator's time limit."""
    patterns = parse(arguments.stil)
    calls, numbered, chain_test = structure(patterns)
    total = sum(call_cycles(patterns, call) for call in calls)
    seconds = float(Path(arguments.measured + ".time").read_text().split()[0])
    cycles = None
    for line in Path(arguments.measured + ".map").read_text().splitlines():
        if line.startswith("cycles "):
            cycles = int(line.split()[1])
    if cycles is None or seconds <= 0:
        raise Failure(f"{arguments.measured}: no cycle count or run time")
    rate = cycles / seconds
    estimate = total / rate
    print(f"rate {rate:.0f} cycles/s, measured on {cycles} cycles in {seconds:.1f} s (build included)")
    print(f"whole {len(numbered)} capture patterns ({len(memory_patterns(calls, numbered))} memory captures), "
          f"{total} cycles, {estimate:.0f} s estimated")
    if estimate >= arguments.budget:
        print(f"sample: over {arguments.budget} s, so the measured selection stands")
        return
    print(f"all: under {arguments.budget} s, so every pattern runs")
    limit = rate * arguments.part
    part, first, cycles = 0, None, 0
    numbers = sorted(numbered)
    for position, number in enumerate(numbers):
        index = numbered[number]
        if first is None:
            first = number
        cycles += call_cycles(patterns, calls[index]) + call_cycles(patterns, calls[index + 1])
        if cycles >= limit or position == len(numbers) - 1:
            print(f"part part_{part} {first}-{number}{' chain-test' if part == 0 else ''}")
            part, first, cycles = part + 1, None, 0
    if not numbers:
        print("part part_0 none chain-test")


def flip_command(arguments):
    """A copy of the pattern file with one expected scan-out bit inverted in the unload that
    follows a capture pattern, and the label, chain and cycle of that bit."""
    patterns = parse(arguments.stil)
    calls, numbered, _ = structure(patterns)
    if arguments.memory:
        memory = memory_patterns(calls, numbered)
        if not memory:
            raise Failure(f"{arguments.stil} has no memory pattern")
        arguments.pattern = memory[0]
    if arguments.pattern not in numbered:
        raise Failure(f"no capture pattern pattern_{arguments.pattern}")
    unload = calls[numbered[arguments.pattern] + 2]
    if unload["procedure"] != LOAD_UNLOAD:
        raise Failure(f"pattern_{arguments.pattern} is not followed by a load_unload")
    chain_of = {chain["ScanOut"]: c for c, chain in patterns.chains.items()}
    candidates = []
    for value in unload["parameters"]:
        if value["name"] in chain_of:
            within = 0
            for part in value["parts"]:
                for offset, char in enumerate(part.text):
                    within += 1
                    if char in "LH":
                        candidates.append((chain_of[value["name"]], within, part.start + offset, char))
    if not candidates:
        raise Failure(f"{unload['where']}: no compared scan-out bit")
    chain, within, position, char = random.Random(arguments.seed).choice(candidates)
    text = patterns.text
    flipped = text[:position] + ("H" if char == "L" else "L") + text[position + 1:]
    Path(arguments.out).write_text(flipped)
    print(f"flipped {char} of pattern {unload['label']} chain {chain} cycle {within} "
          f"(the unload of pattern_{arguments.pattern}, seed {arguments.seed})")
    if arguments.expect:
        # the judge's words for the place, up to the comma after the response
        Path(arguments.expect).write_text(f"pattern {unload['label']} chain {chain} cycle {within} "
                                          f"(load_unload, response of pattern_{arguments.pattern},\n")


def unmask_command(arguments):
    """A copy of the pattern file with every masked scan-out strobe of one load_unload call set to
    a level, as a generator that takes the lockup latches to start at that level writes them."""
    patterns = parse(arguments.stil)
    calls, _, _ = structure(patterns)
    matches = [call for call in calls if call["label"] == arguments.label and call["procedure"] == LOAD_UNLOAD]
    if not matches:
        raise Failure(f"no load_unload call labelled {arguments.label}")
    chain_of = {chain["ScanOut"]: c for c, chain in patterns.chains.items()}
    positions = []
    for value in matches[0]["parameters"]:
        if value["name"] in chain_of:
            for part in value["parts"]:
                positions += [part.start + offset for offset, char in enumerate(part.text) if char == "X"]
    if not positions:
        raise Failure(f"{matches[0]['where']}: {arguments.label} masks no scan-out strobe")
    text = list(patterns.text)
    for position in positions:
        text[position] = arguments.level
    Path(arguments.out).write_text("".join(text))
    print(f"unmasked {len(positions)} scan-out strobes of {arguments.label} as {arguments.level}")


def pad_command(arguments):
    """A copy of the pattern file whose spi_cs_n string in the load before the first call of a
    procedure falls one shift cycle later or earlier, and that pattern's number."""
    patterns = parse(arguments.stil)
    calls, numbered, _ = structure(patterns)
    loads = [number for number, index in sorted(numbered.items()) if calls[index + 1]["procedure"] == arguments.before]
    if not loads:
        raise Failure(f"no load before a call of {arguments.before}")
    load = calls[numbered[loads[0]]]
    values = [value for value in load["parameters"] if value["name"] == PAD]
    if not values:
        raise Failure(f"{load['where']}: the load carries no {PAD} string, so its fall cannot be moved")
    value = values[0]
    data = value["data"]
    fall = len(data.rstrip("0"))
    if fall == len(data) or fall == 0 or "0" in data[:fall]:
        raise Failure(f"{value['where']}: the {PAD} string '...{data[-8:]}' does not fall once to its end")
    # the character to change, counted over the string's parts
    target, level = (fall, "1") if arguments.move == "late" else (fall - 1, "0")
    offset = 0
    for part in value["parts"]:
        if target < offset + len(part.text):
            position = part.start + target - offset
            break
        offset += len(part.text)
    text = patterns.text
    Path(arguments.out).write_text(text[:position] + level + text[position + 1:])
    moved = data[:target] + level + data[target + 1:]
    when = "later" if arguments.move == "late" else "earlier"
    print(f"{load['label']}: {PAD} before {arguments.before} falls one shift cycle {when}, "
          f"'...{data[-4:]}' made '...{moved[-4:]}'")
    print(f"pattern {loads[0]}")


ACTIVITY_COLUMNS = ["pattern", "detected", "capture_toggles", "launch_toggles", "sram", "test_point", "tap_bist"]
# the flag of release 4.0's tables, 1 for a pattern launched on shift, and each pattern's procedure
ACTIVITY_SHIFT = "launch_shift"
ACTIVITY_PROCEDURE = "procedure"
ACTIVITY_FLAGS = 3


def activity_command(arguments):
    """The generator's table of the at-speed patterns: the patterns flagged for an SRAM wrapper, a
    test point or the TAP and BIST controls, the launch-on-shift patterns that detect a fault first,
    and for each at-speed procedure the pattern with the most clk flop toggles at the launch and the
    capture pulse together (the first of them on a tie)."""
    path = Path(arguments.table)
    if not path.is_file():
        raise Failure(f"no pattern table {path}")
    rows, header = [], None
    kinds_of = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if header is None:
            if words not in (ACTIVITY_COLUMNS, ACTIVITY_COLUMNS + [ACTIVITY_SHIFT],
                             ACTIVITY_COLUMNS + [ACTIVITY_SHIFT, ACTIVITY_PROCEDURE]):
                raise Failure(f"{path}:{number}: columns '{line}', expected '{' '.join(ACTIVITY_COLUMNS)}' "
                              f"with or without '{ACTIVITY_SHIFT}' or '{ACTIVITY_SHIFT} {ACTIVITY_PROCEDURE}'")
            header = words
            continue
        match = re.fullmatch(r"pattern_(\d+)", words[0])
        kinds = []
        if header[-1] == ACTIVITY_PROCEDURE and len(words) == len(header):
            kinds = [words.pop()]
            if kinds[0] not in AT_SPEED + DOMAIN_WINDOWS or (kinds[0] == LAUNCH_SHIFT) != (words[-1] == "1"):
                raise Failure(f"{path}:{number}: procedure {kinds[0]} with {ACTIVITY_SHIFT} {words[-1]}")
        if len(words) + len(kinds) != len(header) or not match or not all(word.isdigit() for word in words[1:]) \
                or not set(words[4:]) <= {"0", "1"}:
            raise Failure(f"{path}:{number}: unread line '{line}'")
        rows.append([int(match.group(1))] + [int(word) for word in words[1:]])
        kinds_of[rows[-1][0]] = kinds[0] if kinds else None
    if not rows:
        raise Failure(f"{path}: no pattern")
    if [row[0] for row in rows] != list(range(len(rows))):
        raise Failure(f"{path}: the patterns are not numbered 0 to {len(rows) - 1} in order")
    shifted = ACTIVITY_SHIFT in header
    procedure = {row[0]: kinds_of[row[0]] or (LAUNCH_SHIFT if shifted and row[-1] else LAUNCH_CAPTURE) for row in rows}
    if arguments.stil:
        patterns = parse(arguments.stil)
        calls, numbered, _ = structure(patterns)
        if sorted(numbered) != [row[0] for row in rows]:
            raise Failure(f"{path} lists {len(rows)} patterns, {arguments.stil} has {len(numbered)}")
        called = {number: calls[index + 1]["procedure"] for number, index in numbered.items()}
        others = sorted({name for name in called.values() if name not in AT_SPEED + DOMAIN_WINDOWS})
        if others:
            raise Failure(f"{arguments.stil}: capture procedures {', '.join(others)} in the at-speed set")
        wrong = [number for number in sorted(called) if shifted and called[number] != procedure[number]]
        if wrong:
            raise Failure(f"{path}: pattern_{wrong[0]} is flagged {procedure[wrong[0]]}, {arguments.stil} calls "
                          f"{called[wrong[0]]}")
        procedure = called
    flags = slice(4, 4 + ACTIVITY_FLAGS)
    flagged = [row[0] for row in rows if any(row[flags])]
    counts = ", ".join(f"{sum(row[4 + index] for row in rows)} {name}"
                       for index, name in enumerate(ACTIVITY_COLUMNS[4:4 + ACTIVITY_FLAGS]))
    print(f"{path}: {len(rows)} patterns, {len(flagged)} flagged ({counts})")
    print(f"flagged {','.join(map(str, flagged)) if flagged else 'none'}")
    shifts = [row for row in rows if procedure[row[0]] == LAUNCH_SHIFT]
    first = [row[0] for row in shifts if row[1] > 0]
    print(f"{LAUNCH_SHIFT} {len(shifts)} patterns, {len(first)} of them detect a fault first")
    print(f"shift_first {','.join(map(str, first)) if first else 'none'}")
    for name in AT_SPEED + DOMAIN_WINDOWS:
        kind = [row for row in rows if procedure[row[0]] == name]
        if kind:
            busiest = max(kind, key=lambda row: (row[2] + row[3], -row[0]))
            print(f"busiest {name} {busiest[0]} with {busiest[2]} capture and {busiest[3]} launch toggles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="vector and map files of a selection")
    vectors.add_argument("stil")
    vectors.add_argument("vectors")
    vectors.add_argument("map")
    vectors.add_argument("--patterns", help="all, none, or numbers and ranges (0,5,17 or 0-31)")
    vectors.add_argument("--first", type=int)
    vectors.add_argument("--draw", type=int, default=0)
    vectors.add_argument("--seed", type=int)
    vectors.add_argument("--memory", type=int, default=0, help="the first memory patterns, added to the selection")
    vectors.add_argument("--add", help="numbers and ranges of patterns added to the selection")
    vectors.add_argument("--fill", type=int, help="patterns drawn with --seed until the selection holds this many")
    vectors.add_argument("--list", help="file for the selected pattern numbers, one a line")
    vectors.add_argument("--detail", help="the patterns whose run strobes a detected fault's detail in the "
                         "fault list ('pattern=L chain=C cycle=K', 'pattern=L chain=C unload=B' or 'pattern=L output=PIN')")
    vectors.add_argument("--chain-test", action="store_true")
    vectors.add_argument("--chains", help="the flow's chain list to check the scan structures against")
    plan = commands.add_parser("plan", help="all patterns or the measured selection, from a run's rate")
    plan.add_argument("stil")
    plan.add_argument("measured", help="the run's files without extension (.map and .time)")
    plan.add_argument("--budget", type=float, default=1800, help="seconds the whole set may take")
    plan.add_argument("--part", type=float, default=600, help="seconds a part may take")
    flip = commands.add_parser("flip", help="a copy with one unload bit inverted")
    flip.add_argument("stil")
    flip.add_argument("out")
    flip.add_argument("--pattern", type=int, default=0)
    flip.add_argument("--memory", action="store_true", help="the first memory pattern instead of --pattern")
    flip.add_argument("--seed", type=int, default=1)
    flip.add_argument("--expect", help="file for the label, chain and cycle of the inverted bit")
    unmask = commands.add_parser("unmask", help="a copy with the masked scan-out strobes of a call set to a level")
    unmask.add_argument("stil")
    unmask.add_argument("out")
    unmask.add_argument("--label", default="chain_test")
    unmask.add_argument("--level", choices=("L", "H"), default="L")
    moved = commands.add_parser("pad", help="a copy whose spi_cs_n falls a shift cycle later or earlier in the load "
                                "before the first call of a procedure")
    moved.add_argument("stil")
    moved.add_argument("out")
    moved.add_argument("--before", required=True, choices=CAPTURES)
    moved.add_argument("--move", required=True, choices=("late", "early"))
    table = commands.add_parser("activity", help="the flagged and the busiest at-speed patterns of the "
                                "generator's pattern table")
    table.add_argument("table")
    table.add_argument("--stil", help="the pattern file whose patterns the table must list")
    arguments = parser.parse_args()
    try:
        {"vectors": vectors_command, "plan": plan_command, "flip": flip_command,
         "unmask": unmask_command, "pad": pad_command, "activity": activity_command}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
