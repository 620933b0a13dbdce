Release notes
=============

Release 1.2
-----------

Release 1.2 of Oyonnax-TCM is release 1.1's layout with the production scan
pattern set. It is commit 450af7f (tag ``v1.2`` in the project's
repository), rebuilt with ``git checkout 450af7f && make signoff && make
patterns``. The layout is unchanged: ``make signoff`` rebuilds release 1.1's
final DEF and a GDS of the same content (only the GDS's date fields change
from build to build), and no design file differs. What is new is test
content. The documents and the run record that describe the release were
committed after 450af7f and change nothing that is built.

What changed
~~~~~~~~~~~~

* ``make patterns`` generates the stuck-at pattern set from release 1.1's
  final netlist and chain list with the project's own generator
  (``atpg/``). It writes the STIL pattern file, the collapsed and the full
  fault list with each fault's class, and a coverage report by unit. The
  generator's capture model, collapsing rules and compaction are described
  in the specification (Test).
* The pattern set is simulated on the routed netlist from the pads with the
  tester timing of the test procedure, reading the STIL file itself, and
  sampled faults are forced into copies of the netlist. The generator is
  also checked on a small circuit whose answers an exhaustive search gave.
* The hand-off carries the pattern files, and its read-back checks them.
* The test procedure describes the pattern set and corrects the load length
  to 555 cycles. The longest chain has 554 flops behind a rising-edge head,
  which takes its bit on the edge after the one in which the bit is applied,
  so a load of 554 cycles would take that chain's last bit from the cycle
  before the load.

The reason is production test. A device is tested with what the tester loads,
and release 1.1 had no pattern set and no coverage figure.

Coverage
~~~~~~~~

The pattern set has 3,071 capture patterns after the chain test and takes
1,712,218 cycles (68.49 ms) at the test procedure's 40 ns. Of the 246,335
collapsed stuck-at faults (357,336 uncollapsed), it detects 229,613, a fault
coverage of 93.21% and a test coverage of 94.97%, with 4,572 faults proven
untestable in every mode. The target of 98% is missed. Most of the
undetected faults lie in the reset paths, which the procedure holds inactive
(4,015), behind the 1,056 scan flops without a reset, whose levels stay
unknown (3,888), and at the SRAM macros and the logic that only feeds them
(4,104). The README lists each group with the change that would recover it,
and the coverage report gives the figures by unit. The STIL file has the
SHA-256 sum ``b0cd49102fc215305fc4fe0d00f6394e02534f810d89457c1b8c54fa96d7306b``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a fresh clone of 450af7f with an empty build
     - Verdict
   * - R17
     - ``make signoff``
     - SIGNOFF PASS on ``signoff/oyonnax_eco.toml``, 30 checks passed;
       every own check passed and every bad input failed (52 minutes)
   * - R17
     - ``make patterns``
     - pattern set generated (19 minutes on eight threads); every pattern
       simulated from the pads without a mismatch; 30 of 30 forced faults
       as graded; every bad input failed (33 minutes in all)
   * - R17
     - ``make handoff handoff-check-bad``
     - every view built and read back, the pattern files included; twelve
       bad inputs failed
   * - R17
     - ``signoff run signoff/oyonnax_eco.toml --release``
     - SIGNOFF PASS with the release bars, 31 checks passed, nothing open

Known weaknesses
~~~~~~~~~~~~~~~~

* The stuck-at test coverage misses the 98% target (94.97%), for the causes
  above.
* The pattern set covers stuck-at faults only. Transition-delay faults need
  an at-speed capture, which the four modes do not have.
* The grader counts unknown levels as undetected, so faults that only make
  the unreset flops unknown count against the coverage.
* The others of release 1.1 stand, but for the flush bench's scan-in
  timing, which the pattern set's simulation now keeps as a tester does.

Release 1.1
-----------

Release 1.1 of Oyonnax-TCM is commit c6eac83 (tag ``v1.1`` in the project's
repository), rebuilt with ``git checkout c6eac83 && make signoff``. It is the
layout of release 1.0 with its scan chains 5, 6 and 7 reordered by an ECO on
the routed database, so that every one of the 4,420 captured scan bits
reaches a scan-out. It is signed off: the release run R16 gave SIGNOFF PASS
from ``make signoff`` and from ``signoff run signoff/oyonnax_eco.toml
--release`` at a3d67a4, which differs from c6eac83 only in the hand-off
read-back script, every own check passed and failed on its bad inputs, and
every hand-off view was built and read back at c6eac83. The run and its excerpts are in
``runs/r16_release.rst``, and the ECO's design in ``runs/r15_scan_eco.rst``.

What changed
~~~~~~~~~~~~

In release 1.0 a rising-edge flop sat right ahead of the TAP's falling-edge
flops in chains 5 and 7, so two captured bits were lost on the first unload
edge. In release 1.1 the falling-edge flops stand right behind the scan-in
pads of those chains, the head flop of chain 7 stands behind that of chain
6, and no rising-edge flop feeds a falling-edge one.

* The chains have 552, 552, 552, 552, 553, 553, 554 and 552 flops, and each
  shifts in as many cycles as it has flops. A pattern takes 554 cycles. The
  test procedure, chain list and BIST fail map come from the ECO's layout;
  the pinout is unchanged.
* The change is metal-only. Six scan pins move onto other nets and eight
  nets are routed again on Metal1 to Metal5. No cell is added, removed,
  resized or moved, fill included, and TopMetal1 and TopMetal2 keep the
  masks of release 1.0.
* The RTL, constraints and flow of release 1.0 are unchanged, and ``make``
  still rebuilds its layout, whose final DEF it compares with R14's checksum
  below before the ECO.
* The project's checks now fail on a captured bit that never reaches its
  scan-out, and a new netlist check holds every scan enable low while
  ``test_mode`` is low, which the hold cut to the scan inputs in ``func``
  and ``mbist`` relies on.

The base flow's stitch rule is still the one of release 1.0. A release that
rebuilds the base layout must carry the corrected rule (specification,
Test).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a fresh clone with an empty build
     - Verdict
   * - R16
     - ``make signoff``
     - SIGNOFF PASS on ``signoff/oyonnax_eco.toml``, 30 checks passed;
       every own check passed and every bad input failed (42 minutes,
       6 more for the layouts)
   * - R16
     - ``make handoff handoff-check-bad``
     - all views of the ECO layout built and read back; nine bad inputs
       failed
   * - R16
     - ``signoff run signoff/oyonnax_eco.toml --release``
     - SIGNOFF PASS with the release bars, 31 checks passed (the record among them), nothing open

The ECO's final DEF has the SHA-256 sum
``3f1fbce01163edc577305160d1526aaa419670883aaf85dab428779d54cdcc40``, in R15 and R16 alike.

Figures
~~~~~~~

The figures of release 1.0 stand, since only eight scan nets changed:
setup slack +0.399 ns and hold slack +0.064 ns, 40,478 logic cells, 71.73 mW
at the workload and 53.51 mW with BIST alone, 0.59% of IR drop and 20.7% of
the DC current limit at 1.25 times either, 0 DRC markers and LVS 27 of 27,
99.97 Mbaud sustained. All 4,420 captured bits now reach a scan-out, against
4,418 in release 1.0. ``runs/r16_release.rst`` compares each with R14.

Known weaknesses
~~~~~~~~~~~~~~~~

* The base flow's stitch rule is still the one of release 1.0, so a rebuild
  of the base alone loses the two captured bits again.
* The scan flush applies scan-in after the falling edge, not in the
  tester's window, so it does not show the load of chains 5 and 7 as a
  tester sees it.
* The hold cells ahead of the old scan heads of chains 5 and 7 stay in place
  and drive nothing.
* The others of release 1.0 stand, but for the two lost scan bits.

Release 1.0
-----------

Release 1.0 of Oyonnax-TCM is commit 0a79fde (tag ``v1.0`` in the project's
repository), rebuilt with ``git checkout 0a79fde && make signoff``. It is signed
off: the release run R14 gave SIGNOFF PASS from ``make signoff`` and from
``signoff run signoff/oyonnax.toml --release``, every own check passed and
failed on its bad input, and every hand-off view was built and read back.
``signoff/pending`` and ``tb/pending`` are empty, so no sign-off item is
open. The run and its excerpts are in ``runs/r14_release.rst``.

Contents
~~~~~~~~

The release is the source tree at that commit. Nothing built is committed; every
view below rebuilds from it with the IHP SG13G2 kit and the tools in
``tools/README.rst``.

* The RTL of the chip and its pad ring (``rtl/``), the bit-exact reference
  model (``model/``) and the testbench with its cases (``tb/``, ``tests/``).
* The constraints of the four modes ``func``, ``mbist``, ``shift`` and
  ``capture`` with the board loads (``constraints/``), and the flow from
  synthesis to the sealed and filled GDS (``flow/``, ``scripts/``).
* The sign-off configuration, the locked limits and the recorded figures
  (``signoff/``, ``runs/signoff.csv``).
* The documents: specification, interface specification, design review,
  pinout, test procedure with the scan chain order and the BIST fail map,
  integration notes, and the run records in ``runs/``.

``make gds`` builds the layout and ``make handoff`` the hand-off views: the
sealed and filled GDS, the netlist with supplies for LVS and the one without
for simulation, the scan chain file, the abstract LEF with the pad pins, the
Liberty timing models at the slow, typical and fast corners, the SPEF at max,
nominal and min RC, and the SDC of each mode with that of the models. The
integration notes say what each view is, how it was read back and what it
does not cover.

In R14 the final DEF had the SHA-256 sum
``2129e03a23d30e2efb9095f01a1da6b7efe0fb8706047737a07126c12b4c7b33``, the
same as that of R13 and of the working build, so a rebuild can be compared
with the release. The GDS carries its write time in its headers, so its sum
changes with each build.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, from a clean clone of 0a79fde
     - Verdict
   * - R14
     - ``make signoff``
     - SIGNOFF PASS, 29 checks passed; every own check passed and every bad
       input failed (44 minutes)
   * - R14
     - ``make handoff handoff-check-bad``
     - all views built; pins, netlists, LVS, timing at three corners, SPEF at
       three corners and five SDC files read back; nine bad inputs failed
       (21 minutes)
   * - R14
     - ``signoff run signoff/oyonnax.toml --release``
     - SIGNOFF PASS with the release bars, 30 checks passed (the record
       among them), nothing open (20 minutes)

Figures
~~~~~~~

Setup slack +0.399 ns and hold slack +0.063 ns over all four modes at the
slow and fast corners; 40,478 logic cells on a 1,904 x 2,420 um die; 71.72 mW
at the 128-QAM workload and 53.51 mW with BIST alone, with 0.59% of IR drop
and 20.7% of the DC current limit at 1.25 times either; 0 DRC markers and
LVS 27 of 27 on the sealed and filled GDS; 99.97 Mbaud sustained. The README
gives each target against its figure.

Known weaknesses
~~~~~~~~~~~~~~~~

None of them is a sign-off item. Each is explained in the README and the
run records.

* The sign-off command counts two of its 30 general mutants as surviving.
  One cannot be told from the design; the other is caught by the project's
  read-register gate check, which that count does not include.
* Two captured scan bits never reach a scan-out, no fault coverage was
  computed and there is no ATPG pattern set.
* 878 markers of the kit's recommended Pad.fR rule stand inside the pad
  cells (run R12).
* The hand-off SPEF is 2.5% above sign-off's extraction in total
  capacitance, and the timing models cover ``func`` and ``mbist`` only.
* No silicon has been made or measured.
