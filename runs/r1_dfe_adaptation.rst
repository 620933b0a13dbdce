R1: DFE adaptation and subset labelling in the reference model
==============================================================

The reference model followed the first specification, with 12-bit taps in
units of 1/16 input unit per coordinate unit. With adaptation on, the taps
never settled, even with no noise and no intersymbol interference.

========================================  =======================
Case (6 taps, 1,920 steps)                Wrong decoded steps
========================================  =======================
128-QAM, no noise, no ISI, ADAPT on       1,468
512-QAM, no noise, no ISI, ADAPT on       1,906
========================================  =======================

One update step was 1/256 of the main tap at 128-QAM and 1/128 at 512-QAM,
up to four steps a 4D step, applied five steps late. The taps wandered by
10 to 40 units and the residual interference caused wrong decisions, which
then fed back. Six more fraction bits fixed it:

==============  =====  =====  ====  ====  ====  ====
Fraction bits   0      3      4     5     6     8
==============  =====  =====  ====  ====  ====  ====
128-QAM errors  19076  11     6     3     3     3
512-QAM errors  19871  1119   88    33    11    0
==============  =====  =====  ====  ====  ====  ====

(24,000 steps a run, errors counted from step 4,000.) The taps became
18-bit with 6 fraction bits, and the product still takes 12 bits.

The same runs showed that the first labelling, with ``k[0]`` choosing the
first 2D subset, left a free squared distance of 12: from state 0 the subset
sequences 0,0,0,0,0 and 4,0,0,5,6 are both code paths 12 apart. With
``k[2]`` choosing it the distance is 16. At 128-QAM with a noise of 7 input
units the decoded step errors over 19,872 steps fell from 53 to 3, and at
512-QAM with 3.5 units from 73 to 19.

The better code made misaligned windows of the node-sync monitor less often
bad at low noise (about two thirds), so the slip rule became three bad
windows of four. Not checked: the error rate of the final code against a
textbook figure.
