Oyonnax-TCM interface
=====================

This is what the chip shows at its pins and registers. The design behind it
is in the specification.

Pins
----

=============  =====  ==========  ===============================================
Pin            Side   Direction   Function
=============  =====  ==========  ===============================================
``clk``        north  in          core clock, 137.5 MHz
``rx_clk``     west   in          forwarded input clock, one symbol a rising edge
``rx_i[8:0]``  west   in          I of the symbol, two's complement
``rx_q[8:0]``  west   in          Q of the symbol, two's complement
``tx_clk``     east   out         gapped output clock, one step a rising edge
``tx_data``    east   out         17 bits of one decoded 4D step
``rst_n``      south  in          reset, active low, asynchronous
``test_mode``  south  in          scan test mode, high in ``shift`` and ``capture``
``spi_sclk``   south  in          SPI clock, 10 MHz at most
``spi_cs_n``   south  in          SPI chip select, active low
``spi_sdio``   south  in/out      SPI data, three-wire
``jtag_tck``   south  in          TAP clock, 10 MHz
``jtag_tms``   south  in          TAP mode select
``jtag_tdi``   south  in          TAP data in
``jtag_tdo``   south  out (tri)   TAP data out
=============  =====  ==========  ===============================================

Board loads and drivers
~~~~~~~~~~~~~~~~~~~~~~~

These are the loads and drivers that timing and the pad checks assume, in
every mode.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Board load
     - Driver at the pin
   * - output bus: ``tx_clk``, ``tx_data[16:0]``, scan-out included
     - 10 pF
     - (outputs)
   * - ``spi_sdio``, ``jtag_tdo``
     - 5 pF
     - sg13g2_buf_4; ``spi_sdio`` as an input with a 2.5 ns edge
   * - every other input pin
     - 5 pF
     - sg13g2_buf_4

Pin directions by mode
~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` and ``capture`` (``test_mode`` high) some pins take a test
function. ``spi_sdio`` and ``jtag_tdo`` never drive while ``test_mode`` is
high, whatever the scan cells hold.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``, ``mbist``
     - ``shift``, ``capture``
   * - ``rx_i[3:0]``
     - in, data
     - in, scan-in 0 to 3
   * - ``rx_q[3:0]``
     - in, data
     - in, scan-in 4 to 7
   * - ``rx_i[8:4]``, ``rx_q[8:4]``
     - in, data
     - in, captured into the FIFO storage
   * - ``tx_data[7:0]``
     - out, data
     - out, scan-out 0 to 7
   * - ``tx_data[16:8]``
     - out, data
     - out, don't care
   * - ``tx_clk``
     - out
     - out, don't care
   * - ``spi_cs_n``
     - in, chip select
     - in, scan enable
   * - ``spi_sdio``
     - in/out
     - in, driver off
   * - ``jtag_tdo``
     - out during Shift-IR and Shift-DR
     - driver off
   * - ``clk``, ``rx_clk``, ``jtag_tck``
     - in, clocks
     - in, tester clocks at 40 ns

Input bus
---------

The front end drives ``rx_i`` and ``rx_q`` with ``rx_clk``. Each rising edge
of ``rx_clk`` carries one symbol, which must be stable from 4.5 ns after the
edge until the next edge. Symbols ``2m`` and ``2m+1`` form 4D step ``m``.
After ``rst_n`` rises, the input side leaves reset on the second rising edge
of ``rx_clk``, and the symbol on the third rising edge is symbol 0.

A soft reset or a BIST run holds the input side in reset, and symbol 0 is
then the symbol on the third rising edge of ``rx_clk`` after the hold ends.
It is the fourth when the end of the hold meets an ``rx_clk`` edge, since the
release passes a synchronizer on ``rx_clk``. The hold ends at these times:

==============================  =================================================
Hold                            End of the hold
==============================  =================================================
soft reset                      20 to 22 ``clk`` cycles after the 24th rising
                                edge of the ``SOFT_RESET`` write
BIST run, cleared after done    3 to 5 ``clk`` cycles after the falling edge of
                                ``jtag_tck`` that clears the run bit
BIST run, cleared before done   3 to 13 ``clk`` cycles after that edge, since
                                the sequencer first ends the memory accesses
==============================  =================================================

For example, with ``rx_clk`` at 100 MHz, symbol 0 after a soft reset is the
symbol on an ``rx_clk`` edge 165 to 190 ns after the 24th rising edge of the
write.

``rx_clk`` runs at 100 MHz or slower. A coordinate ``x`` of the constellation
is sent as ``16*x`` at 128-QAM and ``8*x`` at 512-QAM.

Output bus
----------

``tx_data`` changes only on the ``clk`` edge at which ``tx_clk`` rises, or on
an edge where ``tx_clk`` stays low. The receiver samples it on the rising
edge of ``tx_clk`` that follows the change, so each rising edge of
``tx_clk`` delivers exactly one step, and ``tx_clk`` stays low while no step
is waiting. ``tx_data`` is valid from 6.5 ns before to 0 ns after the rising
edge at the pins, into the 10 pF of the board. It is all zeros from a reset (``rst_n``, the
soft reset or the BIST hold) until the first step is launched.

Decoded steps leave in blocks of 96 in time order, the first block about 160
steps after the first symbol. The bit order is in the specification (Bit
order).

SPI
---

The SPI slave is three-wire, mode 0: the master drives ``spi_sdio`` after a
falling edge of ``spi_sclk`` and both sides sample on the rising edge. A
frame starts with ``spi_cs_n`` falling and has 24 rising edges:

=========  =================================================
Edges      Content
=========  =================================================
1          R/W, 1 for a read
2 to 8     address, most significant bit first
9 to 24    data, most significant bit first
=========  =================================================

For a read the slave drives ``spi_sdio`` from the eighth falling edge on,
with data bit 15 first, and releases it when ``spi_cs_n`` rises.

The slave runs on ``clk``, which samples the three pins in one two-flop
synchronizer. It takes ``spi_sdio`` from the sample that first shows
``spi_sclk`` high. The constraints allow each pin's path to the synchronizer
from 0 to 7.0 ns, so ``spi_sdio`` must be stable at the pins for that 7.0 ns
of skew plus the flop's setup and hold (0.78 and 0.14 ns at most in its slow
Liberty) before each rising edge, and for the same plus one ``clk`` period
(7.27 ns) and the 0.22 ns of ``clk`` jitter (integration notes, Clocks)
after it: 7.92 and 15.41 ns, rounded up in the table. A phase of ``spi_sclk`` shorter than a ``clk``
period could fall between two samples and go unseen. The master must keep
these times at the pins:

=====================================================  ===============================
Requirement                                            Limit
=====================================================  ===============================
``spi_sclk`` high, and low                             50 ns or more each
``spi_sdio`` stable around each rising edge            from 8 ns before to 16 ns after
``spi_sdio`` released by the master in a read          16 ns or more after the eighth
                                                       rising edge
``spi_cs_n`` rise after the frame's last rising edge   10 ns or more
``spi_cs_n`` fall before the first rising edge         50 ns or more
``spi_cs_n`` high between frames                       100 ns or more
``spi_sdio`` rise and fall time                        2.5 ns or less, the pad's input
                                                       limit
=====================================================  ===============================

A master that releases ``spi_sdio`` sooner than 16 ns after the eighth
rising edge in a read can have the wrong register read, because the slave
may take the last address bit after the release. The slave still takes a
rising edge of ``spi_sclk`` that it sees in the same sample as the rise of
``spi_cs_n``, so the chip select's limit needs only the skew, setup and hold
(7.92 ns). A write whose ``spi_cs_n`` rises sooner than 10 ns after the last
rising edge can lose its 24th edge, and the write is then dropped.

A read takes its data 3 to 5 ``clk`` cycles after the eighth rising edge,
and a write acts 3 to 5 ``clk`` cycles after the 24th. Once the eighth rising
edge is past, a read takes its data, and a read of a ``_LO`` half latches the
upper half, even if ``spi_cs_n`` then cuts the frame short. Any other frame
cut short by ``spi_cs_n`` rising does nothing.

The slave's output changes at most 36 ns after a falling edge of
``spi_sclk``. That is three ``clk`` periods (21.8 ns) through the
synchronizer, the edge detection and the output register, plus the 7.0 ns
that timing allows from the pin into the synchronizer and again from the
output register to the pin.

Registers
---------

All registers are 16 bits. Unlisted addresses read 0 and ignore writes, and
unused bits and the write-only registers read 0.

=======  ====================  ======  ========  ==========================================
Address  Name                  Access  Reset     Content
=======  ====================  ======  ========  ==========================================
0x00     ``ID``                RO      0x4F59    chip identifier
0x01     ``CTRL``              RW      0x0004    [0] ``MODE512``, [1] ``ADAPT``,
                                                 [2] ``SLIP_EN``
0x02     ``SOFT_RESET``        WO      0         writing 1 to bit 0 starts a soft reset
0x03     ``STATUS``            RO      0         [0] ``SYNC_BAD`` (last window bad),
                                                 [1] ``BIST_ACTIVE``, [2] ``SOFT_ACTIVE``
0x04     ``SYNC_THRESHOLD``    RW      0x0030    node-sync threshold
0x08     ``SYMBOL_COUNT_LO``   RO      0         symbols taken by the datapath, bits 15:0;
                                                 reading it latches bits 31:16
0x09     ``SYMBOL_COUNT_HI``   RO      0         latched bits 31:16
0x0A     ``STEP_COUNT_LO``     RO      0         steps sent on ``tx_data``, bits 15:0;
                                                 reading it latches bits 31:16
0x0B     ``STEP_COUNT_HI``     RO      0         latched bits 31:16
0x0C     ``SLIP_COUNT``        RO      0         slips requested, saturating
0x0E     ``COUNT_CLEAR``       WO      0         writing 1 to bit 0 clears the counters
                                                 and the latched upper halves
=======  ====================  ======  ========  ==========================================

``BIST_ACTIVE`` is 1 from the start of a run until the sequencer is idle
again after ``BIST_CTRL`` is written 0, so it stays 1 while done is set. A
step is counted in ``STEP_COUNT`` when it is launched on ``tx_data``, two
``clk`` cycles before its ``tx_clk`` rises.

When requests meet:

* A counter increment and a clear in the same cycle: the clear wins.
* A counter read and an increment in the same cycle: the read returns the
  value before the increment.
* A write to ``SOFT_RESET`` during a soft reset or a BIST run restarts the
  16-cycle count; the BIST's own hold still ends only with the run.
* ``CTRL`` and ``SYNC_THRESHOLD`` act at once. A change of ``MODE512`` in
  mid-traffic corrupts the steps in flight, so it is made with a soft reset
  after it.
* SPI frames and the TAP never share a register, so their order is free.

Scan test
---------

With ``test_mode`` high, ``spi_cs_n`` is the scan enable, and ``clk``,
``rx_clk`` and ``jtag_tck`` are pulsed together by the tester at 40 ns. The
enable is retimed inside the block: it rises with the pin, but its fall takes
effect one clock edge after the pin's, so the edge that samples the pin low
still shifts. The pin must therefore fall during the load, at 25 ns of the
second-last shift cycle before a capture, or of the last one before a
launch-on-shift pattern, and an embedding chip must pass it through
unchanged rather than drive it from its own scan enable (test procedure,
Tester timing). The
eight chains run from ``rx_i[3:0]`` and ``rx_q[3:0]`` to ``tx_data[7:0]``
(chain ``c`` from ``rx_i[c]`` or ``rx_q[c-4]`` to ``tx_data[c]``). Each
ends on ``clk`` registers, and lockup latches join rising-edge runs of
different clocks. The TAP's three falling-edge flops (``tdo``, ``tdo_oe``
and ``bist_run``) stand right behind the scan-in pad of chain 7, and the
other chains start with a scan flop on ``rx_clk``. A falling-edge flop at
the scan-in takes its bit on the falling edge, half a cycle ahead of the
rising-edge flop behind it, so a bit crosses chain 7 in one cycle fewer than
its flop count. In every other chain the flush delay equals the flop count.
The length, the flush delay and the order of every chain, flop by flop, are
in the generated chain tables of the test procedure (Chains).
``spi_sdio`` and ``jtag_tdo`` stay undriven throughout.

In test mode ``rst_n`` resets every scan flop directly, since each reset
synchronizer passes it through. A pulse of ``rst_n`` low for at least 20 ns,
with the clocks stopped, leaves every scan cell at a known level, the SPI pin
synchronizer and the SRAM capture flops included, and the chain test starts
from there. With ``test_mode`` high and ``spi_cs_n`` low (capture), each SRAM
capture flop takes a bypass bit made from its macro's inputs instead of the
read data (specification, Memories).

The scan modes must be left with ``rst_n`` low: lower ``rst_n``, then
``test_mode``, then release ``rst_n``. Until a reset the scan cells hold the
shifted data, and that includes the driver enables of ``spi_sdio`` and
``jtag_tdo``.

TAP
---

The TAP follows IEEE 1149.1 for its state machine, instruction register,
BYPASS and IDCODE. It has no boundary-scan register. There is no TRST pin:
``rst_n`` resets the TAP, and so do five rising edges of ``jtag_tck`` with
``jtag_tms`` high. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``
and drives only in Shift-IR and Shift-DR. After ``rst_n`` rises, the TAP's
reset is released through a ``reset_sync``, so the first two rising edges of
``jtag_tck`` are ignored.

The instruction register has 4 bits and captures 0101. After a reset it
holds IDCODE. It is loaded on the rising edge of ``jtag_tck`` that leaves
Update-IR, half a cycle after the standard's falling edge in Update-IR, which
cannot be seen at the pins. The manufacturer field of IDCODE (bits 11 to 1)
is 0, since no JEDEC code is assigned.

===========  ============  =========  ==============================================
Instruction  Code          DR length  Data register
===========  ============  =========  ==============================================
IDCODE       0010          32         0x10A7C001
BIST_CTRL    1000          1          run bit; Update-DR writes it, Capture-DR reads it
BIST_STATUS  1001          10         [0] done, [9:1] fail of the nine macros (capture only)
BYPASS       1111, others  1          bypass
===========  ============  =========  ==============================================

The fail bits are, from bit 1: the decision RAM ``u_dec_ram``, then
``u_unc_ram_0`` to ``u_unc_ram_7``.

BIST sequence
~~~~~~~~~~~~~

1. Shift BIST_CTRL into the instruction register, and 1 into its data
   register. The run bit is written on the falling edge of ``jtag_tck`` in
   Update-DR, and the run starts within four ``clk`` cycles of that edge.
2. Shift BIST_STATUS into the instruction register and read its data
   register until done is 1. A run takes 5,140 ``clk`` cycles (37.4 us) from the
   run bit's edge to done.
3. A fail bit of 1 marks a macro that missed a comparison.
4. Shift BIST_CTRL and write 0. This clears done and the fail bits and
   releases the datapath, which starts again from symbol 0. BIST_STATUS is
   valid again three ``jtag_tck`` cycles later, once the cleared done bit
   has crossed into the TAP.

Clearing the run bit during a run, or a TAP reset, aborts it: the sequencer
drops ``BIST_EN`` in the same orderly way and done stays 0. While the run bit
is set the datapath is held in reset, and symbols on the input bus are lost.
