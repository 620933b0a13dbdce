R14: release 1.0
================

R14 is the release run of commit 0a79fde (tag ``v1.0``), made from a fresh
clone of that commit inside the project's working folder, so that the locked
limits were found, with an empty build folder. It ran three commands in
turn, each from the state the last one left:

1. ``make signoff``: synthesis to the sealed and filled GDS, the whole
   sign-off run with its figures recorded, the power and drop of BIST alone,
   and the project's own netlist, layout and document checks with their bad
   inputs (44 minutes, 27 of them in LVS and DRC).
2. ``make handoff handoff-check-bad``: every hand-off view, each read back,
   and each read-back tried on its bad input (21 minutes, most of it the
   sign-off timing and LVS runs that the read-backs compare with).
3. ``signoff run signoff/oyonnax.toml --release``: the sign-off run with
   the release bars, into a folder of its own (20 minutes).

Against R13 the commit adds the read-register gate check and the seed of the
netlist benches' draw, and changes no RTL, constraint or layout script. The
final DEF and the synthesized netlist are byte for byte those of R13 and of
the working build, and ``runs/signoff.csv`` was rewritten with the same
figures. The sealed GDS differs from the working build's in 2,778 bytes, all
in the time stamps of its library and structure headers.

Sign-off
--------

``make signoff``::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        84 of 84 items passed
  PASS  electrical   37 of 37 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          27 of 27 items passed
  PASS  drc          3 of 3 items passed, 1630 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/oyonnax.toml --release``::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        84 of 84 items passed
  PASS  electrical   37 of 37 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 801 s
  PASS  lvs          27 of 27 items passed, 1217 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of both runs passed; the release run's report marks it as a
release run and lists nothing as not run. The lock check passed, since the
clone stood beside the locked files, and the release run's record check
held its 19 figures to those that ``make signoff`` had just written, which
equal the committed ``runs/signoff.csv``. Nothing in ``signoff/pending`` or
``tb/pending`` was open: both are empty.

==============================  ===============  ===============
Figure                          R13 (d30a8fd)    R14 (0a79fde)
==============================  ===============  ===============
setup slack, worst              +0.399 ns        +0.399 ns
hold slack, worst               +0.063 ns        +0.063 ns
logic cells                     40,478           40,478
utilization, routed             63.4%            63.4%
wire length                     2.85 m           2.85 m
power, workload                 71.72 mW         71.72 mW
power, BIST alone               53.51 mW         53.51 mW
IR drop, worst                  0.59%            0.59%
DRC markers, LVS items          0, 27 of 27      0, 27 of 27
mutants caught                  28/30, 20/20     28/30, 20/20
lines and branches covered      99.2%, 97.5%     99.2%, 97.5%
==============================  ===============  ===============

The sign-off command still counts two of its 30 general mutants as
surviving. Mutant 0 takes the reset off ``u_mbist.pass``; the sequencer
clears that register at every clock edge outside the March run, and reads
it only in that run, so no run can tell the mutant from the design. Mutant
19 ties the scan enable of ``u_unc_ram_1``'s read-register clock gate low.
The general bench cannot reach it, since the RTL has no scan chains, but the
read-register gate check of this commit fails on the same fault
(``read_gate_untested`` below). The sign-off command's count does not
include that check.

Own checks
----------

All passed, and every bad input failed with its fault (in the order run;
the indented lines are the current-density check's worst wire and via for
the workload, its cases and BIST alone)::

  xcheck func: PASS, 1991 samples, 504 tx_clk rises
  xcheck test: PASS, 484 samples, 0 tx_clk rises
  xcheck func: PASS, 1991 samples, 504 tx_clk rises
  xcheck test: PASS, 484 samples, 8 tx_clk rises
  read gate: PASS, 9 wrappers load in functional, shift, shift again, functional again and hold in capture
  memory BIST: PASS on 9 macros, done 5508 clk cycles after the start
  memory BIST: PASS on 9 macros, done 5508 clk cycles after the start
  scan flush: PASS, 8 chains of 552, 552, 552, 552, 553, 552, 553, 552 shift cycles and one capture, 4418 captured bits as the cell functions give them
    worst wire: Metal1 (1423, 593.46) to (1423.26, 593.46): 0.08436 mA in 0.44 um, 0.1917 mA/um of 1, 19.2% of the limit
    worst via: TopVia2 array at (1572.48, 331.32): 0.201 mA a cut of 10, 2.0% of the limit
    worst wire: Metal1 (384.535, 1126.44) to (385.7, 1126.44): 0.07731 mA in 0.44 um, 0.1757 mA/um of 1, 17.6% of the limit
    worst via: TopVia2 array at (346.2, 2055.74): 0.1984 mA a cut of 10, 2.0% of the limit
  current density: PASS, every wire and via array within 70% of the DC limit
  xcheck_ungated: fails as it should: xcheck: FAIL: 31 failures, the first: 18.100 ns FAIL test: spi_sdio driver unknown (x)
  xcheck_floating: fails as it should: xcheck: FAIL: 31 failures, the first: 206.570 ns FAIL func: spi_sdio driver unknown (x)
  read_gate_untested: fails as it should: read gate: FAIL: 31 failures, the first: 1101.000 ns FAIL shift: u_unc_ram_1 read registers c446 5b72 did not 
  bist_stuck: fails as it should: memory BIST: FAIL: 2 failures, the first: 46601.000 ns FAIL macro u_unc_ram_5: fail bit 1
  scan_flush_changed: fails as it should:   chain 5: u_core.u_mbist.bist_b_ren$_DFF_PN0_ unloads 1, the cell functions give 0
  scan_flush_longer: fails as it should: scan flush: FAIL: 4 failures, the first: 22339.000 ns FAIL chain 0, cycle 558: scan-out 0, expected 1
  scan_flush_cut: fails as it should: scan flush: FAIL: 4 failures, the first: 22179.000 ns FAIL chain 0, cycle 554: scan-out 0, expected 1
  scan_flush_shifting: fails as it should: scan flush: FAIL: 2 failures, the first: 49480.000 ns FAIL chain 2: the capture cycle shifted instead of capt
  scan_flush_no_chains: fails as it should: scan flush: FAIL: no chain file build/netcheck/bad/missing.txt
    worst wire: Metal5 (25, 50) to (50, 50): 2.75 mA in 2 um, 1.375 mA/um of 2, 68.8% of the limit
    worst via: Via4 array at (50, 50): 0.2778 mA a cut of 0.4, 69.4% of the limit
  current density: PASS, every wire and via array within 70% of the DC limit
  current_wire_over: fails as it should:   over 70%: Metal5 (25, 50) to (50, 50): 2.875 mA in 2 um, 1.438 mA/um of 2, 71.9% of the limit
  current_via_over: fails as it should:   over 70%: Via4 array at (50, 50): 0.2917 mA a cut of 0.4, 72.9% of the limit
  current_no_column: fails as it should: current density: FAIL: VDD.current.csv: no column Current
  current_off_wiring: fails as it should: current density: FAIL: VDD.current.csv:3: no VDD wire or pin on Metal5 holds (25, 60) to (50, 60)
  current_unread: fails as it should: current density: FAIL: VDD.current.csv:3: unread row {'Node0 Layer': 'Metal5', 'Node0 X location': '25.0000', 'Nod
  current_no_limit: fails as it should: current density: FAIL: the technology LEF gives Metal5 no DCCURRENTDENSITY
  current_no_file: fails as it should: current density: FAIL: no current file tests/cases/current_density/missing/VDD.current.csv
    worst wire: Metal1 (1423, 593.46) to (1423.26, 593.46): 0.08619 mA in 0.44 um, 0.1959 mA/um of 1, 19.6% of the limit
    worst via: TopVia2 array at (1572.48, 331.32): 0.2353 mA a cut of 10, 2.4% of the limit
    worst wire: Metal1 (1537.69, 597.24) to (1537.95, 597.24): 0.09111 mA in 0.44 um, 0.2071 mA/um of 1, 20.7% of the limit
    worst via: TopVia2 array at (346.2, 2055.74): 0.2083 mA a cut of 10, 2.1% of the limit
  current density: PASS, every wire and via array within 70% of the DC limit
  pad_drc_case: PASS, 0 unexpected
  pad_drc_case: FAIL, 35 unexpected
  pinout: 68 pads written to doc/pinout.rst
  pinout_moved_clk: fails as it should: pinout: clk is on the south side, the requirements place it north
  pinout_rtl_pad: fails as it should: pinout: the layout has pad u_pad_vss_s1, the pad ring RTL has not
  chain order: 4429 elements written to doc/scan_chains.csv
  chain_order_cut: fails as it should: chain order: chain 5 does not reach tx_data[5]: the trace stops after 199 flops, at u_core.u_dec_collar.a_check[0
  chain_order_swapped: fails as it should: chain order: chain 3 element 10: the netlist has u_core.u_bmu.unc[33]$_DFFE_PN0P_ clk rise, the chain file u_
  fail map: 9 fail bits on 9 placed macros, doc/bist_fail_map.rst
  fail_map_no_macro: fails as it should: fail map: FAIL: fail bit 5 (u_unc_ram_3) has no placed macro in build/flow/bad_fail_map/no_unc_ram_3.def
  fail_map_no_bit: fails as it should: fail map: FAIL: macro u_core.u_unc_ram_7.u_macro (RM_IHPSG13_2P_256x16_c2_bm_bist) has no fail bit

Hand-off
--------

``make handoff`` wrote the GDS, both netlists, the chain file, the abstract,
the Liberty models at three corners (5, 3 and 5 s, one session each), the
SPEF at max, nominal and min RC and the SDC of each mode and of the models.
``make handoff-check-bad`` read each back and passed, and each read-back
failed on its bad input::

  capture.sdc
  func.sdc
  handoff.sdc
  mbist.sdc
  oyonnax.gds
  oyonnax.lef
  oyonnax.pg.v
  oyonnax.v
  oyonnax_fast_1p32V_m40C.lib
  oyonnax_max.spef
  oyonnax_min.spef
  oyonnax_nom.spef
  oyonnax_slow_1p08V_125C.lib
  oyonnax_typ_1p20V_25C.lib
  shift.sdc
  RTL: 68 pads, 47 signal pins, supplies 6 IOVDD, 5 IOVSS, 5 VDD, 5 VSS
  GDS oyonnax: 68 bond pad openings, 65.725 x 65.725 um
  LEF oyonnax: 1904 x 2420 um, 51 pins, 68 ports on Metal5
  pins: PASS
  oyonnax.pg.v: 113407 instances, 407892 connections against the DEF's 113407 components
  oyonnax.v: 54088 instances, 180859 connections against the DEF's 54088 components
  netlist: PASS
  sign-off lvs in build/flow/handoff_signoff/lvs: pass, 27 of 27 items passed
  lvs: PASS
  slow_1p08V_125C: 84 figures of 13 reported paths and 20 input pins, times within 0.1 ns, slacks within -0.15 to +0.03 ns (bounds from sign-off's tab
  typ_1p20V_25C: 85 figures of 13 reported paths and 20 input pins, times within 0.1 ns, slacks within -0.15 to +0.03 ns (bounds from sign-off's table
  fast_1p32V_m40C: 85 figures of 13 reported paths and 20 input pins, times within 0.1 ns, slacks within -0.15 to +0.03 ns (bounds from sign-off's tab
  oyonnax_max.spef: 52110 nets, 510.154 pF, 1.12000 times nominal; sign-off slow_1p08V_125C: 52110 nets, 497.891 pF (+2.46%); by net, median +6.0%, 90
  oyonnax_nom.spef: 52110 nets, 455.495 pF, 1.00000 times nominal; sign-off typ_1p20V_25C: 52110 nets, 444.546 pF (+2.46%); by net, median +6.0%, 90% 
  oyonnax_min.spef: 52110 nets, 400.835 pF, 0.88000 times nominal; sign-off fast_1p32V_m40C: 52110 nets, 391.200 pF (+2.46%); by net, median +6.0%, 90
  spef: PASS
  func.sdc: 196 lines, read as 9517 constraints; constraints/func.sdc as 9517
  mbist.sdc: 200 lines, read as 9517 constraints; constraints/mbist.sdc as 9517
  shift.sdc: 61 lines, read as 151 constraints; constraints/shift.sdc as 151
  capture.sdc: 61 lines, read as 151 constraints; constraints/capture.sdc as 151
  handoff.sdc: 35 lines, read as 20 constraints; constraints/handoff.sdc as 20
  lef_no_pin: fails as it should: FAIL LEF has no pin rx_q[4]
  lef_no_port: fails as it should: FAIL LEF pin VDD has 4 ports for 5 pads
  netlist_swapped: fails as it should: FAIL swapped.pg.v: IO_BOND_u_pad_tx_data_0/pad is on tx_data[1], the DEF's ['tx_data[0]']
  timing_corner: fails as it should: FAIL slow_1p08V_125C jtag_tdo max arrival: model 53.9294, sign-off 56.3298 ns, -2.4004, outside -0.1 to +0.1 ns
  timing_no_derate: fails as it should: FAIL slow_1p08V_125C jtag_tdi max slack, bound: model 57.3289, sign-off 57.1612 ns, +0.1677, at most +0.03 ns
  spef_corner: fails as it should: FAIL oyonnax_nom.spef: total capacitance -8.52% from sign-off's slow_1p08V_125C, beyond 4%
  sdc_line: fails as it should: FAIL func.sdc: constraints differ from constraints/func.sdc: 2 lines missing (first: ['set_multicycle_path -hold\']), 
  sdc_source: fails as it should: FAIL sourcing.sdc:2: still sources a file: source constraints/clocks.sdc
  lvs_failed: fails as it should: FAIL sign-off lvs is fail

Worst paths
-----------

The worst setup and hold path of each mode at each corner, generated by
``scripts/worst_paths.py`` from the ``make signoff`` report. They are the
paths of R13.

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
     - +2.817
     - ``spi_sdio``
     - ``u_core.u_spi_slave.u_sync.meta[0]$_DFF_P_/D``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.193
     - ``u_core.u_traceback.unc_b_addr[3]$_DFFE_PN0P_/Q``
     - ``u_core.u_unc_ram_6.u_macro/B_ADDR[3]``
   * - func
     - fast_1p32V_m40C
     - setup
     - +3.641
     - ``spi_sdio``
     - ``u_core.u_spi_slave.u_sync.meta[0]$_DFF_P_/D``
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
     - +2.817
     - ``spi_sdio``
     - ``u_core.u_spi_slave.u_sync.meta[0]$_DFF_P_/D``
   * - mbist
     - typ_1p20V_25C
     - hold
     - +0.193
     - ``u_core.u_traceback.unc_b_addr[3]$_DFFE_PN0P_/Q``
     - ``u_core.u_unc_ram_6.u_macro/B_ADDR[3]``
   * - mbist
     - fast_1p32V_m40C
     - setup
     - +3.641
     - ``spi_sdio``
     - ``u_core.u_spi_slave.u_sync.meta[0]$_DFF_P_/D``
   * - mbist
     - fast_1p32V_m40C
     - hold
     - +0.111
     - ``u_core.u_unc_collar_3.mem_a_addr[7]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_3.u_macro/A_BIST_ADDR[7]``
   * - shift
     - slow_1p08V_125C
     - setup
     - +17.371
     - ``u_core.u_jtag_tap.state[0]$_DFF_PN1_/Q``
     - ``u_core.u_jtag_tap.tdo$_DFF_NN0_/D``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.356
     - ``u_core.u_traceback.unc_a_din[16]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_1.u_macro/A_DIN[0]``
   * - shift
     - typ_1p20V_25C
     - setup
     - +18.362
     - ``u_core.u_jtag_tap.state[0]$_DFF_PN1_/Q``
     - ``u_core.u_jtag_tap.tdo$_DFF_NN0_/D``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.177
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +18.905
     - ``u_core.u_jtag_tap.state[0]$_DFF_PN1_/Q``
     - ``u_core.u_jtag_tap.tdo$_DFF_NN0_/D``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.063
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``
   * - capture
     - slow_1p08V_125C
     - setup
     - +17.371
     - ``u_core.u_jtag_tap.state[0]$_DFF_PN1_/Q``
     - ``u_core.u_jtag_tap.tdo$_DFF_NN0_/D``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.356
     - ``u_core.u_traceback.unc_a_din[16]$_DFF_PN0_/Q``
     - ``u_core.u_unc_ram_1.u_macro/A_DIN[0]``
   * - capture
     - typ_1p20V_25C
     - setup
     - +18.362
     - ``u_core.u_jtag_tap.state[0]$_DFF_PN1_/Q``
     - ``u_core.u_jtag_tap.tdo$_DFF_NN0_/D``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.177
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +18.905
     - ``u_core.u_jtag_tap.state[0]$_DFF_PN1_/Q``
     - ``u_core.u_jtag_tap.tdo$_DFF_NN0_/D``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.063
     - ``u_core.u_unc_collar_7.mem_a_addr[0]$_DFF_PN0_/Q``
     - ``u_core.u_unc_collar_7.mem_a_addr[3]$_DFF_PN0_/SCD``

Not run
-------

The figures of the BIST power run and of the own checks come from
``make signoff``, not from the release run, which runs only the sign-off
command's checks. No antenna check stricter than the sign-off command's,
no extraction of the package or board and no fault grading of the scan test
were run.
