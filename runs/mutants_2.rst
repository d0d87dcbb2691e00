========================
Run mutants_2: srs_lane
========================

1. Run
======

The sign-off command's mutant check of the lane (``signoff run
signoff/srs_lane.toml --only lock,design,bench,mutants``, commit 54d88bb)
after the top bench's csi_order run gained 20 readouts, each started one
cycle later than the one before, around the first store write of another
user's pass. Specification section 9 gives the write the macro and the
read the next free cycle, and each response is compared with the
reference model's one allowed answer.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 752 s
   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   all: 86.7% by the design's own bench alone, which is what binds at a release
   control: 95.0% by the design's own bench alone, which is what binds at a release

=============================  ==============  ==============
Figure                         coverage_1      mutants_2
=============================  ==============  ==============
All, the design's own bench    25 of 30        26 of 30
Control, own bench             18 of 20        19 of 20
=============================  ==============  ==============

The new test catches mutant 7 (srs_lane_csi.v, the gap count between
point reads) and mutant 93 (srs_lane_store.v). The top bench's check
(lock, design, bench) passes with it; csi_order now takes about 5 s.

2. Survivors
============

The four survivors named by the check are not caught. The reasoning
below was not checked by a tool, and none of them is claimed equivalent.

- 2, ``low_valid`` reset to 1: after a reset of the specified 16 cycles the
  only extra output is one zero lag total into lag bank 0, which the next
  pass overwrites without reading it.
- 29, bit 13 of multiplier 3 stuck at 1: the bit matters only where the
  Booth digit of row 4 doubles, which the weights and slopes that reach
  the multiplier never ask for.
- 32, ``lags_seen`` stuck at 1: the fixed schedule sends the lags about 50
  cycles before the last store word, and no pass starts while a lane is
  busy, so the finish cycle does not move.
- 94, an extra hop-buffer read at RB 63: the read only reloads the buffer's
  read register, which the next pass loads again before it is used.

Mutant 21 (srs_lane_ages) is caught only by the lane's own unit bench,
since it shows after more than 512 passes (about 2.6 million cycles).
