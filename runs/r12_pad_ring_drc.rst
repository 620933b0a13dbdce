R12: Pad.fR at the bond pads
============================

The sign-off DRC of R7 and R8 notes 878 ``Pad.fR`` markers where a bond pad
meets its I/O cell, and does not count them because the I/O cells are black
boxes. R12 finds where they come from. It ran the kit's main KLayout deck on
a small case built by ``scripts/pad_drc_case.py``, which holds each of the
eight pad cells of the chip with its bond pad placed as in the chip's DEF,
every cell of the ring alone, and one pad with a bond pad that has 7 um of
exit metal. It then ran the deck's pad table on the chip's sealed and filled
GDS and gave each marker to the pad it lies on.

The rule
--------

Pad.fR is a recommended rule of the SG13G2 Layout Rules (Rev. 0.4, section
6.9 Pad Dimensions). Metal that leaves a pad must run on for at least 7 um
beyond the pad's ``dfpad`` recognition layer, on every metal from Metal1 to
TopMetal2. The deck takes each metal shape that touches a pad opening, cuts
away the ``dfpad`` area, pushes every edge lying on the ``dfpad`` outline
7 um into the remaining metal, and marks the part of that band that has no
metal. It runs only with the recommended rules on, as in sign-off
(``no_recommended=false``), and reports each metal as a category of its own:

::

  6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um

Cause
-----

The bond pad (``bondpad_70x70`` of the OpenROAD flow's platform) is a 70 um
square with ``dfpad`` over all of it and metal from Metal2 to TopMetal2 on
the same square. The I/O cells' ``pad`` pin is a 70 x 3 um strip on Metal2
to TopMetal2 along the cell's outer edge, 5 um in from each side. The
floorplan puts the bond pad at (5, -70) um in the pad cell's frame, so its
edge lies on that strip over its whole width. Every bond pad of the chip
sits in this way, and the kit's pad settings for LibreLane and the
platform's own pad script use the same offset (5.0, -70.0).

The metal beyond ``dfpad`` is therefore the I/O cell's own. On Metal3 to
TopMetal1 it is the 3 um strip, which leaves a 70 x 4 um marker behind it
on each layer. On Metal2 the strip runs into a comb of fingers, which
leaves three to 24 markers in the gaps. On TopMetal2 of ``sg13g2_IOPadVdd``
and ``sg13g2_IOPadIOVdd`` three wide straps leave the strip inward, so the
band there has four gaps instead of one.

Neither cell breaks the rule alone. The I/O cell has no ``dfpad``, so it
has no pad, and all the bond pad's metal lies inside its ``dfpad``, so
nothing leaves it. The markers come only from the bond pad joined to the
pad cell, and none of them lies outside the first 7 um of the pad cell.

Results
-------

On the case, the kit's main deck (front and back end, recommended rules on,
flat, about 95 s) gave these markers:

==========================  =====  ===============  ============================
Cell                        Alone  With bond pad    By metal
==========================  =====  ===============  ============================
``sg13g2_IOPadIn``          0      8                M2 3, M3 to TM2 1 each
``sg13g2_IOPadOut16mA``     0      11               M2 6, M3 to TM2 1 each
``sg13g2_IOPadInOut16mA``   0      11               M2 6, M3 to TM2 1 each
``sg13g2_IOPadTriOut16mA``  0      11               M2 6, M3 to TM2 1 each
``sg13g2_IOPadVdd``         0      32               M2 24, M3 to TM1 1 each, TM2 4
``sg13g2_IOPadIOVdd``       0      32               M2 24, M3 to TM1 1 each, TM2 4
``sg13g2_IOPadVss``         0      9                M2 4, M3 to TM2 1 each
``sg13g2_IOPadIOVss``       0      9                M2 4, M3 to TM2 1 each
``bondpad_70x70``           0
``sg13g2_Corner``           0
six fillers                 0
==========================  =====  ===============  ============================

With a bond pad that has 7 um of exit metal, ``sg13g2_IOPadIn`` has no
marker, and no other rule of the main deck marks any part of the case. On
the chip, the pad table gave 878 markers, each pad exactly as many as its
cell in the case, and none on a corner, a filler or anywhere else:

=================  =====  =======  ======================================
Pads               Cells  Markers  By metal
=================  =====  =======  ======================================
input              27     216      M2 81, M3 to TM2 27 each
output             18     198      M2 108, M3 to TM2 18 each
bidirectional      1      11       M2 6, M3 to TM2 1 each
tri-state          1      11       M2 6, M3 to TM2 1 each
supply             21     442      M2 304, M3 to TM1 21 each, TM2 54
corner             4      0
filler             100    0
total              68     878      M2 505, M3 to TM1 68 each, TM2 101
=================  =====  =======  ======================================

The total is R8's, and the split by metal is also that of the back-end
report of a sign-off DRC run on an earlier build of the same floorplan.
Lines from the deck's log and from the check:

::

  Executing rule Pad.fR_M3
  KLayout DRC run for tables 'pad' completed in 133.49 seconds
  kind           master                   cells markers  each  case
  input          sg13g2_IOPadIn              27     216     8     8
  supply         sg13g2_IOPadVdd              5     160    32    32
  pad_drc_case: PASS, 0 unexpected

The case passes only if every bonded pad shows Pad.fR on each metal from
Metal2 to TopMetal2, all inside its 7 um band, and nothing else is marked.
It fails on a bad placement. With a 1 um gap (``--bond-offset 5,-71``) the
Pad.fR markers vanish, TM1.b and TM2.b mark the gap, and the check reports
that the bond pad no longer meets the cell's exit metal (35 findings). With
a 1 um overlap (``5,-69``) the markers reach 8 um into the cell (126
findings).

Explanation and fix
-------------------

The placement is not the cause, so the floorplan is unchanged. The offset
is the kit's own, and none of the others tried helps. A gap leaves the pad
open. An overlap pushes the ``dfpad`` edge into the cell, where less of the
strip is left outside it. At a 7 um overlap (``5,-63``) the two cells' via
arrays cross, and every bonded pad gets about 635 markers on V2 to TV2 and
TM2.b.

The markers are a property of the kit's I/O cells joined to the platform's
bond pad, because the cells' pin offers 3 um of exit metal where the
recommended rule asks 7 um. The joint itself is sound: it is 70 um wide on
six metals, far above the 7 um exit width of Pad.eR, and the required pad
rules pass.

A clean result needs a bond pad of our own with 7 um of metal beyond its
``dfpad`` on Metal2 to TopMetal2, placed 7 um further out at (5, -77). The
case shows such a bond pad clean on every rule of the main deck. On the
chip it would leave 28.7 um from the passivation opening to the seal ring
(35.7 um now, 25 um recommended by Pad.dR), with the die unchanged. It
would also need its own layout and LEF in the GDS merge, and a drc and lvs
run of its own, since sign-off would no longer take it as the kit's.

Extra rules
-----------

The kit's extra rule set (``sg13g2_maximal.drc``, recommended rules on,
flat, 192 s) was run on the same case. It adds two recommended rules that
the main deck lacks. Pad.kR marks the bond pad's 144 TopVia2 under its
passivation opening, on every bond pad and also alone. Pad.d1R marks each
bonded pad once, because the opening lies 8.14 um from the I/O cell's Activ
where 11.2 um is recommended. The cells alone are clean on every other
extra rule.

Reproducing
-----------

::

  python3 scripts/pad_drc_case.py --out OUT --def build/flow/final/oyonnax.def \
    --chip build/flow/gds/oyonnax.gds
  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=OUT/case.gds -rd topcell=pad_drc_case -rd report=OUT/case_maximal.lyrdb \
    -rd no_recommended=false -rd run_mode=flat

The GDS given with ``--chip`` must be streamed from the DEF given with
``--def``. The first command takes about four minutes (case 95 s, chip pad
table 133 s).

Not checked
-----------

* The decks ran in flat mode only, as in sign-off's back-end part. Deep
  mode may count the same gaps differently.
* The chip count was first made on a build with a 1,894 um die, made
  before the floorplan held the frozen outline again. ``make pad-drc`` on
  the 1,904 um layout (the RTL of the scan capture fix) gave the same 878
  markers by pad kind, and ``make pad-drc-bad`` failed with 35 findings.
* On the chip only the pad table ran, not the rest of the main deck, and the
  extra rules were not run on the chip at all.
* The bond pad with a 7 um exit was checked in the case only. It was not
  drawn as a cell with a LEF, placed in the chip, or run through LVS.
