=============================================================
Run lane_eco_4: threshold-voltage change order on lane_route_5
=============================================================

1. Run
======

lane_eco_3 showed that a change order which reroutes costs the lane about
half an hour for each of the router's first iterations, whatever its
size. The slack misses that sign-off left on lane_route_5 were small
(setup -34.6 ps at SS on 3 endpoints, hold -5.4 ps at FF on 48 endpoints
into the hop-buffer SRAM u_hop_buffer.g_half[0]), so a new stage
(``make vt-eco-lane``, scripts/flow_vt_eco.tcl, commit 93541c6) mends them
by swapping cells between the kit's three threshold-voltage flavours,
which share outline and pins, so that no wire changes. The lane now
finishes from it (flow.mk, FINISH_FROM). It ran on lane_route_5's routed
database in the main build folder's copy, on its wires extracted in a
session of their own; the finish, views and GDS stages followed.

2. Swaps
========

From reports/8_vt (swaps.txt, slack_before.txt and slack.txt), flow mode:

==========================  ==========================  ==================
Step                        Swaps                       Slack after
==========================  ==========================  ==================
Setup at SS                 26: 19 R to L, 7 L to SL    setup -34.6 to
                                                        +2.8 ps
Hold at FF, data paths      73: L to R                  hold -5.7 to
                                                        -3.4 ps
Hold at FF, macro clock     2: the SRAM's clock buffer  hold -3.4 to
                            and the delay buffer ahead  +1.2 ps
                            of it, L to SL
==========================  ==========================  ==================

The setup swaps took cells on u_lags.send_select to u_lags.stage1_re and,
once those were mended, on the reset input rst_n into
u_reset_tree.copy[*] (-10.6 ps), a port path, which is why setup swaps
may take cells on port paths and hold swaps may not (2,606 cells lie
between a port and the first register). Every setup swap kept at least
15 ps of hold at FF at its output, and every hold swap 50 ps of setup at
SS.

One finding on the tool: with the swaps of a pass made in a row and the
timing brought up to date only after them, the stage read a worst setup
of -1,412.1 ps, where the same swaps timed one by one read +2.8 ps (the
same swaps replayed in a fresh session confirmed +2.8 ps). The stage now
brings the timing up to date after every swap.

3. Effect on the views
======================

The routed LEF is unchanged. The Liberty views changed in 263 lines of
each corner: the clock-to-output arcs of the CSI data outputs moved by
about 7 ps at SS and 2 ps at FF, earlier. No cell on those output paths
took a setup swap, so the change comes through the two clock buffers,
which also clock the logic that launches them (not traced further).
The views' own figures: setup +3.8 ps at SS (was -34.6), hold +1.5 ps at
FF (was -5.4), insertion 472.5 ps at SS.

4. Sign-off
===========

``signoff run signoff/srs_lane.toml`` on the lane's final database, GDS
and netlist after this change order, build/signoff/srs_lane:

- First run (``--record``, 3 jobs, 00:27 to 01:44): 27 checks passed;
  slack and record failed only because their pending rows (the slack miss
  of lane_route_5 and the missing record row) had nothing left to cover.
  Setup +3.8 ps at SS and hold +1.5 ps at FF in both modes, port skew
  45.7 ps, clock slew 52.5 ps, DRC 0, IR drop 0.47%, power 68.4 mW. Its
  figures were written to runs/signoff.csv.
- The two rows removed, second run (5 jobs, 01:45 to 02:34): SIGNOFF PASS
  srs_lane, 29 checks passed; not applicable: frozen, antenna, rebuilt,
  levels, faults. Record within 2% of the first run's figures; mutants
  86.7% (all) on the lane's own bench.
