Oyonnax-TCM test procedure
==========================

Oyonnax-TCM is tested from its pads in two ways. The logic is full scan, with
4,194 scan flops in eight chains that run from ``rx_i[3:0]`` and ``rx_q[3:0]``
to ``tx_data[7:0]``. The nine two-port SRAMs carry a March C- memory BIST,
which is started and read through the 1149.1 TAP. Pin and register names are
those of the interface specification.

Test flow
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Mode
     - Length
     - Passes when
   * - 1. reset and IDCODE
     - ``func``
     - 43 ``jtag_tck`` cycles (4.3 us)
     - ``jtag_tdo`` returns 0x10A7C001
   * - 2. scan
     - ``shift`` and ``capture``
     - 528 cycles of 40 ns a capture pattern and 531 a memory pattern,
       after a chain test of two loads
     - every compared scan-out bit matches
   * - 3. at-speed scan
     - ``shift`` and ``atspeed``
     - 530 cycles of 40 ns a pattern, after a chain test of two loads
     - every compared scan-out bit matches
   * - 4. memory BIST
     - ``mbist``
     - 488 ``jtag_tck`` cycles (48.8 us)
     - ``BIST_STATUS`` reads done 1 and no fail bit

In shift the SRAMs' enables and addresses come from scan flops, so the
memories are read and written at random and keep arbitrary contents. The BIST
does not depend on them, so it can follow the scan steps. Each scan step ends
by leaving the scan modes under reset, as given below. Release 3.2's program
has no at-speed step (R27). Release 3.3's at-speed set is generated for the
final netlist of the release run R29.

Release 3.2 and release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This procedure describes release 3.2. It has release 3.1's die of 1,815 x
2,420 um, its pads and its function, and it adds 59 clusters of spare cells
(649 cells) and an IDCODE version field that a change of the metal masks can
set (specification, ECO resources). The layout was built anew around them,
so its scan chains and pattern set are its own. IDCODE (0x10A7C001) and the
``ID`` register (0x4F59) are those of releases 3.0 and 3.1, and so are the
die size and the pinout, so the tester cannot tell the three apart by
reading or measuring the die. The pattern set must be chosen by the die's
marking before the scan step starts.

Release 3.1's test program does not fit a release 3.2 die, nor release
3.2's a release 3.1 die. Both have 4,194 scan flops in chains of 524
(chains 0 to 5) and 525 (chains 6 and 7) with the same flush delays, and
both load in 526 cycles, but the flops stand in another order. Note that
the chain test cannot catch the wrong program on a good die. Its first
unload reads the reset state and its second the flush, and both are the
same on the two releases. The capture patterns then fail, because every
captured bit comes out at the position of another flop. The IDCODE and
memory BIST steps are the same on all three releases.

The spare cells add no step to the procedure (see Chains). Any metal
revision changes the netlist, so it needs its own pattern set, generated
from its own final netlist. One that changes the version field, as the
trial ECO of run R26 did (0x20A7C001), also needs the expected value of the
IDCODE step changed, and release 3.2's set would fail on it, because its
patterns that capture IDCODE expect the version 0x1. A fix that takes a
spare flop into use leaves a clocked flop outside the chains, which the
pattern generator refuses, so such a revision needs the generator changed
before it can be tested by scan.

Scan test
---------

Pins in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` high selects the scan modes. It turns ``spi_cs_n`` into the scan
enable, which rises with the pin and falls one clock edge after it (see
Tester timing), selects the chains onto ``tx_data[7:0]``, passes ``rst_n`` straight to
the flops' resets and holds the ``spi_sdio`` and ``jtag_tdo`` drivers off.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``shift``
     - ``capture``
   * - ``test_mode``
     - 1
     - 1
   * - ``spi_cs_n`` (scan enable)
     - 1, and 0 in the last two cycles of a load before a capture
     - 0
   * - ``rst_n``
     - 1, low only at entry and exit
     - 1, pulsed low in a reset capture
   * - ``clk``, ``rx_clk``, ``jtag_tck``
     - pulsed together, 40 ns
     - one pulse, as in shift, or four in a memory capture
   * - ``rx_i[3:0]``, ``rx_q[3:0]``
     - scan-in of chains 0 to 7
     - pattern levels, taken as data
   * - ``rx_i[8:4]``, ``rx_q[8:4]``
     - not used
     - pattern levels, taken as data
   * - ``spi_sclk``, ``spi_sdio`` (as input), ``jtag_tms``, ``jtag_tdi``
     - any level
     - pattern levels, taken as data
   * - ``tx_data[7:0]``
     - scan-out of chains 0 to 7
     - scan-out
   * - ``tx_data[16:8]``, ``tx_clk``
     - not compared
     - compared at their known levels, except in a memory capture
   * - ``spi_sdio`` and ``jtag_tdo`` drivers
     - off
     - off

In capture the output registers drive ``tx_data[16:8]`` and ``tx_clk``
straight from their loaded values, so the pattern set compares them, and
``tx_data[7:0]`` too, wherever the generator knows their level. A memory
capture strobes no output before its pulses. ``jtag_tdo`` and ``spi_sdio``
are never compared, because ``test_mode`` holds their drivers off and the
pins float or carry the tester's own level.

Note that all 18 ``rx`` pins are written into the rx FIFO in every capture
pulse, so they must hold the levels that the expected response was simulated
with. The same holds for ``spi_sclk``, ``jtag_tms``, ``jtag_tdi`` and
``spi_sdio``, which the SPI and TAP flops take. ``spi_sdio`` must be driven
by the tester, since its own driver is off. ``rst_n`` low in either mode
resets at once every flop that has a reset.

Entry and exit
~~~~~~~~~~~~~~

1. Raise ``test_mode`` with ``spi_cs_n`` high, then pulse ``rst_n`` low for at
   least 20 ns. Keep ``rst_n`` high through every load, capture and unload,
   except in the first cycle of a reset capture.
2. After the last unload, lower ``rst_n``, then lower ``test_mode``, then
   release ``rst_n``.

The order of step 2 is required by the interface specification (Scan test).
Until a reset the scan cells keep the shifted data, and that includes the
enables of the ``spi_sdio`` and ``jtag_tdo`` drivers. If ``test_mode`` fell
first, both pins would drive what the last shift left in those flops until
the TAP and the SPI slave next act on a clock edge, against the tester's own
driver on ``spi_sdio``.

Tester timing
~~~~~~~~~~~~~

The three clocks run at a 40 ns period (25 MHz), in phase, rising at 0 ns and
falling at 20 ns of each cycle. These are the tester clocks that shift and
capture are timed with.

.. list-table::
   :header-rows: 1

   * - Signal
     - Window in the cycle
   * - scan-in and every other input except ``spi_cs_n``
     - changes from 0 to 10 ns after the rising edge
   * - ``spi_cs_n``
     - changes only after the falling edge, with the clocks low
   * - scan-out
     - strobed from 30 ns to the next rising edge at 40 ns

From release 4.0 the scan enable is retimed inside the block
(specification, Scan enable). It rises with ``spi_cs_n`` through a gate, so
a rise at 25 ns has the 15 ns to the next rising edge to reach every flop.
Its fall, however, takes effect one clock edge after the pin's: the ``clk``
flops see it at the first rising edge after that, and the ``rx_clk`` and
``tck`` flops at the first falling edge of ``jtag_tck``. The edge that samples
the pin low is therefore still a shift edge. For this reason every load before
a capture carries ``spi_cs_n`` as data, one level a shift cycle, with 0 in
its last two cycles, so that the capture finds the enable low. The tester
must drive ``spi_cs_n`` as a data channel in the load, with its change at
25 ns of each cycle as before. Changing it after the falling edge keeps the
three falling-edge flops of the TAP (flops 1 to 3 of chain 7) in step with
the rest, since their enable is sampled on that edge.

The scan-in pins must keep to their window after the rising edge. The first
flop of chain 7 takes its scan-in on the falling edge, and a scan-in changed
just after that edge would race its clock.

Chains
~~~~~~

Each chain ends on ``clk`` registers, followed by a test-mode multiplexer
ahead of its scan-out pad, and each has a scan head flop on ``rx_clk`` near
its scan-in pad. The three falling-edge flops of the TAP (``tdo_oe``,
``tdo`` and ``bist_run``, in that order) stand right behind the scan-in
pad of chain 7, ahead of its head. The stitch places them so, and fails if a
rising-edge flop would feed a falling-edge one. Chains 0 to 5 hold 524
flops and chains 6 and 7 hold 525, every head flop included. The nine read
selects (``read_select`` of each SRAM wrapper) are ``clk`` flops of chains
3, 6 and 7 like any other. The spare flops (``spare_*_dff0``) are scan
flops too, but tie cells hold their clock and reset low, so they stay at 0
in every mode and the stitch leaves them out. The generated chain list
(``doc/scan_chains.csv``) gives every element flop by flop, numbered from
the scan-in pin, and the tables below are generated from it.

The flush delay is the number of cycles from a bit on the scan-in to its
strobe on the scan-out, with the scan-in changed in its window after the
rising edge. It is 524 cycles on chains 0 to 5 and on chain 7, and 525 on
chain 6. In chain 7 that is one cycle less than the flop count, because its
first flop takes the bit on the falling edge of the cycle in which it is
applied, where a rising-edge flop takes it a cycle later.

A chain passes between two rising-edge flops of different clocks through a
lockup latch (``sg13g2_dllrq_1``), which is open while the launching clock is
low. It holds the launching flop's bit through the high phase, so the next
flop takes the bit of the previous cycle even if its own clock arrives late.
A latch adds no shift cycle. Next to a falling-edge flop there is no latch,
because half a cycle already separates launch and capture there.

A latch's own reset pin is tied high, so ``rst_n`` does not clear it. The
clocks stand low through the entry reset, so every latch is open and takes
the reset level of the flop before it, which is 0 in a good chip. The
pattern set does not rely on that. The generator
takes each latch's level at the start of the chain test as unknown, and the
9 strobes of the chain test's first unload that show it are written X.

.. include:: scan_tables.rst

Load, capture and unload
~~~~~~~~~~~~~~~~~~~~~~~~

A pattern is loaded in 526 shift cycles, one more than the 525 flops of
chain 6. The extra cycle is needed because a rising-edge head flop takes on
its edge the bit applied in the cycle before, so that the chain would
otherwise take its last flop's bit from the cycle ahead of the load. Chains
0 to 5 need 525 of the cycles, and chain 7 needs 525 as well, one for each
of its flops. The bits that a shorter chain takes first pass out of its
scan-out during the load. With cycle ``k`` the cycle of the ``k``-th rising
edge of the load, a rising-edge flop at the
scan-in takes on that edge the bit applied in cycle ``k - 1``, and a
falling-edge flop at the scan-in takes on the falling edge the bit applied
in cycle ``k``. After a load of ``L`` cycles, flop ``i`` of chains 0 to 6
holds the bit applied in cycle ``L - i``, and the bit of the last cycle is
not loaded. Flop ``i`` of chain 7 holds the bit applied in cycle
``L + 1 - i``, so its first flop takes the last cycle's bit.

A load before a capture or a memory capture takes ``spi_cs_n`` low at
25 ns of its second-last cycle. The last shift edge then samples the pin
low, and the enable falls behind it, at speed for the ``clk`` flops and
after the falling edge for the others. A load before a reset capture, the
chain test and the final unload keep ``spi_cs_n`` high throughout.

The capture then runs as follows:

1. After the last shift cycle, a cycle without a clock pulse sets the data
   pins to their capture levels, with ``spi_cs_n`` still low, so a capture
   takes two cycles.
2. One clock pulse follows. Every rising-edge flop takes its functional input
   on the rising edge, and the three falling-edge TAP flops take theirs on the
   falling edge.
3. After that falling edge, ``spi_cs_n`` goes high again.

Clock gates are held open by the scan enable in shift. In the capture cycle
their own enables act, so a gated flop can keep its loaded value.

A pattern can end its load with a reset capture instead. It shows the reset
paths, which a capture cannot show with ``rst_n`` high. It also takes two
cycles, with the clocks stopped and ``spi_cs_n`` high throughout:

1. In the first cycle the data pins take the pattern's levels and ``rst_n``
   falls at 5 ns. Every flop whose reset follows ``rst_n`` in test mode is
   cleared. A flop can also be cleared by another one through its reset
   logic.
2. In the second cycle ``rst_n`` rises at 5 ns, and the outputs are strobed
   at 30 ns. ``tx_data[7:0]`` then shows unload bit 1.

The unload then shifts out every flop's state after the reset, and the
strobes compare it as after a capture. For example, a flop loaded with 1
must unload 0, and a stuck-at-1 on its ``RESET_B`` leaves it at 1.

A memory pattern ends its load with a memory capture instead. It gives the
SRAMs four clock pulses, so that a word can be written and read back before
the unload, and it takes five cycles:

1. In the first cycle the clocks stay low and the data pins take the
   pattern's levels, with ``spi_cs_n`` low since the load, as in a capture.
   No output is strobed.
2. The next three cycles each pulse ``clk``, ``rx_clk`` and ``jtag_tck``
   together, with ``spi_cs_n`` low.
3. The fourth pulse follows in the same way. After its falling edge
   ``spi_cs_n`` rises at 25 ns, and the scan-outs are strobed at 30 ns for
   unload bit 1, as in a capture.

The data pins hold their levels through all four pulses, and every flop
takes its functional input at each of them, so the registers in front of
the SRAMs move on as in operation. ``tx_data[16:8]`` and ``tx_clk`` are not
compared. The capture constraints time the read path from the SRAM clock
through ``DOUT`` to the capture flops at the tester's 40 ns, since they do
not hold the read selects constant.

In test mode each wrapper's capture flops (``a_q`` and ``b_q``) take the
bypass word while its read select is 0 and the read data while it is 1. The
select holds its value through every capture pulse and ``rst_n`` clears it,
so only a load sets it. Every capture and reset pattern loads all nine
selects with 0, and so does the scan flush of the netlist checks. A memory
pattern loads 1 into the selects of the wrappers whose read data it
observes and 0 into the others.

For example, take a stuck-at-0 on address bit ``j`` of port A of a macro,
which no single capture can show. The load sets the registers that drive
port A so that the first pulse writes a word ``W1`` to an address ``A1``
whose bit ``j`` is 0, and so that their next state makes the second pulse
write a word ``W2`` to the address ``A2`` that differs from ``A1`` in bit
``j`` alone. The third pulse reads ``A1`` on port B, and the fourth takes the
read data into ``b_q``, whose read select the pattern loaded with 1. A good
chip unloads ``W1``. With the fault, the second write also went to ``A1``,
and the unload shows ``W2``. No pattern relies on a word written before the
capture, since the shift reads and writes the SRAMs at random.

The unload shifts the chains again for 526 cycles while the next pattern is
loaded. In a chain of ``N`` flops, the strobe before rising edge ``k`` of
the unload shows the captured value of flop ``N + 1 - k``, for ``k`` from 1
to ``N``, so every captured value reaches the scan-out. In chain 7 the
captured value of ``bist_run`` moves on to the head with the first rising
edge. Half a cycle later the falling-edge run shifts by one and ``tdo_oe``
takes its first new bit.

Pattern set
~~~~~~~~~~~

The production pattern set is ``oyonnax.stil`` (IEEE 1450), which ``make
patterns`` writes with its fault list and coverage report and ``make
handoff`` hands off in ``patterns/``. It holds the scan structures, the tester
timing above, and the procedures ``test_setup`` (entry), ``load_unload``
(526 shift cycles), ``capture`` and ``reset_capture`` (two cycles each),
``memory_capture`` (five cycles) and ``test_end`` (exit). The pattern first
runs the chain test, two loads of 0011 on every chain, whose first unload
compares the reset state and whose second compares the flush. The capture
patterns follow, each load overlapped with the unload of the pattern
before. Each pattern calls the procedure that its test needs, and the
memory patterns come last, after the capture and reset patterns. Every
strobe that a pattern does not compare is an X in the file.

The first column below is the set of release 1.2 (run R17). The second is
the set of release 2.0 (run R19), generated for its final netlist of sha256
``ec553490``, on which the new test points and the reset capture first act.
The third is the set of release 3.0, generated by the release run R22 for
the final netlist of the R21 layout, sha256 ``3e0c3e05``. The fourth is the
set of release 3.1, generated by the first ``make patterns`` of the release
run R24 (commit ade0f5e) for the final netlist of its layout, sha256
``e1d1a286``. R24's later runs of ``make patterns`` took that file as it was
(sha256 ``58ac8cb4``). The fifth is the set of release 3.2, generated by the
release run R27 for the final netlist of its layout, sha256 ``0c641201``.
All five ran at seed 1 on eight threads.
From release 3.0 on, the generator takes the lockup latches' start level as
unknown (see Chains). A fault that keeps a latch closed then counts as
detected only where it is detected with the latch at 0 and at 1. Release
3.1's generator adds the memory patterns for the faults that the capture
and reset patterns leave undetected (specification, Memory patterns).
Release 3.2's generator gives a flop outside the chains no next state where
tie cells hold its clock and reset, so each spare flop is a constant 0 to
it (specification, Stuck-at patterns).

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - Release 2.0 (``ec553490``)
     - Release 3.0 (``3e0c3e05``)
     - Release 3.1 (``e1d1a286``)
     - Release 3.2 (``0c641201``)
   * - faults, uncollapsed and collapsed
     - 357,336 and 246,335
     - 376,026 and 252,943
     - 291,922 and 206,000
     - 291,686 and 205,733
     - 296,336 and 209,579
   * - detected (DT)
     - 229,613
     - 244,614
     - 198,184
     - 201,549
     - 202,353
   * - proven untestable in every mode (UT, UU, UR)
     - 4,572 (2,954 tied, 854 unused, 764 redundant)
     - 3,411 (1,699 tied, 836 unused, 876 redundant)
     - 3,051 (1,729 tied, 838 unused, 484 redundant)
     - 2,976 (1,732 tied, 836 unused, 408 redundant)
     - 6,033 (3,208 tied, 2,374 unused, 451 redundant)
   * - untestable under the scan procedure (AU)
     - 8,209
     - 4,555
     - 4,411
     - 1,197
     - 1,171
   * - aborted (AB) and not detected (ND)
     - 33 and 3,908
     - 0 and 363
     - 0 and 354
     - 0 and 11
     - 0 and 22
   * - fault coverage
     - 93.21%
     - 96.71%
     - 96.21%
     - 97.97%
     - 96.55%
   * - test coverage (target 98%)
     - 94.97%
     - 98.03%
     - 97.65%, below the target
     - 99.40%
     - 99.41%
   * - capture patterns
     - 3,071, after the chain test
     - 3,100 (12 of them reset captures), after the chain test
     - 1,889 (12 of them reset captures), after the chain test
     - 2,039 (12 of them reset captures and 253 memory patterns),
       after the chain test
     - 2,067 (12 of them reset captures and 282 memory patterns),
       after the chain test
   * - load length
     - 555 cycles
     - 554 cycles
     - 524 cycles
     - 526 cycles
     - 526 cycles
   * - test time at 40 ns, unload and next load overlapped
     - 1,712,218 cycles, 68.49 ms
     - 1,725,268 cycles, 69.01 ms
     - 995,192 cycles, 39.81 ms
     - 1,078,935 cycles, 43.16 ms
     - 1,093,806 cycles, 43.75 ms
   * - generator run time
     - 1,119 s on eight threads
     - 1,403 s on eight threads
     - 1,132 s on eight threads (R22)
     - 1,432 s on eight threads (R24)
     - 1,400 s on eight threads (R27)

The faults left undetected fall into these groups, as the coverage report
gives them:

.. list-table::
   :header-rows: 1

   * - Cause
     - R17
     - Release 2.0
     - Release 3.0
     - Release 3.1
     - Release 3.2
   * - memory macro pins, whose only load or driver is the array
     - 2,890
     - 2,721
     - 2,589
     - 988
     - 998
   * - memory read data, which the bypass replaces in test mode outside
       memory patterns
     - 130
     - 1,213
     - 1,155
     - 11
     - 10
   * - logic that only feeds memory inputs outside the bypass
     - 756
     - 772
     - 870
     - 60
     - 46
   * - scan enable paths, held in each scan mode
     - 328
     - 73
     - 39
     - 38
     - 20
   * - blocked by ``test_mode``, ``rst_n`` and the scan enable
     - 39
     - 72
     - 50
     - 46
     - 44
   * - reset paths
     - 4,015
     - 31
     - 29
     - 24
     - 24
   * - outputs not compared (``jtag_tdo``)
     - 32
     - 12
     - 12
     - 12
     - 12
   * - lockup latch held open
     - 9
     - 22
     - 16
     - 18
     - 17
   * - changes the shift, seen only as unknown levels
     - 3,888
     - 2
     - 5
     - 11
     - 22
   * - clock gate enables
     - 30
     - 0
     - 0
     - 0
     - 0
   * - aborted search
     - 33
     - 0
     - 0
     - 0
     - 0

Release 3.0 missed the 98% target. The area recovery took out about 46,900
collapsed faults (252,943 down to 206,000), nearly all in logic that scan
tests well, while the faults at the memories stayed. Of the 4,765 faults
left, 4,614 lay on the macros' pins, on their read data or in logic that
only feeds memory inputs, where no single capture can show a fault while the
macros are black boxes (run R23), and the test coverage fell to 97.65%.
Release 3.1's memory patterns bring these three groups down to 1,059 faults
and the test coverage up to 99.40%, above the target. In release 3.2 they
hold 1,054 faults. Most of what stays at the macros cannot be shown by any
pattern under three values: the ties of ``BM``, ``BIST_BM``, ``B_DIN``,
``DLY`` and ``A_REN``, the clock pins, and the enables stuck inactive
(specification, Memory patterns). ``make boundary-faults`` lists them by pin
kind. The memory BIST run is graded on them for a second coverage figure
(see Test program coverage).

The spare cells of release 3.2 bring 3,540 faults in 3,009 classes, every
one of them tied (1,829 faults) or unused (1,711), because a spare cell's
inputs come from tie cells alone and its output is open. They raise UT and
UU by about 1,500 classes each and leave the test coverage where it was,
99.41% against release 3.1's 99.40%. The fault coverage keeps them in its
denominator and falls from 97.97% to 96.55%. Of the 16 faults on the eight
revision tie cells, the 4 that change the level of a tie that IDCODE reads
are detected through the IDCODE capture, and the other 12 are tied (8) or
unused (4). The coverage report lists both groups in a table of its own::

  group cells uncollapsed collapsed DT UT UU UR AU AB ND
  spare_cells 649 3540 3009 0 1829 1711 0 0 0 0
  revision_ties 8 16 16 4 8 4 0 0 0 0

The coverage by unit, the faults left undetected by cause and the change
that would recover each group are in the coverage report that comes with
the file, and in the README.

The STIL file is applied as written: ``test_setup`` once, then each call in
order, then ``test_end``. The expected strobes were computed by the
generator from the final netlist. A simulation of the routed netlist from the
pads with this timing gave the same strobes for release 1.2 (R17), 2.0
(R19), 3.0 (R22) and 3.1 (R24), the memory patterns with the kit's
functional SRAM model (see Runs on the final netlist). For release 3.2, R27
gave 8,662,658 compares and no mismatch. From release 3.2 on, ``make patterns`` also runs
the whole set on a strict SRAM model, which leaves unknown every result that
the macros' datasheet leaves open. Any mismatch on a compared strobe fails
the device.

Three groups of flops capture in their own way:

* The 320 SRAM read-capture flops (``a_q`` and ``b_q`` of ``u_dec_ram`` and
  ``u_unc_ram_0`` to ``u_unc_ram_7``) take a bypass word in test mode instead
  of the read data, unless their wrapper's read select is loaded 1. Each
  bypass bit is an XOR of the write data, address, enables and BIST inputs
  of its port, so the logic that feeds a memory is observed in every capture
  and reset pattern. The read data reach a scan cell only in a memory
  pattern.
* The eight scan head flops have their data input tied low and always
  capture 0.
* The three falling-edge TAP flops capture half a cycle after the rest, from
  the values that the rising edge has just captured.

No unloaded bit of a capture or reset pattern needs a mask. Every captured
value follows from the load and the levels of the input pins in the capture
cycle. With the read selects at 0 no flop takes a memory output, and with
``rst_n`` high a flop's reset acts only where the loaded states clear it,
which the generator models. In a reset capture every value follows from the
load and ``rst_n`` alone. After a memory capture, every bit that the
generator's model of the four pulses leaves unknown is masked, such as a
read of a word that no earlier pulse of the capture wrote. In release
3.2's set that is 0 to 353 of the 4,194 bits of a memory pattern's unload,
166 on average. Two conditions must hold for the rest. Every input pin must be at
a known level in the capture cycles, ``spi_sdio`` included. The three clocks must be
in phase, as the capture timing constraints assume, because those time every
path between ``clk``, ``rx_clk`` and ``jtag_tck``, the synchronizers' first
stages included.

Pass and fail
~~~~~~~~~~~~~

The chain test checks the chains with two loads and no capture. Its first
unload shows the state that the entry reset left, so every compared strobe
must read 0. The 9 strobes that show a lockup latch's start level are not
compared. In the second unload each scan-out must repeat its scan-in exactly
``L`` cycles later, where ``L`` is the chain's flush delay from the table
(524 or 525 cycles). After a capture, every compared unload bit must equal
the simulated one. Any mismatch fails the device. A chain whose flush comes out after a
different number of cycles, or not at all, is broken or cut.

At-speed test
-------------

The at-speed step tests the ``clk`` logic for transition-delay faults. It
uses the same chains, entry, exit and load as the scan step, but each
pattern ends its load with two ``clk`` pulses 7.272 ns apart (137.5 MHz, the
core clock) instead of a single capture at the tester's rate. The first
pulse launches the transitions and the second captures the logic's
response, which the unload then shifts out at 25 MHz. A launch-on-capture
pattern has the scan enable low at both pulses, so the first pulse launches
from the state that the logic computes from the load. A launch-on-shift
pattern has the enable high at the first pulse, which shifts the chains once
more, and the enable falls at speed before the second. The specification
(Transition-delay patterns) gives the fault model, the classes and the
generator.

Launch and capture
~~~~~~~~~~~~~~~~~~

The load takes ``spi_cs_n`` low at 25 ns of its second-last cycle before
``launch_capture``, as before a capture, and at 25 ns of its last cycle
before ``launch_shift``. After the last shift cycle, either procedure runs
the same four tester cycles of 40 ns:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Timing set
     - ``clk``
     - ``rx_clk``, ``jtag_tck``
     - ``spi_cs_n``
     - Strobes
   * - ``se_fall``
     - ``tester``
     - 0
     - 0
     - 0
     - none
   * - ``dead``
     - ``tester``
     - 0
     - 0
     - 0
     - none
   * - ``atspeed``
     - ``atspeed``
     - rises at 10 and 17.272 ns, falls at 13.636 and 20.908 ns
     - 0
     - 0
     - none
   * - ``unload_start``
     - ``tester``
     - 0
     - 0
     - rises at 25 ns
     - ``tx_data[7:0]`` at 30 ns, unload bit 1

In ``launch_capture`` the enable fell behind the last shift edge, so both
pulses capture. In ``launch_shift`` the first pulse samples the pin low and
is the last shift of every ``clk`` flop, while the ``rx_clk`` and ``tck``
flops keep their bits. The enable then falls from the retime flops through
their trees within the 7.272 ns before the second pulse.

Every other input keeps the level it had in the last shift cycle, from that
cycle until ``unload_start``. The scan-in pins keep their last load bit, the
other data pins stay at 0, and ``rst_n`` and ``test_mode`` stay at 1. Note
that this differs from a stuck-at capture, where the data pins take pattern
levels. The expected responses and the at-speed constraints both rest on
pins that do not move after the last shift cycle, so the tester must not
change any other pin in these cycles. The next pattern's load then shifts out unload bits 2 onwards, as in
the scan step. A pattern thus costs 530 cycles, the 526 of the load and the
four of the procedure.

Only the scan-out pins are compared, in ``unload_start`` and in the load
that follows. No other output is compared in an at-speed pattern, and
``tx_data[16:8]`` and ``tx_clk`` are X throughout. The strobes of the 23
``clk`` flops that take a value from the ``rx_clk`` or ``tck`` side (the
crossings) are X in the file as well, as are the 9 lockup latch strobes of
the chain test.

Clock pulse pair
~~~~~~~~~~~~~~~~

The tester's ``clk`` channel must give both pulses within one 40 ns cycle
(timing set ``atspeed``), while ``rx_clk`` and ``jtag_tck`` stay low. Both
procedures use the same pair. The two
rising edges must lie 7.272 ns apart at the ``clk`` pad within +-100 ps. The
at-speed constraints keep the same 0.22 ns of setup uncertainty on ``clk``
as the function does. A pair that comes 100 ps early takes that much of the
margin, which leaves 120 ps for the jitter of the pulses themselves, and one
that comes 100 ps late lets a path that much slower than the core period
pass. The +-100 ps is a requirement on the tester. The worst at-speed
setup slack of the final layout is +0.261 ns at the slow corner (R32), so a
pair 100 ps early still leaves 0.161 ns. The high
phases (3.636 ns each) are set by the table above.

rx_clk and tck windows
~~~~~~~~~~~~~~~~~~~~~~

From release 4.0 the set ends with launch-on-capture patterns for the
``rx_clk`` and ``tck`` logic, with ``clk`` held low. Their loads end as before
``launch_capture``. ``launch_capture_rx`` has the same four cycles, but its
third is in timing set ``atspeed_rx``: ``rx_clk`` rises at 10 ns and 20 ns and
falls at 15 ns and 25 ns, while ``clk`` and ``jtag_tck`` stay low. The
tester's ``rx_clk`` channel must hold the 10 ns between the rising edges
within +-100 ps, as for ``clk``'s pair. ``launch_capture_tck`` needs no
timing set of its own: after the two cycles with every clock low, two
``tester`` cycles pulse ``jtag_tck`` alone, and ``unload_start`` follows, so
it takes five cycles. The rules on held inputs and strobes are those of the
``clk`` window.

Pattern set
~~~~~~~~~~~

The at-speed set is ``oyonnax_atspeed.stil`` (IEEE 1450), which ``make
pattern-set-atspeed`` writes into ``patterns/atspeed`` with its fault lists,
its coverage report and ``patterns.txt``. It holds the scan structures of
``oyonnax.stil``, the timing sets ``tester`` (as in the stuck-at file),
``atspeed`` and ``atspeed_rx``, the procedures ``test_setup``,
``load_unload``, ``launch_capture``, ``launch_shift``, ``launch_capture_rx``,
``launch_capture_tck`` and ``test_end``, then the chain test, the patterns in
that order of procedures and the final unload. The stuck-at set runs first, and the at-speed set follows
as a program of its own with the same entry and exit.

The coverage report gives the transition fault classes, the transition test
coverage and the fault coverage, the patterns, cycles and test time, and
the total time of both sets. It lists apart the faults of the ``rx_clk``
and ``tck`` domains, the masked crossings, the SRAM boundary, the spare
cells and the revision ties, and the undetected faults by cause. The
transition figure is reported beside the stuck-at figure and the test
program coverage, and it is never added to either. The set reaches 86.46%
against the 85% target (R32).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - transition faults, uncollapsed and collapsed
     - 295,964 and 240,194
   * - detected (DT)
     - 201,299: 192,294 by launch on capture, 6,915 by launch on shift,
       1,643 by the ``rx_clk`` window and 447 by the ``tck`` window
   * - proven untestable (UT, UU, UR)
     - 3,448, 2,551 and 1,379
   * - untestable under the at-speed procedures (AU)
     - 31,517
   * - aborted (AB) and not detected (ND)
     - 0 and 0
   * - fault coverage
     - 83.81%
   * - transition test coverage (target 85%)
     - 86.46%
   * - at-speed patterns (at most 4,000)
     - 3,685 after the chain test: 3,325 ``launch_capture``, 248
       ``launch_shift``, 82 ``launch_capture_rx`` and 30
       ``launch_capture_tck``
   * - test time at 40 ns (at most 90 ms)
     - 1,954,664 cycles, 78.19 ms
   * - both sets together (under 135 ms)
     - 123.08 ms (stuck-at 44.89 ms)
   * - generator run time
     - 988 s on eight threads

The figures come from run R32, on the netlist ``ac7f68c8``. Its two clones
generated the set byte for byte the same.

Pass and fail
~~~~~~~~~~~~~

The chain test of the at-speed file is the stuck-at file's and passes in
the same way. After each launch and capture, every compared unload bit must
equal the simulated one, and any mismatch fails the device.

TAP
---

The TAP follows IEEE 1149.1 for its state machine, a 4-bit instruction
register, BYPASS and IDCODE. There is no TRST pin. ``rst_n`` low resets the
TAP, and so do five cycles with ``jtag_tms`` high. After ``rst_n`` rises, the TAP
stays in Test-Logic-Reset for two more rising edges of ``jtag_tck``, which the
five-cycle reset covers.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Capture-DR loads
   * - IDCODE (after a reset)
     - 0010
     - 32 bits
     - 0x10A7C001
   * - BIST_CTRL
     - 1000
     - 1 bit
     - the run bit
   * - BIST_STATUS
     - 1001
     - 10 bits
     - [0] done, [9:1] fail bits, all 0 until done is 1
   * - BYPASS
     - 1111 and every other code
     - 1 bit
     - 0

The instruction register captures 0101. Update-DR of BIST_CTRL writes the run
bit on the falling edge of ``jtag_tck``.

Conventions
~~~~~~~~~~~

``jtag_tck`` runs at 100 ns (10 MHz) or slower. ``jtag_tms`` and ``jtag_tdi``
are sampled on the rising edge. The timing was closed with them settled 40 ns
after the preceding rising edge, so they should change in the first 40 ns
after it. Changing them on the falling edge, as many testers do, lands 10 ns
outside that budget. ``jtag_tdo`` changes on the falling edge, is valid 60 ns
after the rising edge and is strobed just before the next rising edge. It
drives from the falling edge in Shift-IR or Shift-DR to the falling edge in
Exit1, and is off otherwise.

Registers shift least significant bit first. ``jtag_tdi`` carries bit 0
first and ``jtag_tdo`` returns bit 0 first. Every bit string below is written
in the order applied, first bit on the left, one character a ``jtag_tck``
cycle. Spaces only group the characters, and ``-`` marks a ``jtag_tdo`` that
is not compared. A scan starts and ends in Run-Test/Idle.

An instruction scan of code ``c3 c2 c1 c0`` takes 10 cycles::

  TMS  1100  0   0   0   1    10
  TDI  0000  c0  c1  c2  c3   00
  TDO  ----  1   0   1   0    --

A data scan of ``n`` bits takes ``n + 5`` cycles. The first three enter
Shift-DR and the last two pass Update-DR back to Run-Test/Idle::

  TMS  100  0 ... 0 1 (n bits)  10
  TDI  000  d0 ... d(n-1)       00
  TDO  ---  q0 ... q(n-1)       --

Each instruction scan must return 1010 on ``jtag_tdo``, the captured 0101. Note
that an instruction scan leaves Run-Test/Idle with two cycles of ``jtag_tms``
high. A third would enter Test-Logic-Reset, which aborts a BIST run.

IDCODE
~~~~~~

From any state, five cycles with ``jtag_tms`` high reach Test-Logic-Reset,
which selects IDCODE. One cycle low reaches Run-Test/Idle, and a 32-bit data
scan reads the code. The whole read is 43 cycles::

  reset, 5 cycles
    TMS  11111
    TDI  00000
    TDO  -----
  to Run-Test/Idle, 1 cycle
    TMS  0
    TDI  0
    TDO  -
  IDCODE data scan, 37 cycles
    TMS  100 00000000000000000000000000000001 10
    TDI  000 00000000000000000000000000000000 00
    TDO  --- 10000000000000111110010100001000 --

The 32 bits on ``jtag_tdo`` are 0x10A7C001, least significant first. Its
fields are the version 0x1 (bits 31:28), the part number 0x0A7C (bits 27:12),
the manufacturer field 0x000 (bits 11:1) and bit 0 at 1. The version comes
from tie cells beside the TAP, which a metal revision can reconnect
(specification, Revision bits). The step passes when all 32 bits match. It
fails on any other value, and also when ``jtag_tdo`` stays undriven.

Memory BIST
-----------

The BIST tests all nine macros at once at the core clock, with both ports of
every macro busy. While it runs, the datapath is held in reset and symbols
on the input bus are lost.

Setup
~~~~~

``test_mode`` is low and ``spi_cs_n`` high, so no SPI frame starts. ``clk``
runs at 7.272 ns (137.5 MHz), and ``rst_n`` has been pulsed low for at least
20 ns and released with ``clk`` running. After the scan step, the reset of
its exit serves, provided ``clk`` runs when ``rst_n`` rises. ``rx_clk`` and
the input bus may run or stand still.

Sequence
~~~~~~~~

The run takes 488 ``jtag_tck`` cycles from Test-Logic-Reset::

  step                       cycles  TMS                TDI                TDO
  1  reset                       5   11111              00000              -----
  2  to Run-Test/Idle            1   0                  0                  -
  3  instruction BIST_CTRL      10   1100 0001 10       0000 0001 00       ---- 1010 --
  4  run bit 1                   6   100 1 10           000 1 00           --- 0 --
  5  instruction BIST_STATUS    10   1100 0001 10       0000 1001 00       ---- 1010 --
  6  wait in Run-Test/Idle     400   0 (400 times)      0 (400 times)      -
  7  read BIST_STATUS           15   100 0000000001 10  000 0000000000 00  --- 1000000000 --
  8  instruction BIST_CTRL      10   1100 0001 10       0000 0001 00       ---- 1010 --
  9  run bit 0                   6   100 1 10           000 0 00           --- 1 --
  10 instruction BIST_STATUS    10   1100 0001 10       0000 1001 00       ---- 1010 --
  11 read BIST_STATUS           15   100 0000000001 10  000 0000000000 00  --- 0000000000 --

The ``jtag_tdo`` of step 7 is the pass value. Step 4 reads the run bit before
it is written (0), and step 9 reads it while set (1). Step 9 clears done and
the fail bits and releases the datapath, which starts again from symbol 0.
Step 11 then reads all zeros. A tester may instead repeat step 7 until done
reads 1, as the netlist BIST run does, but the run must still end within the
wait derived below.

Wait
~~~~

The wait of step 6 follows from the run's length and the two synchronizers
between ``jtag_tck`` and ``clk``.

.. list-table::
   :header-rows: 1

   * - Part
     - Length
   * - run bit into ``clk`` (``sync_2ff``), from the falling edge in Update-DR
     - 2 ``clk`` edges, 3 with a metastable first stage
   * - sequencer start, HOLD and ENABLE_ON
     - 9 cycles
   * - March C-, two passes of 2,560 cycles
     - 5,120 cycles
   * - DRAIN, ENABLE_OFF and the done register
     - 9 cycles
   * - run bit to done in ``clk``
     - 5,140 cycles (37.38 us), 5,141 at worst
   * - done into ``jtag_tck`` (``sync_2ff``) and Capture-DR
     - 3 ``jtag_tck`` cycles before the Capture-DR edge at worst

The Capture-DR edge of step 7 comes 13.5 + ``N`` cycles after the run bit is
written: half a cycle to the end of step 4, 10 for step 5, ``N`` for the wait
and 3 into step 7. Done must be set 3 cycles before that edge, and at worst
it is set 5,141 x 7.272 ns = 37,385 ns, or 373.9 ``jtag_tck`` cycles, after
the run bit. So ``N`` must be at least 373.9 + 3 - 13.5 = 363.4, or 364.

We wait 400 cycles. The status is then captured 413.5 cycles (41.35 us)
after the run bit, 36.6 cycles (3.66 us, about 10% of the run) later than the
worst case. The margin also covers a ``clk`` period of up to 7.98 ns. A slower
``jtag_tck`` only adds to it.

The netlist BIST run below reported 5,508 ``clk`` cycles from the run bit
to done in R24, and 5,508 again in R27. That figure is not the run's length.
The bench reads ``BIST_STATUS`` every 15 cycles and counts to the end of the
first read that shows done, 401 ``jtag_tck`` cycles after the run bit, with
the simulator's ``clk`` of 7.28 ns (its 10 ps time step rounds the half
period). The capture of step 7 falls after that point too.

Results
~~~~~~~

For a pass, step 7 reads ``BIST_STATUS`` = 0x001, that is done 1 and the nine
fail bits 0. The step fails when done reads 0, because the run has not ended
(no ``clk``, a ``clk`` period above 7.98 ns, or an abort). It also fails on any fail
bit at 1, which marks a macro that missed a comparison. For example, a fault
in ``u_unc_ram_5`` reads ``1000000100`` in step 7.

Fail bit ``b`` comes out of ``jtag_tdo`` as the ``(b+1)``-th bit of the
read. Bit 1 is the decision RAM and bits 2 to 9 are the uncoded RAMs 0 to 7.
The eight uncoded RAMs sit in the north and south bands of the core and the
decision RAM lies along the middle band, as in the specification (Floorplan).
The table below is generated from the final layout.

.. include:: bist_fail_map.rst

A read of ``BIST_STATUS`` before done shows all zeros, because the fail bits
are only let through with done. Such a read is not a pass. Writing 0 to the run bit
during a run, or passing through Test-Logic-Reset, aborts it, and done then
stays 0.

Test program coverage
~~~~~~~~~~~~~~~~~~~~~

The specification's coverage target (Test) is the scan test's, and the
memory BIST is never credited to it. Beside the scan figure we report the
test program's coverage as a second figure. ``make bist-faults`` takes every
fault that the scan test leaves undetected (AU, AB or ND) on the macros'
pins, on their read data or in logic that only feeds memory inputs. It
forces each one into the final netlist and runs the sequence above for it,
from the pads with the 400-cycle wait, once from the random memory contents
of seed 1 and once from those of seed 2. A fault counts as detected in a
draw where a compared ``jtag_tdo`` bit is known and differs from that
draw's fault-free run, which must itself read the sequence as listed. An
unknown bit is not a detection. The report gives each draw and the faults
detected in every draw, and we quote the latter. The test program coverage
is the scan DT plus the faults that the BIST detects in every draw, over
the denominator of the scan figure (203,546 faults for release 3.2, the
collapsed faults less UT, UU and UR).

.. list-table::
   :header-rows: 1

   * - Figure
     - Detected
     - Coverage
     - Run
   * - scan test, held to the specification's 98%
     - 202,353
     - 99.41%
     - R27, ``make patterns``
   * - memory BIST from the contents of seed 1, on the 1,054 faults that
       the scan test leaves at the SRAM boundary
     - 99.62%
     - 410 of the 1,054
     - R27, ``make patterns`` (``bist-faults``)
   * - memory BIST from the contents of seed 2, on the same faults
     - 99.62%
     - 410 of the 1,054, the same faults
     - as above
   * - test program, scan test and the faults that the memory BIST detects
       in both draws
     - 99.62%
     - (202,353 + 410) of 203,546
     - as above

Release 3.2's set holds 998 faults on macro pins, 10 on read data and 46 in
logic that only feeds memory inputs. The BIST figure rests on a zero-delay
simulation of the netlist with the kit's functional SRAM model, which
ignores the functional pins while ``BIST_EN`` is high and has no faults
inside the array. A fault that acts only on the functional pins therefore
stays undetected in this run, and faults inside the arrays are in neither
figure.

The two draws start from other contents in all nine macros. On release 3.1
(run R25) they still gave the same verdict for each of the 1,059 faults,
409 detected in both, and the test program coverage was 99.61% either way.
This fits the sequencer. Its first March C- element writes every word, and
a passive read in that element is compared only once the active port has
passed its word, so the start contents should never reach a compared read.
Two draws cannot show that this holds for every start.

On release 3.1 (run R24) the BIST detected all 11 faults on read data, 27
of the 60 in logic that only feeds memory inputs, and 371 on macro pins:
the 320 ties of ``BIST_BM``, the 36 faults on ``BIST_CLK`` and 15 on
``BIST_REN``. The 617 macro pin faults that it missed are the ties of
``BM``, ``B_DIN``, ``DLY`` and ``A_REN`` (507) and faults on the functional
``CLK``, ``MEN``, ``WEN``, ``REN`` and ``ADDR`` pins (110). For release
3.2 it missed 625 macro pin faults, 19 in logic that only feeds memory
inputs and none in the read data (R27). The split of the 625 by pin was not
counted.

Runs on the final netlist
-------------------------

Simulations of the final netlist drive these sequences from the pads,
with the kit's cell, pad and SRAM models at zero delay unless a row says
otherwise. The scan flush and the BIST run are part of the project's netlist
checks, which ``make signoff`` runs. The pattern runs and the fixed-wait
BIST sequence are part of ``make patterns``. The forced-fault sample on the
strict SRAM model runs apart (``make patterns-strict``).

The table gives the runs of releases 3.2 and 3.3. Release 4.0's runs of the
same targets, with the retimed enable asserted at every shift and capture
edge and the ``rx_clk`` and ``tck`` windows, are in its run record R32,
which also lists the targets that did not run.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Bench and verdict
     - Run
     - Commit
     - Result
   * - scan flush: load, capture, unload of all eight chains
     - ``tests/netlist/scan_flush_tb.sv``, ``scripts/scan_flush.py``
     - R27, ``make signoff``
     - c149815
     - pass, all 4,194 captured bits as the cell functions give them, the
       read selects loaded 0, the 59 spare flops outside the chains
   * - IDCODE, BIST start, status reads, clear (seeds 1 and 2)
     - ``tests/netlist/bist_tb.sv``, ``scripts/bist_netlist.py``
     - R27, ``make signoff``
     - c149815
     - pass, IDCODE 0x10A7C001, done 1 and no fail bit on all nine macros
   * - the memory BIST sequence as listed (steps 1 to 11 with the
       400-cycle wait), from the random SRAM contents of seeds 1 and 2
     - ``tests/netlist/bist_sequence_tb.sv``, ``scripts/bist_faults.py``
     - R27, ``make patterns`` (``bist-faults bist-faults-bad``)
     - 9b02451
     - pass, then once with each of the 1,054 faults in each draw (see
       Test program coverage)
   * - release 3.0's chain test and ``pattern_0`` with every lockup latch
       forced to 0 and then to 1 (``make patterns-lockup``)
     - ``tests/netlist/pattern_tb.sv``, ``scripts/stil_vectors.py``,
       ``scripts/pattern_sim.py``
     - R22, ``make patterns``
     - 0600e99
     - pass at both levels, 2,104 cycles and 12,578 compared strobes each,
       no mismatch, all 9 latches held
   * - release 3.1's chain test and ``pattern_0`` with every lockup latch
       forced to 0 and then to 1
     - as above
     - R24, third ``make patterns``
     - df9be53
     - pass at both levels, 2,112 cycles and 12,619 compared strobes each,
       no mismatch, all 9 latches held
   * - release 3.2's chain test and ``pattern_0`` with every lockup latch
       forced to 0 and then to 1
     - as above
     - R27, ``make patterns``
     - 9b02451
     - no mismatch, all 9 latches held
   * - release 1.2's pattern set as written, with the tester timing
     - as above
     - R17, ``make patterns``
     - 450af7f
     - pass, every one of the 3,071 patterns and the chain test, 1,712,218
       cycles and 13,581,645 compared strobes, no mismatch
   * - release 2.0's pattern set as written, with the tester timing
     - as above
     - R19, ``make patterns`` on the 2.0 netlist ``ec553490``
     - 7a8092b
     - pass, every one of the 3,100 patterns (12 reset captures) and the
       chain test, 1,725,268 cycles and 13,766,568 compared strobes, no
       mismatch
   * - release 2.0's chain test and 64 capture patterns with the delays of
       the slow and the fast corner (SDF from sign-off's parasitics of that
       layout)
     - as above, ``make patterns-sdf``
     - R19, ``make patterns-sdf`` on the 2.0 netlist ``ec553490``
     - 7a8092b
     - pass at both corners, 37,252 cycles and 292,896 compared strobes
       each, no mismatch and no timing check violation (406 s and 395 s)
   * - release 3.0's pattern set as written, with the tester timing
     - as above
     - R22, ``make patterns`` on the 3.0 netlist ``3e0c3e05``
     - 0600e99
     - pass, every one of the 1,889 patterns (12 reset captures) and the
       chain test, 995,192 cycles and 7,947,746 compared strobes, no
       mismatch
   * - release 3.0's chain test and 64 capture patterns with the delays of
       the slow and the fast corner
     - as above, ``make patterns-sdf``
     - R22, ``make patterns-sdf`` on the 3.0 netlist ``3e0c3e05``
     - 0600e99
     - pass at both corners, 35,242 cycles and 277,359 compared strobes
       each, no mismatch and no timing check violation (338 s and 357 s)
   * - release 3.1's pattern set as written, with the tester timing and the
       kit's functional SRAM model
     - as above
     - R24, third ``make patterns`` on the 3.1 netlist ``e1d1a286``, as
       in the first and the second
     - df9be53
     - pass, every one of the 2,039 patterns (12 reset captures, 253 memory
       patterns) and the chain test, 1,078,935 cycles and 8,547,443
       compared strobes, no mismatch
   * - release 3.1's chain test and 72 patterns, 9 of them memory patterns,
       with the delays of the slow and the fast corner
     - as above, ``make patterns-sdf``
     - R24, third ``make patterns`` on the 3.1 netlist ``e1d1a286``
     - df9be53
     - pass at both corners, 39,627 cycles and 310,435 compared strobes
       each, no mismatch and no timing check violation (407 s and 417 s)
   * - release 3.1's pattern set as written, with the tester timing and the
       strict SRAM model
     - as above, ``make patterns-sim-strict``
     - R25, on the 3.1 netlist ``e1d1a286`` and its set ``58ac8cb4``
     - not recorded
     - pass, every one of the 2,039 patterns and the chain test, 1,078,935
       cycles and 8,547,443 compared strobes, no mismatch
   * - release 3.2's pattern set as written, with the tester timing and the
       kit's functional SRAM model
     - as above
     - R27, ``make patterns`` on the 3.2 netlist ``0c641201``
     - 9b02451
     - no mismatch for every one of the 2,067 patterns (12 reset captures,
       282 memory patterns) and the chain test, 1,093,806 cycles and
       8,662,658 compared strobes
   * - release 3.2's pattern set as written, with the tester timing and the
       strict SRAM model
     - as above, ``make patterns-sim-strict``
     - R27, ``make patterns`` on the 3.2 netlist ``0c641201``
     - 9b02451
     - no mismatch, 8,662,658 compared strobes
   * - release 3.2's chain test and 72 patterns, 9 of them memory patterns,
       with the delays of the slow and the fast corner
     - as above, ``make patterns-sdf``
     - R27, ``make patterns`` on the 3.2 netlist ``0c641201``
     - 9b02451
     - no mismatch and no timing violation at either corner, 310,044
       compared strobes at each
   * - every at-speed pattern as written, with the kit's functional SRAM
       model and with the strict one
     - ``tests/netlist/pattern_tb.sv`` with the pulse pair at 7.272 ns,
       ``make patterns-atspeed-sim``
     - R29, ``make patterns`` on the 3.3 netlist ``397c02bc``
     - 794c510
     - no mismatch, 14,148,097 compared strobes on each model, and
       ``inputs_held`` and ``outputs_after_capture`` in all 3,390 windows
   * - the at-speed chain test and at least 200 patterns a corner, every
       flagged one among them, with the delays of the slow and the fast
       corner
     - as above, ``make patterns-atspeed-sdf``
     - R29, as above
     - 794c510
     - 836 patterns at each corner, no mismatch and no timing violation;
       with the capture pulse 6,000 ps after the launch the first two parts
       mismatch at the slow corner, as they must
   * - forced transition faults, at least 30 detected and 10 undetected or
       untestable, each a delay longer than the period on its pin
     - as above, ``make patterns-atspeed-faults``, 10 ns delays
     - R29, as above
     - 794c510
     - 40 of 40 as graded (30 detected, 10 untestable or AU)
   * - power and static drop of the busiest launch and capture window
     - as above, ``make patterns-atspeed-vcd`` and the project's own
       ``make atspeed-power``, since sign-off's power run takes the locked
       bench alone
     - R29, as above
     - 794c510
     - 112.41 mW and 1.048% of drop after the capture pulse, 109.18 mW and 0.989% after the launch pulse (``pattern_1835``)

The release run R27 repeats the scan flush and the BIST run with ``make
signoff``, and it checks release 3.2's pattern set with the targets below
of ``make patterns``, where each bad input must fail. In R27 every target passed and every bad
input failed. Of
the 45 sampled faults (20 detected, 10 more detected at the SRAM boundary,
10 proven untestable and 5 AU), all 45 behaved as the grader says, and
``boundary-faults`` placed 1,044 of the 1,054 faults of the coverage
report's three causes at the SRAM boundary (998, 10 and 46).

The forced-fault sample of ``make patterns`` lists an AU fault's known
mismatches in the unload of a memory pattern instead of failing on them
(from commit c64e0be). UT, UU and UR faults, and an AU fault in any other
pattern or in the chain test, must show none. The rule comes from release
3.1's set, where the ``BIST_BM`` tie on bit 10 of port B of ``u_dec_ram``
(``u_core.u_dec_ram.u_macro_12119/L_HI`` stuck at 0), an AU fault, showed
one known mismatch in the unload after the memory pattern ``pattern_1992``
(expected L, seen 1). Run R25 traced it to a masked write. The first pulse
writes a word with bit 10 at 1, the second writes the same word through the
other port with bit 10 at 0, and the third reads it. With the fault that
bit is masked in the second write and keeps its 1. The datasheet keeps a
masked bit, but the generator takes it as unknown and gives up the
detection (specification, Memory patterns). The pattern does detect the
fault, and AU holds for it only as the class is defined, untestable under
the capture and the reset capture.

``make patterns-strict`` runs the same sample on the strict SRAM model and
allows an AU fault no known mismatch in any pattern, as before c64e0be. On
release 3.1 it passed 44 of the 45 faults and failed on this tie, with the
same mismatch (R25). It stays out of ``make patterns`` and is kept as a
listed miss until the generator carries a masked bit through a write or
credits such a detection. On release 3.2 it gave 44 of 45 (R27): the
``BIST_BM`` tie ``u_core.u_dec_ram.u_macro_13844`` stuck at 0, AU in the
report, showed 2 mismatches at a known level from the response of
``pattern_1862`` on, the same masked-write case.

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
     - Bad input, which must fail
   * - ``patterns-sim``
     - the chain test, the first 32 and 32 drawn capture patterns (seed 1)
       and the first 8 memory patterns, then the whole set if the sample's
       rate puts it under 30 minutes, show no mismatch on any compared
       strobe
     - one expected bit of ``pattern_0``'s unload inverted, and one of the
       first memory pattern's, and for the expander, bench and judge a
       parameter of the wrong length, an unknown statement, a missing
       procedure, a memory capture with a pulse less, a vector file cut
       short, a log without its last lines, a map longer than the run and a
       run without compares
   * - ``patterns-sim-strict``
     - the strict model's bench gives each defined operation of the
       datasheet its value and each open case unknown, on a macro of each
       width, and the chain test and every pattern on the strict model show
       no mismatch on any compared strobe
     - the bench on the kit's model, each of the ten copies of the strict
       model in ``tests/cases/sram_strict/breaks.txt`` that leaves one open
       case known, one expected bit of the first memory pattern's unload
       inverted, and that run's log judged without the strict model's lines
       and without the judge being told of the model
   * - ``patterns-faults``
     - of a sample of 20 detected faults, 10 more detected at the SRAM
       boundary, 10 proven untestable and 5 AU faults, each injected into
       its own copy of the netlist, every detected one first mismatches at
       exactly the strobe that the fault list names, and no untestable one
       mismatches at a known level, except an AU fault in the unload of a
       memory pattern, where the mismatch is listed
     - the first detected fault judged as if the chain test had shown it in
       its last cycle, and the same fault judged as untestable
   * - ``patterns-strict``, apart from ``make patterns``
     - the sample of ``patterns-faults`` on the strict model, where no
       untestable fault mismatches at a known level in any pattern
     - the first fault on an SRAM pin that a memory pattern detects, judged
       as untestable
   * - ``patterns-sdf``
     - the chain test and the sampled patterns of ``patterns-sim`` pass with
       the delays of the slow and the fast corner, with no timing check
       violation
     - the scan-out multiplexer of chain 0 slowed to 35 ns in the slow
       corner's SDF
   * - ``patterns-lockup``
     - the chain test and ``pattern_0`` pass with every lockup latch forced
       to 0 and then to 1, and all latches of the chain list were held
     - the 9 masked strobes set to L, run with the latches at 1
   * - ``boundary-faults``
     - every undetected fault at the SRAM boundary lies where the netlist
       puts it, and the counts by class and cause equal the coverage
       report's
     - the fault list cut short, and cut inside a line
   * - ``bist-faults``
     - in each draw the fault-free run reads the sequence as listed, every
       fault of the set has its own run, and the fault list's classes equal
       the coverage report's, and the two draws start from different
       contents
     - a stuck-at on a ``DOUT`` pin judged as undetected (it must be
       detected in both draws), the fault-free run with one bit of step 7
       inverted and with its result lines cut, a coverage report whose DT
       does not give its own coverage, a fault line that cannot be read, one
       draw given twice, and a copy of the first draw relabelled with
       another seed

The scan flush leaves the memories at the model's unknown start. It resets
the flops with ``rst_n`` in two shift cycles, loads random scan-in bits for
589 cycles (the longest flush delay and 64 more), runs one capture cycle
with random levels on the other data pins, and unloads for 589 cycles while
loading again, 1,181 cycles in all. The bits that land in the nine read
selects at the capture are 0, as in a capture pattern. It keeps the tester
timing above: its inputs change 10 ns after the rising edge, ``spi_cs_n`` at
25 ns, and it strobes at 30 ns. It checks that each chain's bits come out
after its flush delay (130 bits compared on chains 0 to 5, 128 on chain 6
and 129 on chain 7, whose scan-in takes the falling-edge run), that the
capture unloads a chain's full length with no unknown bit, and that the
capture cycle did not simply shift. Its judge then computes every unloaded
bit from the netlist and the kit's Liberty cell functions, with the
memories' outputs unknown, and fails on a bit that either leaves unknown and
on any difference. It also fails when the captured value of any flop does
not reach the scan-out, and so checks all 4,194 captured bits, and when a
read select whose wrapper's capture flops it judged was loaded 1. A flop in
no chain must have its clock and reset held by tie cells, as the 59 spare
flops have, or the judge fails.

The BIST bench starts from random SRAM contents. It reads IDCODE after the
reset, checks the captured 0101 of every instruction scan, writes the run
bit and then reads ``BIST_STATUS`` until done. In R24 it saw done in its
26th read and no fail bit, with both ports of every macro busy in 5,120
cycles, and in R27 the same. It then clears the run bit and reads all
zeros. Unlike the sequence above it polls instead of waiting 400 cycles,
and it changes ``jtag_tms`` and ``jtag_tdi`` at the falling edge. The
sequence bench of ``make bist-faults`` applies steps 1 to 11 as listed,
with the 400-cycle wait, and changes ``jtag_tms`` and ``jtag_tdi`` 10 ns
after the rising edge.

The pattern bench reads the STIL file through ``scripts/stil_vectors.py``,
which expands every call into tester cycles, and drives the pads at the
waveform table's times. It compares every output at 30 ns wherever the file
expects L or H, and an unknown counts as a mismatch. Since it applies the
scan-in 5 ns after the rising edge, it also shows the load of chain 7 as a
tester sees it. Reset and memory captures run through the same bench, since
the file spells out their ``rst_n`` pulse and their four clock pulses like
any other vector. Where the scan enable falls in test mode, the bench makes
every word of the nine SRAMs and their read data unknown, as the generator
takes them at the start of a capture, and it fails unless it did so for
all nine at every capture. The memory patterns then read what the SRAM
model gives. The kit's functional model is more optimistic than the
generator's, since it gives a value where the generator leaves a read
unknown, for example a word that both ports write at one edge. A generator
that gave a known value there would still pass that run (design review,
DR-32).

The strict SRAM model (``tests/netlist/sram_strict.sv``, run R25) closes
that gap. It keeps the kit's macro names and pins and follows the kit's
model wherever the datasheet defines the result. Where the datasheet leaves
the result open it gives unknown, for example for a word that both ports
write in one cycle, a read of a word that the other port writes, an access
at an unknown address or with an unknown enable, and any access in the
cycle before or after a ``BIST_EN`` change. ``make patterns-sim-strict``
runs the chain test and every pattern on it, so no compared strobe may rest
on a result that the datasheet leaves open. On release 3.1 it met 56 reads
of a word being written and 20,326 accesses next to a ``BIST_EN`` change in
the captures, and none reached a compared strobe (R25).

The lockup run holds every ``scan_lockup_*`` latch at 0, and in a second run
at 1, from the entry reset until its clock first falls. Both runs must match
every strobe that the file does not mask. Its bad input writes the 9 masked
strobes as L, as a generator that takes every latch to start at 0 would.
For release 3.0, in R22, both levels passed, and the bad input failed at
1 with 9 mismatches, the first on chain 4 in cycle 407. For release 3.1, in
R24, both levels passed, and the bad input failed with 9 mismatches, the
first on chain 4 in cycle 398. For release 3.2, in R27, both levels passed,
and the bad input failed with 9 mismatches, the first on chain 0 in cycle
428.

The same bench also runs with delays (``make patterns-sdf``). The layout
tool writes an SDF for the slow and for the fast corner from the final DEF
and the parasitics that sign-off extracted at that corner, and the simulator
annotates the cell models with it, the slow corner at its maximum and the
fast one at its minimum delays. The chain test and the sample of
``patterns-sim`` must then pass, with no timing check violation reported.
The sample holds 72 patterns: the first 32, 32 drawn with the printed seed
and the first 8 memory patterns. At seed 1 the draw takes the same pattern
numbers for release 3.2 as for release 3.1, which gives 9 memory patterns
and, in release 3.2, no reset capture, since ``pattern_273`` is a capture
pattern there. The reset and set arcs of the
flops carry no delay in that SDF, because the timer leaves them out, but the
reset nets do. The simulator also applies the SDF's arcs and timing checks
of the SRAMs to the macro instances (320 clock-to-``DOUT`` arcs and 6,740
checks), so the memory patterns' reads carry the corner's clock to output
(design review, DR-29). The bad input slows the scan-out multiplexer of chain 0 to 35 ns, so
that its strobe at 30 ns sees the bit before and the run fails. The samples
of releases 2.0 and 3.0 held no reset capture. Release 2.0's twelve reset
captures were also run once by hand at the slow corner. Release 3.1's
sample held ``pattern_273``, one of its twelve. Release 3.2's twelve
(``pattern_285`` to ``pattern_296``) are not part of a timed run.

Not among the netlist checks: the exit from the scan modes. It is exercised
under reset by the gate-level spi test of the testbench (run R11, on earlier
layouts). The timed runs cover only the sample of 72 patterns, and for
release 3.2 no reset capture. No scan flush or pattern set ran on the
layout of the trial metal ECO (run R26). Release 3.2's pattern set is
graded for stuck-at faults only, since none of its four modes gives a
launch and a capture at speed. The at-speed set and its checks (At-speed
test) ran for the first time in R28 and for the release in R29.
