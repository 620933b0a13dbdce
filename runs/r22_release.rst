R22: release 3.0
================

Release 3.0 takes release 2.0's function into fewer cells (run R20) and lays
it out on the smaller outline that they give (run R21). R22 is its release
run, made from a fresh clone of commit 0600e99 with an empty build, four
layout threads, eight sign-off jobs and eight generator threads. ``make
patterns`` started once ``make signoff`` had built the layout and ran beside
its sign-off. The release run started when ``make signoff``'s own sign-off
had passed, and the hand-off followed the pattern set.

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
       violation at both corners; the chain test and first pattern without
       a mismatch with the lockup latches at 0 and at 1; 35 of 35 sampled
       faults as the grader says; every bad input failed
     - 44 minutes
   * - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; all 12
       bad inputs failed
     - 20 minutes, beside the release run
   * - ``signoff run signoff/oyonnax.toml --release``
     - SIGNOFF PASS with the release bars, 30 passed (the record among
       them), release true, nothing in not_run
     - 18 minutes, beside the hand-off

After ``make signoff`` and ``make patterns``, ``git status`` in the clone
showed only ``runs/signoff.csv``, whose figures the sign-off run records:
the generated chain list, chain tables, pinout and fail map came out as
committed.

The layout
----------

::

  make signoff:
  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  logic_cells=34445 placed_cells=44125 utilisation_pct=62.89 power_mw=65.41
  setup_slack_ns=0.36224 hold_slack_ns=0.091311 bench_sustained_mbaud=99.97
  signoff run signoff/oyonnax.toml --release:
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's report gives release true and nothing in not_run. Its DRC
note says that the kit's extra rules were not run, as for any release of
over 10,000 cells; ``make signoff``'s own run included them and passed. The
sign-off command reads ``signoff/pending`` but does not judge the project's
own row there (the stuck-at coverage), so its PASS leaves that row open.

The final DEF has the sum
``2b51a88f4ae735a417dcbcc805325fe9731d89a94d624d8d41192a5c4410036e``, the
same as in the development run R21, and the final netlist
``3e0c3e0589d2ac58046e12e57faabe15dd351a5a85d05d4e724ddda4b19a6259``, which
the coverage report names. The sealed and filled GDS has the sum
``d69da49c14d926497108cece8d4523e3df6313c69b862e6d328ac9a0241ec74f``. Every
figure of the layout equals R21's, which gives the worst paths and the cells
by unit.

The own checks of ``make signoff`` gave, among others:

::

  scan flush: PASS, 8 chains of 523, 523, 523, 523, 523, 523, 523, 523 shift cycles and one capture, 4185 captured bits of 4185 flops compared
  memory BIST: PASS on 9 macros, done 5508 clk cycles after the start
  read bypass: PASS, 9 wrappers load the read data in func and the bypass word in shift and capture
  current density: PASS (workload 19.2% on wires and 1.9% on via arrays, BIST alone 17.2% and 2.5%)

The pattern set
---------------

::

  faults 291922 uncollapsed, 206000 collapsed
  class DT 198184  UT 1729  UU 838  UR 484  AU 4411  AB 0  ND 354
  fault coverage 96.21%
  test coverage 97.65%
  patterns 1889 capture patterns and the chain test
  test cycles 995192, test time 39.808 ms at 40 ns
  masked strobes 9 in the chain test's first unload, for the lockup latches' start level

The generator took 1,132 s on eight threads. The STIL file has the sum
``611a8e8f5a8b9db71830786cbb81c8bc8f3beef242df097ac04727ca12f207ba``. A
development run on the same netlist, with the generator as it stood before
its last commit, gave the same classes and counts.

The test coverage misses the specification's 98%. The area recovery took out
about 46,900 collapsed faults (252,943 in release 2.0), nearly all in logic
that scan tests well, while the faults at the SRAM boundary stayed:

::

  cause 2589 memory macro pins
  cause 1155 memory read data
  cause 870 logic that only feeds memory inputs
  cause 50 blocked by test_mode, rst_n and the scan enable held in capture
  cause 39 scan enable paths (spi_cs_n held in each scan mode)
  cause 29 reset paths
  cause 16 lockup latch held open
  cause 12 outputs not compared in the scan modes
  cause 5 changes the shift, which the chain test sees only as unknown levels

The third group is the hold delay cells that the layout puts between a
register and an SRAM input, behind the branch to the test-mode bypass XOR.
A trial layout in the development tree moved each bypass XOR input to the
net at the macro pin, through every chain of buffers, inverters and delay
cells with an even number of inverters. The block below went into
``flow/route.tcl`` after the hold repair on global routes::

  set delay_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || ![$pin isInputSignal] || [$pin getSigType] ne "SIGNAL"} { continue }
      set net $pin_net
      set inverted 0
      while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { break }
        set master [[$driver getMaster] getName]
        set chained 0
        foreach pattern $delay_masters {
          if {[string match $pattern $master]} { set chained 1 }
        }
        if {!$chained} { break }
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [[$driver findITerm A] getNet]
        if {$inverted} { continue }
        foreach load [$net getITerms] {
          if {[string match sg13g2_x*or2_* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
            $load disconnect
            $load connect $pin_net
            incr moved
          }
        }
      }
    }
  }

It moved 631 XOR inputs, and the pattern set of that netlist reached 97.76%:
the delay cells' own faults became detectable, but the SRAM pins, no longer
the only load of their nets, then counted apart (2,589 to 3,035). It also
broke the fanout limit of 8 on the BIST broadcast nets (up to 15), where one
pin's net took the XORs of several wrappers. A second trial moved only the
XORs on a register's output that reaches an SRAM pin through a plain chain
(184 moves). It passed sign-off's slack, equivalence, electrical and
structure checks, but its pattern set was not graded, and with 184 of the
870 faults in reach it could not close the gap either. Neither trial was
kept: the 4,614 faults of the three groups stay, and the target stands in
``signoff/pending``. The memory BIST exercises the read data and the BIST
pins, but the target is the scan test's, so it is not credited.

The pattern checks:

::

  fault-free: 995192 cycles, 7947746 compares, 0 mismatches
  patterns-faults: 35 of 35 faults as expected
  patterns-sdf: the chain test and 64 capture patterns of build/patterns/oyonnax.stil pass at slow_1p08V_125C fast_1p32V_m40C
  fault-free: 2104 cycles, 12578 compares, 0 mismatches  (lockup latches at 0, then at 1)
  unmasked: fails as it should: FAIL fault-free: 9 mismatches, the first at pattern chain_test chain 4 cycle 407

The timed runs took 338 s at the slow corner and 357 s at the fast one,
35,242 cycles and 277,359 compares each, with no timing check violation.
The reset captures are ``pattern_304`` to ``pattern_315``; the seed-1
sample of the timed runs holds none of them.

Coverage against release 2.0
----------------------------

The coverage report of the pattern set compares itself with release 1.2's
(R17), as the generator's reference in release 3.0 still does. Against
release 2.0's report (R19, ``tests/fixtures/r19_coverage.rpt``, sum
``6993fbb0e5ce49e8790d9707624dd1893fd07ea0d9b6f8a0a77642022a605cc1``) the
tables below come from ``make coverage-compare``
(``scripts/coverage_compare.py``) on R22's report. The datapath units keep
100% or gain, and the memory wrappers stay near 62%, so the total falls
mainly because the wrappers now weigh more. A few small groups lose a
little: the clock tree (98.19% to 97.15%), the pads (75.00% to 70.83%),
``u_rst_rx`` (90.32% to 88.89%), ``u_mbist`` and two collars (100% to
99.8%), and the wrappers by up to 1.1 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R22
   * - collapsed
     - 252943
     - 206000
   * - patterns
     - 3100
     - 1889
   * - DT
     - 244614
     - 198184
   * - AU
     - 4555
     - 4411
   * - ND
     - 363
     - 354
   * - fault coverage
     - 96.71%
     - 96.21%
   * - test coverage
     - 98.03%
     - 97.65%

.. list-table::
   :header-rows: 1

   * - Unit (collapsed faults at test coverage)
     - R19
     - R22
   * - ``clock_tree``
     - 1712 at 98.19%
     - 1442 at 97.15%
   * - ``pads``
     - 56 at 75.00%
     - 48 at 70.83%
   * - ``scan``
     - 248 at 84.14%
     - 252 at 85.47%
   * - ``u_acs``
     - 60928 at 100.00%
     - 53032 at 100.00%
   * - ``u_best_state``
     - 34769 at 100.00%
     - 11973 at 100.00%
   * - ``u_bmu``
     - 51334 at 99.94%
     - 36942 at 99.98%
   * - ``u_core``
     - 20 at 100.00%
     - 18 at 100.00%
   * - ``u_csr``
     - 3533 at 100.00%
     - 3453 at 100.00%
   * - ``u_dec_collar``
     - 728 at 100.00%
     - 659 at 100.00%
   * - ``u_dec_ram``
     - 2703 at 62.82%
     - 2661 at 63.15%
   * - ``u_demapper``
     - 460 at 100.00%
     - 477 at 100.00%
   * - ``u_dfe``
     - 49931 at 100.00%
     - 49434 at 100.00%
   * - ``u_jtag_tap``
     - 1284 at 100.00%
     - 1268 at 100.00%
   * - ``u_mbist``
     - 1155 at 100.00%
     - 1116 at 99.82%
   * - ``u_rst_clk``
     - 42 at 86.49%
     - 42 at 86.84%
   * - ``u_rst_dp``
     - 39 at 83.33%
     - 45 at 85.71%
   * - ``u_rst_rx``
     - 34 at 90.32%
     - 30 at 88.89%
   * - ``u_rst_tck``
     - 30 at 88.89%
     - 40 at 89.19%
   * - ``u_rx_fifo``
     - 5114 at 99.94%
     - 5094 at 99.94%
   * - ``u_spi_slave``
     - 1508 at 99.73%
     - 1492 at 99.73%
   * - ``u_traceback``
     - 20358 at 99.66%
     - 19906 at 99.80%
   * - ``u_tx_out``
     - 426 at 100.00%
     - 418 at 100.00%
   * - ``u_unc_collar_0``
     - 507 at 100.00%
     - 521 at 100.00%
   * - ``u_unc_collar_1``
     - 507 at 99.80%
     - 513 at 100.00%
   * - ``u_unc_collar_2``
     - 505 at 100.00%
     - 493 at 99.79%
   * - ``u_unc_collar_3``
     - 513 at 100.00%
     - 499 at 100.00%
   * - ``u_unc_collar_4``
     - 511 at 100.00%
     - 515 at 100.00%
   * - ``u_unc_collar_5``
     - 514 at 100.00%
     - 521 at 100.00%
   * - ``u_unc_collar_6``
     - 506 at 100.00%
     - 505 at 99.80%
   * - ``u_unc_collar_7``
     - 512 at 100.00%
     - 509 at 100.00%
   * - ``u_unc_ram_0``
     - 1598 at 63.52%
     - 1561 at 62.64%
   * - ``u_unc_ram_1``
     - 1585 at 62.34%
     - 1544 at 62.77%
   * - ``u_unc_ram_2``
     - 1537 at 62.80%
     - 1478 at 61.66%
   * - ``u_unc_ram_3``
     - 1528 at 62.83%
     - 1479 at 62.18%
   * - ``u_unc_ram_4``
     - 1598 at 63.89%
     - 1524 at 63.34%
   * - ``u_unc_ram_5``
     - 1567 at 62.66%
     - 1516 at 62.23%
   * - ``u_unc_ram_6``
     - 1514 at 61.41%
     - 1479 at 61.34%
   * - ``u_unc_ram_7``
     - 1529 at 62.65%
     - 1501 at 61.54%

.. list-table::
   :header-rows: 1

   * - Cause of undetected faults
     - R19
     - R22
   * - memory macro pins
     - 2721
     - 2589
   * - memory read data
     - 1213
     - 1155
   * - logic that only feeds memory inputs
     - 772
     - 870
   * - blocked by test_mode, rst_n and the scan enable held in capture
     - 72
     - 50
   * - scan enable paths (spi_cs_n held in each scan mode)
     - 73
     - 39
   * - reset paths
     - 31
     - 29
   * - lockup latch held open
     - 22
     - 16
   * - outputs not compared in the scan modes
     - 12
     - 12
   * - changes the shift, which the chain test sees only as unknown levels
     - 2
     - 5

The hand-off
------------

``make handoff handoff-check-bad`` wrote the views from the R21 layout and
read each one back:

::

  pins: PASS
  netlist: PASS
  lvs: PASS
  timing: PASS (slow, typical and fast: times within 0.1 ns of sign-off's, slacks within -0.15 to +0.03 ns)
  spef: PASS
  sdc: PASS (each mode)
  pattern read-back: PASS, 4 files as listed, 8 chains as the chain list, 1889 patterns with loads of 524 cycles, 206000 faults in the report's classes, test coverage 97.65%
  oyonnax_max.spef: 42393 nets, 396.133 pF, 1.12000 times nominal; sign-off slow_1p08V_125C: 42393 nets, 385.404 pF (+2.78%)

All 12 bad inputs failed, among them ``pattern_chain`` (a chain's cell
order changed) and ``lvs_failed``. The hand-off SPEF comes from the layout
tool's extraction and lies 2.78% above sign-off's in total capacitance
(release 2.0: 2.48%).

Not run in R22
--------------

The pattern set of the second trial layout, transition-delay faults, a timed
simulation of the whole set, and a rebuild of releases 1.0 to 1.2, whose
older bench now fails the lock group (README, Releases).
