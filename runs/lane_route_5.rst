===========================================================
Run lane_route_5: srs_lane with delay cells for hold repair
===========================================================

1. Run
======

In lane_route_4 the lane's global route missed setup by 1,173.3 ps in flow
mode, on input ports whose hold repair had strung seven BUFx2 cells ahead
of each late port register. The pin band under the north edge was close
to full: its rows 2 to 6 um from the edge were 71% to 77% occupied, and
about 1,750 of the lane's hold buffers stood in the 14 um under the edge
(build 7 of lane_route_4). Legalisation then spread each chain over tens
of um, so that the port and the first buffers drove 53 to 59 fF at up to
488 ps of slew, and no slew repair followed the last hold repair.

The platform bars every ``*xp*`` cell and with it the kit's HB delay
cells. HB4xp67 gives about 35 ps at FF for 0.102 um2, against 14 ps for
the 0.073 um2 of BUFx2, so hold repair now frees the HB cells for itself
only and bars them again for every other repair (scripts/flow_hold.tcl,
setting hold_delay_cells, set for the lane and the top). The lane's
global-route stage also repairs slew once more after its last hold
repair (setting slew_repair_after_hold). Placement is that of
lane_route_4. The tree and global-route stages ran on four threads and
the detailed route on eight.

2. Clock tree
=============

The tree is unchanged (reports/6_cts/clock.txt): insertion 519.7 ps at SS,
register skew 140.6 ps, port registers spread over 120.9 ps before the
global-route stage puts them on the mean. Hold repair after the tree:

=============================  ==============  ===============  ===============
Figure                         lane_route_4    build 1          build 2 on
=============================  ==============  ===============  ===============
Hold cells                     BUFx2           HB4xp67          HB4xp67, then
                                                                BUFx2
Hold buffers after the tree    2,895           1,545            1,553
Hold-buffer area               211.0 um2       157.1 um2        157.7 um2
Share of cell area             2.83%           2.12%            2.13%
Hold WNS after repair, SS/FF   +11.8 / +10.0   -6.6 / -21.9     +11.8 / +10.0
=============================  ==============  ===============  ===============

In build 1 two endpoints on input ports (u_taps.flt_index_q[1] the worst)
were left at -21.9 ps at FF (RSZ-0064): their setup slack had no room for
a whole delay cell, which costs about 70 ps at SS. From build 2 on, the
endpoints left over are repaired with BUFx2, which took 8 buffers on 2
endpoints. The tree stage's log of build 2 was overwritten by a rerun
that was stopped at once; its figures are from its reports.

3. Global route
===============

The builds of the global-route stage (reports/7_global_route, flow mode,
SS unless named):

===================================  ============  ============  ============  ============
Figure                               lane_route_4  build 1       build 2       build 3
===================================  ============  ============  ============  ============
Setup WNS / TNS                      -1,173.3 /    -17.2 /       -5.8 /        -6.3 /
                                     -15,211.6     -30.8         -8.2          -9.1
Hold WNS, SS / FF                    +13.4 / +10.0 +15.7 / +7.5  +6.8 / -9.6   +15.2 / +9.8
Overflow                             0             0             0             0
Nets over 110 ps                     104           n/m           3             2
Clock pins over 60 ps (worst)        167 (366 ps)  n/m           154 (105 ps)  154 (105 ps)
Port registers, worst from mean      43.1 ps       n/m           41.4 ps       39.3 ps
===================================  ============  ============  ============  ============

Build 1 is the tree of build 1 routed with the HB cells and the new slew
repair. Its database was saved, but the stage then stopped on its flow
script, which had been edited during the run, so its last figures were
not written and make removed the database. Its worst path was a
register path in u_lags through one HB4xp67 of 112 ps at SS.

Build 2 read -9.6 ps of hold at FF on one input port, flt_tap[4] into
u_taps.flt_tap_q[4]: the new slew repair had sized delay cells on that
path up to BUFx2. Build 3 repairs hold once more after that slew repair,
in the same incremental route (5 buffers on 5 endpoints), and is the
committed flow. Its hold cells on the global route are 1,679 HB4xp67,
78 BUFx2 and 5 BUFx3, 177.5 um2 or 2.39% of the area of the cells of
LEF class CORE, which leaves out the tap cells.

The worst setup path of builds 2 and 3 runs inside u_csi, from
u_csi.g_multiplier[0].held_rows[27] to u_csi.g_lane[2].value[15], with
six wire buffers and a capture clock 73 ps earlier than the launch.

The worst clock pin reads 105 ps at SS on the global route of build 3,
against 366 ps in lane_route_4. There the four worst clock nets joined
tree buffers in the clock-gate subtrees of u_lags, and their global
routes went round the hop buffers for about 300 um between pins 40 to
60 um apart. Which change removed those routes was not traced.

4. Detailed route
=================

The detailed route of build 3 (``make route-lane``, eight threads) started
at 10:34. Its iterations, from build/srs_lane/logs/8_route.log:

=========  ==========  ========  ============
Iteration  Violations  Elapsed   Peak memory
=========  ==========  ========  ============
0          17,886      34 min    21.0 GB
1          4,321       47 min    24.1 GB
2          3,486       29 min    24.1 GB
3          444         24 min    24.1 GB
4          150         9 min     24.1 GB
5          126         8 min     24.1 GB
6          88          7 min     24.1 GB
7          88          18 min    24.1 GB
8          22          35 min    24.1 GB
9          13          16 min    24.1 GB
=========  ==========  ========  ============

After iteration 7 the 88 violations were end-of-line keep-out (30, 18 of
them on M4), metal spacing (28, 14 on M3), shorts (17) and cut spacing on
V3 and V4 (7). Iterations 4 to 6 kept only two to four of the eight
threads busy (cpu time over elapsed time), and iteration 9 one, since a
few tiles held the work. The router writes its violation report only
every tenth iteration, so where the last violations lie was not read.

The route was stopped in its tenth iteration, about 4 h 20 min in, with 13
violations after the ninth, so that the work of this run could be
committed.

The route was then run again from the same global route, on eight
threads, with the router's report written after every iteration
(scripts/flow_detail_route.tcl, -drc_report_iter_step 1; report files
build/srs_lane/reports/8_route/drc.rpt-N.rpt). It repeated the first
run's counts exactly (17,886, 4,321, 3,486, 444, 150, 126, 88, 88, 22,
13). Iteration times in the second run were 35, 31, 24, 19, 8, 7, 8, 18,
51, 17 and 16 minutes for iterations 0 to 10.

The reports after iterations 9 and 10 are identical: the same 13
violations. Twelve of them lay in one spot of about 3 x 2 um at x 80.8 to
83.4 um, y 248.1 to 250.3 um: metal spacing and shorts on M2 to M4, one
on M5 and one cut spacing on V4. The nets there are the root nets of the
clock gates of u_taps (clknet_0_u_taps.g_shadow[5], [8], [19], [21] and
clknet_0_u_taps.u_working_gate.gated_clk), which carry the tree's
double-spacing rule, and signal nets beside them. On the global route
the tree has put the first buffers of about ten of those gated subtrees
(clkbuf_0_* and clkbuf_2_*_f_*, BUFx12f) within that spot. The
thirteenth was an M3 spacing between VSS and a signal net at x 44.6,
y 331.0 um, in the pin band.

The router then went on: 8 violations after iterations 11 and 12, 2
after 13, 1 after 14 and 15 (an M3 spacing between VDD and a signal net
in the same spot), and none after iteration 16, at 4 h 42 min. Check of
antennas: none (the kit has no antenna rules). So a stall of two
iterations on one spot does not mean that the router has stopped for
good, but the last 13 violations took 1 h 4 min of the route.

5. Finish and sign-off
======================

Fill, the final database, netlist, extraction, GDS and the views at SS
and FF (``make final-lane gds-lane views-lane``, with the routed database
of this run) followed. The first sign-off run stopped in every check that
reads the final netlist: the tree stage names its group delay buffers
and the nets they drive alike (clock_group_delay_N), which Verilog does
not allow in one module, and sign-off's netlist reader stopped on the
first of them. The finish stage now gives such nets the suffix _net (259
nets in the lane; scripts/flow_finish.tcl), and the finish, GDS, views
and sign-off were run again.

Sign-off (``make signoff-lane``, ``signoff run signoff/srs_lane.toml
--out build/signoff/srs_lane -j 8``) on the routed database:

- Pass: lock, size, structure, design, crossings, equiv, bench,
  coverage (100% lines and branches), placement, lvs, rtl, parasitics,
  corners, grid, power, exceptions, constrained, sdc, macros, routing,
  gatesim, ir and drc (89 of the die's 442 windows drawn by the command).
- electrical and clocks pass in full: their pending rows (the SE pins'
  slew of 4.18 ns and the port-register skew of 56.4 ps, both from
  lane_route_3) are closed and taken out.
- Open, slack: setup -34.6 ps at SS in func mode on 3 of 19,644
  endpoints (u_lags.send_select[3] to u_lags.stage1_re[12]) and hold
  -5.4 ps at FF in func and shift modes on 48 endpoints
  (u_hop_buffer.est_data_q[72] into the hop buffer SRAM's wd_in[72]).
  The flow's own final report on the same extracted wires read -34.6 ps
  and -5.7 ps (reports/final/slack.txt), against -6.3 ps and +9.8 ps on
  the global route.
- mutants (86.7% by the design's own bench), goals and gate simulation
  pass; power reads 68.4 mW, cell area 7,420.7 um2, die 42,947 um2.
- The command's verdict was SIGNOFF FAIL: clocks and electrical failed
  only because their pending rows no longer had anything to cover (the
  rows are now removed), slack and record stay open. This run's logs are
  in build/signoff/srs_lane: 32 minutes on eight jobs, of which drc
  ended at 27 minutes and mutants at 31.

The flow's final report counts 79 nets over 110 ps at SS and 246 over
100 ps (reports/final), against 2 over 110 ps on the global route.
Views: SS insertion 470.9 ps, FF 284.6 ps over 8,938 registers
(build/srs_lane/views/srs_lane_SS.txt and _FF.txt).

6. Open
=======

- The lane's setup and hold misses above, by a change order on the
  routed database, and the 79 nets over 110 ps against the second
  stepping's limit.
- The top is to be built on these views (recon_route_5 is the last trial
  on estimated views).
- The tree stage names its group delay buffers and their nets alike; the
  finish stage renames the nets, but the tree stage itself is unchanged,
  since changing it would build the lane again from its tree.

7. Pictures
===========

lane_route_5_layout.png and lane_route_5_congestion.png show the global
route of build 3; lane_route_5_routed_layout.png and
lane_route_5_routed_congestion.png show its detailed route.
