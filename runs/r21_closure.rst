R21: closure of release 3.0 on the smaller outline
==================================================

R21 is ``make signoff`` in the development tree at commit 21b0416: the area
recovery RTL of commit 4466c08, synthesis for area (commit 3bfc735) and the
new outline of 1,104.48 x 1,708.56 um in a 1,815 x 2,420 um die. It is the
first layout of release 3.0 and decided it. Later commits changed only
comments in the RTL and in the synthesis script, which gave the same netlist
byte for byte, and the project's own checks (below).

Verdict
-------

::

  PASS  slack        84 of 84 items passed
  PASS  lvs          25 of 25 items passed
  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off itself passed at the first layout. Two of the project's own checks
failed on it, and neither was a fault of the chip:

* The scan flush failed with "FAIL chain 7: only 127 bits compared". All
  eight chains now shift 523 cycles, so chain 7, whose scan-in takes a
  falling-edge run (``tdo``, ``tdo_oe`` and ``bist_run``), is also the
  longest and compares one load bit fewer in the same window. The bound now
  allows for that (commit f20b119), and the flush passes: "4185 captured bits
  of 4185 flops compared".
* The scan-enable check still expected release 2.0's 4,420 scan flops, and
  the flush's ahead bad input looked for a chain that starts with a single
  falling-edge flop. Both follow the new netlist now (f20b119, a70e4dd,
  36d6914), and every bad input fails as it should.

After those commits ``make netcheck netcheck-bad`` and the document checks
(chain list, pad DRC, pinout, chain order, scan tables, fail map, each with
its bad inputs) passed on the R21 layout.

A first layout at a 20 um gap between the south band's pair of macros left
38 router violations (24 cut spacing and 12 cut shorts on TopVia1, 2 metal
spacing on Metal5). A TopMetal1 strap (975.2 to 985.2 um) crossed the west
macro's edge, and the two macro grids' via arrays under it overlapped. At
30 um the gap holds the whole strap and the layout routes clean. This is the
only floorplan change beside the width.

Timing against R18
------------------

The worst path of each mode at each corner (``make worst-paths``). The
``func`` and ``mbist`` rows are equal, as are ``shift`` and ``capture``, in
both runs.

.. list-table::
   :header-rows: 1

   * - Modes
     - Corner
     - Check
     - R18 (ns)
     - R21 (ns)
     - R21 path
   * - func, mbist
     - slow_1p08V_125C
     - setup
     - +0.707
     - +0.362
     - ``u_core.u_dfe.line_q[1][0]$_DFFE_PN0P_/Q`` to ``u_core.u_dfe.further_im[16]$_DFFE_PN0P_/D``
   * - func, mbist
     - slow_1p08V_125C
     - hold
     - +0.333
     - +0.344
     - ``scan_head_3/Q`` to ``scan_lockup_3_3/D``
   * - func, mbist
     - typ_1p20V_25C
     - setup
     - +1.500
     - +1.551
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - func, mbist
     - typ_1p20V_25C
     - hold
     - +0.187
     - +0.195
     - ``scan_head_3/Q`` to ``scan_lockup_3_3/D``
   * - func, mbist
     - fast_1p32V_m40C
     - setup
     - +1.857
     - +1.895
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - func, mbist
     - fast_1p32V_m40C
     - hold
     - +0.096
     - +0.108
     - ``u_core.u_traceback.unc_a_din[12]$_DFF_PN0_/Q`` to ``u_core.u_unc_ram_0.u_macro/A_DIN[12]``
   * - shift, capture
     - slow_1p08V_125C
     - setup
     - +10.113
     - +9.758
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - shift, capture
     - slow_1p08V_125C
     - hold
     - +0.278
     - +0.330
     - ``u_core.u_acs.middle_low_pick[0]$_DFF_PN0_/Q`` to ``u_core.u_acs.dec[0]$_DFFE_PN0P_/SCD``
   * - shift, capture
     - typ_1p20V_25C
     - setup
     - +10.019
     - +9.798
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - shift, capture
     - typ_1p20V_25C
     - hold
     - +0.136
     - +0.180
     - ``u_core.u_acs.middle_low_pick[0]$_DFF_PN0_/Q`` to ``u_core.u_acs.dec[0]$_DFFE_PN0P_/SCD``
   * - shift, capture
     - fast_1p32V_m40C
     - setup
     - +9.962
     - +9.817
     - ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo$_DFF_NN0_/SCD``
   * - shift, capture
     - fast_1p32V_m40C
     - hold
     - +0.054
     - +0.091
     - ``u_core.u_acs.middle_low_pick[0]$_DFF_PN0_/Q`` to ``u_core.u_acs.dec[0]$_DFFE_PN0P_/SCD``

The worst setup path moved from the ACS (S3) to the DFE's sum of taps 9 and
up, which is formed two symbols ahead. Synthesis for area gives back 0.35 ns
of the slow corner's margin, and no stage of the DFE loop fails. The worst
reset recovery in ``shift`` and ``capture`` is +8.009 ns at the slow corner.
No new timing exception was added: sign-off counts 33 exceptions and 3
multicycle paths, as in release 2.0.

Size against R18 and R2
-----------------------

Logic cells without buffers and ties, from synthesis
(``cells_by_unit.txt``). R21's netlist is R20's last one.

=================  ======  ======  ======
Unit               R2      R18     R21
=================  ======  ======  ======
u_dfe              9,947   10,011  9,555
u_acs              10,345  10,274  9,438
u_bmu              9,864   9,662   6,546
u_best_state       4,742   4,696   1,971
u_traceback        2,806   2,860   2,799
memory wrappers            1,420   1,446
rest               3,187   2,826   2,765
total              40,891  41,749  34,520
=================  ======  ======  ======

Sign-off counts 34,445 logic cells on the final netlist (R19: 41,674),
against the target of at most 35,200. The layout holds 44,125 placed cells,
and the routed utilization is 62.9% (R19: 64.9%). The floorplan came out at
56% on the new outline, which the floorplan check confirms.

Power, drop and current
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - R19 (mW)
     - R21 (mW)
     - R21 static drop
   * - workload, 128-QAM at 100 Mbaud with adaptation
     - 71.00
     - 65.41
     - 0.507%
   * - BIST alone
     - 52.20
     - 50.80
     - 0.530%

Of the workload's 65.41 mW, 23.74 mW is in the pads, and the logic and clock
power fell with the cell count. The ACS middle registers now load
a second, unused value in most steps (design review DR-24), and the workload
run includes that: its power is still 5.59 mW below R19's. Current density
at 1.25 times each run's currents is at most 19.2% of the DC limit on wires
and 2.5% on via arrays.

Other figures
-------------

* Scan: 8 chains of 523 flops (chains 0 to 6) and 524 (chain 7), 4,185 scan
  flops, 9 lockup latches. ``tdo``, ``tdo_oe`` and ``bist_run`` stand at the
  scan-in of chain 7. The scan flush passed in the tester's window.
* Scan enable: 4,185 scan flops and 2 clock gates right in every phase.
* Routing: 0 router violations, 0 DRC, LVS 25 of 25, 2.29 m of wire.
* 99.97 Mbaud sustained in the workload run.
* Equivalence of the final netlist with the RTL passed in sign-off
  (``equiv``, with ``test_mode`` low).
* Mutants: 3 survivors, the same three as in R19 (the reset of
  ``u_mbist.pass`` and the two bypass bits). The project's unit tests
  (``make unit``) kill the mutants of the new structures that the bench
  cannot see, among them a comparison on bit 15 in the ACS and in the
  best-state search, and the traceback's previous metric cut to 16 bits.

Not run in R21: the pattern set, the hand-off views and the release bars.
They belong to the release run.
