Design review
=============

Before the design work, concrete cases were worked through the plan. Each
finding below is a case that the plan failed, and the plan was changed before
the RTL. The last column names the test or
run that covers the finding. Each of those tests passes on the RTL of the
freeze and on the layout of run R7 (``runs/``), with one exception: the
scan shift simulation leaves one captured bit unknown, as
``signoff/pending`` says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``tx_data`` leaves on ``clk`` and is captured on ``tx_clk``. Timed over
       one core period it has 0.77 ns against a 6.5 ns output delay, and the
       10 pF pads take about 4.2 ns.
     - medium
     - Two-cycle setup and one-cycle hold from ``clk`` to ``tx_clk``, both
       counted from the launch clock (``-start``), with a testbench
       assertion that ``tx_data`` never changes on the ``clk`` edge before a
       ``tx_clk`` rise.
     - the bench's assertion in every run; output setup and hold in ``func``
       in sign-off timing
   * - DR-2
     - With the data launched on the edge that raised ``tx_clk``, the first
       rise after a reset carried the reset value and the last step before a
       stall never got an edge.
     - medium
     - ``tx_clk`` rises two ``clk`` cycles after each launch and falls on the
       next edge, and the next launch comes no earlier than that rise.
     - the bench's ``tx_clk`` receiver model, across resets and stalls
   * - DR-3
     - BIST ran the ports in turn, so the concurrent case was short by nine
       ports, and symbols wrote port A while port B was tested.
     - high
     - Both ports of every macro busy in the same cycles, port B reading the
       word at ``address XOR 128``, roles swapped in the second pass, the
       datapath held in reset for the run, every ``BIST_EN`` changed with all
       enables low around it.
     - the bench's BIST run with symbols streaming; BIST on the final
       netlist; the peak-power comparison
   * - DR-4
     - Turned upright, the decision RAM's Metal4 supply pins run
       horizontally, and no Metal5 strap can cross them.
     - medium
     - The decision RAM lies flat (MX) along the middle band's south edge
       with its pins north, and the south band's gap moves to its west end.
     - the floorplan check in CI (orientation); sign-off grid and macros
   * - DR-5
     - Two 419.95 um macros, a 100 um gap and two 100 um strips did not fit
       a 1,145 um core with 40 um halos.
     - medium
     - The strips run beside the middle band only, band macros keep 40 um
       from the core edges, the north band's gap is centered.
     - the floorplan check in CI (keep-outs); global-route overflow at
       placement
   * - DR-6
     - At full rate block ``k+1`` starts pushing while 12 to 48 of block
       ``k``'s entries still wait in a single LIFO.
     - medium
     - Two LIFO banks used alternately.
     - the bench's burst run near one symbol a cycle, and the workload run,
       step for step against the model
   * - DR-7
     - The FIFO's storage flops feed ``clk`` flops with no exception, so
       timing related 10 ns and 7.272 ns edges 0.91 ns apart, and the soft
       reset reached the ``rx_clk`` side unsynchronized.
     - medium
     - A 7.0 ns ``set_max_delay`` with the hold check off on the storage
       paths, qualified by the synchronized write pointer; the soft reset
       enters the ``rx_clk`` reset synchronizer as a second asynchronous
       source.
     - sign-off crossings and constrained; the bench's reset runs in each
       FIFO phase
   * - DR-8
     - Output leaves in bursts of 96 steps, so a fixed window reads 99.5 to
       100.5 Mbaud for a correct design against a limit of 99.9.
     - medium
     - The rate is measured between the first output steps of two decode
       blocks ten blocks apart.
     - the workload run's ``FIGURE sustained_mbaud`` and its goal
   * - DR-9
     - With ``test_mode`` high the SPI and TDO output-enable flops are scan
       cells, so ``spi_sdio`` toggled against the tester.
     - low
     - ``test_mode`` forces both enables off; each pin's direction per mode
       is in the interface specification.
     - the four-state reset simulation in test mode; the scan shift
       simulation
   * - DR-10
     - The unit table summed wrongly, and the count nearest 32,000 comes at
       7 or 8 taps while the outline was sized for 6.
     - low
     - ``N_TAPS`` and the outline come from the trial synthesis.
     - the trial synthesis cell count and the outline derivation in the
       specification
   * - DR-11
     - "``rx_clk`` 10 ns at most" allowed 143 Mbaud, a divider waiting for a
       step on both edges halved the output rate, and the TAP budget named
       no mode.
     - low
     - ``rx_clk`` is 10 ns or longer, the ``tx_clk`` scheme is as in DR-2,
       the TAP budget holds in ``func`` and ``mbist`` and the tester budget
       in ``shift`` and ``capture``.
     - the sdc check in sign-off timing; the bench's receiver model

Second review
-------------

A second reading of the plan against the requirements gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Without ``-start`` a setup multiplier of 2 counts in ``tx_clk``
       periods, so capture moves to 21.8 ns after launch, and a hold
       multiplier of 1 counts in ``clk`` periods and asks for 7.272 ns of
       hold. Hold repair would then add about 7 ns to each output.
     - high
     - ``set_multicycle_path -setup 2 -start`` and ``-hold 1 -start`` from
       ``clk`` to ``tx_clk``, giving a 14.544 ns setup and 0 ns hold
       relation.
     - the relation report of run R9; output setup and hold in sign-off
       timing
   * - DR-13
     - Reception that starts on the second symbol of a step pairs every
       symbol with the wrong partner, and nothing realigned it.
     - high
     - The node-sync monitor sends a slip request after four bad windows,
       and ``rx_fifo`` discards exactly one symbol.
     - the bench's slip run, started on both symbol phases
   * - DR-14
     - In the first March element of the first pass, port B reads words
       that nothing has written. Compared with 0 they fail good macros with
       random contents, while a zero-initialized simulation passes.
     - high
     - The passive port's comparison stays off in that element until the
       active port has written the word.
     - BIST from random memory contents in gate-level simulation
   * - DR-15
     - Current density was to be checked at peak power with the unscaled
       70% limit, so a via at 65% of its DC limit at peak carries 81% at
       1.25 times peak.
     - medium
     - The current-density check multiplies the sign-off currents by 1.25
       before comparing them with 70% of the DC limit.
     - the current-density script on the sign-off power run's current files

Timing exceptions inside one clock
----------------------------------

The sign-off does not prove a multicycle path, or a false path inside one
clock, by itself. Each such exception of the constraints has its proof or
testbench assertion below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Exception
     - Paths
     - Proof or assertion
   * - ``set_multicycle_path -setup 2 -start`` (``constraints/tx.sdc``,
       line 13)
     - ``clk`` registers to ``tx_data``, captured on ``tx_clk``
     - The relation report of run R9 (14.544 ns setup, 0 ns hold), and
       the assertions ``tx_data_stable_before_rise`` in the bench's
       ``tx_receiver`` and ``data_settled_before_rise`` in ``tx_out``,
       which every bench run checks: ``tx_data`` never changes on the
       ``clk`` edge before a ``tx_clk`` rise (DR-1, DR-12).
   * - ``set_multicycle_path -hold 1 -start`` (``constraints/tx.sdc``,
       line 14)
     - the same paths
     - The same report and assertions. With ``-start`` the hold check
       falls on the launch edge, as the data is held until the rise two
       ``clk`` edges later.
   * - ``set_false_path -hold -to $scan_inputs``
       (``constraints/scan_inputs.sdc``, line 16)
     - every scan input in ``func`` and ``mbist``, within and between
       clocks
     - The scan-enable assertion on the final netlist (``make
       scan-enable``). With ``test_mode`` low it checks at every clock
       edge and input change that the scan enable of each of the 4,420
       scan flops and the 11 scan clock gates is low, so no flop takes its
       scan input, while
       ``spi_cs_n``, ``rst_n`` and the data pins take random levels. It
       also checks that every scan enable is high in shift and low in
       capture, so the checker is seen to reach each flop. Its bad input
       moves one flop's scan enable onto ``spi_cs_n`` alone, and the run
       fails naming that flop. Shift timing checks the hold of every scan
       input.
