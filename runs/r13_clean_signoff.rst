R13: clean make signoff
=======================

R13 is ``make signoff`` from a fresh clone of commit d30a8fd with an empty
build folder: synthesis to the sealed and filled GDS, the whole sign-off
run with its figures recorded, the power and drop of BIST alone, and the
project's own netlist, layout and document checks with their bad inputs.
The layout is the first with the gated SRAM read flops (R10), the lockup
rule, the board loads of the limits and the frozen outline. Its final DEF
and synthesized netlist are byte for byte those of the working build of
the same sources, so the flow repeats exactly at four threads. The run took
32 minutes, 22 of them in DRC.

Sign-off
--------

::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    15 of 15 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        84 of 84 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          27 of 27 items passed
  PASS  drc          3 of 3 items passed, 1330 s
  N/A   lock         (folder of locked limits not found), so nothing was compared
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS oyonnax: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed. The lock line is shown without the folder that the
command named: it printed that the folder of the locked limits outside the
clone did not exist, so nothing was compared. The lock and record checks had
nothing to compare in this run: the clone stood outside the project's working folder, where the
locked limits are not found (``signoff lock`` passes in the working
folder), and the run wrote the figures that later runs are held to.

==============================  ===============  ===============
Figure                          R7 (0a38d62)     R13 (d30a8fd)
==============================  ===============  ===============
setup slack, worst              +0.203 ns        +0.399 ns
hold slack, worst               +0.101 ns        +0.063 ns
logic cells                     40,816           40,478
utilization, routed             63.2%            63.4%
wire length                     2.85 m           2.85 m
power, workload                 45.67 mW (all)   71.72 mW (window)
power, BIST                     42.96 mW (all)   53.51 mW (alone)
IR drop, worst                  0.44%            0.59%
DRC markers, LVS items          0, 27 of 27      0, 27 of 27
mutants caught                  30/30, 20/20     28/30, 20/20 (2 survive)
lines and branches covered      99.2%, 97.5%     99.2%, 97.5%
==============================  ===============  ===============

Two of the 30 mutants of the general draw survived, and no bench test can
catch either. Mutant 0 takes the reset off ``u_mbist.pass``, which the
sequencer clears in the first ``clk`` cycle after any reset, since the
state is then not MARCH, and which is read only in MARCH. Mutant 19 ties
the test enable of ``u_unc_ram_1``'s read-flop clock gate low. That stops
those flops only with ``test_mode`` and the scan enable high, and in the
RTL the scan chains do not exist yet, so the flops are reloaded from the
macro as soon as test mode is left. On a netlist the same fault would
stop 32 flops of a chain in shift, which the scan flush fails on, but the
flush runs on the built netlist and not on the mutant. Both stay listed
as weaknesses of the bench.

The power figures are no longer averages over whole runs. The workload is
counted from block 1 to block 11 (17.25 to 36.45 us of the run), where
every unit is busy, and BIST alone from the run bit's crossing into
``clk`` to the earliest done (44.19 to 81.35 us). The workload draws more
in all (71.72 mW, 23.74 mW of it in the output pads), while BIST alone
draws a little more from the core supply (29.01 mW in the nine SRAMs), so
its drop is the larger by 0.002 points:

================  ========  ===========  ========  ================  ===============
Run               Power     SRAMs        IR drop   Wire density      Via density
                                                   at 1.25 times     at 1.25 times
================  ========  ===========  ========  ================  ===============
workload          71.72 mW  5.97 mW      0.587%    19.2% (Metal1)    2.0% (TopVia2)
BIST alone        53.51 mW  29.01 mW     0.588%    20.7% (Metal1)    2.4% (TopVia2)
================  ========  ===========  ========  ================  ===============

The SRAMs' power comes from their Liberty, which gives each port's access
energy on its clock pin by operation (12 to 16 pJ a read or write of a
256x16 macro at the slow corner, 22 to 30 pJ for the 256x32), so it rests
on the kit's characterization of the macro.

Own checks
----------

All passed, and every bad input failed with its fault: X-check on the RTL
and the netlist in both modes; the netlist BIST from two random fills
(done 5,508 ``clk`` cycles after the start, as the bench counts it from
its own polling); the strict scan flush (4,418 captured bits as the cell
functions give them); current density at both runs' currents; the
floorplan, pinout, chain order and fail-bit map. ``make pad-drc`` stopped
because the deck wrote its report relative to another folder when the
build folder was relative. With that fixed (commit 7cf6110), the pad DRC
case passed in the same clone (878 Pad.fR markers, each where R12 explains
it) and its bad input failed.

Worst paths
-----------

The worst setup and hold path of each mode at each corner, generated by
``scripts/worst_paths.py`` from the run's report:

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

Setup is tightest in the add-compare-select (``sm`` to ``middle_high``,
+0.399 ns at the slow corner in func and mbist). Hold is tightest on a scan
link of the BIST collar of ``u_unc_ram_7`` in shift and capture at the fast
corner (+0.063 ns), and on the SRAM address and data inputs in func and
mbist (+0.111 ns at the fast corner).

Not run
-------

The lock check was not compared in the clone (see above). The hand-off
views and their read-backs are not part of ``make signoff``.
