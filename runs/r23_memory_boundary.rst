R23: the scan test at the SRAM boundary
=======================================

Each of the nine two-port SRAMs is written on port A and read on port B. The
wrapper ties A_REN, B_WEN and B_DIN low and ties BM, BIST_BM and DLY high, so
every one of these pins has its own tie cell in the layout. In test mode the
capture flops behind DOUT take an XOR mix of the port's inputs (the bypass)
in place of the read data, and the macro itself is a black box to the
pattern generator: its inputs are observed nowhere and DOUT is unknown.

Release 3.0's pattern set (R22, commit 0600e99) reaches 97.65% stuck-at test
coverage against the specification's 98% (Test). R23 looks for the cause in
R22's own outputs: its fault list and coverage report, and its final DEF,
netlist and SPEF. Nothing was rebuilt.

Cause
-----

Undetected faults by group
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/boundary_faults.py`` reads the fault list with the netlist and the
Liberty files and places each fault: on a macro pin or on a tie cell that
drives one, on a cell whose fanout ends only at SRAM inputs, or on a cell
whose fanout ends only at the D pins of the capture flops. It fails on a line
it cannot parse, a missing file, a class or cause count that differs from
the coverage report, and an undetected fault whose cause the netlist does
not bear out. We ran it as::

  python3 scripts/boundary_faults.py build/patterns/faults.txt \
    --netlist build/flow/final/oyonnax.v --liberty ... (the slow Liberty files)

and every one of R22's 4,614 boundary faults sits where the generator's cause
puts it:

::

  group                                faults
  memory macro pins                      2589
  memory read data                       1155
  logic that only feeds memory inputs     870
  all three                              4614

The fault list cut after 398 faults and the same list cut inside a line
(``tests/cases/boundary_faults``) both fail, as do a missing file and a copy
of R22's list with two causes swapped, whose counts still add up::

  boundary faults: FAIL: tests/cases/boundary_faults/truncated.txt: 398 faults, the report counts 206000 collapsed
  boundary faults: FAIL: tests/cases/boundary_faults/garbled.txt:401: line not understood: _31716_/Y sa1 DT u_bes
  boundary faults: FAIL: ...:23639: _37244_/Y sa1 AU is of cause 'memory macro pins', but the netlist places it in memory read data

By macro, where a cell that serves several wrappers (BIST broadcast, shared
bypass terms) counts on the shared line:

=======================  ==========  =========  =============  =====
Macro                    Macro pins  Read data  Memory inputs  All
=======================  ==========  =========  =============  =====
``u_dec_ram``            420         224        152            796
``u_unc_ram_0``          271         111        88             470
``u_unc_ram_1``          284         111        76             471
``u_unc_ram_2``          267         118        80             465
``u_unc_ram_3``          272         105        72             449
``u_unc_ram_4``          265         109        84             458
``u_unc_ram_5``          269         111        86             466
``u_unc_ram_6``          268         112        88             468
``u_unc_ram_7``          273         112        90             475
shared by 2 to 9 macros  0           42         54             96
=======================  ==========  =========  =============  =====

By port and pin kind. A net with one load is one collapsed fault, so the
faults of BM, DLY and the tied pins count on their tie cells, and most DIN
pin faults on the delay cell in front of the pin. All are AU unless the ND
column says otherwise.

=================================  ======  ======  ===========  ========
Kind                               Port A  Port B  Both ports   of it ND
=================================  ======  ======  ===========  ========
ADDR pins                          108     116                  
DIN pins                           8                            
DOUT pins                          267     162                  
MEN, WEN, REN pins                 36      36                   
CLK and BIST_CLK pins              36      34                   
BIST_ADDR pins                     134     120                  
BIST_DIN pins                      320     320                  
BIST_EN, BIST_REN, BIST_WEN pins   32      24                   
tie cells on BM and BIST_BM        320     320                  
tie cells on DLY                   9       9                    
tie cells on A_REN, B_WEN, B_DIN   9       169                  
read-data multiplexer              474     463                  315
read-data buffers                  2       58                   
bypass mix and its select          26      35      97           34
delay cells into SRAM inputs       316     26      104          
buffers into SRAM inputs           78      74      184          
inverters into SRAM inputs         22      40      26           
=================================  ======  ======  ===========  ========

The delay cells carry 446 of the 870 faults of the third group, 300 of them
on port A's DIN. The rest are buffers (336, with the clock buffers of the
SRAM tree's leaves and the BIST broadcast) and inverters (88).

Every collapsed fault on the same pins and cells, by class:

=================================  =====  =====  ===  ==  =====  ===  ======
Group                              DT     UT     UU   UR  AU     ND   All
=================================  =====  =====  ===  ==  =====  ===  ======
macro pins                         0      0      0    0   1,753  0    1,753
tie cells on macro pins            0      836    0    0   836    0    1,672
tie cells on SRAM diodes only      0      836    836  0   0      0    1,672
read-data multiplexer and bypass   3,734  0      0    5   806    349  4,894
cells that only feed SRAM inputs   0      0      0    0   870    0    870
=================================  =====  =====  ===  ==  =====  ===  ======

The tied value of each tie cell is UT, and the other value of a cell on a BM
pin is AU: a BM pin stuck at 0 leaves its bit unwritten. The 836 tie cells on
diodes come from the router. ``flow/route.tcl`` puts a diode on every SRAM
input net, and the next ``repair_design`` gave each load of a tie net its own
tie cell (RSZ-9912, 836 added), so the diodes now sit on tie cells of their
own and the tied SRAM pins have none. R22's antenna check passed, and these
faults are out of the coverage's count, but the diodes do nothing there.

The ceiling of one-frame scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the macros as black boxes, none of the 4,614 faults can be detected by a
one-frame scan pattern, whatever the generator does:

- A macro input pin, and a tie cell, delay cell, buffer or inverter between
  the bypass branch and that pin, has the macro as its only load, which
  nothing observes.
- A DOUT pin reaches only the capture-flop multiplexer, which selects the
  bypass while capture holds test_mode high.
- On the multiplexer, a fault either needs test_mode low to show (AU), or
  lets the unknown read data through, so the capture flop is unknown in the
  faulty machine (ND).

The other causes of R22 leave 151 faults undetected. With all of them
detected the test coverage is at most 97.73%, which is under the
specification's 98% with any pattern set of this kind. 98% needs 198,891
detected faults, 707 more than R22.

With memory-sequential patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory pattern writes in one pulse and reads in a later one, and observes
the read through the capture flop. We sorted each kind by what such a pattern
can show to a three-valued grader, on R22's netlist and with four pulses
(two writes, a read, the capture). A fault shows only if the fault-free and
the faulty read are both known and differ. Port A never reads through its
functional pins (A_REN is tied low), so its read data can be known only when
the pattern holds BIST_EN at 1 and reads through A_BIST_REN.

.. list-table::
   :header-rows: 1

   * - Reached
     - Kinds
     - Faults
   * - through the functional pins
     - ADDR pins and the cells into them (two writes to addresses that differ
       in the bit, then a read), DIN pins and their delay cells, port B's
       DOUT, read-data multiplexer and bypass select, the bypass terms shared
       by both ports, the B_WEN tie (stuck at 1 writes the tied-low DIN
       through), BIST_EN stuck at 1, and the write enable's drivers stuck at 1
     - 1,482
   * - only with BIST_EN held at 1 through the pulses
     - BIST_ADDR and BIST_DIN pins and the cells into them, BIST_EN stuck at
       0, the BIST write enables stuck at 1, and port A's DOUT and read data
     - 2,039
   * - by no memory pattern
     - BM and BIST_BM ties stuck at 0 (640, the bit stays unwritten); the B_DIN
       ties (160, port B never writes); the DLY ties (18, a timing input with
       no logic function); the A_REN tie (9, fault-free port A never reads);
       CLK and BIST_CLK pins and their buffers (104, either value stops the
       port); MEN, WEN and REN pins (72, MEN shares its net with WEN on port
       A and with REN on port B, so one value loses the access and the other
       changes nothing); the enables' drivers and BIST enables stuck inactive,
       and the read enables stuck active (90, an extra read shows only if the
       model holds DOUT between reads, which it does not define)
     - 1,093

The test coverage is then at most 98.46% with memory patterns through the
functional pins alone and 99.46% with the BIST pins as well, counting the 151
other faults as detected in both. Through the functional pins, 707 of the
1,482 would have to be found even if none of the 151 were, about half.

These ceilings are counted on R22's netlist. The read select of release
3.1 changes the multiplexer, so the read-data faults will be a new set. That
a pattern can hold BIST_EN at 1 over four pulses depends on the collars'
next-state logic, which R23 did not check.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

``scripts/sram_hold.tcl`` reads R22's final DEF and SPEF at both corners
(the SRAM views at fast_1p32V_m55C, since the kit has no -40 C SRAM corner,
and the cells and pads at fast_1p32V_m40C) and one mode's constraints, and
prints the delay cells in front of every SRAM input pin, the worst hold path
of each pin kind at the fast corner, the clock arrivals and the read paths'
setup at the slow corner. We ran it in func, shift and capture::

  MODE=func VIEWS=build/flow/final STAGES=build/flow openroad -no_init -exit scripts/sram_hold.tcl

Every path into an SRAM input starts at a clk register, in every mode. The
tester's clocks enter at the same pads and run through the same trees, so
shift and capture give the func figures to within 0.001 ns. The clock at the macros against the registers that launch into
them (the median register):

===============  ============  ============  =======  ============  ============  =======
Macro            SRAM, fast    registers     ahead    SRAM, slow    registers     ahead
===============  ============  ============  =======  ============  ============  =======
``u_dec_ram``    0.472-0.503   0.614         0.111    1.268-1.299   1.701         0.402
``u_unc_ram_0``  0.471-0.476   0.625         0.150    1.285-1.294   1.715         0.421
``u_unc_ram_1``  0.468-0.471   0.635         0.165    1.278-1.282   1.726         0.444
``u_unc_ram_2``  0.466-0.474   0.624         0.150    1.276-1.292   1.712         0.420
``u_unc_ram_3``  0.465-0.471   0.636         0.165    1.274-1.282   1.723         0.441
``u_unc_ram_4``  0.494-0.500   0.654         0.154    1.298-1.310   1.730         0.420
``u_unc_ram_5``  0.510         0.662         0.152    1.325         1.738         0.414
``u_unc_ram_6``  0.495-0.500   0.653         0.153    1.300-1.310   1.729         0.419
``u_unc_ram_7``  0.501-0.505   0.662         0.157    1.296-1.310   1.739         0.429
===============  ============  ============  =======  ============  ============  =======

Arrivals are in ns at the clock pins, early at the fast corner and late at the
slow one. The SRAM tree ends 0.40 to 0.44 ns before the registers' at the
slow corner, not the 0.7 ns of the comment in ``flow/cts.tcl``, and 0.11 to
0.17 ns before them at the fast corner, where all delays are about 2.6 times
shorter. The worst hold path of each kind at the fast corner, over the nine
macros:

=========  ====  ============  ===========  =====================  ====================
Kind       Pins  Library hold  Worst slack  Hold-cell delay, most  Worst slack without
                                            on a worst path        the hold cells
=========  ====  ============  ===========  =====================  ====================
DIN        160   0.274-0.361   0.100        0.261                  -0.150
ADDR       144   0.267-0.340   0.119        0.275                  -0.140
BIST_ADDR  144   0.286-0.336   0.110        0.316                  -0.138
BIST_DIN   320   0.238-0.324   0.099        0.268                  -0.066
BIST_MEN   18    0.163-0.204   0.091        0.173                  -0.037
BIST_REN   18    0.136-0.213   0.095        0.235                  -0.034
BIST_WEN   18    0.120-0.201   0.093        0.174                  -0.031
MEN        18    0.113-0.173   0.113        0.042                  0.102
WEN        9     0.113-0.157   0.113        0.042                  0.104
REN        9     0.151-0.180   0.252        0                      0.252
=========  ====  ============  ===========  =====================  ====================

The library hold is the margin that the timer takes from the macros'
fast-corner tables at the real slews, in ns. BM, BIST_BM, DLY, BIST_EN and
the tied pins are untimed. An excerpt of the func run::

  hold u_core.u_dec_ram.u_macro   A DIN   32   0.111   0.361   0.551   0.622 clk   0.261  -0.150  u_core.u_traceback.dec_a_din[6]$_DFF_PN0_/Q
  hold u_core.u_unc_ram_5.u_macro A ADDR   8   0.125   0.336   0.600   0.662 clk   0.265  -0.140  u_core.u_traceback.unc_a_addr[5]$_DFF_PN0_/Q
  hold cells in the layout: 490 from cts, 43 from test_hold, 112 from route

The cells on the nets into the SRAM pins, back from each pin through
buffers, delay cells and inverters to the first other cell. A cell that
serves several macros or kinds counts in each line. Hold cells are the ones
that the hold repair named, and their stage is the first stage DEF that
holds them.

=========  ===========  ============  =============  =========  ===============
Kind       Delay cells  Hold buffers  Other buffers  Inverters  Hold cells from
                                                                cts, test_hold,
                                                                route
=========  ===========  ============  =============  =========  ===============
DIN        153          26            32             0          161, 0, 11
ADDR       46           20            221            228        52, 0, 14
BIST_ADDR  71           32            46             12         100, 0, 1
BIST_DIN   7            3             129            32         7, 1, 2
BIST_MEN   1            36            0              0          19, 0, 18
BIST_REN   1            25            6              0          14, 1, 11
BIST_WEN   1            28            3              0          20, 1, 8
MEN        0            8             44             24         0, 0, 8
WEN        0            8             30             8          0, 0, 8
REN        0            0             14             16         0, 0, 0
all        253          167           302            140        346, 3, 62
=========  ===========  ============  =============  =========  ===============

The last line counts each cell once. Delay cells and hold buffers by macro:

===============  ====  ===  =========  ========  =======
Macro            ADDR  DIN  BIST_ADDR  BIST_DIN  enables
===============  ====  ===  =========  ========  =======
``u_dec_ram``    18    45   8          1         8
``u_unc_ram_0``  4     16   8          0         14
``u_unc_ram_1``  4     17   14         0         9
``u_unc_ram_2``  4     16   10         1         12
``u_unc_ram_3``  4     16   15         1         6
``u_unc_ram_4``  7     18   9          2         17
``u_unc_ram_5``  10    17   14         3         15
``u_unc_ram_6``  7     16   9          1         11
``u_unc_ram_7``  8     18   16         1         16
===============  ====  ===  =========  ========  =======

So the repair that put the cells there answered the fast corner's hold check
in func mode: ``flow/cts.tcl`` and ``flow/route.tcl`` both repair against
``constraints/func.sdc`` with 0.1 ns in hand, and they added 408 of the 411
hold cells in front of the SRAM pins. The repair in shift
(``flow/test_hold.tcl``) added 3, because by then the same check already met
in every mode. A register's clock-to-Q at the fast corner is about 0.15 ns.
On DIN and ADDR it has to cover the library's 0.27 to 0.36 ns, 0.05 ns of
uncertainty and the 0.1 ns margin, less the tree's lead of 0.07 to 0.17 ns
and the reconvergence credit (about 0.04 ns). That leaves about 0.25 ns,
which is one sg13g2_dlygate4sd3_1 (0.26 ns) on nearly every data pin.

The early SRAM tree is what helps here, because a capture clock that comes
earlier eases hold. It does not absorb the hold because its lead shrinks with
the corner, from 0.4 ns at the slow corner to 0.11 to 0.17 ns at the fast
one, while the SRAMs' hold stays near a third of a nanosecond. Moving the
SRAM clock later would make it worse: every input would need more delay, and
the read paths would lose the same time. Their setup slack at the slow
corner in func is 0.650 ns at worst (``u_unc_ram_4`` port B, into
``b_q[7]``), 0.810 ns on ``u_dec_ram`` port B and 0.876 to 1.329 ns on the
other ports, so the clock could move at most about 0.55 ns later with the
repair's 0.1 ns. To take the hold cells out, the SRAM clock would instead
have to come about 0.25 ns earlier at the fast corner, about 0.65 ns at the
slow one. The writes have 1.927 ns of setup slack at worst (``u_unc_ram_2``
and ``u_unc_ram_3``). This is a first-order estimate from the worst path of
each kind, and no layout was run with an earlier tree. In shift and capture
the read paths are untimed, since test_mode selects the bypass, apart from
``u_dec_ram`` port B (33.883 ns at 40 ns).

Not checked
~~~~~~~~~~~

The memory-pattern ceiling is a count by kind, and no memory pattern was
generated or graded. R23 did not check whether a pattern can hold BIST_EN
high, nor how the kit's model drives DOUT between reads. The hold figures
come from OpenROAD's timer on the final DEF and SPEF, not from sign-off's
slack check. Its worst SRAM hold slack, +0.091 ns, equals R22's worst hold
slack in shift and capture, but R23 did not compare the two path by path.

Attempts
--------

Each attempt below is graded by the full pattern generation (seed 1, eight
threads) on the routed netlist of release 3.1 (final DEF 80ccda3c, netlist
e1d1a286), which carries the nine read selects. The release run R24 repeats
the last one from a fresh clone.

Memory patterns without the BIST_EN rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first generator model unrolled the capture four times and modelled the
macros' writes and reads, but let any pulse access the arrays. Its memory
phase detected 3,727 more faults with 255 memory patterns (log lines
``memory capture: 635 cubes, 1017 without a memory test, 54 aborted, 255
patterns``). The run then stopped on the reference report, whose unit table
has one column more than the parser took, so it wrote no report. The design
review (DR-28) then found that the datasheet forbids an access in the cycle
before or after a ``BIST_EN`` change, which these patterns did not avoid,
and that the faults the chain test sees only as unknown levels had been
searched as well (DR-31). This set was not taken.

Five pulses with the first pulse never trusted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since ``BIST_EN`` may change at the load's last shift edge, a first version
of the rule never trusted the first pulse and added a fifth. On fourteen
faults of ``u_unc_ram_0`` (address, data, enable and read-data pins) ten
searches ran out of their 20,000 conflicts, against none with four pulses.
A search that has to set the macro's pins two frames deep through the
address counters is much harder than one that can use the load directly.
Not taken.

Four pulses, BIST_EN judged against the last shift cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model of the specification (Stuck-at patterns, Memory patterns): a pulse
counts where ``BIST_EN`` of both ports holds over the pulses before and
after it, the first pulse judged against the load of the next flop in the
chain, and the faults with a chain-test reason are not searched.

::

  memory capture: 4 pulses, 9 macros, 197777 nodes, 141 levels, read selects 9
  memory capture: 512/4787 tried, 483 cubes, 3136 detected, 103 patterns (355 s)
  memory capture: 705 cubes, 1074 without a memory test, 73 aborted, 253 patterns (890 s)
  test coverage 99.41%
  patterns 2039 capture patterns and the chain test
  memory patterns 253 of them, each with 4 capture pulses

=============================================  ==========  ============
Figure                                         R22         attempt 3
=============================================  ==========  ============
test coverage                                  97.65%      99.41%
fault coverage                                 96.21%      97.97%
collapsed faults                               206,000     205,733
DT                                             198,184     201,547
AU                                             4,411       1,195
ND                                             354         11
capture patterns (reset, memory)               1,889       2,039
                                               (12, 0)     (12, 253)
test time at 40 ns                             39.81 ms    43.16 ms
=============================================  ==========  ============

Undetected faults by cause:

=========================================================  =====  =========
Cause                                                      R22    attempt 3
=========================================================  =====  =========
memory macro pins                                          2,589  988
memory read data                                           1,155  11
logic that only feeds memory inputs                        870    60
blocked by test_mode, rst_n and the scan enable            50     46
scan enable paths                                          39     38
reset paths                                                29     24
lockup latch held open                                     16     16
outputs not compared in the scan modes                     12     12
changes the shift, seen only as unknown levels             5      11
=========================================================  =====  =========

The memory wrappers rise from about 62% to about 91.5% each (``u_dec_ram``
63.15% to 91.54%). What stays at the macros is what the ceiling above puts
out of reach of three values: the ties of BM, BIST_BM, B_DIN, DLY and A_REN
(827 of the 988), the clock pins (70) and the enables stuck inactive (87). ``make boundary-faults`` lists
them by pin kind. Every one of the 2,039 patterns then ran on the routed
netlist from the pads with the kit's functional SRAM model, through the
generated vectors in the tester's timing: 8,547,443 compares, 0 mismatches
(``make patterns-sim`` on the development set). The 98% target is met with
1.41 points to spare, so no further attempt was made. Neither moving the
SRAM clock (the hold section above) nor observation points on the macro-pin
nets was tried: an observation point can see a delay cell, but not a fault
on the macro's own input pin, whose only load is the array.

