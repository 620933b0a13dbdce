"""The pattern set in STIL (IEEE 1450) with the tester timing of the test procedure."""

SETUP_CYCLES = 3
END_CYCLES = 3


def shift_sources(flops, cycles):
    """Where each flop's bit comes from after 'cycles' shift cycles: the number of the cycle whose
    scan-in bit it holds (1-based; 0 or less is a cycle before the shift), or ('flop', i) for a value
    held before the shift. A rising-edge flop at the scan-in takes the level of the cycle before, as
    the scan-in changes 5 ns after the rising edge; a falling-edge flop takes its own cycle's."""
    state = [("flop", i) for i in range(len(flops))]
    for k in range(1, cycles + 1):
        for edge, applied in (("rise", k - 1), ("fall", k)):
            for i in range(len(flops) - 1, -1, -1):
                if flops[i][1] == edge:
                    state[i] = state[i - 1] if i > 0 else applied
    return state


def load_length(chains):
    """Shift cycles that load every flop of every chain from scan-in bits of the load itself."""
    cycles = max(len(flops) for flops in chains.values())
    while any(not isinstance(source, int) or source < 1
              for flops in chains.values() for source in shift_sources(flops, cycles)):
        cycles += 1
    return cycles


# The memory capture's pulses: a write, a second write and a read, then the capture. Five pulses
# made the search abort on most address faults.
MEMORY_PULSES = 4


def test_cycles(patterns, length, memory=0):
    return SETUP_CYCLES + 2 * length + patterns * (length + 2) + memory * (MEMORY_PULSES - 1) + length + END_CYCLES


class Names:
    """Per chain, the scan-in bits that load a pattern and the flop that each unload strobe shows."""

    def __init__(self, model, chain_flops, length):
        self.chains = chain_flops
        self.length = length
        self.sources = {c: shift_sources(flops, length) for c, flops in chain_flops.items()}
        # unload: strobe 0 is the capture strobe, strobe j the one of shift cycle j
        self.unload = {}
        for c, flops in chain_flops.items():
            shows = [("flop", len(flops) - 1)]
            for j in range(1, length + 1):
                source = shift_sources(flops, j)[-1]
                shows.append(source if isinstance(source, tuple) else None)
            self.unload[c] = shows

    def load_bits(self, loads):
        bits = {}
        for c, flops in self.chains.items():
            row = ["0"] * self.length
            for (name, _), source in zip(flops, self.sources[c]):
                row[source - 1] = str(loads[name])
            bits[c] = "".join(row)
        return bits

    def unload_strobes(self, response):
        """'H', 'L' or 'X' for the capture strobe and for each shift cycle of the next load."""
        strobes = {}
        for c, flops in self.chains.items():
            row = []
            for shown in self.unload[c]:
                if shown is None:
                    row.append("X")
                    continue
                value = response[flops[shown[1]][0]]
                row.append("X" if value is None else "H" if value else "L")
            strobes[c] = "".join(row)
        return strobes


def enable_levels(length, procedure):
    """spi_cs_n in each shift cycle of a load, by the procedure that follows it. It falls at 25 ns
    of the second-last cycle before a capture, so that the last shift edge sets every retime flop
    low, and of the last cycle before launch_shift, whose launch pulse is one more shift."""
    if procedure in ("capture", "memory", "memory_capture", "launch_capture", "launch_capture_rx",
                     "launch_capture_tck"):
        return "1" * (length - 2) + "00"
    if procedure == "launch_shift":
        return "1" * (length - 1) + "0"
    return "1" * length


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def wrap(text, indent, width=96):
    return ("\n" + " " * indent).join(text[i:i + width] for i in range(0, len(text), width))


def write(path, patterns, names, loads):
    length = names.length
    CLOCKS, DATA, OUTPUTS = patterns.clocks, patterns.data_pins, patterns.outputs
    SCAN_IN, SCAN_OUT = patterns.scan_in, patterns.scan_out
    reset, test_mode, scan_enable = patterns.controls
    CONTROL = [reset, test_mode, scan_enable]
    chains = len(SCAN_IN)
    lines = []
    add = lines.append
    add("STIL 1.0;")
    add("")
    add("Header {")
    add('  Title "Oyonnax-TCM stuck-at scan patterns";')
    add(f'  Source "netlist sha256 {patterns.netlist_sum}";')
    resets = sum(1 for pattern in patterns.patterns if pattern[2] == "reset")
    memories = sum(1 for pattern in patterns.patterns if pattern[2] == "memory")
    add(f"  Ann {{* written by atpg/atpg.py, seed {patterns.arguments.seed}; {len(patterns.patterns)} capture "
        f"patterns after the chain test, {resets} of them reset captures and {memories} memory captures; "
        f"load {length} shift cycles *}}")
    add("}")
    add("")
    add("Signals {")
    for name in CLOCKS + CONTROL + DATA:
        add(f'  "{name}" {"InOut" if name in patterns.model.outputs else "In"};')
    for name in OUTPUTS:
        add(f'  "{name}" Out;')
    add("}")
    add("")
    add("SignalGroups {")
    add(f"  \"clocks\" = '{quoted(CLOCKS)}';")
    add(f"  \"_pi\" = '{quoted(CONTROL + DATA)}';")
    add(f"  \"_data\" = '{quoted(DATA)}';")
    add(f"  \"_si\" = '{quoted(SCAN_IN)}';")
    add(f"  \"_po\" = '{quoted(OUTPUTS)}';")
    add(f"  \"_so\" = '{quoted(SCAN_OUT)}';")
    if len(OUTPUTS) > len(SCAN_OUT):
        add(f"  \"_xo\" = '{quoted([name for name in OUTPUTS if name not in SCAN_OUT])}';")
    add("}")
    add("")
    add("Timing {")
    add('  WaveformTable "tester" {')
    add("    Period '40ns';")
    add("    Waveforms {")
    add("      \"clocks\" { 01P { '0ns' D/U/U; '20ns' D/U/D; } }")
    add(f"      \"{scan_enable}\" {{ 01 {{ '25ns' D/U; }} }}")
    add(f"      \"{reset}\" {{ 01 {{ '5ns' D/U; }} }}")
    add(f"      \"{test_mode}\" {{ 01 {{ '5ns' D/U; }} }}")
    add("      \"_data\" { 01 { '5ns' D/U; } }")
    add("      \"_po\" { LHX { '0ns' X; '30ns' L/H/X; } }")
    add("    }")
    add("  }")
    add("}")
    add("")
    add("ScanStructures {")
    for c, flops in sorted(names.chains.items()):
        add(f'  ScanChain "chain{c}" {{')
        add(f"    ScanLength {len(flops)};")
        add(f'    ScanIn "{SCAN_IN[c]}";')
        add(f'    ScanOut "{SCAN_OUT[c]}";')
        add("    ScanCells")
        for name, _ in flops:
            add(f'      "{name}"')
        add("    ;")
        add("  }")
    add("}")
    add("")
    add('PatternBurst "scan_burst" { PatList { "scan"; } }')
    add('PatternExec { PatternBurst "scan_burst"; }')
    add("")
    quiet = "0" * len(DATA)
    masked = "X" * len(OUTPUTS)
    add("Procedures {")
    add('  "test_setup" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={"0" * len(CLOCKS)}; "{test_mode}"=1; "{scan_enable}"=1; "{reset}"=1; "_data"={quiet}; "_po"={masked}; }}')
    add(f'    V {{ "{reset}"=0; }}')
    add(f'    V {{ "{reset}"=1; }}')
    add("  }")
    add('  "load_unload" {')
    add('    W "tester";')
    add(f'    C {{ "clocks"={"0" * len(CLOCKS)}; "{test_mode}"=1; "{reset}"=1; "{scan_enable}"=1; "_data"={quiet}; "_po"={masked}; }}')
    shift = " ".join(f'"{name}"=#;' for name in SCAN_IN + SCAN_OUT + [scan_enable])
    add(f'    Shift {{ V {{ {shift} "clocks"={"P" * len(CLOCKS)}; }} }}')
    add("  }")
    add('  "capture" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={"0" * len(CLOCKS)}; "_data"=#; "{scan_enable}"=0; "_po"=#; }}')
    # the output strobes of the first cycle would hold into the second
    others = f'"_xo"={"X" * (len(OUTPUTS) - len(SCAN_OUT))}; ' if len(OUTPUTS) > len(SCAN_OUT) else ""
    add(f'    V {{ "clocks"={"P" * len(CLOCKS)}; "{scan_enable}"=1; {others}"_so"=#; }}')
    add("  }")
    add('  "memory_capture" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={"0" * len(CLOCKS)}; "_data"=#; "{scan_enable}"=0; "_po"={masked}; }}')
    for _ in range(MEMORY_PULSES - 1):
        add(f'    V {{ "clocks"={"P" * len(CLOCKS)}; }}')
    add(f'    V {{ "clocks"={"P" * len(CLOCKS)}; "{scan_enable}"=1; {others}"_so"=#; }}')
    add("  }")
    add('  "reset_capture" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={"0" * len(CLOCKS)}; "_data"=#; "{reset}"=0; "_po"={masked}; }}')
    add(f'    V {{ "{reset}"=1; "_po"=#; }}')
    add("  }")
    add('  "test_end" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={"0" * len(CLOCKS)}; "{reset}"=0; "_po"={masked}; }}')
    add(f'    V {{ "{test_mode}"=0; }}')
    add(f'    V {{ "{reset}"=1; }}')
    add("  }")
    add("}")
    add("")
    add('Pattern "scan" {')
    add('  W "tester";')
    add('  Call "test_setup";')

    def call(label, scan_in, scan_out, procedure=None):
        head = f'  "{label}": ' if label else "  "
        add(head + 'Call "load_unload" {')
        for c in range(chains):
            add(f'    "{SCAN_IN[c]}"=')
            add("      " + wrap(scan_in[c], 6) + ";")
        for c in range(chains):
            add(f'    "{SCAN_OUT[c]}"=')
            add("      " + wrap(scan_out[c], 6) + ";")
        add(f'    "{scan_enable}"=')
        add("      " + wrap(enable_levels(length, procedure), 6) + ";")
        add("  }")

    # chain test: the fault-free strobes of the generator's shift run
    cycles, expect_one, expect_zero = patterns.chain_expect
    for label in ("chain_test", "chain_test_unload"):
        scan_in = {c: "" for c in range(chains)}
        scan_out = {c: "" for c in range(chains)}
        for index, (name, k, pins, _) in enumerate(cycles):
            if name != label:
                continue
            for c in range(chains):
                scan_in[c] += str(pins[SCAN_IN[c]])
                one, zero = int(expect_one[index + 1, c]), int(expect_zero[index + 1, c])
                scan_out[c] += "H" if one else "L" if zero else "X"
        call(label, scan_in, scan_out)

    def level(value):
        return "X" if value is None else "H" if value else "L"

    previous = None
    for number, (load, (_, data, procedure)) in enumerate(zip(loads, patterns.patterns)):
        scan_out = {c: "X" * length for c in range(chains)} if previous is None else \
            {c: previous[c][1:] for c in range(chains)}
        call(f"pattern_{number}", load, scan_out, procedure)
        response = patterns.responses[number]
        strobes = names.unload_strobes(response)
        first = "".join(strobes[c][0] for c in range(chains))
        outputs = response["outputs"]
        levels = "".join(str(data[port]) for port in DATA)
        if procedure == "memory":
            add(f'  Call "memory_capture" {{ "_data"={levels}; "_so"={first}; }}')
        elif procedure == "reset":
            shown = "".join(strobes[SCAN_OUT.index(port)][0] if port in SCAN_OUT else level(outputs.get(port))
                            for port in OUTPUTS)
            add(f'  Call "reset_capture" {{ "_data"={levels}; "_po"={shown}; }}')
        else:
            shown = "".join(level(outputs.get(port)) for port in OUTPUTS)
            add(f'  Call "capture" {{ "_data"={levels}; "_po"={shown}; "_so"={first}; }}')
        previous = strobes
    scan_out = {c: "X" * length for c in range(chains)} if previous is None else {c: previous[c][1:] for c in range(chains)}
    call("unload", {c: "0" * length for c in range(chains)}, scan_out)
    add('  Call "test_end";')
    add("}")
    path.write_text("\n".join(lines) + "\n")


# The at-speed window after the load: two cycles with the clocks low, the launch and capture pulses,
# and the first unload strobe.
LAUNCH_CAPTURE, LAUNCH_SHIFT = "launch_capture", "launch_shift"
LAUNCH_CAPTURE_CYCLES = 4
LAUNCH_EDGES = ("10ns", "13.636ns", "17.272ns", "20.908ns")

# The rx_clk and tck windows, with clk held: rx_clk's pair at its 10 ns period in its own timing
# set, and tck's pair as two tester cycles that pulse tck alone.
LAUNCH_CAPTURE_RX, LAUNCH_CAPTURE_TCK = "launch_capture_rx", "launch_capture_tck"
DOMAIN_PROCEDURES = {"rx_clk": LAUNCH_CAPTURE_RX, "jtag_tck": LAUNCH_CAPTURE_TCK}
RX_EDGES = ("10ns", "15ns", "20ns", "25ns")
WINDOW_CYCLES = {LAUNCH_CAPTURE: LAUNCH_CAPTURE_CYCLES, LAUNCH_SHIFT: LAUNCH_CAPTURE_CYCLES,
                 LAUNCH_CAPTURE_RX: LAUNCH_CAPTURE_CYCLES, LAUNCH_CAPTURE_TCK: LAUNCH_CAPTURE_CYCLES + 1}


def atspeed_cycles(patterns, length):
    """Test cycles of the at-speed set; patterns is a count of four-cycle windows or the list of
    the patterns' procedures."""
    windows = patterns * LAUNCH_CAPTURE_CYCLES if isinstance(patterns, int) else \
        sum(WINDOW_CYCLES[procedure] for procedure in patterns)
    count = patterns if isinstance(patterns, int) else len(patterns)
    return SETUP_CYCLES + 2 * length + count * length + windows + length + END_CYCLES


def write_atspeed(path, patterns, names, loads):
    """The at-speed set: the stuck-at file's signals, tester timing, chain test, setup and shift,
    with each load followed by the launch_capture procedure."""
    length = names.length
    CLOCKS, DATA, OUTPUTS = patterns.clocks, patterns.data_pins, patterns.outputs
    SCAN_IN, SCAN_OUT = patterns.scan_in, patterns.scan_out
    reset, test_mode, scan_enable = patterns.controls
    CONTROL = [reset, test_mode, scan_enable]
    launch_clock = patterns.launch_clock
    chains = len(SCAN_IN)
    lines = []
    add = lines.append
    add("STIL 1.0;")
    add("")
    add("Header {")
    add('  Title "Oyonnax-TCM at-speed scan patterns";')
    add(f'  Source "netlist sha256 {patterns.netlist_sum}";')
    shifted = sum(1 for pattern in patterns.patterns if pattern[2] == LAUNCH_SHIFT)
    kinds = [pattern[2] for pattern in patterns.patterns]
    domains = {procedure: kinds.count(procedure) for procedure in DOMAIN_PROCEDURES.values()}
    add(f"  Ann {{* written by atpg/atspeed.py, seed {patterns.arguments.seed}; {len(patterns.patterns)} at-speed "
        f"patterns (transition faults) after the chain test, {kinds.count(LAUNCH_CAPTURE)} launch on capture, "
        f"then {shifted} launch on shift, {domains[LAUNCH_CAPTURE_RX]} rx_clk and {domains[LAUNCH_CAPTURE_TCK]} "
        f"jtag_tck launch on capture; load {length} shift cycles at 40 ns; launch_capture and launch_shift: "
        f"one dead cycle after the load, then {launch_clock} pulses at {LAUNCH_EDGES[0]} and {LAUNCH_EDGES[2]} "
        f"(7.272 ns apart) with the other clocks low, and the first unload strobe at 30 ns of the next cycle; "
        f"launch_capture_rx: rx_clk pulses at {RX_EDGES[0]} and {RX_EDGES[2]} (10 ns apart); launch_capture_tck: "
        f"jtag_tck pulses in two tester cycles (40 ns apart); {scan_enable} falls at 25 ns of the second-last "
        f"shift cycle before launch_capture, launch_capture_rx and launch_capture_tck and of the last before "
        f"launch_shift *}}")
    add("}")
    add("")
    add("Signals {")
    for name in CLOCKS + CONTROL + DATA:
        add(f'  "{name}" {"InOut" if name in patterns.model.outputs else "In"};')
    for name in OUTPUTS:
        add(f'  "{name}" Out;')
    add("}")
    add("")
    add("SignalGroups {")
    add(f"  \"clocks\" = '{quoted(CLOCKS)}';")
    add(f"  \"_pi\" = '{quoted(CONTROL + DATA)}';")
    add(f"  \"_data\" = '{quoted(DATA)}';")
    add(f"  \"_si\" = '{quoted(SCAN_IN)}';")
    add(f"  \"_po\" = '{quoted(OUTPUTS)}';")
    add(f"  \"_so\" = '{quoted(SCAN_OUT)}';")
    others = [name for name in OUTPUTS if name not in SCAN_OUT]
    if others:
        add(f"  \"_xo\" = '{quoted(others)}';")
    add("}")
    add("")
    held = [(f'"{scan_enable}"', "25ns"), (f'"{reset}"', "5ns"), (f'"{test_mode}"', "5ns"), ('"_data"', "5ns")]
    add("Timing {")
    add('  WaveformTable "tester" {')
    add("    Period '40ns';")
    add("    Waveforms {")
    add("      \"clocks\" { 01P { '0ns' D/U/U; '20ns' D/U/D; } }")
    for signal, edge in held:
        add(f"      {signal} {{ 01 {{ '{edge}' D/U; }} }}")
    add("      \"_po\" { LHX { '0ns' X; '30ns' L/H/X; } }")
    add("    }")
    add("  }")
    add('  WaveformTable "atspeed" {')
    add("    Period '40ns';")
    add("    Waveforms {")
    rise, fall, second_rise, second_fall = LAUNCH_EDGES
    add(f"      \"{launch_clock}\" {{ 0 {{ '0ns' D; }} T {{ '0ns' D; '{rise}' U; '{fall}' D; '{second_rise}' U; "
        f"'{second_fall}' D; }} }}")
    for clock in CLOCKS:
        if clock != launch_clock:
            add(f"      \"{clock}\" {{ 0 {{ '0ns' D; }} }}")
    for signal, edge in held:
        add(f"      {signal} {{ 01 {{ '{edge}' D/U; }} }}")
    add("      \"_po\" { X { '0ns' X; } }")
    add("    }")
    add("  }")
    if LAUNCH_CAPTURE_RX in kinds:
        add('  WaveformTable "atspeed_rx" {')
        add("    Period '40ns';")
        add("    Waveforms {")
        rise, fall, second_rise, second_fall = RX_EDGES
        add(f"      \"rx_clk\" {{ 0 {{ '0ns' D; }} T {{ '0ns' D; '{rise}' U; '{fall}' D; '{second_rise}' U; "
            f"'{second_fall}' D; }} }}")
        for clock in CLOCKS:
            if clock != "rx_clk":
                add(f"      \"{clock}\" {{ 0 {{ '0ns' D; }} }}")
        for signal, edge in held:
            add(f"      {signal} {{ 01 {{ '{edge}' D/U; }} }}")
        add("      \"_po\" { X { '0ns' X; } }")
        add("    }")
        add("  }")
    add("}")
    add("")
    add("ScanStructures {")
    for c, flops in sorted(names.chains.items()):
        add(f'  ScanChain "chain{c}" {{')
        add(f"    ScanLength {len(flops)};")
        add(f'    ScanIn "{SCAN_IN[c]}";')
        add(f'    ScanOut "{SCAN_OUT[c]}";')
        add("    ScanCells")
        for name, _ in flops:
            add(f'      "{name}"')
        add("    ;")
        add("  }")
    add("}")
    add("")
    add('PatternBurst "scan_burst" { PatList { "scan"; } }')
    add('PatternExec { PatternBurst "scan_burst"; }')
    add("")
    quiet = "0" * len(DATA)
    masked = "X" * len(OUTPUTS)
    low = "0" * len(CLOCKS)
    add("Procedures {")
    add('  "test_setup" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={low}; "{test_mode}"=1; "{scan_enable}"=1; "{reset}"=1; "_data"={quiet}; "_po"={masked}; }}')
    add(f'    V {{ "{reset}"=0; }}')
    add(f'    V {{ "{reset}"=1; }}')
    add("  }")
    add('  "load_unload" {')
    add('    W "tester";')
    add(f'    C {{ "clocks"={low}; "{test_mode}"=1; "{reset}"=1; "{scan_enable}"=1; "_data"={quiet}; "_po"={masked}; }}')
    shift = " ".join(f'"{name}"=#;' for name in SCAN_IN + SCAN_OUT + [scan_enable])
    add(f'    Shift {{ V {{ {shift} "clocks"={"P" * len(CLOCKS)}; }} }}')
    add("  }")
    # The two procedures share their vectors. The loads differ: before launch_shift the retime
    # flops still hold the enable high at the launch pulse, which then shifts once more.
    for procedure in (LAUNCH_CAPTURE, LAUNCH_SHIFT):
        add(f'  "{procedure}" {{')
        add('    W "tester";')
        add(f'    V {{ "clocks"={low}; "{scan_enable}"=0; "_po"={masked}; }}')
        add("    V { }")
        add('    W "atspeed";')
        still = " ".join(f'"{clock}"=0;' for clock in CLOCKS if clock != launch_clock)
        add(f'    V {{ "{launch_clock}"=T; {still} }}')
        add('    W "tester";')
        unmasked = f'"_xo"={"X" * len(others)}; ' if others else ""
        add(f'    V {{ "clocks"={low}; "{scan_enable}"=1; {unmasked}"_so"=#; }}')
        add("  }")
    write_domain_procedures(add, CLOCKS, scan_enable, masked, unmasked, kinds)
    add('  "test_end" {')
    add('    W "tester";')
    add(f'    V {{ "clocks"={low}; "{reset}"=0; "_po"={masked}; }}')
    add(f'    V {{ "{test_mode}"=0; }}')
    add(f'    V {{ "{reset}"=1; }}')
    add("  }")
    add("}")
    add("")
    add('Pattern "scan" {')
    add('  W "tester";')
    add('  Call "test_setup";')

    def call(label, scan_in, scan_out, procedure=None):
        head = f'  "{label}": ' if label else "  "
        add(head + 'Call "load_unload" {')
        for c in range(chains):
            add(f'    "{SCAN_IN[c]}"=')
            add("      " + wrap(scan_in[c], 6) + ";")
        for c in range(chains):
            add(f'    "{SCAN_OUT[c]}"=')
            add("      " + wrap(scan_out[c], 6) + ";")
        add(f'    "{scan_enable}"=')
        add("      " + wrap(enable_levels(length, procedure), 6) + ";")
        add("  }")

    cycles, expect_one, expect_zero = patterns.chain_expect
    for label in ("chain_test", "chain_test_unload"):
        scan_in = {c: "" for c in range(chains)}
        scan_out = {c: "" for c in range(chains)}
        for index, (name, k, pins, _) in enumerate(cycles):
            if name != label:
                continue
            for c in range(chains):
                scan_in[c] += str(pins[SCAN_IN[c]])
                one, zero = int(expect_one[index + 1, c]), int(expect_zero[index + 1, c])
                scan_out[c] += "H" if one else "L" if zero else "X"
        call(label, scan_in, scan_out)

    previous = None
    for number, (load, pattern) in enumerate(zip(loads, patterns.patterns)):
        scan_out = {c: "X" * length for c in range(chains)} if previous is None else \
            {c: previous[c][1:] for c in range(chains)}
        procedure = pattern[2]
        call(f"pattern_{number}", load, scan_out, procedure)
        strobes = names.unload_strobes(patterns.responses[number])
        first = "".join(strobes[c][0] for c in range(chains))
        add(f'  Call "{procedure}" {{ "_so"={first}; }}')
        previous = strobes
    scan_out = {c: "X" * length for c in range(chains)} if previous is None else {c: previous[c][1:] for c in range(chains)}
    call("unload", {c: "0" * length for c in range(chains)}, scan_out)
    add('  Call "test_end";')
    add("}")
    path.write_text("\n".join(lines) + "\n")


def write_domain_procedures(add, clocks, scan_enable, masked, unmasked, used):
    """launch_capture_rx and launch_capture_tck, where a pattern calls them: launch_capture's
    first, second and last vectors around rx_clk's pair in atspeed_rx, or around two tester cycles
    in which tck alone pulses."""
    low = "0" * len(clocks)
    for clock, procedure in DOMAIN_PROCEDURES.items():
        if procedure not in used:
            continue
        add(f'  "{procedure}" {{')
        add('    W "tester";')
        add(f'    V {{ "clocks"={low}; "{scan_enable}"=0; "_po"={masked}; }}')
        add("    V { }")
        if procedure == LAUNCH_CAPTURE_RX:
            add('    W "atspeed_rx";')
            still = " ".join(f'"{other}"=0;' for other in clocks if other != clock)
            add(f'    V {{ "{clock}"=T; {still} }}')
            add('    W "tester";')
        else:
            pulse = "".join("P" if other == clock else "0" for other in clocks)
            add(f'    V {{ "clocks"={pulse}; }}')
            add(f'    V {{ "clocks"={pulse}; }}')
        add(f'    V {{ "clocks"={low}; "{scan_enable}"=1; {unmasked}"_so"=#; }}')
        add("  }")
