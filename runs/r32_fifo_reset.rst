R32: FIFO reset on each side's own clock
=========================================

The FIFO's write side (its pointer, storage and the read pointer's
synchronizer) was cleared by ``rst_n & rx_rst_n``, so the ``clk`` side's
datapath reset released ``rx_clk`` flops whose write enable was already on.
Symbol 0 stayed on the third ``rx_clk`` edge only while that release came
first, and ``constraints/reset.sdc`` bounded it at 7.0 ns, which did not
ensure that (DR-75). In a0b2749 each side takes only the reset of its own
clock, the two cross-clock reset bounds and their crossing waiver are gone,
and the new ``rx_fifo`` unit bench checks the order with the ``clk`` side's
reset 0 to 7.0 ns late. The layout was built again from the RTL, and the
trial metal ECO was run again on it with the ECO configuration now signing
off all five modes.

Unit bench
----------

The bench drives ``rx_fifo`` behind both ``reset_sync`` instances, with
``rx_clk`` at 10, 13.1 and 55 ns, four ``rx_clk`` and three ``clk`` phases,
and the datapath reset into the FIFO 0 to 7.0 ns late in steps of 0.5 ns.
Each of its 540 runs releases ``rst_n`` and then a datapath clear of 16
cycles. On the old FIFO (the bad input ``rx_fifo_pointer_reset``) it fails
where the fault showed, at 6.5 and 7.0 ns with ``rx_clk`` 0.3 ns and ``clk``
7.0 ns after ``rst_n``, and after some clears::

  rx_fifo: FAIL run 14 (rx_clk 10.000 ns from 0.3 ns, clk from 7.0 ns, reset 6.5 ns late): symbol 0 after the release is rx_clk edge 4's (check word right), expected edge 3's
  rx_fifo: FAIL 6 errors

On the mended FIFO::

  rx_fifo: PASS 540 runs, each a release of rst_n and of a datapath clear, 34729 symbols checked; clk side's reset 0 to 7.0 ns late

First layout
------------

Clones A and B of a0b2749 built the same layout, and clone A ran ``make
signoff``. Sign-off failed in ``crossings`` alone (28 passed), and clone B's
pattern run on that layout was ended::

  FAIL  crossings    15 of 19 items passed, 106 s
        fail unlisted/capture: 2 crossings with no [[crossing]] entry: rx_q[2] (rx_clk) to u_core.u_jtag_tap.bist_run (tck), u_core.u_jtag_tap.tdo (tck) to scan_head_7 (rx_clk).
        fail synchroniser/u_core.u_jtag_tap.bist_run*: in mode atspeed, u_core.u_jtag_tap.bist_run to scan_head_6: stage 1 of 2 (scan_head_6) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_6

The placement had moved ``bist_run``, one of the TAP's three falling-edge
flops, into chain 6's band, and the stitch put it behind chain 6's scan-in
with a latch of its own. The interface, the test procedure and the crossing
entries keep all three behind chain 7's scan-in, and that had held by place
alone. In 2bcba41 the stitch moves a falling-edge register of another band
into chain 7 and sends chain 7's nearest plain ``clk`` register the other
way, so the lengths stay. On this placement ``bist_run`` trades with a
traceback bank flop.

Second layout
-------------

Fresh clones A and B of 2bcba41 built the same final DEF (sha256
``4bd2d7c5``) and netlist (``ac7f68c8``) from empty build folders.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff`` (2bcba41, clone A)
     - SIGNOFF PASS, 29 passed, the lock group among them; every own check
       passed and every bad input failed but one, the clock-gate band input
       of ``scan-enable-bad`` (below)
     - 55 min
   * - ``make netcheck netcheck-bad`` (3603827, clone A)
     - every check passed and every bad input failed
     - 13 min
   * - ``make metal-eco metal-eco-bad metal-eco-gds metal-eco-routes
       metal-eco-routes-bad``, ``metal-eco-signoff``, ``metal-eco-base-slack``,
       ``metal-eco-pair-slack``, ``metal-eco-decks``, ``idcode idcode-bad``
       (2bcba41 and 3603827, clone A)
     - the ECO's sign-off failed in ``goals`` alone (``nets_rerouted`` 10,
       at most 9); every other group passed in five modes, DRC and LVS too
     - 40 min
   * - ``make gds``, ``signoff run --only parasitics`` and ``make -k -j3
       patterns`` (2bcba41, clone B)
     - both sets generated; every check ran and every bad input failed. The
       forced faults gave 44 of 45 (stuck-at) and 47 of 51 (transition),
       listed misses below. ``patterns-atspeed-faults-bad``, which make
       skips behind a failed ``patterns-atspeed-faults``, ran on its own
       afterwards and failed on each of its bad inputs
     - 2 h 2 min, beside the other runs
   * - ``make handoff handoff-check-bad`` (de432c2, clone A)
     - both sets generated again, byte for byte clone B's; the read-back of
       the at-speed set failed, since it counted ``launch_capture`` calls
       alone; 6c59d19 counts the four procedures against the report's split,
       with a bad input, and ``make handoff-check handoff-check-bad`` then
       passed and every bad input failed
     - 50 min
   * - ``signoff run signoff/oyonnax.toml --release`` (202e0df, clone A)
     - SIGNOFF PASS, 30 passed, release true, nothing left out
     - 24 min

::

  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bad input that passed moved traceback bank 1's clock gate onto band 7's
enable. On this layout the gate lies in band 7 (y 517.9 um, band 7's flops
span 404 to 711 um), so the move was no fault. In 3603827 it takes band 0's
enable, and the structure check fails on it::

  scan_enable_gate_band_structure: fails as it should: scan enable structure: clock gate u_core.u_traceback.bank[1].u_clock_gate.u_cell lies in band 7 (y 517.9 um) but takes the enable of band 0, whose flops span y 1160.5 to 1383.5 um

Closure
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - R31 setup, hold (ns)
     - R32 setup, hold (ns)
     - Worst path in R32
   * - func and mbist, slow
     - +0.534, +0.366
     - +0.460, +0.347
     - setup ``u_csr.mode512`` to ``u_bmu.unc[77]``
   * - func and mbist, fast
     - +3.414, +0.121
     - +3.406, +0.108
     - hold ``scan_head_7`` to ``scan_lockup_7_8``
   * - shift and capture, slow
     - +7.862, +0.355
     - +6.562, +0.347
     - setup ``rst_n`` to ``u_jtag_tap.tdo_oe``
   * - shift and capture, fast
     - +9.078, +0.090
     - +8.489, +0.108
     - hold ``scan_head_7`` to ``scan_lockup_7_8``
   * - atspeed, slow
     - +0.534, +0.366
     - +0.261, +0.347
     - setup ``u_traceback.unc_b_addr[2]`` through the SRAM bypass to
       ``u_unc_ram_5.b_q[2]``
   * - atspeed, fast
     - +3.414, +0.121
     - +3.406, +0.108
     - hold ``scan_head_7`` to ``scan_lockup_7_8``; setup
       ``scan_enable_retime_7`` to ``scan_enable_lockup_7``

The retimed enable's worst paths (``make enable-timing``)::

  enable atspeed slow_1p08V_125C setup: slack 1.210 ns, scan_enable_retime_6/Q to u_core.u_traceback.bank_full[1]$_DFFE_PN0P_/SCE
  enable atspeed fast_1p32V_m40C hold: slack 0.316 ns, scan_enable_retime_3/Q to u_core.u_bmu.s1_metric[2][6]$_DFF_PN0_/SCE
  enable shift slow_1p08V_125C setup: slack 8.560 ns, spi_cs_n to u_core.u_acs.middle_low[6][11]$_DFF_PN0_/SCE
  enable shift fast_1p32V_m40C hold: slack 4.897 ns, spi_cs_n to u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCE

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
     - R32
   * - logic cells, sign-off's count; spare logic cells; enable cells
     - 34,574; 531; 18 (35,123)
     - 34,353; 531; 18 (34,902 of at most 35,200)
   * - spare cells; worst reach
     - 767; 149.25 um
     - 767; 149.25 um
   * - placed cells; routed utilization
     - 45,599; 64.02%
     - 45,054; 63.74%
   * - workload power, static drop
     - 66.42 mW, 0.482%
     - 66.05 mW, 0.491%
   * - current density at 1.25 times, wires and vias
     - 15.5%, 2.0%
     - 19.7%, 2.0%
   * - wire, vias
     - 2.34 m, 328,072
     - 2.30 m, 325,262
   * - exceptions, timed endpoints
     - 44, 75,600
     - 40, 75,595
   * - lockup latches
     - 10
     - 9

The four exceptions fewer are the two cross-clock reset bounds and their two
hold cuts.

Trial metal ECO
---------------

The ECO configuration is now the base's with the ECO's files, frozen table
and goals added, so it signs off ``atspeed`` and the retimed enable's
entries as the base does. The ECO flips IDCODE's version from 0x1 to 0x2 and
puts a spare inverter pair on ``u_csr.step_count_high[1]``. Each revision
bit changed one Via1 and 2.7 or 3.2 um of Metal2 (``make metal-eco-routes``).
Frozen passed 13 of 13, and slack passed in all five modes at both corners
with the base's figures to the picosecond (setup +0.261 ns in ``atspeed``,
hold +0.108 ns). DRC and LVS passed on the ECO's GDS, and IDCODE reads
0x20A7C001 through the TAP on the ECO's netlist and 0x10A7C001 on the
base's. The pair's paths in ``atspeed``: setup 5.805 ns on the base, 5.555
on the ECO; hold 0.264 and 0.334 ns.

``goals`` failed::

  FAIL  goals        8 of 9 items passed, 0 s
        fail nets_rerouted: 10 (at most 9)

Beside the ECO's nine nets, the router moved ``net6262`` to make way. Its
Metal2 run of the base passed over the pins of the spare inverter
``spare_r02_c01_g_inv0`` at (506.88, 790.02) um, and it went to Metal3 and
Metal4 there, with the same length (1,968.6 um). The stage could not put it
back. The base keeps no routing clear over the spares' pins, so this can
happen for any spare that a net passes over. The miss stands in
``signoff/pending``.

Pattern sets
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
     - R32
   * - transition faults, uncollapsed and collapsed
     - 298,798 and 241,898
     - 295,964 and 240,194
   * - UT, UU, UR
     - 3,446, 2,551, 1,397
     - 3,448, 2,551, 1,379
   * - DT, AU, AB, ND
     - 203,021, 31,483, 0, 0
     - 201,299, 31,517, 0, 0
   * - transition test coverage (fault coverage)
     - 86.57% (83.93%)
     - 86.46% (83.81%)
   * - at-speed patterns: launch on capture, launch on shift, ``rx_clk``,
       ``tck``
     - 3,358, 221, 85, 28
     - 3,325, 248, 82, 30
   * - detected first by each procedure
     - 194,039, 6,903, 1,625, 454
     - 192,294, 6,915, 1,643, 447
   * - at-speed test time; both sets
     - 78.34 ms; 123.91 ms
     - 78.19 ms; 123.08 ms
   * - stuck-at test coverage (fault coverage), patterns (memory)
     - 99.53% (96.60%), 2,153 (305)
     - 99.52% (96.58%), 2,121 (272)
   * - generator run time on eight threads, stuck-at and at-speed
     - 35 and 14 min
     - 41 and 16 min in clone B, 44 and 13 min in clone A, each beside other
       runs

The list shrank with the netlist, 221 logic cells fewer. The fault rules,
the collapsing and the formula are unchanged.

Clone A generated both sets again for the hand-off. The STIL files, the
fault lists and the at-speed pattern table are the same byte for byte as
clone B's; the coverage reports differ in their run-time line alone.

The busiest windows of each kind, in the core period after each pulse, with
the slow corner's Liberty and sign-off's parasitics (``make
atspeed-power``)::

  launch_capture pattern_1954, after the launch:  108.795 mW, VDD 1.136% (1.420% at 1.25 times)
  launch_capture pattern_1954, after the capture: 166.072 mW, VDD 1.315% (1.644% at 1.25 times)
  launch_shift pattern_3334, after the launch:    131.449 mW, VDD 1.385% (1.732% at 1.25 times)
  launch_shift pattern_3334, after the capture:   178.146 mW, VDD 1.159% (1.449% at 1.25 times)

Pattern checks
--------------

Every stuck-at pattern ran from the pads on the kit's and the strict SRAM
model with no mismatch (8,890,946 compares each), with the scan-enable
assertions at 1,117,224 shift and 2,925 capture edges. The timed sample, the
chain test with 71 capture patterns, 13 of them memory patterns, passed with
the delays of both corners, and the chain test and first pattern passed with
every lockup latch at 0 and at 1. The BIST run detected 92 of the 734 faults
that the scan test leaves at the SRAM boundary, in both draws.

Every at-speed pattern ran from the pads on both SRAM models with no
mismatch (15,342,971 compares on the kit's model in two parts, 15,338,794 on
the strict one), with the scan-enable assertions at 1,940,136 shift and 6,898
capture edges. The timed sample holds the chain test and 1,097 at-speed
patterns and passed all 38 runs at both corners. With the capture pulse
5,000 ps after the launch, its first two parts gave 2,055 and 2,096
mismatches, and the launch-on-shift part stopped on its mismatches.

The stuck-at forced faults gave 44 of 45::

  43 FAIL scan_enable_retime_5/CLK sa1 (AU, scan): 1321307 mismatches at a known level, the first at pattern pattern_0 chain 5 cycle 1 (capture, response of pattern_0, bench cycle 1582)

With its clock pin stuck at 1 the retime flop never loads, so band 5's
enable follows the pad and falls one clock edge early at every capture. The
generator holds the retime flops at their known levels and does not grade
faults on their clock pins, so it took this one as untestable. The grading
is pessimistic. R31 did not run this check.

The forced transition faults gave 47 of 51::

  3 FAIL scan_head_5/CLK STR (DT, scan, 10 ns): no mismatch at pattern pattern_3574 chain 5 unload bit 524 (shift cycle 523 of the next load); the first is at pattern pattern_3575 chain 5 cycle 2
  13 FAIL u_core.u_jtag_tap.dr_shift[19]$_DFFE_PN0P_/Q STF (DT, u_jtag_tap, 10 ns): no mismatch at a known level, expected at pattern pattern_3677 chain 6 unload bit 520 (shift cycle 519 of the next load)
  16 FAIL u_core.u_rst_dp.meta$_DFF_PN0_/CLK STR (DT, u_rst_dp, 10 ns): no mismatch at pattern pattern_0 chain 5 unload bit 503 (shift cycle 502 of the next load); the first is at pattern pattern_0 chain 1 cycle 4 (launch_capture)
  18 FAIL u_core.u_rst_tck.meta$_DFF_PN0_/CLK STR (DT, u_rst_tck, 10 ns): no mismatch at pattern pattern_3658 chain 6 unload bit 496 (shift cycle 495 of the next load); the first is at pattern pattern_3659 chain 6 cycle 1

The three slow rises on clock pins break the shift through their flop and
mismatch elsewhere first, as DR-53 says. The fourth is a slow fall on a
``tck`` register's output that a ``tck`` window detects: its pulses come
40 ns apart, so the 10 ns that the check forces is no fault there. The
check forces the same delay in every window, which is open since R31. Both
counts stand in ``signoff/pending``.

Not run
-------

* ``make patterns-strict``.
* The forced faults' delay for the ``rx_clk`` and ``tck`` windows, and the
  generator's grading of the retime flops' clock pins, were not changed.
* The dynamic drop of the windows, the repeat fill of DR-72 and the
  chain-test load of DR-67.
