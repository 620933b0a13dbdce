R26: trial metal-only ECO on the routed layout of release 3.2
=============================================================

Release 3.2 carries spare clusters and revision tie pairs so that a fix can
be made in the metal masks alone (specification, ECO resources). This run
tries that on the routed database before any release depends on it. It is a
trial, and no release is made from its layout.

``eco/metal_eco.tcl`` reads ``build/flow/final``, the layout of release 3.2
(commit f71047d, final DEF with SHA-256 ``83171e6c...``), and makes two
changes. The IDCODE version field goes from 0x1 to 0x2, and the inverters of
the two spare clusters nearest one quiet net are put in series into it. Only
connections change. The nets that lose or gain a pin are routed again with an
incremental global route and the detailed router, every other net keeps its
wires, and the stage stops if a cell was added, moved or resized, or if the
router's rule check or the antenna check finds anything. Every run below used
four threads and was started with ``make -f Makefile -f eco/eco.mk
METAL_ECO=...``, with the base's final database taken as built.

What changed
------------

Bit 28 (``g_bit[0]``) now reads its tie-low and bit 29 (``g_bit[1]``) its
tie-high. Each bit's load, one gate of the IDCODE capture logic, moves to the
other tie's output net.

==========  ================  ============================  ============================
Bit         Load              From                          To
==========  ================  ============================  ============================
28          ``_62702_/B1``    ``_31279_`` (``u_high``)      ``_31793_`` (``u_low``)
29          ``_62705_/A2``    ``_31283_`` (``u_low``)       ``_31792_`` (``u_high``)
==========  ================  ============================  ============================

For the pair we took ``u_core.u_csr.step_count_high[1]``, the latched high
half of the step counter. The SPI read multiplexer and the scan chain read
it, and it had 5.8 ns of setup slack in ``func`` and 38.5 ns in ``shift`` on
the base layout. The stage looks for free ``spare_*_inv0`` cells (input on
their cluster's ``low0``, output open) and sorts them by Manhattan distance
from the centre of the net's pins, here at (438.97, 487.52) um.

=========================  =======================  ===========  ======
Inverter                   Cluster centre (um)      Distance     Order
=========================  =======================  ===========  ======
``spare_r01_c01_inv0``     428.64, 502.74           14.29 um     second
``spare_r00_c02_g_inv0``   507.84, 506.52           95.34 um     first
=========================  =======================  ===========  ======

The order with less wire from the driver through both inverters to the loads
was taken, so the driver feeds the farther inverter first (about 211 um by
the stage's estimate). The net keeps its driver and name, and two new nets,
``spare_r00_c02_g_inv0_out`` and ``spare_r01_c01_inv0_out``, carry the
middle and the loads.

Routing
-------

Nine pins moved and nine nets were routed again: the four revision nets, the
pair's three nets and the two spares' ``low0`` tie nets. The stage took 10 s,
its detailed route 1.8 s with no violation, and the router changed no other
net. Against the base's final DEF exactly these nine nets differ:

============================  ==============  ==============
Net                           Base            ECO
============================  ==============  ==============
``_31279_``                   284.2 um        no wire
``_31283_``                   297.7 um        no wire
``_31792_``                   no wire         294.1 um
``_31793_``                   no wire         287.8 um
``step_count_high[1]``        120.0 um        115.1 um
``spare_r00_c02_g_inv0_out``  (new)           82.6 um
``spare_r01_c01_inv0_out``    (new)           127.0 um
``spare_r00_c02_g_low0``      27.7 um         27.2 um
``spare_r01_c01_low0``        34.8 um         34.3 um
============================  ==============  ==============

The new wires use Metal1 to Metal5 and Via1 to Via4. The revision ties sit
about 230 um from the IDCODE register, so each moved bit was routed anew over
its whole length of about 290 um. The specification's Revision bits section
expects one via and a short wire for such a change. That needs the bit's
wire to be cut and joined by hand, which the stage does not do.

A first try ran on the base as it was before commit c17a531 (spares placed
anew). There the router moved one neighbour, ``u_best_state.points[49]``, to
make way for ``_31792_``, and putting its old wire back left a short, which
the stage's whole-layout rule check caught and stopped on:

::

  Error: metal_eco.tcl, 287 rule violations after the ECO, see .../drc_check.rpt: violation type: Short
        srcs: net:_31792_ net:u_core.u_best_state.points\[49\]

The stage now puts back the old wires of every net that the router changed,
checks the layout, and keeps the router's wires for each such net that the
check names. On that base it then passed with ten nets rerouted. On the
current base no neighbour moved.

Sign-off
--------

``signoff/oyonnax_eco.toml`` includes the locked limits and the base's
modes, corners and entries, and adds a ``[frozen]`` table against the base's
final DEF. It keeps ports, logic, clock tree, placement, base layers, pins,
pin order, outline and the four top layers (TopVia1 to TopMetal2). Logic
excepts ``dr_shift[28]`` and ``dr_shift[29]``, the two IDCODE bits whose
value changes. Without that exception it fails on exactly these two,
``its logic differs from _62702_.Y on`` and ``_62705_.Y``, and the inverter
pair passes as logic.

============================================  ==========================  ===========
Run (own ``--out``)                           Result                      Time
============================================  ==========================  ===========
frozen, placement, routing, antenna, slack,   PARTIAL, 8 passed           5 min 32 s
electrical, bench, goals
drc, lvs                                      PARTIAL, 2 passed           28 min 19 s
base: slack, electrical                       PARTIAL, 2 passed           2 min 3 s
============================================  ==========================  ===========

::

  PASS  frozen       13 of 13 items passed, 110 s
        note: logic: frozen.except allows 2 changes
  PASS  goals        8 of 8 items passed, 0 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9
  PASS  drc          3 of 3 items passed, 1697 s
        note: not counted: 878 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  lvs          25 of 25 items passed, 1024 s
        compared 97226 instances, 43237 nets and 51 ports

Worst slack by mode and corner, base against ECO, in ns. In the scan modes
setup moved by 1 to 2 ps, far from the pair's own paths (38.2 ns in
``shift``); everything else is unchanged to the picosecond.

=======  =========  ==============  ==============
Mode     Corner     Setup           Hold
=======  =========  ==============  ==============
func     slow       0.400 / 0.400   0.358 / 0.358
func     typ        1.543 / 1.543   0.202 / 0.202
func     fast       1.889 / 1.889   0.116 / 0.116
mbist    slow       0.400 / 0.400   0.358 / 0.358
mbist    typ        1.543 / 1.543   0.202 / 0.202
mbist    fast       1.889 / 1.889   0.116 / 0.116
shift    slow       6.530 / 6.528   0.358 / 0.358
shift    typ        7.804 / 7.803   0.202 / 0.202
shift    fast       8.493 / 8.492   0.116 / 0.116
capture  slow       6.530 / 6.528   0.358 / 0.358
capture  typ        7.804 / 7.803   0.202 / 0.202
capture  fast       8.493 / 8.492   0.116 / 0.116
=======  =========  ==============  ==============

The electrical check gives the same items on both layouts. The paths from
the pair's driver, timed by ``eco/pair_slack.tcl`` on each layout's own
sign-off parasitics (``make metal-eco-pair-slack``), lose 0.28 ns of setup
and gain 0.08 ns of hold:

=======  ==============  ==============  ==============  ==============
Mode     Setup, base     Setup, ECO      Hold, base      Hold, ECO
=======  ==============  ==============  ==============  ==============
func     5.788           5.510           0.272           0.350
mbist    5.788           5.510           0.272           0.350
shift    38.516          38.238          0.193           0.272
capture  38.516          38.238          0.193           0.272
=======  ==============  ==============  ==============  ==============

Setup is at the slow corner and hold at the fast one.

IDCODE
------

``tests/netlist/idcode_tb.sv`` resets the TAP with ``rst_n`` and five
``jtag_tms`` cycles, reads IDCODE through the pins from Test-Logic-Reset,
loads the IDCODE instruction and reads it again, and compares both with the
value of ``+idcode=``. On the kit's cell models (``make idcode``):

::

  idcode_eco: PASS in 1 s, 2 reads of 0x20a7c001
  idcode_base: PASS in 1 s, 2 reads of 0x10a7c001

The bad inputs fail as they should (``make idcode-bad``): the base netlist
held to version 2, and the ECO netlist with bit 28's tie-low cut from its
net, which reads unknown.

::

  idcode_bad_version: fails as it should: ERROR: tests/netlist/idcode_tb.sv:98: IDCODE after the TAP reset reads 0x10a7c001, expected 0x20a7c001
  idcode_bad_floating: fails as it should: IDCODE after the TAP reset reads 0xX0a7c001

``make metal-eco-bad`` runs the stage on its own result, whose revision field
already reads 0x2, and it stops there:

::

  Error: metal_eco.tcl, 110 the base layout's revision field reads 0x2, expected 0x1

Not run
-------

The bench's gate-level runs (sign-off's ``gatesim``) and ``make
bist-netlist`` expect IDCODE 0x10A7C001, so on the ECO netlist they must
fail on IDCODE. They were not run. Nor were ``equiv`` and ``rtl``, whose
reference reads version 1, and ``structure``, ``crossings``, power, drop,
the scan flush, the pattern set and the hand-off on the ECO layout. The spare
and revision checks of ``flow/eco_checks.mk`` would flag the used spares and
the moved bits by design, and were not run on it. DRC and LVS of the base
layout were not run here. The router's own antenna check and sign-off's
antenna check passed; the stricter antenna deck of the kit was not run.
