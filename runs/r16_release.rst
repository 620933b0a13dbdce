R16: release 1.1
================

Release 1.1 is the scan ECO of R15 on release 1.0's routed database, and
commit c6eac83. R16 is its release run, made from a fresh clone beside the
project's other folders (so that the locked limits were found), with an
empty build at four layout threads and eight sign-off jobs:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
     - Time
   * - ``make gds base-check eco-gds``
     - 8c2c5b7
     - release 1.0's layout with R14's final DEF, the ECO and its GDS
     - 6 minutes
   * - ``make signoff``
     - a3d67a4
     - SIGNOFF PASS, 30 passed; every own check passed and every bad
       input failed
     - 42 minutes
   * - ``make handoff handoff-check-bad``
     - a3d67a4
     - views built, timing read-back failed on rx_q[1] and rx_q[3]
     - 22 minutes
   * - ``make handoff handoff-check-bad``
     - c6eac83
     - every view read back, all bad inputs failed (views not rebuilt)
     - 1 minute
   * - ``signoff run signoff/oyonnax_eco.toml --release``
     - a3d67a4
     - SIGNOFF PASS with the release bars, 31 passed, nothing open
     - 24 minutes

The clone moved forward between steps with ``git pull``, and no stage was
built again. 8c2c5b7 and a3d67a4 differ only in the run record R15, the
runs table, runs/signoff.csv and the integration notes, and a3d67a4 and
c6eac83 only in ``scripts/handoff_check.py``; the flow, the ECO and the
sign-off read none of these, except that sign-off's record check reads
runs/signoff.csv. After ``make signoff``, ``git status`` in the clone was
empty: the generated chain list, chain tables, pinout and fail map, and the
recorded figures, came out as committed.

The first hand-off read-back compared the timing model's ``rx_q[1]`` and
``rx_q[3]`` setup slack against sign-off's worst path from those pins. After
the ECO that path is the 7 ns bound into the scan inputs of ``bist_run`` and
``tdo_oe``, for which a timing model has no arc:

::

  FAIL slow_1p08V_125C rx_q[1] max slack, no CRPR: model 2.8219, sign-off 0.9212 ns, +1.9007, outside -0.15 to +0.03 ns

Such paths are bounded in ``func`` and ``mbist``, where no flop takes its
scan input, so the read-back now leaves sign-off's paths into scan inputs
out and prints them. The same views then read back:

::

  rx_q[1]      max slack, bound           model    2.8219  sign-off    2.8695  -0.0476
  left out: 3 of sign-off's reported paths end on a scan input, the worst +0.9212 ns from rx_q[1]
  timing: PASS
  oyonnax_max.spef: 52108 nets, 510.321 pF, 1.12000 times nominal; sign-off slow_1p08V_125C: 52108 nets, 498.059 pF (+2.46%)

The base and the ECO
--------------------

::

  base check: same: build/flow/final/oyonnax.def has sha256 2129e03a23d30e2efb9095f01a1da6b7efe0fb8706047737a07126c12b4c7b33, the final DEF of R14 had 2129e03a23d30e2efb9095f01a1da6b7efe0fb8706047737a07126c12b4c7b33
  scan_eco: 10 s
  Scan ECO: 6 scan pins moved, 8 nets to route: _00342_ _00344_ net22284 net24960 scan_q_6_0 scan_q_7_0 u_core.u_jtag_tap.bist_run {u_core.u_jtag_tap.ir_shift\[2\]}
  Scan ECO: the wires of 2 other nets put back as they were: net6910 net19022
  Scan ECO: the rule check of the whole layout finds no violation
  Scan ECO: 0 violations, 0 antenna violations, no cell changed

The ECO's final DEF had the sum
``3f1fbce01163edc577305160d1526aaa419670883aaf85dab428779d54cdcc40``, the same as that of
R15. The ECO is metal-only: the frozen table passed with

::

  PASS  frozen       13 of 13 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

Sign-off
--------

``make signoff``:

::

  PASS  slack        84 of 84 items passed
  PASS  frozen       13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          27 of 27 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS oyonnax_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release run:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        84 of 84 items passed, 164 s
  PASS  frozen       13 of 13 items passed, 290 s
  PASS  drc          3 of 3 items passed, 946 s
  PASS  lvs          27 of 27 items passed, 1397 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS oyonnax_eco: 31 passed; not applicable: rebuilt, levels, faults

Its ``report.json`` has ``release`` true and ``not_run`` empty. The record
check compared 19 figures with the rows of ``oyonnax_eco`` in
runs/signoff.csv, where release 1.0's rows under ``oyonnax`` stay as R14
left them.

Own checks, from ``make signoff``:

::

  scan flush: PASS, 8 chains of 552, 552, 552, 552, 553, 553, 554, 552 shift cycles and one capture, 4420 captured bits of 4420 flops compared, as the cell functions give them
  scan_flush_ahead: fails as it should:   chain 5: the captured value of scan_head_5 never reaches tx_data[5]
  scan enable: PASS, 4420 scan flops and 11 clock gates in every phase, samples: functional 21369, shift 2109, capture 2155, functional again 7161
  scan_enable_follow: fails as it should: scan enable: FAIL: 2 failures, the first: 38.050 ns FAIL functional: scan flop u_core.u_csr.mode512$_DFFE_PN0P_ SCE 1, expected 0 after a pin change
  memory BIST: PASS on 9 macros, done 5508 clk cycles after the start
  chain_order_ahead: fails as it should: chain order: chain 5: rising-edge flop scan_head_5 (rx_clk) feeds falling-edge flop u_core.u_jtag_tap.bist_run$_DFFE_NN0P_ (jtag_tck), so its captured value is lost at the first unload edge
  current density: PASS, every wire and via array within 70% of the DC limit (worst 20.7% on a Metal1 wire, 2.4% on a TopVia2 array)
  base check: differs: build/scan_eco/bad_base_check/moved.def has sha256 f7e2893..., the final DEF of R14 had 2129e03...

Every other own check passed and failed on its bad inputs as in R14.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14, release 1.0
     - R16, release 1.1
   * - setup slack, worst mode and corner
     - +0.399 ns
     - +0.399 ns
   * - hold slack, worst mode and corner
     - +0.063 ns
     - +0.064 ns
   * - func setup, rx_q[3] and rx_q[1] to a scan input (7 ns bound)
     - scan heads, no bound
     - +0.939 and +0.921 ns into tdo_oe and bist_run
   * - logic cells, instances
     - 40,478, 113,407
     - 40,478, 113,407
   * - wire
     - 2.8484 m
     - 2.8493 m
   * - power, workload and BIST
     - 71.72 and 53.51 mW
     - 71.73 and 53.51 mW
   * - IR drop at peak
     - 0.587% and 0.588%
     - 0.587% and 0.588%
   * - current density at 1.25 times
     - 20.7% wires, 2.4% vias
     - 20.7% wires, 2.4% vias
   * - DRC, LVS
     - 0 markers, 27 of 27
     - 0 markers, 27 of 27
   * - chain flops
     - 552 x 4, 553 x 4
     - 552 x 5, 553 x 2, 554
   * - captured bits reaching a scan-out
     - 4,418 of 4,420
     - 4,420 of 4,420
   * - mutants (sign-off's count)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage
     - 99.2% lines, 97.5% branches
     - 99.2% lines, 97.5% branches

Worst paths
-----------

The worst setup and hold path of each mode at each corner in the whole
sign-off run of ``make signoff`` (``make worst-paths``). At the typical and
fast corners the worst ``func`` setup path is now the bounded scan input
from ``rx_q[1]``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Start
     - End
   * - func
     - slow_1p08V_125C
     - setup
     - +0.399
     - ``u_core.u_acs.sm[108]$_DFFE_PN0P_/Q``
     - ``u_core.u_acs.middle_high[7][2]$_DFFE_PN0P_/D``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.356
     - ``u_core.u_traceback.unc_a_din[16]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_1.u_macro/A_DIN[0]``
   * - func
     - typ_1p20V_25C
     - setup
     - +1.520
     - ``rx_q[1]``
     - ``u_core.u_jtag_tap.bist_run$_DFFE_NN0P_/SCD``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.192
     - ``u_core.u_traceback.unc_b_addr[3]$_DFFE_PN0P_/Q``
     - ``u_core.u_unc_ram_6.u_macro/B_ADDR[3]``
   * - func
     - fast_1p32V_m40C
     - setup
     - +1.875
     - ``rx_q[1]``
     - ``u_core.u_jtag_tap.bist_run$_DFFE_NN0P_/SCD``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.111
     - ``u_core.u_unc_collar_3.mem_a_addr[7]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_3.u_macro/A_BIST_ADDR[7]``
   * - mbist
     - slow_1p08V_125C
     - setup
     - +0.399
     - ``u_core.u_acs.sm[108]$_DFFE_PN0P_/Q``
     - ``u_core.u_acs.middle_high[7][2]$_DFFE_PN0P_/D``
   * - mbist
     - slow_1p08V_125C
     - hold
     - +0.356
     - ``u_core.u_traceback.unc_a_din[16]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_1.u_macro/A_DIN[0]``
   * - mbist
     - typ_1p20V_25C
     - setup
     - +1.520
     - ``rx_q[1]``
     - ``u_core.u_jtag_tap.bist_run$_DFFE_NN0P_/SCD``
   * - mbist
     - typ_1p20V_25C
     - hold
     - +0.192
     - ``u_core.u_traceback.unc_b_addr[3]$_DFFE_PN0P_/Q``
     - ``u_core.u_unc_ram_6.u_macro/B_ADDR[3]``
   * - mbist
     - fast_1p32V_m40C
     - setup
     - +1.875
     - ``rx_q[1]``
     - ``u_core.u_jtag_tap.bist_run$_DFFE_NN0P_/SCD``
   * - mbist
     - fast_1p32V_m40C
     - hold
     - +0.111
     - ``u_core.u_unc_collar_3.mem_a_addr[7]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_3.u_macro/A_BIST_ADDR[7]``
   * - shift
     - slow_1p08V_125C
     - setup
     - +9.927
     - ``rx_q[1]``
     - ``u_core.u_jtag_tap.bist_run$_DFFE_NN0P_/SCD``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.356
     - ``u_core.u_traceback.unc_a_din[16]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_1.u_macro/A_DIN[0]``
   * - shift
     - typ_1p20V_25C
     - setup
     - +9.914
     - ``rx_q[3]``
     - ``u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCD``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.178
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +9.896
     - ``rx_q[3]``
     - ``u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCD``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.064
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``
   * - capture
     - slow_1p08V_125C
     - setup
     - +9.927
     - ``rx_q[1]``
     - ``u_core.u_jtag_tap.bist_run$_DFFE_NN0P_/SCD``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.356
     - ``u_core.u_traceback.unc_a_din[16]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_1.u_macro/A_DIN[0]``
   * - capture
     - typ_1p20V_25C
     - setup
     - +9.914
     - ``rx_q[3]``
     - ``u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCD``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.178
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +9.896
     - ``rx_q[3]``
     - ``u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCD``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.064
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``

Not checked
-----------

As in R14: no ATPG pattern set or fault coverage, no timing model of a scan
mode, and the flush bench applies scan-in after the falling edge rather than
in the tester's window (R15).

Release 1.0 rebuilt
-------------------

After R16, ``git checkout v1.0 && make signoff`` in a fresh clone with an
empty build rebuilt release 1.0's final DEF with R14's checksum and gave
``SIGNOFF PASS oyonnax: 29 passed``, with every own check passed and every
bad input failed (43 minutes).
