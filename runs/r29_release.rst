R29: release 3.3
================

Release run of release 3.3 from fresh clones of the repository with empty
build folders. Clone A ran ``make signoff`` at 77caf17, the last commit
that changes an input of the layout or of sign-off. It was then brought to
a1fd963 and generated both pattern sets again, for the hand-off and to show
that they rebuild byte for byte, and ran ``make handoff handoff-check-bad``.
Clone B, at 794c510 and then a1fd963, which change only the generator,
the bench, their make rules and the generator's test cases, built the
layout, took sign-off's parasitics with ``signoff run --only parasitics``
and ran the targets of ``make patterns`` as two makes side by side, the
stuck-at list and the at-speed list, then ``make patterns-strict``. The
release bars ran at 2444352 in clone A. Every step ran on the commands
as committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff`` (77caf17, clone A)
     - SIGNOFF PASS, 29 passed, five modes; every own check passed and every
       bad input failed
     - 49 min
   * - stuck-at targets of ``make patterns`` (a1fd963, clone B)
     - every check passed and every bad input failed: every pattern from the pads on the kit's and the strict SRAM model, 8,649,131 compares each with no mismatch; the chain test and 72 patterns (9 memory patterns) at both corners with extracted delays; the lockup latches at 0 and at 1; 45 of 45 sampled faults; the boundary table; the BIST grading in two draws; the generator's own tests
     - 55 min
   * - at-speed targets of ``make patterns`` (794c510, clone B)
     - every check passed and every bad input failed (below)
     - 81 min
   * - ``make patterns-strict`` (a1fd963, clone B)
     - 45 of 45, no allowance for AU
     - 10 min
   * - ``make pattern-set-atspeed pattern-set`` (a1fd963, clone A)
     - the same STIL, fault lists and pattern table as clone B, byte for
       byte; the reports differ in their run-time line only
     - 10 and 28 min
   * - ``make handoff handoff-check-bad`` (a1fd963, clone A)
     - every view built and read back, the at-speed constraints and set among them; all 15 bad inputs failed
     - 25 min
   * - ``signoff run signoff/oyonnax.toml --release`` (2444352, clone A)
     - SIGNOFF PASS, 30 passed, release true, nothing left out
     - 20 min

::

  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is ``87f7e23e`` and the netlist ``397c02bc`` in both clones,
the same as the development run R28, so R28's closure tables hold for this
run: setup +0.314 ns (``atspeed``, slow corner) and hold +0.073 ns (shift,
fast corner), 34,574 logic cells and 649 spare cells, 56.14% at the
floorplan without and 56.68% with the spares, 63.83% routed, 65.58 mW for
the workload with 0.486% of drop and 50.71 mW for BIST alone with 0.534%,
current density at most 19.5% on wires and 2.0% on via arrays, 99.97 Mbaud,
DRC 0, LVS 25 of 25. The chain list, chain tables, pinout and fail map came
out as committed in 2444352, and ``runs/signoff.csv`` as recorded there.

Stuck-at set
------------

The set reached 99.58% test coverage (fault coverage 96.72%) with 2,064
capture patterns after the chain test, 277 of them memory patterns, in
1,092,207 cycles (43.69 ms at 40 ns), generated in 1,547 s on eight threads::

  class DT 202977
  class UT 3209
  class UU 2374
  class UR 446
  class AU 832
  class AB 0
  class ND 21

Against R27 (99.41%, AU 1,171) the masked-bit rule moved the ``BIST_BM``
ties to detected. Every pattern ran from the pads with the kit's and the strict SRAM model, 8,649,131 compares each and no mismatch. The chain test and 72 patterns, 9 of them memory patterns, ran at both corners with extracted delays, and the chain test and first pattern with the lockup latches at 0 and at 1, without a mismatch. The forced-fault sample behaved as graded in 45 of 45 on the kit's model, and ``make patterns-strict`` passed 45 of 45 on the strict model with no allowance for AU, so its row left ``signoff/pending``. The BIST grading detected 78 of the 717 faults left at the SRAM boundary in both draws, 99.62% in all. The first attempt of the two makes side by side stopped at once, when both rewrote one input's sum file; the stuck-at list was started again once the at-speed make had passed its inputs.

At-speed set
------------

The set reached 82.69% transition test coverage (fault coverage 80.22%)
with 3,390 patterns after the chain test, in 1,798,284 cycles (71.93 ms),
generated in 599 s; both sets take 115.62 ms. Its STIL is ``17fc3c72``, the
same as R28's on this netlist::

  faults 298248 uncollapsed, 241770 collapsed
  class DT 193945
  class UT 3386
  class UU 2492
  class UR 1358
  class AU 40589
  class AB 0
  class ND 0
  cause 10014 reset paths (rst_n held high)
  cause 9802 scan enable paths (spi_cs_n held low in the window)
  cause 8412 scan shift data, unused with the scan enable low
  cause 4458 blocked by test_mode, rst_n and the scan enable held in the window
  cause 2877 rx_clk and tck domains: observed only at flops that do not capture

The 85% target is missed, as R28 foresaw, and stands in ``signoff/pending``.

* Every pattern ran from the pads on the routed netlist with the kit's and
  the strict SRAM model, 14,148,097 compares each, no mismatch, and both
  assertions held in all 3,390 windows. Its six bad inputs failed.
* The timed sample, the chain test and 836 patterns (the first 32, every
  pattern that first detects a fault of an SRAM wrapper or of the TAP and
  BIST controls, and a fill), passed at the slow and the fast corner: 28 of
  28 runs, no mismatch, no timing violation, 10,509 s of simulation.
* The first two parts of that sample, the chain test and 120 patterns, mismatched at the slow corner with the capture pulse 6,000 ps after the launch (170 and 172 mismatches), as they must.
* The forced-fault sample, 30 detected faults from 30 units and 10 untestable or AU ones, each a 10 ns delay on its pin for its own edge at the slow corner, behaved as graded in 40 of 40. The detected ones include slow rises on the clock pins of ``u_mbist.u_sync_run.q`` and ``u_rst_clk.synced``. Its three bad inputs failed, among them a 0.1 ns delay that the check must report as not detected.
* The busiest window, ``pattern_1835`` with 1,672 capture and 1,637 launch toggles, was dumped with the slow corner's delays. ``make atspeed-power`` gave 109.18 mW and 0.989% of drop on VDD in the core period after the launch pulse, and 112.41 mW, 1.048% on VDD and 0.912% on VSS after the capture pulse (1.310% at 1.25 times), within 1.6%. Its seven bad inputs failed, a window of two core periods among them.

Hand-off
--------

The views were written from the release layout and read back. Each SPEF is
sign-off's extraction byte for byte, and every port time of the models lies
within 0.046 ns of sign-off's (``tx_data[0]`` min arrival, slow corner). The
six SDC files, ``atspeed.sdc`` among them, read back as the constraints they
were made of::

  atspeed.sdc: 162 lines, read as 9148 constraints; constraints/atspeed.sdc as 9148

The at-speed set read back against the chain list, the report's classes and
its checksums, and a copy with a stuck-at line in its fault list failed. The
models still give ``rx_q[3]`` a hold slack well below sign-off's (-1.86 ns),
held only from above, as before.

Not run
-------

No single ``make patterns`` ran: its targets ran as the two makes above,
in the order of the list within each. The dynamic drop and the current
density of the at-speed window were not analysed. The trial metal-only ECO
(R26) was not run on this layout.
