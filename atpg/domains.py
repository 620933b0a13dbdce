"""Pulse pairs of the rx_clk and tck domains with clk held, a top-off on the faults that launch on
capture and launch on shift left."""

import time
from collections import Counter

from model import Failure
from stil import DOMAIN_PROCEDURES
from transition import LEVEL, PULSE, chain_clocks

OTHER_DOMAINS = "rx_clk and tck domains"
STILL_CLOCKS = f"{OTHER_DOMAINS}: clock pins that do not pulse in the window"
# the clock pins that no window pulses, behind a clock gate that the window holds closed
NO_WINDOW = "clock pins that pulse in no window"


class DomainWindows:
    """Each domain's window on the at-speed set: its own two frames, in which that clock alone
    pulses, replace clk's for the round and are put back after it, so that the causes and the
    report still see clk's window."""

    def __init__(self, patterns):
        self.patterns = patterns
        listed = set(chain_clocks(patterns.arguments.chains).values())
        self.clocks = [clock for clock in DOMAIN_PROCEDURES
                       if clock in patterns.model.clock_source and clock in listed]
        self.rows = []
        self.found = {}

    def run(self):
        patterns = self.patterns
        patterns.causes()
        self.before_row = patterns.class_row(sorted(patterns.areas["domains"]))
        self.before_causes = Counter(patterns.groups.values())
        for clock in self.clocks:
            self.window(clock)
        patterns.domain_found = self.found
        if self.clocks:
            for number, reason in patterns.reason.items():
                if reason == STILL_CLOCKS:
                    patterns.reason[number] = NO_WINDOW

    def window(self, clock):
        patterns = self.patterns
        saved = dict(vars(patterns))
        patterns.prepare_window(clock)
        changed = [key for key, value in vars(patterns).items() if key not in saved or value is not saved[key]]
        try:
            self.top_off(clock, DOMAIN_PROCEDURES[clock])
        finally:
            for key in changed:
                if key in saved:
                    setattr(patterns, key, saved[key])
                else:
                    delattr(patterns, key)

    def top_off(self, clock, mode):
        """Random blocks of the window, then the search of the faults with a launch and an open path
        in it, within what the earlier procedures left of the pattern limit. A fault left keeps its
        class, but an AU fault whose search aborted here becomes AB, as in launch on shift."""
        patterns = self.patterns
        started = time.time()
        first = len(patterns.patterns)
        limit = patterns.arguments.most_patterns - first
        row = {"mode": mode, "clock": clock, "flops": len(patterns.launching), "masked": len(patterns.masked),
               "crossings": len(patterns.crossing), "reset": len(patterns.reset_open)}
        self.found[mode] = set()
        if limit <= 0:
            patterns.say(f"{mode}: not run, the earlier procedures took all {first} patterns of the limit")
            self.rows.append({**row, "patterns": 0, "targets": 0, "closed": 0, **dict.fromkeys(("DT", "AU", "AB",
                                                                                               "ND"), 0)})
            return
        kinds = patterns.targets.kind
        targets = [n for n in range(len(patterns.faults.classes)) if patterns.status.get(n) in ("AU", "AB", "ND")
                   and kinds[n] in (LEVEL, PULSE)]
        before = {n: (patterns.status.pop(n), patterns.reason.pop(n, None)) for n in targets}
        closed = [n for n in targets if kinds[n] == LEVEL and not patterns.open_path(n, mode)]
        for number in closed:
            patterns.status[number] = "untestable"
        patterns.say(f"{mode}: {len(targets)} faults left, {len(closed)} of them without a launch or an open path "
                     f"with {clock} alone pulsing, at most {limit} patterns")
        patterns.random_phase(mode)
        patterns.deterministic_phase(mode, patterns.open_faults())
        aborted = {n for n in targets if patterns.status.get(n) == "AB"}
        for number in targets:
            if patterns.status.get(number) == "untestable":
                patterns.status.pop(number)
        patterns.regrade(first, limit)
        counts = Counter()
        for number in targets:
            if patterns.status.get(number) == "DT":
                self.found[mode].add(number)
                counts["DT"] += 1
                continue
            state, reason = before[number]
            patterns.reason.pop(number, None)
            if state == "AU" and number in aborted:
                state, reason = "AB", f"aborted search in {mode} ({patterns.arguments.retry_budget} conflicts)"
            elif kinds[number] == PULSE and state == "AU":
                reason = f"{OTHER_DOMAINS}: clock pins whose lost pulses in {mode} reach no compared strobe"
            patterns.status[number] = state
            if reason:
                patterns.reason[number] = reason
            counts[state] += 1
        judged = [n for n in range(len(patterns.faults.classes)) if patterns.status.get(n) in ("UT", "UU", "UR")]
        for start in range(first, len(patterns.patterns), 64):
            _, found = patterns.grade_block(patterns.patterns[start:start + 64], judged)
            if found:
                number = min(found)
                raise Failure(f"{patterns.faults.name(number)}: {patterns.status[number]}, but {mode} pattern "
                              f"pattern_{start + found[number][0]} detects it")
        self.rows.append({**row, "patterns": len(patterns.patterns) - first, "targets": len(targets),
                          "closed": len(closed), **{name: counts[name] for name in ("DT", "AU", "AB", "ND")}})
        patterns.say(f"{mode}: {len(patterns.patterns) - first} patterns, {counts['DT']} faults detected, left "
                     + ", ".join(f"{counts[name]} {name}" for name in ("AU", "AB", "ND")) +
                     f" ({time.time() - started:.0f} s)")

    def report_lines(self, causes):
        """The domain rows before the windows, each window's figures, and the domain causes before
        and after."""
        lines = [f"domains_before {self.before_row}", ""]
        lines.append(f"domain windows: each domain's clock alone pulses, {', '.join(self.clocks) or 'none'}, after "
                     f"launch on shift; the faults left by the earlier procedures are its targets")
        lines.append("window clock flops masked crossings reset_not_held patterns targets closed DT AU AB ND")
        for row in self.rows:
            lines.append(" ".join(str(row[key]) for key in ("mode", "clock", "flops", "masked", "crossings", "reset",
                                                           "patterns", "targets", "closed", "DT", "AU", "AB", "ND")))
        lines.append("")
        lines.append("domain causes: faults after the windows, then before")
        for group in sorted(set(causes) | set(self.before_causes), key=lambda name: (-self.before_causes[name], name)):
            if group.startswith(OTHER_DOMAINS) or group == NO_WINDOW:
                lines.append(f"domain cause {causes[group]} {self.before_causes[group]} {group}")
        return lines
