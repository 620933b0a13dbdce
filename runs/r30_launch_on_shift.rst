R30: retimed scan enable, launch on shift and the domain windows
================================================================

Development run of release 4.0 on release 3.3's RTL and outline. It built
the retimed scan enable in the scan stage, the launch-on-shift top-off, the
``rx_clk`` and ``tck`` windows and the base for metal-only revisions, each on
a layout of its own, and then the integrated layout. The release run R31
rebuilt everything from fresh clones; this record gives the steps and what
failed on the way.

Scan enable and the falling-edge run
------------------------------------

The first stitched layout had the eight band enables of the plan. Three
checks found the same fault in it before any layout run did, and the review
gave it as DR-64: the flush, the pattern bench and the generator's model all
saw chain 7's falling-edge TAP flops take ``D`` at the last shift's falling
edge, since a band's enable falls just after the rising edge::

  FAIL scan enable: scan flop u_core.u_jtag_tap.tdo_oe$_DFF_NN0_ SCE 0 at the falling shift edge of cycle 590 (spi_cs_n 0)
  FAIL scan_enable_at_shift: cycle 1581: SCE of u_core.u_jtag_tap.bist_run$_DFFE_NN0P_ (net scan_enable_7 of 525 cells) is 0 at a shift edge of jtag_tck (fall) 20000 ps into the cycle

On the release 3.3 set rewritten to the new load form this gave 13 known
mismatches on ``tx_data[7]`` in 7 patterns. The three flops now take their
enable through ``scan_enable_lockup_7``, a latch that is open while ``clk``
is low, and a gate of their own, and every later run showed no scan-enable
failure. The latch first had the ``clk`` reset, which broke sign-off's
clock port-skew limit (0.525 ns against 0.5 ns), so its reset is tied high.

Sign-off's ``atspeed`` timing then failed the paths from the band enables
into the ``rx_clk`` and ``tck`` flops (-4.75 ns), whose edges come within 8 ps
of ``clk``'s there (DR-65). They are bounded within 7 ns with hold cut, and
``capture`` times them at the tester's rate. The traceback's bank 0 clock
gate sat in band 3 after placement but took band 2's enable, which the
scan-enable check's structure step refused. The stitch now gives each gate
the band that holds most of its flops (232 of 288 for bank 0).

Constraints of the domain windows
---------------------------------

Declaring ``rx_clk`` at its 10 ns in ``atspeed`` failed 152 endpoints, the
worst::

  fail setup/atspeed/slow_1p08V_125C: -1.9737 ns (at least 0), rx_q[6] to u_core.u_rx_fifo.storage[6][6]$_DFFE_PN0P_/D

The rx bus carries the tester's 10 ns input budget, a whole ``rx_clk`` period,
and only the core inputs had the held-input multicycles. The rx bus and the
TAP inputs hold through every window as well, so they now take the same
multicycles, and ``tck``'s take two periods since its window starts 115 ns
after the last input change. The layout then gave setup +0.534 ns and hold
+0.090 ns.

The full sign-off of that layout (7f74531) passed 28 checks and failed
``exceptions``: two multicycles from ``rx_clk`` to the outputs matched no
path, since no ``rx_clk`` flop drives a strobed output. They were removed
(90b3c26). Every project check of ``make signoff`` passed with its bad
inputs in the same run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ns)
     - Note
   * - release 3.3 (R29)
     - +0.314, +0.073
     - ``atspeed`` at 7.272 ns, ``rx_clk`` and ``tck`` at 40 ns
   * - retimed enable, before the spare changes
     - +0.468, +0.104
     - 
   * - integrated with the spare changes
     - +0.330, +0.093
     - 
   * - ``rx_clk`` at 10 ns in ``atspeed``
     - -1.974, +0.109
     - the rx bus without the held-input multicycles
   * - the rx bus and TAP inputs held
     - +0.534, +0.090
     - full sign-off: 28 passed, ``exceptions`` failed

Generator
---------

On the first routed netlist with the retimed enable (sha256 ``4558d7a5``) the
generator reached 85.69% with launch on capture and the launch-on-shift
top-off, which detected 6,870 faults first. Two changes of analysis came
with it. The structural filter had taken a site that is constant in the
capture frame as having no open path. Under launch on shift the whole tree
is 0 in the capture frame but 1 in the launch frame, so every slow fall on
it was set aside, and the small circuit showed 8 such faults AU against the
oracle. A fault that launch on capture left AU and whose launch-on-shift
search aborts now counts as AB rather than AU, and none did. The stuck-at
model gives the retime flops 0 at capture, except under a fault that raises
their ``D``, which starts them at 1 (14 classes).

The ``rx_clk`` and ``tck`` windows, on an earlier routed netlist
(``22e6ed0d``), raised the figure from 85.69% to 86.59%. The ``rx_clk``
window launches and captures at 170 flops, 4 of them masked, and detected
1,654 faults; the ``tck`` window 51 flops, 10 masked, 453 faults. Clock pins
behind an odd number of inverters get low-going pulses, so their slow rise
and slow fall swap roles, which the small circuit showed on ``tck``'s
inverter. On the full netlist the rule changed no class.

Pattern checks
--------------

On the first routed netlist the at-speed set of launch on capture and launch
on shift ran from the pads on the kit's and the strict SRAM model with
15,120,461 compares and no mismatch, and the stuck-at set with 8,701,290.
The close-pulse bad input at 6,000 ps no longer failed: its first parts
showed a timing violation but no mismatch, as the layout has more slack
than release 3.3's. At 5,000 ps they gave 777 and 652 mismatches, and the
launch-on-shift part failed ``scan_enable_at_capture``, so the bad input
moved to 5,000 ps. A reduced forced-fault draw of 25 gave 23: all five slow
falls on ``SCE`` pins were caught at their strobes by launch-on-shift
patterns, and the two misses are slow rises on clock pins at 10 ns
(``clkbuf_7_14__f__00339_/X`` and ``u_core.datapath_clear/CLK``), which
mismatch first in the shift, the case of DR-53. The first one-make run of
``make -j3 patterns`` stopped at once, because the check that the at-speed
set exists ran before the set. The check of each set's existence now waits
for it.

Metal-only base
---------------

Each cluster holds 13 cells, with ``sg13g2_antennanp`` and
``sg13g2_dlygate4sd3_1`` added, 767 spare cells in all, and the worst reach
is 149.25 um. Each revision bit's ties stand above and below the cell that
reads them, on its Metal2 track, beside the IDCODE register under soft
placement blockages. R26's trial ECO, run again on this base, changed bit
28's tie net by 4.62 um of Metal2 and one Via1, and bit 29's by 5.04 and
4.20 um, where R26 rerouted 284 to 298 um. The ECO passed frozen 13 of 13,
DRC and LVS, with setup +0.552 ns and hold +0.107 ns.

Not run here
------------

The hand-off, ``make patterns-strict`` and the release bars ran only in R31.
The structural count of DR-71, the repeat fill of DR-72 and the chain-test
load of DR-67 were not built.
