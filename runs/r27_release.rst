R27: release 3.2
================

Release run of release 3.2 from a fresh clone of the repository with an
empty build folder. ``make signoff`` and ``make pattern-set`` ran in a clone
of c149815, the second while the first was signing off. The clone was then
brought to 9b02451, which changes no input of the layout, of sign-off or of
the generator, for ``make patterns``, ``make patterns-strict``, ``make
handoff handoff-check-bad`` and the release bars. Every step ran on the
commands as committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make signoff`` (c149815)
     - SIGNOFF PASS, 29 passed; every own check passed and every bad input
       failed
     - 45 min
   * - ``make pattern-set`` (c149815)
     - 2,067 capture patterns, 99.41% test coverage, in 1,400 s on eight
       threads
     - 23 min
   * - ``make patterns`` (9b02451)
     - every check passed and every bad input failed
     - 35 min
   * - ``make patterns-strict`` (9b02451)
     - failed: 44 of 45 sampled faults as graded (below); its bad inputs
       failed as they should in a run of their own
     - 8 min
   * - ``make handoff handoff-check-bad`` (9b02451)
     - every view built and read back, all 14 bad inputs failed
     - 19 min
   * - ``signoff run signoff/oyonnax.toml --release`` (9b02451)
     - SIGNOFF PASS, 30 passed, release true, nothing left out
     - 19 min

::

  SIGNOFF PASS oyonnax: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS oyonnax: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is ``83171e6c``, the netlist ``0c641201`` and the pattern set
``d246acc4``, each the same as in the development run R25, and sign-off's
figures equal R25's apart from the simulation's run time. The generated
chain list, chain tables, pinout and fail map came out as committed. So the
timing against R24, the cell counts, the utilization with and without the
spares and the power in R25 hold for this run. In short: setup +0.400 ns
and hold +0.116 ns (R24 +0.485 and +0.106), 34,574 logic cells and 649
spare cells, 56.14% at the floorplan without and 56.68% with the spares,
63.55% routed, 66.53 mW for the workload and 51.49 mW for BIST alone, with
0.497% and 0.533% of drop, 99.97 Mbaud. DRC 0 (the 878 Pad.fR markers inside
the pads), LVS 25 of 25.

::

  spares: 59 clusters (51 on the lattice, 4 at hot spots, 4 in gaps), 649 cells, all FIXED on two abutting rows, inputs on their tie nets, outputs open, none in scan_chains.txt
  spares: worst reach 149.37 um (limit 150.0 um), from spare_r09_c04_g to x 958.80 um in the row at 1765.26 um, over 612355 row sites clear of 9 placement blockages
  spares: 34574 logic cells by sign-off and 413 spare logic cells (without buffers and ties), 34987 of at most 35200; 35223 with every spare cell

Patterns
--------

The set reached 99.41% test coverage (fault coverage 96.55%) with 2,067
capture patterns after the chain test, 12 reset captures and 282 memory
patterns among them, in 1,093,806 cycles (43.75 ms at 40 ns). The spare
cells' 3,540 faults are all UT (1,829) or UU (1,711), and of the revision
ties' 16 faults 4 are detected. Every pattern ran from the pads on the
routed netlist with the kit's SRAM model and with the strict one, each with
8,662,658 compares and no mismatch. The chain test and 72 patterns, 9 of
them memory patterns, also ran with the extracted delays of both corners
without a mismatch or a timing violation, and the chain test and the first
pattern with every lockup latch at 0 and at 1. The forced-fault sample
behaved as graded in 45 of 45 faults, ten of them at the SRAM boundary.

The memory BIST grading took the 1,054 faults that the scan test leaves at
the SRAM boundary in two draws of the memory contents::

  draw seed faults detected not_detected unknown run_time test_program_coverage
  1 1 1054 410 644 0 138s 99.62%
  2 2 1054 410 644 0 149s 99.62%
  detected in every draw: test program coverage (202353 + 410) / 203546 = 99.62%

Both draws detect the same 410, as on release 3.1, where both gave 409 of
1,059 (R25).

The strict forced-fault sample
------------------------------

``make patterns-strict`` runs the same 45 faults on the strict SRAM model
and allows an AU fault no known mismatch in any pattern. One fault failed::

  45 FAIL u_core.u_dec_ram.u_macro_13844/L_HI sa0 (AU, u_dec_ram): 2 mismatches at a known level, the first at pattern pattern_1863 chain 6 cycle 31 (load_unload, response of pattern_1862, bench cycle 984984)

The tie drives ``A_BIST_BM[31]`` of the decision RAM. It is the case that
R25 traced on release 3.1: a bit written at one pulse keeps its value
through a later masked write, as the datasheet defines and both models
simulate, while the generator takes a masked bit as unknown. The pattern
therefore detects a fault that the generator counts as AU. The check stays
as it is and the miss stands in ``signoff/pending`` (``patterns_strict``),
until the generator carries masked bits through a write.

Hand-off
--------

The views were written from the release layout and read back. The timing
models and SPEF now come from sign-off's own extraction of each corner, and
each SPEF is sign-off's file byte for byte::

  oyonnax_max.spef: 42710 nets, 391.101938 pF, 1.12000 times nominal; sign-off slow_1p08V_125C: 42710 nets, 391.101938 pF; 0 nets differ; the same file

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures compared
     - Worst port time against sign-off
   * - slow_1p08V_125C
     - 83
     - -0.030 ns (``tx_data[15]`` min arrival)
   * - typ_1p20V_25C
     - 85
     - -0.019 ns (``tx_data[15]`` min arrival)
   * - fast_1p32V_m40C
     - 85
     - -0.016 ns (``tx_data[15]`` min arrival)

In R24 the slow model's ``tx_data[16]`` max arrival was 0.125 ns late, and
now every port time lies within 0.1 ns, so the ``handoff_timing_model`` row
was taken out of ``signoff/pending``. The pins, netlists, LVS of the
hand-off GDS, the five SDC files and the pattern files read back as well,
and the 14 bad inputs failed. The models still give ``rx_q[3]`` a hold
slack well below sign-off's on a check against a falling-edge ``tck``
register (-1.90 ns at the slow corner); the read-back holds it only below
the least slack of sign-off's table, as in R24.

Not run
-------

The trial metal-only ECO (R26) was not run again in this clone. No
transition-delay test was generated.
