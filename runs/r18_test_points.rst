R18: first layout of the release 2.0 test points
================================================

R18 is ``make signoff`` in the development tree on the base flow alone,
with the RTL of commit 1ef3a7b (a reset on every scan flop and the SRAM
bypass) and the stitch of commit b71557a (falling-edge runs right behind
their scan-in pin). It is the first layout of that RTL to reach sign-off,
and it decided the release's layout: nothing in the design or the flow
changed after it.

Verdict
-------

::

  FAIL  gatesim      23 of 24 items passed, 328 s
          fail final/test=points: fails from seed1, seed2, seed3, ones: BENCH FAIL 557, after: 3042.358 ns FAIL receiver: tx_data 00080 after a reset and before the first step, expected 0
  SIGNOFF FAIL oyonnax (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and so did every own check of ``make signoff``,
each bad input failing as it should. The failure was the bench, not the
chip. The test-points run, new in this release, raised ``spi_cs_n`` in test
mode, which is the scan enable, so on the final netlist the chains shifted
and ``tx_data[7:0]``, which are scan-outs in test mode, carried chain data.
The run now keeps the chip select low whenever ``test_mode`` and ``rst_n``
are high, fails on any clock edge that would shift, and compares only
``tx_data[16:8]`` in test mode (commit 4a01a04). Sign-off's design, bench
and gatesim groups then passed on this layout, the test-points run included
on the synthesized and the final netlist from all four starts.

Timing against R16
------------------

The worst path of each mode at each corner (``make worst-paths``). The
``func`` and ``mbist`` rows are equal, as are ``shift`` and ``capture``, in
both runs. R16 is release 1.1's layout.

.. list-table::
   :header-rows: 1

   * - Modes
     - Corner
     - Check
     - R16 (ns)
     - R18 (ns)
     - R18 path
   * - func, mbist
     - slow_1p08V_125C
     - setup
     - +0.399
     - +0.707
     - ``u_core.u_acs.sm[19]$_DFFE_PN0P_/Q`` to ``u_core.u_acs.middle_low[8][3]$_DFFE_PN0P_/D``
   * - func, mbist
     - slow_1p08V_125C
     - hold
     - +0.356
     - +0.333
     - ``scan_head_7/Q`` to ``scan_lockup_7_10/D``
   * - func, mbist
     - typ_1p20V_25C
     - setup
     - +1.520
     - +1.500
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - func, mbist
     - typ_1p20V_25C
     - hold
     - +0.192
     - +0.187
     - ``scan_head_7/Q`` to ``scan_lockup_7_10/D``
   * - func, mbist
     - fast_1p32V_m40C
     - setup
     - +1.875
     - +1.857
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - func, mbist
     - fast_1p32V_m40C
     - hold
     - +0.111
     - +0.096
     - ``u_core.u_unc_collar_6.a_expect[0]$_DFF_PN0_/Q`` to ``u_core.u_unc_collar_6.a_expect[1]$_DFF_PN0_/D``
   * - shift, capture
     - slow_1p08V_125C
     - setup
     - +9.927
     - +10.113
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - shift, capture
     - slow_1p08V_125C
     - hold
     - +0.356
     - +0.278
     - ``u_core.u_unc_collar_6.a_expect[0]$_DFF_PN0_/Q`` to ``u_core.u_unc_collar_6.a_expect[1]$_DFF_PN0_/SCD``
   * - shift, capture
     - typ_1p20V_25C
     - setup
     - +9.914
     - +10.019
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - shift, capture
     - typ_1p20V_25C
     - hold
     - +0.178
     - +0.136
     - ``u_core.u_unc_collar_6.a_expect[0]$_DFF_PN0_/Q`` to ``u_core.u_unc_collar_6.a_expect[1]$_DFF_PN0_/SCD``
   * - shift, capture
     - fast_1p32V_m40C
     - setup
     - +9.896
     - +9.962
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - shift, capture
     - fast_1p32V_m40C
     - hold
     - +0.064
     - +0.054
     - ``u_core.u_unc_collar_6.a_expect[0]$_DFF_PN0_/Q`` to ``u_core.u_unc_collar_6.a_expect[1]$_DFF_PN0_/SCD``

Recovery and removal pass in every mode. The closest are the ``rst_n``
recovery to ``bist_run`` in ``shift`` and ``capture`` (+7.732 ns at the slow
corner) and the removal at ``u_rst_tck.synced`` (+0.575 ns). The new reset
of the SRAM capture flops has +1.317 ns of recovery in ``func``.

The SRAM read paths now pass a multiplexer ahead of the capture flop. With
the layout tool's timer on sign-off's slow-corner extraction they have
+0.705 ns (``u_unc_ram_5``) to +1.349 ns (``u_unc_ram_3``), against 0.858 ns
at the worst in release 1.2, and none is the worst path of ``func``. The
macros take ``clk`` at about 1.3 ns, the capture flops at 1.5 to 1.7 ns.

Size against R2
---------------

Logic cells without buffers and ties, from synthesis
(``cells_by_unit.txt``). The memory wrappers gained the bypass XOR trees and
multiplexers, which R2's "rest" held only as flops.

=================  ======  ======
Unit               R2      R18
=================  ======  ======
u_dfe              9,947   10,011
u_acs              10,345  10,274
u_bmu              9,864   9,662
u_best_state       4,742   4,696
u_traceback        2,806   2,860
memory wrappers            1,420
rest               3,187   2,826
total              40,891  41,749
=================  ======  ======

Sign-off counts 41,674 logic cells on the final netlist (release 1.2:
40,478), 57,574 placed cells and 64.9% utilization of the frozen core of
1,193.28 x 1,708.56 um. The floorplan came out at 56% on the frozen outline
of 1,904 x 2,420 um.

Other figures
-------------

* Scan: 8 chains of 552 (chains 0 to 3) and 553 (4 to 7) flops, 11 lockup
  latches. ``bist_run`` stands at the scan-in of chain 1, ``tdo`` and
  ``tdo_oe`` at that of chain 7. The scan flush passed in the tester's
  window: "8 chains of 552, 551, 552, 552, 553, 553, 553, 552 shift cycles
  and one capture, 4420 captured bits of 4420 flops compared".
* Scan enable: 4,420 scan flops and 2 clock gates in every phase.
* Power: 71.00 mW in the workload, 52.20 mW with BIST alone. Static drop
  0.591% and 0.576%. Current density at 1.25 times: 23.2% of the limit on
  wires, 2.3% on via arrays.
* Routing: 0 router violations, 0 DRC, LVS 27 of 27, 2.92 m of wire.
* No net of the final DEF has a driver without a load, so no hold or repair
  cell is left dead (counted on the DEF's net list).
* Mutants 27 of 30 and 20 of 20. Survivors: the reset of ``u_mbist.pass``
  (as before), ``u_unc_ram_7.b_bypass[7]`` inverted and bit 17 of
  ``u_dec_ram``'s port A bypass stuck at 1. Only the BIST collars read port
  A's capture flops, and in test mode every collar fails, so no run of the
  bench can see the last one at the pins. The project's read-bypass check
  fails on both bypass mutants ("FAIL shift: u_unc_ram_0 capture flops a521
  c838, expected bypass a521 c8b8" and "FAIL shift: u_dec_ram capture flops
  28e2bc59 2471dd0e, expected bypass 28e0bc59 2471dd0e"), but sign-off's
  count does not see that check.
