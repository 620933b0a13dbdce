R25: spare clusters and revision bits, development of release 3.2
==================================================================

Release 3.1 had no spare cells, and its IDCODE version field was a constant
folded into the TAP logic, so no metal revision could fix or mark it. This
run plans and builds both on release 3.1's outline and pads, with the
function unchanged (specification, ECO resources), and closes release 3.1's
open review points. The figures of the layout come from ``make signoff`` on
the working tree of commit 521db10; no later commit changes an input of
the layout or of sign-off. The hand-off, BIST and strict SRAM runs used
release 3.1's views (R24), as each section says.

RTL
---

``rtl/revision.sv`` gives each of IDCODE bits 31 to 28 a tie-high and a
tie-low cell, both kept, and the bit reads the one that gives 0x1. Without
the keep attribute synthesis removed the unused cell of each pair, and with
it all eight stay, and each read cell's output reaches the capture logic of
its ``dr_shift`` bit instead of a folded constant. The locked bench, its
coverage and the lock pass at RTL (``signoff run --only
lock,design,bench,coverage``: 4 passed). The TAP and core unit benches
needed the new file and the kit's cell models (``make units units-bad``,
1 min). Synthesis then counted 34,649 logic cells against R24's 34,369,
though the change itself adds none: the best of four seeds moved every
unit (``u_bmu`` +206, ``u_best_state`` -47). Sign-off counts 34,574.

Spare stage
-----------

A trial placement on wire length alone (``flow/spare_sites.tcl``) gives the
centres of the four hot spots and of ``dr_shift``. ``flow/spares.tcl`` then
places the clusters on the staggered lattice of the plan, moves lattice
points off the macros and halos, fills the gaps that the moves leave,
takes out clusters that add no reach, and adds the hot-spot clusters. Four
faults of the first versions were found on the way:

* The first lattice started its odd rows 150 um inside the core, which left
  the west edge out of reach, and the 150 um pitch put the cluster centres
  up to 1.9 um off the lattice by row snapping, so 26 gap clusters were
  added (86 in all). The lattice now starts 73.92 um west of the core, and
  its pitches are whole rows and sites with 147.4 um of nominal reach.
* The macro halos are hard placement blockages over rows that stay whole,
  and the first stage counted only the rows, so 273 spare cells landed in
  halos and detailed placement refused them (DPL-0033). Blockages now
  count as taken.
* The gap fill put each new cluster at the worst row position. Where no
  cluster fitted near it, the cluster landed far away and the loop filled
  rows elsewhere until none was free. A gap cluster now goes, once
  legalized, where it reaches the most uncovered positions, and the stage
  fails if no cluster can reach one.
* The reach was sampled every 5 um, which missed the last free sites before
  a halo. The plan check (``make spares-check``) found three of them 150.4
  to 150.8 um from the nearest cluster. The stage now measures every free
  site, as the check does. Taking a lattice cluster out also removed a gap
  cluster whose name began with the same slot, which left 638 cells in 59
  clusters until clusters were taken out by their own names.

The result is 59 clusters, 51 on the lattice, 4 at the hot spots and 4 in
gaps (7 taken out), 649 cells, worst reach 149.4 um. A reach of 175 um gave
47 clusters (517 cells), and 150 um on the first lattice 75 clusters (825
cells), which led to the budget figures of the specification.

::

  spares: 59 clusters (51 on the lattice, 4 at hot spots, 4 in gaps), 649 cells, all FIXED on two abutting rows, inputs on their tie nets, outputs open, none in scan_chains.txt
  spares: worst reach 149.37 um (limit 150.0 um), from spare_r09_c04_g to x 958.80 um in the row at 1765.26 um, over 612355 row sites clear of 9 placement blockages
  spares: 34574 logic cells by sign-off and 413 spare logic cells (without buffers and ties), 34987 of at most 35200; 35223 with every spare cell
  spares: revision tie pairs of bits 0 to 3 FIXED and abutting in the row at 941.22 um, x 551.52 to 566.88 um
  revision: IDCODE version field 0x1 from its tie cells in build/flow/final/oyonnax.v, the other tie of each bit open

The spare flops' clocks are tied, so the CI design check listed their 59
clock pins as unclocked, and the floorplan check counted them as scan flops
off the chains with 59 more scan-enable nets. Both now count a flop whose
clock a tie cell holds apart, and the floorplan check fails if such a flop's
scan enable is not tied. The scan stitch leaves such flops out. Sign-off's
constrained, structure and electrical checks passed with them as they are.
The plan check and the revision netlist check (``make spares-check
revision-check``) and their 15 bad inputs run in ``make signoff``.

Closure
-------

``make signoff`` gave SIGNOFF PASS, 29 passed (42 min). The layout routed
with 0 violations and 0 antenna findings, DRC 0 (the 878 Pad.fR markers
inside the pads, as in R12), LVS 25 of 25, 2.31 m of wire. The mutant check
drew the four survivors of R24. Equivalence of the final netlist with the
RTL passed in sign-off with ``test_mode`` low, and the placed netlist's
equivalence in ``make equivalence``. No exception was added (33 and 3).

=======  ========  =====  ============  ==========================================================
Modes    Corner    Check  R24 -> R25    R25 path
=======  ========  =====  ============  ==========================================================
func,    slow      setup  +0.485 ->     ``u_core.u_bmu.bm[15]`` to ``u_core.u_acs.middle_low[12][4]``
mbist                     +0.400
func,    slow      hold   +0.303 ->     ``scan_head_6/Q`` to ``scan_lockup_6_6/D``
mbist                     +0.358
func,    typ       setup  +1.524 ->     ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo_oe/SCD``
mbist                     +1.542
func,    typ       hold   +0.201 ->     ``scan_head_6/Q`` to ``scan_lockup_6_6/D``
mbist                     +0.202
func,    fast      setup  +1.878 ->     ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo_oe/SCD``
mbist                     +1.889
func,    fast      hold   +0.106 ->     ``scan_head_6/Q`` to ``scan_lockup_6_6/D``
mbist                     +0.116
shift,   slow      setup  +9.672 ->     ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo_oe/SCD``
capture                   +9.709
shift,   slow      hold   +0.303 ->     ``scan_head_6/Q`` to ``scan_lockup_6_6/D``
capture                   +0.358
shift,   typ       setup  +9.745 ->     ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo_oe/SCD``
capture                   +9.765
shift,   typ       hold   +0.201 ->     ``scan_head_6/Q`` to ``scan_lockup_6_6/D``
capture                   +0.202
shift,   fast      setup  +9.780 ->     ``rx_q[3]`` to ``u_core.u_jtag_tap.tdo_oe/SCD``
capture                   +9.793
shift,   fast      hold   +0.106 ->     ``scan_head_6/Q`` to ``scan_lockup_6_6/D``
capture                   +0.116
=======  ========  =====  ============  ==========================================================

The worst setup path moved from the best-state search to the ACS, 85 ps
closer to the clock, since synthesis built a new netlist. It still has
0.400 ns. Sign-off's figure ``setup_slack_shift`` reads 6.530 ns (R24
7.483 ns), which is the recovery of ``rst_n`` at ``tdo_oe``'s reset in the
scan modes, not a setup path.

Size, utilization, power
------------------------

=================  ======  ======
Unit               R24     R25
=================  ======  ======
u_dfe              9,534   9,589
u_acs              9,352   9,417
u_bmu              6,442   6,648
u_best_state       2,018   1,971
u_traceback        2,795   2,802
rest               4,228   4,222
total (synthesis)  34,369  34,649
sign-off count     34,294  34,574
spare cells                649 (413 logic)
=================  ======  ======

The spares stand apart from the logic: sign-off counts the synthesized
netlist, and the spares come with the layout. With the spare logic cells
the count is 34,987 of at most 35,200, and 35,223 with the spares' buffers
and ties as well.

=======================================================  =========  ========
Figure                                                   R24        R25
=======================================================  =========  ========
floorplan utilization, without the spares                55.96%     56.14%
floorplan utilization, with the spares (10,277 um2)                 56.68%
routed utilization                                       63.1%      63.55%
power, workload                                          66.10 mW   66.53 mW
static drop, workload                                    0.489%     0.497%
power, BIST alone                                        51.21 mW   51.49 mW
static drop, BIST alone                                  0.533%     0.533%
current density, worst wire and via (BIST alone)         17.3%,     20.8%,
                                                         2.5%       2.5%
current density, worst wire and via (workload)           14.3%,     18.6%,
                                                         2.0%       2.0%
sustained rate                                           99.97      99.97
                                                         Mbaud      Mbaud
=======================================================  =========  ========

The spares draw leakage only and do not switch, so the power rises with
the new netlist, not with them.

Pattern generation with the spare cells
---------------------------------------

Release 3.2's layout adds 59 spare clusters (649 cells) and the eight
revision tie cells of IDCODE's version field. The spare register of each
cluster is a scan flop with D, SCD, SCE, CLK and RESET_B on the cluster's
tie-low net, its Q open, and it is in no chain. The pattern generator,
the chain order check and the scan enable check all took every scan flop
for a chain element, so each of them stopped on the new netlist::

  atpg: FAIL: spare_r00_c00_tielo0 (sg13g2_tielo) on a clock path is not a buffer, an inverter or a clock gate
  chain order: 59 scan flops are on no chain, the first spare_r00_c00_dff0
  scan enable: FAIL: 4253 scan flops with an SCE pin, expected 4194


A scan flop may now stay out of the chains only where both its CLK and
its RESET_B are driven by tie cells. Such a flop never samples, so the
model gives it no next state: its Q is RESET_B and a power-up level (a
steady 0 with the reset tied low), and D, SCD, SCE and CLK end in a node
that feeds nothing. The decision is made on the connections, not on the
instance names, and a flop in no chain whose clock or reset is driven
otherwise still fails in the model, in the scan capture check and in the
chain order check. The scan enable check leaves the held flops out of its
list, so its count of 4194 chained flops stands.

The fault list's rules and the coverage formula are unchanged. Every
spare fault falls in UT or UU by the existing structural rules, and the
coverage report counts the spare cells (found by structure: inputs from
tie cells alone, outputs open) and the revision ties in a table of its
own. A few checks needed a fix to read an open output at all (the fault
netlist for the sampled simulation, the SRAM boundary placement), and one
bad input of the scan flush check depended on chain 6 holding a read
select, which the new stitch no longer gives.


The generator ran on the first final netlist of this run (sha256
fe515f31..., before the spare stage measured every site) with seed 1 at 4
threads. The release run generates the set again on the final layout::

  faults 298154 uncollapsed, 209644 collapsed
  class DT 202398
  class UT 3207
  class UU 2374
  test coverage 99.41%
  group cells uncollapsed collapsed DT UT UU UR AU AB ND
  spare_cells 649 3540 3009 0 1829 1711 0 0 0 0
  revision_ties 8 16 16 4 8 4 0 0 0 0

===========================  =============  ==================
Figure                       R24 (3.1)      3.2 with spares
===========================  =============  ==================
collapsed faults             205,733        209,644
UT / UU                      1,732 / 836    3,207 / 2,374
DT                           201,549        202,398
AU / ND                      1,197 / 11     1,192 / 13
test coverage                99.40%         99.41%
fault coverage               97.97%         96.54%
patterns (memory)            2,039 (253)    2,140 (285)
test time at 40 ns           43.157 ms      45.209 ms
run time                     1,430 s, 8     2,519 s, 4 threads
                             threads
===========================  =============  ==================

Each cluster adds 60 faults in 51 collapsed classes, all untestable by
structure (1,475 of the 3,009 spare classes are UT and 1,534 UU). Without
them the UT count is R24's 1,732 again. The fault coverage falls only
because those classes stay in its denominator, and the test coverage
excludes them. Of the revision ties' 16 faults, the four that turn a read
tie's level are detected through the IDCODE capture, the four that hold
it are UT, and the open ties' faults are UT or UU.

The small generator case now holds a spare cluster and an open tie-high,
with the oracle's answers regenerated (334 faults, 260 classes). Its bad
inputs, the report's spare row with one fault moved from UT to UU and the
spare flop given chain 0's clock or reset, fail as they should. On the
new netlist the scan flush, the scan enable and the four-state output
checks pass, and every bad input of the scan flush check fails, the
clocked spare flop among them::

  scan_flush_clocked: fails as it should:   no check against the cell functions: flop spare_r00_c00_dff0 is in no scan chain, and its CLK or RESET_B is not held by a tie cell

Not run here: the pattern set's simulation on the netlist and the sampled
fault simulations, the BIST netlist runs, and the chain order check inside
the documents' make targets.

On the final netlist of this run (``0c641201``) ``make pattern-set`` gave
99.41% test coverage and 96.55% fault coverage with 2,067 capture patterns,
282 of them memory patterns, in 1,093,806 cycles (43.75 ms), in 1,481 s on
eight threads. ``make patterns-sim`` and ``make patterns-sim-strict`` ran
every pattern of it on the kit's and on the strict SRAM model with 8,662,658
compares and no mismatch, and their bad inputs failed. The release run R27
generates the set again.


Hand-off timing models on sign-off's extraction
-----------------------------------------------

In R24 the hand-off models were characterized on the layout tool's own
extraction, scaled by 1.12 and 0.88 for max and min RC, and that extraction
was also handed off as the SPEF. Its total capacitance lay 2.78% above
sign-off's at every corner, and nearly all of the 42,520 nets differed. The slow
model read the output bus later than sign-off did, and ``tx_data[16]`` fell
outside the read-back's 0.1 ns::

  FAIL slow_1p08V_125C tx_data[16] max arrival: model 19.2571, sign-off 19.1325 ns, +0.1246, outside -0.1 to +0.1 ns

The hand-off now starts sign-off's timing run on the layout first
(``handoff_signoff/timing`` in the build) and characterizes each corner's
model, in a session of its own, on the SPEF that this run extracted for the
corner. It hands off those three files unchanged as ``oyonnax_max.spef``,
``oyonnax_nom.spef`` and ``oyonnax_min.spef``. Sign-off writes max and min
RC as its nominal extraction under a ``*C_UNIT`` of 1.12 and 0.88 pF, and
the layout tool applies that unit. The SPEF read-back no longer allows 4%.
Each file must now be sign-off's file of its corner byte for byte, with the
same nets, every net's capacitance equal and the same total. The tolerances
of the timing read-back are unchanged.

``make handoff handoff-check handoff-check-bad`` ran on a copy of R24's
final layout, GDS, synthesized netlist, reports and pattern set, with the
layout, GDS, netlist and pattern set held by ``-o`` so that nothing upstream
was rebuilt. It took 21 minutes, 17 of them in sign-off's lvs and about 4
in its timing run. Each model took 2 to 3 seconds. Every read-back passed.
The worst differences between the models and sign-off over the 32 port
times of each corner (arrival, required time and ``tx_clk`` latency) and
over the slacks of the fully reported paths were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port time, R24
     - Port time, now
     - Path slack, R24
     - Path slack, now
   * - slow_1p08V_125C
     - +0.1246 (``tx_data[16]`` max arrival)
     - -0.0334 (``tx_data[16]`` min arrival)
     - -0.1475
     - -0.0564
   * - typ_1p20V_25C
     - -0.0435 (``tx_data[0]`` min arrival)
     - +0.0215 (``tx_data[15]`` max arrival)
     - -0.0595
     - -0.0384
   * - fast_1p32V_m40C
     - -0.0323 (``tx_data[0]`` min arrival)
     - -0.0177 (``tx_data[16]`` min arrival)
     - -0.0455
     - -0.0315

No model slack read above sign-off's (at most +0.0000 ns, slow ``jtag_tdo``).
The SPEF read-back gave::

  oyonnax_max.spef: 42520 nets, 380.653715 pF, 1.12000 times nominal; sign-off slow_1p08V_125C: 42520 nets, 380.653715 pF; 0 nets differ; the same file
  oyonnax_nom.spef: 42520 nets, 339.869389 pF, 1.00000 times nominal; sign-off typ_1p20V_25C: 42520 nets, 339.869389 pF; 0 nets differ; the same file
  oyonnax_min.spef: 42520 nets, 299.085062 pF, 0.88000 times nominal; sign-off fast_1p32V_m40C: 42520 nets, 299.085062 pF; 0 nets differ; the same file

All 14 bad inputs failed and named their fault. Two of them are new. A slow
model characterized on the min RC extraction reads the output bus early
(``tx_data[11]`` max arrival -0.2410 ns). The layout tool's own extraction,
offered as the nominal SPEF, has 42,519 of 42,520 nets different from
sign-off's. The old SPEF bad input, the nominal file taken for max RC, now
fails on 42,520 differing nets and no longer on the 4% bound.

The remaining difference comes from the timer and the cell Liberty. Sign-off
times the cells with the ORFS platform's copy of their Liberty (revision
0.1.3), and the models use the kit's (0.1.4). With the platform's copy in
both the model and the board, the worst port-time difference fell to
0.019, 0.010 and 0.007 ns. However, the slow ``jtag_tdo`` max slack then
read 0.019 ns above sign-off's, close to the window's +0.03 ns, so the
models stay on the kit's Liberty.

The run covered only R24's layout. The hand-off on the release 3.2 layout
is still to run. The models still give ``rx_q[3]`` a hold slack of
-1.035 ns at the slow corner, on a check against a ``tck`` falling-edge
register. As in R24, the read-back only holds that figure below the least
slack that sign-off's table of endpoints lists for the pin (0.7054 ns). Its
cause was not investigated.


Test program coverage in two draws
----------------------------------

``make bist-faults`` now runs the memory BIST sequence twice on the 1,059
faults that the scan test leaves at the SRAM boundary: once from the memory
contents of seed 1, as in R24, and once from those of seed 2. Both batches
run on the same netlist copy and fault set, each in its own folder
(``seed_1``, ``seed_2``). A third step reads both batches again, fails
unless the two fault-free rows pass and start from different contents, and
writes a report with each draw's figure and the figures for the faults
detected in every draw and in some draw. On release 3.1's netlist and fault
list, with three simulations at once on one thread each::

  draw seed faults detected not_detected unknown run_time test_program_coverage
  1 1 1059 409 650 0 265s 99.61%
  2 2 1059 409 650 0 290s 99.61%
  detected in every draw: test program coverage (201549 + 409) / 202757 = 99.61%
  detected in some draw: test program coverage (201549 + 409) / 202757 = 99.61%
  rows whose jtag_tdo strobes differ between draws 0 of 1060

The first draw gives R24's verdicts fault for fault, and its netlist copy
and row list are R24's apart from the path in the header line. The second
draw starts from other contents in all nine macros (word 0 of ``u_dec_ram``
is ``2e3dfee6`` in the first and ``38016048`` in the second), yet no strobe
of any row differs. This fits the sequencer: its first March C- element
writes every word, and a passive read in that element is compared only once
the active port has passed its word, so the start contents should never
reach a compared read. We quote the figure of the faults detected in every
draw, 99.61%. Two draws cannot show that it holds for every start.

=================================  ===========  ===============
Figure                             R24          two draws
=================================  ===========  ===============
BIST-detected of 1,059, seed 1     409          409
BIST-detected of 1,059, seed 2     (not run)    409
detected in every draw             (not run)    409
test program coverage              99.61%       99.61%
=================================  ===========  ===============

``make bist-faults-bad`` runs the stuck ``A_DOUT[0]`` fault of
``u_unc_ram_5`` in both draws and requires it detected in each. Two new bad
inputs stop the comparison of draws: one draw given twice (``both ran
memory seed 1``) and a copy of the first draw relabelled as seed 999999
(``start from the same memory contents with seeds 1 and 999999``). The
earlier bad inputs fail as before.

Coverage against R24
~~~~~~~~~~~~~~~~~~~~

``make coverage-compare`` sets the pattern set's coverage report beside
R24's (``tests/fixtures/r24_coverage.rpt``, release 3.1's report with one
header line added) and R19's. The comparison now fails unless each report
adds up: the unit table must sum to the report's fault and class counts,
the causes to its AU, AB and ND faults, and each coverage figure must follow
from its counts. Its bad inputs are R24's report cut in the unit table, cut
before its last cause, and with the ``u_tx_out`` line removed, and each
fails on the sum it breaks. On release 3.1's own report the R24 column and
the run's column are equal in every row.

Not run
~~~~~~~

Both targets ran on release 3.1's outputs only. No draw with all-zero or
all-one contents ran, and no SRAM model that knows faults inside the array.


A strict SRAM model for the pattern simulation
----------------------------------------------

The pattern simulation of release 3.1 built the nine SRAMs from the kit's
model, which gives a known result in several places where the macros'
datasheet gives none (design review, DR-28 and DR-32). The forced-fault
sample had also been relaxed for AU faults after the BIST_BM tie of
``u_dec_ram`` stuck at 0 showed a known bit after ``pattern_1992``
(commit c64e0be). We wrote a stricter model, ran every pattern and the
forced-fault sample on it, and traced the known bit under the kit's model.
Every run took release 3.1's final netlist, chain list, parasitics and
pattern set (``58ac8cb4``) from the R24 build, with the outputs in a build
folder of their own.

The model
~~~~~~~~~

``tests/netlist/sram_strict.sv`` puts the kit's two macro names around a
model of our own. Where the datasheet defines the result it follows the
kit's model: ``BIST_EN`` selects the pins, a write stores the bits whose
``BM`` is 1 and keeps the others, a read or a write-through sets ``DOUT``,
and ``DOUT`` holds in every other cycle. Where the datasheet leaves the
result open, the model gives unknown:

.. list-table::
   :header-rows: 1

   * - Open case
     - Unknown
   * - both ports write one word in one cycle
     - the word
   * - one port reads a word that the other writes in the same cycle
     - the read data
   * - a write at an address with unknown bits
     - every word that the known bits allow
   * - a read at an address with unknown bits
     - the read data
   * - ``MEN``, ``WEN`` or ``REN`` unknown, ``DLY`` not 1, or a clock edge
       from or to an unknown level
     - the word's written bits and the read data
   * - ``MEN`` or ``BIST_MEN`` not 0 in the cycle before or after a
       ``BIST_EN`` change, or ``BIST_EN`` unknown at such an access
     - every word, the port's read data and the other port's read in the
       same cycle
   * - the masked bits of a write-through
     - those bits of the read data

Edges of the two ports less than 2 ns apart count as one cycle. Two reads
of one word are defined. A ``BIST_EN`` change after an access is known only
at the change, so the model makes that access's results unknown then,
before the next edge. The pattern bench still makes every word unknown
where the scan enable falls in test mode (commit 1b01404), and counts the
open cases that the model meets in each capture.

The model keeps the macros' pins, so the simulator annotates the SDF on
the macro instances as it does with the kit's model. The timed sample on
the strict model reads::

  macro shells: 9/9 matched (IOPATH 320 applied, TIMINGCHECK 6740, INTERCONNECT loads 1748)

Its bench, ``tests/netlist/sram_strict_tb.sv``, drives 22 cases on a macro
of each width, 7 defined operations and 15 open cases. The strict model
passes all 44. The kit's model fails 26 of them, 13 open cases on each
width. It already gives unknown for a read at an unknown address and for a
write bit whose mask is unknown. Each of the ten copies of the
model in ``tests/cases/sram_strict/breaks.txt`` leaves one open case known,
and each fails on its case, for example::

  bist_after: fails as it should:   case bist_change_after of RM_IHPSG13_2P_256x16_c2_bm_bist: B_DOUT is ad55, expected unknown in bit 0

Every pattern on the strict model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make patterns-sim-strict`` ran the chain test and all 2,039 capture
patterns on the strict model without a mismatch, so no strobe of the
pattern set rests on a result that the datasheet leaves open. In the
captures the model met 56 reads of a word being written and 20,326
accesses next to a ``BIST_EN`` change, and none of them reached a strobe
that the pattern set compares.

=============================  ==============  ==============
Fault-free run                 kit's model     strict model
=============================  ==============  ==============
cycles                         1,078,935       1,078,935
compares                       8,547,443       8,547,443
mismatches                     0               0
simulation of the whole set    170.1 s         120.3 s
timed sample, slow corner      430.4 s         429.6 s
timed sample, fast corner      432.5 s         431.3 s
=============================  ==============  ==============

The whole set ran in one part on four threads. The last run of the
strict model, on two threads, took 129.6 s, and its figures are the same.
The timed samples (the chain test and 72 patterns, 9 of them memory
patterns) passed at both corners on both models with no timing
violation.

The forced-fault sample
~~~~~~~~~~~~~~~~~~~~~~~

``make patterns-faults-strict`` ran the sample of ``make patterns-faults``
(seed 1, the same 45 faults) on the strict model, where an AU fault may not
mismatch at a known level in any pattern, as before c64e0be. 44 faults
passed. The BIST_BM tie failed exactly as it had under the kit's model::

  45 FAIL u_core.u_dec_ram.u_macro_12119/L_HI sa0 (AU, u_dec_ram): 1 mismatches at a known level, the first at pattern pattern_1993 chain 6 cycle 224 (load_unload, response of pattern_1992, bench cycle 1054204)

The run shows the same 38 unknown strobes besides. ``make patterns-faults``
on the kit's model, with the listing rule, passed 45 of 45. Both samples ran
as two simulations of two threads at a time, in 18 and 20 minutes.

The known bit
~~~~~~~~~~~~~

``make patterns-trace`` runs one pattern on a faulted copy of the netlist
under the kit's model and prints one macro's accesses around the capture::

  make patterns-trace TRACE_FAULT='u_core.u_dec_ram.u_macro_12119/L_HI sa0' TRACE_PATTERN=1992 \
    TRACE_MACRO=u_dec_ram TRACE_BIT=10

  trace u_dec_ram cycle 529 port A: BIST_EN 1, MEN 0 WEN 1 REN 1, address 8e, DIN 1 BM 1, word x, DOUT x
  trace u_dec_ram cycle 531 port A: BIST_EN 1, MEN 1 WEN 1 REN 0, address f7, DIN 1 BM 1, word x, DOUT x
  trace u_dec_ram cycle 531 port B: BIST_EN 1, MEN 1 WEN 1 REN 0, address 77, DIN 1 BM 0, word x, DOUT x
  trace u_dec_ram cycle 532 port A: BIST_EN 1, MEN 1 WEN 0 REN 1, address 77, DIN 0 BM 1, word x, DOUT x
  trace u_dec_ram cycle 532 port B: BIST_EN 1, MEN 1 WEN 1 REN 0, address f7, DIN 0 BM 0, word 1, DOUT x
  trace u_dec_ram cycle 533 port A: BIST_EN 1, MEN 1 WEN 0 REN 1, address f7, DIN 1 BM 1, word 1, DOUT x
  trace u_dec_ram cycle 534 port A: BIST_EN 1, MEN 0 WEN 0 REN 0, address f8, DIN 1 BM 1, word x, DOUT 1

The values are bit 10 of the selected pins at each edge, with the word
before the edge. The tie drives ``B_BIST_BM[10]``. In the first pulse
port A writes word ``f7`` through its BIST pins with bit 10 at 1. In the
second, port B writes the same word with bit 10 at 0, and the faulty tie
masks that bit, so the word keeps the 1. In the third, port A reads the
word. At the capture pulse the capture multiplexer (``_62188_`` and the
inverter ``_62189_``) passes ``A_DOUT[10]`` to
``u_core.u_dec_ram.a_q[10]``, and the unload shows the 1 at chain 6,
cycle 224 of ``pattern_1993``'s load. The fault-free machine writes the 0
and reads it, as the pattern expects.
``BIST_EN`` holds 1 from the load's last shift cycle through all four
pulses, and the two ports never meet on one word, so none of the open cases
applies. The strict model gives the same 1.

The kit's model is right. The macros' datasheet lists ``BM`` as the
write's bit mask (Macro Interface Signal List), and a masked bit is not written, so it
keeps the word's content. The specification says the same in Memory
patterns: a port writes bit by bit where ``BM`` is 1. The generator's
model follows the latest write to each address, not to each bit, and so
takes a masked bit as unknown (specification, Memory patterns). That is
safe, but it gives up this detection. ``pattern_1992`` does detect the
fault, and AU holds for it only as the specification defines the class,
untestable under the capture and the reset capture. The listing rule of
c64e0be set aside a true detection, not an artefact of the kit's model.
The same sequence, a word written and then written again with the bit
masked, could show the other BM and BIST_BM ties stuck at 0 that R23 placed
out of reach of every memory pattern. This was not checked.

Not run, and what failed
~~~~~~~~~~~~~~~~~~~~~~~~

``make patterns-faults-strict`` fails on the BIST_BM tie and stays in the
list as a miss. It would pass once the generator either carries a masked
bit through a write or credits such detections, which is a change to the
generator, not to the check. The memory BIST runs (``make bist-netlist``
and ``make bist-faults``) still use the kit's model. In a zero-delay run
the strict model, as the kit's, takes the pins where the SRAM clock edge
arrives, so it relies on that edge coming before the registers that drive
the pins change. The runs used release 3.1's pattern set, since release
3.2's was not yet available.


Coverage report against R24
---------------------------

``make coverage-compare`` now sets a report beside R24's (a fixture of
R24's report) and R19's, and fails unless each report's unit table, causes
and coverage figures add up. Its three bad inputs (R24's report cut in the
unit table, cut in the causes, and without a unit line) fail.

Review
------

A fresh review of the plan gave DR-38 to DR-50 (design review, Release 3.2
review). DR-38 (the tied spare clocks against the CI checks) and DR-39 (the
unit benches' file lists) were fixed in this run, DR-40 and DR-41 are
covered by the revision check and the cap in the plan check, and the rest
stand with their disposition.

Not run
-------

The pattern simulations on release 3.2's netlist, the hand-off of its
layout and the release bars were left to the release run. No layout was
built with a reach of 175 um; its count comes from the spare stage alone.
