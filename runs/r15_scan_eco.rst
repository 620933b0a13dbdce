R15: the scan ECO on the routed layout of release 1.0
=====================================================

In release 1.0 two captured bits never reach a scan-out (R10). In chain 5
the rising-edge ``ir_shift[2]`` sits right ahead of the falling-edge
``bist_run``, and in chain 7 ``scan_head_7`` right ahead of the falling-edge
``tdo_oe``. On the first unload edge the rising-edge flop takes its
neighbour's bit half a cycle before the falling-edge flop behind it samples,
so its own captured value is lost. The base flow's stitch causes this, since
it puts the falling-edge registers in the middle of their clock's run.

Release 1.1 changes only the routed database. ``eco/scan_eco.tcl`` reads
``build/flow/final``, the rebuilt layout of release 1.0 (its DEF has R14's
checksum), moves scan pins and routes the nets that lose or gain one again.
Every run below is on that database, at four threads.

Choosing the order
------------------

The rule is that no rising-edge flop holding a captured value may feed a
falling-edge one. A falling-edge run right behind the head flop, whose data
input is tied, still loses the head's captured 0, which the flush counts
among the 4,420 bits. Behind a lockup latch the falling-edge flop would race
the latch opening on the same edge. We read the shift-mode clocks at the
fast corner on R14's extraction:

::

  rx_clk at scan_head_7/CLK, rise          0.340 ns
  jtag_tck at tdo_oe/CLK, fall             20.840 ns (edge at 20 ns)
  clk at the first clk flop of chain 7     0.946 ns (behind a clock gate)

A latch on ``rx_clk`` opening at about 20.6 ns would reach ``bist_run``
before its 20.85 ns clock, so the latch of chain 5 cannot serve. At the
scan-in pad, however, a falling-edge flop takes the tester's bit, which is
stable from 10 ns after the rising edge to the next rising edge, with half a
cycle to spare. The ECO therefore moves each falling-edge run to the front:

* Chain 5: scan-in, ``bist_run``, ``scan_head_5``, its ``rx_clk`` latch, the
  rest of the ``jtag_tck`` run (``ir_shift[2]`` now feeds ``ir_shift[1]``),
  the ``clk`` run.
* Chain 7: scan-in, ``tdo_oe``, ``tdo``, the ``clk`` run. Behind the run,
  ``scan_head_7`` would feed the first ``clk`` flop straight from ``rx_clk``
  (0.34 ns against 0.95 ns, a hold miss of about 0.4 ns) and needs a latch,
  so it moves into chain 6 behind ``scan_head_6``, on the same clock and
  ahead of that chain's ``rx_clk`` latch.

No cell is needed, so the change stays metal-only. Chain 6 grows to 554
flops and chain 7 shrinks to 552.

The first build and its miss
----------------------------

The first build moved the falling-edge flops onto the nets that had fed the
old heads, behind the hold cells that shift repair had put there for a
rising-edge capture at the pad. The whole sign-off run of that layout
passed every check but slack:

::

  FAIL  slack        82 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.63052 ns (at least 0), rx_q[3] to u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCD; 2 of 9702 endpoints miss, by 1.103 ns in all

  4.5000    4.5000 v input external delay
  0.7930    5.5393 v u_pad_rx_q_3/p2c (sg13g2_IOPadIn)
  0.6927    6.2320 v hold29208/X (sg13g2_dlygate4sd3_1)
  0.9359    7.1679 v hold29209/X (sg13g2_dlygate4sd3_1)
  0.0172    7.1851 v u_core.u_jtag_tap.tdo_oe$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)
  7.0000    7.0000   max_delay
 -0.4454    6.5546   library setup time
           -0.6305   slack (VIOLATED)

In ``func`` a scan input is bounded within 7 ns, and the rx bus leaves 2.5 ns
of that after its 4.5 ns input delay. The hold cells spend most of it, and
a falling-edge capture has no use for them. The falling-edge flops now take
their scan input from the pad's output itself. The hold cells keep their
place and input and drive nothing, so eight nets change: the two pad
outputs, the two hold-cell outputs (whose wires go), and the links out of
``bist_run``, ``ir_shift[2]``, ``scan_head_6`` and ``scan_head_7``. The same
paths then read:

::

  func, slow corner: rx_q[3] to tdo_oe/SCD +0.939 ns, rx_q[1] to bist_run/SCD +0.921 ns
  shift, on the ECO's extraction: setup 8.54 ns to bist_run/SCD, hold 0.182 ns to ir_shift[1]/SCD,
      0.196 ns to scan_head_7/SCD, 0.174 ns to scan_lockup_6_7/D

Routing
-------

With the wires of the touched nets removed, the router also rewrote two
nets it did not need to: it dropped a redundant via from ``net19022`` and
joined two segments of ``net6910``. The stage now keeps a copy of every
other net's wires and puts back the two that differ after routing; the
router's rule check of the whole layout then finds nothing, and only the
eight nets differ from release 1.0's DEF.

We also tried to keep the new wires off Metal5 and Via4. With the detailed
router's top layer at Metal4 it routed anew every net with wire on Metal5
(4,238 nets), and putting their wires back left a cut short, which the
stage's rule check caught and stopped on:

::

  Error: scan_eco.tcl, 261 rule violations after the ECO, see build/scan_eco/drc_check.rpt: violation type: Cut Short

With global routes on Metal2 to Metal4 alone, the detailed router still put
wire of two nets on Metal5. So the ECO rewires Metal1 to Metal5 and Via1 to
Via4, and only the top metals keep release 1.0's masks.

The frozen table
----------------

The sign-off's ``layers`` names the layers held unchanged. Listed with the
nine rewired layers, each fails and names the nets, for example:

::

  fail layer/Via4: 2 changes: net24960 (Via4_YX new at 399.36 942.9), u_core.u_jtag_tap.bist_run (Via4_YX new at 361.92 954.24)

The configuration therefore lists TopVia1, TopMetal1, TopVia2 and TopMetal2,
which pass. ``logic`` fails on the six cells whose scan input moved, which
``except`` names with that reason. With them the frozen check reads:

::

  PASS  frozen       13 of 13 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The scan checks
---------------

The flush's shift rule and the chain-order check required a chain to start
on a rising-edge flop. Both now accept a falling-edge run at the scan-in,
and the flush's judge fails on any flop whose captured value never reaches
the scan-out. On the ECO netlist:

::

  scan flush: PASS, 8 chains of 552, 552, 552, 552, 553, 553, 554, 552 shift cycles and one capture,
      4420 captured bits of 4420 flops compared, as the cell functions give them
  scan_flush_ahead: fails as it should:   chain 5: the captured value of scan_head_5 never reaches tx_data[5]

On release 1.0's netlist and chain file the same judge fails on exactly the
two lost bits (``ir_shift[2]`` in chain 5, ``scan_head_7`` in chain 7).

Not checked
-----------

The flush bench applies its scan-in bits 1 ns after the falling edge, as it
did for release 1.0, and not in the tester's window after the rising edge.
The first flops of chains 5 and 7 then take the bit of the cycle before, so
the bench does not show their load as a tester that keeps the window does;
the test procedure gives both. The router's rule check and sign-off's DRC
judge the wires put back; no other check was made of them.
