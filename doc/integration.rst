Oyonnax-TCM integration notes
=============================

Oyonnax-TCM is a flat IHP SG13G2 chip of 1,815 x 2,420 um with 68 pads on
four sides. These notes give what a board or package design needs beyond
the pins and registers of the interface specification: supplies, clocks,
reset, loads, power and the hand-off views. The figures come from the
sign-off run named in the README's table unless a section names another.

Supplies and pad ring
---------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Signed off at
     - Pads
     - Feeds
   * - ``VDD``
     - 1.20 V
     - 1.08 V (slow, 125 C) and 1.32 V (fast, -40 C)
     - 5 ``sg13g2_IOPadVdd``: 3 north, 2 south
     - the core grid, logic and the nine SRAMs
   * - ``VSS``
     - 0 V
     -
     - 5 ``sg13g2_IOPadVss``: 3 north, 2 south
     - as ``VDD``
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V (slow) and 3.6 V (fast)
     - 6 ``sg13g2_IOPadIOVdd``: 3 north, 2 east, 1 west
     - the pad ring's drivers and receivers
   * - ``IOVSS``
     - 0 V
     -
     - 5 ``sg13g2_IOPadIOVss``: 1 north, 2 east, 1 south, 1 west
     - as ``IOVDD``

The core grid is fed only over the ten core supply pads, and the static drop
below is computed from those pads. The ring carries ``IOVDD`` and ``IOVSS``
round the die through the pads, four corner cells and the fillers between
them. The GDS holds the seal ring and the fill. Each pad's bond pad
(70 x 70 um) sits on its outer edge, and the pad and bond pad centres of
every pin are in the pinout. That table is generated from the final DEF of
run R27 (SHA-256 ``83171e6cef3563f0``); releases 3.1 and 3.2 keep release
3.0's pads where they were. Against release 2.0 (1,904 um wide),
the north and south pads moved with the narrower die, and the west and east
pads keep their y coordinates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Least high and low time
     - Relation
   * - ``clk``
     - 137.5 MHz (7.272 ns)
     - 3.636 ns
     - the core clock
   * - ``rx_clk``
     - 100 MHz at most, one symbol a rising edge
     - 5 ns
     - asynchronous to ``clk``, forwarded with the input bus
   * - ``tx_clk`` (output)
     - 68.75 MHz at most, gapped
     - high for one ``clk`` period, low for one or more
     - made from ``clk`` and forwarded with ``tx_data``
   * - ``jtag_tck``
     - 10 MHz at most
     - 50 ns, and 20 ns from the tester in the scan modes
     - asynchronous to ``clk``
   * - ``spi_sclk``
     - 10 MHz at most
     - 50 ns (interface specification, SPI)
     - sampled by ``clk``, not a clock inside the chip

For ``clk``, ``rx_clk`` and ``jtag_tck`` the high and low times are half the
shortest periods that timing is closed at, so a shorter phase is not covered. The scan modes
run every clock at the tester's 40 ns, except in the at-speed windows,
which pulse ``clk`` 7.272 ns apart, ``rx_clk`` 10 ns apart and ``jtag_tck``
40 ns apart. Only ``jtag_tck`` has a shorter phase there than in operation.

Setup is signed off with 0.22 ns of uncertainty and hold with 0.05 ns, on
top of 5% on-chip variation and the clock trees' own skew, which the
sign-off takes from the extracted layout. The uncertainty is what is left
for the board: the cycle-to-cycle jitter of ``clk`` at its pin and any
other source that shortens a cycle must stay within 0.22 ns, and the edges
of ``rx_clk`` and ``jtag_tck`` must keep the same bound against their own
period. The input bus must be stable from 4.5 ns after a rising edge of
``rx_clk`` to the next edge, and ``tx_data`` is valid from 6.5 ns before to
0 ns after the rising edge of ``tx_clk``, both at the pins.

Reset
-----

``rst_n`` is asynchronous and active low, and must be held low for at least
20 ns. It is released into each domain through a two-flop synchronizer, so
each domain leaves reset on the second rising edge of its own clock after
``rst_n`` rises: ``clk`` for the core and the SPI slave, ``rx_clk`` for the
input side, ``jtag_tck`` for the TAP. The first symbol is taken on the third
rising edge of ``rx_clk``. ``rst_n`` also resets the TAP, which has no TRST
pin. ``test_mode`` must be low in operation, and the scan modes are left
with ``rst_n`` low. The soft reset and the BIST hold are described in the
interface specification.

Board loads and drivers
-----------------------

Timing and the pad checks assume the loads and drivers of the interface
specification (Board loads and drivers): 10 pF on ``tx_clk`` and
``tx_data`` in every mode, 5 pF on ``spi_sdio`` and ``jtag_tdo``, and an
``sg13g2_buf_4`` driving each input. The output pads drive these loads
beyond their Liberty limits of 2.1 to 2.2 pF and 2.5 ns, but within their
delay tables, which the sign-off holds them to. ``spi_sdio`` as an input is
timed with a 2.5 ns edge at the pad.

Power, drop and current density
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Power
     - In the SRAMs
     - In the pads
     - IR drop, worst rail
     - Current density at 1.25 times
   * - 128-QAM workload with adaptation
     - blocks 1 to 11, 17.25 to 36.45 us
     - 66.53 mW
     - 5.97 mW
     - 23.73 mW
     - 0.497% (5.37 mV)
     - 18.6% of the DC limit on wires, 2.0% on via arrays
   * - memory BIST alone, all 18 ports busy
     - run bit to earliest done, 44.19 to 81.35 us
     - 51.49 mW
     - 29.01 mW
     - 2.36 mW
     - 0.533% (5.76 mV)
     - 20.8% on wires, 2.5% on via arrays

The figures are R27's, on the release 3.2 layout. The spare cells only
leak, so they add nothing that these figures show. The limits are 1.6% of
drop at peak power and 70% of the DC current limit at 1.25 times peak. The
workload draws more in all, mostly because the output pads drive 10 pF,
while BIST alone draws more from the core supply, so both runs are checked
for drop and current density.

Power is taken at the slow corner (1.08 V, 125 C) from the activity of the
final netlist in simulation, with extracted parasitics and without glitch
power. The SRAMs' share comes from the access energies in their Liberty
(state-dependent internal power on the clock pins, at the slow corner 12 to
16 pJ a read or write of a 256x16 macro and 22 to 30 pJ of the 256x32), weighted by the pins' activity, so it rests on the kit's characterization
of the macros. The pads' own current is
left out of the drop. The drop and the current density are static, with
the supplies ideal at the ten core pads.

Hand-off views
--------------

The views of the routed chip are written by ``make handoff`` into
``build/flow/handoff``, each from the committed flow and constraints. The
timing models and the parasitics come from sign-off's own timing run on the
same layout, which ``make handoff`` starts first whenever the layout has
changed. The release views are those of the release run R27, and the GDS is
the sealed and filled one of ``make gds``. Every port time of the three
models reads back within 0.030 ns of sign-off's (slow corner, ``tx_data[15]``
min arrival). In R24, when the models were still characterized on the layout
tool's own extraction, the slow model gave ``tx_data[16]`` a max arrival
0.125 ns later than sign-off, outside the read-back's 0.1 ns. Only the timing
models and the parasitics have a
corner. Once the layout is there, the views take about four minutes at four
threads, nearly all of it sign-off's timing run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Read back by
   * - layout, sealed and filled
     - ``oyonnax.gds``
     - 
     - sign-off's lvs on this file, with its bond pad openings under the abstract's pins
   * - netlist with supplies, for LVS
     - ``oyonnax.pg.v``
     - 
     - every instance and pin against the DEF that sign-off's lvs holds the GDS to
   * - netlist without supplies, for simulation
     - ``oyonnax.v``
     - 
     - as the netlist with supplies
   * - scan chains
     - ``scan_chains.txt``
     - 
     - not read back; it is a copy of the chain file that the scan flush reads
   * - abstract
     - ``oyonnax.lef``
     - 
     - its pins against the pads of the RTL, the pin table of the interface specification and the GDS
   * - timing models
     - ``oyonnax_slow_1p08V_125C.lib``, ``oyonnax_typ_1p20V_25C.lib``, ``oyonnax_fast_1p32V_m40C.lib``
     - slow, typical, fast
     - the chip on a board, against sign-off's port paths at the same corner
   * - parasitics
     - ``oyonnax_max.spef``, ``oyonnax_nom.spef``, ``oyonnax_min.spef``
     - max RC (slow), nominal (typical), min RC (fast)
     - each net's capacitance and the whole file against sign-off's extraction at the same corner
   * - constraints of each mode
     - ``func.sdc``, ``mbist.sdc``, ``shift.sdc``, ``capture.sdc``,
       ``atspeed.sdc``
     - 
     - read on the routed chip from a folder without ``constraints/``, against the file they were made of
   * - constraints of the timing models
     - ``handoff.sdc``
     - 
     - as the constraints of each mode
   * - scan pattern set, fault lists, coverage report, checksums
     - ``patterns/oyonnax.stil``, ``patterns/faults.txt``,
       ``patterns/faults_all.txt``, ``patterns/coverage.rpt``,
       ``patterns/checksums.txt``
     - 
     - each file against its checksum, the STIL scan structures against
       ``scan_chains.txt``, its patterns against the report's count, the
       fault lists against the report's classes
   * - at-speed pattern set, fault lists, coverage report, pattern table,
       checksums
     - ``patterns_atspeed/oyonnax_atspeed.stil``, ``faults.txt``,
       ``faults_all.txt``, ``coverage.rpt``, ``patterns.txt``,
       ``checksums.txt``
     - 
     - as the stuck-at set, with transition faults

Netlists and layout
~~~~~~~~~~~~~~~~~~~

Both netlists are written from the final database, as the DEF is. The one
for LVS holds every cell, fillers included, with its supply pins on ``VDD``,
``VSS``, ``IOVDD`` and ``IOVSS``. The one for simulation leaves out the core
fillers and the supplies, and its supply bond pads are tied to constants. The
kit has no model for the bond pads, so a simulation needs a stand-in such as
``tests/netlist/bondpad_70x70.sv``.

The SRAMs, pads, corner cells and bond pads are the kit's, and sign-off's
lvs compares them at their pins only. Their insides rest on the kit's
layouts and are not checked here.

Abstract
~~~~~~~~

The abstract is a block of the die's size with one pin per signal pad and
one pin per supply net, each pad a port of its pin: five on ``VDD`` and on
``VSS``, six on ``IOVDD`` and five on ``IOVSS``. Every port is the 70 um
Metal5 square of its bond pad, whose 65.7 um passivation opening is centered
on it. The layout tool writes no port on TopMetal2, and the abstract's
TopMetal2 obstruction covers the pads, so a tool that bonds to the top metal
must take the pin's position from its Metal5 square.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with the corner's cell, pad
and SRAM libraries, sign-off's parasitics of the corner, and the clocks of
the functional mode propagated (``handoff.sdc``). With several corners in
one session, the fast model took the slow corner's clock-to-output. The
models hold ``test_mode`` at 0, so they serve ``func`` and ``mbist`` and no
scan mode. They carry no board drivers or loads, since a driving cell counts
into every arc of the model, so the user sets them, as in ``board.sdc``.

The layout tool takes sign-off's 5% derates into the setup, hold,
pulse-width and period checks of the model, and leaves its delay arcs
(clock-to-output and clock tree) nominal. The user derates the delays by 5%
early and late, as ``func.sdc`` does, and then comes within the read-back's
tolerance of sign-off. For example, the board constraints of the read-back
(``scripts/handoff_board.sdc``) source ``derate.sdc`` beside the model.

The model cannot remove the pessimism of the clock path that ``tx_data`` and
``tx_clk`` share inside the chip, because both are arcs from ``clk``. Its
``tx_data`` slack against ``tx_clk`` is therefore smaller than sign-off's by
that removal, which sign-off prints on each such path. The ``area`` of a
model is the cells' area, and the die is the abstract's size. The layout tool
gives every supply of the model the core voltage, so the flow sets ``IOVDD``
to the I/O library's voltage of the corner (3.0, 3.3 and 3.6 V).

Parasitics
~~~~~~~~~~

Each corner's SPEF is the file that sign-off's timing run extracted for
that corner, handed off unchanged, and the corner's timing model is
characterized on the same file. Sign-off extracts the final layout with the
kit's rules (``IHP_rcx_patterns.rules``), which are nominal only. Its max
and min RC files therefore hold the nominal extraction under a ``*C_UNIT``
of 1.12 and 0.88 pF, which scales every capacitance and leaves the
resistance unchanged. A tool that reads these files must apply that line.
The 47 nets between a bond pad and its pad cell have no wire and are left
out, as in sign-off, so neither the SPEF nor the models count the bond pads'
own capacitance.

The layout tool's own extraction of the final stage, on which the flow
times the layout, is not handed off. It has the same nets as sign-off's,
but in R24 its total capacitance was 2.78% higher, and more on single nets.

Constraints
~~~~~~~~~~~

Each mode's file is its file in ``constraints/`` with every ``source`` line
replaced by the file it names, between comments that name it, and ends with
``set_propagated_clock [all_clocks]``, since the routed chip is timed with its
clock trees. ``mbist.sdc`` equals ``func.sdc``, and ``shift.sdc`` and
``capture.sdc`` hold the tester's clocks and budgets. ``atspeed.sdc`` holds
the at-speed window (see At-speed test).

Read-backs
~~~~~~~~~~

``make handoff-check`` reads each view back once. It runs sign-off's timing
and lvs on the same layout first, into ``handoff_signoff`` in the build,
when the layout has changed. ``make handoff-check-bad`` runs each read-back
on a bad input, which must fail and name its fault.

.. list-table::
   :header-rows: 1

   * - Read-back
     - Passes when
     - Bad input
   * - pins
     - the RTL has 68 pads and every signal pin of the interface
       specification, each signal pin has one port and each supply one port
       per pad, directions agree, each pin lies on its documented side, and
       each port covers exactly one of the GDS's 68 pad openings at its center
     - the abstract without ``rx_q[4]``, and without one ``VDD`` port
   * - netlists
     - both have the DEF's instances (the simulation netlist without
       fillers) with its masters, and every pin sits on the DEF's net
     - a bond pad moved from ``tx_data[0]`` to ``tx_data[1]``
   * - lvs
     - the hand-off GDS is the built one byte for byte, and sign-off's lvs
       on it passed
     - a sign-off report with a failed lvs
   * - timing models
     - on the board, each port path that sign-off reports in full has its
       arrival and required time within 0.1 ns of sign-off's (its pessimism
       removal taken out) and its slack between 0.15 ns below and 0.03 ns
       above sign-off's, and no input pin's worst setup or hold slack lies
       more than 0.03 ns above the least that sign-off lists for it
     - the typical model taken for the slow corner, a slow model written
       without derates, and a slow model characterized on the min RC
       extraction
   * - parasitics
     - the file is sign-off's extraction of the corner byte for byte, so its
       nets, every net's capacitance and the total equal sign-off's, and one
       factor scales every net from the nominal file
     - the nominal file taken for max RC, and the layout tool's own
       extraction taken for nominal
   * - constraints
     - no ``source`` line is left, and the file read from an empty folder
       gives the same constraints as its source read from the project
     - ``func.sdc`` without the output bus's hold multicycle, and a file
       that still sources ``clocks.sdc``
   * - pattern files
     - every file has its listed checksum, the STIL file's chains hold the
       chain list's flops in order, it has as many capture patterns as the
       coverage report, and the fault lists' classes add up to the report's
     - a fault's class changed, a file that no longer has its checksum, and
       a renamed scan cell

The slack window is lopsided on purpose. On the same extraction the layout
tool's timer still reads the port paths a little more pessimistically than
sign-off, which also times the cells with the ORFS platform's copy of their
Liberty, one revision older than the kit's that the models use. So the model
may show less slack, but a model that shows more slack than sign-off is
wrong. A model written without derates shows over 0.1 ns more setup slack on
the input bus and the TAP, one of the wrong corner is off by nanoseconds, and
one characterized on the min RC extraction reads the output bus's max
arrival too early (bad inputs ``timing_no_derate``, ``timing_corner`` and
``timing_min_rc``).

Sign-off reports in full only the worst paths of each clock. The other input
pins are compared by slack alone, with sign-off's table of endpoints, which
keeps the worst path of each endpoint. A pin's paths to endpoints that have a
worse path from elsewhere are not in that table, so the least slack that it
lists for a pin is only an upper bound on the pin's worst slack, and the
model may lie below it by any amount. A pin that the table does not list at
all is printed as not compared.

What was not compared
~~~~~~~~~~~~~~~~~~~~~

* The models' arcs from and to ``rst_n``, ``spi_*`` and ``test_mode``, which
  sign-off bounds by ``set_max_delay`` into the synchronizers, and the
  ``tx_data`` bits that sign-off does not report in full.
* The models' internal clock tree arcs, pin capacitances and limits.
* The scan modes, which have no model.
* The insides of the kit's SRAMs, pads and bond pads in the GDS.
* Supply pins of the netlist with supplies that the DEF joins by a wildcard
  are checked only where the netlist writes them.

Estimates
~~~~~~~~~

The kit's SRAM views exist at all three corners, the fast one at -55 C
against the chip's -40 C. No arc of the models passes through an SRAM, since
the SRAMs sit between registers, so no figure of the models rests on an SRAM
view. The extraction sees the SRAMs and pads only as their LEF views, so the
capacitance of the wires over them is an estimate in every SPEF and, through
it, in the models. The parasitics are the layout tool's extraction, which
differs from sign-off's as given above.

Metal-only changes
------------------

From release 3.2 a fix after tapeout can be made on the metal masks alone.
The core carries 59 clusters of spare cells, and the version field of
IDCODE comes from tie cells that a metal change can reconnect. The
specification (ECO resources) gives the plan and its budget. The map below
shows the clusters in red, the revision tie pairs in blue and the SRAMs in
green, on the placed layout of release 3.2.

.. image:: layout_spares.png
   :width: 320

Spare clusters
~~~~~~~~~~~~~~

Each cluster holds a scan flop with reset (``sg13g2_sdfrbpq_1``), a NAND2, a
NOR2, an inverter, a 2:1 mux, an AND-OR (``sg13g2_a21o_1``), an XOR2, a
delay cell (``sg13g2_dlygate4sd3_1``), an antenna diode
(``sg13g2_antennanp``), an 8x buffer (``sg13g2_buf_8``) and three ties.
Every input sits on one of the cluster's tie nets and every output is open.
The flop is held in reset with its clock tied low and is in no scan chain.
The clusters lie on a staggered lattice, rows 147.42 um apart and points
294.72 um apart in a row, with extra clusters where lattice points fell on a
macro or halo and one at each of four hot spots (SPI register file, TAP and
BIST controller, DFE adaptation control, output formatting). Every free row
site lies within 149.25 um (Manhattan) of a cluster's centre. The cells are
fixed and marked untouchable in the database, so later repair and filler
steps leave them alone.

=============  ==================  ===================================
Net            Driver              Loads
=============  ==================  ===================================
CLUSTER_low0   CLUSTER_tielo0      dff0 D, SCD, SCE, CLK, RESET_B;
                                   buf0 A; inv0 A; nand0 A
CLUSTER_high0  CLUSTER_tiehi0      nand0 B; nor0 A, B; mux0 A0, A1, S
CLUSTER_low1   CLUSTER_tielo1      ao0 A1, A2, B1; xor0 A, B; dly0 A;
                                   ant0 A
=============  ==================  ===================================

``CLUSTER_low0`` is at the library's fanout limit of eight, so a fix takes
new constants from ``high0`` (two loads free) or ``low1`` (one free). A fix
mends an antenna on a new wire by a layer change or with the cluster's
diode, since a metal-only change cannot insert one.

Finding a spare
~~~~~~~~~~~~~~~

Clusters are named after their lattice slot, ``spare_rRR_cCC``, with
``_h`` for a hot spot and ``_g`` for a gap, and cells after their kind, so
``spare_r04_c02_nand0`` is the NAND2 of the cluster in lattice row 4 and
column 2. ``build/flow/reports/spares.txt`` lists every cluster with its
centre. A script finds the nearest spare of a kind by matching the instance
names ``spare_*_KIND0`` and sorting them by Manhattan distance from the pins
of the net to be fixed. Before a spare is used, its inputs must be taken off
their tie net, and a used flop also needs its ``RESET_B`` and ``CLK`` on a
reset and a clock net.

Revision bits
~~~~~~~~~~~~~

IDCODE bits 31 to 28 each come from a tie-high and a tie-low cell of the
``revision`` module. The tie-high stands right above and the tie-low right
below the cell that reads the bit, beside the bit's IDCODE register, each
cell fixed under a placement blockage of its own. The read tie joins the
reading pin by about 4.6 um of Metal2 with a Via1 at each end. Release 3.2
reads 0x10A7C001: bit 28 is taken from its tie-high, bits 29 to 31 from
their tie-lows, and the other cell of each pair has an open output. A metal
revision flips a bit by moving the via from one tie's output to the other's
and the wire to the other half of the Metal2 track, which changes Via1 and
Metal2 only. A Metal2 obstruction in the database keeps the open tie's half
of the track free. The ECO stage takes it off a tie before it connects that
tie, and draws it over the half that the flip frees. Release 3.2 cannot be
told from releases 3.0 and 3.1 by IDCODE. The first metal revision should
set its own value.

ECO stage
~~~~~~~~~

A metal-only fix is a scripted stage on a copy of the routed database.
``eco/metal_eco.tcl`` is the example that run R26 made, and ``make
metal-eco`` runs it on ``build/flow/final`` into ``build/metal_eco``. The
stage reads the final database, takes each spare's inputs off its tie net,
connects the spares and moves the revision bits, destroys the wires of
every net whose pins changed, and routes them again with an incremental
global route and the detailed router. It then puts back the old wires of
any other net that the router touched, unless the rule check names that
net, and stops if a cell was added, moved or resized or if the rule or
antenna check finds anything. The GDS comes from the base's own merge,
seal ring and fill rules.

``signoff/oyonnax_eco.toml`` is the base's sign-off configuration, all five
modes included, with the ECO's files and its own ``[frozen]`` table and
goals, against the base's final DEF. The frozen table keeps the ports, the
logic (the changed registers excepted by name), the clock tree, the
placement, the base layers with the fill, the pins and their order, the
outline and the four top layers, and the goals allow no cell added, removed,
resized or moved and at most nine nets routed again. In R32, on release
4.0's layout, IDCODE went to 0x20A7C001 and two spare inverters went into
one quiet net. Each revision bit changed one Via1 and 2.7 or 3.2 um of
Metal2. The frozen check passed 13 of 13, DRC and LVS were clean, and the
worst slack of every mode and corner stayed as the base's. Ten nets were
routed again, one over the goal: a net whose Metal2 passed over a spare
inverter's pins had to move, and the stage could not put it back, since
the base keeps no access to the spares' pins free. ``make idcode`` reads IDCODE through the
TAP pins of the ECO and base netlists. The locked bench reads IDCODE as
0x10A7C001, so a metal revision that changes it needs the bench's expected
value renewed before sign-off can pass on it.

At-speed test
-------------

The at-speed test launches and captures each pattern with two pulses of
one clock while the other two stand still: ``clk`` 7.272 ns apart, ``rx_clk``
10 ns apart, or ``jtag_tck`` 40 ns apart. In a launch-on-capture pattern the
scan enable is low at both pulses. In a launch-on-shift pattern it is high at
the first ``clk`` pulse and falls inside the block before the second. The
shift around the window runs at the tester's 25 MHz. The test procedure
(At-speed test) gives the cycles and the strobes.

A chip or board that drives the block's ``clk`` pin must pass the pulse
pair through unchanged. The two rising edges must reach the pin 7.272 ns
apart within +-100 ps, inside one 40 ns tester cycle, and any clock
multiplexer, divider or buffer ahead of the pin must not drop, merge or
widen either pulse. The same holds for ``rx_clk``'s pair, 10 ns apart
within +-100 ps. The clocks that a window does not pulse must stay low from
the last shift cycle to the first strobe after the capture pulse.
``spi_cs_n`` falls in the load, one or two shift cycles before the window
(test procedure, Tester timing), and must reach the pin unchanged.

The block's timing in this mode is ``atspeed.sdc`` of the hand-off. It
times ``clk`` at 7.272 ns, ``rx_clk`` at 10 ns and ``tck`` at 40 ns, each as
its window pulses it, keeps the tester's 10 ns port budgets and the 10 pF on
``tx_clk`` and ``tx_data``, and gives the ports multicycles that rest on the
procedure. Every input but ``spi_cs_n`` must hold its level from 5 ns into
the last shift cycle until after the capture pulse, so inputs get four
periods of their capturing clock, and two of ``tck``'s. The outputs are not
strobed before 50 ns after the capture pulse, so they get five ``clk``
periods and four of ``rx_clk``'s. The retimed scan enable's trees are timed
inside the block from their retime flops, and the pin itself is held by
case analysis. Logic of an embedding chip that drives or takes these
pins in its own at-speed test must keep to the same two rules, or time the
paths at one core period.

The timing models hold ``test_mode`` at 0 and cover no scan mode, so an
embedding chip's tools must time ``atspeed`` from ``atspeed.sdc`` on the
block's netlist and SPEF. The hand-off's ``patterns/`` folder holds the
stuck-at set and ``patterns_atspeed/`` the at-speed set
(``oyonnax_atspeed.stil`` with its fault lists, coverage report,
``patterns.txt`` and checksums), which the read-back checks against the
chain list, the report's classes and the checksums.

Known limits and open items
---------------------------

* The timing models cover ``func`` and ``mbist``; the scan modes, ``atspeed``
  included, have none.
  Their slack on ``tx_data`` against ``tx_clk`` was 0.04 to 0.10 ns below
  sign-off's on release 2.0's layout (R19), since sign-off removes the
  common clock path's pessimism.
* The models give ``rx_q[3]`` a hold slack of -1.90 ns at the slow corner
  on a check against a falling-edge ``tck`` register, far below sign-off's.
  The read-back bounds that figure only from above, by the least slack of
  sign-off's table of endpoints (R27, as in R24). Its cause was not found.
* The bond pads' own capacitance is in no view.
* The kit's recommended rule Pad.fR marks 878 places where the bond pads
  meet the pad cells. Each lies in the first 7 um of a pad cell and comes
  from the kit's cells as they are (run R12). The R27 layout has the same
  878.
* In test mode the SRAM capture flops take a bypass of the macros' inputs,
  except in a memory pattern, which loads its wrapper's read select with 1
  so that they take the read data. The memory patterns observe most of the
  macros' pins and read data, but not the ties of ``BM``, ``BIST_BM``,
  ``B_DIN``, ``DLY`` and ``A_REN``, the clock pins or enables stuck
  inactive. The arrays themselves are tested by the memory BIST alone.
* The scan modes must be left with ``rst_n`` low, since the scan cells hold
  the pad driver enables until a reset.
* ``test_mode`` must be tied low on the board.
* Release 3.2 has release 3.0's die and pads, and its own scan chains: 4,194
  flops in eight chains of 524 (chains 0 to 5) and 525 (chains 6 and 7),
  loaded in 526 cycles, in another order than release 3.1's. The 59 spare
  flops are in no chain. Release 3.1's test program does not fit it.
* The scan pattern set of release 3.2 reaches 99.41% test coverage of the
  collapsed stuck-at faults (fault coverage 96.55%), above the
  specification's 98%, with 2,067 capture patterns after the chain test, 12
  of them reset captures and 282 memory patterns, in 1,093,806 cycles
  (43.75 ms at 40 ns). The memory BIST detects 410 of the 1,054 faults that
  the scan test leaves at the SRAM boundary in both of two draws of the
  memory contents, which gives the test program 99.62%. That is a second
  figure beside the scan test's and never counted into it (test procedure,
  Test program coverage).
* The spare cells and the revision bits serve metal-only fixes. The trial
  ECO of R26 shows the router reaching them, but a revision that changes
  IDCODE needs the locked bench's value renewed and a pattern set of its own.

The release 3.2 layout passed sign-off in R27 (SIGNOFF PASS, 29 checks passed,
and 30 with the release bars).

What was run
------------

The power, drop and current density figures above come from R27, ``make
signoff`` on the release 3.2 layout at commit c149815, with its second power
run of BIST alone. The hand-off views come from R27 as well (``make handoff
handoff-check-bad`` at 9b02451; every read-back passed and the bad inputs all
failed). The scan chains, pattern counts and coverage come from R27, the
release run of release 3.2, in a fresh clone: ``make pattern-set`` at c149815
generated the set, and ``make patterns`` at 9b02451 passed the pattern checks
and graded the memory BIST on the faults at the SRAM boundary (test
procedure, Runs on the final netlist). The trial ECO is R26's, on the same
layout. Not run: a timing model of a scan mode, an
extraction of the package or board, a simulation of the chip with its bond
wires, and any measurement on silicon.
