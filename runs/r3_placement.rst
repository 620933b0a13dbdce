R3 and R4: timing at placement
==============================

The first placement of the four-tap netlist with scan flops, clock gates and
ideal clocks read a WNS of -6.07 ns in ``func``:

::

  u_core.u_traceback.unc_a_din[5]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1) 7249.56 7255.63 -6.07 (VIOLATED)
  u_core.u_dfe.y_q[1]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)           7249.57 7255.56 -5.99 (VIOLATED)
  u_core.u_dfe.further_im[18]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)   8849.45 8850.58 -1.13 (VIOLATED)

Every failing end was a scan data input. The chains enter from ``rx_i`` and
``rx_q`` and pass between ``clk``, ``rx_clk`` and ``tck`` through lockup
latches, and the kit's scan flops time their scan input whatever the scan
enable holds, so these paths were timed as crossings between unrelated
clocks. In ``func`` the scan enable is ``test_mode & spi_cs_n`` with
``test_mode`` held at 0, so no flop takes its scan input. The fix bounds
every path into a scan input by the 7.0 ns crossing limit and cuts its hold,
which ``shift`` checks.

=====================  ========  ========  ===========================
Run                    WNS (ns)  TNS (ns)  Worst functional end (ns)
=====================  ========  ========  ===========================
R3, scan inputs open   -6.07     -28.1     +0.45
R4, bounded            0.00      0.00      +0.33
=====================  ========  ========  ===========================

The worst functional paths in R4 run from the state metrics through the
all-pairs comparison to ``u_best_state.best_metric``, with +0.33 ns. An
earlier netlist, before the branch-metric and tap changes, read -0.21 ns on
``u_acs.sm[109]`` to ``u_best_state.dec_q0[0]`` through a 16-deep ripple
comparator; the current netlist meets it. Hold reads -0.64 ns at the SRAM
data inputs with ideal clocks, which repair after the clock tree must fix.
Global placement overflow ended at 0.098, and the timing-driven repair added
8.7% of cell area.
