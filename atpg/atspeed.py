#!/usr/bin/env python3
"""At-speed scan patterns for the flat netlist: launch on capture with clk's two pulses, random fill
with fault dropping, then one satisfiability instance a transition fault, with the pattern set in
STIL, the fault list, the coverage and a table of the patterns' activity."""

import argparse
import hashlib
import multiprocessing
import random
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from atpg import CLASSES, REVISION, Patterns, Workers, constant, word_of  # noqa: E402
from model import GATE, SOURCE_PI, SOURCE_STATE, Failure, Model  # noqa: E402
from sat import TESTABLE, UNTESTABLE  # noqa: E402
from simulate import ALL, WORD, Engine  # noqa: E402
from transition import LATCH, LAUNCH_CLOCK, LEVEL, NO_PULSE, NO_SITE, PULSE, TRANSITIONS, Sensitivity, Targets, \
    TransitionFaults, TransitionGenerator, TwoFrameModel, chain_clocks, condition_masks, test_point_cells  # noqa: E402
import stil  # noqa: E402
from domains import DomainWindows  # noqa: E402
from stil import DOMAIN_PROCEDURES, LAUNCH_CAPTURE, LAUNCH_SHIFT  # noqa: E402

# kinds of pin that a fault's fanout reaches, for the causes
CAPTURED, MASKED, HOLDING, SHIFT_DATA, SCAN_ENABLE, RESET, CLOCK, MEMORY, OUTPUT = (1 << k for k in range(9))
SRAM_UNITS = ("u_dec_ram", "u_unc_ram_", "u_dec_collar", "u_unc_collar_")
CONTROL_UNITS = ("u_jtag_tap", "u_mbist")
OTHER_DOMAINS = "rx_clk and tck domains"
MODE_NAMES = {LAUNCH_CAPTURE: "launch on capture", LAUNCH_SHIFT: "launch on shift"}


class AtSpeed(Patterns):
    """The at-speed test: the two-frame model, its transition faults and the generated patterns."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.log = open(Path(arguments.out) / "atpg.log", "w")
        started = time.time()
        self.model = Model(arguments.netlist, arguments.chains, arguments.liberty, arguments.reset,
                           arguments.scan_enable, arguments.test_mode)
        self.faults = TransitionFaults(self.model)
        self.random = random.Random(arguments.seed)
        self.netlist_sum = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
        self.say(f"model: {len(self.model.logic)} instances, {len(self.model.kind)} nodes, "
                 f"{max(self.model.level)} levels, read in {time.time() - started:.1f} s")
        self.say(f"faults: {len(self.faults.faults)} uncollapsed, {len(self.faults.classes)} collapsed transition "
                 f"faults")
        self.say_retime()
        self.prepare_chains()
        self.status = {}
        self.detail = {}
        self.reason = {}
        self.found_in = {}
        self.base_engine = Engine(arguments.engine, self.model, arguments.threads)
        self.observable = {}
        self.prepare_window()

    # the window

    def prepare_window(self, clock=LAUNCH_CLOCK):
        """Levels of the inputs in the window of the clock that pulses, the two frames, the
        launching flops and the masked capture strobes."""
        model, arguments = self.model, self.arguments
        started = time.time()
        levels = {port: 0 for port in self.data_pins if port not in self.scan_in}
        levels.update({arguments.test_mode: 1, arguments.reset: 1, arguments.scan_enable: 0})
        for port in model.clock_source:
            levels[port] = 1 if port == clock else 0
        if clock not in model.clock_source:
            raise Failure(f"no clock input {clock}")
        self.window_levels = levels
        self.launch_clock = clock
        self.free_scan_in()
        frames = TwoFrameModel(model, levels, self.kept_scan_in)
        self.frames = frames
        self.engine = Engine(arguments.engine, frames, arguments.threads)
        self.fixed = {frames.pi[port]: level for port, level in levels.items()}
        for name in self.read_selects:
            self.fixed[frames.states[name]] = 0
        # The retime flops start launch on capture low and launch on shift high; without them the
        # enable cannot be high at the launch pulse, and only launch on capture is possible.
        if clock == LAUNCH_CLOCK:
            self.modes = [LAUNCH_CAPTURE, LAUNCH_SHIFT] if model.retimed else [LAUNCH_CAPTURE]
        window_modes = self.modes if clock == LAUNCH_CLOCK else [DOMAIN_PROCEDURES[clock]]
        self.start_level = {LAUNCH_CAPTURE: 0, LAUNCH_SHIFT: 1, **dict.fromkeys(DOMAIN_PROCEDURES.values(), 0)}
        if arguments.retime_start == "unknown":
            self.start_level = dict.fromkeys(self.start_level)
        self.mode_fixed = {}
        for mode in window_modes:
            self.mode_fixed[mode] = dict(self.fixed)
            for name in model.retime_names:
                if self.start_level[mode] is not None:
                    self.mode_fixed[mode][frames.states[name]] = self.start_level[mode]
        self.say(f"two frames: {len(frames.kind)} nodes, {max(frames.level)} levels, fixed inputs "
                 f"{len(levels)}, scan-in pins free in the window {len(self.free_ports)}, at a flop's load "
                 f"{len(self.kept_scan_in)}; procedures {' '.join(window_modes)}")

        # clock domains: the flop's clock pin in the launch frame, against the chain file
        self.mode_levels = {mode: self.engine.good({node: constant(level) for node, level in fixed.items()})
                            for mode, fixed in self.mode_fixed.items()}
        one, zero = self.mode_levels[window_modes[0]]
        self.constant_levels = (one, zero)
        clock_index = model.program[model.next[self.flop_names[0]]][0].index("CLK")
        listed = chain_clocks(arguments.chains)
        self.launching = set()
        gated = 0
        for name in self.flop_names:
            node = frames.next[0][name]
            clock = frames.fanin[node][clock_index]
            # A clock gate that the window leaves to its enable gives a pulse that the loads decide.
            still = int(zero[clock]) == int(ALL)
            if still == (listed.get(name) == self.launch_clock):
                raise Failure(f"{name} is on {listed.get(name)} in the chain file, but its clock pin "
                              f"{'stays low' if still else 'pulses'} with {self.launch_clock} alone pulsing")
            if not still:
                self.launching.add(name)
                if int(one[clock]) != int(ALL):
                    gated += 1
            for mode, (_, mode_zero) in self.mode_levels.items():
                if (int(mode_zero[clock]) == int(ALL)) != still:
                    raise Failure(f"{name}: its clock pin {'pulses' if still else 'stays low'} in {mode} alone")
        self.clock_levels = {}
        for base, copy in frames.frames[0].items():
            self.clock_levels[base] = 0 if int(zero[copy]) == int(ALL) else 1

        # crossings: a capture that a held flop can change through the open edges of the capture frame
        self.sensitivities = {mode: Sensitivity(frames, *levels) for mode, levels in self.mode_levels.items()}
        sensitivity = self.sensitivities[window_modes[0]]
        self.sensitivity = sensitivity
        holding = [frames.frames[1][model.states[name]] for name in self.flop_names if name not in self.launching]
        reached = set()
        for each in self.sensitivities.values():
            reached |= each.forward(holding)
        reset_index = model.program[model.next[self.flop_names[0]]][0].index("RESET_B")
        self.masked = set()
        self.crossing = set()
        self.reset_open = set()
        for name in self.flop_names:
            for frame in (0, 1):
                reset = frames.fanin[frames.next[frame][name]][reset_index]
                if any(int(levels[0][reset]) != int(ALL) for levels in self.mode_levels.values()):
                    self.reset_open.add(name)
            if name in self.launching and frames.next[1][name] in reached:
                self.crossing.add(name)
        if not arguments.compare_crossings:
            self.masked |= self.crossing
        self.masked |= self.reset_open
        self.observed = np.full(len(frames.kind), -1, dtype=np.int32)
        self.rank_of = {}
        for name in self.flop_names:
            if name in self.launching and name not in self.masked:
                bit, chain = self.unload_rank[name]
                rank = bit * 8 + chain
                self.observed[frames.next[1][name]] = rank
                self.rank_of[rank] = (chain, bit, name)
        self.observed_nodes = set(int(node) for node in np.nonzero(self.observed >= 0)[0])
        self.say(f"window: {len(self.launching)} flops launch and capture on {self.launch_clock} ({gated} behind a clock "
                 f"gate that their loads open), "
                 f"{len(self.flop_names) - len(self.launching)} hold, {len(self.masked)} capture strobes masked "
                 f"({len(self.reset_open)} for a reset that is not held), {time.time() - started:.1f} s")
        for name in sorted(self.crossing):
            self.say(f"crossing: {name} {'compared' if arguments.compare_crossings else 'masked'}")
        self.targets = Targets(self.faults, frames, self.clock_levels)
        self.launch_nodes = np.array([launch[0] if launch else frames.one for launch in self.targets.launch],
                                     dtype=np.int64)
        self.launch_levels = np.array([launch[1] if launch else 1 for launch in self.targets.launch], dtype=bool)
        kinds = Counter(self.targets.kind)
        self.say("fault kinds: " + ", ".join(f"{kinds[kind]} {kind}" for kind in (LEVEL, PULSE, NO_PULSE, LATCH,
                                                                                 NO_SITE)))

    def free_scan_in(self):
        """The scan-in pins hold the load's last bit through the window. Where no flop keeps that bit
        the pattern chooses it, and otherwise the pin carries that flop's load."""
        self.kept_scan_in = {}
        for chain, flops in self.chain_flops.items():
            sources = stil.shift_sources(flops, self.length)
            if self.length in sources:
                self.kept_scan_in[self.scan_in[chain]] = self.chain_flops[chain][sources.index(self.length)][0]
        self.free_ports = [port for port in self.scan_in if port not in self.kept_scan_in]

    def window_sources(self, rows):
        """Sources of up to 64 windows; a row is (loads, scan-in levels, procedure)."""
        frames = self.frames
        sources = {node: constant(level) for node, level in self.fixed.items()}
        for name in self.model.retime_names:
            if self.start_level[rows[0][2]] is not None:
                sources[frames.states[name]] = word_of([self.start_level[row[2]] for row in rows])
        for port in self.free_ports:
            sources[frames.pi[port]] = word_of([row[1][port] for row in rows])
        for name in self.flop_names:
            node = frames.states[name]
            if node not in self.fixed:
                sources[node] = word_of([row[0][name] for row in rows])
        return sources

    # chain test

    def chain_strobes(self):
        """Fault-free strobes of the setup and the chain test, as the stuck-at set has them, with the
        lockup latches at an unknown level at the first shift edge."""
        model = self.model
        cycles = self.chain_test_cycles()
        input_nodes, input_one, input_zero = self.shift_inputs(cycles)
        clocked = self.flop_names + list(getattr(model, "nonscan", ()))
        states = [model.states[name] for name in clocked]
        nexts = [model.next[name] for name in clocked]
        strobes = [model.outputs[port] for port in self.scan_out]
        first_shift = next(index for index, cycle in enumerate(cycles) if cycle[3])
        latches = sorted(model.lockups.values())
        state_one = np.zeros(len(states), dtype=WORD)
        state_zero = np.zeros(len(states), dtype=WORD)
        expect_one = np.zeros((len(cycles) + 1, len(strobes)), dtype=WORD)
        expect_zero = np.zeros((len(cycles) + 1, len(strobes)), dtype=WORD)
        for index in range(len(cycles) + 1):
            sources = {int(node): (input_one[index, c], input_zero[index, c]) for c, node in enumerate(input_nodes)}
            for s, node in enumerate(states):
                sources[node] = (state_one[s], state_zero[s])
            unknown = {node: ALL for node in latches} if index == first_shift else None
            one, zero = self.base_engine.good(sources, unknown)
            expect_one[index] = [one[node] for node in strobes]
            expect_zero[index] = [zero[node] for node in strobes]
            state_one = np.array([one[node] for node in nexts], dtype=WORD)
            state_zero = np.array([zero[node] for node in nexts], dtype=WORD)
        expect_one[:4] = 0
        expect_zero[:4] = 0
        unknown = sum(1 for index in range(4 + self.length, len(cycles) + 1)
                      for p in range(len(strobes)) if not (expect_one[index, p] or expect_zero[index, p]))
        if unknown:
            raise Failure(f"the chain test's fault-free unload has {unknown} unknown strobes")
        self.chain_expect = (cycles, expect_one, expect_zero)
        masked = sum(1 for index in range(4, 4 + self.length) for p in range(len(strobes))
                     if not (expect_one[index, p] or expect_zero[index, p]))
        self.say(f"chain test: {len(latches)} lockup latches at an unknown start level, {masked} strobes of its "
                 f"first unload unknown")

    # classes that need no patterns

    def structural(self):
        """Tied and unused sites as in the stuck-at set, then the faults that the window's fixed
        inputs leave without a launch or without an open path to a compared strobe."""
        model, frames, targets = self.model, self.frames, self.targets
        one, zero = self.base_engine.good({})
        tied = {}
        for node in range(len(model.kind)):
            if one[node] == ALL:
                tied[node] = 1
            elif zero[node] == ALL:
                tied[node] = 0
        sinks = set(model.next.values()) | set(model.memory_inputs) | set(model.outputs.values())
        reaching = set()
        pending = list(sinks)
        while pending:
            node = pending.pop()
            if node not in reaching:
                reaching.add(node)
                pending.extend(model.fanin[node])
        counts = Counter()
        self.without_test = []
        for number, (representative, _) in enumerate(self.faults.classes):
            fault = self.faults.faults[representative]
            kind = targets.kind[number]
            levels = [tied.get(node if pin < 0 else model.fanin[node][pin]) for node, pin, _ in fault.sites]
            if fault.sites and kind != LATCH and all(level == fault.value for level in levels):
                self.status[number] = "UT"
            elif fault.sites and not any(node in reaching for node, _, _ in fault.sites):
                self.status[number] = "UU"
            elif fault.sites and kind in (LEVEL, NO_SITE) and all(level == 1 - fault.value for level in levels):
                self.status[number] = "UR"
                self.reason[number] = "tied site"
            elif kind == LATCH:
                self.status[number] = "AU"
                self.reason[number] = "lockup latches, outside every capture path with the scan enable low"
            elif kind == NO_PULSE:
                self.status[number] = "AU"
                self.reason[number] = f"{OTHER_DOMAINS}: clock pins that do not pulse in the window"
            elif kind == NO_SITE:
                self.without_test.append(number)
            elif kind == LEVEL and not self.open_path(number, LAUNCH_CAPTURE):
                self.without_test.append(number)
            if number in self.status:
                counts[self.status[number]] += 1
        self.say(f"structural: {counts['UT']} tied, {counts['UR']} on sites tied the other way, {counts['UU']} unused, "
                 f"{counts['AU']} on latches and still clocks, {len(self.without_test)} without a launch or an open "
                 f"path in the window")
        for number in self.without_test:
            self.status[number] = "untestable"

    def open_path(self, number, mode):
        """Whether a level fault has its launch and an open path to a compared strobe with the
        procedure's fixed levels. The open edges hold only for a fault whose site changes level,
        which every level fault needs. A lost pulse acts on a constant clock node, so those go to
        the search."""
        frames, targets = self.frames, self.targets
        if mode not in self.observable:
            self.observable[mode] = self.sensitivities[mode].observable(self.observed_nodes)
        observable, sensitivity = self.observable[mode], self.sensitivities[mode]
        constant_one, constant_zero = self.mode_levels[mode]
        sites = targets.sites[number]
        if not any(node in observable and (pin < 0 or sensitivity.passes(node, pin)) for node, pin, _ in sites):
            return False
        launch = targets.launch[number]
        if launch is not None:
            node, level = launch
            bad = int(constant_one[node]) if level == 0 else int(constant_zero[node])
            final = [int(constant_zero[site] if value == 0 else constant_one[site]) if pin < 0 else
                     int(constant_zero[frames.fanin[site][pin]] if value == 0 else
                         constant_one[frames.fanin[site][pin]]) for site, pin, value in sites]
            if bad == int(ALL) or all(word == int(ALL) for word in final):
                return False
        return True

    def open_faults(self):
        return [number for number in range(len(self.faults.classes)) if number not in self.status]

    # fault simulation

    def grade_block(self, rows, numbers, ranks=False):
        """The faults that up to 64 windows detect, each with the first detecting window and, where
        ranks is set, the rank of its first strobe there."""
        good = self.engine.good(self.window_sources(rows))
        one, zero = good
        valid = np.uint64((1 << len(rows)) - 1)
        numbers = np.array(numbers, dtype=np.int64)
        if not len(numbers):
            return good, {}
        masks = condition_masks(one, zero, self.launch_nodes[numbers], self.launch_levels[numbers])
        masks &= valid
        live = [int(n) for n, mask in zip(numbers, masks) if mask]
        live_masks = [int(mask) for mask in masks if mask]
        detected, point = self.engine.propagate(good, [self.targets.sites[n] for n in live], self.observed, valid)
        result = {}
        again = defaultdict(list)
        for number, word, rank, mask in zip(live, detected, point, live_masks):
            word = int(word)
            kept = word & mask
            if not kept:
                continue
            first = (kept & -kept).bit_length() - 1
            result[number] = (first, int(rank) if (word & -word) == (kept & -kept) else None)
            if ranks and result[number][1] is None:
                again[first].append(number)
        for first, group in sorted(again.items()):
            _, point = self.engine.propagate(good, [self.targets.sites[n] for n in group], self.observed,
                                             np.uint64(1 << first))
            for number, rank in zip(group, point):
                result[number] = (first, int(rank))
        return good, result

    def random_rows(self, count, mode):
        rows = []
        for _ in range(count):
            loads = {name: self.random.getrandbits(1) for name in self.flop_names}
            for name in self.read_selects:
                loads[name] = 0
            rows.append((loads, {port: self.random.getrandbits(1) for port in self.free_ports}, mode))
        return rows

    def random_phase(self, mode=LAUNCH_CAPTURE):
        if mode == LAUNCH_CAPTURE:
            self.patterns, self.responses, self.activity, self.first_found = [], [], [], []
        started = time.time()
        blocks = 0
        while blocks < self.arguments.random_blocks:
            numbers = self.open_faults()
            rows = self.random_rows(64, mode)
            _, found = self.grade_block(rows, numbers)
            useful = sorted(set(index for index, _ in found.values()))
            self.patterns.extend(rows[index] for index in useful)
            for number in found:
                self.status[number] = "DT"
            blocks += 1
            if blocks % 8 == 0:
                self.say(f"random {mode}: {blocks} blocks, {len(self.patterns)} patterns kept, {len(found)} new, "
                         f"{len(self.open_faults())} open ({time.time() - started:.0f} s)")
            if len(found) < self.arguments.random_stop:
                break
        self.say(f"random {mode}: {blocks} blocks of 64, {len(self.patterns)} patterns kept, "
                 f"{len(self.open_faults())} faults open ({time.time() - started:.0f} s)")

    # deterministic search

    def deterministic_phase(self, mode=LAUNCH_CAPTURE, numbers=None):
        """Each round's faults are dealt to the workers, and each worker places a fault in one of its
        last cubes where the search under that cube's levels finds a test."""
        started = time.time()
        arguments = self.arguments
        numbers = self.open_faults() if numbers is None else numbers
        if arguments.try_limit:
            for number in numbers[arguments.try_limit:]:
                self.reason[number] = "not searched (trial run)"
            numbers = numbers[:arguments.try_limit]
        threads = arguments.threads
        aborted, untestable = [], []
        generated = 0
        fixed, constant = self.mode_fixed[mode], self.sensitivities[mode].constant
        workers = Pool(threads, lambda: TransitionGenerator(self.frames, fixed, self.observed_nodes, arguments.budget,
                                                            constant))
        try:
            for position in range(0, len(numbers), arguments.batch):
                chunk = [n for n in numbers[position:position + arguments.batch] if n not in self.status]
                if not chunk:
                    continue
                shares = [chunk[k::threads] for k in range(threads)]
                jobs = [("compact", [(self.targets.sites[n], self.targets.launch[n]) for n in share], arguments.budget,
                         arguments.secondary_budget, arguments.tries) for share in shares]
                cubes = []
                for share, (answers, found) in zip(shares, workers.solve(jobs)):
                    first = len(cubes)
                    cubes.extend((cube, []) for cube in found)
                    for number, (answer, index, _) in zip(share, answers):
                        if answer == TESTABLE:
                            cubes[first + index][1].append(number)
                        elif answer == UNTESTABLE:
                            untestable.append(number)
                            self.status[number] = "untestable"
                        else:
                            aborted.append(number)
                            self.status[number] = "AB"
                generated += sum(len(members) for _, members in cubes)
                self.merge_cubes(cubes, mode)
                self.say(f"deterministic {mode}: {min(position + arguments.batch, len(numbers))}/{len(numbers)} tried, "
                         f"{generated} tests in cubes, {len(untestable)} untestable, {len(aborted)} aborted, "
                         f"{len(self.patterns)} patterns ({time.time() - started:.0f} s)")
            if aborted and arguments.retry_budget:
                retry, aborted = aborted, []
                results = workers.solve([("solve", self.targets.sites[n], self.targets.launch[n], arguments.retry_budget)
                                         for n in retry])
                cubes = []
                for number, (answer, cube, _) in zip(retry, results):
                    self.status.pop(number)
                    if answer == TESTABLE:
                        cubes.append((cube[0], [number]))
                    elif answer == UNTESTABLE:
                        untestable.append(number)
                        self.status[number] = "untestable"
                    else:
                        aborted.append(number)
                        self.status[number] = "AB"
                        self.reason[number] = f"aborted search ({arguments.retry_budget} conflicts)"
                self.merge_cubes(cubes, mode)
                self.say(f"deterministic {mode}: {len(retry)} aborted faults tried again with {arguments.retry_budget} "
                         f"conflicts: {len(cubes)} cubes, {len(aborted)} still aborted ({time.time() - started:.0f} s)")
        finally:
            workers.close()

    def merge_cubes(self, cubes, mode):
        """Compatible cubes share a pattern; the rest of each pattern is filled at random. A cube is
        (levels, faults)."""
        frames = self.frames
        merged = []
        for cube, members in cubes:
            for pattern in merged:
                if all(pattern[0].get(node, bit) == bit for node, bit in cube.items()):
                    pattern[0].update(cube)
                    pattern[1].extend(members)
                    break
            else:
                merged.append((dict(cube), list(members)))
        for first in range(0, len(merged), 64):
            group = merged[first:first + 64]
            rows = []
            for assigned, _ in group:
                loads = {name: assigned.get(frames.states[name], self.random.getrandbits(1)) for name in self.flop_names}
                for name in self.read_selects:
                    loads[name] = 0
                scan_in = {port: assigned.get(frames.pi[port], self.random.getrandbits(1)) for port in self.free_ports}
                rows.append((loads, scan_in, mode))
            _, found = self.grade_block(rows, self.open_faults())
            useful = sorted(set(index for index, _ in found.values()))
            self.patterns.extend(rows[index] for index in useful)
            for number in found:
                self.status[number] = "DT"
            for _, members in group:
                for number in members:
                    if self.status.get(number) != "DT":
                        self.status[number] = "cube"

    # untestable faults: in any mode, or only under the at-speed procedure

    def classify_untestable(self):
        """A fault without a test in the window is redundant where the stuck-at fault of its value at
        the pin is, with every input free and every flop, memory input and output observed."""
        model = self.model
        everything = set(model.next.values()) | set(model.memory_inputs) | set(model.outputs.values()) | \
            set(model.reset_next.values()) | set(model.reset_outputs.values())
        numbers = sorted(n for n, state in self.status.items() if state == "untestable")
        for number in self.without_test:
            if self.status.get(number) != "untestable":
                raise Failure(f"{self.faults.name(number)}: detected although no test was possible")
        numbers += [n for n in range(len(self.faults.classes)) if self.targets.kind[n] == NO_SITE
                    and self.status.get(n) is None]
        numbers = sorted(set(numbers))
        started = time.time()
        shown = self.free_detected(numbers, everything)
        self.say(f"untestable in the window: {len(numbers)} faults, {len(shown)} of them shown by free random "
                 f"captures ({time.time() - started:.0f} s)")
        for number in shown:
            self.status[number] = "AU"
        numbers = [n for n in numbers if n not in shown]
        workers = Pool(self.arguments.threads, lambda: TransitionGenerator(model, {}, everything, self.arguments.budget))
        try:
            results = workers.solve([("verdict", self.sites(n)) for n in numbers])
        finally:
            workers.close()
        counts = Counter()
        for number, answer in zip(numbers, results):
            self.status[number] = "UR" if answer == UNTESTABLE else "AU"
            counts[self.status[number]] += 1
        self.say(f"untestable in the window: {counts['UR']} redundant in every mode, {counts['AU'] + len(shown)} only "
                 f"under the at-speed procedure ({time.time() - started:.0f} s)")

    def free_detected(self, numbers, points, blocks=8):
        """Faults whose stuck-at fault of the same value some random capture shows with every input,
        flop and control free and every point observed: these are testable in some mode."""
        model = self.model
        draw = random.Random(self.arguments.seed)
        observed = np.full(len(model.kind), -1, dtype=np.int32)
        for node in points:
            observed[node] = 0
        sources = [node for node in range(len(model.kind)) if model.kind[node] in (SOURCE_PI, SOURCE_STATE)]
        pending = list(numbers)
        shown = set()
        for _ in range(blocks):
            if not pending:
                break
            good = self.base_engine.good({node: word_of([draw.getrandbits(1) for _ in range(64)]) for node in sources})
            detected, _ = self.base_engine.propagate(good, [self.sites(n) for n in pending], observed)
            shown.update(n for n, word in zip(pending, detected) if word)
            pending = [n for n in pending if n not in shown]
        return shown

    # final grading in pattern order

    def regrade(self, first=0, limit=None):
        """The patterns from first on in their final order, graded against the faults that they
        detect or were built for, each fault named by its first strobe. Patterns that detect no fault
        first are dropped, and those over the limit go in order of the faults that they alone keep."""
        started = time.time()
        limit = self.arguments.most_patterns - first if limit is None else limit
        numbers = sorted(n for n, state in self.status.items() if state in ("DT", "cube") and n not in self.detail)
        cubes_left = {n for n in numbers if self.status[n] == "cube"}
        for n in numbers:
            self.status.pop(n)
        survivors = Counter()
        remaining = list(numbers)
        for last in range(len(self.patterns), first, -64):
            block = list(range(max(first, last - 64), last))[::-1]
            _, found = self.grade_block([self.patterns[i] for i in block], remaining)
            survivors.update(block[index] for index, _ in found.values())
            remaining = [n for n in remaining if n not in found]
        self.say(f"reverse grading: {len(survivors)} of {len(self.patterns) - first} patterns detect a fault that no "
                 f"later one does")
        kept = sorted(survivors)
        if len(kept) > limit:
            # Over the limit the patterns go in order of the faults that they alone kept in the
            # reverse pass, so that the cut drops those that add least.
            kept.sort(key=lambda index: -survivors[index])
            self.say(f"pattern limit: {len(kept)} patterns cut to {limit}, the last kept detecting "
                     f"{survivors[kept[limit - 1]]} faults alone")
            kept = kept[:limit]
        patterns = [self.patterns[index] for index in kept]
        frames = self.frames
        responses, activity, found_by = [], [], []
        first_found = Counter()
        detail = {}
        for start in range(0, len(patterns), 64):
            rows = patterns[start:start + 64]
            open_numbers = [n for n in numbers if n not in detail]
            good, found = self.grade_block(rows, open_numbers, ranks=True)
            one, zero = good
            for index, row in enumerate(rows):
                bit = 1 << index

                def level(node):
                    return 1 if int(one[node]) & bit else 0 if int(zero[node]) & bit else None
                response = {}
                launch = capture = 0
                for name in self.flop_names:
                    loaded, after_launch, after_capture = level(frames.states[name]), \
                        level(frames.next[0][name]), level(frames.next[1][name])
                    response[name] = None if name in self.masked else after_capture
                    if name in self.launching:
                        launch += loaded is not None and after_launch is not None and loaded != after_launch
                        capture += after_launch is not None and after_capture is not None and \
                            after_launch != after_capture
                responses.append(response)
                activity.append((launch, capture))
            for number, (index, rank) in found.items():
                chain, bit, _ = self.rank_of[rank]
                detail[number] = (start + index, chain, bit)
                first_found[start + index] += 1
        keep = sorted(first_found)
        renumber = {old: first + new for new, old in enumerate(keep)}
        self.patterns[first:] = [patterns[i] for i in keep]
        self.responses[first:] = [responses[i] for i in keep]
        self.activity[first:] = [activity[i] for i in keep]
        self.first_found[first:] = [first_found[i] for i in keep]
        for number, (pattern, chain, bit) in detail.items():
            self.status[number] = "DT"
            self.detail[number] = f"pattern=pattern_{renumber[pattern]} chain={chain} unload={bit}"
        for number in numbers:
            if number not in self.status and number in cubes_left:
                self.status[number] = "ND"
            elif number not in self.status:
                self.status[number] = "ND"
                self.reason[number] = "detected by a pattern beyond the limit"
        self.say(f"final grading: {len(self.patterns) - first} patterns, each detects a fault first "
                 f"({time.time() - started:.0f} s)")

    # launch on shift, a top-off on the faults that launch on capture left

    def top_off(self):
        """Random launch-on-shift blocks, then the search of the faults with a launch and an open
        path under the shift's levels, within the patterns that launch on capture left of the
        limit. A fault that the round does not detect keeps its class, but an AU fault whose search
        aborted here becomes AB, since no procedure then proves it untestable."""
        self.shifted = set()
        if LAUNCH_SHIFT not in self.modes:
            self.say("launch on shift: not run, the scan enable is not retimed")
            return
        started = time.time()
        first = len(self.patterns)
        limit = self.arguments.most_patterns - first
        if limit <= 0:
            self.say(f"launch on shift: not run, launch on capture took all {first} patterns of the limit")
            return
        targets = [n for n in range(len(self.faults.classes)) if self.status.get(n) in ("AU", "AB", "ND")
                   and self.targets.kind[n] in (LEVEL, PULSE)]
        before = {n: (self.status.pop(n), self.reason.pop(n, None)) for n in targets}
        closed = [n for n in targets if self.targets.kind[n] == LEVEL and not self.open_path(n, LAUNCH_SHIFT)]
        for number in closed:
            self.status[number] = "untestable"
        self.say(f"launch on shift: {len(targets)} faults left by launch on capture, {len(closed)} of them without "
                 f"a launch or an open path under the shift's levels, at most {limit} patterns")
        self.random_phase(LAUNCH_SHIFT)
        self.deterministic_phase(LAUNCH_SHIFT, self.open_faults())
        aborted = {n for n in targets if self.status.get(n) == "AB"}
        for number in targets:
            if self.status.get(number) == "untestable":
                self.status.pop(number)
        self.regrade(first, limit)
        counts = Counter()
        for number in targets:
            if self.status.get(number) == "DT":
                self.shifted.add(number)
                counts["DT"] += 1
                continue
            state, reason = before[number]
            self.reason.pop(number, None)
            if state == "AU" and number in aborted:
                state, reason = "AB", f"aborted search in {LAUNCH_SHIFT} ({self.arguments.retry_budget} conflicts)"
                counts["AU to AB"] += 1
            self.status[number] = state
            if reason:
                self.reason[number] = reason
            counts[state] += 1
        # A fault that no procedure can test must stay undetected by these patterns as well.
        judged = [n for n in range(len(self.faults.classes)) if self.status.get(n) in ("UT", "UU", "UR")]
        for start in range(first, len(self.patterns), 64):
            _, found = self.grade_block(self.patterns[start:start + 64], judged)
            if found:
                number = min(found)
                raise Failure(f"{self.faults.name(number)}: {self.status[number]}, but launch-on-shift pattern "
                              f"pattern_{start + found[number][0]} detects it")
        self.say(f"launch on shift: {len(self.patterns) - first} patterns, {counts['DT']} faults detected, left "
                 + ", ".join(f"{counts[name]} {name}" for name in ("AU", "AB", "ND")) +
                 f", {counts['AU to AB']} of the AB from AU ({time.time() - started:.0f} s)")

    def flags(self):
        """For each pattern, whether it is the first to detect a fault in an SRAM wrapper, a test point
        or the TAP and BIST controls. Without fault dropping nearly every pattern detects some fault
        of each, which would not tell the patterns apart."""
        points = test_point_cells(self.model, self.arguments.test_mode)
        self.pattern_flags = [dict.fromkeys(("sram", "test_point", "control"), 0) for _ in self.patterns]
        counts = Counter()
        for number, (representative, _) in enumerate(self.faults.classes):
            if self.status.get(number) != "DT":
                continue
            fault = self.faults.faults[representative]
            pattern = int(self.detail[number].split()[0][len("pattern=pattern_"):])
            for group, member in (("sram", fault.unit.startswith(SRAM_UNITS)), ("test_point", fault.instance in points),
                                  ("control", fault.unit in CONTROL_UNITS)):
                if member:
                    self.pattern_flags[pattern][group] = 1
                    counts[group] += 1
        self.say("pattern flags: " + ", ".join(f"{sum(flag[group] for flag in self.pattern_flags)} patterns detect "
                                                f"{group} faults first ({counts[group]} faults)"
                                                for group in ("sram", "test_point", "control")))

    # causes of the faults left

    def reach_masks(self):
        """For every base node, the kinds of pin that its fanout reaches, and whether its fanin holds a
        flop that launches or a free input."""
        model = self.model
        kinds = {"CLK": CLOCK, "RESET_B": RESET, "SCD": SHIFT_DATA, "SCE": SCAN_ENABLE, "Q": 0}
        pin_kind = {}
        for name, node in model.next.items():
            captured = CAPTURED if name in self.launching and name not in self.masked else \
                MASKED if name in self.launching else SCAN_ENABLE if name in model.retime_names else HOLDING
            pin_kind[node] = [kinds.get(pin, captured) for pin in model.program[node][0]]
        for node, original in getattr(model, "copy_of", {}).items():
            if original in pin_kind and node not in pin_kind:
                pin_kind[node] = pin_kind[original]
        mask = [0] * len(model.kind)
        for node in model.memory_inputs:
            mask[node] = MEMORY
        for port, node in model.outputs.items():
            mask[node] = OUTPUT
        for node in reversed(model.ordered):
            for target in model.fanout[node]:
                if target in pin_kind:
                    for pin, source in enumerate(model.fanin[target]):
                        if source == node:
                            mask[node] |= pin_kind[target][pin]
                else:
                    mask[node] |= mask[target]
        # fanin: 1 for a flop that launches, 2 for a flop that holds
        launch = [0] * len(model.kind)
        for node in model.ordered:
            kind = model.kind[node]
            if kind == SOURCE_STATE:
                name = model.label[node]
                launch[node] = 1 if name in self.launching or name in model.retime_names and \
                    LAUNCH_SHIFT in self.modes else 2
            elif kind == SOURCE_PI:
                # An input holds its level through the window, a kept scan-in that of its flop's load.
                launch[node] = 0
            elif kind == GATE:
                for source in model.fanin[node]:
                    launch[node] |= launch[source]
        self.pin_kind = pin_kind
        return mask, launch

    def causes(self):
        model = self.model
        mask, launch = self.reach_masks()
        self.groups = {}
        self.areas = defaultdict(set)
        for number in range(len(self.faults.classes)):
            fault = self.faults.faults[self.faults.classes[number][0]]
            reach, fanin = 0, 0
            for node, pin, _ in fault.sites:
                if pin >= 0 and node in self.pin_kind:
                    reach |= self.pin_kind[node][pin]
                    fanin |= launch[model.fanin[node][pin]]
                else:
                    reach |= mask[node]
                    fanin |= launch[node]
            observed = reach & (CAPTURED | MASKED | HOLDING)
            if self.targets.kind[number] == NO_PULSE or observed and not reach & (CAPTURED | MASKED) or \
                    self.targets.kind[number] == LEVEL and observed and fanin == 2:
                self.areas["domains"].add(number)
            if reach & MASKED and not reach & CAPTURED:
                self.areas["crossings"].add(number)
            if ".u_macro" in fault.instance or not observed and reach & MEMORY:
                self.areas["sram"].add(number)
            state = self.status.get(number, "ND")
            if state not in ("AU", "AB", "ND"):
                continue
            if self.reason.get(number):
                group = self.reason[number]
            elif ".u_macro" in fault.instance:
                group = "memory macro pins"
            elif self.targets.kind[number] == PULSE:
                group = "clock pins: the lost pulses reach no compared strobe"
            elif not observed and reach & MEMORY:
                group = "logic that only feeds memory inputs"
            elif not observed and reach & RESET:
                group = "reset paths (rst_n held high)"
            elif not observed and reach & SCAN_ENABLE and not model.retimed:
                group = "scan enable paths (spi_cs_n held low in the window)"
            elif not observed and reach & SCAN_ENABLE and fault.value == 0:
                group = "scan enable paths: slow rises, the enable rises through spi_cs_n"
            elif not observed and reach & SCAN_ENABLE:
                group = "scan enable paths: slow falls not shown by launch on shift"
            elif not observed and reach & SHIFT_DATA:
                group = "scan shift data, unused with the scan enable low"
            elif not observed and reach & OUTPUT:
                group = "outputs, not compared in the at-speed patterns"
            elif not observed and reach & CLOCK:
                group = "clock gate enables"
            elif not observed:
                group = "no observed pin in the fanout"
            elif self.targets.kind[number] == LEVEL and fanin == 0:
                group = "no launch: fed by held inputs alone"
            elif not reach & (CAPTURED | MASKED):
                group = f"{OTHER_DOMAINS}: observed only at flops that do not capture"
            elif not reach & CAPTURED:
                group = "crossings: observed only at masked capture strobes"
            elif self.targets.kind[number] == LEVEL and fanin == 2:
                group = f"{OTHER_DOMAINS}: launched only by flops that do not pulse"
            elif state == "AB":
                group = "aborted search"
            elif state == "ND":
                group = "unknown read data in the way"
            else:
                group = "blocked by test_mode, rst_n and the scan enable held in the window"
            self.groups[number] = group

    # output

    def write(self):
        out = Path(self.arguments.out)
        names = stil.Names(self.model, self.chain_flops, self.length)
        loads = []
        for load, scan_in, _ in self.patterns:
            bits = names.load_bits(load)
            loads.append({c: bits[c][:-1] + str(scan_in[self.scan_in[c]]) if self.scan_in[c] in scan_in else bits[c]
                          for c in bits})
        stil.write_atspeed(out / "oyonnax_atspeed.stil", self, names, loads)
        with open(out / "faults.txt", "w") as handle:
            handle.write("# Collapsed transition faults of the at-speed pattern set, written by atpg/atspeed.py\n")
            handle.write("# fault transition class unit detail (the first strobe that shows a detected fault)\n")
            for number, (representative, _) in enumerate(self.faults.classes):
                fault = self.faults.faults[representative]
                state = self.status.get(number, "ND")
                detail = self.detail[number] if state == "DT" else \
                    (self.groups.get(number) or self.reason.get(number) or "").replace(" ", "_")
                handle.write(f"{fault.instance}/{fault.pin} {TRANSITIONS[fault.value]} {state} {fault.unit} "
                             f"{detail or '-'}\n")
        with open(out / "faults_all.txt", "w") as handle:
            handle.write("# Uncollapsed transition faults with the class of their equivalence class, written by "
                         "atpg/atspeed.py\n")
            handle.write("# fault transition class representative\n")
            for number, fault in enumerate(self.faults.faults):
                group = self.faults.class_of[number]
                representative = self.faults.faults[self.faults.classes[group][0]]
                handle.write(f"{fault.instance}/{fault.pin} {TRANSITIONS[fault.value]} {self.status.get(group, 'ND')} "
                             f"{representative.instance}/{representative.pin}_{TRANSITIONS[representative.value]}\n")
        with open(out / "patterns.txt", "w") as handle:
            handle.write("# At-speed patterns of oyonnax_atspeed.stil, written by atpg/atspeed.py: faults detected "
                         "first, clk flops that toggle at the capture and at the launch pulse, and whether the "
                         "pattern is the first to detect a fault in an SRAM wrapper, a test point or the TAP and BIST "
                         "controls, whether it is launched on shift, and its procedure; the toggles count the flops "
                         "of the clock that pulses\n")
            handle.write("pattern detected capture_toggles launch_toggles sram test_point tap_bist launch_shift "
                         "procedure\n")
            for number, (found, (launch, capture), flags, pattern) in enumerate(zip(
                    self.first_found, self.activity, self.pattern_flags, self.patterns)):
                handle.write(f"pattern_{number} {found} {capture} {launch} {flags['sram']} {flags['test_point']} "
                             f"{flags['control']} {int(pattern[2] == LAUNCH_SHIFT)} {pattern[2]}\n")

    def class_row(self, numbers):
        counts = Counter(self.status.get(n, "ND") for n in numbers)
        uncollapsed = sum(len(self.faults.classes[n][1]) for n in numbers)
        return f"{uncollapsed} {len(numbers)} " + " ".join(str(counts[name]) for name in CLASSES)

    def report(self, elapsed):
        out = Path(self.arguments.out)
        classes = Counter(self.status.get(n, "ND") for n in range(len(self.faults.classes)))
        total = len(self.faults.classes)
        untestable = classes["UT"] + classes["UU"] + classes["UR"]
        by_unit = defaultdict(Counter)
        for number, (representative, _) in enumerate(self.faults.classes):
            by_unit[self.faults.faults[representative].unit][self.status.get(number, "ND")] += 1
        uncollapsed, collapsed = self.faults.counts_by_unit()
        cycles = stil.atspeed_cycles([pattern[2] for pattern in self.patterns], self.length)
        lines = []
        lines.append("Transition-delay coverage of the at-speed pattern set (" +
                     " and ".join(MODE_NAMES[mode] for mode in self.modes) + ")")
        lines.append("")
        lines.append(f"netlist sha256 {self.netlist_sum}")
        lines.append(f"seed {self.arguments.seed}, threads {self.arguments.threads}, run time {elapsed:.0f} s")
        lines.append(f"faults {len(self.faults.faults)} uncollapsed, {total} collapsed")
        for name in CLASSES:
            lines.append(f"class {name} {classes[name]}")
        lines.append(f"fault coverage {100.0 * classes['DT'] / total:.2f}%")
        lines.append(f"transition test coverage {100.0 * classes['DT'] / (total - untestable):.2f}%")
        procedures = Counter(pattern[2] for pattern in self.patterns)
        windows = getattr(self, "domain_found", {})
        lines.append(f"patterns {len(self.patterns)} at-speed patterns and the chain test")
        lines.append(f"procedures {procedures[LAUNCH_CAPTURE]} {LAUNCH_CAPTURE}, {procedures[LAUNCH_SHIFT]} "
                     f"{LAUNCH_SHIFT}" + "".join(f", {procedures[mode]} {mode}" for mode in windows) +
                     f"; DT {classes['DT'] - len(self.shifted) - sum(map(len, windows.values()))} by "
                     f"{LAUNCH_CAPTURE}, {len(self.shifted)} by the {LAUNCH_SHIFT} top-off" +
                     "".join(f", {len(found)} by {mode}" for mode, found in windows.items()))
        lines.append(f"test cycles {cycles}, test time {cycles * 40e-9 * 1e3:.3f} ms at 40 ns")
        pulses = [n for n in range(total) if self.targets.kind[n] == PULSE]
        lines.append(f"clock pins graded as lost pulses {len(pulses)}, DT "
                     f"{sum(1 for n in pulses if self.status.get(n) == 'DT')}")
        lines.append(f"launch and capture {len(self.launching)} flops on {LAUNCH_CLOCK}, "
                     f"{len(self.flop_names) - len(self.launching)} flops hold, {len(self.masked)} capture strobes "
                     f"masked")
        lines.append("")
        lines.append("unit uncollapsed collapsed DT UT UU UR AU AB ND test_coverage")
        for unit in sorted(by_unit):
            counts = by_unit[unit]
            base = collapsed[unit] - counts["UT"] - counts["UU"] - counts["UR"]
            coverage = 100.0 * counts["DT"] / base if base else 100.0
            lines.append(f"{unit} {uncollapsed[unit]} {collapsed[unit]} " +
                         " ".join(str(counts[name]) for name in CLASSES) + f" {coverage:.2f}%")
        heading = "group uncollapsed collapsed DT UT UU UR AU AB ND"
        lines.append("")
        lines.append(f"{OTHER_DOMAINS}: faults whose every observation is at a flop that holds, or whose every launch "
                     f"needs one, and the clock pins that do not pulse")
        lines.append(heading)
        lines.append(f"domains {self.class_row(sorted(self.areas['domains']))}")
        if hasattr(self, "domain_windows"):
            lines.extend(self.domain_windows.report_lines(Counter(self.groups.values())))
        lines.append("")
        masked_by = Counter("reset not held" if name in self.reset_open else "crossing" for name in self.masked)
        lines.append(f"crossings: {masked_by['crossing']} capture strobes masked for a held flop in their input cone "
                     f"({len(self.crossing)} such flops) and {masked_by['reset not held']} for a reset that is not "
                     f"held; the faults observed only there")
        lines.append(heading)
        lines.append(f"crossings {self.class_row(sorted(self.areas['crossings']))}")
        lines.append("")
        lines.append("SRAM boundary: faults on the macros' pins and in logic that only feeds their inputs, with the "
                     "read data unknown in both frames")
        lines.append(heading)
        lines.append(f"sram {self.class_row(sorted(self.areas['sram']))}")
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
        for group, count in sorted(causes.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"cause {count} {group}")
        if self.arguments.reference:
            reference = read_reference(self.arguments.reference)
            here = {"transition test coverage": f"{100.0 * classes['DT'] / (total - untestable):.2f}%",
                    "fault coverage": f"{100.0 * classes['DT'] / total:.2f}%", "patterns": str(len(self.patterns)),
                    "collapsed": str(total), **{name: str(classes[name]) for name in CLASSES}}
            lines.append("")
            lines.append(f"against {reference['name']}: this run, then the reference")
            for key in REFERENCE_FIGURES:
                lines.append(f"against {key} {here[key]} {reference['figures'][key]}")
            for group in sorted(set(causes) | set(reference["causes"]),
                                key=lambda name: (-reference["causes"].get(name, 0), -causes[name], name)):
                lines.append(f"against cause {causes[group]} {reference['causes'].get(group, 0)} {group}")
        (out / "coverage.rpt").write_text("\n".join(lines) + "\n")
        for line in lines:
            self.say(line)


REFERENCE_FIGURES = ("transition test coverage", "fault coverage", "patterns", "collapsed") + CLASSES


def read_reference(path):
    """Figures and causes of an earlier at-speed coverage report, for the comparison."""
    reference = {"name": Path(path).stem.split("_")[0].upper(), "figures": {}, "causes": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("class "):
            reference["figures"][words[1]] = words[2]
        elif line.startswith(("transition test coverage ", "fault coverage ")):
            reference["figures"][line.rsplit(" ", 1)[0]] = words[-1]
        elif line.startswith("patterns "):
            reference["figures"]["patterns"] = words[1]
        elif line.startswith("faults ") and "collapsed" in line:
            reference["figures"]["collapsed"] = words[3]
        elif line.startswith("cause "):
            reference["causes"][" ".join(words[2:])] = int(words[1])
    missing = [key for key in REFERENCE_FIGURES if key not in reference["figures"]]
    if missing or not reference["causes"]:
        raise Failure(f"{path}: no {', '.join(missing) or 'causes'} in the reference report")
    return reference


class Pool(Workers):
    """Solver processes that take calls by method name, dealt as the stuck-at workers deal them."""

    def __init__(self, count, make):
        context = multiprocessing.get_context("fork")
        self.pipes = []
        self.processes = []
        for _ in range(count):
            parent, child = context.Pipe()
            process = context.Process(target=serve_calls, args=(child, make), daemon=True)
            process.start()
            self.pipes.append(parent)
            self.processes.append(process)


def serve_calls(pipe, make):
    generator = make()
    while True:
        jobs = pipe.recv()
        if jobs is None:
            break
        pipe.send([getattr(generator, job[0])(*job[1:]) for job in jobs])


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
    parser.add_argument("--retry-budget", type=int, default=500000, help="conflicts a fault in the second search "
                        "of the aborted ones (0: none)")
    parser.add_argument("--secondary-budget", type=int, default=1000, help="conflicts a fault in the search "
                        "within an earlier cube")
    parser.add_argument("--tries", type=int, default=6, help="earlier cubes of its worker that a fault is tried in")
    parser.add_argument("--compare-crossings", action="store_true", help="compare the capture strobes of the clk "
                        "flops whose input cone reaches a flop that holds, which the at-speed procedure masks")
    parser.add_argument("--most-patterns", type=int, default=4000, help="most at-speed patterns in the set")
    parser.add_argument("--reference", help="an earlier run's at-speed coverage report to compare with")
    parser.add_argument("--retime-start", choices=("procedure", "unknown"), default="procedure",
                        help="the retime flops' level at the launch pulse: the procedure's (0 in launch on capture, 1 "
                        "in launch on shift), or unknown as for other flops outside the chains, for the bad input of "
                        "the generator's test")
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        patterns = AtSpeed(arguments)
        patterns.chain_strobes()
        patterns.structural()
        patterns.random_phase()
        patterns.deterministic_phase()
        patterns.classify_untestable()
        patterns.regrade()
        patterns.top_off()
        patterns.domain_windows = DomainWindows(patterns)
        patterns.domain_windows.run()
        patterns.flags()
        patterns.causes()
        patterns.write()
        patterns.report(time.time() - started)
    except (Failure, OSError, ValueError, KeyError, EOFError) as failure:
        print(f"atspeed: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
