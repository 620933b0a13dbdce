R11: jtag_tdo driven after test mode in the spi run
===================================================

In R6 the gate-level run of the spi test on the final netlist failed from its
third random start. We rebuilt the layout of commit 6dd59e8 and ran the
sign-off's gatesim check on it alone. Its exported netlist is byte for byte
the one R6 judged, and it fails in the same place:

::

  FAIL  gatesim      21 of 22 items passed, 93 s
        fail final/test=spi: fails from seed3: BENCH FAIL 1, after: 1478600.600 ns
        FAIL jtag: jtag_tdo   driven in IDLE

The run is ``+test=spi +period_ns=7.272 +verilator+rand+reset+2
+verilator+seed+3``. The synthesized netlist passes from every start.

Cause
-----

The spi test ends by checking that neither pin drives in test mode. It raises
``test_mode``, makes an SPI read and a 40-bit data scan, lowers ``test_mode``,
and pulses ``rst_n`` 100 ns later. In the netlist ``spi_cs_n`` is the scan
enable, so the TAP's flops shift on every ``jtag_tck`` edge after the read has
ended. In R6, chain 7 began with the TAP right at its scan-in pad
``rx_q[3]``. The 28 shifts filled the first 25 cells of the chain with the
level of ``rx_q[3]``, which holds the last random filler bit of the input
stream. ``u_rst_tck.synced`` and ``tdo_oe`` are among those cells. When the
bit was 1, ``test_mode`` fell with ``tdo_oe`` set and the TAP's reset
synchronizer released, so ``jtag_tdo`` drove until the ``rst_n`` pulse. The
pin check that runs every 97.1 ns while ``jtag_tck`` stands still always
falls in that 100 ns window. A trace of the failing start shows it:

::

  1478560.956 ns  test_mode 0, tdo_oe 1, pad enable 1, u_rst_tck.synced 1
  1478600.600 ns  FAIL jtag: jtag_tdo   driven in IDLE
  1478660.956 ns  rst_n 0, TAP reset, tdo_oe 0, pad enable 0

Over 32 starts, ``jtag_tdo`` failed in exactly the 13 where that filler bit
was 1. ``spi_sdio`` has the same hazard. ``u_spi_slave.spi_sdio_oe`` and
``u_rst_clk.synced`` held 1 at the exit in 16 of the 32 starts, but the slave
clears the enable on the next ``clk`` edge, and the SPI master's check saw
the pin only once (start 29). The RTL cannot show either failure. It has no
scan cells, and its TAP ends the sequence in Run-Test/Idle.

No flop lacks its reset, and neither the reset path nor the cell models are
at fault. When the scan modes are left, every flop holds what was shifted
in, just as at power-up, and only ``rst_n`` defines that state again. The
bench checked the pins before the reset. In R7 and later layouts every chain
starts with a head flop on ``rx_clk`` whose D input is tied low. ``rx_clk``
stands still in this test, so in R7 and at commit 9f6dde8, where the TAP sits
right behind that flop, the TAP fills with zeros. In the layout of commit
1961426 a ``clk`` run lies in between, and all 64 starts tried there passed
too. That is why the failure did not come back. The hazard itself is still
there.

Fix
---

The bench now leaves test mode with ``rst_n`` low. ``rst_n`` falls 50 ns
before ``test_mode`` and rises 150 ns after it, and both pins are probed
under the reset. Before that, and still in test mode, the bench shifts ones
into every scan cell: 2,000 ``rx_clk`` edges with all bus bits high, 64
``jtag_tck`` cycles with ``clk`` running, and the scan enable high for about
26 us. The output enables and reset synchronizers then hold 1 from any start,
and the pins are also checked released in test mode with ones everywhere.
So the exit check no longer depends on the random start or on the chain
order.

The interface specification (Scan test) and the test procedure do not yet
say that ``rst_n`` must be low when ``test_mode`` falls.

Results
-------

All figures are for the spi test. "Starts" are runs of ``+verilator+seed+N``
with ``+verilator+rand+reset+2``, as the gatesim check makes them. The spi
test is the same in the benches of 6dd59e8 and 9f6dde8. The probe column is
the fixed bench with its old exit, where ``test_mode`` falls 100 ns before the
``rst_n`` pulse.

========================  ======================  ======================  ======================
Netlist                   bench before the fix    ones, exit without      bench with the fix
                                                  ``rst_n`` (probe)
========================  ======================  ======================  ======================
R6 final (6dd59e8)        14 of 32 starts fail    16 of 16 fail           32 of 32 pass;
                          (13 ``jtag_tdo``,                               gatesim 22 of 22
                          1 ``spi_sdio``)
R6 synthesized            gatesim passes          not run                 gatesim passes
R7 final (0a38d62)        32 of 32 pass           8 of 8 fail             16 of 16 pass
final of 1961426          gatesim 22 of 22;       16 of 16 fail           gatesim 22 of 22;
                          64 of 64 pass                                   32 of 32 pass
final of 9f6dde8          32 of 32 pass           8 of 8 fail             gatesim 22 of 22;
                                                                          16 of 16 pass
RTL                       bench 16 of 16          not run                 bench 16 of 16
========================  ======================  ======================  ======================

With the fix, the RTL bench also keeps 99.2% of lines and 97.5% of branches
covered and catches 30 of 30 and 20 of 20 mutants.

On a bad input, the R6 netlist with the resets of ``tdo_oe`` and
``spi_sdio_oe`` taken out, the new exit check failed from all 8 starts
(``FAIL jtag: jtag_tdo   driven in RESET``).

Not checked
-----------

* The ``spi_sdio`` part of the exit check did not fail on the bad input. The
  slave clears its enable on the next ``clk`` edge under reset, so that check
  only shows a driver that stays on.
* Without ``rst_n`` the chip still drives ``jtag_tdo`` from the shifted
  state until the next falling ``jtag_tck`` edge, and ``spi_sdio`` for up to
  a ``clk`` cycle. Keeping both drivers off without a reset would take a
  design change, such as an enable hold outside the scan chains. That change
  was not made.
* No whole sign-off run was made. Only gatesim, bench, coverage and mutants
  were run with the changed bench.
