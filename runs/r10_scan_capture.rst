R10: unknown bits after the scan capture
========================================

Each of the nine SRAM wrappers registers both read ports in capture flops
(``a_q`` and ``b_q``), 320 flops in all, whose D pins take the macro's
``DOUT`` directly. In the capture cycle these flops load the macro's read
register, which holds the last word read during the scan load. That word
comes from contents that the tester cannot know: the array is random at
power-up, and during the load both ports read and write at whatever
addresses the shifting chains present, with write data from flops that the
load has not reached yet.

The scan flush of R7 showed exactly that path. The bench preset every word
and both read registers of each macro to random values, so an unknown could
only enter through a write during the load. Traced on the R7 netlist, port A
of ``u_unc_ram_3`` wrote word 0x04 in load cycle 302 with ``A_DIN[11]``
unknown, because its write register ``u_traceback.unc_a_din[59]`` still held
unloaded state. Port B read word 0x04 in cycle 612, and the capture edge in
cycle 619 took bit 11 of the read register into ``b_q[11]`` (a trace of the
macro's ports, then the flush's own line):

::

  port A, cycle 302: men=1 wen=1 ren=0 addr=04 din=0Xbf
  port B, cycle 612: men=1 wen=0 ren=1 addr=04, word bit 11 x
  chain 3: length 552, 131 bits compared, 0 wrong; capture: 552 bits, 1 unknown, 269 as if shifted

The other 319 read flops came out known only because of the preset. On a
later layout with another chain order no read hit such a word, and the same
flush passed. On silicon every one of the 320 flops captures a value that
the tester cannot predict, so the source is in the design and not in the
memory model.

Fix
---

The capture flops of each wrapper now run on their own clock gate
(``sg13g2_slgcp_1`` behind ``clock_gate``), with ``~test_mode`` as the
enable and the scan enable as the test enable. The gate is open in func,
mbist and shift and closed in capture, where the flops keep their scan
load. The read path from ``DOUT`` to the flops gains no logic, for which
the 5.32 ns clock-to-output leaves no room. In capture, scan no longer
observes the read data, which the memory BIST covers through the same
flops and the collars' comparators.

The flush is now strict. The memories keep the model's unknown start, the
bench writes a record of the load, the capture cycle's pins and the unload,
and ``scripts/scan_capture.py`` computes every unloaded bit from the
netlist and the kit's Liberty functions (cells, pads, clock gates and
lockup latches, with the macros' outputs unknown). A bit that the
simulation leaves unknown, that the functions leave unknown, or that
differs from them fails the flush. The bad input ``scan-flush-changed``
simulates the netlist with one inverter before a captured flop turned into
a buffer, against the functions of the netlist as built:

::

  scan_flush_changed: fails as it should:   chain 2: u_core.u_bmu.s1_corner_metric[3][7]$_DFFE_PN0P_
      unloads 0, the cell functions give 1

The first strict run also showed that the bench changed the scan enable in
the time step of the clocks' falling edge, so the three falling-edge TAP
flops took their scan input at the end of the capture cycle. The bench now
changes its inputs 1 ns after the falling edge, as the test procedure asks,
and gives the data pins that are not scan-in random levels in the capture
cycle.

Results
-------

========================  =============  =============  ==========  ==========
Layout                    Bench          Unknown in     Unknown by  Differ
                                         simulation     functions
========================  =============  =============  ==========  ==========
R7 (commit 0a38d62)       preset         1              not run     not run
R7 (commit 0a38d62)       strict         65             320         0
rebuilt at 1961426        preset         0              not run     not run
rebuilt at 1961426        strict         128            320         0
9f6dde8                   strict         144            320         0
d5ac0f8 (the gate)        strict         0              0           0
78a31bb (and the stitch)  strict         0              0           0
========================  =============  =============  ==========  ==========

With the gate (the RTL of d5ac0f8 on the flow of 9f6dde8), all 4,420
unloaded bits match the cell functions for the bench seeds 1 to 6, with
chain 7's length given by hand:

::

  chain 7: 554 captured bits, 0 unknown in the simulation, 0 differ from the cell functions, 0 unknown to them
  scan flush: PASS, 8 chains of 552, 552, 552, 552, 553, 552, 553, 554 shift cycles and one capture,
      4420 captured bits as the cell functions give them

That pass needed chain 7's length given by hand. On the layout with the
gate, chain 7's ``jtag_tck`` run held only the two falling-edge flops
``tdo_oe`` and ``tdo``, between two lockup latches, so the chain shifted in
554 cycles while the chain file's rule gave 552, and ``make scan-flush``
failed on that chain (71 of 131 compared bits wrong at seed 1). The
stitch's check for a run that starts or ends on a falling edge next to a
lockup latch skipped the first run, which the head flop later put second.

A falling-edge flop on either side of a clock change already keeps half a
cycle between launch and capture, and a latch before one delays its bit by
a whole cycle. The stitch now puts a lockup latch only between two
rising-edge runs, and the floorplan check and the chain-order check fail on
a latch next to a falling-edge flop (both found the two latches of that
layout). The chains also end on their ``clk`` registers now, since chain 7
had ended on the TAP's and its scan-out path crossed from ``tck`` into the
``clk``-timed ``tx_data[7]`` in capture.

On the layout of commit 78a31bb, with the gate and the new stitch, chains
5 and 7 pass from ``rx_clk`` through a falling-edge ``jtag_tck`` run to
``clk`` without a latch, and the flush passes as built:

::

  chain 7: 552 captured bits, 0 unknown in the simulation, 0 differ from the cell functions, 0 unknown to them
  scan flush: PASS, 8 chains of 552, 552, 552, 552, 553, 552, 553, 552 shift cycles and one capture,
      4418 captured bits as the cell functions give them

Two captured bits never reach a scan-out. In chains 5 and 7 the rising-edge
flop ahead of the falling-edge run takes its scan input on the first edge
of the unload, before its captured value has moved on. The bad inputs
(a chain taken one cycle longer, a cut link, the capture shifted, no chain
file, a changed captured cone) all fail. The whole sign-off run of the same
layout (R13) passes equivalence, gate-level simulation, mutants and
coverage with the RTL change.

The gated layout has 40,553 logic cells against 40,342, and the flow's own
timer read +0.024 ns of setup slack after the ECO on the first build with
the gate, against +0.180 ns without it, at the slow corner in func. The
worst path ended in ``u_bmu.s1_corner_metric``, outside the change, where
synthesis came out differently. On the build with the new stitch the flow
read +0.241 ns after routing and sign-off +0.399 ns. The read path's worst
setup is +0.562 ns against +0.506 ns (OpenSTA, func, slow corner, routed
parasitics), because the gated flops take their clock later.

Not checked
-----------

The unit benches of the traceback and the BIST tie the wrappers' new
``test_mode`` and ``scan_en`` inputs low, so they run the functional side
only.
The flush checks one capture cycle for each seed with one scan enable
timing, with zero-delay models, and the functions come from the same
netlist and chain file that the simulation reads, so a netlist that differs
from the RTL is left to equivalence. No fault coverage was computed.
