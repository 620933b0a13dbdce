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
