Oyonnax-TCM specification
=========================

Oyonnax-TCM is the receiver back end of an SDH microwave radio. The radio's
front-end ASIC sends feed-forward-equalized I/Q symbols, 9 bits per dimension,
on a forwarded-clock bus. The chip cancels the remaining postcursors from the
seventh on with a complex decision-feedback equalizer (DFE), decodes the
16-state rate-2/3 four-dimensional trellis code with a Viterbi decoder, and
sends 13 bits (128-QAM) or 17 bits (512-QAM) per 4D step on a forwarded-clock
output bus.

The core runs at 137.5 MHz (7.272 ns) and accepts one 2D symbol per cycle. The
pins carry at most 100 Mbaud at 128-QAM (650 Mbit/s) or 76 Mbaud at 512-QAM
(646 Mbit/s). A three-wire SPI slave holds the configuration and counters, an
IEEE 1149.1 TAP starts and reads memory BIST, and the logic is full scan. The
chip is implemented flat in IHP SG13G2 as one level, ``oyonnax``, whose RTL
top holds the 68 pads and instantiates ``oyonnax_core``.

What is seen at the pins and registers is given in the interface
specification. This document covers the design itself.

Data flow
---------

Symbols flow from the west pads to the east pads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - rx capture and FIFO
     - ``rx_fifo``
     - captures I/Q on ``rx_clk``, 8-entry Gray-pointer FIFO into ``clk``,
       releases symbols in 4D pairs on consecutive cycles, drops one symbol on
       a slip request
   * - DFE
     - ``dfe``, ``dfe_tap``
     - subtractor, ``N_TAPS`` complex taps on postcursors 7 to 6+``N_TAPS``,
       sign-sign LMS on the tentative decisions
   * - branch metrics
     - ``bmu``
     - slices each 2D symbol into the four 2D subsets, pairs them into eight
       4D subset metrics, keeps the eight 2D points and the pair choices, and
       builds the uncoded words from the indices of those eight points
   * - add-compare-select
     - ``acs``
     - 16 states with four branches each, two-stage recursion, modulo
       metrics, 32 decision bits per step
   * - best state
     - ``best_state``
     - grouped search of the 16 new metrics (four groups of four, then the
       four group winners), each group's lookup of its winner's last-branch
       subset and two 2D points, two tentative 2D decisions
   * - traceback
     - ``traceback``
     - block traceback over the decision RAM, two LIFO banks, reads of the
       uncoded RAMs in time order, node-sync monitor
   * - demapper
     - ``demapper``
     - 4D subset and uncoded bits to 13 or 17 output bits, differential
       decoding
   * - output
     - ``tx_out``
     - output registers and the gapped ``tx_clk`` generator
   * - SPI and registers
     - ``spi_slave``, ``csr``
     - three-wire SPI oversampled by ``clk``, configuration, status, counters
       and the soft reset
   * - TAP
     - ``jtag_tap``
     - 1149.1 controller, instruction register, BYPASS, IDCODE, BIST control
       and status registers
   * - memory BIST
     - ``mbist``, ``mbist_collar``
     - March C- sequencer, one collar for each macro
   * - wrappers
     - ``sram_2p_256x32``, ``sram_2p_256x16``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - kit cells and synchronizers behind project names

``N_TAPS`` is the only size parameter. Its value is set from the trial
synthesis (see Size and outline).

The code
--------

Constellations
~~~~~~~~~~~~~~

Both constellations are cross constellations on odd integer coordinates. At
128-QAM a coordinate lies in -11 to 11 and the 16 points with both
magnitudes 9 or more are removed. At 512-QAM a coordinate lies in -23 to 23
and the 64 points with both magnitudes 17 or more are removed.

.. list-table::
   :header-rows: 1

   * - Constant
     - 128-QAM
     - 512-QAM
   * - outer coordinate ``L``
     - 11
     - 23
   * - corner limit ``C`` (largest magnitude kept in a corner row)
     - 7
     - 15
   * - input units per coordinate unit ``G``
     - 16
     - 8
   * - metric shift ``S``
     - 2
     - 1
   * - points in a 2D subset
     - 32
     - 128
   * - point index width
     - 5
     - 7

At the pins a coordinate ``x`` is received as ``G*x`` in 9-bit two's
complement, plus the remaining intersymbol interference and noise.

2D subsets
~~~~~~~~~~

Each dimension is split into two cosets by ``alpha = ((x-1)/2) mod 2``, so
coset 0 holds ``x = 1 (mod 4)`` and coset 1 holds ``x = 3 (mod 4)``. With
``alpha`` the I coset and ``beta`` the Q coset, the 2D subset label is
``t = 2*beta + (alpha XOR beta)``:

===  =====  ====
t    alpha  beta
===  =====  ====
0    0      0
1    1      0
2    1      1
3    0      1
===  =====  ====

Within a subset, the ordinal of a coordinate in its coset is
``n = (x + L - 2*alpha) / 4``, from 0 to ``(L+1)/2 - 1``. The point index is
the raster order over ``(n_I, n_Q)`` with the corners skipped:

* 128-QAM: row ``n_Q = 0`` gives ``n_I - 1``; rows 1 to 4 give
  ``4 + 6*(n_Q-1) + n_I``; row 5 gives ``28 + n_I - 1``.
* 512-QAM: rows 0 and 1 give ``8*n_Q + n_I - 2``; rows 2 to 9 give
  ``16 + 12*(n_Q-2) + n_I``; rows 10 and 11 give ``112 + 8*(n_Q-10) + n_I - 2``.

4D subsets
~~~~~~~~~~

A 4D subset ``k`` (three bits, ``k = 4*y2 + 2*y1 + y0``) is the union of two
pairs of 2D subsets. The uncoded pair choice ``u`` picks one of them:

* first symbol: ``t1 = 2*u + k[2]``
* second symbol: ``t2 = ((k[1:0] - k[2]) mod 4) XOR 2*u``

For example, subset 5 is the union of (1, 0) and (3, 2). With this labelling
the least squared distance between two code sequences is 16 in coordinate
units. An earlier labelling, with ``k[0]`` choosing the first subset, let the
sequences 0,0,0,0,0 and 4,0,0,5,6 from state 0 lie only 12 apart.

Encoder
~~~~~~~

The trellis code is the 16-state systematic feedback code with parity-check
polynomials ``h0 = 21``, ``h1 = 04`` and ``h2 = 10`` (octal), so
``y0(n) = y0(n-4) XOR y1(n-2) XOR y2(n-3)``. In state form, with the state
``s = {r4, r3, r2, r1}`` (``r1`` the least significant bit):

* ``y0 = r1``
* ``r1' = r2``, ``r2' = r3 XOR y1``, ``r3' = r4 XOR y2``, ``r4' = r1``

The encoder starts in state 0. Run backwards, the predecessor of state ``s'``
on the branch ``b = 2*y2 + y1`` is
``p = {s'[2] XOR y2, s'[1] XOR y1, s'[0], s'[3]}``, and the branch's 4D subset
is ``k = {y2, y1, s'[3]}``. All four branches into a state therefore share
``y0 = s'[3]``.

Differential coding
~~~~~~~~~~~~~~~~~~~

The two coded information bits ``X = {x2, x1}`` are differentially encoded
modulo 4: ``Y(n) = (Y(n-1) + X(n)) mod 4`` with ``Y = {y2, y1}`` and
``Y(-1) = 0``. The demapper undoes it: ``X(n) = (Y(n) - Y(n-1)) mod 4``, with
its own ``Y(-1) = 0`` after a reset.

With this labelling a 90-degree rotation of the constellation does not map
the code onto itself, and the point indices are not rotation invariant, so
the differential coding gives no phase protection by itself. The front end
resolves the carrier phase before the symbols reach the pins.

Bit order
~~~~~~~~~

One 4D step carries 13 or 17 bits, as on ``tx_data``:

============  ==============  ==============
Bits          128-QAM         512-QAM
============  ==============  ==============
[1:0]         X               X
[2]           u               u
index 1       [7:3]           [9:3]
index 2       [12:8]          [16:10]
unused        [16:13] = 0     none
============  ==============  ==============

Index 1 belongs to the first symbol of the step (symbol ``2m``) and index 2 to
the second (symbol ``2m+1``).

The receive datapath
--------------------

Symbols are numbered from 0 after each datapath reset. Symbols ``2m`` and
``2m+1`` form 4D step ``m``. Every definition below is indexed by symbol or
step, never by cycle, so the decoded output does not depend on gaps in the
input.

DFE
~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - received sample ``r``
     - 9-bit signed, input units
   * - tentative decision ``d``
     - 6-bit signed odd coordinate, or 0 before the first decision
   * - tap ``c_k`` (real and imaginary)
     - 18-bit signed, 1/1024 input unit per coordinate unit, saturating
   * - equalized sample ``y``
     - 10-bit signed, input units

For symbol ``n``:

``acc = 16*r(n) - sum over k of (c_k >>> 6) * d(n-k)`` (complex product, ``k`` from 7
to 6+``N_TAPS``), and ``y(n) = sat10(acc >>> 4)``, where ``>>>`` is an
arithmetic shift and ``sat10`` limits to -512..511.

The error is ``e(n) = y(n) - G*d(n)`` in each dimension, and only its sign is
used: ``sgn(e) = -1`` for a negative value and +1 otherwise. For decisions,
``sgn(d)`` is -1, 0 or +1. The update of tap ``k`` for symbol ``n`` is

* ``dre = sgn(e_re)*sgn(d_re) + sgn(e_im)*sgn(d_im)``
* ``dim = sgn(e_im)*sgn(d_re) - sgn(e_re)*sgn(d_im)``

with ``d = d(n-k)``. The updates of a step's two symbols are added, and each tap becomes
``sat18(c_k + dre + j*dim)``. The update of step ``j`` is applied only if
``ADAPT`` is set as symbol ``2j+7`` enters the DFE. The products
of symbol ``n`` in step ``i = floor(n/2)`` use the taps after the updates of
steps 0 to ``i - 5``. Taps start at 0 after a datapath reset.

A symbol enters the DFE a few ``clk`` cycles after its ``rx_clk`` edge. Its
write moves the write pointer, which reaches the read side through its
two-flop synchronizer on the first and second ``clk`` edges after the write.
The pair is released on the next edge, and the DFE takes the first symbol of
the step on the edge after that and the second symbol one edge later. A
second symbol (``2m+1``) therefore enters the DFE 4 to 5 ``clk`` cycles after
its ``rx_clk`` edge, depending on the phase of the two clocks. The first symbol
waits for its partner and enters one cycle ahead of it, 3 to 4 cycles after
the partner's ``rx_clk`` edge. The pointer's path across the clocks (at most
7.0 ns) and a metastable first stage can add up to one cycle. ``ADAPT`` is
thus taken for the update of step ``j`` 4 to 6 ``clk`` cycles after the
``rx_clk`` edge of symbol ``2j+7``.

DFE loop stages
~~~~~~~~~~~~~~~

The loop from the subtractor's register through branch metrics,
add-compare-select and the best-state search back to the subtractor has six
registers, so a decision of symbol ``2m`` reaches symbol ``2m+7`` in time
when the steps enter back to back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register at its end
     - Work in the cycle
   * - S0
     - subtractor ``y``
     - tap-7 complex product of the newest decision, added to the partial sum
       of taps 8 and up, subtracted from ``16*r``
   * - S1
     - 2D metrics
     - nearest point and metric in each of the four 2D subsets
   * - S2
     - 4D metrics
     - eight 4D subset metrics as the lesser of two sums, the eight 2D points
       (one per 2D subset and symbol) and the eight pair choices
   * - S3
     - ACS middle
     - 64 additions of 17-bit state metric and branch metric, first
       comparison
   * - S4
     - state metrics
     - final comparison and selection, decision bits
   * - S5
     - tentative decision
     - best of each group of four states, and meanwhile each group's lookup
       of its winner's last-branch subset and that subset's two 2D points,
       then the best of the four group winners and the selection of its
       points

The partial sum is built ahead of S0 from older decisions. The products of
taps 9 and up are summed two symbols ahead, and tap 8's product is added one
symbol ahead, so the newest decision meets taps 7, 8 and 9 in the cycle it
arrives. Because the taps change only at step boundaries fixed by the symbol
index, the update of step ``j`` waits in a short queue until the last
product of step ``j + 4`` that uses the old value is formed: after symbol
``2j+7`` for taps 9 and up, ``2j+8`` for tap 8 and ``2j+9`` for tap 7. At
most four updates wait.

The uncoded words are formed a cycle after S2, off the loop. Each of the
eight 2D points gets its index once, and the word of 4D subset ``k`` takes
two of those indices by its pair choice.

The S1 registers, the ACS middle registers, the best-state unit's copy of the
points and the uncoded words load in every cycle, with no enable. Their
sources hold between valid symbols and steps (the DFE holds ``y``, and S2
holds the points and pair choices), and every reader takes them only with
their valid bit, so the outputs are the same as with an enable.

Branch metrics
~~~~~~~~~~~~~~

For each dimension with value ``z = y`` and each coset ``alpha``, with
``c = 2*alpha + 1``:

1. ``q = floor((z - c*G + 2*G) / (4*G))`` and ``x = 4*q + c``
2. ``x`` is limited to the coset's members in -``L``..``L``
3. ``m1 = min(|z - G*x| >> S, 63)`` squared (12 bits)

The 2D subset metric is the sum of its I and Q metrics (13 bits). If both of
its coordinates are larger in magnitude than ``C``, the point lies in a
removed corner. Each coordinate in turn is then replaced by the member of its
coset with the largest magnitude up to ``C`` and the same sign, and the
alternative with the smaller metric is taken, the I replacement on a tie.

The 4D metric of subset ``k`` is the lesser of
``m2(first, t1) + m2(second, t2)`` over ``u``, with ``u = 1`` only when
strictly smaller (14 bits). Its uncoded word is
``{1'b0, index2[6:0], index1[6:0], u}``, the indices zero-extended at 128-QAM.

Add-compare-select
~~~~~~~~~~~~~~~~~~

State metrics are 17 bits modulo ``2^17``, all 0 after a reset, and smaller
is better. ``a`` is less than ``b`` when ``(a - b) mod 2^17`` has bit 16 set.
For the new state ``s'`` the candidate on branch ``b`` is
``SM(p) + BM(k)``. The first comparison picks branch 1 over 0 and 3 over 2
when strictly less, and the second picks the winner of (2, 3) over the winner
of (0, 1) when strictly less. The decision of ``s'`` is the chosen ``b``, held
in bits ``[2s'+1:2s']`` of the step's 32-bit decision word.

The modular comparison is right only while the two values lie less than
``2^16`` apart, and this bound must hold on every step. A branch metric is at
most 4 x 63^2 = 15,876. Any state is reached from any other in three steps,
so the state metrics of a step spread by at most three branch metrics
(47,628), and the four candidates of a state by at most four (63,504), which
is below ``2^16`` = 65,536. Sixteen-bit metrics would not do, since 63,504 is
more than ``2^15``. The reference model asserts both bounds on every step.

Best state
~~~~~~~~~~

The best state is the one with the least new metric, the lowest index on a
tie. Its decision gives the step's 4D subset ``k*``, and the two 2D points
that the branch metrics chose for ``k*`` are the tentative decisions of the
step's two symbols.

The search runs in two rounds. Each group of four states (0 to 3, 4 to 7, 8
to 11 and 12 to 15) finds its best, and the four group winners are compared
in the same way, the lower index winning a tie in both rounds. While the
metrics spread by less than ``2^16`` the modular order is a total order over
them, so this gives exactly the result of comparing all 16 at once.

Traceback
~~~~~~~~~

The decision RAM and the eight uncoded RAMs are written at address
``m mod 256`` for step ``m``. Uncoded RAM ``k`` holds the uncoded word of 4D
subset ``k``.

We trace back in blocks of ``B = 96`` steps with a merge depth of
``L = 64``. In the reference model's depth study (60,000 steps a run, white
noise, adaptation off) the decoded errors stop changing from a depth of 32
in both modes, so 64 leaves a margin. At 128-QAM with a noise of 7 input
units the step error rate is 4.7e-4, and at 512-QAM with 3.5 units it is
6.8e-4. Traceback ``r`` starts once step ``T = 64 + 96*(r+1) - 1`` has
been written, from the best state of step ``T``. It reads 160 decision words
from step ``T`` down, and the last 96 give steps ``96*r + 95`` down to
``96*r``, which are pushed into LIFO bank ``r mod 2``. Each entry holds the
step's 4D subset ``k``.

The state before step ``m`` is found from the state after it and the
decision ``b``, as in Encoder. A full bank drains in time order at one step
every two cycles. For each step the uncoded RAM ``k`` is read at the step's
address, and the demapper turns ``k`` and the uncoded word into the output
bits.

The oldest read of a word comes at most 244 steps after its write at full
rate, so no word is overwritten before its last read. The decoding delay is
under 256 steps.

Node-sync monitor
~~~~~~~~~~~~~~~~~

If reception starts on the second symbol of a step, every pair straddles two
steps and the decoder never settles. The monitor watches the growth of the
best state metric, ``delta(m) = (best(m) - best(m-1)) mod 2^17`` with
``best(-1) = 0``, summed over windows of 64 steps (saturating at
``2^20 - 1``). The best metric never falls and grows by at most one branch
metric a step, so ``delta`` never wraps and takes the same value as with the
18-bit metrics of release 2.0. A window is bad when its sum exceeds
``16*SYNC_THRESHOLD``. When three of the last four windows are bad, with
``SLIP_EN`` set, the monitor sends a slip request to ``rx_fifo`` at the end of that window and
counts it, and the window history is cleared. ``rx_fifo`` then lets the pair
in progress complete and discards exactly one symbol, the next one it would
have released, before forming the next pair. Windows stay on 64-step
boundaries counted from the datapath reset. The rule is applied at the end
of every window. With ``SLIP_EN`` clear the history is kept, so setting
``SLIP_EN`` later slips at the end of the next window if three of the last
four, that one included, are bad.

The monitor judges a window, with the ``SYNC_THRESHOLD`` and ``SLIP_EN`` of
that moment, 8 ``clk`` cycles after the window's last symbol enters the DFE,
which is 12 to 14 cycles after that symbol's ``rx_clk`` edge. The request
reaches ``rx_fifo`` one cycle later, and pairs released before then are
kept. The dropped symbol is therefore one of the at most eight waiting in the
FIFO when the request arrives, or the next to arrive when none waits. For a
window that ends with step ``m`` it is the first symbol of step ``m+1`` when
``rx_clk`` runs at about 45 ns or slower, and of step ``m+5`` at the most,
with ``rx_clk`` at 10 ns. Which one it is depends on the FIFO's fill, so the
recovery is tested and not its exact output.

``SYNC_THRESHOLD`` resets to 48, so a window is bad when the best metric
grows by more than 768 in it. In the reference model at the noise of the
adaptive test cases, with the DFE converged, no window in sync was bad and at
least 96% of misaligned windows were, so the slip comes after the third
window. Windows in sync reach 566 (128-QAM) and 728 (512-QAM), and misaligned
ones fall to 681 and 798, so no single value separates the two fully. Three
bad windows of four, rather than four in a row, cover that overlap.

At low noise fewer misaligned windows are bad, so the first slip can take
about 20,000 steps. In the reference model, clean 128-QAM signals started on
their second symbol, with adaptation off and 32 seeds at each noise, slipped
first after these numbers of steps:

==================  ======  =======
Noise, input units  Median  Longest
==================  ======  =======
1.0                 1,183   6,463
1.5                 2,207   16,959
2.0                 3,263   20,927
==================  ======  =======

Whether a misaligned window is bad is a matter of chance, so the wait has no
fixed bound.

Output
~~~~~~

A step is launched on a ``clk`` edge, ``tx_clk`` rises two ``clk`` cycles
later and falls on the next edge, and the next step is launched no earlier
than that rising edge. The receiver takes each step on the rising edge that
follows its launch. At full rate ``tx_clk`` is a continuous clock at half the
core clock. Every rising edge of ``tx_clk`` carries exactly one step, so no
valid pin is needed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
   * - ``u_dec_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - decision word of each step (write)
     - traceback reads
   * - ``u_unc_ram_0`` to ``u_unc_ram_7``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - uncoded word of 4D subset ``k`` (write)
     - reads in time order for the demapper

The read clock-to-output at the slow corner is 5.32 ns, so each DOUT pin
drives one multiplexer and one capture flop in the wrapper and nothing else.
The capture flops serve the function and the BIST comparators. They run on
the free ``clk`` tree and are reset by ``rst_n`` through the ``clk`` reset
synchronizer, not by the datapath reset. The BIST holds the datapath reset
for its whole run, and capture flops on it would read zero. Each port's
functional and BIST clock pins are tied to ``clk``, the bit masks to all
ones, and ``A_DLY`` and ``B_DLY`` high.

In test mode the multiplexer gives each capture flop a bypass bit in place
of the read data, whose contents a tester cannot know. The bypass word of a
port is its write data XOR its BIST write data, with the port's 23 control
bits folded in: control bit ``j`` goes into bypass bit ``j`` modulo the
width.

.. list-table::
   :header-rows: 1

   * - Control bits
     - Signal of the port
   * - 0 to 7
     - functional address
   * - 8 to 15
     - BIST address
   * - 16, 17, 18
     - functional ``REN``, ``WEN``, ``MEN``
   * - 19, 20, 21
     - BIST ``REN``, ``WEN``, ``MEN``
   * - 22
     - ``BIST_EN``

On a 32-bit port bypass bit ``j`` below 23 thus takes control bit ``j``. On a
16-bit port, for example, bypass bit 0 is ``din[0] ^ bist_din[0] ^ addr[0] ^
ren``, bypass bit 6 is ``din[6] ^ bist_din[6] ^ addr[6] ^ bist_en`` and
bypass bit 8 is ``din[8] ^ bist_din[8] ^ bist_addr[0]``. Every net that feeds
a macro input is then observed in capture, and the capture flops and the
logic behind them take known values.

Each wrapper also has a read select (``read_select``), a scan flop that holds
itself and that the reset clears. Only a scan load sets it. With the select
set and ``test_mode`` high, the capture flops take the read data as in func,
so that a memory pattern can write a word and read it back within one
capture (see Memory patterns). Every other load leaves the selects at 0, and
with ``test_mode`` low the select has no effect. The BIST runs with
``test_mode`` low and so reads through the functional path.

The select came in release 3.1. Release 3.0's pattern set left 4,614 faults
undetected at the SRAM boundary (run R22): on the macros' pins, on the read
data and in the hold delay cells in front of the macro inputs. With the
macros as black boxes no single capture can observe any of them, which held
the scan test below 98% (run R23).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pad ``clk``, north
     - 7.272 ns
     - datapath, SPI oversampling, registers, BIST
   * - ``rx_clk``
     - pad ``rx_clk``, west
     - 10 ns or longer
     - input capture and FIFO write side
   * - ``tck``
     - pad ``jtag_tck``, south
     - 100 ns
     - TAP
   * - ``tx_clk``
     - ``tx_out`` register to pad ``tx_clk``
     - 14.544 ns
     - forwarded with ``tx_data``

``rx_clk`` and ``tck`` are asynchronous to ``clk``. The crossings are the
FIFO's Gray pointers, the FIFO storage read by ``clk`` (qualified by the
synchronized write pointer), the BIST run bit into ``clk`` and the done bit
back into ``tck`` (the fail bits are read once done is set), the soft reset
into the ``rx_clk`` reset synchronizer, and the SPI pins and ``rst_n`` into
``clk``. Each synchronized signal passes a ``sync_2ff``.

The clock trees of ``clk``, ``rx_clk`` and ``tck`` are built with bounded
skew. The nine SRAMs' clock pins are not hung on the register tree but get a
small tree of their own from the ``clk`` root, which clocks them ahead of
the registers at the slow corner. That gives the 5.32 ns read path more room
and cut the hold buffers at the SRAM inputs from 2,830 (on a leaf driver of
the register tree) to 1,055 in the trial runs. In the layout of release 2.0
(run R18) the macros take ``clk`` at about 1.3 ns and their capture flops,
which are placed between the macro and their loads, at about 1.5 to 1.7 ns.
The tightest read path then has 0.71 ns of setup slack at the slow corner.

The FIFO's write side (its write pointer, its storage and the synchronizer
of the read pointer) is cleared by the ``rx_clk`` reset alone, and its read
side by the datapath reset alone. Both resets are asserted by ``rst_n`` and
by the datapath clear, and each is released by the ``reset_sync`` of its
own clock, so no reset of one clock releases a flop of the other. The write
side writes symbol 0 on the third ``rx_clk`` edge after the release however
late the read side leaves reset, because the read side sees the write
pointer only through its synchronizer, which holds 0 while that side is in
reset.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a
``reset_sync`` in each domain. It is also the TAP's power-on reset. In test
mode each ``reset_sync`` passes ``rst_n`` straight through.

Every flop has a reset. The traceback banks, the FIFO storage and the SRAM
capture flops are cleared to zero by their domain's reset like the rest of
the logic, although the function never reads them before writing. The SPI
pin synchronizer and the SPI edge flops run through a reset in ``func`` and
``mbist``, so that a chip select falling as the slave leaves reset is not
lost. In test mode ``rst_n`` clears them too. After a reset in test mode
every scan flop therefore holds a known level.

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - ``rst_n`` low
     - everything; the SPI pin synchronizer and edge flops in test mode only
     - 20 ns
   * - soft reset (``SOFT_RESET`` write)
     - datapath, both sides of the FIFO (storage included), counters and
       status; keeps ``CTRL`` and ``SYNC_THRESHOLD``
     - fixed at 16 ``clk`` cycles
   * - BIST run
     - datapath, both sides of the FIFO, counters and status, as the soft
       reset, for the whole run
     - the run
   * - TAP reset (five ``tck`` with ``jtag_tms`` high)
     - TAP state, instruction and BIST run bit, which aborts a run
     - five ``tck`` cycles

The soft reset lasts 16 ``clk`` cycles (116 ns). It clears the ``rx_clk``
side asynchronously, so it serves any ``rx_clk`` period and a stopped
``rx_clk``, and that side leaves reset on its second ``rx_clk`` edge after
the soft reset ends. No port accepts a transfer while the logic behind it is
in reset: the FIFO writes nothing, the SPI slave ignores a frame while
``rst_n`` is low, and the TAP stays in Test-Logic-Reset. A frame whose
``spi_cs_n`` falls 16 ns or more after ``rst_n`` rises is taken. One whose
``spi_cs_n`` falls less than 16 ns before or after ``rst_n`` rises may be
taken or ignored, because the chip select and the reset pass synchronizers
of their own: either first stage can take its pin's new level one ``clk``
cycle late, and the constraints let each pin's path to its first stage take
from 0 to 7.0 ns. The added resets change none of these lengths.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - scan enable
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four as above
   * - ``mbist``
     - 0
     - 0
     - as ``func``, BIST running
   * - ``shift``
     - 1
     - 1
     - ``clk``, ``rx_clk`` and ``tck`` at 40 ns from the tester, in phase
   * - ``capture``
     - 1
     - 0
     - as ``shift``
   * - ``atspeed``
     - 1
     - 1 at the launch of launch on shift, else 0
     - one clock pulsed twice in a window of its own while the other two
       stay low: ``clk`` 7.272 ns apart, ``rx_clk`` 10 ns apart, or ``tck``
       40 ns apart in two tester cycles

The scan enable comes from ``spi_cs_n`` while ``test_mode`` is high. It rises
with the pad and falls one ``clk`` edge after it (see Scan enable). In ``atspeed``
the pins keep the tester timing of ``shift`` and ``capture``, 10 ns on
inputs and outputs, with the ``tx_*`` pins driving 10 pF. Only the
launch and capture of the at-speed test run in this mode (see
Transition-delay patterns).

Test
----

Every flop of the logic is a scan flop, stitched into eight chains by
placement after the first global placement. The spare flops are the only
exception: their clock and reset are held by tie cells, so they never
change, and the stitch leaves every flop whose clock a tie cell holds out of
the chains (ECO resources). Chain ``c`` starts at ``rx_i[c]`` (``c`` below 4) or
``rx_q[c-4]`` and ends at ``tx_data[c]``, through a test-mode multiplexer
added with the chains. The chains end on their ``clk`` registers, since the
scan-out pins are timed against ``clk``. A lockup latch (``sg13g2_dllrq_1``)
goes wherever a chain passes between two rising-edge flops of ``clk``,
``rx_clk`` and ``tck``. Next to a falling-edge flop no latch is needed,
because half a cycle already separates launch and capture. No chain ends on
a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind
``clock_gate``, with the test enable on the scan enable.

A rising-edge flop must never feed a falling-edge flop in a chain. On the
first unload edge it takes its neighbour's bit half a cycle before the
falling-edge flop behind it samples, so its own captured value is lost. The
stitch therefore puts every falling-edge run (the TAP's ``bist_run``,
``tdo_oe`` and ``tdo``) right behind its chain's scan-in pin, where a
falling-edge flop takes the tester's bit, which is stable from 10 ns after
the rising edge to the next one. The rising-edge flop behind it takes the
run's bit half a cycle later. The other chains start on an ``rx_clk`` head
flop at their pad. The stitch stops with an error where a rising-edge flop
or a lockup latch would feed a falling-edge flop, and the chain check of the
placed layout fails on such a chain list. Releases 1.0 to 1.2 did not keep
this rule in the base flow, and release 1.1 mended it by an ECO on the
routed layout. From release 2.0 on the base layout alone is right.

The production target of the scan test is 98% test coverage of the
collapsed single stuck-at faults of the final netlist, and at least 85%
transition test coverage of the collapsed transition faults of the same
netlist (see Transition-delay patterns).

Scan enable
~~~~~~~~~~~

From release 4.0 the scan enable is retimed on ``clk`` in each chain's band,
so that it can fall at speed for launch on shift (see Transition-delay
patterns). The scan stage adds two cells a band, and a latch and a gate for
the falling-edge TAP flops of chain 7:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Connections
   * - ``scan_enable_retime_<c>``
     - ``sg13g2_dfrbpq_1``, outside the chains
     - ``CLK`` on ``clk``, ``D`` on ``test_mode & spi_cs_n``, ``RESET_B`` on
       the ``clk`` reset, ``Q`` on ``scan_enable_q_<c>``
   * - ``scan_enable_gate_<c>``
     - ``sg13g2_a21o_1`` (or ``_2`` after repair)
     - ``scan_enable_<c> = test_mode & scan_enable_q_<c> | test_mode & spi_cs_n``
   * - ``scan_enable_lockup_7``
     - ``sg13g2_dllrq_1``, reset tied high
     - open while ``clk`` is low, ``D`` on ``scan_enable_q_7``, ``Q`` on
       ``scan_enable_late_7``
   * - ``scan_enable_fall_gate_7``
     - ``sg13g2_a21o_1``
     - ``scan_enable_fall_7 = test_mode & scan_enable_late_7 | test_mode & spi_cs_n``

``scan_enable_<c>`` and its buffer tree drive the ``SCE`` pin of every
rising-edge flop of chain ``c``, its ``rx_clk`` and ``tck`` flops and its head
flop included, and of each clock gate whose flops lie mostly in the band.
The enable rises with the pad through the gate, at the tester's timing, and
falls only at a ``clk`` edge that samples the pad low. That edge is still a
shift edge, because the retime flop held 1 before it, and the fall then runs
from the flop's clock-to-output through the tree within one core period. The
trees must reach every ``SCE`` of a ``clk`` flop within 7.272 ns at the slow
corner with the derates and uncertainty of ``atspeed``.

A band's enable falls just after a ``clk`` rising edge, inside the high
phase. The three falling-edge TAP flops at the head of chain 7 (``tdo_oe``,
``tdo`` and ``bist_run``) would then take their ``D`` input at the last
shift's falling edge (design review, DR-64). Their enable therefore passes
the latch, which holds it over the high phase, so it falls after that
falling edge, as the pad itself did in release 3.3. In every capture frame
the latch equals ``scan_enable_q_7``. Its reset is tied high, since on the
reset net the latch broke the clock port-skew limit. The ``rx_clk`` and
``tck`` flops take their band's enable at their own edges, which are in
phase with ``clk``'s in shift and capture. In ``atspeed`` their edges come
within 8 ps of ``clk``'s, so those paths are bounded as a crossing (DR-65,
Timing exceptions).

``test_mode`` low holds every ``SCE`` at 0 in ``func`` and ``mbist``, whatever
the retime flops hold, and the flops themselves then load 0. ``rst_n`` clears
them, and with the pad high the enable stays 1 through the reset of
``test_setup``. At a change from ``func`` or ``mbist`` to ``shift`` the pad and
``test_mode`` raise the enable at once. From ``shift`` to a capture the pad
must fall one ``clk`` edge before the first capture edge, which moves the
pad's fall into the load (see Transition-delay patterns, Procedure). The
retime flops and the latch are non-scan cells with a known level: 0 at every
capture edge, and 1 at the launch of launch on shift. Since they stay out of
the chains, the scan checks take them apart, and a retime flop in a chain, an
``SCE`` on another band's enable or one that follows the pad a cycle late
fails them.

Each band has its own flop, so that a tree stays within its band and a fault
on it is seen in that band's flops alone. The stitch places both cells at the
band's centre after the first global placement, and repair then buffers each
band's net. The 18 cells count as logic under the cell cap.

Test points
~~~~~~~~~~~

Release 1.2's pattern set reached 94.97% test coverage (run R17). Release
2.0 adds three groups of test logic, each aimed at the faults that R17
counted against it. None of them changes the function with ``test_mode``
low.

.. list-table::
   :header-rows: 1

   * - Test point
     - Faults in R17
     - Change
   * - reset on every scan flop
     - 3,888 not detected, because a fault that changes the shift left the
       1,056 flops without a reset (traceback banks, FIFO storage, SRAM
       capture flops, the SPI pin synchronizer and edge flops, the scan
       heads) at unknown levels
     - every flop has a reset (see Resets), and the chain test starts from
       a reset in test mode
   * - SRAM bypass
     - 2,890 on the memories' pins and read data, 756 in logic that only
       feeds memory inputs, 458 on the capture flops' scan enables and
       read data
     - the capture flops take the bypass word in test mode (see Memories),
       and their clock gate is removed, so that they capture in every
       capture cycle
   * - clock gates and blocked nets
     - 69, of which 27 on the capture flops' clock gates and most of the
       rest on the scan-out multiplexers and the reset bypass
     - the capture flops' clock gates are gone with the bypass; the reset
       bypass is exercised by the reset capture of the pattern set

The macros' own pins stay untestable by scan, since their only load or
driver is the array. About 2,000 of the memory faults of R17 lie on those
pins and still count against the coverage. The 4,015 faults of R17 on reset
paths and the 32 on outputs that were not compared are recovered by test
content alone (see Stuck-at patterns).

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The pattern set is generated by ``atpg/atpg.py`` from the final netlist, the
chain list and the kit's Liberty cell functions. Each capture pattern uses
one of the two capture procedures of the test procedure. The capture pulses
the clocks once, and the reset capture pulses ``rst_n`` low and high with
the clocks stopped. The generator models both as frames of one levelized
network over the same loads and data levels:

* The loaded value of every scan flop and the levels of the data pins are
  the inputs. ``test_mode`` is 1 in both procedures.
* In the capture frame ``rst_n`` is 1, ``spi_cs_n`` is 0 and the scan
  enable's retime flops are 0, since the load's last shift edge sampled the
  pad low (see Scan enable). A flop's next
  state is its D input where its clock gate is open (``GATE`` or ``SCE``),
  and its loaded value where the gate is closed, or 0 where its ``RESET_B``
  is low.
* In the reset frame ``spi_cs_n`` stays 1 and the clocks stay low. Every
  ``RESET_B`` is evaluated from the loaded states with ``rst_n`` low, and a
  flop whose ``RESET_B`` is low holds 0. A flop in the fanin of some
  ``RESET_B`` (a reset synchronizer, for example) can clear others in turn.
  Since each such flop changes at most once, the reset cone is evaluated
  one time more than there are such flops, first with ``rst_n`` low and
  then with it high. The copies of the cone carry the faults of their
  originals.
* Output pads without an output enable are observed as well, in the capture
  frame before the pulse and in the reset frame after ``rst_n`` has risen.
  The pads with an enable (``jtag_tdo``, and ``spi_sdio``, which is an input
  in test mode) are not, because their drivers are off in both scan modes.
  An output behind a clock net would not be observed either, but none is.
* The memories' read data are unknown.
* The three falling-edge TAP flops are evaluated a second time from the
  values that the rising edge has just captured. The gates between are
  copied, and each copy carries the faults of its original.
* A stuck-at on any clock pin stops the pulses of the flops behind it.

Only scan flops (``sg13g2_sdfrbpq``), clock gates and lockup latches are
modelled as sequential cells. A netlist with any other sequential cell, one
with a set pin for example, is refused. A scan flop that is clocked but in no
chain, as after a fix that uses a spare flop, is a non-scan flop: it is
unknown after the load, clocks in every pulse and is never strobed, so a
fault seen only there is AU. Flops whose clock and reset tie cells hold stay
out of the model, as the spares do.

Values are three-valued (0, 1 and unknown) in 64-bit words, one pattern a
bit. An unknown never counts as a detection, so a fault is detected only
where the faulty and the fault-free value are known and differ.

The fault list holds both stuck-at faults on every signal pin of every logic
cell, of the pad cells' core side and of the nine macros. Antenna diodes,
supply, corner and filler pads and bond pads carry no logic and are left
out. Faults are collapsed by equivalence: a net with one load joins its
driver's output fault to the load's input fault of the same value, and an
input value that fixes a gate's output joins that input fault to the output
fault. Flops, clock gates, latches, pads and macros are not collapsed
through. An unnamed cell counts to the unit of the nearest named instance
in its fanout.

The generator classes the collapsed faults as follows:

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - How it is shown
   * - DT
     - detected
     - fault simulation of the chain test, of a capture pattern or of a
       memory pattern names the first strobe that differs
   * - UT
     - tied
     - the tie cells alone hold the site at the stuck value
   * - UU
     - unused
     - no path leads from the site to a flop, a memory input or an output pad
   * - UR
     - redundant
     - the search is unsatisfiable with every input, state and memory output
       free, and with flops, memory inputs and output pads observed in both
       frames
   * - AU
     - untestable under the capture and the reset capture
     - unsatisfiable in both frames under the procedure, or blocked, but not
       redundant, and no memory pattern detects it
   * - AB
     - aborted
     - the search ran out of its conflict budget twice
   * - ND
     - not detected
     - the fault changes the shift, and the chain test sees it only as unknown
       levels, or a test was found but no pattern showed it with the read data
       unknown

Test coverage is DT over all faults less UT, UU and UR. AU, AB and ND count
as not detected. Fault coverage is DT over all faults.

A spare flop outside the chains is allowed only where tie cells drive its
clock and reset. The generator then gives it no next state, so its output
is its reset level, and its inputs end in a node that feeds nothing. Every
fault of a spare cell is therefore UT or UU by the rules above, so the
spares leave test coverage as it was and lower fault coverage, whose
denominator keeps them. The coverage report lists the spare cells and the
revision ties in a table of their own.

The chain test shifts 0011 through every chain for two loads after the entry
reset, and every faulty machine is simulated through it cycle by cycle,
starting from unknown levels before that reset. A flop with a reset holds 0
from the reset on, so a fault that stops a flop's clock or bypasses its scan
path shows as a wrong known level at the scan-out. A fault is simulated only
from the first cycle whose fault-free frame it changes, since it cannot
change the run before. A fault that changes a shift cycle after the entry
reset, but shows only unknown strobes, leaves the loads and unloads unknown
as well. It is counted as not detected, and no capture pattern is credited
with it. In a netlist where some flops have no reset, most faults of this
kind stop the clock of such a flop, whose level then stays unknown.

Capture patterns come first from random loads and data levels, in blocks of
64 with fault dropping, until a block detects fewer than 20 new faults, and
then from random reset captures in the same way. Each fault left is then a
satisfiability instance: the fault-free network, a copy of the fault's
fanout cone with the fault in it, and the requirement that one observed
point of either frame differs. The test becomes a capture pattern where a
point of the capture frame differs, and a reset capture otherwise. A found
test is traced back from the cone's side inputs through the inputs that fix
each gate, so that it assigns only the loads and pins that it needs. Tests
of the same procedure are merged while they agree, the rest of each pattern
is filled at random, and the patterns are fault simulated again. A search
that runs out of its budget of 20,000 conflicts is tried once more at
2,000,000, and a fault that still aborts is listed with that reason. An
unsatisfiable fault is tried once more without the procedure's constraints to
tell UR from AU. Last, the kept patterns are graded again in their final
order, and a pattern that detects no fault first is dropped.

The coverage report gives the classes, the coverage by unit and the
undetected faults by cause. With the option ``--reference`` it also sets
these against an earlier run's report. The pattern set of ``make patterns``
is compared with run R22 (release 3.0) this way, from the copy of R22's
report in ``tests/fixtures``.

The draw uses a fixed seed, and fault ``k`` of each round goes to solver
``k`` modulo the thread count. The pattern set rebuilds byte for byte at the
same seed and thread count.

Memory patterns
~~~~~~~~~~~~~~~

A memory pattern uses the memory capture procedure: four clock pulses
between the load and the unload, with ``spi_cs_n`` low until the last, and
no output strobed. It loads the read select of each wrapper whose read data
it observes. The capture and reset patterns load every read select with 0.
Four pulses are the fewest that show an address fault at the capture flops
(write one word, write a second, read the first, capture). Five made the
search abort on most address faults.

The generator models the memory capture as the capture frame unrolled four
times. The flops of pulse ``k`` hold the next states of pulse ``k-1``, the
data pins hold their levels, and each copy carries the faults of its
original. Each macro becomes gates of the same three-valued network, which
follow the kit's model where it is defined and give unknown elsewhere:

* ``BIST_EN`` selects between each port's BIST and functional pins, as in the
  kit's model.
* A port writes at a pulse where ``MEN`` and ``WEN`` are 1, bit by bit where
  ``BM`` is 1. It reads where ``MEN`` and ``REN`` are 1 and ``WEN`` is 0, and
  gives the written word where all three are 1. Otherwise ``DOUT`` holds.
* The read data is the word of the latest write to that address at an
  earlier pulse of the same capture. It is unknown where no earlier pulse
  wrote the address, where both ports wrote it in one pulse, or where the
  other port writes it in the pulse of the read. A bit that a write masks
  keeps its content, known where it was known before the write.
* The datasheet allows no access in the cycle before or after a change of
  ``BIST_EN``. A pulse counts only where ``BIST_EN`` of both ports is the same
  at the pulses before and after it. For the first pulse the level before is
  the one of the load's last shift cycle, which is the load of the next flop
  in the chain. After a pulse that does not count, the read data and every
  word are unknown.
* ``DOUT`` before the first pulse and every word before the capture are
  unknown, since the shift writes at random.

Releases 3.1 and 3.2 took a masked bit as unknown, which the datasheet does
not. Carrying it through the write moved 328 faults from AU to detected, the
``A_BIST_BM`` and ``B_BIST_BM`` ties stuck at 0 among them (320), and the
strict SRAM model's forced-fault sample now passes without a known mismatch
on any AU fault (R29).

Each macro node has a node beside it that is 1 where its value is known.
The satisfiability search lets a fault pass a macro node only where both
the fault-free and the faulty machine know its value, and three-valued fault
simulation of the four pulses alone decides detection. The memory search
takes every fault left AU, AB or ND after the capture and reset patterns,
except the faults that the chain test sees only as unknown levels and those
that hold a lockup latch closed, which no capture is credited with. Its
tests are merged, filled at random (read selects at 0 where the test leaves
them free), graded in order, and a pattern is kept where it detects a fault
first. An unsatisfiable memory search proves nothing, since the contents
before the capture are unknown, and the fault keeps its class. AU thus
means untestable under the capture and the reset capture.

Under three values some macro faults stay undetected whatever the patterns
do. A tie of ``BM``, ``BIST_BM``, ``B_DIN`` or ``A_REN`` stuck at its other
value leaves a bit unwritten or a read away, ``DLY`` has no logic effect,
either value on a clock pin stops the port, and an enable stuck inactive
leaves the access out. These groups are listed by ``make boundary-faults``.

Memory BIST runs March C- at 137.5 MHz on all nine macros at once, with both
ports of every macro busy in the same cycles. In the first pass port A runs
the March elements over the whole array while port B reads the word at
``address XOR 128``. In the second pass the roles swap. The elements are
``w0 (any order); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); r0``,
each with all-zero or all-one words, 10 operations a word and 2,560 cycles a
pass.

The passive port's expected value is the word's value before the current
element if the active port has not reached it yet, and after it otherwise.
In the first element of the first pass the word is not yet known, so the
passive port's comparison stays off until the active port has written it.
The contents at power-up are random, and the BIST does not depend on them.

The sequencer drops all enables in the cycle before and after each
``BIST_EN`` change, as the macro's datasheet requires, and holds the
datapath in reset for the whole run.

Transition-delay patterns
~~~~~~~~~~~~~~~~~~~~~~~~~

The at-speed test looks for delay faults in the ``clk`` logic at the core
clock. The chains are loaded at the tester's rate as for a stuck-at pattern,
then ``clk`` gives two pulses 7.272 ns apart, and the unload shifts the
response out at the tester's rate. Two kinds of pattern share the window:

* Launch on capture (broadside). The scan enable is low at both pulses. The
  launch pulse moves the flops from the loaded state to the state that the
  logic computes from it, and the capture pulse takes the logic's response
  one core period later.
* Launch on shift (from release 4.0). The scan enable is high at the launch
  pulse, which is one more shift of every ``clk`` flop, and falls at speed
  behind it, so the capture pulse takes the logic's response with the
  enable low. Only the retimed enable makes this possible (see Scan enable).
* Launch on capture in the ``rx_clk`` and ``tck`` domains (from release 4.0).
  ``rx_clk`` pulses twice 10 ns apart, its functional period, or ``jtag_tck``
  twice 40 ns apart, while ``clk`` and the third clock stay low.

The generator makes launch-on-capture patterns first and adds launch on
shift, then the ``rx_clk`` and the ``tck`` windows, each as a top-off on the
faults left. Only one clock pulses in a window.

Procedure
^^^^^^^^^

Every tester cycle lasts 40 ns. The load shifts at 25 MHz in timing set
``tester``, as for the stuck-at set, and overlaps the unload of the previous
pattern. From release 4.0 the load also carries ``spi_cs_n``, one level a
shift cycle, since the retimed enable follows the pad's fall one ``clk`` edge
late:

.. list-table::
   :header-rows: 1

   * - Load before
     - ``spi_cs_n`` in the load's cycles
     - Effect
   * - ``capture``, ``memory_capture``, ``launch_capture``
     - 1, and 0 in the last two cycles
     - the last shift edge samples the pad low, so the enable is low from
       it to the first capture edge
   * - ``launch_shift``
     - 1, and 0 in the last cycle
     - the enable is still high at the launch pulse, which samples the pad
       low, and falls behind it
   * - ``launch_capture_rx``, ``launch_capture_tck``
     - 1, and 0 in the last two cycles
     - as before a capture; ``clk`` stays low in the window, so the enable
       keeps the level of the last shift edge
   * - the chain test, ``reset_capture`` and the final unload
     - 1
     - the enable stays high

The procedures ``launch_capture`` and ``launch_shift`` then have the same
four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Timing set
     - Clocks
     - Inputs
     - Strobes
   * - ``se_fall``
     - ``tester``
     - all at 0
     - ``spi_cs_n`` 0, every other input keeps its level
     - none
   * - ``dead``
     - ``tester``
     - all at 0
     - no change
     - none
   * - ``atspeed``
     - ``atspeed``
     - ``clk`` rises at 10 ns and 17.272 ns, high for 3.636 ns each time,
       ``rx_clk`` and ``jtag_tck`` at 0
     - no change
     - none
   * - ``unload_start``
     - ``tester``
     - all at 0
     - ``spi_cs_n`` rises at 25 ns
     - ``tx_data[7:0]`` at 30 ns, the last flop of each chain

The first shift cycle of the next pattern's load then brings the second
unload bit to the scan-out pins, as in the stuck-at set. A pattern costs the
526 cycles of the load and the four of the procedure, 530 cycles or 21.2 us,
for either kind.

``launch_capture_rx`` has the same four cycles, with its third in timing set
``atspeed_rx``: ``rx_clk`` rises at 10 ns and 20 ns, high for 5 ns each time,
and ``clk`` and ``jtag_tck`` stay at 0. ``launch_capture_tck`` has five: the
two cycles with clocks low, two ``tester`` cycles that each pulse ``jtag_tck``
alone, and ``unload_start``. Its falling-edge TAP flops take both pulses'
falling edges.

In ``launch_capture`` the enable falls behind the last shift edge, 130 ns
before the launch pulse. In ``launch_shift`` the launch pulse is the 527th
shift of the ``clk`` flops. The ``rx_clk`` and ``tck`` flops do not pulse, so a
``clk`` flop behind one of them in the chain takes its neighbour's loaded
bit, through the lockup latch where there is one. The enable then falls from
the retime flops' clock-to-output, and the capture pulse 7.272 ns later must
find it low at every ``SCE``. Counted from the start of ``se_fall``, the
launch pulse rises at 90 ns, the capture pulse at 97.272 ns, and the first
strobe comes at 150 ns, 52.7 ns after the capture pulse.

From the last shift cycle to the capture pulse no input changes. The
scan-in pins keep their last load bit, the other data pins stay 0, and
``rst_n``, ``test_mode`` and ``spi_cs_n`` hold their levels. No output is
strobed in the ``se_fall``, ``dead`` and ``atspeed`` cycles. The pattern bench
checks these rules on every at-speed pattern with the assertions
``inputs_held`` and ``outputs_after_capture``, and the enable with two more:
``scan_enable_at_shift`` (every ``SCE`` is 1 at every shift edge, the launch
of ``launch_shift`` included) and ``scan_enable_at_capture`` (every ``SCE``
is 0 at every capture edge). These assertions are the proof of the
exceptions in the at-speed constraints:

* Inputs get four periods of their capturing clock, because a held input
  last changes 5 ns into the last shift cycle, 125 ns before the launch
  pulse.
* Outputs get five ``clk`` periods (36.4 ns) from either pulse, because the
  first strobe comes 52.7 ns after the capture pulse.

Both keep their hold check on the launching edge. The path from the retime
flops through the trees to every ``SCE`` is timed as a single-cycle ``clk``
path in ``atspeed``, and the scan data paths are timed there too, since the
enable is no longer a constant in that mode.

``rx_clk`` and ``tck`` stay at 0 through the window, so their flops keep the
loaded values and capture nothing. Their faults are not tested at speed, and
the coverage report lists them in a table of their own. A ``clk`` flop whose
input cone reaches an ``rx_clk`` or ``tck`` flop captures a level that its
held source set in the shift. Its unload strobe is masked all the same, which
keeps the crossings out of the at-speed test at a cost in coverage. On the
release netlist these are
23 flops: the FIFO's symbol registers (``sym_i``, ``sym_q``) that read the
storage words, the first stages of the write pointer synchronizer and the
first stage of the BIST run synchronizer. The report lists the masked flops
and the faults behind them apart as well.

Release 4.0 plan
^^^^^^^^^^^^^^^^

R29's causes table gives what each change can gain. The figures are faults
of R29's collapsed list, 234,534 in the denominator, of which 193,945 (82.69%)
were detected. The new cells add their own faults on both sides of the
ratio.

.. list-table::
   :header-rows: 1

   * - Change
     - Faults left in R29
     - Expected gain
   * - a. retimed scan enable, one flop a band
     - 9,802 on the enable and the ``SCE`` pins
     - none alone. It makes b possible and adds 16 cells and the trees'
       buffers to the fault list.
   * - b. launch on shift as a top-off
     - slow falls on the enable trees and the ``SCE`` pins of ``clk`` flops,
       about half of the 9,802 less the ``rx_clk`` and ``tck`` flops' pins. Slow rises stay AU, since the enable rises through the pad at
       the tester's rate. ``SCD`` pins (8,412) stay AU too, because the shift
       edge before the launch is slow. Two at-speed shift pulses would test
       them, but they would need the pad to fall between two at-speed pulses
       or a second retime stage, and neither is built.
     - about 4,650 (DR-71), and a few hundred in the logic that a launch from a
       shifted state reaches and launch on capture does not
   * - c. generator order and budgets
     - none
     - none. Launch on capture runs first, and launch on shift adds patterns
       within 4,000 patterns and 90 ms.
   * - d. pulse pairs for ``rx_clk`` at 10 ns and ``tck`` at 40 ns, with ``clk``
       held
     - 2,877 in the two domains, 618 on their clock pins
     - up to 2,000, with the crossings still masked. Built in 4.0 as the
       procedures ``launch_capture_rx`` and ``launch_capture_tck``.
   * - e. an SRAM write and read-back inside the window
     - 1,814 on the macro pins, 858 in logic that only feeds them
     - not planned in 4.0. It needs four at-speed pulses and a memory model
       that trusts a read two pulses after its write.

The reset paths (10,014) stay AU, because ``rst_n`` is held high. With b
alone the figure is expected near 84.8%, so d is needed for the margin. R29
detected 193,945 faults, and 85% needs 5,410 more.

Run R32 measured 86.46% of 232,816 faults, all less UT, UU and UR:
201,299 detected, 192,294 of them by launch on capture, 6,915 first by
launch on shift, 1,643 by the ``rx_clk`` window and 447 by the ``tck``
window. The slow falls left on the enable (339) lie mostly on the ``SCE``
pins of ``rx_clk`` and ``tck`` flops, which hold in ``clk``'s window.
Each change is judged by the coverage report's causes table against R29's.
The fault list, its collapsing and the coverage formula stay as they are.
A change of class or of the list other than the new cells' faults needs a
before and after table and a reason from the fault model.

Structures in the window
^^^^^^^^^^^^^^^^^^^^^^^^

The table shows how each structure behaves in the two pulses, and the cause
under which the generator's coverage report counts the faults that it leaves
untested.

.. list-table::
   :header-rows: 1

   * - Structure
     - In the two pulses
     - Faults left (R29)
   * - clock pins and clock trees
     - A clock pin does not change level between the frames, so it is graded
       as a lost pulse. A slow rise longer than the 3.636 ns pulse swallows
       both pulses and the flop keeps its load, and a slow fall longer than
       the 3.636 ns low phase swallows the capture pulse. Behind an odd
       number of inverters the pulse is low-going, and the two faults swap
       roles. A fault is detected where a lost pulse changes a compared
       strobe in the window of its clock.
     - 70 whose lost pulses reach no compared strobe
   * - scan enable, the retime flops, the trees and the ``SCE`` pins
     - low at both pulses in launch on capture. In launch on shift, high at
       the launch and falling behind it, so a slow fall keeps a flop in
       shift at the capture pulse and it takes its ``SCD`` bit instead of
       its ``D`` input.
     - 9,802
   * - scan data (``SCD``) pins and lockup latches
     - ``SCD`` follows the flop ahead in the chain. No flop takes it at the
       capture pulse, and in launch on shift the edge before the launch is
       a slow shift. The latches sit on the scan path only, so they are in
       no capture path.
     - 8,412, and 34 on the lockup latches
   * - reset pins and the reset tree
     - ``rst_n`` is held 1 and passes straight to every ``RESET_B`` in test
       mode, so no reset pin moves. The test point that gave every flop a
       reset cannot launch at speed.
     - 10,014
   * - SRAMs
     - The read data are unknown in both frames, and writes change no
       compared strobe. The capture flops take the bypass word, so the
       bypass and the logic ahead of it are tested at speed. The macro pins
       and the logic that only feeds them are not. Memory BIST at the core
       clock covers the array and the read path through ``DOUT``, but it
       drives the macros' ``BIST_*`` pins, so the functional ``MEN``,
       ``WEN``, ``REN``, ``ADDR`` and ``DIN`` pins and the hold cells ahead
       of them get no delay test from either.
     - 1,814 on the macro pins, 858 in logic that only feeds them
   * - read selects
     - loaded 0 and holding, so the selects of the capture multiplexers
       stay still
     - in the blocked count below
   * - clock gates
     - follow their functional enable in each pulse, computed on the loaded
       state for the launch and on the launched state for the capture. The
       traceback banks' gates take the scan enable as their test enable, so
       their 576 flops pulse only where the enable is on, in launch on shift
       at the launch pulse as well.
     - 4 on the enables
   * - ``rx_clk`` and ``tck`` domains
     - still in ``clk``'s window. From release 4.0 each has a window of its
       own, with the same masking of captures that a held flop of another
       clock can change (4 ``rx_clk`` and 10 ``tck`` flops on the release
       netlist).
     - 2,877, and 618 on their clock pins
   * - crossings
     - the 23 masked ``clk`` flops and the logic seen only through them.
       The sources hold their loads, so the mask is a choice that costs
       coverage and hides no error (R28, attempt 2).
     - 1,334
   * - data inputs and outputs
     - Inputs hold from the last shift cycle, and outputs are never
       compared at speed, so the ``tx`` bus's multicycle path to the pads is
       not tested. The ``tx_out`` registers are captured like any ``clk``
       flop.
     - 192 fed by held inputs alone, 102 on outputs
   * - other logic blocked by the held controls
     - the search proves no test with ``test_mode``, ``spi_cs_n``, ``rst_n``
       and the read selects fixed
     - 4,458

The release run's report counts 298,248 transition faults, 241,770 after
collapsing, and 7,236 of them are UT, UU or UR (the spare cells' 3,304
among them). The reset, scan enable and scan data rows alone take 28,228 of
the 234,534 left, which capped the transition test coverage near 88% under
launch on capture alone, and the blocked and domain rows took it lower. R29
reached 82.69%, and R28 gives the three attempts within launch on capture.

Fault model and coverage
^^^^^^^^^^^^^^^^^^^^^^^^

A transition fault is a slow-to-rise (STR) or slow-to-fall (STF) fault at a
cell pin, on the sites of the stuck-at list. An STR fault is detected when the
pin is 0 in the launch frame and 1 in the capture frame of the fault-free
circuit, and a stuck-at-0 at the pin in the capture frame reaches a compared
capture strobe, which is the ``D`` or reset path of a ``clk`` flop taken at
the capture pulse and unloaded unmasked. An STF fault is detected in the same
way with 1, then 0 and a stuck-at-1. Faults are collapsed only where they are
equivalent for transitions, through buffers and inverters and along a net
with one load. Below, the stuck-at fault of the same value is stuck-at-0 for
an STR fault and stuck-at-1 for an STF fault.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - How it is shown
   * - DT
     - detected
     - fault simulation of an at-speed pattern meets the launch condition
       and names the first unload strobe that differs
   * - UT
     - tied
     - the stuck-at fault of the same value is UT
   * - UU
     - unused
     - the stuck-at fault of the same value is UU
   * - UR
     - redundant
     - the stuck-at fault of the same value is UR, or the site is tied to
       either level
   * - AU
     - untestable under the at-speed procedure
     - unsatisfiable on the two frames of both kinds of pattern, or
       blocked, with the inputs held, ``rx_clk`` and ``tck`` still, the
       crossings masked, the read data unknown, ``test_mode``, ``spi_cs_n``
       and ``rst_n`` fixed and the retime flops at their known levels, but
       not UR
   * - AB
     - aborted
     - the search ran out of its conflict budget twice
   * - ND
     - not detected
     - a test was found, but no pattern showed the fault with the read data
       unknown

Transition test coverage is DT over all faults less UT, UU and UR, and fault
coverage is DT over all faults. A fault that no at-speed launch and capture
reaches is AU and stays in the denominator, as do AB and ND, unless it is
proven UT, UU or UR. The spare cells and the revision ties fall into these
classes as in the stuck-at report, which lists them in a table of their own.

The target is 85% transition test coverage. If three different, well-founded
attempts miss it, the best figure and the limit that holds it go to the
sign-off pending list and to the README.

Budget
^^^^^^

The at-speed set, every kind together, may take at most 4,000 patterns and
90 ms of test time at 40 ns a cycle, and 4,000 patterns take 84.8 ms. The
pad's fall moves into the load, so neither set gains a cycle, but a ``tck``
window costs one cycle more than the others. With R27's stuck-at set of
43.75 ms both sets together stay under 135 ms. The coverage report gives the
patterns, cycles and time of the at-speed set and the total of both sets.

Power in the window
^^^^^^^^^^^^^^^^^^^

The two pulses are the busiest part of the test, because most ``clk`` flops
can change at both. We take the pattern of each kind with the most ``clk``
flop toggles at either pulse from the generator's ``patterns.txt``. In a
launch-on-shift window the enable trees fall behind the launch pulse as
well. We simulate each window with
the slow corner's delays, and dump every net. The power and static drop are
then computed for the core period after the launch pulse and for the one
after the capture pulse, each 7.272 ns, since a longer window would average
the pulse's current away. Sign-off's power and drop checks take their
activity from the locked bench alone, which cannot load the chains, so the
project's own check (``make atspeed-power``) stands in for them. It reads the
same slow Liberty and sign-off parasitics as the BIST-alone run, leaves the
pads' own current out of the drop and feeds each supply at its bond pads. The
limit is 2% at 1.25 times the window's power, 1.6% at the power itself. Only
the static drop is computed. The dynamic drop at the pulse edges is not
analysed. If a window exceeded the limit, the generator would fill the
don't-care load bits so as to limit the toggles. That fallback is a plan only
and is not built.

Generator
^^^^^^^^^

The set comes from ``atpg/atspeed.py`` with the two-frame model of
``atpg/transition.py``, built from the same netlist, chain list and Liberty
functions as the stuck-at set. The launch frame is the capture frame of
Stuck-at patterns on the loaded state. The capture frame is the same network
on the launched state, in which only the ``clk`` flops advance and every
``rx_clk`` and ``tck`` flop keeps its loaded value. Each fault's search runs
on both frames, with the site's initial value in the launch frame as a
condition of the instance.

The two kinds differ only in the retime flops' level in the launch frame: 0
for launch on capture and 1 for launch on shift. With 1 every ``SCE`` is high,
so the launch frame's next state of a ``clk`` flop is its ``SCD`` input, which
the netlist gives through the chain's wiring and lockup latches. The flops'
next state is their ``D`` input, which is 0 in the window, so the capture
frame sees them low in both kinds. The generator first runs the whole
launch-on-capture flow of R29. It then builds the launch-on-shift frames,
simulates the faults left, and searches each fault that is still open on
them, so that a fault counts as AU only where both kinds prove no test.

The STIL file ``oyonnax_atspeed.stil`` holds the timing sets ``tester`` and
``atspeed``, the procedures ``test_setup``, ``load_unload``,
``launch_capture``, ``launch_shift`` and ``test_end``, the chain test, the patterns and the
final unload. Its header names the generator, the seed, the pattern count and
the at-speed timing. The file rebuilds byte for byte at the same seed and
thread count. Beside it the generator writes the fault list, the coverage
report and ``patterns.txt``, which gives for each pattern the faults it
detects first, its ``clk`` flop toggles at the launch and at the capture
pulse, and whether it detects a fault in an SRAM wrapper, a test point or the
TAP and BIST controls.

Checks
^^^^^^

Each check also runs on a bad input that it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - the generator on a small circuit against an exhaustive two-frame
       search
     - every class agrees
   * - every at-speed pattern from the pads on the routed netlist, with the
       kit's SRAM model and with the strict one
     - no strobe mismatches, and ``inputs_held``, ``outputs_after_capture``,
       ``scan_enable_at_shift`` and ``scan_enable_at_capture`` hold on every
       pattern
   * - timed simulation with the extracted delays at the slow and the fast
       corner, pulses 7.272 ns apart, on the chain test and at least 200
       patterns a corner, among them every pattern that launches through an
       SRAM wrapper, a test point or the TAP and BIST controls, and every
       launch-on-shift pattern that first detects a fault
     - no strobe mismatches and no timing violation
   * - the first two parts of the same sample, and a part of the first
       launch-on-shift patterns that detect a fault first, at the slow
       corner with the capture pulse 5,000 ps after the launch (release
       3.3's first part passed at 6,400 ps and mismatched from 6,300 ps on,
       in R28; release 4.0's first parts passed at 6,000 ps with a timing
       violation alone, in R30)
     - strobes mismatch, and the launch-on-shift part mismatches or fails
       ``scan_enable_at_capture``
   * - a forced-fault sample of at least 30 detected and 10 undetected or
       untestable transition faults, each a 10 ns delay on its pin for its
       own edge, with the slow corner's delays
     - every detected fault mismatches at its pattern, and no other shows a
       mismatch at a known level. A slow rise on a clock pin also breaks
       the 25 MHz shift through its flop, which the lost-pulse model leaves
       out, so such a fault can mismatch elsewhere (R28). The sample holds at
       least five detected slow falls on ``SCE`` pins or the enable trees,
       and three detected and three untestable slow falls on clock pins,
       which are forced at 5 ns, longer than the low phase of the window and
       shorter than the shift's (DR-53)
   * - power and static drop of the core period after each pulse of the
       busiest window of each kind
     - within the limit above, with more than 5% of the pins without
       activity, a window longer than 7.272 ns and no clock edge refused

Pins and pad ring
-----------------

The pinout by side and the pin directions in each mode are in the interface
specification. There are 47 signal pads, five ``VDD`` and five ``VSS`` core
supply pads, six ``IOVDD`` and five ``IOVSS`` pads.

Size and outline
----------------

The trial synthesis (slow corner, register names kept) counts the logic
cells without buffers and ties. A tap costs about 2,200 cells, twice the
plan's estimate, and the control and test logic came in well under it.

=======  ===========  =========================================
N_TAPS   Logic cells  Note
=======  ===========  =========================================
4        40,891       chosen, nearest the planned 32,000
5        42,950
8        49,521
=======  ===========  =========================================

Even at four taps the design is 28% over the planned 32,000 instances, so
``N_TAPS`` is 4 and the planned size is corrected to the measured count.
Nothing was added or removed then to move the count. The largest units at
four taps are the ACS (10,345 cells), the DFE (9,947), the branch metrics
(9,864) and the best-state search (4,742).

Area recovery
~~~~~~~~~~~~~

Release 3.0 keeps release 2.0's function at the pins in fewer cells, with
``test_mode`` low. In test mode the chains (4,185 scan flops in chains of 523
and 524, against 4,420 in chains of 552 and 553), the pattern set and the test
procedure are the new layout's. The
target is at most 35,200 logic cells, within 10% of the planned 32,000.
Release 2.0's synthesis counted 41,749 (run R18), and sign-off counted 41,674
on its final netlist (run R19). By unit, the datapath lay well over the
architecture's estimates, the traceback excepted:

=================  ========  ======  ======
Unit               Estimate  R18     R20
=================  ========  ======  ======
u_dfe              5,200     10,011  9,555
u_acs              6,000     10,274  9,438
u_bmu              3,000     9,662   6,546
u_best_state       3,500     4,696   1,971
u_traceback        2,800     2,860   2,799
rest                         4,246   4,211
total                        41,749  34,520
=================  ========  ======  ======

Five changes make up the difference. Synthesis aims at area at high effort
and keeps the smallest netlist of four seeds, one setting for the whole flat
design. The metrics drop from 18 to 17 bits (see Add-compare-select). The
best-state search compares 30 pairs in two rounds instead of all 120 (see
Best state). S2 keeps the eight 2D points and pair choices (104 bits) in
place of each 4D subset's points (192 bits), so the uncoded words need eight
index circuits instead of sixteen and the best-state unit looks up four
subsets instead of sixteen. Last, the registers listed under DFE loop stages
load in every cycle and lose their enable multiplexers.

The count after each change, from synthesis (run R20):

===================================================  ===========  ======
Change                                               Logic cells  Saving
===================================================  ===========  ======
none (release 2.0)                                   41,749
synthesis for area at high effort                    39,622       2,127
17-bit metrics and the grouped best-state search     38,268       1,354
eight 2D points at S2 and their indices (1)          36,368       1,900
no enables where the source holds                    34,754       1,614
best of four seeds                                   34,520       234
===================================================  ===========  ======

(1) With the best-state points and the uncoded words already loading in
every cycle; the last change then took the enables off the ACS middle and S1
registers.

The rows before the last come from one seed each. The draw alone moves the
count by 0.7 to 3.9% (one seed against four on the same RTL in R20), so a
row's saving is only roughly that of its change. The result is
34,520 logic cells, under the target of 35,200. The target applies to
sign-off's count of the final netlist, which comes from the layout and is
not part of R20. Five and six taps are not reported, because four taps
already stay above 30,000. ``N_TAPS`` stays 4.

Outline
~~~~~~~

The outline follows from the measured area. The east side's 22 pads fix the
die height at 2,420 um. A pad's inner edge lies 320 um inside the die edge
and the core ring takes 35 um more, so the core is 452 rows of 3.78 um
(1,708.56 um) high. The core width is the cell and macro area at 56%
utilization over that height, on the 0.48 um grid, and the die width is
rounded up to a whole micron.

Up to release 2.0 the netlist held 585,022 um2 of cells and the nine macros
556,431 um2, 1,141,453 um2 together, which needed a core of 2,038,309 um2.
The core was 1,193.28 um wide (2,038,790 um2) and the die 1,904 x 2,420 um
(4,607,680 um2).

Release 3.0's netlist holds 499,938 um2 of cells by their LEF outlines,
1,056,369 um2 with the macros. At 56% the core needs 1,886,373 um2, so it is 1,104.48 um wide
(1,887,070 um2), and the die is 1,815 x 2,420 um (4,392,300 um2), 4.7% less
than release 2.0's. The east side's pads still set the height. The south
side's 14 pads need 1,780 um (80 um a pad, 2 um of filler beside each of its
five supply pads and the pad depth at both ends), so they do not yet limit
the width.

The RTL was frozen at commit a3b4884, and the outline with it. It changed
once after that, in d5ac0f8, where the SRAM read flops got a clock gate that
held them in capture (run R10). For release 2.0 the coverage report of R17
was the reason for the test points (Test points), and the RTL was frozen
again at commit 1ef3a7b, with the outline unchanged. For release 3.0 the size
report of R18 was the reason for the area recovery, and the RTL is frozen at
commit bfe12dd, with the outline above. Of the RTL, only comments changed
after commit 4466c08, and synthesis gives the same netlist byte for byte. Later RTL changes need a reason from
a report, a review or a failing test. For release 3.2 the review's DR-51
(no metal-only fix possible) was the reason for the revision wrapper of
IDCODE (commit 8837a66), with the outline unchanged.

Floorplan
---------

The eight 256x16 RAMs sit in two bands on the core's north and south edges,
four in each. A band is two rows of two macros. The macro's signal pins all
lie on one long edge, so the outer row faces inward and the inner row is
mirrored to face it, and both pin edges face one 120 um channel, which holds
the band's write registers, capture flops and collars. Band macros keep
40 um from the core's west and east edges so that the rx and tx pads beside
them can route past. The north band's gap is in its middle, for the clock
trunk from the ``clk`` pad. The south band's gap is at its west end and takes
the SPI, TAP and test signals, because the decision RAM sits above the band's
east part. The two macros of each south row stand 30 um apart, so that a
whole TopMetal1 strap fits between them. In release 2.0 they stood 20 um
apart, and the strap there crossed a macro edge, where the via arrays of the
two macros' grids overlapped under it.

The 256x32 decision RAM lies flat (MX) along the middle band's south edge,
east of center, with its pins facing north to the ACS. Turned upright, its
Metal4 supply pins would run horizontally and no Metal5 strap could cross
them. The traceback sits at its pins. The rx capture flops and the FIFO's
write side sit in a region on the west edge beside the middle band, and the
output registers and the ``tx_clk`` generator in a region on the east edge.

Macros keep a 40 um halo on their sides without pins and 10 um on the pin
edge, so that the capture flops sit at the DOUT pins and the channel keeps
100 um of rows.

The grid has a core ring on TopMetal1 and TopMetal2 fed by the five VDD and
five VSS pads on the north and south sides, 10 um TopMetal1 and TopMetal2
straps at a 100 um pitch, Metal1 rails, and 3 um Metal5 straps at a 20 um
pitch over each macro, which cross its Metal4 supply pins and join
TopMetal1. Signals route on Metal1 to Metal5.

Spare cells stand in clusters over the rows, and the revision tie cells
beside the TAP's IDCODE register (ECO resources).

ECO resources
-------------

A production block must be fixable after tapeout by a change of the metal
masks alone. From release 3.2 the core therefore carries clusters of spare
cells spread over the standard-cell rows, and the version field of IDCODE
comes from tie cells that a metal change can reconnect. The function is
unchanged by either.

Spare clusters
~~~~~~~~~~~~~~

Every cluster holds the same thirteen cells, chosen for what a metal-only
fix usually needs: a register, the basic gates, a selector, a complex gate, a
parity gate, a strong buffer for a long net, a delay cell for hold on a new
path, an antenna diode for a long new wire, and constants.

==========  ======================  =====  ==========================
Kind        Cell                    Count  Inputs tied to
==========  ======================  =====  ==========================
dff         sg13g2_sdfrbpq_1        1      low0 (D, SCD, SCE, CLK,
                                           RESET_B)
nand        sg13g2_nand2_1          1      low0 (A), high0 (B)
nor         sg13g2_nor2_1           1      high0
inv         sg13g2_inv_1            1      low0
mux         sg13g2_mux2_1           1      high0
ao          sg13g2_a21o_1           1      low1
xor         sg13g2_xor2_1           1      low1
dly         sg13g2_dlygate4sd3_1    1      low1
ant         sg13g2_antennanp        1      low1
buf         sg13g2_buf_8            1      low0
tielo0      sg13g2_tielo            1      drives low0 (8 loads)
tiehi0      sg13g2_tiehi            1      drives high0 (6 loads)
tielo1      sg13g2_tielo            1      drives low1 (7 loads)
==========  ======================  =====  ==========================

Each tie drives at most eight inputs, the library's fanout limit, so the
tie-high and the second tie-low keep two loads and one load free for the
constants of a fix. Every output is left open. The spare register is held
in reset with its clock tied low, so its output is a steady 0, and it is
in no scan chain. A fix that uses it disconnects ``RESET_B`` and ``CLK``
from ``low0``. The router mends antennas by inserting diodes, which a
metal-only fix cannot do, so a fix mends an antenna on a new wire by a
layer change or with its cluster's diode.

Budget and reach
~~~~~~~~~~~~~~~~

The spares must reach every row position within 150 um (Manhattan), and
must stay near 1% of the logic cells and under 2% of them. The
specification allows at most 35,200 logic cells, counted without buffers
and ties (Size and outline). Release 3.2's netlist has 34,574 by the
sign-off count, so 626 logic cells are left, and 2% of the logic is 691
cells. A cluster has nine cells that we count as logic, one buffer and
three ties. The delay cell and the diode are counted with the logic, although
neither is a gate, so that the cap holds however they are classed. The 1%
and 2% are taken on the same count, so 531 spare cells against 691. With
the buffers and ties every spare cell together is 2.22% of the logic.

The clusters sit on a staggered lattice. Its rows lie 39 cell rows
(147.42 um) apart, its points 614 sites (294.72 um) apart along a row, and
every other row is shifted by half a pitch, with the first column 73.92 um
west of the core. Every point of the core then lies within 147.4 um of a
lattice point, which leaves 2.6 um of the 150 um for the width of a
cluster and for snapping it to the rows and sites.

A lattice point that reaches no free row position is dropped. One that
falls on a macro, a halo or outside the core moves to the nearest two free
rows. The gaps that such moves leave are filled by extra clusters, each
placed where, once legalized, it reaches the most uncovered row positions.
A cluster whose every row position is also reached by another one is then
taken out again. Four more clusters go where a fix is likeliest, at the
centre of these units after a trial placement on wire length alone:

======  ================================  ==================================
Name    Area                              Cells that set the centre
======  ================================  ==================================
spi     SPI register file                 ``u_csr``, ``u_spi_slave``
tap     TAP and BIST controller           ``u_jtag_tap``, ``u_mbist``
dfe     DFE adaptation control            ``u_dfe.g_tap*``,
                                          ``u_dfe.symbol_count``
format  demapper output formatting        ``u_demapper``, ``u_tx_out``
======  ================================  ==================================

On release 3.2's floorplan this gives 59 clusters, 51 on the lattice, 4 at
the hot spots and 4 in gaps (7 were taken out again). Each cluster's two
rows are 25.92 um long, so its centre stays on its lattice point, and no
free row site lies farther than 149.25 um from a cluster's centre.

==================================================  ======  ==============
Count                                               Cells   Share of logic
==================================================  ======  ==============
spare cells                                         767     2.22%
spare cells counted as logic (without the buffers   531     1.54%
and ties)
logic cells with the spares                         35,105  (cap 35,200)
all cells with the spares, buffers and ties of      35,341
the spares included
==================================================  ======  ==============

The cap holds on the specification's count. Counted with the spares' own
buffers and ties it would be 141 cells over. A reach of 175 um would need
47 clusters and stay under the cap either way, but the 150 um reach was
kept. These figures come from the plan check (``make spares-check``) on the
synthesized netlist of release 3.3, whose sign-off count is 34,574 logic
cells.

No cluster lies in a macro halo or outside the core, because the halos are
hard blockages and the pad ring lies outside the core.

Placement and names
~~~~~~~~~~~~~~~~~~~

The clusters are inserted after the power grid and before the timing-driven
placement, placed on two abutting rows, fixed, and marked untouchable, so
repair, resizing and filler insertion leave them as they are. The cell
table of each run counts them apart from the logic.

A cluster is named after its lattice slot, ``spare_rRR_cCC``, where ``RR``
counts lattice rows of 147.42 um up from the core's bottom edge and ``CC``
counts half pitches of 147.36 um east from 73.92 um west of the core's left
edge. Hot-spot clusters add ``_h`` and gap clusters ``_g`` to the name of
their nearest slot. A cell is named ``CLUSTER_KINDn`` (for example
``spare_r04_c02_nand0`` or ``spare_r04_c02_dly0``), and the tie nets
``CLUSTER_low0``, ``CLUSTER_high0`` and ``CLUSTER_low1``. An ECO script
finds the nearest spare of a kind by matching ``spare_*_KIND*`` and sorting
by distance from the net to be fixed.

Revision bits
~~~~~~~~~~~~~

IDCODE bits 31 to 28 come from the ``revision`` module inside the TAP. For
each bit it has a tie-high and a tie-low cell, both kept by synthesis. The
bit reads the one that gives the release's value, 0x1, and the other's
output stays open.

=====  ==========  =====  ==================
Bit    IDCODE bit  Value  Read from
=====  ==========  =====  ==================
0      28          1      ``g_bit[0].u_high``
1      29          0      ``g_bit[1].u_low``
2      30          0      ``g_bit[2].u_low``
3      31          0      ``g_bit[3].u_low``
=====  ==========  =====  ==================

Each bit's tie pair stands at its IDCODE register. The register bit
(``dr_shift[28]`` to ``dr_shift[31]``) and the cell that reads the tie sit
side by side in one row, and the tie-high stands right above the reading
cell and the tie-low right below it, with their outputs on the Metal2 track
of the reading pin. The four bits stand side by side at the centre of
``u_jtag_tap.dr_shift`` after the trial placement, with no track under a
TopMetal1 strap, whose via stacks block Metal2 at the rails. Every one of
these cells is fixed under a soft placement blockage that it fills, so no
other cell can be placed there, and the reading cell and the ties are
marked untouchable. A Metal2 obstruction keeps the open tie's half of the
track free of other wires.

The read tie joins the reading pin by one vertical Metal2 wire of about
4.6 um with a Via1 at each end. A metal revision flips a bit by moving the
via from one tie's output to the other's and the wire to the other half of
the track, so it changes Via1 and Metal2 only. The vias' Metal1 pads lie
inside the pins and leave Metal1 as it was. The trial ECO on this
arrangement routed each moved bit anew over 2.7 or 3.2 um of Metal2 in run
R32, against about 290 um in run R26.

Release 3.2 reads 0x10A7C001 as before. A netlist check fails if a bit no longer reaches its
IDCODE register from its tie cell, which is what folding the constant
would leave.

Sign-off
--------

The chip is implemented flat, as one level, so there are no partition
budgets and timing across levels does not apply. The sign-off command judges
the single level ``oyonnax`` in the five modes at the slow and fast corners
(with the slow one for power, as the limits set it). The project's own scripts cover what it
does not measure: the scan shift through all eight chains on the final
netlist from the pads, with every captured bit checked, the scan enable of
every scan flop and clock gate held low while ``test_mode`` is low, a
four-state simulation in which no control output is
unknown after reset in functional and test mode, the SRAM capture flops'
read data and bypass in every mode on the RTL from the pads, the chain list
against the stitch rules, memory BIST through the TAP
on the final netlist from random memory contents, the supply current density
at 1.25 times the sign-off power against 70% of the technology LEF's DC
limit, and the floorplan and scan targets.

Peak power is the larger of two sign-off power runs on the final layout: the
adapting 128-QAM workload and BIST with all eighteen ports busy. The IR-drop
limit is 1.6% per rail at peak power, which is 2% at 1.25 times peak, since
static drop is linear in current.

