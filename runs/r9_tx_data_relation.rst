R9: the output bus's timing relation
====================================

The output bus leaves on ``clk`` and is captured on ``tx_clk``, so its
multicycle paths must count both multipliers from the launch clock. The
relation was read with OpenSTA on a trial netlist (slow corner, ideal
clocks, ``constraints/func.sdc``), once as committed and twice with the
multicycle changed:

========================  ======================  ======================
Constraint                Setup relation          Hold relation
========================  ======================  ======================
``-setup 2 -start``,      launch 7.272, capture   launch 0, capture 0:
``-hold 1 -start``        21.816: 14.544 ns       0 ns
(committed)
without ``-start``        launch 7.272, capture   launch 0, capture
                          29.088: 21.816 ns       7.272: 7.272 ns
no multicycle             launch 7.272, capture   0 ns
                          14.544: 7.272 ns
========================  ======================  ======================

The whole sign-off run R7 times the routed layout with the same relation:

::

  func, slow corner, setup
  Startpoint: u_core.u_tx_out.tx_data[11]$_DFFE_PN0P_
  Endpoint: tx_data[11] (output port clocked by tx_clk)
        7.2720    7.2720   clock clk (rise edge)
                 19.3281   data arrival time
       21.8160   21.8160   clock tx_clk (rise edge)
       -6.5000   21.7277   output external delay
                  2.3996   slack (MET)

  func, fast corner, hold
  Startpoint: u_core.u_tx_out.tx_data[2]$_DFFE_PN0P_
  Endpoint: tx_data[2] (output port clocked by tx_clk)
        0.0000    0.0000   clock clk (rise edge)
                  3.4778   data arrival time
        0.0000    0.0000   clock tx_clk (rise edge)
                  0.4677   slack (MET)

The exception rests on the bench's check, in every run, that ``tx_data``
never changes on the ``clk`` edge before a ``tx_clk`` rise, and on the same
assertion in ``tx_out``.
