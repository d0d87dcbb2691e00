=====================================================
Run lane_eco_3: change order on lane_route_5, trial
=====================================================

1. Run
======

The change-order stage (``make eco-lane``, scripts of commit 39c0d06,
router on 6 threads) was run on a copy of lane_route_5's routed database
in a build folder of its own, to see whether it can mend the lane's slack
misses (setup -34.6 ps at SS on 3 endpoints, hold -5.4 ps at FF on 48
endpoints into a hop-buffer SRAM's wd_in). Nothing of it is kept.

2. Edits
========

From the stage log (build/srs_lane/logs/8_eco.log of the copy), all on
the extracted wires of lane_route_5:

- slew repair with the scan_mode net held free: 262 slew misses found,
  224 buffers inserted on 240 nets and 24 cells resized (this repair runs
  over the whole lane at the flow's slew margin, so it also takes the
  nets over the 100 ps aim, not only scan_mode);
- port registers: mean register arrival 480.0 ps at SS, 714 registers on
  port paths, 72 of them more than 45 ps from the mean by the stage's own
  estimate, all moved onto port clock nets (sign-off's clock check had
  passed the lane's port-register skew on lane_route_5);
- setup: 4 endpoints, mended by 3 threshold-voltage swaps (worst slack
  -34.6 ps to +0.5 ps, u_lags.stage1_re[12]);
- hold towards a 10 ps margin at FF: 202 endpoints (worst -28.9 ps, a
  scan input behind one of the moved port registers), 267 hold buffers.

3. Detailed route
=================

======================  ==============  ========
Router iteration        Violations      Elapsed
======================  ==============  ========
0                       7,839           28.6 min
1                       1,194           28.5 min
======================  ==============  ========

The router held 22 to 24 GB. After iteration 1 the violations were
mostly M2 metal spacing (405), shorts on M2 to M6 (255) and end-of-line
keep-out on M2 to M6 (228). The run was stopped in iteration 2, about
an hour into the route, to give the cores to the top's detailed route
(recon_route_6), so it gave no routed database and no slack figure.

4. Findings
===========

- The setup misses need only threshold-voltage swaps, which change no
  wire.
- The stage's port-register alignment moves 72 registers that sign-off
  did not ask to move, and those moves caused the worst hold miss of the
  round; at the lane it does more than the slack items call for.
- As in lane_eco_1, each early router iteration takes as long as in a
  full route (about 28 minutes here on 6 threads), so a change order that
  reroutes takes hours at the lane whatever its size.

5. Next
=======

A change order limited to what sign-off reports: threshold-voltage swaps
for setup, and for hold either swaps towards slower cells on the data
paths into the hop-buffer SRAM (a few ps only, against the -5.4 ps miss
and the 4 to 6 ps that flat timing reads worse inside a block) or a few
dozen hold buffers with a route of their nets only.
