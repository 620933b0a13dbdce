R5: first whole sign-off run on the routed GDS
==============================================

The first whole sign-off run (all checks, four modes, three corners) was
made on the first routed, sealed and filled GDS, at commit a7ce4dd with the
back-end scripts as committed in 92f42a3. It was run to see what closure has
to fix.

======================  ========================================================
Check                   Result
======================  ========================================================
rtl, structure, equiv,  the netlist reader stopped: each lockup latch's net had
crossings, gatesim,     the name of its cell (``scan_lockup_0_0``)
power, ir
parasitics              six lockup nets without parasitics, for the same reason
slack                   ``shift`` and ``capture``: hold -1.688 ns
                        (``spi_sdio`` to ``u_spi_slave.u_sync.meta[0]``), 32 of
                        9,683 ends; removal -0.571 ns (``rst_n`` to
                        ``u_rst_tck.synced``)
routing                 47 ports above Metal5, on the bond pads' TopMetal2
electrical              ``u_pad_spi_sdio/pad`` 10.29 pF and ``u_pad_jtag_tdo/pad``
                        10.25 pF, against tables that end at 10 pF
drc                     GFil.j (37,236 markers) and M2Fil.h to M5Fil.h (5 or 6
                        windows under 25%)
lvs, grid, clocks,      passed
macros, placement,
antenna, sdc
======================  ========================================================

Fixes that followed: the lockup nets were named apart from their cells, the
ports were put on the bond pads' Metal5, and a stage after the clock tree
repairs hold against the shift constraints alone (commits 1b91851 and
6dd59e8). The second run (R6) showed that the scan-in paths still missed
hold by 1.09 ns, because setup repair in func shrank their delay cells: the
crossing bound on scan inputs left 2.5 ns after the rx bus's 4.5 ns input
delay. It also failed crossings where a synchronizer's first stage fed a
lockup latch. Both were fixed in the scan stitching (R7).
