R6 and R7: sign-off runs after the scan and port fixes
======================================================

R6 was the whole sign-off run on the layout of commit 6dd59e8, with the
ports on Metal5, the lockup nets renamed and the scan-mode hold stage in.
Routing, parasitics, equivalence, the rtl check, power and IR drop passed,
and three checks still failed (the run was stopped during DRC once R7 was
under way, so it has no summary):

::

  fail crossings synchroniser/u_core.u_jtag_tap.bist_run*: ... stage 1 of 2
       (u_core.u_jtag_tap.u_sync_done.meta) must feed one flip-flop of its own clock and
       nothing else, and feeds scan_lockup_7_3, u_core.u_jtag_tap.u_sync_done.q
  fail hold/shift/slow_1p08V_125C: -1.0901 ns (at least 0), rx_q[1] to
       u_core.u_dfe.y_q[2]$_DFFE_PN0P_/SCD; 8 of 9683 endpoints miss
  fail gatesim final/test=spi: fails from seed3: jtag_tdo driven in IDLE

The hold stage had put four delay cells on each scan-in path, but setup
repair in func later sized them down to ``sg13g2_buf_1``: in func the
crossing bound on scan inputs left 2.5 ns after the rx bus's 4.5 ns input
delay. Commit 0a38d62 starts every chain with a scan flop on ``rx_clk`` at
its scan-in pad, whose scan input is then timed as the rx bus, and keeps
each synchronizer's second stage right behind its first stage in the chain.

R7 is the whole run on the layout of commit 0a38d62 (all four modes, three
corners, DRC with seal ring and fill, LVS):

====================  ===============================================
Check                 R7
====================  ===============================================
slack                 84 of 84: setup +0.203 ns (func, slow), hold
                      +0.101 ns (capture, fast)
crossings             15 of 15
gatesim               22 of 22, every run from four starts
drc                   0 markers (878 Pad.fR markers at bond pads,
                      inside black boxes, not counted)
lvs                   27 of 27
mutants, coverage     30 of 30 and 20 of 20; 99.2% lines, 97.5% branches
power, ir             45.67 mW; 0.44% (4.75 mV) worst rail
electrical            12 items fail: ``u_pad_spi_sdio/pad`` 10.29 pF and
                      ``u_pad_jtag_tdo/pad`` 10.25 pF against tables that
                      end at 10 pF
record                no row yet in ``runs/signoff.csv``
====================  ===============================================

The worst setup path runs from ``u_acs.sm[90]`` through the all-pairs
comparison to ``u_best_state.dec_q0[3]``. The spi gate-level failure of R6
did not recur in R7, whose netlist differs only by the scan head flops and
the chain order; its cause was not found, so it stays a weakness to watch.

Peak power: the BIST run with all eighteen ports busy gave 42.96 mW (IR
drop 0.43%) on the same layout, against 45.67 mW for the adapting 128-QAM
workload, so the sign-off power run uses the workload. The BIST figure
averages the whole bench run, of which BIST takes about 38 us of 189 us,
so it understates the power during BIST itself; that window was not
measured alone.

The project's own checks on the R7 layout: X-check on RTL and netlist in
both modes passed, BIST on the netlist passed on all nine macros from two
random memory contents (done 5,508 cycles after the start), and the current
density at 1.25 times the sign-off currents is at most 17.2% of the DC limit
on wires and 1.4% on via arrays (pad pins are not judged; the largest is
8.15 mA on a TopMetal1 pad pin). The scan flush shifts all eight chains
correctly, but one bit of chain 3 (``u_unc_ram_3.b_q[11]``) unloads as
unknown after the capture cycle.

R8: DRC and LVS on the GDS of the committed fill
------------------------------------------------

R7's GDS was sealed and filled while the fill script was still being
changed, so DRC and LVS were run again (``--only drc,lvs``) on the R7 layout
with the GDS rebuilt by the fill script of commit 669eb40, in which each
Activ fill square is crossed by a GatPoly bar overhanging it by 0.3 um
(GFil.j asks 0.18 um) and metal fill pieces are at least 1 um wide
(MxFil.a1). Both passed:

::

  PASS  lvs          27 of 27 items passed, 908 s
  PASS  drc          3 of 3 items passed, 1337 s
        note: not counted: 878 markers inside black boxes, where a bond pad meets its I/O cell

The kit's deck run alone on the same fill gave 0 markers on every filler and
density rule. The 800 um windows' lowest coverage is about 30% on Metal1 to
Metal5 (25% asked), GatPoly is at 18.7% over the die (15% asked), and Metal3
and Metal4 at about 56.5% (60% at most).

