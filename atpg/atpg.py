#!/usr/bin/env python3
"""Stuck-at scan patterns for the flat netlist: chain test, random fill with fault dropping, then
one satisfiability instance a fault, with the pattern set in STIL, the fault list and the coverage."""

import argparse
import hashlib
import itertools
import multiprocessing
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from faults import FaultList, unit_label  # noqa: E402
from memory import MemoryModel, last_shift_levels, read_select_flops  # noqa: E402
from model import FLOP_NEXT, GATE, SOURCE_ONE, SOURCE_PI, SOURCE_STATE, SOURCE_UNKNOWN, Failure, Model  # noqa: E402
from sat import ABORTED, TESTABLE, UNTESTABLE, Generator  # noqa: E402
from simulate import ALL, WORD, Engine  # noqa: E402
from scan_capture import TIE_CELLS  # noqa: E402
import stil  # noqa: E402

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def chain_pins(path):
    """Scan-in and scan-out pin of each chain, from the chain file's chain lines."""
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == "chain":
            if len(words) != 5:
                raise Failure(f"{path}: unread chain line '{line}'")
            pins[int(words[1])] = (words[2], words[3])
    return pins


# kinds of pin that a fault's fanout can reach
DATA, SHIFT_DATA, SCAN_ENABLE, RESET, CLOCK, MEMORY, COMPARED, OUTPUT, READ_DATA, NONSCAN = (1 << k for k in range(10))
CLASSES = ("DT", "UT", "UU", "UR", "AU", "AB", "ND")
# the most lockup latches whose start levels are tried in every combination for one fault
MOST_LATCHES = 8
# the tie pairs of the metal-programmable IDCODE version field
REVISION = "u_core.u_jtag_tap.u_revision."


def word_of(bits):
    """A list of up to 64 bits as (one, zero) words."""
    one = 0
    for index, bit in enumerate(bits):
        if bit:
            one |= 1 << index
    mask = (1 << len(bits)) - 1
    return np.uint64(one), np.uint64(mask & ~one)


def constant(bit):
    return (ALL, np.uint64(0)) if bit else (np.uint64(0), ALL)


class Patterns:
    """The test: the model, its faults and the generated patterns."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.log = open(Path(arguments.out) / "atpg.log", "w")
        started = time.time()
        self.model = Model(arguments.netlist, arguments.chains, arguments.liberty, arguments.reset, arguments.scan_enable,
                           arguments.test_mode)
        self.faults = FaultList(self.model)
        self.retime_start()
        self.engine = Engine(arguments.engine, self.model, arguments.threads)
        self.random = random.Random(arguments.seed)
        self.netlist_sum = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
        self.say(f"model: {len(self.model.logic)} instances, {len(self.model.kind)} nodes, "
                 f"{max(self.model.level)} levels, read in {time.time() - started:.1f} s")
        self.say(f"faults: {len(self.faults.faults)} uncollapsed, {len(self.faults.classes)} collapsed")
        self.say(f"flops outside the chains: {len(self.model.nonscan)} clocked, never loaded or strobed; "
                 f"{len(self.model.held)} held by tie cells")
        self.say_retime()
        self.prepare_chains()
        self.say(f"outputs strobed in capture: {' '.join(self.compared)}; not compared: "
                 f"{' '.join(port for port in self.outputs if port not in self.compared) or 'none'}")
        self.status = {}
        self.detail = {}
        self.reason = {}
        self.found_in = {}

    def say(self, text):
        print(text, flush=True)
        self.log.write(text + "\n")
        self.log.flush()

    def retime_start(self):
        """A fault ahead of a retime flop's D that raises D with the pads of the capture raises it at
        the load's last shift edge as well, where the pads are the same, so that fault also starts
        the flop high: its state carries the fault too."""
        model = self.model
        self.raised = 0
        if not model.retimed:
            return
        data = {name: model.fanin[model.next[name]][FLOP_NEXT[0].index("D")] for name in model.retime_names}
        cone = set()
        pending = list(data.values())
        while pending:
            node = pending.pop()
            if node not in cone:
                cone.add(node)
                pending.extend(model.fanin[node])
        pads = {model.pi[self.arguments.test_mode]: 1, model.pi[self.arguments.scan_enable]: 0,
                model.pi[self.arguments.reset]: 1}
        ordered = sorted(cone, key=lambda node: (model.level[node], node))
        for representative, _ in self.faults.classes:
            fault = self.faults.faults[representative]
            inputs = {(node, pin): value for node, pin, value in fault.sites if pin >= 0}
            outputs = {node: value for node, pin, value in fault.sites if pin < 0}
            if not any(node in cone or node in data.values() for node, _, _ in fault.sites) and \
                    not any(node == model.next[name] for name in data for node, _, _ in fault.sites):
                continue
            levels = {}
            for node in ordered:
                if node in outputs:
                    levels[node] = outputs[node]
                elif node in pads:
                    levels[node] = pads[node]
                elif model.kind[node] == SOURCE_ONE:
                    levels[node] = 1
                elif model.kind[node] != GATE:
                    levels[node] = None
                else:
                    values = [inputs.get((node, pin), levels[source]) for pin, source in enumerate(model.fanin[node])]
                    levels[node] = model.ternary(node, values)
            raised = [name for name, node in sorted(data.items())
                      if inputs.get((model.next[name], FLOP_NEXT[0].index("D")), levels[node]) == 1]
            for name in raised:
                fault.sites.append((model.states[name], -1, 1))
            self.raised += bool(raised)

    def say_retime(self):
        model = self.model
        if not model.retimed:
            self.say("scan enable: not retimed, no retime flop in the netlist")
            return
        chain_of = {name: chain for chain, elements in model.chains.items() for name, _ in elements}
        moved = sum(1 for name, band in model.band_of.items() if name in chain_of and chain_of[name] != band)
        self.say(f"scan enable: {len(model.retimed)} retime flops, scan enable pins by band " +
                 " ".join(f"{band}:{model.band_users[band]}" for band in sorted(model.retimed)) +
                 f"; {moved} of them on another chain's band" +
                 (f"; {self.raised} fault classes also start a retime flop high" if hasattr(self, "raised") else ""))

    # chains and the capture frame

    def prepare_chains(self):
        model = self.model
        self.chain_flops = {}
        self.unload_rank = {}
        for chain, elements in sorted(model.chains.items()):
            flops = [(name, edge) for name, edge in elements if edge in ("rise", "fall")]
            self.chain_flops[chain] = flops
            for position, (name, _) in enumerate(flops, start=1):
                # unload bit 1 is the capture strobe of the chain's last flop
                self.unload_rank[name] = (len(flops) + 1 - position, chain)
        self.length = stil.load_length(self.chain_flops)
        # the flops that the chains load and unload; the flops outside them are never loaded
        self.flop_names = sorted(name for name in model.states if name not in model.nonscan)
        arguments = self.arguments
        self.controls = [arguments.reset, arguments.test_mode, arguments.scan_enable]
        for port in self.controls:
            if port not in model.pi:
                raise Failure(f"no input pad for {port}")
        self.data_pins = sorted((port for port in model.pi if port not in self.controls), key=natural)
        pins = chain_pins(arguments.chains)
        self.scan_in = [pins[c][0] for c in sorted(pins)]
        self.scan_out = [pins[c][1] for c in sorted(pins)]
        self.clocks = sorted(model.clock_source, key=natural)
        self.outputs = sorted((port for port in model.outputs if not port.endswith(" enable") and port not in model.pi),
                              key=natural)
        self.compared = [port for port in self.outputs if self.comparable(port)]
        self.observe()
        for port in self.scan_in:
            if port not in self.data_pins:
                raise Failure(f"scan-in {port} is not a data input")
        for port in self.scan_out:
            if port not in model.outputs:
                raise Failure(f"scan-out {port} is not an output pad")
        self.fixed_capture = {model.pi[arguments.test_mode]: 1, model.pi[arguments.reset]: 1,
                              model.pi[arguments.scan_enable]: 0}
        for port, node in model.clock_source.items():
            self.fixed_capture[node] = 1
        for port, node in model.late_pi.items():
            if port in self.controls:
                self.fixed_capture[node] = self.fixed_capture[model.pi[port]]
        self.fixed_capture.update(model.reset_fixed)
        # the last shift edge of every load before a capture samples spi_cs_n low
        for name in model.retime_names:
            self.fixed_capture[model.states[name]] = 0
        # The read selects stay 0 in the capture and reset patterns, so that the capture flops take
        # the bypass; only memory patterns load them.
        self.read_selects = read_select_flops(model)
        for name in self.read_selects:
            self.fixed_capture[model.states[name]] = 0
        self.same_capture = {node: model.pi[port] for port, node in model.late_pi.items()
                             if port not in self.controls}

    def comparable(self, port):
        """An output pad is strobed in capture where its driver is always on and its level follows
        from the frame. Pads with an output enable are held off in the scan modes, and an output
        behind a clock net would change with the pulse."""
        model = self.model
        if port + " enable" in model.outputs:
            return False
        clocks = set(model.clock_source.values())
        pending, seen = [model.outputs[port]], set()
        while pending:
            node = pending.pop()
            if node in clocks:
                return False
            if node not in seen:
                seen.add(node)
                pending.extend(model.fanin[node])
        return True

    def observe(self):
        """Ranks of the observation points, in the order of their strobes: the outputs strobed in
        the capture procedure, the unload of its capture, then the same two for the reset capture.
        A pattern of either procedure counts only the points of its own."""
        model = self.model
        self.observed_capture = np.full(len(model.kind), -1, dtype=np.int32)
        self.rank_of = {}
        width = len(self.compared)
        bits = max(bit for bit, _ in self.unload_rank.values())
        self.split = width + (bits + 1) * 8
        views = (("capture", 0, model.outputs, model.next), ("reset", self.split, model.reset_outputs, model.reset_next))
        for procedure, base, outputs, nexts in views:
            for index, port in enumerate(self.compared):
                node = outputs[port]
                # in the reset capture the scan-out strobe is unload bit 1
                if procedure == "reset" and port in self.scan_out:
                    continue
                if self.observed_capture[node] < 0:
                    self.observed_capture[node] = base + index
                    self.rank_of[base + index] = ("output", port)
            for name in self.flop_names:
                bit, chain = self.unload_rank[name]
                rank = base + width + bit * 8 + chain
                self.observed_capture[nexts[name]] = rank
                self.rank_of[rank] = ("unload", chain, bit, name)
        self.reset_points = {int(node) for node in np.nonzero(self.observed_capture >= self.split)[0]}

    def block_words(self, rows):
        """Load and data words of up to 64 patterns, and the masks of its capture and reset patterns."""
        loads = {name: word_of([row[0][name] for row in rows]) for name in self.flop_names}
        data = {port: word_of([row[1][port] for row in rows]) for port in self.data_pins}
        reset = sum(1 << index for index, row in enumerate(rows) if row[2] == "reset")
        capture = ((1 << len(rows)) - 1) & ~reset
        return loads, data, np.uint64(capture), np.uint64(reset)

    def capture_sources(self, loads, data):
        """Sources of 64 capture frames: loads maps a flop to its (one, zero) word, data a pin."""
        model = self.model
        sources = {}
        for node, bit in self.fixed_capture.items():
            sources[node] = constant(bit)
        for port in self.data_pins:
            sources[model.pi[port]] = data[port]
            if port in model.late_pi:
                sources[model.late_pi[port]] = data[port]
        for name in self.flop_names:
            sources[model.states[name]] = loads[name]
        return sources

    # classes that need no patterns

    def structural(self):
        model = self.model
        sources = {node: constant(1) for node in model.clock_source.values()}
        one, zero = self.engine.good({})
        tied = {}
        for node in range(len(model.kind)):
            if one[node] == ALL:
                tied[node] = 1
            elif zero[node] == ALL:
                tied[node] = 0
        del sources
        targets = [model.next[name] for name in self.flop_names] + list(model.memory_inputs) + \
            list(model.outputs.values())
        reaching, _ = self.fanin_cone(targets)
        self.reaching = reaching
        counts = Counter()
        for number, (representative, _) in enumerate(self.faults.classes):
            fault = self.faults.faults[representative]
            if not fault.sites:
                self.status[number] = "AU"
                self.reason[number] = fault.note
                counts["AU"] += 1
                continue
            if all(tied.get(node if pin < 0 else model.fanin[node][pin]) == value for node, pin, value in fault.sites):
                self.status[number] = "UT"
                counts["UT"] += 1
                continue
            if not any(node in reaching for node, _, _ in fault.sites):
                self.status[number] = "UU"
                counts["UU"] += 1
        self.say(f"structural: {counts['UT']} tied, {counts['UU']} unused, {counts['AU']} without effect at zero delay")

    def fanin_cone(self, targets):
        """The nodes that the targets depend on, through the flops outside the chains too, and those
        flops. Such a flop passes a fault on only where its own output reaches a target."""
        model = self.model
        pending = list(targets)
        reaching = set()
        waiting = set(model.nonscan)
        while pending:
            while pending:
                node = pending.pop()
                if node in reaching:
                    continue
                reaching.add(node)
                pending.extend(model.fanin[node])
            for name in sorted(waiting):
                if model.states[name] in reaching:
                    waiting.discard(name)
                    pending.append(model.next[name])
        return reaching, sorted(set(model.nonscan) - waiting)

    def open_faults(self):
        return [number for number in range(len(self.faults.classes)) if number not in self.status]

    def sites(self, number):
        return self.faults.faults[self.faults.classes[number][0]].sites

    # chain test

    def chain_test_cycles(self):
        """The tester cycles of the setup and the chain test: inputs applied, clock pulse or not."""
        cycles = []
        arguments = self.arguments
        base = {port: 0 for port in self.data_pins}
        base.update({arguments.test_mode: 1, arguments.scan_enable: 1, arguments.reset: 1})
        cycles.append(("setup", 1, dict(base), False))
        cycles.append(("setup", 2, dict(base, **{arguments.reset: 0}), False))
        cycles.append(("setup", 3, dict(base), False))
        for label in ("chain_test", "chain_test_unload"):
            for k in range(1, self.length + 1):
                step = len(cycles) - 3
                bit = (step // 2) % 2
                pins = dict(base)
                for port in self.scan_in:
                    pins[port] = bit
                cycles.append((label, k, pins, True))
        return cycles

    def shift_inputs(self, cycles):
        """Input words of each cycle for the sequential simulation: the rising edge sees the levels of
        the cycle before (they change 5 ns after it), the falling edge those of its own cycle, and
        spi_cs_n, which changes at 25 ns, the cycle before's at both edges."""
        model = self.model
        nodes = []
        columns = []
        for port, node in sorted(model.pi.items()):
            nodes.append(node)
            columns.append(("early", port))
        for port, node in sorted(model.late_pi.items()):
            nodes.append(node)
            columns.append(("late", port))
        for port, node in sorted(model.clock_source.items()):
            nodes.append(node)
            columns.append(("clock", port))
        one = np.zeros((len(cycles) + 1, len(nodes)), dtype=WORD)
        zero = np.zeros((len(cycles) + 1, len(nodes)), dtype=WORD)
        for index in range(len(cycles) + 1):
            current = cycles[min(index, len(cycles) - 1)]
            previous = cycles[max(index - 1, 0)]
            for column, (view, port) in enumerate(columns):
                if view == "clock":
                    bit = 1 if index < len(cycles) and current[3] else 0
                elif view == "early" or port == self.arguments.scan_enable:
                    bit = previous[2][port]
                else:
                    bit = current[2][port]
                one[index, column], zero[index, column] = constant(bit)
        return np.array(nodes, dtype=np.int32), one, zero

    def chain_test(self):
        """Faults that the chain test shows, each with its first differing strobe."""
        model = self.model
        cycles = self.chain_test_cycles()
        input_nodes, input_one, input_zero = self.shift_inputs(cycles)
        # the flops outside the chains are clocked in every shift cycle as well
        states = [model.states[name] for name in self.flop_names + model.nonscan]
        nexts = [model.next[name] for name in self.flop_names + model.nonscan]
        strobes = [model.outputs[port] for port in self.scan_out]
        # The lockup latches keep RESET_B tied high, so nothing sets them at the entry. Their level at
        # the first shift edge is taken as unknown, which holds whether or not they follow D through
        # the setup.
        first_shift = next(index for index, cycle in enumerate(cycles) if cycle[3])
        latches = sorted(model.lockups.values())

        def run(held):
            """The fault-free strobes of every cycle, each cycle's frame and the states before it."""
            state_one = np.zeros(len(states), dtype=WORD)
            state_zero = np.zeros(len(states), dtype=WORD)
            expect_one = np.zeros((len(cycles) + 1, len(strobes)), dtype=WORD)
            expect_zero = np.zeros((len(cycles) + 1, len(strobes)), dtype=WORD)
            frames = []
            history = []
            for index in range(len(cycles) + 1):
                sources = {int(node): (input_one[index, c], input_zero[index, c]) for c, node in enumerate(input_nodes)}
                for s, node in enumerate(states):
                    sources[node] = (state_one[s], state_zero[s])
                history.append((state_one, state_zero))
                unknown = {node: ALL for node in latches} if held and index == first_shift else None
                one, zero = self.engine.good(sources, unknown)
                frames.append(sources)
                expect_one[index] = [one[node] for node in strobes]
                expect_zero[index] = [zero[node] for node in strobes]
                state_one = np.array([one[node] for node in nexts], dtype=WORD)
                state_zero = np.array([zero[node] for node in nexts], dtype=WORD)
            # the setup's strobes are not compared
            expect_one[:4] = 0
            expect_zero[:4] = 0
            return expect_one, expect_zero, frames, history

        expect_one, expect_zero, frames, history = run(True)
        self.chain_expect = (cycles, expect_one, expect_zero)
        unknown = sum(1 for index in range(4 + self.length, len(cycles) + 1)
                      for p in range(len(strobes)) if not (expect_one[index, p] or expect_zero[index, p]))
        if unknown:
            raise Failure(f"the chain test's fault-free unload has {unknown} unknown strobes")
        known_one, known_zero, _, _ = run(False)
        known = (known_one | known_zero) & ~(expect_one | expect_zero)
        self.masked = int(np.count_nonzero(known))
        self.say(f"chain test: {len(latches)} lockup latches, {self.masked} strobes of the first unload masked "
                 f"for their start level")

        # A job is a fault's site list with the latches' levels at the first shift edge (0, 1, 2 for
        # unknown or 3 for the level the faulty machine gives), and a fault that closes a latch has a
        # site list for each level the latch may keep.
        unknown_start = (2,) * len(latches)
        jobs = [(number, sites, unknown_start) for number in self.open_faults() for sites in self.variants(number)]

        # Screening: a fault can only change the run in a cycle whose fault-free frame it changes, an
        # unknown against a known level included. A flop outside the chains counts only where its
        # output reaches the chains or the scan-outs, since the capture takes it as unknown anyway.
        _, feeding = self.fanin_cone([model.next[name] for name in self.flop_names] + strobes)
        observed = np.full(len(model.kind), -1, dtype=np.int32)
        for node in [model.next[name] for name in self.flop_names + feeding] + strobes:
            observed[node] = 0
        first_change = {}
        changed_late = set()
        for first in range(0, len(frames), 64):
            chunk = frames[first:first + 64]
            sources = {}
            for node in chunk[0]:
                ones = zeros = 0
                for bit, frame_sources in enumerate(chunk):
                    high, low = frame_sources[node]
                    if high:
                        ones |= 1 << bit
                    if low:
                        zeros |= 1 << bit
                sources[node] = (np.uint64(ones), np.uint64(zeros))
            good = self.engine.good(sources)
            compare = ALL if len(chunk) == 64 else np.uint64((1 << len(chunk)) - 1)
            open_jobs = [j for j, (number, _, _) in enumerate(jobs) if number not in changed_late]
            detected, _ = self.engine.propagate(good, [jobs[j][1] for j in open_jobs], observed, compare,
                                                any_change=True)
            for j, word in zip(open_jobs, detected):
                word = int(word)
                if word and j not in first_change:
                    first_change[j] = first + (word & -word).bit_length() - 1
                # frames 0 to 3 are the setup's, with the entry reset
                if word >> max(0, 4 - first):
                    changed_late.add(jobs[j][0])
        begins = {}
        for j, cycle in first_change.items():
            number = jobs[j][0]
            begins[number] = min(cycle, begins.get(number, cycle))

        def shift(jobs, early=()):
            """The first differing cycle and strobe of each job that the chain test shows. A faulty
            machine runs as the fault-free one up to the first cycle that its fault changes, so each
            batch starts from the fault-free states of its earliest such cycle. The faults in early
            start no later than the first shift edge, where the fault-free states do not yet hold the
            unknown start levels."""
            start = {number: min(begins[number], first_shift) if number in early else begins[number]
                     for number, _, _ in jobs}
            order = sorted(range(len(jobs)), key=lambda j: (start[jobs[j][0]], j))
            seen = {}
            for position in range(0, len(order), 64 * self.arguments.threads):
                members = order[position:position + 64 * self.arguments.threads]
                begin = start[jobs[members[0]][0]]
                cycle_seen, strobe_seen = self.engine.shift(
                    input_nodes, input_one[begin:], input_zero[begin:], np.array(states, dtype=np.int32),
                    np.array(nexts, dtype=np.int32), history[begin][0], history[begin][1],
                    np.array(strobes, dtype=np.int32), expect_one[begin:], expect_zero[begin:],
                    [jobs[j][1] for j in members], first_shift - begin, latches,
                    np.array([jobs[j][2] for j in members], dtype=np.int8).reshape(len(members), len(latches)))
                for j, index, point in zip(members, cycle_seen, strobe_seen):
                    if index >= 0:
                        seen[j] = (int(index) + begin, int(point))
            return seen

        started = time.time()
        closed = {number for number, _, _ in jobs if len(self.variants(number)) > 1}
        jobs = [job for job in jobs if job[0] in begins]
        found = self.chain_found(jobs, shift(jobs, closed), cycles)
        lost = sorted(number for number in changed_late | closed if self.status.get(number) != "DT")
        recovered = self.start_levels([number for number in lost if number in begins], latches, shift, cycles)
        # A fault that changes a shift cycle after the setup, but that the chain test sees only as
        # unknown strobes, leaves the loads and unloads unknown too, so no capture pattern is credited
        # with it. Nor is a closed latch, whose level in capture is unknown.
        unknown = 0
        for number in lost:
            if self.status.get(number) != "DT":
                self.status[number] = "ND"
                self.reason[number] = "changes the shift, which the chain test sees only as unknown levels" \
                    if number in changed_late else "lockup latch held closed at an unknown level"
                unknown += 1
        self.say(f"chain test: {len(begins)} faults change a shift cycle, {found + recovered} detected "
                 f"({recovered} of them at every start level of the latches they need), {unknown} seen only as "
                 f"unknown levels ({time.time() - started:.1f} s)")

    def start_levels(self, numbers, latches, shift, cycles):
        """The faults that the unknown start levels alone hide, each shown at every level of a few
        latches with the others unknown, which shows it whatever the levels are. The few are first
        the latches whose unknown level alone hides the fault, then each latch, then each pair."""
        if not numbers or not latches:
            return 0
        own = (3,) * len(latches)
        trial = []
        for number in numbers:
            for sites in self.variants(number):
                trial.append((number, sites, own))
                trial += [(number, sites, own[:l] + (2,) + own[l + 1:]) for l in range(len(latches))]
        seen = shift(trial, set(numbers))
        needed = defaultdict(set)
        hidden = set()
        named = {}
        for j, (number, _, levels) in enumerate(trial):
            if j not in seen:
                if 2 in levels:
                    needed[number].add(levels.index(2))
                else:
                    hidden.add(number)
            elif 2 not in levels:
                named.setdefault(number, seen[j])
        pending = [number for number in numbers if number not in hidden]
        singles = [(l,) for l in range(len(latches))]
        pairs = list(itertools.combinations(range(len(latches)), 2))
        stages = [lambda number: [tuple(sorted(needed[number]))] if 0 < len(needed[number]) <= MOST_LATCHES else [],
                  lambda number: singles, lambda number: pairs]
        recovered = 0
        for stage in stages:
            jobs, chosen = [], []
            for number in pending:
                for group in stage(number):
                    for sites in self.variants(number):
                        for combination in range(1 << len(group)):
                            levels = [2] * len(latches)
                            for bit, l in enumerate(group):
                                levels[l] = (combination >> bit) & 1
                            jobs.append((number, sites, tuple(levels)))
                            chosen.append(group)
            seen = shift(jobs, set(pending))
            # a group counts where every job of it shows
            results = defaultdict(list)
            for j, (number, _, _) in enumerate(jobs):
                results[(number, chosen[j])].append((j, seen.get(j)))
            for (number, _), entries in sorted(results.items()):
                if number in self.status or any(result is None for _, result in entries):
                    continue
                self.chain_found([jobs[j] for j, _ in entries], {k: result for k, (_, result) in enumerate(entries)},
                                 cycles, named)
                recovered += 1
            pending = [number for number in pending if number not in self.status]
        return recovered

    def variants(self, number):
        """Site lists of a fault: its own, or one for each level that a closed lockup latch may keep."""
        fault = self.faults.faults[self.faults.classes[number][0]]
        return fault.levels or [fault.sites]

    def chain_found(self, jobs, seen, cycles, named=None):
        """Faults whose every job the chain test shows, each named by the strobe of its first job or
        by the result that named gives for it. The name is where the chip shows the fault with its
        latches as the faulty machine sets them, or with a closed latch at 0, which is the strobe that
        the netlist's own simulation can check."""
        by_number = defaultdict(list)
        for j, (number, _, _) in enumerate(jobs):
            by_number[number].append(seen.get(j))
        found = 0
        for number, results in by_number.items():
            if None in results:
                continue
            index, point = (named or {}).get(number, results[0])
            # evaluation k shows the strobe of tester cycle k-1
            label, k, _, _ = cycles[index - 1]
            self.status[number] = "DT"
            self.detail[number] = f"pattern={label} chain={point} cycle={k}"
            found += 1
        return found

    # capture patterns

    def random_block(self, procedure):
        rows = [({}, {}, procedure) for _ in range(64)]
        for name in self.flop_names:
            for row in rows:
                row[0][name] = self.random.getrandbits(1)
        for name in self.read_selects:
            for row in rows:
                row[0][name] = 0
        for port in self.data_pins:
            for row in rows:
                row[1][port] = self.random.getrandbits(1)
        return rows

    def grade_block(self, rows, numbers):
        """Fault simulation of up to 64 patterns; returns the faults that they detect with the
        pattern index within the block and the observation rank."""
        loads, data, capture, reset = self.block_words(rows)
        good = self.engine.good(self.capture_sources(loads, data))
        detected, point = self.engine.propagate(good, [self.sites(n) for n in numbers], self.observed_capture, capture,
                                                compare_late=reset, split=self.split)
        result = {}
        for number, word, rank in zip(numbers, detected, point):
            word = int(word)
            if word:
                result[number] = ((word & -word).bit_length() - 1, int(rank))
        return good, result

    def random_phase(self):
        """Random capture blocks first, then random reset captures, each until a block detects
        fewer new faults than the stop."""
        self.patterns = []
        started = time.time()
        for procedure in ("capture", "reset"):
            blocks = 0
            while blocks < self.arguments.random_blocks:
                numbers = self.open_faults()
                rows = self.random_block(procedure)
                _, found = self.grade_block(rows, numbers)
                useful = sorted(set(index for index, _ in found.values()))
                keep = {index: len(self.patterns) + position for position, index in enumerate(useful)}
                self.patterns.extend(rows[index] for index in useful)
                for number, (index, rank) in found.items():
                    self.status[number] = "DT"
                    self.found_in[number] = f"random {procedure} block {blocks} pattern {keep[index]}"
                blocks += 1
                if blocks % 8 == 0:
                    self.say(f"random {procedure}: {blocks} blocks, {len(self.patterns)} patterns kept, {len(found)} "
                             f"new, {len(self.open_faults())} open ({time.time() - started:.0f} s)")
                if len(found) < self.arguments.random_stop:
                    break
            self.say(f"random {procedure}: {blocks} blocks of 64, {len(self.patterns)} patterns kept, "
                     f"{len(self.open_faults())} faults open ({time.time() - started:.0f} s)")

    def deterministic_phase(self):
        started = time.time()
        numbers = self.open_faults()
        if self.arguments.try_limit:
            numbers = numbers[:self.arguments.try_limit]
        observed = set(int(node) for node in np.nonzero(self.observed_capture >= 0)[0])
        batch = self.arguments.batch
        aborted = []
        untestable = []
        generated = 0
        position = 0
        workers = Workers(self.arguments.threads, lambda: Generator(
            self.model, self.fixed_capture, self.same_capture, observed, self.arguments.budget, self.reset_points))
        try:
            while position < len(numbers):
                chunk = [n for n in numbers[position:position + batch] if n not in self.status]
                position += batch
                if not chunk:
                    continue
                results = workers.solve([self.sites(n) for n in chunk])
                cubes = []
                for number, (answer, cube, why) in zip(chunk, results):
                    if answer == TESTABLE:
                        cubes.append((number, cube))
                    elif answer == UNTESTABLE:
                        untestable.append((number, why))
                        self.status[number] = "untestable"
                    else:
                        aborted.append(number)
                        self.status[number] = "AB"
                generated += len(cubes)
                self.merge_cubes(cubes)
                self.say(f"deterministic: {position}/{len(numbers)} tried, {generated} cubes, "
                         f"{len(untestable)} untestable, {len(aborted)} aborted, {len(self.patterns)} patterns "
                         f"({time.time() - started:.0f} s)")
            # The few aborted faults get a second search with a far larger budget.
            if aborted and self.arguments.retry_budget:
                retry, aborted, cubes = aborted, [], []
                results = workers.solve([(self.sites(n), self.arguments.retry_budget) for n in retry])
                for number, (answer, cube, why) in zip(retry, results):
                    self.status.pop(number)
                    if answer == TESTABLE:
                        cubes.append((number, cube))
                    elif answer == UNTESTABLE:
                        untestable.append((number, why))
                        self.status[number] = "untestable"
                    else:
                        aborted.append(number)
                        self.status[number] = "AB"
                        self.reason[number] = f"aborted search ({self.arguments.retry_budget} conflicts)"
                self.merge_cubes(cubes)
                self.say(f"deterministic: {len(retry)} aborted faults tried again with {self.arguments.retry_budget} "
                         f"conflicts: {len(cubes)} cubes, {len(aborted)} still aborted ({time.time() - started:.0f} s)")
        finally:
            workers.close()
        self.untestable = untestable

    def merge_cubes(self, cubes):
        """Compatible cubes of the same procedure share a pattern; the rest of each pattern is
        filled at random."""
        model = self.model
        merged = []
        for number, (cube, procedure) in cubes:
            for pattern in merged:
                if pattern[2] == procedure and all(pattern[0].get(node, bit) == bit for node, bit in cube.items()):
                    pattern[0].update(cube)
                    pattern[1].append(number)
                    break
            else:
                merged.append((dict(cube), [number], procedure))
        for first in range(0, len(merged), 64):
            group = merged[first:first + 64]
            rows = []
            for assigned, _, procedure in group:
                loads = {name: assigned.get(model.states[name], self.random.getrandbits(1)) for name in self.flop_names}
                for name in self.read_selects:
                    loads[name] = 0
                data = {port: assigned.get(model.pi[port], self.random.getrandbits(1)) for port in self.data_pins}
                rows.append((loads, data, procedure))
            numbers = self.open_faults()
            _, found = self.grade_block(rows, numbers)
            useful = sorted(set(index for index, _ in found.values()))
            for index in useful:
                self.patterns.append(rows[index])
            for number, (index, rank) in found.items():
                self.status[number] = "DT"
                self.found_in[number] = f"cube pattern {len(self.patterns) - len(useful) + useful.index(index)}"
            for _, members, _ in group:
                for number in members:
                    if self.status.get(number) != "DT":
                        self.status[number] = "cube"

    # final grading in pattern order

    def regrade(self):
        """The kept patterns in their final order, each fault named by its first strobe."""
        started = time.time()
        numbers = sorted(n for n, state in self.status.items() if state in ("DT", "cube")
                         and not self.detail.get(n, "").startswith("pattern=chain_test"))
        self.cubes_left = {n for n in numbers if self.status[n] == "cube"}
        for n in numbers:
            self.status.pop(n)
            self.detail.pop(n, None)
        # reverse order first: a pattern that detects nothing that later patterns leave is dropped
        survivors = set()
        remaining = list(numbers)
        for last in range(len(self.patterns), 0, -64):
            block = list(range(max(0, last - 64), last))[::-1]
            rows = [self.patterns[i] for i in block]
            _, found = self.grade_block(rows, remaining)
            survivors.update(block[index] for index, _ in found.values())
            remaining = [n for n in remaining if n not in found]
        self.say(f"reverse grading: {len(survivors)} of {len(self.patterns)} patterns detect a fault that no later "
                 f"one does")
        self.patterns = [pattern for index, pattern in enumerate(self.patterns) if index in survivors]
        self.responses = []
        kept = []
        for first in range(0, len(self.patterns), 64):
            rows = self.patterns[first:first + 64]
            open_numbers = [n for n in numbers if n not in self.status]
            good, found = self.grade_block(rows, open_numbers)
            one, zero = good
            model = self.model
            for index, row in enumerate(rows):
                bit = 1 << index

                def level(node):
                    return 1 if int(one[node]) & bit else 0 if int(zero[node]) & bit else None
                nexts, outputs = (model.reset_next, model.reset_outputs) if row[2] == "reset" else \
                    (model.next, model.outputs)
                response = {name: level(nexts[name]) for name in self.flop_names}
                # outputs strobed by the procedure, in the capture before the pulse
                response["outputs"] = {port: level(outputs[port]) for port in self.compared}
                self.responses.append(response)
            useful = set()
            for number, (index, rank) in found.items():
                pattern = first + index
                self.status[number] = "DT"
                self.detail[number] = (pattern, self.rank_of[rank])
                useful.add(pattern)
            kept.extend(sorted(useful))
        self.say(f"final grading: {len(self.patterns)} patterns, {len(set(kept))} detect a fault first "
                 f"({time.time() - started:.0f} s)")
        # drop the patterns that detect nothing first, and renumber
        keep = sorted(set(kept))
        renumber = {old: new for new, old in enumerate(keep)}
        self.patterns = [self.patterns[i] for i in keep]
        self.responses = [self.responses[i] for i in keep]
        for number, detail in list(self.detail.items()):
            if isinstance(detail, tuple):
                pattern, point = detail
                if point[0] == "unload":
                    self.detail[number] = f"pattern=pattern_{renumber[pattern]} chain={point[1]} unload={point[2]}"
                else:
                    self.detail[number] = f"pattern=pattern_{renumber[pattern]} output={point[1]}"
        for number in numbers:
            if number not in self.status and number in self.cubes_left:
                self.status[number] = "ND"
            elif number not in self.status:
                raise Failure(f"fault {self.faults.faults[self.faults.classes[number][0]].name} "
                              f"lost its detection in the final grading ({self.found_in.get(number)})")

    # memory patterns: several pulses, the SRAMs' read data captured

    def memory_phase(self):
        """Faults left undetected by the capture and reset patterns, searched again in the memory
        capture. A fault that this search cannot solve keeps its class: the SRAMs' contents before
        the capture are unknown, so no answer here proves a fault untestable."""
        started = time.time()
        model, arguments = self.model, self.arguments
        self.memory_count = 0
        if not self.read_selects or arguments.memory_budget <= 0:
            self.say("memory capture: not run (" + ("no read select in the netlist" if not self.read_selects
                                                     else "no budget") + ")")
            return
        memory = MemoryModel(model, stil.MEMORY_PULSES, last_shift_levels(self.chain_flops, self.length))
        self.memory = memory
        self.memory_engine = Engine(arguments.engine, memory, arguments.threads)
        self.say(f"memory capture: {memory.pulses} pulses, {len(memory.macros)} macros, {len(memory.kind)} nodes, "
                 f"{max(memory.level)} levels, read selects {len(self.read_selects)}")
        self.observed_memory = np.full(len(memory.kind), -1, dtype=np.int32)
        self.memory_rank = {}
        for name in self.flop_names:
            bit, chain = self.unload_rank[name]
            rank = bit * 8 + chain
            self.observed_memory[memory.next[name]] = rank
            self.memory_rank[rank] = ("unload", chain, bit, name)
        self.fixed_memory = {memory.pi[arguments.test_mode]: 1, memory.pi[arguments.reset]: 1,
                             memory.pi[arguments.scan_enable]: 0}
        for name in model.retime_names:
            self.fixed_memory[memory.states[name]] = 0
        for port in model.clock_source:
            self.fixed_memory[memory.pi[port]] = 1
        # A fault that the chain test leaves unknown or that holds a lockup latch closed is never
        # credited to a capture, since the load and unload assume a good shift.
        targets = [n for n in range(len(self.faults.classes)) if self.status.get(n, "ND") in ("AU", "AB", "ND")
                   and not self.reason.get(n) and memory.sites(self.sites(n))]
        observed = set(int(node) for node in np.nonzero(self.observed_memory >= 0)[0])
        workers = Workers(arguments.threads, lambda: Generator(
            memory, self.fixed_memory, {}, observed, arguments.memory_budget, known=memory.known))
        cubes = []
        solved = Counter()
        try:
            for first in range(0, len(targets), arguments.batch):
                chunk = [n for n in targets[first:first + arguments.batch] if self.status.get(n) != "DT"]
                results = workers.solve([memory.sites(self.sites(n)) for n in chunk])
                found = []
                for number, (answer, cube, _) in zip(chunk, results):
                    solved[answer] += 1
                    if answer == TESTABLE:
                        found.append((number, cube[0]))
                cubes.extend(found)
                detected = self.memory_patterns(found)
                self.say(f"memory capture: {min(first + arguments.batch, len(targets))}/{len(targets)} tried, "
                         f"{len(found)} cubes, {detected} detected, {self.memory_count} patterns "
                         f"({time.time() - started:.0f} s)")
        finally:
            workers.close()
        self.say(f"memory capture: {solved[TESTABLE]} cubes, {solved[UNTESTABLE]} without a memory test, "
                 f"{solved[ABORTED]} aborted, {self.memory_count} patterns ({time.time() - started:.0f} s)")

    def memory_sources(self, loads, data):
        memory = self.memory
        sources = {node: constant(bit) for node, bit in self.fixed_memory.items()}
        for port in self.data_pins:
            sources[memory.pi[port]] = data[port]
        for name in self.flop_names:
            sources[memory.states[name]] = loads[name]
        return sources

    def memory_patterns(self, cubes):
        """Cubes merged into memory patterns, graded in order against every fault still open at the
        memory boundary; a pattern is kept where it detects a fault first."""
        memory = self.memory
        merged = []
        for number, cube in cubes:
            for pattern in merged:
                if all(pattern[0].get(node, bit) == bit for node, bit in cube.items()):
                    pattern[0].update(cube)
                    pattern[1].append(number)
                    break
            else:
                merged.append((dict(cube), [number]))
        detected = 0
        for first in range(0, len(merged), 64):
            group = merged[first:first + 64]
            rows = []
            for assigned, _ in group:
                loads = {name: assigned.get(memory.states[name], self.random.getrandbits(1)) for name in self.flop_names}
                for name in self.read_selects:
                    loads[name] = assigned.get(memory.states[name], 0)
                data = {port: assigned.get(memory.pi[port], self.random.getrandbits(1)) for port in self.data_pins}
                rows.append((loads, data, "memory"))
            numbers = [n for n in range(len(self.faults.classes)) if self.status.get(n, "ND") in ("AU", "AB", "ND")
                       and not self.reason.get(n)]
            block_loads, block_data, _, _ = self.block_words(rows)
            good = self.memory_engine.good(self.memory_sources(block_loads, block_data))
            sites = [memory.sites(self.sites(n)) for n in numbers]
            keep = [(n, s) for n, s in zip(numbers, sites) if s]
            found, point = self.memory_engine.propagate(good, [s for _, s in keep], self.observed_memory)
            hits = {}
            for (number, _), word, rank in zip(keep, found, point):
                word = int(word)
                if word:
                    hits[number] = ((word & -word).bit_length() - 1, int(rank))
            useful = sorted(set(index for index, _ in hits.values()))
            renumber = {}
            one, zero = good
            for index in useful:
                renumber[index] = len(self.patterns)
                self.patterns.append(rows[index])
                bit = 1 << index

                def level(node):
                    return 1 if int(one[node]) & bit else 0 if int(zero[node]) & bit else None
                response = {name: level(memory.next[name]) for name in self.flop_names}
                response["outputs"] = {}
                self.responses.append(response)
                self.memory_count += 1
            for number, (index, rank) in hits.items():
                point = self.memory_rank[rank]
                self.status[number] = "DT"
                self.reason.pop(number, None)
                self.detail[number] = f"pattern=pattern_{renumber[index]} chain={point[1]} unload={point[2]}"
                detected += 1
        return detected

    # untestable faults: in any mode, or only under the scan procedure

    def classify_untestable(self):
        model = self.model
        everything = set(model.next.values()) | set(model.memory_inputs) | set(model.outputs.values()) | \
            set(model.reset_next.values()) | set(model.reset_outputs.values())
        numbers = [n for n, state in self.status.items() if state == "untestable"]
        workers = Workers(self.arguments.threads, lambda: Generator(model, {}, {}, everything, self.arguments.budget))
        try:
            results = workers.solve([self.sites(n) for n in numbers])
        finally:
            workers.close()
        counts = Counter()
        for number, (answer, _, why) in zip(numbers, results):
            if answer == UNTESTABLE:
                self.status[number] = "UR"
            else:
                self.status[number] = "AU"
            counts[self.status[number]] += 1
        self.say(f"untestable in capture: {counts['UR']} redundant in every mode, {counts['AU']} only under the "
                 "scan procedure")

    def meets(self, sites, region):
        """Whether the fanout of a fault's sites touches the region or takes an input from it."""
        model = self.model
        pending = [node for node, _, _ in sites]
        seen = set()
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in region or any(source in region for source in model.fanin[node]):
                return True
            pending.extend(model.fanout[node])
        return False

    def sink_masks(self):
        """For every node, the kinds of pin that its fanout reaches."""
        model = self.model
        kinds = {"CLK": CLOCK, "D": DATA, "RESET_B": RESET, "SCD": SHIFT_DATA, "SCE": SCAN_ENABLE, "Q": 0}
        read_flops = {model.next[name] for name in model.states if ".a_q[" in name or ".b_q[" in name}
        pin_kind = {}
        nonscan = set(model.nonscan)
        for name, node in model.next.items():
            pins = model.program[node][0]
            pin_kind[node] = [NONSCAN if name in nonscan else READ_DATA if pin == "D" and node in read_flops
                              else kinds[pin] for pin in pins]
        for node, original in getattr(model, "copy_of", {}).items():
            if original in pin_kind and node not in pin_kind:
                pin_kind[node] = pin_kind[original]
        compared = {model.outputs[port] for port in self.compared}
        mask = [0] * len(model.kind)
        for node in model.memory_inputs:
            mask[node] = MEMORY
        for port, node in model.outputs.items():
            mask[node] = COMPARED if node in compared else OUTPUT
        for node in reversed(model.ordered):
            for target in model.fanout[node]:
                if target in pin_kind:
                    for pin, source in enumerate(model.fanin[target]):
                        if source == node:
                            mask[node] |= pin_kind[target][pin]
                else:
                    mask[node] |= mask[target]
        self.pin_kind = pin_kind
        return mask

    def causes(self):
        """Each undetected fault's group, from the kinds of pin that its fanout reaches."""
        model = self.model
        mask = self.sink_masks()
        # the nodes that an unknown flop outside the chains can reach
        unknown_region = set()
        pending = [model.states[name] for name in model.nonscan if name not in model.retime_names]
        while pending:
            node = pending.pop()
            if node not in unknown_region:
                unknown_region.add(node)
                pending.extend(model.fanout[node])
        groups = {}
        for number, state in self.status.items():
            if state not in ("AU", "AB", "ND"):
                continue
            fault = self.faults.faults[self.faults.classes[number][0]]
            if self.reason.get(number):
                groups[number] = self.reason[number]
                continue
            reach = 0
            for node, pin, _ in fault.sites:
                if pin >= 0 and node in self.pin_kind:
                    reach |= self.pin_kind[node][pin]
                else:
                    reach |= mask[node]
            tested = reach & (DATA | SHIFT_DATA | SCAN_ENABLE | RESET | CLOCK | COMPARED)
            if ".u_macro" in fault.instance:
                groups[number] = "memory macro pins"
            elif not tested and reach & READ_DATA:
                groups[number] = "memory read data"
            elif not tested and reach & MEMORY:
                groups[number] = "logic that only feeds memory inputs"
            elif not tested and reach & OUTPUT:
                groups[number] = "outputs not compared in the scan modes"
            elif not tested and reach & NONSCAN:
                groups[number] = "seen only at flops outside the chains"
            elif not tested:
                groups[number] = "no observed pin in the fanout"
            elif tested == RESET:
                groups[number] = "reset paths"
            elif tested == SCAN_ENABLE:
                groups[number] = "scan enable paths (spi_cs_n held in each scan mode)"
            elif tested == CLOCK:
                groups[number] = "clock gate enables"
            elif state == "AB":
                groups[number] = "aborted search"
            elif state == "ND" and unknown_region and self.meets(fault.sites, unknown_region):
                groups[number] = "unknown flop outside the chains in the way"
            elif state == "ND":
                groups[number] = "unknown read data in the way"
            else:
                groups[number] = "blocked by test_mode, rst_n and the scan enable held in capture"
        self.groups = groups

    # spare cells and revision ties, counted apart in the report

    def spare_cells(self):
        """Spare cells found by structure: cells whose every input comes from a tie cell and whose
        outputs drive nothing, with the tie cells that drive nothing else, and the number of those
        tie nets."""
        model = self.model
        tie_nets = {net for net, (name, _) in model.driver.items() if model.logic[name][0] in TIE_CELLS}

        def idle(name):
            _, inputs, outputs = model.logic[name]
            return inputs and all(net in tie_nets for _, net in inputs) and \
                all(net is None or (not model.loads.get(net) and net not in model.ports) for _, net in outputs)

        cells = {name for name in model.logic if idle(name)}
        nets = [net for net in tie_nets if model.loads.get(net) and all(name in cells for name, _ in model.loads[net])]
        cells.update(model.driver[net][0] for net in nets)
        return cells, len(nets)

    def group_counts(self, cells):
        """Uncollapsed faults on the cells' pins by the class of their collapsed class, and the
        number of collapsed classes they fall in."""
        counts = Counter()
        touched = set()
        for number, fault in enumerate(self.faults.faults):
            if fault.instance in cells:
                group = self.faults.class_of[number]
                touched.add(group)
                counts[self.status.get(group, "ND")] += 1
        return sum(counts.values()), len(touched), counts

    # output

    def write(self):
        out = Path(self.arguments.out)
        names = stil.Names(self.model, self.chain_flops, self.length)
        loads = [names.load_bits(pattern[0]) for pattern in self.patterns]
        stil.write(out / "oyonnax.stil", self, names, loads)
        with open(out / "faults.txt", "w") as handle:
            handle.write("# Collapsed stuck-at faults of the pattern set, written by atpg/atpg.py\n")
            handle.write("# fault class unit detail (the first strobe that shows a detected fault)\n")
            for number, (representative, members) in enumerate(self.faults.classes):
                fault = self.faults.faults[representative]
                state = self.status.get(number, "ND")
                detail = self.detail.get(number) or self.groups.get(number, "") if state != "DT" else self.detail[number]
                detail = detail.replace(" ", "_") if state != "DT" else detail
                handle.write(f"{fault.instance}/{fault.pin} sa{fault.value} {state} {fault.unit} {detail or '-'}\n")
        with open(out / "faults_all.txt", "w") as handle:
            handle.write("# Uncollapsed stuck-at faults with the class of their equivalence class, written by "
                         "atpg/atpg.py\n")
            handle.write("# fault class representative\n")
            for number, fault in enumerate(self.faults.faults):
                group = self.faults.class_of[number]
                representative = self.faults.faults[self.faults.classes[group][0]]
                handle.write(f"{fault.instance}/{fault.pin} sa{fault.value} {self.status.get(group, 'ND')} "
                             f"{representative.instance}/{representative.pin}_sa{representative.value}\n")

    def report(self, elapsed):
        out = Path(self.arguments.out)
        classes = Counter(self.status.get(n, "ND") for n in range(len(self.faults.classes)))
        total = len(self.faults.classes)
        untestable = classes["UT"] + classes["UU"] + classes["UR"]
        by_unit = defaultdict(Counter)
        for number, (representative, _) in enumerate(self.faults.classes):
            by_unit[self.faults.faults[representative].unit][self.status.get(number, "ND")] += 1
        uncollapsed, collapsed = self.faults.counts_by_unit()
        memory = getattr(self, "memory_count", 0)
        cycles = stil.test_cycles(len(self.patterns), self.length, memory)
        lines = []
        lines.append("Stuck-at coverage of the scan pattern set")
        lines.append("")
        lines.append(f"netlist sha256 {hashlib.sha256(Path(self.arguments.netlist).read_bytes()).hexdigest()}")
        lines.append(f"seed {self.arguments.seed}, threads {self.arguments.threads}, run time {elapsed:.0f} s")
        lines.append(f"faults {len(self.faults.faults)} uncollapsed, {total} collapsed")
        for name in CLASSES:
            lines.append(f"class {name} {classes[name]}")
        lines.append(f"fault coverage {100.0 * classes['DT'] / total:.2f}%")
        lines.append(f"test coverage {100.0 * classes['DT'] / (total - untestable):.2f}%")
        lines.append(f"patterns {len(self.patterns)} capture patterns and the chain test")
        lines.append(f"memory patterns {memory} of them, each with {getattr(self, 'memory', None) and self.memory.pulses or 0} "
                     f"capture pulses")
        lines.append(f"test cycles {cycles}, test time {cycles * 40e-9 * 1e3:.3f} ms at 40 ns")
        lines.append(f"masked strobes {self.masked} in the chain test's first unload, for the lockup latches' "
                     f"start level")
        reference = read_reference(self.arguments.reference) if self.arguments.reference else None
        lines.append("")
        lines.append("unit uncollapsed collapsed DT UT UU UR AU AB ND test_coverage" +
                     (" reference_test_coverage" if reference else ""))
        for unit in sorted(by_unit):
            counts = by_unit[unit]
            base = collapsed[unit] - counts["UT"] - counts["UU"] - counts["UR"]
            coverage = 100.0 * counts["DT"] / base if base else 100.0
            lines.append(f"{unit} {uncollapsed[unit]} {collapsed[unit]} " +
                         " ".join(str(counts[name]) for name in CLASSES) + f" {coverage:.2f}%" +
                         (f" {reference['units'].get(unit, '-')}" if reference else ""))
        spares, tie_nets = self.spare_cells()
        revision = {name for name in self.model.logic if name.startswith(REVISION)}
        lines.append("")
        lines.append(f"spare cells: cells fed by tie cells alone with open outputs, and their tie cells on {tie_nets} "
                     f"nets; revision ties: the tie cells under {REVISION[:-1]}")
        lines.append("group cells uncollapsed collapsed DT UT UU UR AU AB ND (uncollapsed faults by the class of "
                     "their collapsed class)")
        for label, cells in (("spare_cells", spares), ("revision_ties", revision)):
            uncollapsed_count, collapsed_count, counts = self.group_counts(cells)
            lines.append(f"{label} {len(cells)} {uncollapsed_count} {collapsed_count} " +
                         " ".join(str(counts[name]) for name in CLASSES))
        lines.append("")
        lines.append("undetected faults by cause (classes AU, AB and ND)")
        causes = Counter(self.groups.values())
        for group, count in sorted(causes.items(), key=lambda item: -item[1]):
            lines.append(f"cause {count} {group}")
        if reference:
            lines.append("")
            lines.append(f"against {reference['name']}: this run, then the reference")
            for key in ("test coverage", "fault coverage", "patterns", "DT", "AU", "AB", "ND"):
                here = {"test coverage": f"{100.0 * classes['DT'] / (total - untestable):.2f}%",
                        "fault coverage": f"{100.0 * classes['DT'] / total:.2f}%",
                        "patterns": str(len(self.patterns))}.get(key, str(classes[key]))
                lines.append(f"against {key} {here} {reference['figures'][key]}")
            for group in sorted(set(causes) | set(reference["causes"]),
                                key=lambda name: (-reference["causes"].get(name, 0), -causes[name], name)):
                lines.append(f"against cause {causes[group]} {reference['causes'].get(group, 0)} {group}")
        (out / "coverage.rpt").write_text("\n".join(lines) + "\n")
        for line in lines:
            self.say(line)


# causes that the reference report names otherwise
RENAMED = {"reset paths (rst_n held high in capture)": "reset paths",
           "memory pins (read data held in capture, memory inputs not observed)": "memory macro pins",
           "read data held in capture": "memory read data"}


def read_reference(path):
    """Figures, unit coverage and causes of an earlier run's coverage report, for the comparison."""
    reference = {"name": Path(path).stem.split("_")[0].upper(), "figures": {}, "units": {}, "causes": {}}
    unit_table = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            unit_table = False
            continue
        if line.startswith("class "):
            reference["figures"][words[1]] = words[2]
        elif line.startswith(("test coverage ", "fault coverage ")):
            reference["figures"][" ".join(words[:2])] = words[2]
        elif line.startswith("patterns "):
            reference["figures"]["patterns"] = words[1]
        elif line.startswith("cause "):
            text = " ".join(words[2:])
            reference["causes"][RENAMED.get(text, text)] = int(words[1])
        elif words[0] == "unit":
            unit_table = True
        elif unit_table:
            # a report with a reference of its own has one column more
            if len(words) not in (11, 12):
                raise Failure(f"{path}: unread unit line '{line}'")
            reference["units"][words[0]] = words[10]
    missing = [key for key in ("test coverage", "fault coverage", "patterns", "DT", "AU", "AB", "ND")
               if key not in reference["figures"]]
    if missing or not reference["units"] or not reference["causes"]:
        raise Failure(f"{path}: no {', '.join(missing) or 'unit table or causes'} in the reference report")
    return reference


class Workers:
    """Solver processes. Fault k of a round goes to worker k mod n, so a run repeats exactly at a
    given thread count."""

    def __init__(self, count, make):
        context = multiprocessing.get_context("fork")
        self.pipes = []
        self.processes = []
        for _ in range(count):
            parent, child = context.Pipe()
            process = context.Process(target=serve, args=(child, make), daemon=True)
            process.start()
            self.pipes.append(parent)
            self.processes.append(process)

    def solve(self, jobs):
        count = len(self.pipes)
        for index, pipe in enumerate(self.pipes):
            pipe.send(jobs[index::count])
        results = [None] * len(jobs)
        for index, pipe in enumerate(self.pipes):
            results[index::count] = pipe.recv()
        return results

    def close(self):
        for pipe in self.pipes:
            pipe.send(None)
        for process in self.processes:
            process.join()


def serve(pipe, make):
    generator = make()
    while True:
        jobs = pipe.recv()
        if jobs is None:
            break
        pipe.send([generator.solve(*job) if isinstance(job, tuple) else generator.solve(job) for job in jobs])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--engine", required=True, help="the compiled atpg/engine.c")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--test-mode", default="test_mode", help="input held high in the scan modes")
    parser.add_argument("--scan-enable", default="spi_cs_n", help="input that is the scan enable in test mode")
    parser.add_argument("--reset", default="rst_n", help="reset input, held high but at the entry")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--random-blocks", type=int, default=64, help="most blocks of 64 random patterns")
    parser.add_argument("--random-stop", type=int, default=20,
                        help="random fill ends at a block that detects fewer new faults")
    parser.add_argument("--batch", type=int, default=512, help="faults a round of the deterministic phase")
    parser.add_argument("--try-limit", type=int, default=0, help="most faults for the satisfiability search "
                        "(0: all), for short trial runs")
    parser.add_argument("--budget", type=int, default=20000, help="conflicts a fault")
    parser.add_argument("--retry-budget", type=int, default=2000000, help="conflicts a fault in the second search "
                        "of the aborted ones (0: none)")
    parser.add_argument("--memory-budget", type=int, default=20000, help="conflicts a fault in the search of "
                        "memory patterns (0: no memory patterns)")
    parser.add_argument("--reference", help="an earlier run's coverage report to compare with")
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        patterns = Patterns(arguments)
        patterns.structural()
        patterns.chain_test()
        patterns.random_phase()
        patterns.deterministic_phase()
        patterns.classify_untestable()
        patterns.regrade()
        patterns.memory_phase()
        patterns.causes()
        patterns.write()
        patterns.report(time.time() - started)
    except (Failure, OSError, ValueError, KeyError, EOFError) as failure:
        print(f"atpg: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
