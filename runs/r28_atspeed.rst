R28: at-speed mode, closure and first pattern set
=================================================

Development run of release 3.3 on release 3.2's RTL and outline. It added
the ``atspeed`` mode to sign-off, closed it in the layout, generated the
first launch-on-capture sets and ran their checks. The layout and sign-off
figures come from the layout of e842e15 (final DEF ``87f7e23e``, netlist
``397c02bc``) and sign-off's full run on it. The pattern figures come from
sets generated on that netlist and, where marked, on release 3.2's netlist
(``0c641201``) while the layout was still changing.

Closure
-------

Sign-off's timing of release 3.2's layout with the first ``atspeed.sdc``
failed in three ways:

* The core inputs were timed against ``clk`` at 7.272 ns with the tester's
  10 ns budget, and rst_n also reaches every ``rx_clk`` and ``tck`` flop,
  whose edges come within 8 ps of ``clk``'s (recovery -14.8 ns). The held
  inputs now get four periods of their capturing clock, counted at the
  capture end for setup and hold alike, since a hold multiplier counts the
  launching clock by default and gave -31 ns of removal.
* The scan inputs were not bounded in ``atspeed``, and the first bound also
  held the falling-edge TAP flop at chain 7's head, whose scan input comes
  straight from ``rx_q[3]``, to 7 ns behind 10 ns of input delay (-4.5 ns).
  The scan-input bound of func now serves ``atspeed`` too, and leaves that
  run to the clocks with its hold cut.
* Five SRAM wrapper capture flops missed setup by up to 1.47 ns::

    u_core.u_traceback.unc_a_addr[1]$_DFF_PN0_/Q to u_core.u_unc_ram_5.a_q[1]$_DFF_PN0_/D  -1.4741 ns (slow)

  The path runs through the bypass, which only test mode opens, on buf_1
  and inv_1 cells driving 120 to 155 fF with slews of 0.8 to 1.3 ns. No
  repair had seen it, since the functional constraints hold ``test_mode``
  low. A new stage, ``flow/test_setup.tcl``, repairs setup against the
  at-speed constraints after the clock tree (-1.314 ns to +0.097 ns on the
  placement's estimate). It first ran after the scan-mode hold repair, and
  its resizing then broke shift and capture hold on the FIFO pointer's
  first synchronizer stage (-0.668 ns), so the hold repair now follows it.

After routing, sign-off's extraction still gave the wrapper path
``uncoded_read`` to ``u_unc_ram_2.b_q[2]`` -0.164 ns, while the layout's own
extraction gave +0.225 ns. The ECO stage now runs a second time in
``atspeed``, with a 0.45 ns margin for that gap: 23 cells added, 207
resized, 532 nets rewired, 0 router violations. Sign-off then passed every
mode::

  PASS  slack        105 of 105 items passed
  figures: period_ns=7.272 setup_slack_ns=0.31411 hold_slack_ns=0.073314 timed_endpoints=67158 exceptions=40 excepted_endpoints=34921 max_delays_ns=7 multicycles=19

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - R27 setup, hold (ns)
     - R28 setup, hold (ns)
     - Worst path in R28
   * - func, slow
     - +0.400, +0.358
     - +0.516, +0.367
     - setup ``u_bmu.s1_metric[0][3]`` to ``u_bmu.bm[23]``
   * - func, fast
     - +1.889, +0.116
     - +3.626, +0.118
     - hold ``scan_head_6`` to ``scan_lockup_6_6``
   * - shift and capture, slow
     - +6.530, +0.358
     - +6.564, +0.367
     - setup ``rst_n`` to ``u_jtag_tap.tdo_oe``
   * - shift and capture, fast
     - +8.493, +0.116
     - +8.524, +0.073
     - hold ``u_dec_ram.a_q[9]`` to ``u_dec_collar.b_check[0]/SCD``
   * - atspeed, slow
     - (not a mode)
     - +0.314, +0.367
     - setup ``u_traceback.uncoded_read`` to ``u_unc_ram_4.b_q[0]``
   * - atspeed, fast
     - (not a mode)
     - +4.440, +0.118
     - hold ``scan_head_6`` to ``scan_lockup_6_6``

mbist equals func. The at-speed repair also resized paths that func shares,
so func gained 0.116 ns at the slow corner. The hold slack of shift fell
from +0.116 to +0.073 ns on a scan path, which the scan-mode hold repair
left above its margin at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - R28
   * - logic cells, sign-off's count; placed cells
     - 34,574; 44,909
     - 34,574; 45,415
   * - spare logic cells, all-in with the spares
     - 413, 35,223
     - 413, 35,223
   * - cell area
     - 642,840 um2
     - 648,086 um2
   * - utilization at the floorplan without and with the spares; routed
     - 56.14% and 56.68%; 63.55%
     - 56.14% and 56.68%; 63.83%
   * - workload power, static drop
     - 66.53 mW, 0.497%
     - 65.58 mW, 0.486%
   * - wire, vias
     - 2.31 m, 321,843
     - 2.34 m, 328,053

The spare plan check passed unchanged (59 clusters, worst reach 149.37 um,
34,987 of at most 35,200). The full sign-off run on this layout passed every
check but the record, whose exceptions, multicycles and endpoints the new
mode moves; ``runs/signoff.csv`` was renewed with ``--record``.

At-speed pattern sets
---------------------

The generator's first full set, on release 3.2's netlist, gave 3,415
patterns and 82.72% transition test coverage. On this layout's netlist the
set gave 3,390 patterns, 82.69% (fault coverage 80.22%) and 71.93 ms, and
every pattern ran from the pads on the kit's and the strict SRAM model with
14,148,097 compares and no mismatch. The report's causes of the faults left
are the target's limit::

  cause 9932 reset paths (rst_n held high)
  cause 9722 scan enable paths (spi_cs_n held low in the window)
  cause 8412 scan shift data, unused with the scan enable low
  cause 4514 blocked by test_mode, rst_n and the scan enable held in the window
  cause 2869 rx_clk and tck domains: observed only at flops that do not capture
  cause 2222 memory macro pins

The first three, 28,066 faults or 12.0% of the denominator, cannot see an
at-speed transition under launch on capture, so they cap the figure at about
88%, and the blocked and domain faults take it lower. Three attempts, each on
release 3.2's netlist:

.. list-table::
   :header-rows: 1

   * - Attempt
     - DT
     - Coverage
   * - 1. the aborted faults searched again with 500,000 conflicts instead of
       50,000 (AB 22 to 0)
     - 193,811 to 193,821
     - 82.72%
   * - 2. the 23 crossing strobes compared, since their sources hold
     - 194,568
     - 83.04%
   * - 3. the quiet data pins left free in the window (a measurement only,
       against the procedure)
     - 193,827
     - 82.73%

None comes near 85%, so the target stands in ``signoff/pending`` with the
release run's figure. The set keeps the crossings masked, as the plan says.
The set rebuilt byte for byte in a second run at seed 1 and eight threads,
and 12 random patterns (50,052 strobes) agreed with a separate simulation
of the netlist with ``clk`` pulsing twice.

Checks
------

On the first full set, with this layout's SDF:

* The timed sample (the chain test, 32 first and 168 drawn patterns) passed
  at both corners with no mismatch and no timing violation. On release
  3.2's layout the slow corner had mismatched on the ``a_q[1]`` flops of
  four SRAM wrappers, as the timing said.
* The same sample's first part passed at the slow corner with the capture
  pulse at 7,000, 6,700 and 6,400 ps after the launch and mismatched from
  6,300 ps on, first in ``u_unc_ram_4.b_q``. The bad input takes 6,000 ps.
* The forced-fault sample (30 detected, 10 untestable, 10 ns delays), run
  on release 3.2's netlist because four sampled cells are gone from the new
  one, gave 38 of 40. Both misses are slow rises on clock pins: a DT fault
  on ``u_rst_clk.meta/CLK`` mismatched 690 times but not at its strobe, and
  an AU fault on ``clkbuf_leaf_24__00340_/X`` mismatched in the chain test.
  A rise slower than the pulse also breaks the 25 MHz shift through the flop,
  which the lost-pulse model leaves out (design review, DR-53).
* The patterns' flags counted groups without fault dropping, so every
  pattern was flagged. They now count only the pattern that first detects
  a fault of a group, which gave 793 SRAM and 79 TAP and BIST patterns.

The busiest window of the set on this layout, ``pattern_1835`` with 1,672
capture and 1,637 launch toggles, gave in the core period after each
pulse::

  Window: pattern_1835_launch, 7.272 ns: Total 109.177 mW
  IR VDD: worst drop 10.684 mV, 0.989% of 1.08 V (1.237% at 1.25 times), meets the limit of 1.60%
  Window: pattern_1835_capture, 7.272 ns: Total 112.412 mW
  IR VDD: worst drop 11.317 mV, 1.048% of 1.08 V (1.310% at 1.25 times), meets the limit of 1.60%
  IR VSS: worst drop 9.854 mV, 0.912% of 1.08 V (1.141% at 1.25 times), meets the limit of 1.60%

A development dump of stuck-at loads had shown that the SRAM accesses can
make a window with fewer toggles the worse one (0.517% to 1.095% over 64
windows), so the busiest pattern by toggles is not proven the worst.

Stuck-at set
------------

Carrying masked SRAM write bits through the write, on release 3.2's netlist
at eight threads, gave 99.57% test coverage (96.71% fault coverage) with
2,061 patterns, 276 of them memory patterns, and 43.63 ms. 328 faults moved
from AU to detected, all 320 ``BIST_BM`` ties stuck at 0 and 8 address pins,
and 6 address pins the other way. The strict forced-fault sample passed 45 of
45 on a four-thread trial set, the listed tie detected at its strobe, and
so did the kit-model sample.

Not run
-------

The forced-fault sample was not run on this layout's netlist, and no set
generated after the flags were changed was checked here; the release run
R29 does both. The dynamic drop and the current density in the window were
not analysed.
