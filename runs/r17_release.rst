R17: release 1.2
================

Release 1.2 is release 1.1's layout with the production scan pattern set
and its stuck-at coverage. R17 is its release run, made from a fresh clone
of commit 450af7f beside the project's other folders, with an empty build,
four layout threads, eight sign-off jobs and eight generator threads.
``make patterns`` started once ``make signoff`` had built the layouts and
begun its sign-off run, and ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 30 passed; every own check passed and every bad input
       failed
     - 52 minutes, layouts included
   * - ``make patterns``
     - pattern set generated; every pattern simulated without a mismatch;
       30 of 30 sampled faults as the grader says; every bad input failed
     - 33 minutes
   * - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; all 12 bad inputs failed
     - 24 minutes, beside the release run
   * - ``signoff run signoff/oyonnax_eco.toml --release``
     - SIGNOFF PASS with the release bars, 31 passed (the record among them), nothing open
     - 22 minutes

After the runs, ``git status`` in the clone showed no change: the generated chain list, chain tables, pinout and fail map, and the recorded figures, came out as committed.

The layout
----------

::

  base check: same: build/flow/final/oyonnax.def has sha256 2129e03a23d30e2efb9095f01a1da6b7efe0fb8706047737a07126c12b4c7b33, the final DEF of R14 had 2129e03a23d30e2efb9095f01a1da6b7efe0fb8706047737a07126c12b4c7b33
  Scan ECO: 6 scan pins moved, 8 nets to route: _00342_ _00344_ net22284 net24960 scan_q_6_0 scan_q_7_0 u_core.u_jtag_tap.bist_run {u_core.u_jtag_tap.ir_shift\[2\]}
  SIGNOFF PASS oyonnax_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's final DEF has the sum
``3f1fbce01163edc577305160d1526aaa419670883aaf85dab428779d54cdcc40``, as in
R15 and R16, and its netlist the sum
``dfcf9aac99f5c3096d70d45f4ecc270252361feaacb0e35b3e34f94a6977d9a1``, which
the coverage report names. The sealed and filled GDS has the sum
``e3642b8fa57a76675b99d2bb83d609e1549fde34a24f0f09759fe92fae3577d1``. A GDS
holds the date of its writing in each library and cell header, so its sum
changes with every build. R16 recorded no GDS sum, and its build is gone, so
R17's GDS was compared with a rebuild of release 1.1 made on the same
machine the same day (a fresh clone of 4e7604f, which differs from c6eac83
only in run records): the two files have the same size and differ in 2,778
bytes, all in the 463 date fields. With those fields zeroed both have the
sum ``4b18a370eeb47d64746ee3776c987a8060aa279a76a9d9e5be7ac3586b93141c``, and
KLayout's ``strmcmp`` finds no difference between them (it reports
"Layouts differ" between the ECO's GDS and the base's).

The pattern set
---------------

The generator read the ECO's netlist and chain list:

::

  model: 51818 instances, 58363 nodes, 49 levels, read in 12.3 s
  faults: 357336 uncollapsed, 246335 collapsed
  structural: 2954 tied, 854 unused, 9 without effect at zero delay
  chain test: 43339 faults change a shift cycle, 35448 detected, 3888 seen only as unknown levels (243.1 s)
  random: 38 blocks of 64, 1213 patterns kept, 46366 faults open (7 s)
  deterministic: 46592/46366 tried, 7799 cubes, 8964 untestable, 33 aborted, 4725 patterns (617 s)
  untestable in capture: 764 redundant in every mode, 8200 only under the scan procedure
  reverse grading: 3071 of 4725 patterns detect a fault that no later one does
  final grading: 3071 patterns, 3071 detect a fault first (22 s)

From the coverage report:

::

  seed 1, threads 8, run time 1119 s
  faults 357336 uncollapsed, 246335 collapsed
  class DT 229613
  class UT 2954
  class UU 854
  class UR 764
  class AU 8209
  class AB 33
  class ND 3908
  fault coverage 93.21%
  test coverage 94.97%
  patterns 3071 capture patterns and the chain test
  test cycles 1712218, test time 68.489 ms at 40 ns

  unit uncollapsed collapsed DT UT UU UR AU AB ND test_coverage
  u_acs 85312 60655 59189 0 0 36 1117 0 313 97.64%
  u_best_state 52018 34179 33850 0 0 3 276 0 50 99.05%
  u_bmu 76734 51117 49763 0 0 483 797 33 41 98.28%
  u_dfe 71232 49938 49160 0 0 91 621 0 66 98.62%
  u_traceback 27030 20284 17620 677 0 15 423 0 1549 89.93%
  u_dec_ram 2770 1854 372 407 163 0 709 0 203 28.97%
  u_unc_ram_0 1492 1012 176 207 84 0 442 0 103 24.41%

  undetected faults by cause (classes AU, AB and ND)
  cause 4015 reset paths (rst_n held high in capture)
  cause 3888 changes the shift, which the chain test sees only as unknown levels
  cause 2890 memory pins (read data held in capture, memory inputs not observed)
  cause 756 logic that only feeds memory inputs
  cause 328 scan enable paths (spi_cs_n held in each scan mode)
  cause 130 read data held in capture
  cause 39 blocked by test_mode, rst_n and the scan enable held in capture
  cause 33 aborted search
  cause 32 outputs not compared in the scan modes
  cause 30 clock gate enables
  cause 9 lockup latch held open

The whole table by unit is in the report, which ``make patterns`` writes
and the hand-off carries. The 98% target is missed by 3.03 points. The
README lists each group of undetected faults with the change that would
recover it. The reset paths and the flops without reset together hold 7,903
faults, and with them the test coverage would be 98.24%.

The pattern files, as ``checksums.txt`` lists them:

::

  b0cd49102fc215305fc4fe0d00f6394e02534f810d89457c1b8c54fa96d7306b  oyonnax.stil
  ec3f7729ce638555176b18022ddd702d06b78a93a703a8323c37acb762fec225  faults.txt
  c5ad46ef284a3e6a6c34062cdbb0ec9452be228b4223aa02fda06d64ff154748  faults_all.txt
  dbb3bb2c9d5bbc4d66a8b5521af6bcc26504bf12c43d9dbf664f6123b2795e8f  coverage.rpt

A development run of the generator on the same netlist, in the project's own
build folder at a commit that differs only in how clock gates are counted to
units, wrote a STIL file with the same sum, so the pattern set repeats byte
for byte at the committed seed and thread count. The fault lists differ from
that run in the unit column only. The coverage report also holds the run
time, which changes from run to run.

Checks of the pattern set
-------------------------

The simulation of the routed netlist from the pads read the STIL file and
ran the chain test and every capture pattern, since the first 32 and 32
drawn (seed 1) gave a rate that put the whole set at 4 minutes:

::

  rate 7464 cycles/s, measured on 37319 cycles in 5.0 s (build included)
  whole 3071 capture patterns, 1712218 cycles, 229 s estimated
  part_0: 179.1 s
  fault-free: 1712218 cycles, 13581645 compares, 0 mismatches
  flipped H of pattern pattern_1 chain 1 cycle 550 (the unload of pattern_0, seed 1)
  flipped: fails as it should:   mismatch at pattern pattern_1 chain 1 cycle 550 (load_unload, response of pattern_0, bench cycle 1110): expected L, seen 1

The expander and the judge failed on each of their other bad inputs (a
parameter of the wrong length, a statement outside the subset, a missing
procedure, a log without its last line, a map longer than the run, a run
without compares, a vector file cut short).

The sampled faults (seed 1), each forced into its own copy of the netlist,
20 detected ones from 20 units and 10 proven untestable:

::

  patterns-faults: 30 of 30 faults as expected
    2 PASS u_pad_spi_cs_n/p2c sa1 (DT, pads): detected at pattern pattern_0 chain 1 cycle 2 (capture, response of pattern_0, bench cycle 560) as expected, with 5 more in that cycle
    4 PASS _67867_/A sa1 (DT, u_acs): detected at pattern pattern_5 chain 3 cycle 28 (load_unload, response of pattern_4, bench cycle 588) as expected
   16 PASS u_core.u_rst_dp.meta$_DFF_PN0_/RESET_B sa0 (DT, u_rst_dp): detected at pattern chain_test chain 5 cycle 555 (load_unload, response of test_setup, bench cycle 558) as expected
   20 PASS _74918_/A2 sa1 (DT, u_spi_slave): detected at pattern pattern_1537 chain 4 cycle 374 (load_unload, response of pattern_1536, bench cycle 934) as expected
   24 PASS _66460_/A1 sa1 (UR, u_acs): no mismatch in part_0
   30 PASS u_core.u_dec_ram.u_macro_30041/L_HI sa1 (UT, u_dec_ram): no mismatch in part_0
  fault_elsewhere: fails as it should: FAIL the faulted run: no mismatch at pattern chain_test chain 6 cycle 555; the first is at pattern pattern_4 chain 6 cycle 265 (load_unload, response of pattern_3, bench cycle 1935)
  fault_as_untestable: fails as it should: FAIL the faulted run: 12 mismatches, the first at pattern pattern_4 chain 6 cycle 265 (load_unload, response of pattern_3, bench cycle 1935), at a known level

Every one of the 20 detected faults showed its first known mismatch exactly
at the strobe that the grader names. Each untestable fault ran the whole
pattern set. The sample holds UT, UU and UR faults only; no AU fault was
forced.

The generator's own test on the small circuit:

::

  atpg small: PASS: 232 faults and both counts agree with the oracle
  atpg-small-bad: fails as it should: atpg small: FAIL: findings 1, faults 232

Hand-off and release
--------------------

The hand-off carried the pattern files, and every read-back passed:

::

  pins: PASS
  netlist: PASS
  lvs: PASS
  timing: PASS
  oyonnax_max.spef: 52108 nets, 510.321 pF, 1.12000 times nominal; sign-off slow_1p08V_125C: 52108 nets, 498.059 pF (+2.46%)
  spef: PASS
  sdc: PASS
  pattern read-back: PASS, 4 files as listed, 8 chains as the chain list, 3071 patterns with loads of 555 cycles, 246335 faults in the report's classes, test coverage 94.97%
  pattern_class: fails as it should: pattern read-back: FAIL: build/scan_eco/handoff_check/bad/patterns/faults.txt: 229612 faults of class DT, the coverage report gives 229613
  pattern_checksum: fails as it should: pattern read-back: FAIL: faults.txt: checksum ec3f7729ce638555176b18022ddd702d06b78a93a703a8323c37acb762fec225 differs from the listed b9cb7f30...
  pattern_chain: fails as it should: pattern read-back: FAIL: chain 0: ScanLength 552 and 552 cells, the chain list has 552 flops; they part at flop 1

The nine earlier bad inputs of the hand-off failed as in R16.

The release run:

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS oyonnax_eco: 31 passed; not applicable: rebuilt, levels, faults

Its report has ``release`` true and nothing under ``not_run``. The sign-off
figures are those of R16: setup slack +0.399 ns, hold slack +0.064 ns, 71.73
mW at the workload and 53.51 mW with BIST alone, IR drop 0.587% and 0.588%,
2.849 m of wire. The worst-path table of each mode and corner, from
``scripts/worst_paths.py`` on the sign-off report, is R16's line for line,
shift and capture +9.927 ns at the slow corner among them.

What failed, and what was not checked
-------------------------------------

Before R17, development runs of the same checks found three faults of the
generator, all mended before 450af7f:

* A stuck-at on an input pad that drives a clock net was taken for a data
  fault, and the small circuit's oracle showed ``u_pad_clk/p2c sa1`` as
  detectable where the generator said AU.
* The chain test's screening counted only known levels, so a fault that
  first made a flop unknown was simulated from too late a cycle and missed.
* A fault on a clock pin of a flop without reset was credited to a capture
  pattern, although that flop never loads. The forced-fault simulation
  showed unknown strobes where the grader named a detection. Such faults
  are now not detected (ND) when the chain test sees only unknown levels.

A fault whose detection the four-state models of the netlist show sooner
than the grader's three-valued simulation passes its check, with the
earlier strobe printed. None of the 20 detected faults of R17's sample did
so, but one development run had such a fault (``_38585_/Y sa1``).

Not checked: transition-delay faults, for which the four modes give no
capture at speed; the pattern set with cell delays (the pattern bench runs
at zero delay, so the capture's timing rests on the timing runs of the
capture mode); an AU fault forced into the netlist; and the pattern set on
a tester.
