R20: area study of release 3.0
==============================

Release 3.0 keeps the function of release 2.0 (commit 7a8092b, signed off in
R19) in fewer cells. The requirements ask for about 32,000 instances, and the
target is at most 35,200 logic cells (10% over) in sign-off's count of the
final netlist. Release 2.0 had 41,749 from synthesis (R18) and 41,674 in
sign-off's count (R19).

R20 is the set of synthesis runs of this area recovery, made in the
development tree at the slow corner with the register names kept. Each
netlist is named by the commit its RTL came from, with the difference where
it is no commit's. The RTL copies that were synthesized differ from their
commits in comments only, and in the runs of 4466c08 also by an unused
``bm_valid`` input of ``best_state``. The netlist
that the committed RTL and settings give (3bfc735) is byte for byte the one
of the development copy. The R18 netlist below is the one of R19's release
run, also byte for byte.

With the committed settings the design synthesizes to 34,520 logic cells,
under the target of 35,200. Sign-off's count of the final netlist comes from
the layout run and is not part of R20.

How the cells are counted
-------------------------

A logic cell is any instance but a buffer or a tie cell, so the 68 pads, the
nine SRAM macros and the two traceback clock gates count, as in synthesis's
own count by unit. ``make area-study`` prints the tables of this record for
``build/flow/synth/oyonnax.v`` (``scripts/area_study.py``). It takes the
areas from the slow Liberty files, and it fails on an unreadable netlist, a
line it cannot parse, a cell master that no library holds or a count by unit
that differs from synthesis's ``cells_by_unit.txt``. It agreed with
``cells_by_unit.txt`` on every netlist of this record, and its sum of the
Liberty areas lay within 0.02 um2 of synthesis's own total on each.
``make area-study-bad`` gives it a netlist with an unknown master and a count
by unit that is one cell off, and both fail.

A cell with a made-up name counts for the nearest named cell that it feeds,
and a tie goes to the first name in sorted order, exactly as synthesis
breaks it. The same search splits a unit by register group (a register's
name without bit indices and suffix). Logic shared by several registers
counts once, for the one that the search reaches first, so a group's figure
shows where the logic ends, not what that register alone costs.

Size by unit
------------

The plan's estimates at four taps (Oyonnax-TCM architecture, Units) against
release 2.0 and the committed release 3.0.

================================================  ======  ======  ======
Unit                                              Plan    R18     R20
================================================  ======  ======  ======
rx capture and FIFO (``u_rx_fifo``)               700     756     760
DFE (``u_dfe``)                                   5,200   10,011  9,555
branch metrics (``u_bmu``)                        3,000   9,662   6,546
add-compare-select (``u_acs``)                    6,000   10,274  9,438
best state (``u_best_state``)                     3,500   4,696   1,971
traceback (``u_traceback``)                       2,800   2,860   2,799
demapper (``u_demapper``)                         800     73      69
output (``u_tx_out``)                             300     60      60
SPI and registers (``u_spi_slave``, ``u_csr``)    2,500   813     805
TAP (``u_jtag_tap``)                              600     209     202
memory BIST (``u_mbist`` and the collars)         3,500   819     773
memory wrappers (``u_dec_ram``, ``u_unc_ram_*``)          1,420   1,446
pads, reset synchronizers, other                          96      96
total                                             28,900  41,749  34,520
================================================  ======  ======  ======

The datapath holds the excess. The DFE costs about 2,200 cells a tap where
the plan had 1,000 (as R2 found), the branch metrics three times their
estimate and the ACS 1.7 times. The control and test logic came in far
under the plan, so only the datapath can give back cells.

Cells by kind
-------------

=========================  ======  =========  ======  =========
Kind                       R18     R18 um2    R20     R20 um2
=========================  ======  =========  ======  =========
flops                      4,412   216,492    4,177   204,976
XOR, XNOR                  4,078   59,193     3,838   55,709
multiplexers, AND-OR       7,003   83,808     4,236   47,714
inverters                  5,589   32,089     3,751   21,203
other gates                20,588  180,322    18,439  161,429
clock gates                2       62         2       62
pads                       68      979,200    68      979,200
SRAM macros                9       556,431    9       556,431
logic cells                41,749  2,107,597  34,520  2,026,725
buffers and ties           2,126   19,951     933     8,702
=========================  ======  =========  ======  =========

Multiplexers and AND-OR cells are ``mux2``, ``a22oi`` and ``a221oi``.
Without pads and macros the standard cells cover 591,918 um2 in R18 and
499,796 um2 in R20. The flops are about a tenth of the cells but 37% of that
area in R18 (41% in R20), and the selection logic lost the most.

Where the cells are
-------------------

The largest register groups of R18's netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - Flops
     - Cells
     - Structure
   * - ``u_acs``
     - ``middle_low``, ``middle_high``
     - 576
     - 8,029
     - 64 additions of 18 bits and the 32 first comparisons (S3)
   * - ``u_acs``
     - ``sm``
     - 288
     - 1,416
     - 16 second comparisons and the selection (S4), 48 comparisons in all
   * - ``u_bmu``
     - ``unc``
     - 128
     - 2,840
     - sixteen point-index circuits for the uncoded words
   * - ``u_bmu``
     - ``bm``
     - 112
     - 2,582
     - the eight 4D metrics as the lesser of two sums (S2)
   * - ``u_bmu``
     - ``bm_points``
     - 192
     - 1,126
     - each 4D subset's four coordinates, held from S2
   * - ``u_best_state``
     - ``best``
     - 4
     - 2,828
     - 120 all-pairs comparators and the one-hot vector (S5)
   * - ``u_best_state``
     - ``points``, ``dec_*``
     - 216
     - 1,207
     - a copy of the points and sixteen per-state lookups
   * - ``u_dfe``
     - ``further_*``, ``partial_*``, ``y_*``
     - 104
     - 7,558
     - sixteen 12 x 6 products and the 21-bit sums, with the subtraction
       and saturation in S0
   * - ``u_traceback``
     - ``bank.entry``
     - 576
     - 1,829
     - the two LIFO banks of 96 steps

Changes
-------

The five changes are listed by expected saving. The estimates come from
R18's register groups. The measured saving compares single-seed netlists at
the area goal (see the next section), as the total and in the units that the
change touches.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Measured
     - ACS recursion and DFE loop
     - Equality with release 2.0
   * - a. Synthesis for area at high effort, four seeds (3bfc735)
     - not estimated
     - 2,127 on 7a8092b with one seed, and 234 more from four seeds on
       4466c08
     - no RTL change
     - no RTL change, so equivalence of the netlist with the RTL
   * - b. Eight 2D points at S2 and uncoded indices on those eight
       (4466c08)
     - about 2,500 (half of the 16 index circuits, 176 flops, 4 lookups
       instead of 16, and the enables of 232 bits)
     - 1,900, of which ``u_bmu`` 1,141 and ``u_best_state`` 1,420
     - off the ACS recursion. The index circuits work a cycle after S2,
       off the loop, and the lookup moves into S5 beside the comparison
       of the group winners
     - registers change, so the model and the locked bench on every
       vector, and the unit tests against release 2.0's modules
   * - c. Grouped best-state search (bbbb59f)
     - about 2,100 (30 of 120 comparators)
     - 677, of which ``u_best_state`` 659
     - S5 gains a 4-way selection and a second comparison in its one
       cycle, and the loop keeps its six registers
     - same registers, but the two searches agree only while the metrics
       spread less than 2^16, so the bound, the model's assertions, the
       bench and the unit tests
   * - d. Metrics of 17 bits instead of 18 (bbbb59f)
     - about 700 (one bit in 18 of the metric path)
     - 677, of which ``u_acs`` 599 and ``u_best_state`` 164
     - S3 and S4 add and compare one bit less
     - the model with metrics modulo 2^17 and both bounds asserted on
       every step, the bench, and the ACS unit test against release 2.0
       modulo 2^17
   * - e. No enables where the source holds (4466c08)
     - about 700 (one multiplexer a bit on the 701 bits of the ACS middle
       and S1 registers)
     - 1,614, of which ``u_acs`` 166 and ``u_bmu`` 712. On 7a8092b the
       ACS middle enables alone gave 101 in ``u_acs``
     - none
     - the bench and the model

The balanced goal left the slowest units equally near the clock. In R18's
placed timing the worst endpoints of ``u_acs`` (middle registers),
``u_best_state`` (``best_metric``) and ``u_bmu`` (``bm_points``) lay between
+0.29 and +0.38 ns. No unit has slack to give that another lacks, and
settings by unit would need units built apart, which the DFE loop through
four units of the flat design rules out. One setting therefore serves the
whole design. With four seeds, synthesis keeps the netlist that its own
estimate rates best, which need not have the fewest cells.

Change b was first synthesized together with the enables of the best-state
points and the uncoded words (232 bits), so its measured saving includes
theirs. In that unit pair the estimate and the measurement agree (2,561
against about 2,500), while the untouched units grew by 661 in the same
draw.

Change c saved a third of its estimate. In ``u_best_state`` the group
``best`` lost 1,446 cells, but the groups of the tentative decisions gained
752. Change e saved far less in ``u_acs`` than one multiplexer a bit,
because synthesis had already merged most enables into the selection ahead
of each register. Of its total of 1,614, 736 came from units that it does
not touch, as the next section explains.

The metric bound behind c and d is the following. A branch metric is at most
4 x 63^2 = 15,876, and any state is reached from any other in three steps.
The state metrics of a step therefore spread by at most 3 x 15,876 = 47,628,
and the four candidates of a state by at most 4 x 15,876 = 63,504, below
2^16 = 65,536, so the sign of a 17-bit difference orders them. The best
metric grows by 0 to 15,876 a step, so its growth is the same modulo 2^17 as
modulo 2^18. Sixteen bits would not do, since 63,504 is more than 2^15.

Count after each change
-----------------------

Logic cells by unit, at the area goal and high effort unless the settings
say otherwise. "Other" holds the memory wrappers, the BIST, the control
units and the pads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Settings
     - u_dfe
     - u_bmu
     - u_acs
     - u_best_state
     - u_traceback
     - other
     - total
   * - 7a8092b (R18)
     - balanced goal
     - 10,011
     - 9,662
     - 10,274
     - 4,696
     - 2,860
     - 4,246
     - 41,749
   * - 7a8092b
     - one seed
     - 9,468
     - 8,447
     - 10,223
     - 4,463
     - 2,798
     - 4,223
     - 39,622
   * - bbbb59f with 18-bit metrics
     - one seed
     - 9,469
     - 8,475
     - 10,202
     - 3,804
     - 2,809
     - 4,186
     - 38,945
   * - bbbb59f
     - one seed
     - 9,494
     - 8,569
     - 9,603
     - 3,640
     - 2,792
     - 4,170
     - 38,268
   * - 4466c08 with the ACS middle and S1 enables
     - one seed
     - 9,958
     - 7,428
     - 9,716
     - 2,220
     - 2,800
     - 4,246
     - 36,368
   * - 4466c08 with the S1 enables
     - one seed
     - 9,420
     - 6,986
     - 9,505
     - 1,973
     - 2,804
     - 4,175
     - 34,863
   * - 4466c08
     - one seed
     - 9,528
     - 6,716
     - 9,550
     - 1,979
     - 2,798
     - 4,183
     - 34,754
   * - 4466c08 (3bfc735)
     - four seeds
     - 9,555
     - 6,546
     - 9,438
     - 1,971
     - 2,799
     - 4,211
     - 34,520

The draw of a single seed moves a unit by a few hundred cells without any
RTL change in it. Over these runs ``u_dfe`` went from 9,420 to 9,958, and
no run changed the DFE. The same RTL gave 34,754 with one seed and 34,520
with four (0.7%), and 4466c08 with the ACS middle and S1 enables gave 36,368
with one seed and 34,957 with four (3.9%). A row's saving is therefore only
roughly that of its change, and the counts of the units that a change
touches are the better measure.

::

  build/flow/synth/oyonnax.v: 35,453 cells, 34,520 logic cells (without buffers and ties), 2,035,427 um2
  u_acs: 9,438 logic cells in 8 groups
    group                                 flops   logic   cells
    middle_high                             272   3,438   3,710
    middle_low                              272   3,386   3,658
    sm                                      272   1,335   1,607

Tried and not taken
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Reason
   * - Booth-recoded DFE products, on bbbb59f
     - ``u_dfe`` 9,552 against 9,494
     - no saving, since synthesis already plans the products
   * - DFE products at their natural width, on bbbb59f
     - the same netlist as bbbb59f's, byte for byte
     - no change
   * - Clock gating by synthesis, on 7a8092b (balanced goal), with the
       registers kept and with them free
     - no clock gate in either run, and the netlists equal those without
       gating
     - synthesis found no enable that it could turn into a gate
   * - Register policy free, on 7a8092b (balanced goal)
     - 41,070 against 41,749 (1.6% less), 4,141 flops against 4,412
     - registers that are joined or dropped no longer pair by name with the
       RTL, which sign-off's rtl check needs

These were considered and not synthesized:

* ACS sharing across the two cycles of a step. A whole ACS of eight states
  a cycle adds a comparison and a selection to S3, about 2 ns by estimate,
  where R18's routed S3 path had +0.707 ns. An update in place would need a
  permutation of the metric slots or a buffer of eight metrics.
* A complex product of three multiplications. It needs a 7-bit sum of the
  newest decision's parts ahead of the tap-7 product in S0, on the DFE loop.
* The traceback LIFO as an addressed file. Its 96-way read multiplexer would
  cost about as much as the shift multiplexers that it replaces.
* Five and six taps. Four is the fewest that the requirements accept, and at
  four taps the count already lies above the planned 32,000, so more taps
  would only move it further away.

What was not run
----------------

R20 holds synthesis only. No layout belongs to it, so neither sign-off's
count of the final netlist nor any timing after placement is known from it. Synthesis's
own estimate of the layout misses the 7.27 ns clock by 0.16 ns on R18's
netlist, which met the clock with +0.707 ns after routing, and by 0.15 ns on
R20's. On both its worst path is the reset input to
``u_jtag_tap.bist_run``, so it says nothing about S3 or S5. Whether the area
goal and changes b and c cost slack in the loops is left to the layout run.

The bench, the model checks, the unit tests and the equivalence check of
the placed netlist named under Changes belong to the commits and to CI, and
R20 did not run them. Synthesis's own check proved each of its steps for
every netlist at the area goal.

With no enable, the ACS middle registers also take, in the cycle after S4,
the sums of the new state metrics and the old branch metrics whenever the
next step does not follow at once. S4 never reads those values, so the
outputs stay the same, but these 576 flops can now change twice a step
where they changed once. No power run was made, so the cost is not known.
The other registers of change e only see sources that hold between steps.

The options of the two clock-gating runs were not kept with them, so that
result rests on synthesis's report alone.
