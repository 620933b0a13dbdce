Release notes
=============

Release 4.0
-----------

Release 4.0 of Oyonnax-TCM is built on release 3.3's outline, pads and die,
with release 3.3's RTL but for the input FIFO's reset. Its transition-delay
test reaches the specification's 85%: the scan enable is retimed on ``clk``
in each chain's band, so launch-on-shift patterns can test the enable's fall
at speed, and pulse pairs of ``rx_clk`` and ``tck`` test their own logic.
The spare clusters and revision bits are ready for metal-only revisions.
Each side of the FIFO leaves reset on its own clock. The layout of run R32
passes sign-off on ``signoff/oyonnax.toml`` with the locked limits of five
modes and the locked bench, but its release run lacks the steps listed
below, so release 4.0 is not released yet and has no tag.

What changed
~~~~~~~~~~~~

* The scan stage adds a retime flop and a gate in each chain's band, and a
  latch for chain 7's falling-edge TAP flops. The enable rises with
  ``spi_cs_n`` and falls one clock edge after it, so each load carries the
  pin as data and takes it low in its last one or two cycles. Each clock
  gate takes the enable of the band that holds most of its flops.
* ``constraints/atspeed.sdc`` times the trees in the window, declares
  ``rx_clk`` at 10 ns and ``tck`` at 40 ns as their windows pulse them, holds
  every input with a tester budget through each window, and bounds the
  enables' paths into ``rx_clk`` and ``tck`` flops.
* The generator models the retime flops at their known levels and adds
  launch-on-shift patterns, then the ``rx_clk`` and ``tck`` windows, as
  top-offs after launch on capture. The STIL files carry ``spi_cs_n`` in the
  ``Shift`` and the procedures ``launch_shift``, ``launch_capture_rx`` and
  ``launch_capture_tck``, with the timing set ``atspeed_rx``.
* The pattern bench asserts the enable at every shift and capture edge
  (``scan_enable_at_shift``, ``scan_enable_at_capture``) and drives the new
  windows. The scan flush, the scan-enable check, the chain checks and a
  one-band unit bench follow the retimed enable, with bad inputs for a late
  enable, a retime flop in a chain and a flop on another band's tree.
* ``make patterns`` runs as one make with ``-j``: each check waits for the
  set and the runs it reads, and sum files are written apart.
* Every spare cluster holds an antenna diode and a delay cell, and each
  revision bit's ties stand above and below the cell that reads it, beside
  its IDCODE register under placement blockages, so a flip changes one Via1
  and a few um of Metal2. The spare check and the metal ECO's route check
  hold both.
* ``make enable-timing`` reports the trees' worst paths in ``atspeed`` and
  from the pad in shift.
* The FIFO's write side, its storage and the read pointer's synchronizer
  take the ``rx_clk`` reset alone, and its read side the datapath reset
  alone, where both sides took both. Symbol 0 is then the third ``rx_clk``
  edge's symbol whenever the ``clk`` side leaves reset (DR-75). The two
  cross-clock reset bounds of ``constraints/reset.sdc`` and their crossing
  waiver are gone, and a unit bench of the FIFO (``make unit``) runs it with
  the ``clk`` side's reset up to 7.0 ns late.
* The scan stage puts every falling-edge register into chain 7, whatever
  band its place falls in.
* The trial metal ECO's sign-off configuration is the base's, with all five
  modes.
* The interface specification (SPI) asks the master to hold ``spi_sdio``
  from 8 ns before to 16 ns after each rising edge of ``spi_sclk``, and to
  release it 16 ns or more after the eighth, where it asked 5 and 10 ns.
  That is the window that the SPI constraints hold on any layout that passes
  sign-off. The constraints are those of the earlier releases, so a master
  of an earlier release needs the same window. The specification (Resets) takes a frame whose
  ``spi_cs_n`` falls 16 ns or more after ``rst_n`` rises.

The function with ``test_mode`` low is release 3.3's but for the FIFO's
reset: the locked bench's runs pass on the RTL and on both netlists, and
sign-off's equivalence passes with the scan stage's cells held by
``test_mode`` low.

Release 3.3 against release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3 (R29)
     - Release 4.0 (R32)
   * - worst setup slack, worst hold slack
     - +0.314 ns (``atspeed``), +0.073 ns (shift)
     - +0.261 ns (``atspeed``), +0.108 ns (every mode)
   * - logic cells, sign-off's count; with the spares and the enable cells
     - 34,574; 34,987
     - 34,353; 34,902
   * - spare cells, clusters; worst reach
     - 649, 59; 149.37 um
     - 767, 59; 149.25 um
   * - utilization at the floorplan without the spares; routed
     - 56.14%; 63.83%
     - 55.97%; 63.74%
   * - power and static IR drop, workload and BIST alone
     - 65.58 mW and 0.486%, 50.71 mW and 0.534%
     - 66.05 mW and 0.491%, 51.24 mW and 0.534%
   * - at-speed window drop (own check), worst
     - 1.048% after the capture pulse
     - 1.385% after the launch of launch on shift
   * - stuck-at test coverage (fault coverage); patterns, test time
     - 99.58% (96.72%); 2,064, 43.69 ms
     - 99.52% (96.58%); 2,121, 44.89 ms
   * - transition test coverage (fault coverage)
     - 82.69% (80.22%), missed
     - 86.46% (83.81%)
   * - at-speed patterns, test time; both sets
     - 3,390, 71.93 ms; 115.62 ms
     - 3,685, 78.19 ms; 123.08 ms
   * - revision bit flip in a metal ECO
     - about 290 um rerouted (R26, release 3.2)
     - one Via1 and 2.7 or 3.2 um of Metal2 (R32)

Runs
~~~~

R32 (``runs/r32_fifo_reset.rst``) ran from fresh clones with empty builds:
``make signoff`` and ``make patterns`` at 2bcba41, the last commit that
changes an input of the layout, of sign-off or of the pattern sets, the
checks that followed at 3603827, the hand-off at de432c2 with its check at
6c59d19, and the release bars at 202e0df.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff`` (2bcba41; ``netcheck-bad`` again at 3603827)
     - SIGNOFF PASS on ``signoff/oyonnax.toml`` in five modes, 29 checks
       passed, the lock group among them; every own check passed and every
       bad input failed
   * - ``make -k -j3 patterns`` (2bcba41)
     - both sets generated; every pattern from the pads without a mismatch
       on both SRAM models; both timed samples at both corners; the close
       pulses mismatch; the lockup levels; the windows' power and drop
       within the limit; the BIST grading; every bad input failed. The
       forced faults gave 44 of 45 (stuck-at) and 47 of 51 (transition),
       listed misses
   * - trial metal ECO and its sign-off in five modes (2bcba41, 3603827)
     - every check passed but the ECO's own goal of nine rerouted nets (10)
   * - ``make handoff handoff-check-bad`` (de432c2, the check at 6c59d19)
     - every view read back; both sets generated again byte for byte; every
       bad input failed
   * - ``signoff run signoff/oyonnax.toml --release`` (202e0df)
     - SIGNOFF PASS (30 passed, release true, nothing left out; 24 minutes)
   * - ``make patterns-strict``
     - not run

Release 3.3
-----------

Release 3.3 of Oyonnax-TCM is commit 2444352 (tag ``v3.3`` in the
project's repository), rebuilt with ``git checkout 2444352 && make
signoff && make patterns && make patterns-strict``. It keeps release 3.2's
function, outline, pads, die and spare clusters, and adds an at-speed
transition-delay test: a fifth mode, ``atspeed``, in which ``clk`` gives a
launch and a capture pulse 7.272 ns apart, its constraints closed at every
corner, and a launch-on-capture pattern set with its checks. It passes
sign-off on ``signoff/oyonnax.toml`` with the locked limits of five modes and
the locked bench. The at-speed set reaches 82.69% transition test
coverage against the 85% target, which stands in ``signoff/pending``
(``transition_coverage``), beside a ``tool:`` row for the window's power
(``atspeed_power``).

What changed
~~~~~~~~~~~~

* ``constraints/atspeed.sdc`` times the window: ``clk`` at 7.272 ns,
  ``rx_clk`` and ``tck`` at 40 ns, the tester's port budgets with
  multicycles on the held inputs and the late strobes, which two pattern
  bench assertions prove, and the functional crossing and scan-input
  bounds. The tester's port budgets and the crossing bounds moved to files
  of their own, unchanged.
* Two layout stages close the mode at its cause: a setup repair against the
  at-speed constraints after the clock tree (the SRAM wrappers' bypass paths
  missed by up to 1.47 ns on release 3.2's layout), then the scan-mode hold
  repair, and an at-speed pass of the routed ECO with a margin for the gap
  to sign-off's extraction.
* The generator writes a launch-on-capture set (``atpg/atspeed.py``,
  ``atpg/transition.py``), with its fault list, coverage report and pattern
  table, and a unit test against an exhaustive two-frame search.
* The pattern bench drives the at-speed window, asserts the held inputs and
  the late strobes, and forces transition faults as pin delays. ``make
  patterns`` runs the at-speed set from the pads on both SRAM models, a
  timed sample at both corners, the same sample with the pulses closer, the
  forced faults and the window's power and drop.
* The generator carries a masked SRAM write bit through the write, which
  moved the ``BIST_BM`` ties from AU to detected, so ``make
  patterns-strict`` passes and its pending row is gone. It takes a clocked
  flop outside the chains as a non-scan flop instead of refusing it.
* The design check passes over a tied clock only with a tied reset, and has
  DR-38's bad input.
* The hand-off carries the at-speed constraints and the at-speed set.

The function with ``test_mode`` low is release 3.2's: the RTL is unchanged,
the locked bench's runs pass on the RTL and on both netlists, and
equivalence of the final netlist with the RTL passes. The final DEF has the
SHA-256 sum ``87f7e23e...`` in the development run R28 and in the release
run R29.

Release 3.2 against release 3.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (R27)
     - Release 3.3 (R29)
   * - modes signed off
     - four
     - five, ``atspeed`` added
   * - logic cells, sign-off's count; with the spares
     - 34,574; 34,987
     - 34,574; 34,987
   * - utilization at the floorplan, without and with the spares; routed
     - 56.14% and 56.68%; 63.55%
     - 56.14% and 56.68%; 63.83%
   * - worst setup slack, worst hold slack
     - +0.400 ns, +0.116 ns
     - +0.314 ns (``atspeed``), +0.073 ns (shift)
   * - power, workload and BIST alone
     - 66.53 mW, 51.49 mW
     - 65.58 mW, 50.71 mW
   * - static IR drop, workload and BIST alone
     - 0.497%, 0.533%
     - 0.486%, 0.534%
   * - at-speed window power and drop (own check)
     - none
     - 112.41 mW and 1.048% of drop after the capture pulse, 109.18 mW and 0.989% after the launch pulse (``pattern_1835``)
   * - stuck-at test coverage (fault coverage)
     - 99.41% (96.55%)
     - 99.58% (96.72%)
   * - stuck-at patterns (memory), test time
     - 2,067 (282), 43.75 ms
     - 2,064 (277), 43.69 ms
   * - transition test coverage (fault coverage)
     - none
     - 82.69% (80.22%)
   * - at-speed patterns, test time; both sets
     - none
     - 3,390, 71.93 ms; 115.62 ms
   * - test program coverage (scan and memory BIST)
     - 99.62% (410 of 1,054)
     - 99.62% (78 of 717, the same in both draws)
   * - ``make patterns-strict``
     - 44 of 45, listed miss
     - 45 of 45, no allowance for AU

Runs
~~~~

R29 (``runs/r29_release.rst``) ran from fresh clones with empty builds:
``make signoff`` at 77caf17, the pattern sets and their checks at 794c510
and a1fd963, which change no input of the layout or of sign-off, and the
release bars at 2444352.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff`` (77caf17)
     - SIGNOFF PASS on ``signoff/oyonnax.toml`` in five modes, 29 checks
       passed; every own check passed and every bad input failed (49
       minutes)
   * - the targets of ``make patterns`` (794c510, a1fd963)
     - both sets generated, each the same byte for byte in a second clone;
       every pattern from the pads without a mismatch on both SRAM models;
       the timed samples at both corners, 836 at-speed patterns among them;
       the close pulses mismatch; 45 of 45 stuck-at and 40 of 40 transition
       faults as graded; the window's power and drop within the limit;
       every bad input failed
   * - ``make patterns-strict`` (a1fd963)
     - 45 of 45 sampled faults as graded, no allowance for AU (10 minutes)
   * - ``make handoff handoff-check-bad`` (a1fd963)
     - every view built and read back, port times within 0.046 ns of
       sign-off, all 15 bad inputs failed (25 minutes)
   * - ``signoff run signoff/oyonnax.toml --release`` (2444352)
     - SIGNOFF PASS (30 passed, release true, nothing left out; 20 minutes)

Release 3.2
-----------

Release 3.2 of Oyonnax-TCM is commit 9b02451 (tag ``v3.2`` in the
project's repository), rebuilt with ``git checkout 9b02451 && make
signoff && make patterns``. It keeps release 3.1's function, outline and
pads, and makes the chip fixable by a change of the metal masks alone: 59
clusters of spare cells stand over the standard-cell rows, and the IDCODE
version field comes from tie cells that a metal revision can reconnect. It
passes sign-off on ``signoff/oyonnax.toml`` with the locked limits and the
locked bench. One item stands in ``signoff/pending``: the forced-fault
sample on the strict SRAM model fails on one AU fault of 45, which a masked
write really detects and the generator counts as untestable.

What changed
~~~~~~~~~~~~

* ``rtl/revision.sv`` gives each of IDCODE bits 31 to 28 a kept tie-high
  and a kept tie-low cell, and the bit reads the one that gives 0x1. IDCODE
  still reads 0x10A7C001, and a netlist check fails where synthesis folded
  a bit (``make revision-check``).
* Two new layout stages place the spare clusters before the timing-driven
  placement: a trial placement for the hot spots, then 59 clusters of
  eleven cells on a staggered lattice, every free row site within 149.4 um
  of one, fixed and untouchable, and the revision tie pairs side by side.
  A plan check holds the layout to the plan and to the 35,200 cap (``make
  spares-check``).
* Flops whose clock and reset tie cells hold stay out of the chains, and
  the generator, the scan checks and the CI checks take them as such. Their
  faults are UT or UU, and the coverage report lists them apart.
* The hand-off timing models and SPEF come from sign-off's own extraction.
  Every port time of the three corners now reads back within 0.1 ns, and
  the ``handoff_timing_model`` row is gone.
* A strict SRAM model runs every pattern in ``make patterns``, and the
  forced-fault sample with the AU rule before c64e0be runs on it apart
  (``make patterns-strict``).
* The BIST fault grading runs two draws of the memory contents, and
  ``make coverage-compare`` sets the report beside R24's.
* A trial metal-only ECO (R26, not released) set IDCODE to 0x20A7C001 and
  wired a spare inverter pair into a net by metal alone.

The function with ``test_mode`` low is release 3.1's: the locked bench's
runs pass unchanged on the RTL and on both netlists, and equivalence of the
final netlist with the RTL passes. The final DEF has the SHA-256 sum
``83171e6cef3563f0...`` in the development run R25 and in the release run
R27, and the pattern set ``d246acc4f6235a2d...`` in both.

Release 3.1 against release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (R24)
     - Release 3.2 (R27)
   * - logic cells, sign-off's count
     - 34,294
     - 34,574
   * - spare cells (without buffers and ties)
     - none
     - 649 (413); 34,987 logic cells with the spares
   * - utilization at the floorplan, without and with the spares; routed
     - 55.96%; 63.1%
     - 56.14% and 56.68%; 63.55%
   * - worst setup slack, worst hold slack
     - +0.485 ns, +0.106 ns
     - +0.400 ns, +0.116 ns
   * - power, workload and BIST alone
     - 66.10 mW, 51.21 mW
     - 66.53 mW, 51.49 mW
   * - static IR drop, workload and BIST alone
     - 0.489%, 0.533%
     - 0.497%, 0.533%
   * - stuck-at test coverage (fault coverage)
     - 99.40% (97.97%)
     - 99.41% (96.55%)
   * - capture patterns (reset, memory)
     - 2,039 (12, 253)
     - 2,067 (12, 282)
   * - test cycles, test time at 40 ns
     - 1,078,935, 43.16 ms
     - 1,093,806, 43.75 ms
   * - scan flops, chains, load
     - 4,194, 524 and 525, 526 cycles
     - 4,194, 524 and 525, 526 cycles (another order), 59 spare flops
       outside
   * - test program coverage (scan and memory BIST)
     - 99.61% (409 of 1,059)
     - 99.62% (410 of 1,054, the same in both draws)
   * - IDCODE
     - 0x10A7C001, a constant
     - 0x10A7C001, version field from tie pairs

The fault coverage falls because the spare cells' 3,009 collapsed faults
stay in its denominator, while test coverage leaves them out.

Runs
~~~~

R27 (``runs/r27_release.rst``) started from a fresh clone of c149815 with an
empty build. The pattern set was generated there while sign-off ran, and
the clone was brought to 9b02451 for the rest. The commits between
change no input of the layout or of sign-off, nor of the generator.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff`` (c149815)
     - SIGNOFF PASS on ``signoff/oyonnax.toml``, 29 checks passed; every own
       check passed and every bad input failed (45 minutes)
   * - ``make pattern-set`` (c149815), then ``make patterns`` (9b02451)
     - pattern set generated at c149815 (23 minutes on eight threads), 99.41%
       test coverage; every pattern simulated from the pads without a
       mismatch on the kit's and on the strict SRAM model; the chain test and
       72 patterns (9 memory patterns) also at both corners with extracted
       delays; the chain test and first pattern with the lockup latches at 0
       and at 1; 45 of 45 sampled faults as graded; the boundary table and
       the BIST fault grading in two draws; every bad input failed (35
       minutes)
   * - ``make patterns-strict`` (9b02451)
     - failed as listed: 44 of 45 sampled faults as graded, the BIST_BM tie
       ``u_dec_ram.u_macro_13844`` detected by ``pattern_1862``; its bad
       inputs failed in a run of their own (8 minutes)
   * - ``make handoff handoff-check-bad`` (9b02451)
     - every view built and read back, port times within 0.030 ns of
       sign-off at every corner, SPEF sign-off's own, all 14 bad inputs
       failed (19 minutes)
   * - ``signoff run signoff/oyonnax.toml --release`` (9b02451)
     - SIGNOFF PASS, 30 checks passed (the record among them), release true,
       nothing left out (19 minutes)


Release 3.1
-----------

Release 3.1 of Oyonnax-TCM is commit df9be53 (tag ``v3.1`` in the
project's repository), rebuilt with ``git checkout df9be53 && make
signoff && make patterns``. It keeps release 3.0's function, outline and
pads, and brings the scan test's stuck-at coverage to 99.40%, above the
specification's 98%. It passes sign-off on ``signoff/oyonnax.toml`` with the
locked limits (the die goal now release 3.0's die) and the locked bench.
One item stands in ``signoff/pending``: the hand-off timing model of the slow
corner reads one output 0.125 ns later than sign-off, outside its read-back's
0.1 ns.

What changed
~~~~~~~~~~~~

* Each SRAM wrapper has a read select, a scan flop that holds itself and
  that the reset clears (commit 54cc094). With the select loaded 1 in test
  mode the capture flops take the read data instead of the bypass. Nothing
  changes with ``test_mode`` low.
* The pattern generator adds memory patterns: a memory capture of four clock
  pulses, and a model of the two-port SRAMs that gives a read the word of an
  earlier write of the same capture and unknown wherever the datasheet leaves
  the result open (specification, Memory patterns).
* A clock buffer that drives several lockup latches is now taken as their
  enable, as one with a single latch was.
* The pattern bench makes the SRAM contents and read data unknown at every
  capture, as the generator takes them.
* New checks: the read-bypass check with the select set, the wrappers' unit
  test against release 3.0's wrappers, the LIFO reset in the traceback's
  unit test, the scan flush with the read selects loaded 0, the boundary
  fault table (``make boundary-faults``) and the memory BIST run graded on
  the faults that the scan test leaves (``make bist-faults``), each with
  bad inputs.
* The coverage report compares itself with release 3.0's (R22).

The function with ``test_mode`` low is release 3.0's: the locked bench's
runs pass unchanged on the RTL and on both netlists, and equivalence of the
final netlist with the RTL passes. The final DEF has the SHA-256 sum
``80ccda3cc7527bdb...`` in the development run of R23 and in the release run
R24, and the pattern set ``58ac8cb4...`` in both.

Release 3.0 against release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R22)
     - Release 3.1 (R24)
   * - stuck-at test coverage (fault coverage)
     - 97.65% (96.21%), target missed
     - 99.40% (97.97%)
   * - undetected: macro pins, read data, logic feeding memory inputs
     - 2,589, 1,155, 870
     - 988, 11, 60
   * - undetected: other causes
     - 151
     - 149
   * - capture patterns (reset, memory)
     - 1,889 (12, 0)
     - 2,039 (12, 253)
   * - test cycles, test time at 40 ns
     - 995,192, 39.81 ms
     - 1,078,935, 43.16 ms
   * - scan flops, chains, load
     - 4,185, 523 and 524, 524 cycles
     - 4,194, 524 and 525, 526 cycles
   * - logic cells, sign-off's count
     - 34,445
     - 34,294
   * - utilization at the floorplan, routed
     - 56.0%, 62.9%
     - 55.96%, 63.1%
   * - worst setup slack, worst hold slack
     - +0.362 ns, +0.091 ns
     - +0.485 ns, +0.106 ns
   * - power, workload and BIST alone
     - 65.41 mW, 50.80 mW
     - 66.10 mW, 51.21 mW
   * - static IR drop, workload and BIST alone
     - 0.507%, 0.530%
     - 0.489%, 0.533%
   * - test program coverage (scan and memory BIST)
     - not computed
     - 99.61% (409 of the 1,059 boundary faults that the scan leaves)

Runs
~~~~

R24 (``runs/r24_release.rst``) started from a fresh clone of ade0f5e with an
empty build. Its first ``make patterns`` failed in the forced-fault sample on
an AU tie at the SRAM boundary, which the pattern bench showed where the
generator cannot. The bench (1b01404) and then the sample's rule for AU
faults in memory patterns (c64e0be, df9be53) were changed, and the clone was
brought to df9be53 for the rest. The pattern set itself did not change, and
the commits after ade0f5e change no input of the layout or of sign-off.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff`` (ade0f5e)
     - SIGNOFF PASS on ``signoff/oyonnax.toml``, 29 checks passed; every own
       check passed and every bad input failed (45 minutes)
   * - ``make patterns`` (df9be53)
     - pattern set generated at ade0f5e (24 minutes on eight threads), 99.40%
       test coverage; every pattern simulated from the pads without a
       mismatch; the chain test and 72 patterns (9 memory patterns) also at
       both corners with extracted delays; the chain test and first pattern
       with the lockup latches at 0 and at 1; 45 of 45 sampled faults as
       graded; the boundary table and the BIST fault grading; every bad
       input failed (32 minutes)
   * - ``make handoff handoff-check-bad`` (ade0f5e)
     - every view built; the read-back failed on the slow model's
       ``tx_data[16]`` max arrival (+0.125 ns against 0.1 ns, pending); every
       other read-back passed and all 12 bad inputs failed
   * - ``signoff run signoff/oyonnax.toml --release`` (df9be53)
     - SIGNOFF PASS, 30 checks passed (the record among them), release true,
       nothing left out (18 minutes)

Release 3.0
-----------

Release 3.0 of Oyonnax-TCM is commit 0600e99 (tag ``v3.0`` in the
project's repository), rebuilt with ``git checkout 0600e99 && make
signoff && make patterns``. It takes release 2.0's function into fewer cells
and a smaller die. It passes sign-off on ``signoff/oyonnax.toml`` with the
locked limits and the locked bench. The stuck-at coverage of the scan test,
a target of the project's own, misses 98% at 97.65% and stands in
``signoff/pending``.

What changed
~~~~~~~~~~~~

* Synthesis builds for area at high effort and keeps the best of four seeds
  (run R20).
* The state metrics, the best metric and its growth are 17 bits modulo
  ``2^17`` instead of 18. Two candidates of one state differ by at most four
  branch metrics (63,504), below ``2^16``; the model keeps exact metrics
  beside the 17-bit ones and checks the bound on every step.
* The best-state search compares within four groups of four and then among
  the group winners, 30 comparators instead of 120, with the same tie rule.
* The branch metric unit keeps the eight 2D points and the pair choices at
  S2, so the uncoded words take eight point indices instead of sixteen and
  the best-state unit looks up one subset per group.
* Registers whose sources hold between valid steps load in every cycle and
  lose their enable multiplexers (the ACS middle registers, S1, the
  best-state points and the uncoded words).
* The outline follows the new area at 56%: the core narrows from 1,193.28 to
  1,104.48 um and the die from 1,904 to 1,815 um. The south macro pair's gap
  widens from 20 to 30 um so that it holds a whole TopMetal1 strap.
* The pattern generator takes the lockup latches' level at the start of the
  chain test as unknown and masks the strobes that depend on it, and the
  chain test and first pattern are simulated with every latch at 0 and at 1.
* New project checks: unit benches of the new units against release 2.0's
  (``make unit``), the first development's unit benches brought back into CI
  (``make units``), the model check in CI (``make model``), and the area
  study script (``make area-study``), each with bad inputs.

The function with ``test_mode`` low is release 2.0's: the locked bench's
twelve runs pass unchanged on the RTL and on the synthesized and final
netlists, and equivalence of the final netlist with the RTL passes. In test
mode the chains, the pattern set and the test procedure are the new
layout's. The final DEF has the SHA-256 sum
``2b51a88f4ae735a417dcbcc805325fe9731d89a94d624d8d41192a5c4410036e`` in
the development run R21 and in the release run R22.

Release 2.0 against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R19)
     - Release 3.0 (R22)
   * - logic cells, sign-off's count
     - 41,674
     - 34,445
   * - logic cells, synthesis
     - 41,749
     - 34,520
   * - core
     - 1,193.28 x 1,708.56 um (2.039 mm2)
     - 1,104.48 x 1,708.56 um (1.887 mm2)
   * - die
     - 1,904 x 2,420 um (4.608 mm2)
     - 1,815 x 2,420 um (4.392 mm2)
   * - power, workload
     - 71.00 mW
     - 65.41 mW
   * - power, BIST alone
     - 52.20 mW
     - 50.80 mW
   * - worst setup slack
     - +0.707 ns
     - +0.362 ns
   * - worst hold slack
     - +0.054 ns
     - +0.091 ns
   * - stuck-at test coverage
     - 98.03%
     - 97.65% (target 98%, missed)
   * - capture patterns
     - 3,100
     - 1,889
   * - test time at 40 ns
     - 69.01 ms
     - 39.81 ms

Runs
~~~~

The release run R22 ran these in a fresh clone of 0600e99 with an empty
build (``runs/r22_release.rst``).

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff``
     - SIGNOFF PASS on ``signoff/oyonnax.toml``, 29 checks passed; every own
       check passed and every bad input failed (47 minutes)
   * - ``make patterns``
     - pattern set generated (19 minutes on eight threads), 97.65% test
       coverage; every pattern simulated from the pads without a mismatch;
       the chain test and 64 patterns also at both corners with extracted
       delays; the chain test and first pattern with the lockup latches at 0
       and at 1; 35 of 35 sampled faults as graded; every bad input failed
       (44 minutes)
   * - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; all 12
       bad inputs failed (20 minutes)
   * - ``signoff run signoff/oyonnax.toml --release``
     - SIGNOFF PASS, 30 checks passed (the record among them), release true,
       nothing left out (18 minutes)

Release 2.0
-----------

Release 2.0 of Oyonnax-TCM is commit 7a8092b (tag ``v2.0`` in the
project's repository), rebuilt with ``git checkout 7a8092b && make signoff
&& make patterns``. It is a new base layout: the RTL has test points, the
flow's stitch keeps the scan rules on its own, and there is no ECO. It is
signed off on ``signoff/oyonnax.toml`` with the locked limits and the frozen
outline of 1,904 x 2,420 um.

What changed
~~~~~~~~~~~~

* RTL test points (commit 1ef3a7b), each aimed at a group of faults that
  release 1.2's pattern set could not detect (run R17). Every scan flop now
  has a reset: the traceback banks, the FIFO storage and the SRAM capture
  flops are cleared with their domain, and the SPI pin synchronizer and
  edge flops by ``rst_n`` in test mode only, so that their behaviour in
  ``func`` is unchanged. In test mode each SRAM capture flop takes an XOR of
  its port's macro inputs in place of the read data, and the capture flops'
  clock gates are gone. The function with ``test_mode`` low is unchanged,
  as the bench, the equivalence and sign-off's RTL comparison show.
* The stitch of the base flow puts every falling-edge run right behind its
  scan-in pin and stops where a rising-edge flop or a lockup latch would
  feed a falling-edge flop. A chain-list check in CI fails on such a chain.
  The scan heads take the ``rx_clk`` reset. Release 1.1's scan ECO, its
  configuration and its base checksum check are gone.
* The pattern set has a second capture procedure with ``rst_n`` pulsed,
  starts its chain test from a reset, and strobes the outputs that the
  procedure holds at known levels in capture. Searches that ran out of their conflict budget are retried with a larger
  one, so no fault is left aborted. The chain test and 64 capture patterns
  are also simulated with the extracted delays of the slow and the fast
  corner.
* The scan flush applies its scan-in bits in the tester's window. The SRAM
  read-gate check became a read-bypass check, and the bench has a
  test-points run.
* The new layout is the base flow's, on the frozen outline: 41,674 logic
  cells (release 1.2: 40,478), 64.9% utilization after routing, and the
  same floorplan, power grid and pad ring. Its final DEF has the SHA-256 sum
  ``0fb193f8d0d2ee1f099ccaa9631118c0bbe2a23454fd6b219ab92a27794171db`` in
  the development run R18 and in the release run R19.

The reason is the stuck-at target of 98%, which release 1.2 missed at
94.97%, and a base layout that is right without an ECO.

Coverage
~~~~~~~~

The pattern set has 3,100 capture patterns, 12 of them reset captures,
after the chain test, and takes 1,725,268 cycles (69.01 ms) at 40 ns. Of
the 252,943 collapsed stuck-at faults (376,026 uncollapsed) it detects
244,614, a fault coverage of 96.71% and a test coverage of 98.03% (release
1.2: 94.97%). No fault is left aborted. The 4,918 that count against the
coverage lie mostly on the macros' own pins (2,721) and their read data
(1,213), which the memory BIST exercises. The reset paths (4,015 in R17)
are down to 31, and the faults that only changed the shift (3,888) to 2.
The STIL file has the SHA-256 sum
``4b734bf8301e874ebdb72060723f0619d1388b87431e2102092c8fed81da1134``.

Runs
~~~~

The release run R19 ran these in a fresh clone of 7a8092b with an empty
build.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff``
     - SIGNOFF PASS on ``signoff/oyonnax.toml``, 29 checks passed; every own
       check passed and every bad input failed (47 minutes)
   * - ``make patterns``
     - pattern set generated (23 minutes on eight threads); every pattern
       simulated from the pads without a mismatch; the chain test and 64
       patterns also at both corners with extracted delays; 35 of 35
       forced faults as graded; every bad input failed (52 minutes in all)
   * - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; twelve
       bad inputs failed
   * - ``signoff run signoff/oyonnax.toml --release``
     - SIGNOFF PASS with the release bars, 30 checks passed, nothing open

Known weaknesses
~~~~~~~~~~~~~~~~

* The test coverage meets the 98% target by 0.03 points. Transition-delay
  faults have no patterns, and the grader counts unknown levels as not
  detected.
* Three mutants survive the bench: the reset of ``u_mbist.pass`` and two
  bits of the SRAM bypass, which the project's read-bypass check catches.
* The others of release 1.2 stand but for the flush bench's scan-in timing,
  the base flow's stitch rule and the ECO's dead hold cells, which this
  release removes.

Release 1.2
-----------

Release 1.2 of Oyonnax-TCM is release 1.1's layout with the production scan
pattern set. It is commit 450af7f (tag ``v1.2`` in the project's
repository), rebuilt with ``git checkout 450af7f && make signoff && make
patterns``. The layout is unchanged: ``make signoff`` rebuilds release 1.1's
final DEF and a GDS of the same content (only the GDS's date fields change
from build to build), and no design file differs. What is new is test
content. The documents and the run record that describe the release were
committed after 450af7f and change nothing that is built.

What changed
~~~~~~~~~~~~

* ``make patterns`` generates the stuck-at pattern set from release 1.1's
  final netlist and chain list with the project's own generator
  (``atpg/``). It writes the STIL pattern file, the collapsed and the full
  fault list with each fault's class, and a coverage report by unit. The
  generator's capture model, collapsing rules and compaction are described
  in the specification (Test).
* The pattern set is simulated on the routed netlist from the pads with the
  tester timing of the test procedure, reading the STIL file itself, and
  sampled faults are forced into copies of the netlist. The generator is
  also checked on a small circuit whose answers an exhaustive search gave.
* The hand-off carries the pattern files, and its read-back checks them.
* The test procedure describes the pattern set and corrects the load length
  to 555 cycles. The longest chain has 554 flops behind a rising-edge head,
  which takes its bit on the edge after the one in which the bit is applied,
  so a load of 554 cycles would take that chain's last bit from the cycle
  before the load.

The reason is production test. A device is tested with what the tester loads,
and release 1.1 had no pattern set and no coverage figure.

Coverage
~~~~~~~~

The pattern set has 3,071 capture patterns after the chain test and takes
1,712,218 cycles (68.49 ms) at the test procedure's 40 ns. Of the 246,335
collapsed stuck-at faults (357,336 uncollapsed), it detects 229,613, a fault
coverage of 93.21% and a test coverage of 94.97%, with 4,572 faults proven
untestable in every mode. The target of 98% is missed. Most of the
undetected faults lie in the reset paths, which the procedure holds inactive
(4,015), behind the 1,056 scan flops without a reset, whose levels stay
unknown (3,888), and at the SRAM macros and the logic that only feeds them
(4,104). The README lists each group with the change that would recover it,
and the coverage report gives the figures by unit. The STIL file has the
SHA-256 sum ``b0cd49102fc215305fc4fe0d00f6394e02534f810d89457c1b8c54fa96d7306b``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a fresh clone of 450af7f with an empty build
     - Verdict
   * - R17
     - ``make signoff``
     - SIGNOFF PASS on ``signoff/oyonnax_eco.toml``, 30 checks passed;
       every own check passed and every bad input failed (52 minutes)
   * - R17
     - ``make patterns``
     - pattern set generated (19 minutes on eight threads); every pattern
       simulated from the pads without a mismatch; 30 of 30 forced faults
       as graded; every bad input failed (33 minutes in all)
   * - R17
     - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; twelve
       bad inputs failed
   * - R17
     - ``signoff run signoff/oyonnax_eco.toml --release``
     - SIGNOFF PASS with the release bars, 31 checks passed, nothing open

Known weaknesses
~~~~~~~~~~~~~~~~

* The stuck-at test coverage misses the 98% target (94.97%), for the causes
  above.
* The pattern set covers stuck-at faults only. Transition-delay faults need
  an at-speed capture, which the four modes do not have.
* The grader counts unknown levels as undetected, so faults that only make
  the unreset flops unknown count against the coverage.
* The others of release 1.1 stand, but for the flush bench's scan-in
  timing, which the pattern set's simulation now keeps as a tester does.

Release 1.1
-----------

Release 1.1 of Oyonnax-TCM is commit c6eac83 (tag ``v1.1`` in the project's
repository), rebuilt with ``git checkout c6eac83 && make signoff``. It is the
layout of release 1.0 with its scan chains 5, 6 and 7 reordered by an ECO on
the routed database, so that every one of the 4,420 captured scan bits
reaches a scan-out. It is signed off: the release run R16 gave SIGNOFF PASS
from ``make signoff`` and from ``signoff run signoff/oyonnax_eco.toml
--release`` at a3d67a4, which differs from c6eac83 only in the hand-off
read-back script, every own check passed and failed on its bad inputs, and
every hand-off view was built and read back at c6eac83. The run and its excerpts are in
``runs/r16_release.rst``, and the ECO's design in ``runs/r15_scan_eco.rst``.

What changed
~~~~~~~~~~~~

In release 1.0 a rising-edge flop sat right ahead of the TAP's falling-edge
flops in chains 5 and 7, so two captured bits were lost on the first unload
edge. In release 1.1 the falling-edge flops stand right behind the scan-in
pads of those chains, the head flop of chain 7 stands behind that of chain
6, and no rising-edge flop feeds a falling-edge one.

* The chains have 552, 552, 552, 552, 553, 553, 554 and 552 flops, and each
  shifts in as many cycles as it has flops. A pattern takes 554 cycles. The
  test procedure, chain list and BIST fail map come from the ECO's layout;
  the pinout is unchanged.
* The change is metal-only. Six scan pins move onto other nets and eight
  nets are routed again on Metal1 to Metal5. No cell is added, removed,
  resized or moved, fill included, and TopMetal1 and TopMetal2 keep the
  masks of release 1.0.
* The RTL, constraints and flow of release 1.0 are unchanged, and ``make``
  still rebuilds its layout, whose final DEF it compares with R14's checksum
  below before the ECO.
* The project's checks now fail on a captured bit that never reaches its
  scan-out, and a new netlist check holds every scan enable low while
  ``test_mode`` is low, which the hold cut to the scan inputs in ``func``
  and ``mbist`` relies on.

The base flow's stitch rule is still the one of release 1.0. A release that
rebuilds the base layout must carry the corrected rule (specification,
Test).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a fresh clone with an empty build
     - Verdict
   * - R16
     - ``make signoff``
     - SIGNOFF PASS on ``signoff/oyonnax_eco.toml``, 30 checks passed;
       every own check passed and every bad input failed (42 minutes,
       6 more for the layouts)
   * - R16
     - ``make handoff handoff-check-bad``
     - all views of the ECO layout built and read back; nine bad inputs
       failed
   * - R16
     - ``signoff run signoff/oyonnax_eco.toml --release``
     - SIGNOFF PASS with the release bars, 31 checks passed (the record among them), nothing open

The ECO's final DEF has the SHA-256 sum
``3f1fbce01163edc577305160d1526aaa419670883aaf85dab428779d54cdcc40``, in R15 and R16 alike.

Figures
~~~~~~~

The figures of release 1.0 stand, since only eight scan nets changed:
setup slack +0.399 ns and hold slack +0.064 ns, 40,478 logic cells, 71.73 mW
at the workload and 53.51 mW with BIST alone, 0.59% of IR drop and 20.7% of
the DC current limit at 1.25 times either, 0 DRC markers and LVS 27 of 27,
99.97 Mbaud sustained. All 4,420 captured bits now reach a scan-out, against
4,418 in release 1.0. ``runs/r16_release.rst`` compares each with R14.

Known weaknesses
~~~~~~~~~~~~~~~~

* The base flow's stitch rule is still the one of release 1.0, so a rebuild
  of the base alone loses the two captured bits again.
* The scan flush applies scan-in after the falling edge, not in the
  tester's window, so it does not show the load of chains 5 and 7 as a
  tester sees it.
* The hold cells ahead of the old scan heads of chains 5 and 7 stay in place
  and drive nothing.
* The others of release 1.0 stand, but for the two lost scan bits.

Release 1.0
-----------

Release 1.0 of Oyonnax-TCM is commit 0a79fde (tag ``v1.0`` in the project's
repository), rebuilt with ``git checkout 0a79fde && make signoff``. It is signed
off: the release run R14 gave SIGNOFF PASS from ``make signoff`` and from
``signoff run signoff/oyonnax.toml --release``, every own check passed and
failed on its bad input, and every hand-off view was built and read back.
``signoff/pending`` and ``tb/pending`` are empty, so no sign-off item is
open. The run and its excerpts are in ``runs/r14_release.rst``.

Contents
~~~~~~~~

The release is the source tree at that commit. Nothing built is committed; every
view below rebuilds from it with the IHP SG13G2 kit and the tools in
``tools/README.rst``.

* The RTL of the chip and its pad ring (``rtl/``), the bit-exact reference
  model (``model/``) and the testbench with its cases (``tb/``, ``tests/``).
* The constraints of the four modes ``func``, ``mbist``, ``shift`` and
  ``capture`` with the board loads (``constraints/``), and the flow from
  synthesis to the sealed and filled GDS (``flow/``, ``scripts/``).
* The sign-off configuration, the locked limits and the recorded figures
  (``signoff/``, ``runs/signoff.csv``).
* The documents: specification, interface specification, design review,
  pinout, test procedure with the scan chain order and the BIST fail map,
  integration notes, and the run records in ``runs/``.

``make gds`` builds the layout and ``make handoff`` the hand-off views: the
sealed and filled GDS, the netlist with supplies for LVS and the one without
for simulation, the scan chain file, the abstract LEF with the pad pins, the
Liberty timing models at the slow, typical and fast corners, the SPEF at max,
nominal and min RC, and the SDC of each mode with that of the models. The
integration notes say what each view is, how it was read back and what it
does not cover.

In R14 the final DEF had the SHA-256 sum
``2129e03a23d30e2efb9095f01a1da6b7efe0fb8706047737a07126c12b4c7b33``, the
same as that of R13 and of the working build, so a rebuild can be compared
with the release. The GDS carries its write time in its headers, so its sum
changes with each build.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, from a clean clone of 0a79fde
     - Verdict
   * - R14
     - ``make signoff``
     - SIGNOFF PASS, 29 checks passed; every own check passed and every bad
       input failed (44 minutes)
   * - R14
     - ``make handoff handoff-check-bad``
     - all views built; pins, netlists, LVS, timing at three corners, SPEF at
       three corners and five SDC files read back; nine bad inputs failed
       (21 minutes)
   * - R14
     - ``signoff run signoff/oyonnax.toml --release``
     - SIGNOFF PASS with the release bars, 30 checks passed (the record
       among them), nothing open (20 minutes)

Figures
~~~~~~~

Setup slack +0.399 ns and hold slack +0.063 ns over all four modes at the
slow and fast corners; 40,478 logic cells on a 1,904 x 2,420 um die; 71.72 mW
at the 128-QAM workload and 53.51 mW with BIST alone, with 0.59% of IR drop
and 20.7% of the DC current limit at 1.25 times either; 0 DRC markers and
LVS 27 of 27 on the sealed and filled GDS; 99.97 Mbaud sustained. The README
gives each target against its figure.

Known weaknesses
~~~~~~~~~~~~~~~~

None of them is a sign-off item. Each is explained in the README and the
run records.

* The sign-off command counts two of its 30 general mutants as surviving.
  One cannot be told from the design; the other is caught by the project's
  read-register gate check, which that count does not include.
* Two captured scan bits never reach a scan-out, no fault coverage was
  computed and there is no ATPG pattern set.
* 878 markers of the kit's recommended Pad.fR rule stand inside the pad
  cells (run R12).
* The hand-off SPEF is 2.5% above sign-off's extraction in total
  capacitance, and the timing models cover ``func`` and ``mbist`` only.
* No silicon has been made or measured.
