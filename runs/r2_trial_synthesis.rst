R2: trial synthesis and N_TAPS
==============================

The first synthesis of the whole chip at five taps counted 42,950 logic
cells without buffers and ties. A separate run at eight taps gave 49,521, so
a tap costs about 2,200 cells, not the 1,000 of the plan. At four taps the
count is 40,891.

=================  ======  ======
Unit               5 taps  4 taps
=================  ======  ======
u_dfe              12,337  9,947
u_acs              10,344  10,345
u_bmu              9,651   9,864
u_best_state       4,602   4,742
u_traceback        2,832   2,806
rest               3,184   3,187
total              42,950  40,891
=================  ======  ======

(The four-tap run also has the corrected branch metrics and taps.) No tap
count reaches the planned 32,000, so ``N_TAPS`` is 4, the nearest, and the
planned size is corrected to the count in the specification. The model's
channel has postcursors 7 to 10, which four taps cancel.
