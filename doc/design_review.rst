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

Test logic of release 2.0
-------------------------

The test points of release 2.0 (specification, Test points) were worked
through in concrete cases from the requirements and the changed sections of
the specification, before the layout was closed: the read path with its
multiplexer, reset recovery and removal in every mode, BIST in ``mbist``,
the bypass in shift and capture, and the scan enable's reach. The cases
that held are not listed. The read path, the reset paths and the scan
enable met their checks on the first layout of the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The bypass rule and its example disagree, and the RTL follows
       neither. On a 16-bit port control bit 16 lands in bypass bit 0, so
       ``bist_addr[0]`` (bit 8) and ``BIST_EN`` (bit 22, into bypass bit 6)
       cannot be in bit 0 as the example says. The RTL packs ``REN`` as bit
       16 and ``MEN`` as bit 18 (``BIST_REN`` 19, ``BIST_MEN`` 21), the rule
       the reverse. A port A write in capture (``MEN`` 1, ``REN`` 0) then
       flips ``a_q[2]`` where the rule flips ``a_q[0]``. The bench's model
       takes the rule's order but checks only port B reads, where ``MEN``
       equals ``REN``, so it cannot tell.
     - low
     - One order, the RTL's, in a table of the specification with worked
       examples, and the bench's bypass model in that order.
     - the read-bypass check (``make read-bypass``), which forces random
       read data and macro inputs, ``MEN`` and ``REN`` independent, at all
       nine wrappers and compares ``a_q`` and ``b_q`` with the bypass word
       in shift and capture; its bad input ties one wrapper's
       ``test_mode`` low
   * - DR-17
     - With the nine capture gates gone the netlist holds 2 clock gates
       (the traceback banks), but the scan-enable check expects 11 and
       stops on the count, and the exception table below still names 11.
       The read-gate bench and the Sign-off section still require the
       capture flops to hold their load in capture, where they now take the
       bypass, and the stuck-at model still describes that gate. The
       scan-enable check is the proof behind the cut hold paths into every
       scan input.
     - medium
     - Expect 2 clock gates and 4,420 scan flops, retire the read-gate check
       in favour of a bypass check in capture, and correct the Sign-off
       section, the stuck-at model and the exception table.
     - ``make scan-enable`` and its bad inputs, and the read-bypass check,
       on the release 2.0 netlist
   * - DR-18
     - In the first layout of the release 2.0 RTL the falling-edge TAP flops
       fell into chains 1 and 7, each behind ``scan_head`` (``rx_clk``,
       rising), and the stitch did not stop. In chain 1 the head and
       ``bist_run`` take the same bit at each shift cycle, so 552 flops
       shift in 551 cycles, and chain 7 shifts in 552. The interface still
       gives chains 5 and 7 and lengths of 552, 553 and 554, while the
       stitch gave 552 in chains 0 to 3 and 553 in chains 4 to 7.
     - high
     - The stitch puts the falling-edge run ahead of the head and stops
       where a rising-edge flop would feed a falling-edge one. The interface
       and the test procedure take chain numbers and lengths from the
       generated chain list.
     - the chain-list check in CI (``make chain-list``) and its bad input;
       the scan flush through all chains on the final netlist, with the
       head moved ahead as its bad input
   * - DR-19
     - The read path holds, but not as planned. Of the 320 capture flops
       270 lie more than 50 um from their DOUT pin (up to 1,116 um, against
       148 in release 1.2), and 45 DOUT pins drive a repair buffer ahead of
       the multiplexer. The worst read path has 0.499 ns at the slow corner
       (``u_unc_ram_7`` ``B_DOUT[1]``): 5.395 ns clock-to-output from
       1.320 ns, 0.780 ns in a ``buf_1`` driving 0.159 pF at 1.0 ns slew,
       0.424 ns in the multiplexer. Release 1.2 had 0.858 ns. The capture
       flops now take ``clk`` at 1.68 ns, so the SRAM clock leads them by
       0.36 ns, not 0.6 ns.
     - medium
     - No placement region: the read path is not the worst path of
       ``func``, and a region would pull the flops away from their loads.
       The specification no longer places the flops at the pins, and Clocks
       gives the lead of the SRAM clock as measured.
     - the read paths in sign-off timing at the slow corner, in the run
       record of release 2.0
   * - DR-20
     - "Reset with the ``clk`` domain" fits both ``clk`` resets. On the
       datapath reset, which the BIST holds for the whole run, the capture
       flops would read zero and every ``r1`` element would fail a good
       macro. The RTL takes the ``rst_n`` reset of ``clk``, which is right.
     - low
     - The specification (Memories) names the ``rst_n`` reset of ``clk``
       for the capture flops and gives the reason.
     - the bench's BIST run; BIST on the final netlist
   * - DR-21
     - The Test points table cannot be checked against a coverage report.
       It credits a reset capture that the Stuck-at patterns section does
       not describe, where every capture has ``rst_n`` high. It leaves out
       the new multiplexers, whose select side cannot be tested with
       ``test_mode`` high: one stuck value is the good machine and the
       other selects unknown read data, so up to two faults a capture flop
       (640) stay undetected.
     - low
     - Stuck-at patterns describes the reset capture, and the table lists
       the multiplexers' faults with the expected coverage of release 2.0.
     - open: the coverage report of the release 2.0 pattern set

Area recovery of release 3.0
----------------------------

These findings come from reading the release 3.0 plan (run R20 and the
specification's Area recovery) and its RTL before the layout. We worked
concrete cases through the metric bound, the grouped search and its ties,
the eight 2D points and their indices, the registers without enables, the
outline and each pin, from reset, soft reset, slip, BIST and CTRL writes
during traffic. The three-step bound and the growth bound hold for this
trellis, the grouped search gives the all-pairs result with the same tie
rule, and the point and index arithmetic matches release 2.0. Those cases
are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The model's two spread asserts work on the 17-bit values, so they
       cannot see the wrap they guard against. The candidate check measures
       each candidate against candidate 0 modulo ``2^17``, and the state
       check takes only the largest distance above the chosen best. Fifteen
       metrics of 0 and one of 100,000 make state 15 the best at a distance
       of 31,072, and nothing fires. From reset, branch metrics drawn from 0
       and 40,000 put the 17-bit metrics off the exact ones within 12 steps,
       again with no assert. No corrupt input of the model check reaches
       either assert, and no make target runs the model check, so "both
       bounds asserted on every step" has never been seen to fail.
     - medium
     - The model keeps exact metrics beside the 17-bit ones and asserts
       that they agree modulo ``2^17`` and that the exact spreads stay
       within 47,628 (states) and 63,504 (a state's candidates). The model
       check gets a corrupt case with a branch metric above 15,876, and CI
       runs the model check and its corrupt run.
     - ``make model`` and ``make model-bad`` in CI: the model keeps exact
       metrics beside the 17-bit ones, and the new metric-bound check's
       corrupt input (branch metrics up to 40,000) fails at step 1
   * - DR-23
     - Area recovery says release 3.0 keeps release 2.0's function at the
       pins, which holds only with ``test_mode`` low. The release 3.0
       netlist has 4,185 scan flops in chains of 523 and 524 (the floorplan
       check of the frozen outline), against 4,420 in chains of 552 and
       553. The interface specification still gives 552 and 553, and the
       test procedure 4,420 flops and 557 cycles a pattern, so release
       2.0's test program shifts about 30 cycles too many on the new die.
       The scan-enable check still expects 4,420 flops and stops on this
       netlist (``4185 scan flops with an SCE pin, expected 4420``).
       IDCODE (0x10A7C001) and the ``ID`` register (0x4F59) are the same on
       both dies, so a tester cannot choose the pattern set by reading them.
     - medium
     - Area recovery limits the claim to ``test_mode`` low and says that
       the chains, the pattern set and the test procedure change. The
       interface specification and the test procedure take their lengths
       from the release 3.0 chain list, and the scan-enable check expects
       4,185 flops (4,184 in its bad input), as does the scan-input
       exception below. The test procedure says how a tester tells the
       releases apart, since IDCODE and ``ID`` stay as the locked bench
       checks them.
     - ``make scan-enable`` and its bad inputs on the release 3.0 netlist
       (4,185 scan flops and 2 clock gates in every phase, run R21); the
       chain tables, interface specification and test procedure of the
       release 3.0 layout, which name the die by its marking and size
   * - DR-24
     - DFE loop stages says the registers without enables see sources that
       hold between steps, and the ACS header says the middle registers'
       inputs change only with a step. The state metrics change in the
       cycle after S4, so when the next step is three or more cycles away
       the middle registers load the new metrics plus the old branch
       metrics, which S4 never reads. With steps at cycles 0 and 3, for
       example, they load at cycle 3 the metrics written at cycle 2 plus
       step 0's branch metrics. At 100 Mbaud a step comes every 2.75
       cycles, so about three steps in four take this second load, and at
       76 Mbaud every step does. The 576 flops and S4's 16 comparisons
       behind them then switch twice a step, and no power run has measured
       it. The S1 comment in the branch metric unit makes the same claim,
       though a CTRL write between symbols also changes the S1 registers.
     - low
     - none: S4 reads the middle registers only with ``middle_valid``, and
       every S1 reader waits for ``s1_valid``. DFE loop stages and the two
       RTL comments say that the middle registers take a second value
       after S4. The power and drop of the release 3.0 layout are compared
       with R19's (71.00 mW, 0.591%) before the middle enables' 101 to 166
       cells count as saved.
     - the RTL comments of commit bfe12dd; run R21's power runs, 65.41 mW in
       the workload (R19 71.00) and 50.80 mW with BIST alone (R19 52.20),
       drop 0.507% and 0.530%
   * - DR-25
     - Area recovery says one seed's count varies by 1 to 2%. R20 has the
       same RTL at 36,368 cells with one seed and 34,957 with four (3.9%),
       and ``u_dfe`` between 9,420 and 9,958 with no change in it. The
       table's row for the eight 2D points (1,900) also holds the enables
       of the best-state points and the uncoded words, which the text puts
       under the last change. Outline sizes the core from 499,938 um2 of
       cells, a figure of no recorded run, where R20's committed netlist
       has 499,796 um2. That gives a 1,104.00 um core and the same 1,815 um
       die. The comment on the synthesis settings says the area goal loses
       no stage and four seeds keep the smallest netlist, while R20 leaves
       the slack to the layout and says the kept netlist need not be the
       smallest.
     - low
     - none: the outline and the settings stand. Area recovery quotes
       R20's spread and says what the row of the 2D points holds, Outline
       names the netlist behind its area or takes R20's, and the settings
       comment follows R20.
     - R20's tables (Cells by kind, Count after each change); the
       specification's Area recovery and Outline as corrected
   * - DR-26
     - The DFE loop bench (``tests/units/loop``), the only one that checks
       ``y``, branch metrics, state metrics, decisions and best state
       against the model step by step, still connects ``bm_valid`` to
       ``best_state`` and expects 192-bit points and 18-bit metrics, so it
       no longer builds (``best_state has no port bm_valid``). No make
       target runs it, nor the back-end bench beside it, which has not
       built since release 2.0 took ``scan_en`` off the memory wrappers.
       The model's 17-bit metrics therefore meet the RTL only through
       ``tx_data``.
     - low
     - The loop bench takes release 3.0's ports, the model's 17-bit
       metrics and the eight 2D points, and runs in CI with a bad input.
       Until then both benches are listed as misses.
     - ``make units`` and ``make units-bad`` in CI: all ten benches of
       ``tests/units/`` build and pass, and four broken units fail. The loop
       cases spread the metrics by at most 1,056, so a comparison on bit 15
       passes them; ``make unit`` catches that


Release 3.1 review
------------------

These findings come from reading the release 3.1 plan (the read select, the
memory capture and its model in the generator, the capture mode's timing)
against the RTL, the constraints, the generator and the kit's SRAM model,
Liberty and datasheet, before the first graded pattern set. We worked
through func and BIST with the select left at 1, the resets, test_mode entry
and exit, the scan enable in the tester cycle, the capture mode's
exceptions, the read data holding between reads, and why four pulses are
the fewest. None of those cases needed a change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - The scan flush loads random bits, so about half of the nine read
       selects hold 1 in its capture. Their capture flops then take the
       unknown read data, and the bench and its judge fail on any unknown
       captured bit.
     - high
     - The flush loads 0 into every read select, as every load but a memory
       pattern's does, and the judge fails where a reconstructed load leaves
       one at 1 and its wrapper's capture flops were judged.
     - ``make scan-flush`` (4,194 captured bits of 4,194 flops, 9 read
       selects loaded 0) and ``make scan-flush-bad``: the zeros left out and
       moved one flop both fail naming the read select
   * - DR-28
     - The datasheet allows no read or write in the cycle before or after a
       ``BIST_EN`` change. ``BIST_EN`` comes from the collar flop, which holds
       its load at the first pulse and follows the sequencer afterwards, and
       in the load's last shift cycle it held its chain successor's bit. The
       kit's model reads normally through such a change, and no timing arc
       covers it, so neither the simulation nor the timing could show a
       pattern that relies on one.
     - high
     - The generator's model counts a pulse only where ``BIST_EN`` of both
       ports holds over the pulses before and after it, the first pulse
       judged against the load's last shift cycle. After a pulse that does
       not count, the read data and every word are unknown.
     - the model in ``atpg/memory.py`` (specification, Memory patterns).
       From R25 the strict SRAM model of the pattern simulation makes every
       access in the cycle before or after a ``BIST_EN`` change unknown, and
       every pattern of release 3.1 ran on it with no mismatch (``make
       patterns-sim-strict``), so no strobe rests on such an access
   * - DR-29
     - The timed pattern runs build the SRAMs from the kit's functional
       model, which has no delay from clock to ``DOUT``. The capture flops
       are clocked after the macros, so in a timed run a memory pattern's
       capture flop would take the read of the same edge.
     - high
     - No change. The simulator annotates the SDF's SRAM arcs on the macro
       instances whatever their model: its log of the timed run reads
       ``macro shells: 9/9 matched (IOPATH 320 applied, TIMINGCHECK
       6740 ...)``, so every ``DOUT`` bit carries the corner's clock to
       output and the macros' setup and hold are checked. A project model
       with its own delay on ``DOUT`` was tried and gave the same result.
       The timed sample takes the first eight memory patterns.
     - ``make patterns-sdf`` at both corners on the development set: the
       chain test and 72 patterns, 9 of them memory patterns, 0 mismatches
       and 0 timing violations, with the kit's model and with the delayed
       one
   * - DR-30
     - In the RTL the read select is 0 from reset on, so the locked bench and
       the sign-off command's mutants cannot reach the new branch of the
       capture multiplexer.
     - medium
     - The read-bypass check forces the selects where a scan load would set
       them, and the wrappers' unit test runs them beside release 3.0's
       wrappers. On the netlist the memory patterns' simulation from the
       pads shows that each select reaches its capture flops.
     - ``make read-bypass read-bypass-bad`` (a wrapper that ignores the
       select fails) and ``make unit unit-bad`` (select ignored, not held,
       reset to 1: each fails in both widths); ``make patterns-sim``
   * - DR-31
     - The memory search took every AU, AB and ND fault, including the faults
       that change the shift and that the chain test sees only as unknown
       levels, and those that hold a lockup latch closed. No capture may be
       credited with those, because the load and unload assume a good shift.
     - medium
     - The memory search and its grading leave out every fault that carries
       such a reason.
     - the coverage report's causes, where they stay undetected
   * - DR-32
     - The kit's model is more optimistic than the generator's rules: it
       gives old data on a read of a word that the other port writes in the
       same edge, one port's word where both write, and nothing written for
       an unknown address. A generator that gave a known value there would
       still pass the pattern simulation.
     - medium
     - The generator gives unknown in each of these cases, so its known
       strobes are a subset of the kit's. From R25 a strict SRAM model
       gives unknown in each of these cases in the pattern simulation.
     - ``make patterns-sim-strict`` with its bad inputs (every pattern,
       0 mismatches on release 3.1's set, R25). The forced-fault sample on
       the strict model (``make patterns-strict``) failed on one AU tie,
       which a masked write really detects and the generator's model gives
       up (R25)
   * - DR-33
     - Nine more flops change every count: 4,194 scan flops, chains of 524
       and 525, a longer load. The scan-enable check expects 4,185, and the
       RTL changes after its freeze, so synthesis gives a new netlist.
     - medium
     - The counts follow the new chain list. The layout is rebuilt on
       release 3.0's outline and signed off in full.
     - ``make scan-enable`` (4,194) and ``make chain-list``; the release
       3.1 run record
   * - DR-34
     - Synthesis may no longer put a single multiplexer between ``DOUT`` and
       its capture flop, which the read path's budget assumes.
     - low
     - The run record gives the worst read paths of the new layout.
     - sign-off's slack check of the new layout at the slow corner
   * - DR-35
     - The plan did not say that ``DOUT`` holds between reads, and several
       macro faults can never be detected under three values: ties of
       ``BM``, ``BIST_BM``, ``B_DIN`` and ``A_REN``, ``DLY``, the clock pins
       and enables stuck inactive.
     - low
     - The specification (Memory patterns) states the hold rule and lists
       these groups, and ``make boundary-faults`` counts them.
     - the coverage report and ``make boundary-faults`` of the release 3.1
       pattern set
   * - DR-36
     - Test time is set by the pattern count: a memory pattern costs a load
       and five capture cycles. The plan gave no estimate.
     - low
     - The run record gives the pattern count and test time against release
       3.0's 1,889 patterns and 39.81 ms.
     - the release 3.1 run record
   * - DR-37
     - Nothing compares release 3.1 with release 3.0 with ``test_mode`` low,
       and AU would claim more than the memory search proves.
     - low
     - The specification defines AU as untestable under the capture and the
       reset capture. The wrappers' unit test compares the new wrappers with
       release 3.0's under random stimulus with ``test_mode`` low, and
       sign-off proves the final netlist equal to the RTL.
     - ``make unit``; no formal comparison of the two releases was run

Release 3.2 review
------------------

These findings come from reading the release 3.2 plan (the specification's
ECO resources, the spares and revision steps of the layout, and the checks
that leave spare flops out of the chains) against the kit's Liberty and LEF,
the sign-off report of release 3.1 and the test procedure. We worked the
spare cells and the revision bits through functional operation, shift and
capture, BIST, each reset, and ``test_mode`` entry and exit. A spare flop is
held in reset with its clock low in every mode, and no spare output has a
load, so none of those cases changes the function, and they are not listed.
DR-38 rests on a two-flop netlist timed in the layout tool, and DR-45 on the
first run of the spares step. The other rows were found by reading. The
last column names the runs that covered a row afterwards (R25, R26), or
says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-38
     - Each spare flop has ``CLK`` and ``RESET_B`` on its cluster's
       ``low0``, so in every mode the timer finds 59 register clock pins
       that no clock reaches. The placed-design check makes a finding of
       every such pin, so ``make check-design``, which CI runs, fails on any
       layout with spares. A two-flop netlist with one flop clocked by a
       tie-low shows it, since the layout tool's timer lists that clock pin
       as unclocked. On release 3.1 sign-off's constrained check reads no
       register clock pin without a clock, no register clocked in no mode
       and no reset that keeps one value in every mode, and a spare flop is
       all three.
     - high
     - The placed-design check passes over the clock pin of a flop outside
       the chains whose ``CLK`` and ``RESET_B`` tie cells drive, counts such
       flops in its log and fails on every other unclocked pin. Its bad
       input moves one spare flop's ``RESET_B`` onto a reset net, which
       leaves an unclocked flop that is no spare and must fail. If sign-off
       counts the spare flops as well, the plan is reopened, because
       sign-off cannot be changed and the requirement keeps the spare flops'
       clocks tied.
     - ``make check-design`` and ``make check-floorplan`` now count flops
       whose clock a tie cell holds apart (59 on the release 3.2 layout),
       and the floorplan check fails where such a flop's scan enable is not
       tied. Sign-off's constrained, structure, equiv and rtl checks passed
       with the spares in R25. The placed-design check now passes over a
       tied clock only where ``RESET_B`` is tied as well, and ``make
       check-design-bad``, which CI runs, moves the first spare flop's
       ``RESET_B`` onto a reset net in a copy of the placed design. The check
       fails on that flop, which it passed before ``RESET_B`` was checked
   * - DR-39
     - ``jtag_tap`` now holds a ``revision`` instance, which holds kit tie
       cells. The file lists of the TAP's unit bench and of both core
       benches in ``tests/units/ctrl`` do not name ``rtl/revision.sv``, and
       the TAP bench's list has no kit cell models either. These three
       benches no longer build, so ``make units`` fails in CI.
     - medium
     - The three lists take ``rtl/revision.sv``, and the TAP bench's list
       the kit's cell models. The benches' expected IDCODE stays right.
     - ``make units`` and ``make units-bad`` in CI, which passed with the
       three lists fixed (R25)
   * - DR-40
     - Revision bits promises a netlist check that fails where a bit no
       longer reaches its IDCODE register from its tie cell. No such check
       exists, and a check of reach alone would pass a bit that reads the
       wrong cell of its pair. The
       layout keeps the eight tie cells untouchable but not the four nets
       that they drive. The layout tool's tie repair splits tie nets with
       many pins or long wires, and its restructuring rebuilds logic cones,
       so a bit can end on a new tie cell away from its pair.
     - medium
     - A check of the synthesized and final netlists traces each bit from
       the read cell of its pair through combinational cells to the D pin
       of its ``dr_shift`` register and requires the other cell's output to
       be open, so a bit moved to a new tie or to the wrong cell of its pair
       fails. The four bit nets were not made untouchable, since that check
       catches a moved bit.
     - ``make revision-check`` and ``make revision-check-bad`` in ``make
       signoff`` (bits folded to a constant, a register input tied off, a
       bit moved to its other cell). The trial ECO of R26 flipped bits 28
       and 29, and IDCODE read 0x20A7C001 through the TAP (``make
       idcode``)
   * - DR-41
     - Budget and reach takes release 3.2 at 34,574 logic cells by the
       sign-off count, a figure that no run record holds. Sign-off counted
       34,294 on release 3.1 (R24). Release 3.2 changes the RTL, so
       synthesis runs again, and R20 measured 0.7 to 3.9% between one seed
       and the best of four on one RTL (about 240 to 1,350 cells). That
       spread exceeds the 213 cells
       that the plan leaves under 35,200 with the 413 spare logic cells.
       Sign-off's own size limit is 96,000 cells (64,000 planned), so
       nothing fails above 35,200.
     - medium
     - The run record of release 3.2 gives sign-off's count of the final
       netlist, spares included, and a check fails where that count exceeds
       35,200, with a report raised above it as its bad input. Where the
       count is over, the reach goes to 175 um (47 clusters, 329 spare logic
       cells), which the plan has already costed.
     - ``make spares-check`` adds the spare logic cells to sign-off's
       ``logic_cells`` and fails above 35,200, with a report raised to
       34,800 as its bad input. R25: 34,574 + 413 = 34,987
   * - DR-42
     - The locked bench compares IDCODE as a whole with 0x10A7C001, and so
       do the TAP's unit bench and step 1 of the test procedure. A metal
       revision that sets the version field to 0x2 then fails sign-off's
       bench, and the lock does not let the bench change. Patterns that load
       the TAP into Capture-DR under IDCODE strobe the version bits, at
       least those that detect the read tie cells' faults, so the release's
       pattern set fails on a revised die. Release 3.2 itself reads 0x1, like
       releases 3.0 and 3.1, so a tester still cannot pick the pattern set
       by IDCODE (DR-23).
     - medium
     - None for release 3.2, whose value the requirement sets, and the test
       procedure keeps choosing the set by the die's marking. ECO resources
       says that a metal revision gets its own pattern set from its own
       netlist, and that its sign-off needs the bench's IDCODE renewed in
       the lock or listed as pending.
     - open: no revised netlist exists. ``make patterns`` and the bench on
       the first one
   * - DR-43
     - A fix that uses a spare flop connects its clock and reset, and the
       flop is then clocked but in no chain. The chain check, the scan
       flush, the scan-enable check and the generator all refuse such a
       netlist, and no spare lockup latch exists for a flop whose clock
       differs from its chain neighbours'. Equivalence pairs registers by
       name, and a spare keeps a name that no RTL register has. The
       layout's timing ECO removes fillers and places new cells, which a
       metal-only change cannot do, and no flow yet makes a change on the
       metal layers alone or shows that the other layers are as taped out.
     - medium
     - Placement and names says that a fix renames each spare it uses after
       the RTL cell, stitches a used flop by metal between two flops of one
       chain with its clock and edge, and updates the chain list, the
       counts and the pattern set. A metal ECO flow takes cells from the
       spares only, and its GDS is compared with the taped-out one on every
       layer below Metal1.
     - open: no metal-only ECO flow or layer comparison exists.
       ``make chain-list``, ``make scan-flush`` and sign-off's equiv on the
       first ECO netlist. The generator now takes a clocked flop in no chain
       as a non-scan flop, unknown after the load, clocked in every pulse and
       never strobed, and ``make atpg-small`` checks that on a copy of its
       small circuit whose spare flop is clocked and reset, against an
       exhaustive search. The chain check, the scan flush and the
       scan-enable check still refuse such a netlist
   * - DR-44
     - A metal-only fix cannot add a cell, so a cluster must hold what a
       fix needs. It has no antenna diode, while the router mends antennas
       by inserting diodes, so a long new wire to a spare input can only be
       mended by moving it to a higher layer. Nor does it hold a delay cell
       for hold on a new path, a clock gate, a latch, a flop with a set, or
       a second flop. With one flop a cluster and each lattice point
       serving about 43,400 um2, a fix that adds an 8-bit register takes
       flops from up to about 400 um away.
     - low
     - Every cluster holds a ``sg13g2_antennanp`` and a
       ``sg13g2_dlygate4sd3_1``, both on its second tie-low. The cells are
       shared between the two rows so that each is 25.92 um long and the
       centre stays on its lattice point. Both count against the cap, which
       leaves 35,105 of 35,200 logic cells. A metal fix mends antennas only
       by layer changes and with these diodes. ECO resources states the
       other limits, since the requirement sets the contents.
     - done for the diode and the delay cell: the plan check holds every
       cluster to thirteen cells (767 in all), and the trial ECO's antenna
       check passed on the layout with them. Open: a clock gate, a latch and
       a second flop
   * - DR-45
     - The spares step counts only the macro halos as taken, not the
       placement regions of the rx and tx strips, which the placer keeps for
       their own registers. Its first run placed ``spare_r06_c00`` (centre
       at 367.20, 1,239.84 um) inside the rx strip's region (355 to 455 um
       across, 1,131 to 1,289 um up), which was sized at 50% for its 162
       rx capture and FIFO registers. No cluster lies in a halo or outside
       the core, so none lies in the pad ring.
     - low
     - None in release 3.2. A cluster is fixed and takes 174 um2, about 1%
       of the strip's region, and the region's registers still placed and
       met timing. The step does not read the regions.
     - ``make check-design`` (legal placement) and sign-off's placement and
       slack in R25; the spare check does not read the regions
   * - DR-46
     - Reach is measured from samples 5 um apart on each row's centre line
       to a cluster's centre. Between two samples the nearest cluster can
       lie up to 2.5 um farther, and a cell of the cluster lies up to 12 um
       across and 3.8 um up from its centre. The reported 149.9 um can thus
       be about 168 um at a spare's pin.
     - low
     - ECO resources gives the reach as the distance to a cluster's centre.
       The spare check of the placed layout measures it from every row
       site and fails, as its bad input, on a layout with one cluster taken
       out.
     - ``make spares-check`` measures every free row site to the nearest
       centre (149.37 um in R25), and the spare stage now measures every
       site too. Its bad input takes a cluster out. The distance to a
       spare's own pins is not checked
   * - DR-47
     - Test still says that every flop is a scan flop in one of the eight
       chains. Stuck-at patterns knows no scan flop outside the chains,
       while the generator now models a held flop (``Q``
       from ``RESET_B`` and a power-up level, the other inputs ending in a
       node that feeds nothing) and its report lists spare cells and
       revision ties apart. Every spare fault lands in UT or UU, so test
       coverage is unchanged. A cluster adds 51 collapsed faults, as in the
       small case, so 59 clusters add 3,009. On R24's figures fault coverage
       would drop from 97.97% to about 96.5%.
     - low
     - Test excepts the spare flops, Stuck-at patterns describes the held
       flop and why its faults are UT or UU, and the test procedure explains
       the larger count of faults proven untestable.
     - ``make atpg-small`` and ``make atpg-small-bad`` (the small case holds
       one cluster and a tie cell with an open output); the coverage report
       of the release 3.2 pattern set
   * - DR-48
     - ``low0`` drives eight inputs, the library's default fanout limit.
       Sign-off's electrical check allows at most 8, and release 3.1's
       worst pin already has 8, so the tie passes, but a fix cannot hang a
       ninth input on it. The layout tool's tie repair leaves the spare tie
       nets alone only because they are untouchable.
     - low
     - None: ECO resources sends a fix's constants to ``high0`` and
       ``low1`` (two and three inputs free), and a fix that uses the flop
       frees two ``low0`` inputs.
     - sign-off's electrical fanout on the release 3.2 layout; the spare
       check of the placed layout compares each tie net's loads with the
       plan
   * - DR-49
     - A flip moves a bit's connection from one tie cell's output pin to
       the abutting cell's, but nothing keeps other wires off the open
       cell's pin, so a flip may have to move them too. The flip changes
       Metal1, Via1 or Metal2, so a fix that otherwise touches only Metal3
       to Metal5 pays for more masks to change the version.
     - low
     - The tie-high and the tie-low stand right above and below the cell
       that reads the bit, beside its IDCODE register, with their outputs
       on the reading pin's Metal2 track, and each cell is fixed under a
       placement blockage of its own. A Metal2 obstruction keeps the open
       tie's half of the track free. A flip moves one Via1 and the short
       Metal2 wire, and ECO resources names these two layers.
     - done: the trial ECO on this arrangement moved bits 28 and 29 over
       4.2 and 4.6 um of Metal2, against about 290 um in R26, and ``make
       metal-eco-routes`` fails a revision net that changes any other
       layer
   * - DR-50
     - The 59 clusters add 10,277 um2 of cells and the revision pairs
       58 um2, 0.55% of the core on top of Outline's 56%. Sign-off's
       utilization would rise by about one point from R24's 63.11%. By the
       Liberty the spares leak 0.61 uW at the slow corner against R24's
       0.040 mW of leakage, and they never switch, so neither the power nor
       the IR drop (0.49% in R24) moves by a figure that the limits can
       see.
     - low
     - None: the outline stays.
     - R25: floorplan utilization 56.14% without and 56.68% with the
       spares, routed 63.55%, power 66.53 and 51.49 mW, drop 0.497% and
       0.533%, against R24's in its record
   * - DR-51
     - Release 3.1 cannot be fixed by a change of the metal masks alone. It
       has no spare cells, and its IDCODE version field is a constant that
       synthesis folds into the TAP's capture logic, so no metal revision
       can change it, and a tester cannot tell releases 2.0 to 3.1 apart by
       IDCODE.
     - high
     - The RTL's IDCODE version field comes from ``rtl/revision.sv``, a
       kept tie-high and tie-low cell for each bit (commit 8837a66), and the
       layout places 59 spare clusters (specification, ECO resources). This
       finding is the reason for the RTL change of release 3.2.
     - ``make revision-check`` and ``make spares-check`` with their bad
       inputs in ``make signoff`` (R25, R27); the trial ECO of R26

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
   * - ``set_false_path -hold -to $scan_inputs`` and ``set_false_path
       -hold -to $falling_run`` (``constraints/scan_inputs.sdc``, lines 23
       and 24)
     - every scan input in ``func``, ``mbist`` and ``atspeed``, within and
       between clocks, and the scan inputs of the TAP's falling-edge run at
       chain 7's head
     - The scan-enable assertion on the final netlist (``make
       scan-enable``). With ``test_mode`` low it checks at every clock
       edge and input change that the scan enable of each of the 4,194
       scan flops and the 2 scan clock gates is low, so no flop takes its
       scan input, while
       ``spi_cs_n``, ``rst_n`` and the data pins take random levels. It
       also checks that every scan enable is high in shift and low in
       capture, so the checker is seen to reach each flop. Its bad input
       moves one flop's scan enable onto ``spi_cs_n`` alone, and the run
       fails naming that flop. Shift timing checks the hold of every scan
       input. From release 4.0 a scan input is also taken in ``atspeed`` at
       the launch pulse of ``launch_shift``, a shift edge whose data the last
       slow shift edge launched a tester cycle before. The pattern bench's
       ``scan_enable_at_shift`` and ``scan_enable_at_capture`` check the
       enable at every such edge on every pattern, and their bad inputs (a
       load whose pad falls a cycle late before ``launch_capture`` or a
       cycle early before ``launch_shift``) fail.
   * - ``set_multicycle_path -setup -end 4`` and ``-hold -end 3 -from
       $held_inputs`` (``constraints/atspeed.sdc``, lines 33 and 34)
     - every input with a tester budget (the rx bus, ``jtag_tms``,
       ``jtag_tdi``, ``rst_n``, ``spi_sclk`` and ``spi_sdio``) to ``clk``,
       ``rx_clk`` and ``tck`` registers in ``atspeed``; from release 4.0
       the rx bus and the TAP inputs too, since ``rx_clk`` is timed at 10 ns
     - The pattern bench's assertion ``inputs_held`` on every at-speed
       pattern (``make patterns-atspeed-sim``, on the kit's and the strict
       SRAM model): no input but the scan enable changes from the last shift
       cycle to the capture pulse. A held input last changes at most 15 ns
       into that shift cycle and the launch pulse comes 130 ns after its
       start, so four periods of the capturing clock (29.1 ns of ``clk``)
       are conservative, and for ``rx_clk`` four periods are 40 ns. Its bad
       input, a STIL whose ``launch_capture`` changes a data pin, fails on
       the assertion (``make patterns-atspeed-sim-bad``), as do the windows
       of ``rx_clk`` and ``tck`` that drive ``jtag_tdi`` in their dead cycle
       (``make stil-case-bad``).
   * - ``set_multicycle_path -setup -end 2`` and ``-hold -end 1 -from
       $held_inputs -to [get_clocks tck]`` (``constraints/atspeed.sdc``,
       lines 38 and 39)
     - the same inputs to ``tck`` registers
     - ``inputs_held`` in the ``tck`` window, whose first pulse comes 115 ns
       after the last input change, so two ``tck`` periods (80 ns) are
       conservative. The same bad inputs.
   * - ``set_multicycle_path -setup 5`` and ``-hold 4 -from [get_clocks clk]
       -to $core_outputs`` (``constraints/atspeed.sdc``, lines 46 and 47)
     - ``clk`` registers to ``tx_data``, ``tx_clk`` and ``spi_sdio`` in
       ``atspeed``
     - The assertion ``outputs_after_capture`` on every at-speed pattern: no
       output is strobed in the ``se_fall``, ``dead`` and ``atspeed``
       cycles, and the first strobe comes 52.7 ns after the capture pulse,
       so five ``clk`` periods (36.4 ns) are conservative. Its bad input, a
       STIL that strobes in the ``atspeed`` cycle, fails on the assertion.

At-speed test review
--------------------

These findings come from reading the at-speed plan (the specification's
Modes, Test, Test points, Stuck-at patterns, Memory patterns and
Transition-delay patterns, the test procedure's At-speed test and the
integration notes' At-speed test) against the README's targets, the
constraints of every mode, the locked limits of ``atspeed``, run R27, the
RTL of the resets, the FIFO and the SRAM wrappers, and the generator,
pattern bench, power check and setup repair stage as they stand before their
first run. Nothing was run, and the figures below are worked by hand from
those files. We took the four cycles of ``launch_capture`` through every
structure of the window and found the procedure itself sound. The scan
enable has 65 ns before the launch, no ``RESET_B`` can move while
``test_mode`` is high, the read selects are loaded 0, the falling-edge TAP
flops and every ``rx_clk`` flop hold, and both port multicycles are
conservative against the 120 ns and 52.7 ns that the cycles give. The test
time (84.8 ms for 4,000 patterns) and the coverage arithmetic of the
estimate add up. The rows below are ranked by severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-52
     - The power and drop check of the window takes the timed simulation's
       activity from ``se_fall`` to ``unload_start``, 160 ns, while nearly
       all of the switching follows the launch and the capture edge, 7.272
       ns apart. Averaged over the four cycles, the window's power comes out
       about 22 times below its rate in one core period (160 / 7.272), so
       the static drop stays far under 1.6% whatever the pattern does and
       the check cannot fail on a real excess. None of its six bad inputs
       gives a window that is too long. The busiest pattern is chosen by the
       sum of launch and capture toggles, not by the larger pulse, and the
       SRAM accesses that the load enables are not counted, although the
       BIST-alone run shows how much the macros draw. The specification also
       says that sign-off's power and drop runs take this activity. Sign-off
       takes its activity from the locked bench alone, and the project's own
       ``make atspeed-power`` stands in for it.
     - high
     - The activity window is one core period from the launch rise (10 to
       17.272 ns of the ``atspeed`` cycle) and one from the capture rise,
       and the larger result is held to the limit. The check refuses a
       window longer than 7.272 ns, and a bad input gives it the four-cycle
       window. The busiest pattern is the one with the most toggles at
       either pulse, with the enabled SRAM ports counted. Power in the
       window names the project's own check and says that the dynamic drop
       at the launch edge is not analysed.
     - ``make atspeed-power atspeed-power-bad``: the core period after each
       pulse of the busiest pattern's slow-corner dump, and a window of two
       core periods among its bad inputs, refused (R28, R29: 112.41 mW and 1.048% of drop after the capture pulse, 109.18 mW and 0.989% after the launch pulse (``pattern_1835``)).
       Sign-off cannot take the window, which ``atspeed_power`` in
       ``signoff/pending`` says. The dynamic drop and the choice of the
       busiest window by toggles stay open.
   * - DR-53
     - The specification counts the 9,758 faults on clock pins and clock
       trees as untestable, since no clock pin changes level between the
       frames, and its fault model defines detection by levels alone. The
       generator instead tries every pulsing clock pin as lost pulses (a
       slow rise loses both pulses, a slow fall loses the capture), and the
       small-circuit oracle agrees, so R28 will credit many of them. The
       figure can then exceed the estimate by up to 4.2 points (9,758 of
       234,289) on a model that no document states. The two kinds also
       differ. A rise slow enough to swallow a 3.636 ns pulse moves the 25
       MHz shift edge by as much and races the next flop in the chain, so
       the chain test shows it anyway. A fall slower than the 3.636 ns low
       phase is seen only at speed. The forced-fault sample is drawn at
       random with a 10 ns delay, so it may hold no clock pin, and a
       clock-pin rise that it does hold fails in the shift rather than in
       the window.
     - medium
     - Fault model and coverage and Structures in the window state the
       lost-pulse model and the delay that it assumes. The coverage report
       gives clock-pin faults a row of their own and the transition test
       coverage with and without them. The forced-fault sample holds at
       least three detected and three untestable slow falls on clock pins,
       forced with a delay between the 3.636 ns low phase and the shift's 20
       ns low phase (5 ns, for example). A slow rise on a clock pin cannot
       be forced without breaking the shift, so the report says that it is
       credited on the model alone.
     - partly: the specification states the lost-pulse model, and the
       coverage report counts the clock pins' faults. The sample is still
       drawn at random with 10 ns delays and holds no slow fall forced at
       5 ns; in R28 two slow rises on clock pins mismatched in the shift,
       as this row foresaw. In R29 the sample passed 40 of 40, with two clock-pin slow rises detected at their strobes.
   * - DR-54
     - The specification leaves the macro pins and the buffers between the
       bypass taps and the macro pins to memory BIST at the core clock. BIST
       drives the macros' ``BIST_*`` pins, however, and the functional
       ``MEN``, ``WEN``, ``REN``, ``ADDR`` and ``DIN`` pins of both ports,
       with the hold cells in front of them, see no BIST access. A slow hold
       cell on ``A_ADDR`` thus passes the at-speed set, where the read data
       are unknown, and BIST as well. Only the stuck-at memory patterns at
       40 ns and static timing reach those paths. BIST does cover the array
       and the read path through ``DOUT`` to the capture flops, since it
       reads through the functional path.
     - medium
     - Structures in the window (SRAMs) says that the functional input pins
       and their buffers have no delay test, and the coverage report's SRAM
       boundary table lists them apart from the BIST-side pins.
     - open, because a delay test of those pins needs a write and its
       read-back inside the window (three pulses with the read select at 1),
       which the procedure does not have. The specification (Structures in
       the window) says so, and the coverage report's SRAM boundary table
       lists the faults (R29).
   * - DR-55
     - The timed check runs at least 200 patterns a corner, among them every
       pattern that the generator flags for an SRAM wrapper, a test point or
       the TAP and BIST controls. The flags are set without fault dropping,
       on every pattern that detects any fault of those units. The wrappers'
       capture flops take a new bypass word at each pulse and the BIST
       sequencer is ordinary ``clk`` logic, so nearly every random-fill
       pattern is flagged and the sample grows to nearly the whole set. At
       4,000 patterns that is about 2.1 million cycles a corner, about 5.9
       hours at the simulator's 100 cycles/s on one thread or 1.5 hours with
       four jobs, and the close-pulse bad input repeats it at the slow
       corner.
     - medium
     - A pattern is flagged only where it is the first to detect a fault of
       the group after fault dropping, or a fixed number of patterns is
       taken for each group. The sample rule fails when the selection
       exceeds a stated size, and Checks gives that size.
     - the flags now count the pattern that first detects a fault of a
       group, so the sample is 836 patterns, not the whole set (R29, ``make
       patterns-atspeed-sdf``); no rule bounds its size yet
   * - DR-56
     - The fault counts of Structures in the window (46,941 in all), the
       241,522 collapsed faults with 7,233 of them untestable, the 187,348
       faults on launchable paths, the ceilings of 80.0%, 83.9% and 84.1%
       and the 23 masked flops are said to come from R27's netlist. R27
       generated no transition-delay test, and no committed script or make
       rule gives these numbers, so they cannot be reproduced, and the test
       procedure repeats the 80% ceiling.
     - medium
     - The counts come from a committed rule (the generator's structural
       pass gives them without a search) and name the run that made them, or
       they are taken out until R28's report replaces them.
     - the specification's table now takes its counts from the release
       run's coverage report (R29), and the hand counts are gone
   * - DR-57
     - ``atspeed.sdc`` times ``clk`` at 7.272 ns and ``rx_clk`` and ``tck``
       at 40 ns from the same zero. The two periods share a step of 8 ps, so
       any path between them that no bound or constant removes is timed
       against edges as little as 8 ps apart. The mode sources
       ``crossings.sdc`` and ``scan_inputs.sdc`` but not ``reset.sdc``, and
       the test-mode reset paths from ``u_rst_dp.synced`` and
       ``u_rst_rx.synced`` rest on case analysis through the ``reset_sync``
       bypass multiplexer, whose ``A0`` arc has no condition in the Liberty.
       A path that slipped through would fail sign-off rather than pass it,
       but the at-speed repair stage would chase it first. No ``atspeed``
       timing run exists yet.
     - low
     - None in the constraints now. R28 lists the paths of ``atspeed``
       between ``clk`` and the other two clocks at both corners, each with
       the bound or constant that covers it.
     - sign-off timing of ``atspeed`` at every corner (R28, R29). The first
       constraints did time rst_n and the TAP's scan input against edges
       8 ps apart, and R28 gives each fix; no cross-clock path is left
       unbounded
   * - DR-58
     - The 23 ``clk`` flops whose input cone reaches an ``rx_clk`` or
       ``tck`` flop are masked because they would capture a level left from
       the shift. That level is the held flop's load, which the generator
       knows in both frames. The read pointer's path through the storage
       multiplexer into ``sym_i`` and ``sym_q`` is a ``clk`` path timed at
       7.272 ns, and the mask leaves it unobserved with the rest of the
       estimate's 736 crossing faults. The mask costs coverage and hides no
       error.
     - low
     - Unmask ``sym_i`` and ``sym_q``, whose storage words have held since
       the last shift edge 130 ns before the launch, or keep the mask and
       call it a choice in Procedure.
     - kept as a choice (specification, Procedure); comparing the strobes
       gave 83.04% against 82.72% (R28, attempt 2)
   * - DR-59
     - The port multicycles rest on an input that last changes 5 ns into the
       last shift cycle, 125 ns before the launch, and the integration notes
       give the same 5 ns to an embedding chip. The tester window lets an
       input change up to 10 ns after the edge, and the constraints give the
       pins 10 ns, which leaves 120 ns. Both still exceed four periods, so
       the timing is not wrong. The README still says that none of the four
       modes launches and captures at speed.
     - low
     - 10 ns and 120 ns in Procedure, in the comment of the input multicycle
       and in the integration notes (At-speed test), and the README's
       weakness brought up to date with R28.
     - the bench assertion ``inputs_held``, unchanged; the timing-exception
       table gives 15 ns and 130 ns. The README row on the four modes is
       gone
   * - DR-60
     - The table of timing exceptions inside one clock has no row for the
       at-speed multicycles on the ports (``-setup -end 4`` and ``-hold -end
       3`` on the inputs, ``-setup 5`` and ``-hold 4`` on the outputs). Its
       row for the scan-input hold cut names ``func`` and ``mbist`` and a
       line that has moved, although ``scan_inputs.sdc`` now serves
       ``atspeed`` too and also cuts the hold of the falling-edge TAP run.
     - low
     - Rows for the four multicycles with the assertions ``inputs_held`` and
       ``outputs_after_capture`` and their bad inputs, and the hold-cut row
       widened to ``atspeed`` and the falling-edge run.
     - rows for the two pairs of multicycles in Timing exceptions inside one
       clock, and ``make patterns-atspeed-sim-bad`` (its ``held`` and
       ``strobed`` copies), R29
   * - DR-61
     - The at-speed setup repair after the clock tree keeps a 0.3 ns margin
       for a loss of 0.1 to 0.2 ns on the wrapper paths that no run shows.
       Since ``atspeed`` times every ``clk`` path at the functional period
       and uncertainty, the margin acts on all of them and not only on the
       bypass and test-point paths. The repair after routing reads the
       functional constraints alone, so nothing repairs ``atspeed`` on the
       routed layout.
     - low
     - R28 records the worst ``atspeed`` slack after the repair stage and
       after routing, with the cells that the stage added, and the margin's
       comment cites it.
     - R28: the repair stage reached +0.097 ns on its estimate, routing
       left -0.164 ns by sign-off's extraction, and an at-speed pass of the
       routed ECO closed it at +0.314 ns
   * - DR-62
     - The exhaustive small circuit has no falling-edge flop and no source
       of unknown read data, so its comparison never sees the held
       falling-edge stage or an unknown in two frames. The forced-fault
       check's bad input tests only the detected half (a 0.1 ns delay), and
       nothing shows that the untestable judge fails on a fault that does
       mismatch.
     - low
     - A falling-edge ``jtag_tck`` flop and an unknown read-data source in
       the small at-speed circuit, and a bad input that runs a detected
       fault through the untestable judge.
     - open: the small circuit was not extended. ``make
       atpg-small-atspeed-bad`` and ``make patterns-atspeed-faults-bad``
       hold their present bad inputs
   * - DR-63
     - The rule for a missed target asks for three different, well-founded
       attempts, and the specification expects the miss before the first
       run. The first four rows of Structures in the window hold 37,747
       faults, which cap the figure at 83.9% under its formula, and no
       attempt within launch on capture moves them. The plan names no
       attempt.
     - low
     - Fault model and coverage names the three attempts and what each can
       move, for example the crossing mask of DR-58, the clock-pin model of
       DR-53 and a launch from the last shift edge for the scan-path faults,
       which needs a scan enable timed at speed.
     - R28 gives three attempts (a tenfold search budget, the crossing
       strobes compared, the quiet data pins free) and the limit, and the
       miss stands in ``signoff/pending``

Release 4.0 plan review
-----------------------

These findings come from reading the release 4.0 plan (the specification's
Modes, Scan enable, Stuck-at patterns and Transition-delay patterns) against
the stitch, the constraints of every mode, the repair stages, the generator
and its model, the STIL writer, the scan-enable check, the chain list of the
release layout, the test procedure, the integration notes and runs R28 and
R29. Nothing was run, and the figures below are worked by hand from those
files. We took the load's last cycles, both window procedures, the chain
test, the reset capture, the memory capture and each mode change through
every kind of element in the chains. Much of the plan holds. A ``clk`` flop
sees the enable high at the last load edge and low at the next edge. The
hold of the enable at the launch edge is a ``clk`` path that the at-speed
constraints time and the at-speed repair stage repairs. A clock gate's latch
is closed while the enable falls behind a rising edge, and it opens on a
settled enable in the low phase. The lockup latches carry no enable, and a
latch in front of a ``clk`` run stays open in the window, since ``rx_clk``
and ``tck`` stay low. Entry, exit and both resets leave the enable at the
pad's level. The rows below are ranked by severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-64
     - Before a ``capture``, ``memory_capture`` or ``launch_capture`` the
       retimed enable falls just after the rising edge of the last load
       cycle, while the clocks are high. The three falling-edge TAP flops at
       the head of chain 7 (``tdo_oe``, ``tdo`` and ``bist_run``) take their
       last shift on the falling edge 20 ns later, with the enable already
       low, so they capture their ``D`` inputs instead of the last scan-in
       bits. The test procedure (Tester timing) rules this out by changing
       ``spi_cs_n`` only with the clocks low. ``tck`` does not pulse in the
       window, so every launch-on-capture pattern unloads the three flops'
       functional values, and ``tdo`` and ``tdo_oe`` follow the loaded TAP
       state, so about half of the patterns mismatch there on a good die. In
       the stuck-at set ``bist_run`` leaves its load early wherever the
       loaded TAP state is Test-Logic-Reset or Update-DR under the BIST
       instruction, and the BIST run synchronizer takes that value at the
       capture edge, or at all four pulses of a memory capture. The other
       218 ``rx_clk`` and ``tck`` flops of the chains, the heads among them,
       take the same enable at the same tester edge through their own clock
       trees, which makes a hold race between clocks.
     - high
     - The three falling-edge flops take their enable through a latch that
       is open while ``clk`` is low (``scan_enable_lockup_7``) and a gate of
       their own, so it falls after the last shift's falling edge. The
       ``rx_clk`` and ``tck`` rising-edge flops keep their band's enable:
       their edges are in phase with ``clk``'s in shift and capture, and
       capture times the paths (DR-65). Scan enable gives both.
     - The scan flush on the routed netlist checks every ``SCE`` at each
       rising and falling shift edge and at the capture edge, and fails on a
       record without the last load edge's pins (``make scan-flush
       scan-flush-bad``); ``scan_enable_at_shift`` at the falling edges of
       chain 7's run on every pattern of both sets; the one-band unit bench
       with a falling-edge flop (``make scan-enable-unit``), R30
   * - DR-65
     - In ``atspeed`` the trees reach the ``SCE`` pins of the 221 ``rx_clk``
       and ``tck`` flops of the chains as well. The at-speed constraints
       time ``clk`` at 7.272 ns and the other two clocks at 40 ns from the
       same zero, so these paths are timed against edges as little as 8 ps
       apart (DR-57), and sign-off's ``atspeed`` timing would fail on them,
       as it did on ``rst_n`` in R28. The plan gives them no bound, false
       path or reason. The real race on these paths, at the last load edge
       with the three clocks in phase, is timed only in ``capture``, and no
       repair stage reads the capture constraints. The scan-mode hold repair
       reads shift, where case analysis holds the enable at 1, and the
       at-speed stage reads ``atspeed``. Scan enable gives the trees a setup
       budget and no hold check.
     - high
     - With DR-64's ninth enable no tree crosses clocks. Otherwise
       ``atspeed`` cuts the paths from the retime flops to the ``SCE`` pins
       of ``rx_clk`` and ``tck`` flops, with the reason that those clocks do
       not pulse in the window, and the hold repair also reads the capture
       constraints. Scan enable states both checks of the trees, setup at
       the slow corner in ``atspeed`` and hold at the fast corner in
       ``atspeed`` and ``capture``.
     - Done with the second fix: ``atspeed`` bounds the paths from the
       retime flops and the latch to ``rx_clk`` and ``tck`` within 7 ns and
       cuts their hold, and ``capture`` times them at the tester's rate,
       setup and hold, at both corners. ``make enable-timing`` reports the
       trees' worst setup and hold paths in ``atspeed`` and from the pad in
       shift (R30).
   * - DR-66
     - Both STIL files have one ``load_unload`` whose condition holds
       ``spi_cs_n`` at 1 through the whole ``Shift``, while the plan needs
       it low in the last one or two cycles, by the procedure that follows.
       The plan gives neither the STIL form nor the tester channel. As
       per-cycle data in the ``Shift``, ``spi_cs_n`` becomes one more scan
       channel on the tester. The test procedure (Pins in shift and capture,
       Tester timing, Load, capture and unload, At-speed test) still lowers
       ``spi_cs_n`` after the last shift cycle, although the specification
       (Scan enable) sends the reader there for the pad's new timing. The
       interface specification (Scan test) still calls the pin the scan
       enable, and the integration notes (At-speed test) still hold every
       input from 5 ns into the last shift cycle, which the pad's fall at 25
       ns of that cycle before ``launch_shift`` breaks. An embedding chip
       that drives ``spi_cs_n`` from its own scan enable, which drops after
       the last shift, shifts the ``clk`` flops once more at every capture
       edge, so every pattern fails.
     - medium
     - The STIL files carry three load procedures that differ only in their
       last cycles (the pad high to the end, low in the last two, low in the
       last one), written as vectors after a shorter ``Shift``, or the test
       procedure makes ``spi_cs_n`` scan data on a scan channel. The
       hand-off's read-back and the pattern bench read the chosen form. The
       test procedure, the interface specification and the integration notes
       say how long before each procedure the pin must fall, and that the
       enable follows it one edge late. The plan lists the stuck-at set,
       whose loads change too, among the sets to regenerate.
     - The load carries ``spi_cs_n`` as a per-cycle parameter of the
       ``Shift`` (test procedure, Tester timing). The pattern bench fails on
       a capture load whose pad falls a cycle late and on a
       ``launch_shift`` load whose pad falls a cycle early (``make
       patterns-sim-bad``, ``make patterns-atspeed-sim-bad``); the test
       procedure, the interface specification and the integration notes say
       when the pin falls and that it must pass unchanged. The hand-off's
       read-back of the new form was not run (R30).
   * - DR-67
     - Stuck-at patterns refuses every sequential cell but scan flops, clock
       gates and lockup latches, and it knows a flop outside the chains only
       as a held spare, whose input faults end UT or UU, or as an unknown
       non-scan flop. The retime flops are ``sg13g2_dfrbpq_1`` and fit
       neither. As spares their ``D``, ``CLK`` and ``RESET_B`` faults would
       be UU and leave the test coverage of both sets, although they are
       testable. At a fixed known level the model misses every fault that
       moves the enable's fall by an edge, such as a stuck-at-0 on ``Q``,
       ``D`` or ``RESET_B`` or a stuck ``CLK``. The enable then follows the
       pad, and the last load edge of the band becomes a capture. The chain
       test keeps the pad high and the capture frame starts after the load,
       so neither sees such a fault, and a broken retime flop first shows as
       every pattern failing in one chain. Test still calls the spares the
       only flops outside the chains.
     - medium
     - The model takes each retime flop as a state whose next state is
       evaluated at the load's last two edges for each procedure in every
       faulty machine, so that a fault that moves the fall changes its
       band's loaded state, and no fault on the retime path can be UT or UU.
       The small stuck-at and at-speed circuits get a band with a retime
       flop, checked against the exhaustive search. The chain test adds a
       load that ends as before ``launch_shift`` and one ``clk`` pulse, so
       that a retime flop that drops the enable early shows in its chain's
       unload. Test names the retime flops as a second exception.
     - The generator finds the retime flops by name and structure and gives
       them a known start level, 0 before a capture and 1 at the launch of
       launch on shift, except under a fault that raises their ``D``, which
       starts them high (14 stuck-at classes). The small circuit
       ``atpg_small_shift`` has a band with a retime flop and is checked
       against the exhaustive search, and a run that takes the start level
       as unknown fails (``make atpg-small-atspeed-bad``). The chain-test
       load that would show an early fall was not added. R30.
   * - DR-68
     - The eight retime flops have no RTL counterpart, and sign-off's
       configuration names only scan flops, chains, lockup latches and the
       scan-out multiplexers as cells that the layout adds. Equivalence
       pairs registers by name (DR-43), and the crossing table declares
       ``spi_cs_n`` as sampled by ``clk`` through a synchronizer, while
       eight ``clk`` flops now take it through one gate. With ``test_mode``
       low the flops reach nothing, but no run shows that sign-off's
       equivalence, structure and crossing checks accept them.
     - medium
     - A trial netlist with the eight flops and gates goes through
       sign-off's equivalence, structure and crossing checks before the
       stitch is changed. If they refuse it, the flops move into the RTL
       beside ``scan_en``, one for each chain, and the stitch keeps them out
       of the chains by name, with this row as the reason for the RTL
       change. The configuration's reason for added cells names the retime
       flops.
     - Sign-off's rtl, equiv, structure and crossings checks passed on the
       4.0 layout, with the ``[[inserted]]`` reason naming the retime cells
       and crossing entries for the scan paths in ``capture`` and
       ``atspeed`` (R30)
   * - DR-69
     - Checks requires a bad input for every check, but the plan gives none
       for ``scan_enable_at_shift`` and ``scan_enable_at_capture``. As
       built, ``inputs_held`` also needs ``spi_cs_n`` high in the last
       shift cycle and falling in ``se_fall``, so it would fail on every
       pattern of the plan. The pattern bench runs without the extracted
       delays, so the assertions prove the protocol and not the at-speed
       fall. Only the timed sample sees that fall, and its close-pulse bad
       input takes the chain test and the first 120 patterns, all launch on
       capture, so nothing shows that it fails on an enable that falls late.
       The scan-enable check sets ``spi_cs_n`` low and expects every ``SCE``
       low from that moment, so it would fail on a correct retimed enable,
       and it has no bad input for a retime flop in a chain or an ``SCE`` on
       the wrong tree, although the plan says that the scan checks fail
       them. The timed sample also takes every launch-on-shift pattern,
       since each kept pattern detects a fault first, with no bound (DR-55).
     - medium
     - ``inputs_held`` takes the pad's fall where each load now puts it, and
       the pattern bench fails on two bad STIL copies, a ``launch_shift``
       load with the pad low in its last two cycles and a ``capture`` load
       with the pad high to the end. The close-pulse bad input also takes
       the first launch-on-shift patterns, and an SDF that delays one band's
       tree by a core period must mismatch. The scan-enable check pulses
       ``clk`` after the pad falls, checks each ``SCE`` against its band in
       the chain list and fails on three bad inputs (a ``clk`` flop on the
       pad's enable, a flop on another band's tree, a retime flop in a
       chain). Checks bounds the launch-on-shift part of the timed sample.
     - ``make patterns-atspeed-sim-bad`` (11 bad inputs, the two pad
       timings among them), ``make scan-enable-bad`` (27) and
       ``scan-flush-bad`` (18), the close-pulse bad input with a part of
       first-detection launch-on-shift patterns, and the timed sample's
       bound of 2,000 patterns (R30)
   * - DR-70
     - Structures in the window and the AU definition keep the nine read
       selects loaded 0 and still, and the generator fixes only their loaded
       state. In launch on shift each select takes the bit of the flop ahead
       of it in its chain at the launch pulse. Where that bit is 1, the
       wrapper's capture flops take the unknown read data at the capture
       pulse instead of the bypass word, so the bypass and the logic ahead
       of it go unobserved in that pattern, and a model that keeps the
       selects at 0 in both frames, as the AU definition reads, expects a
       bypass word that the die does not capture.
     - medium
     - A launch-on-shift load also sets the flop ahead of each read select
       to 0, the launch frame takes each select's ``SCD`` like any other
       ``clk`` flop's, and Structures in the window and the AU definition
       describe both kinds.
     - The launch frame takes each select's ``SCD`` through the netlist like
       any ``clk`` flop's, so a select that shifts to 1 leaves its capture
       flops unknown in the model. Every launch-on-shift pattern ran from the
       pads on the kit's and the strict SRAM model with no mismatch (R30).
       The small circuit has no read select.
   * - DR-71
     - Change b expects 4,500 to 4,900 of the 4,901 slow falls on the
       enable. The 221 ``rx_clk`` and ``tck`` flops of the chain list do not
       pulse at speed and the 23 crossing flops are masked, so at most about
       4,650 can be detected. With a few hundred more in the logic, b alone
       gives about 84.8%, and less once the new trees' slow rises, all AU,
       join the denominator. Change d is counted as the margin, but the plan
       gives it no procedure, timing set, mode or check, and ``atspeed``
       times ``rx_clk`` at 40 ns, so nothing closes a 10 ns pulse pair on
       the paths that test mode opens. R29 used 3,390 of the 4,000 patterns,
       which leaves 610 (12.9 ms) for b and d together. The plan also gives
       R29's detected faults as 193,935, where R29 reports 193,945.
     - medium
     - The gain of b comes from a structural count by the generator on R29's
       netlist (slow falls on the ``SCE`` pins of compared ``clk`` flops and
       on the trees above them), with the run named. Change d gets a
       procedure, a timing set and a mode, or a proof that ``func`` times
       every ``rx_clk`` path that test mode opens, and a pattern estimate,
       or it leaves the plan's figure. The plan names the attempts that the
       rule for a missed target asks for if 85% is missed again.
     - The causes table of the 4.0 set against R29's in R30: launch on shift
       detected 6,870 faults first, and change d was built with its
       procedures, timing set and constraints. The structural count was not
       made.
   * - DR-72
     - At the launch of launch on shift every ``clk`` flop shifts, so with
       random fill about half of the 3,973 ``clk`` flops (about 1,990)
       toggle, against 1,637 in R29's busiest window. A load whose bits
       alternate along a chain toggles nearly all of them, 2.4 times R29's
       count, and the random fill bounds this only on average. The eight
       trees' fall at about 4,200 ``SCE`` pins comes in the same core
       period. The fill that would limit the toggles is a plan only, and the
       dynamic drop at the launch edge, which slows the very tree that must
       fall within that period, is not analysed.
     - medium
     - Launch-on-shift loads take a repeat fill, in which every free bit
       copies the bit ahead of it in its chain, so that only care bits
       toggle at the launch. ``patterns.txt`` counts the ``SCE`` pins with
       the launch toggles, and the power check runs on the busiest window of
       each kind. Power in the window states the dynamic drop on the trees
       as unchecked, or the slow-corner timing of the trees keeps a margin
       for it.
     - ``make atspeed-power`` on the busiest window of each kind (R30), and
       ``patterns.txt`` gives every pattern's launch toggles. The repeat
       fill was not built, and the dynamic drop is not analysed.
   * - DR-73
     - Scan enable says that the next placement puts the retime flop and
       gate by their loads. The stage after the stitch is detailed
       placement, which only legalizes, and its electrical repair builds
       each tree for fanout and slew alone. A band is a strip across the
       whole 1,104 um core, and the at-speed setup repair after the clock
       tree is the first stage that sees the 7.272 ns budget. The
       traceback's two clock gates take the enable of the band they stand
       in, while their 576 flops can lie in other chains, so a slow fall on
       one tree can show in another chain, against the plan's claim that a
       tree's fault is seen in its chain alone.
     - low
     - The stitch places each retime flop and gate at the centre of its
       band's ``SCE`` pins, as it places the heads and lockup latches, and
       gives each clock gate the enable of the band that holds most of its
       flops. Scan enable states that exception. The run record gives each
       tree's buffers, depth and worst ``SCE`` arrival at both corners.
     - The stitch places both cells at the band's centre and gives each
       clock gate the band that holds most of its flops (traceback bank 0
       moved to band 3). The scan-enable check's structure step fails on a
       gate whose band does not match its place (R30).
   * - DR-74
     - The at-speed constraints still give as the reason for their case
       analysis that ``spi_cs_n`` low keeps the flops on their functional
       inputs at both pulses, and the scan-input constraints cut the hold of
       every ``SCD`` in ``atspeed`` because the enable is 0 there. The cut
       now also covers the launch of launch on shift, a shift edge, while
       the row of Timing exceptions inside one clock for that cut rests on
       the enable being low outside shift. The paths from the ``spi_cs_n``
       pad to the retime flops' ``D`` and through the gates to every ``SCE``
       carry the pad's edge at 25 ns to the rising edge 15 ns later, and
       case analysis holds the pad in shift, capture and ``atspeed``, so no
       mode times them.
     - low
     - The reasons are rewritten for both kinds, and the table's row cites
       shift timing for the hold at the launch edge, which checks the same
       ``clk`` edges on the same tree. ``capture`` bounds the pad's paths to
       the retime flops and the ``SCE`` pins within 15 ns.
     - The reasons in the constraints were rewritten for both kinds, and
       the table's row for the scan-input hold cut cites the assertions at
       the launch of ``launch_shift``. The pad's paths stay under case
       analysis in every mode. ``make enable-timing`` times them from the
       tester's 25 ns edge to every ``SCE`` at both corners, +9.368 ns of
       setup at the slow corner on R30's layout.
   * - DR-75
     - The FIFO's write side (``write_binary``, ``write_gray``, the storage
       and the read pointer's synchronizer) was cleared by ``rst_n &
       rx_rst_n``, so the ``clk`` side's datapath reset, asynchronous to
       ``rx_clk``, released ``rx_clk`` flops whose write enable was already
       on. Symbol 0 stayed on the third ``rx_clk`` edge only while that
       release arrived first, which a 7.0 ns bound did not ensure: with the
       datapath reset 6.5 ns late the first symbol out was the fourth edge's,
       and a release on the edge itself could move ``write_gray`` by two
       bits. The read side had the same release from ``rx_rst_n``.
     - high
     - Each side takes only its own clock's reset. Both ``reset_sync``
       instances are asserted by ``rst_n`` and the datapath clear, and each
       releases its side on its own clock. The two cross-clock reset bounds
       and their crossing waiver are removed.
     - the ``rx_fifo`` unit bench in ``make unit`` (540 runs with the
       datapath reset 0 to 7.0 ns late) and its bad input in ``make
       unit-bad``, which restores the old reset and fails at 6.5 ns;
       sign-off crossings on R32's layout without a reset waiver
