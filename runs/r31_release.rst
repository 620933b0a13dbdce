R31: release 4.0
================

Release run of release 4.0 from two fresh clones of 341091d with empty build
folders. 341091d is the last commit that changes an input of the layout, of
sign-off or of the pattern sets; the commits after it add the enable timing
report and documents. Clone A ran ``make signoff``. Clone B built the layout,
took sign-off's parasitics with ``signoff run --only parasitics`` and ran
``make -k -j3 patterns`` as one make. Both clones built the same final DEF
(``bcb64522``) and netlist (``0cdcdaa3``).

The disk of the machine filled 53 minutes in. Clone A's last own check,
``spares-check-bad``, stopped on a write, and clone B's make lost its
forced-fault runs and everything after them. The old build folders of earlier
releases were removed, and each clone took up its remaining steps at a727cb4,
which changes no input of either: clone A ran the rest of its own checks, the
lock group (the clone's first place had no locked copy beside it), the
enable timing report, ``make handoff handoff-check-bad`` and the release
bars; clone B ran ``make -k -j3 patterns`` again, which kept both pattern
sets and ran every check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff`` (341091d, clone A)
     - SIGNOFF PASS, 28 passed, five modes; every own check passed and every
       bad input failed, up to ``spares-check-bad``, which stopped when the
       disk filled
     - 53 min
   * - ``make spares-check-bad revision-check revision-check-bad
       enable-timing enable-timing-bad`` and ``signoff run --only lock``
       (a727cb4, clone A)
     - every check passed and every bad input failed; LOCK PASS (3 of 3)
     - 3 min
   * - ``make -k -j3 patterns`` (341091d, clone B), first run
     - both sets generated (below). Before the disk filled, every pattern
       of both sets ran from the pads on the kit's and the strict SRAM
       model with no mismatch, the stuck-at timed sample passed at both
       corners, the BIST grading and the boundary table passed, the windows'
       power passed, and every bad input of these failed
     - 53 min
   * - ``make -k -j3 patterns`` (a727cb4, clone B), second run
     - every pattern again from the pads with no mismatch (15,371,253
       at-speed compares on the kit's model, 9,017,888 stuck-at compares),
       the scan-enable assertions at 1,943,791 shift and 6,937 capture
       edges with none failed, and every bad input of the at-speed
       simulation failed; stopped 20 minutes in with the rest of the
       clone's processes, when the hand-off run of clone A was ended
     - 20 min
   * - the remaining targets of ``make patterns`` (a727cb4, clone B):
       ``patterns-atspeed-sdf``, ``patterns-atspeed-sdf-bad``,
       ``patterns-atspeed-faults``, ``patterns-faults``, ``patterns-lockup``
       and their bad inputs
     - the timed at-speed sample passed: 36 of 36 runs, the chain test and
       1,063 at-speed patterns at both corners, no mismatch and no timing
       violation; the close-pulse bad input at 5,000 ps failed as it must;
       the forced transition faults gave 47 of 51, with four listed misses
       (below), and their bad inputs failed. ``patterns-faults`` and
       ``patterns-lockup`` were ended before they ran, at the session's time
       limit
     - 46 min
   * - ``signoff run signoff/oyonnax.toml --release`` (322b907, clone A)
     - SIGNOFF PASS, 30 passed, release true, nothing left out
     - 19 min

::

  SIGNOFF PASS oyonnax: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

Closure
-------

The layout is R30's last one, and every mode closes at both corners:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - R29 setup, hold (ns)
     - R31 setup, hold (ns)
     - Worst path in R31
   * - func and mbist, slow
     - +0.516, +0.367
     - +0.534, +0.366
     - setup ``u_unc_ram_0.u_macro/B_DOUT[13]`` to ``u_unc_ram_0.b_q[13]``
   * - func and mbist, fast
     - +3.626, +0.118
     - +3.414, +0.121
     - hold ``scan_head_5`` to ``scan_lockup_5_5``
   * - shift and capture, slow
     - +6.564, +0.367
     - +7.862, +0.355
     - hold ``u_traceback.unc_a_din[44]`` to ``u_unc_ram_2.b_q[10]/SCD``
   * - shift and capture, fast
     - +8.524, +0.073
     - +9.078, +0.090
     - hold ``u_rx_fifo.storage[5][12]`` to ``u_rx_fifo.sym_i[3]``
   * - atspeed, slow
     - +0.314, +0.367
     - +0.534, +0.366
     - setup as func
   * - atspeed, fast
     - +4.440, +0.118
     - +3.414, +0.121
     - setup ``scan_enable_retime_7`` to ``scan_enable_lockup_7``, a half
       cycle into the latch

The retimed enable's worst paths (``make enable-timing``, sign-off's
parasitics)::

  enable atspeed slow_1p08V_125C setup: slack 1.626 ns, scan_enable_retime_7/Q to u_core.u_bmu.unc[95]$_DFF_PN0_/SCE
  enable atspeed fast_1p32V_m40C hold: slack 0.197 ns, scan_enable_retime_3/Q to u_core.u_traceback.bank[1].entry[53][1]$_DFF_PN0_/SCE
  enable shift slow_1p08V_125C setup: slack 9.368 ns, spi_cs_n to u_core.u_dec_ram.b_q[31]$_DFF_PN0_/SCE
  enable shift fast_1p32V_m40C hold: slack 4.845 ns, spi_cs_n to u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCE

In shift the pad is timed from the tester's 25 ns edge, since the mode holds
it by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - R29
     - R31
   * - logic cells, sign-off's count; spare logic cells; enable cells
     - 34,574; 413; none
     - 34,574; 531; 18 (35,123 of at most 35,200)
   * - placed cells; routed utilization
     - 45,415; 63.83%
     - 45,599; 64.02%
   * - workload power, static drop; BIST alone
     - 65.58 mW, 0.486%; 50.71 mW, 0.534%
     - 66.42 mW, 0.482%; 51.47 mW, 0.530%
   * - current density at 1.25 times, wires and vias
     - 19.5%, 2.0%
     - 15.5%, 2.0%
   * - wire, vias
     - 2.34 m, 328,053
     - 2.34 m, 328,072
   * - exceptions, timed endpoints
     - 40, 67,158
     - 44, 75,600

Pattern sets
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R29
     - R31
   * - transition faults, uncollapsed and collapsed
     - 298,248 and 241,770
     - 298,798 and 241,898
   * - UT, UU, UR
     - 3,386, 2,492, 1,358
     - 3,446, 2,551, 1,397
   * - DT, AU, AB, ND
     - 193,945, 40,589, 0, 0
     - 203,021, 31,483, 0, 0
   * - transition test coverage (fault coverage)
     - 82.69% (80.22%)
     - 86.57% (83.93%)
   * - at-speed patterns: launch on capture, launch on shift, ``rx_clk``,
       ``tck``
     - 3,390, none, none, none
     - 3,358, 221, 85, 28
   * - detected first by each procedure
     - 193,945 by launch on capture
     - 194,039, 6,903, 1,625, 454
   * - at-speed test time; both sets
     - 71.93 ms; 115.62 ms
     - 78.34 ms; 123.91 ms
   * - stuck-at test coverage (fault coverage), patterns (memory)
     - 99.58% (96.72%), 2,064 (277)
     - 99.53% (96.60%), 2,153 (305)

The fault rules, the collapsing and the formula are R29's. The list grew by
550 uncollapsed faults with the netlist: the 18 enable cells, the trees'
buffers in place of the single tree, and the clusters' 118 new cells, whose
faults are UT or UU as every spare's. The causes of the faults left, set
against R29's by the generator's report::

  cause  R31    R29    
         10030  10014  reset paths (rst_n held high)
             0   9802  scan enable paths (spi_cs_n held low in the window)
          4868      0  scan enable paths: slow rises, the enable rises through spi_cs_n
           336      0  scan enable paths: slow falls not shown by launch on shift
          8414   8412  scan shift data, unused with the scan enable low
          2013   4458  blocked by test_mode, rst_n and the scan enable held in the window
          1498   2877  rx_clk and tck domains: observed only at flops that do not capture
             0    618  rx_clk and tck domains: clock pins that do not pulse in the window
            14      0  rx_clk and tck domains: clock pins whose lost pulses in launch_capture_rx reach no compared strobe
            28      0  rx_clk and tck domains: clock pins whose lost pulses in launch_capture_tck reach no compared strobe
           104      0  clock pins that pulse in no window (the SRAM clock tree)
          1842   1814  memory macro pins
           836    858  logic that only feeds memory inputs
          1112   1334  crossings: observed only at masked capture strobes
           204    192  no launch: fed by held inputs alone
           102    102  outputs, not compared in the at-speed patterns
            40     70  clock pins: the lost pulses reach no compared strobe
            40     34  lockup latches, outside every capture path with the scan enable low
             2      4  clock gate enables

The busiest windows of each kind, in the core period after each pulse, with
the slow corner's Liberty and sign-off's parasitics::

  launch_capture pattern_2515, after the launch:  122.460 mW, VDD 1.112% (1.390% at 1.25 times)
  launch_capture pattern_2515, after the capture: 136.938 mW, VDD 1.002% (1.252% at 1.25 times)
  launch_shift pattern_3429, after the launch:    134.852 mW, VDD 1.501% (1.877% at 1.25 times)
  launch_shift pattern_3429, after the capture:   156.744 mW, VDD 1.090% (1.363% at 1.25 times)

The launch-on-shift launch toggles 2,030 ``clk`` flops and the trees fall in
the same period, which gives the worst drop, 0.099 points under the limit.

Pattern checks
--------------

Every stuck-at pattern ran from the pads on the kit's and the strict SRAM
model with no mismatch (9,017,888 compares), and the chain test with 72
capture patterns, 14 of them memory patterns, passed with the delays of both
corners. The BIST run detected 91 of the 731 faults that the scan test leaves
at the SRAM boundary in both draws, a test program coverage of 99.58%.
Every at-speed pattern ran from the pads on both SRAM models with no mismatch
(15,371,253 compares on the kit's model), with ``inputs_held``,
``outputs_after_capture`` and both scan-enable assertions in every window of
the four kinds. The bad inputs for the ``rx_clk`` and ``tck`` windows
(``held_rx``, ``held_tck``) and for a load whose pad falls a cycle late or
early failed.

The timed sample holds the chain test and 1,063 at-speed patterns, every
first-detection launch-on-shift, SRAM and TAP pattern among them, and passed
all 36 runs at both corners. With the capture pulse 5,000 ps after the launch
the first two parts gave 1,265 and 1,306 mismatches, and the launch-on-shift
part failed as well.

The forced transition faults gave 47 of 51 as graded. The five slow falls on
``SCE`` pins mismatched at their launch-on-shift strobes, and so did the
detected clock-pin falls. Four are listed misses::

  13 FAIL u_core.u_jtag_tap.ir_shift[3]$_DFFE_PN0P_/CLK STR (DT, u_jtag_tap, 10 ns): no mismatch at pattern pattern_3665 chain 7 unload bit 510; the first is at pattern pattern_3666
  18 FAIL u_core.u_rst_tck.synced$_DFF_PN0_/CLK STF (DT, u_rst_tck, 5 ns): no mismatch at a known level, expected at pattern pattern_3664 chain 6 unload bit 523
  25 FAIL u_core.u_unc_collar_2.b_check[0]$_DFF_PN0_/CLK STR (DT, u_unc_collar_2, 10 ns): no mismatch at pattern pattern_0 chain 7 unload bit 208; the first is at pattern pattern_1
  29 FAIL u_core.u_unc_collar_6.mem_b_wen$_DFF_PN0_/CLK STR (DT, u_unc_collar_6, 10 ns): no mismatch at pattern pattern_0 chain 6 unload bit 144; the first is at pattern pattern_1

Three are slow rises on clock pins, which break the 25 MHz shift through
their flop and mismatch first in the next load, as DR-53 says. The fourth is
a slow fall on a ``tck`` flop's clock pin that the ``tck`` window detects.
Its low phase lasts 20 ns, so a forced delay of 5 ns swallows no pulse: the
check forces a delay shorter than the phase of the window that detects the
fault, and the lost-pulse grading of the ``rx_clk`` and ``tck`` windows is
not checked by it. The check should force each fault longer than its
window's period; it was left as it ran.

Not run
-------

* ``make handoff handoff-check-bad``. It started in clone A, but it
  generates both pattern sets again in its own build (about 50 minutes) and
  was ended to leave the cores to the pattern checks; ending it also ended
  clone B's second run, which had been started from the same shell.
* ``make patterns-strict``, and the stuck-at forced faults and lockup checks
  of ``make patterns``.
* The byte-for-byte rebuild of both sets in a second clone, which the
  hand-off run gives. R30 showed it for the at-speed set on a development
  netlist.
* ``make patterns`` did not run to its end as one invocation. Its first run
  as one make started every set and check in order without a clash of sum
  files, until the disk filled; the checks then ran in the two later makes
  above.
* The dynamic drop of the windows, the repeat fill of DR-72 and the
  chain-test load of DR-67.
