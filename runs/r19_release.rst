R19: release 2.0
================

Release 2.0 is a new base layout with the test points in the RTL and the
corrected stitch, and its stuck-at pattern set. R19 is its release run, made
from a fresh clone of commit 7a8092b with an empty build, four layout
threads, eight sign-off jobs and eight generator threads. ``make patterns``
started once ``make signoff`` had written sign-off's parasitics, and ran
beside it. The hand-off and the release run followed, side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed; every own check passed and every bad input
       failed
     - 47 minutes, layout included
   * - ``make patterns``
     - pattern set generated; every pattern simulated without a mismatch;
       the chain test and 64 patterns without a mismatch or a timing
       violation at both corners; 35 of 35 sampled faults as the grader
       says; every bad input failed
     - 52 minutes
   * - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; all 12
       bad inputs failed
     - 21 minutes, beside the release run
   * - ``signoff run signoff/oyonnax.toml --release``
     - SIGNOFF PASS with the release bars, 30 passed (the record among
       them), release true, nothing open
     - 17 minutes, beside the hand-off

After the runs, ``git status`` in the clone showed no change: the generated
chain list, chain tables, pinout and fail map, and the recorded figures,
came out as committed.

The layout
----------

::

  make signoff:
  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... synth_cells=43845 ... power_mw=71.002 period_ns=7.272 setup_slack_ns=0.70657 hold_slack_ns=0.053926
  signoff run signoff/oyonnax.toml --release:
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's report gives release true and nothing in not_run. Its DRC
note says that the kit's extra rules were not run, as for any release of
over 10,000 cells; ``make signoff``'s own run included them and passed.

The final DEF has the sum
``0fb193f8d0d2ee1f099ccaa9631118c0bbe2a23454fd6b219ab92a27794171db``, the same
as in the development run R18, and the final netlist
``ec553490de1c2edf80be445a93664d505c18003cae5ec1ad254e64d4a406d13c``, which
the coverage report names. The sealed and filled GDS has the sum
``8cccdf1b5cd3295ad09d1ec6120a7583dee14cf0654b09a32f3cd28530220cc7``. Its 464
date records (the library's and each cell's) change with every build; with
their dates zeroed the GDS of R19 and that of R18 both have the sum
``11dc5a7c2e0bc072a35cf62e76bc58bb897c0bdbf419511ebc46bdcda7a0f91c``.
Every figure of sign-off equals R18's, so the worst-path table against R16
and the cell count against R2 in the R18 record hold for this layout.

==========================  ==========  ==========
Figure                      R17         R19
==========================  ==========  ==========
setup, worst mode           +0.399 ns   +0.707 ns
hold, worst mode            +0.064 ns   +0.054 ns
logic cells                 40,478      41,674
utilization, routed         63.4%       64.9%
power, workload             71.72 mW    71.00 mW
power, BIST alone           53.51 mW    52.20 mW
IR drop, worst              0.588%      0.591%
wire                        2.85 m      2.92 m
==========================  ==========  ==========

The pattern set
---------------

::

  pattern generation: 1403 s
  faults 376026 uncollapsed, 252943 collapsed
  class DT 244614 / UT 1699 / UU 836 / UR 876 / AU 4555 / AB 0 / ND 363
  fault coverage 96.71%
  test coverage 98.03%
  patterns 3100 capture patterns and the chain test
  test cycles 1725268, test time 69.011 ms at 40 ns

Against R17, from the report's own comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R19
   * - test coverage
     - 94.97%
     - 98.03%
   * - fault coverage
     - 93.21%
     - 96.71%
   * - capture patterns
     - 3,071
     - 3,100 (12 reset captures)
   * - AU, AB, ND
     - 8,209, 33, 3,908
     - 4,555, 0, 363
   * - reset paths
     - 4,015
     - 31
   * - changes the shift, seen only as unknown
     - 3,888
     - 2
   * - memory macro pins
     - 2,890
     - 2,721
   * - memory read data
     - 130
     - 1,213
   * - logic that only feeds memory inputs
     - 756
     - 772
   * - scan enable paths
     - 328
     - 73
   * - blocked in capture
     - 39
     - 72
   * - lockup latch held open
     - 9
     - 22
   * - outputs not compared
     - 32
     - 12
   * - clock gate enables
     - 30
     - 0

The memory units rise from 24 to 29% to 61 to 64% test coverage, and every
logic unit but the pads, the scan logic, the reset synchronizers and the
clock tree reaches 99.6% or more. The read data of the macros now count
against the coverage at the bypass multiplexers, whose read-data input is
unobservable with ``test_mode`` high. The pattern files have these sums::

  4b734bf8301e874ebdb72060723f0619d1388b87431e2102092c8fed81da1134  oyonnax.stil
  7ac197f3c578f5c9c3d0d1ef6bd742b1cdf9a4698d7d273e3072b8f57c197e57  faults.txt
  ce6fc5473dc7ea21af4145db66a40cf0fc6318363d3c2f63af06301781efd5ab  faults_all.txt
  6993fbb0e5ce49e8790d9707624dd1893fd07ea0d9b6f8a0a77642022a605cc1  coverage.rpt

The STIL file is byte for byte the one that the same generator made in the
development tree from R18's netlist.

Checks of the pattern set::

  fault-free: 1725268 cycles, 13766568 compares, 0 mismatches
  patterns-faults: 35 of 35 faults as expected
  sample_slow_1p08V_125C: 406.4 s
  fault-free: 37252 cycles, 292896 compares, 0 mismatches
  sample_fast_1p32V_m40C: 395.4 s
  fault-free: 37252 cycles, 292896 compares, 0 mismatches
  sdf_slow_mux: fails as it should: FAIL fault-free: 261 mismatches, the first at pattern pattern_0 chain 0 cycle 2

The timed sample is the chain test, the first 32 capture patterns and 32
drawn with seed 1 (patterns 40, 69, 123 and on, as the log prints), with the
SDF that the layout tool writes from the final DEF and sign-off's parasitics
of each corner. The forced faults are 20 detected from 20 units, 10 proven
untestable and 5 of class AU, drawn with seed 1. All 13 bad inputs of
``make patterns`` failed.

What was not run
----------------

The timed simulation covers the sample only, not all 3,100 patterns, and its
SDF has no delay on the flops' reset arcs. No transition-delay pattern was
made. No tester, package or silicon was involved.
