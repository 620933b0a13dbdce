Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner with 5% OCV and 0.22 ns of setup uncertainty unless a
record says otherwise. Hold is the worst hold slack before hold repair where
no clock tree exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Logic cells
     - Record
   * - R1 model adaptation
     - 263cf24
     - reference model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r1_dfe_adaptation.rst``
   * - R2 trial synthesis
     - 7f3c5b4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 42,950 (5 taps)
     - ``r2_trial_synthesis.rst``
   * - R3 placement, scan inputs open
     - 9d05cd9
     - detailed placement
     - -6.07
     - -28.1
     - -0.64
     - none
     - 
     - 40,891
     - ``r3_placement.rst``
   * - R4 placement, scan inputs bounded
     - 9d05cd9
     - detailed placement
     - 0.00 (worst +0.33)
     - 0.00
     - -0.64
     - none
     - 
     - 40,891
     - ``r3_placement.rst``
   * - R5 first whole sign-off
     - a7ce4dd
     - GDS, sign-off
     - setup +0.425
     - 0.00
     - -1.688 (shift)
     - none
     - 37,236 GFil.j, 21 density windows
     - 40,816
     - ``r5_first_signoff.rst``
   * - R6 whole sign-off
     - 6dd59e8
     - GDS, sign-off (stopped in DRC)
     - not summarized
     - 
     - -1.090 (shift)
     - none
     - not run
     - 40,816
     - ``r7_signoff.rst``
   * - R7 whole sign-off
     - 0a38d62
     - GDS, sign-off
     - +0.203
     - 0.00
     - +0.101
     - none
     - 0
     - 40,816
     - ``r7_signoff.rst``
   * - R8 DRC and LVS, committed fill
     - 669eb40
     - GDS, drc and lvs
     - 
     - 
     - 
     - 
     - 0
     - 40,816
     - ``r7_signoff.rst``
   * - R9 output bus relation
     - 605ee21
     - timing, func
     - 
     - 
     - 
     - 
     - 
     - 40,816
     - ``r9_tx_data_relation.rst``
   * - R10 scan capture
     - 78a31bb
     - GDS, scan flush
     - +0.241 (router)
     - 0.00
     - +0.102 (router)
     - none
     - 
     - 40,553
     - ``r10_scan_capture.rst``
   * - R11 spi gate-level failure of R6
     - 8632157
     - gate-level bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r11_spi_gatesim.rst``
   * - R12 Pad.fR at the bond pads
     - 740e7fe
     - pad DRC case
     - 
     - 
     - 
     - 
     - 878 Pad.fR (explained)
     - 
     - ``r12_pad_ring_drc.rst``
   * - R13 clean make signoff
     - d30a8fd
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.399
     - 0.00
     - +0.063
     - none
     - 0
     - 40,478
     - ``r13_clean_signoff.rst``
   * - R14 release 1.0
     - 0a79fde
     - GDS, whole sign-off, hand-off views, release run
     - +0.399
     - 0.00
     - +0.063
     - none
     - 0
     - 40,478
     - ``r14_release.rst``
   * - R15 scan ECO on release 1.0's layout
     - a887f2e
     - ECO on the routed database, whole sign-off
     - +0.399
     - 0.00
     - +0.064
     - none
     - 0
     - 40,478
     - ``r15_scan_eco.rst``
   * - R16 release 1.1
     - c6eac83 (sign-off at a3d67a4)
     - base and ECO to GDS, whole sign-off, hand-off views, release run
     - +0.399
     - 0.00
     - +0.064
     - none
     - 0
     - 40,478
     - ``r16_release.rst``
   * - R17 release 1.2
     - 450af7f
     - base and ECO to GDS, whole sign-off, pattern set and its checks,
       hand-off views, release run
     - +0.399
     - 0.00
     - +0.064
     - none
     - 0
     - 40,478
     - ``r17_release.rst``
   * - R18 test points
     - b71557a (RTL 1ef3a7b)
     - base to GDS, whole sign-off (gatesim failed on the bench's new
       run), own checks
     - +0.707
     - 0.00
     - +0.054
     - none
     - 0
     - 41,674
     - ``r18_test_points.rst``
   * - R19 release 2.0
     - 7a8092b
     - base to GDS, whole sign-off, pattern set and its checks, hand-off
       views, release run
     - +0.707
     - 0.00
     - +0.054
     - none
     - 0
     - 41,674
     - ``r19_release.rst``
   * - R20 area study
     - 4466c08, settings 3bfc735
     - synthesis of each area recovery attempt, cells by unit, kind and
       register group
     - 
     - 
     - 
     - 
     - 
     - 34,520 (synthesis)
     - ``r20_area_study.rst``
   * - R21 release 3.0 closure
     - 21b0416
     - base to GDS on the new outline, whole sign-off, own checks
     - +0.362
     - 0.00
     - +0.091
     - none
     - 0
     - 34,445
     - ``r21_closure.rst``
   * - R22 release 3.0
     - 0600e99
     - base to GDS, whole sign-off, pattern set and its checks, hand-off
       views, release run
     - +0.362
     - 0.00
     - +0.091
     - none
     - 0
     - 34,445
     - ``r22_release.rst``
   * - R23 SRAM boundary and memory patterns
     - ef5f2b2 (record), development runs on 2177468
     - cause of the boundary faults on R22's views; base to GDS with the read
       selects; three attempts of memory patterns graded by the full pattern
       generation (99.41%)
     - +0.485
     - 0.00
     - +0.106
     - none
     - 0
     - 34,294
     - ``r23_memory_boundary.rst``
   * - R24 release 3.1
     - ade0f5e (layout, sign-off, pattern set), df9be53 (pattern checks,
       release run)
     - base to GDS, whole sign-off, pattern set and its checks, BIST fault
       grading, hand-off views (one read-back figure pending), release run
     - +0.485
     - 0.00
     - +0.106
     - none
     - 0
     - 34,294
     - ``r24_release.rst``
   * - R25 spare clusters and revision bits
     - 521db10 (layout, sign-off), 0433b76 (strict SRAM model)
     - plan, spare stage, base to GDS with the spares, whole sign-off; pattern
       generation, strict SRAM model, hand-off models and BIST draws on the way
     - +0.400
     - 0.00
     - +0.116
     - none
     - 0
     - 34,574 (and 649 spare cells)
     - ``r25_spares.rst``
   * - R26 trial metal-only ECO
     - 58c260f
     - IDCODE version 2 and a spare inverter pair by metal on R25's routed
       layout; frozen, DRC, LVS and timing
     - +0.400
     - 0.00
     - +0.116
     - none
     - 0
     - 34,574 (no cell added)
     - ``r26_metal_eco.rst``
   * - R27 release 3.2
     - c149815 (layout, sign-off, pattern set), 9b02451 (pattern checks,
       hand-off, release run)
     - base to GDS, whole sign-off, pattern set and its checks on both SRAM
       models, the strict forced-fault sample (one listed miss), BIST fault
       grading in two draws, hand-off views, release run
     - +0.400
     - 0.00
     - +0.116
     - none
     - 0
     - 34,574 (and 649 spare cells)
     - ``r27_release.rst``
   * - R28 at-speed mode, closure and first sets
     - e842e15 (layout), 794c510 (pattern sets)
     - base to GDS with the at-speed repair and ECO, whole sign-off in five
       modes, at-speed sets and their checks, three coverage attempts, the
       window's power
     - +0.314
     - 0.00
     - +0.073
     - none
     - 0
     - 34,574 (and 649 spare cells)
     - ``r28_atspeed.rst``
   * - R29 release 3.3
     - 77caf17 (layout, sign-off), 794c510 and a1fd963 (pattern sets and checks, hand-off), 2444352 (release run)
     - base to GDS, whole sign-off, both pattern sets and their checks on
       both SRAM models, the strict forced-fault sample, hand-off views,
       release run
     - +0.314
     - 0.00
     - +0.073
     - none
     - 0
     - 34,574 (and 649 spare cells)
     - ``r29_release.rst``
   * - R30 retimed enable, launch on shift and domain windows
     - 7f74531 (layout, sign-off), 90b3c26 (constraints)
     - scan stage with the retimed enable, layouts to GDS, whole sign-off
       (``exceptions`` failed), at-speed sets on development netlists, the
       trial metal ECO on the new base
     - +0.534
     - 0.00
     - +0.090
     - none
     - 0
     - 34,574 (and 767 spare cells, 18 enable cells)
     - ``r30_launch_on_shift.rst``
   * - R31 release 4.0
     - 341091d (layout, sign-off, pattern sets), a727cb4 (checks after the
       disk filled), 322b907 (release run)
     - base to GDS in two clones, whole sign-off, both pattern sets and most
       of their checks, release run; no hand-off, no strict sample
     - +0.534
     - 0.00
     - +0.090
     - none
     - 0
     - 34,574 (and 767 spare cells, 18 enable cells)
     - ``r31_release.rst``
   * - R32 FIFO reset on each side's clock
     - a0b2749 (first layout), 2bcba41 (layout, sign-off, pattern sets),
       3603827 (checks), de432c2 and 6c59d19 (hand-off), 202e0df (release
       bars)
     - the RTL fix and its unit bench; a first layout whose crossings
       failed on the stitch; the base again to GDS in two clones, whole
       sign-off, both pattern sets and their checks, the trial metal ECO in
       five modes (its goal of nine rerouted nets missed)
     - +0.261
     - 0.00
     - +0.108
     - none
     - 0
     - 34,353 (and 767 spare cells, 18 enable cells)
     - ``r32_fifo_reset.rst``
