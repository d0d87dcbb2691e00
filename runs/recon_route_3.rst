============================
Run recon_route_3: srs_recon
============================

1. Run
======

The top was taken from its placed database of recon_route_2 through a new
clock-tree stage, global and detailed routing, fill, GDS and sign-off. The
partitions' views (lane_route_3, eco_2) were held as they were with
``make -o``, as in recon_route_2.

2. Clock tree timed on the global route
=======================================

recon_route_2 had shown that the tree stage's placement estimate read the
registers 100 ps earlier at SS than the global route does, so every
partition was hung 100 to 180 ps too early. The saved tree of that run was
timed once more on the placement estimate at several clock wire
resistances and compared register by register with its global route
(probe, not committed):

=====================  ==========  ==============  ===================
Estimate (SS)          clk mean    u_lane3 pin     register difference
=====================  ==========  ==============  ===================
M5, 19.3 ohm/um        561.2 ps    311.8 ps        -101.1 ps (sd 24.6)
40 ohm/um              635.1 ps    399.1 ps        -27.3 ps (sd 20.0)
platform, 51.4 ohm/um  662.6 ps    430.1 ps        +0.3 ps (sd 19.9)
global route           662.3 ps    382.6 ps        reference
=====================  ==========  ==============  ===================

No single wire resistance fits both the leaf wires and the long feeds, so
the tree stage now routes the whole design globally, measures on that
route and corrects on it (setting clock_route_passes, used at the top
only). Repair then runs on the route's parasitics written and read back
as SPEF, with only the nets that a repair changes estimated from
placement. On the probe, the read-back parasitics gave the registers a
mean of 659.7 ps against the route's 662.3 ps.

Tracing the tree on the global route showed why the top's registers spread
by 286 ps: the builder puts the clock gates on a tree of their own and the
ungated registers on another, and balances the subtrees below the 42 clock
gates only coarsely. Each gate's registers lie within about 20 ps of each
other, but the gates' means ranged from 562 to 824 ps:

======================================  =========  ==========
Group (recon_route_2, global route)     Registers  Mean at SS
======================================  =========  ==========
u_est_skid.u_spare_gate                 263        561.5 ps
u_strip0.u_chain_gate                   257        596.3 ps
ungated registers                       2,433      659.9 ps
u_strip2.u_entry0_gate                  257        781.8 ps
u_filter_table.stage[22].u_gate         32         824.3 ps
======================================  =========  ==========

The tree stage therefore traces every register's clock path, groups the
registers by their clock gate or, for ungated ones, by the highest buffer
that feeds only them, and delays each group at its head onto a common
target: the arrival by which the latest tenth of the registers is
clocked, or later where no feed can bring a partition's pin ahead of it by
the partition's insertion delay. Partitions and the SRAM are then hung
again on the new mean, and a tap behind a clock gate is no longer
accepted. The route's incremental passes cost about 50 s each, against
13 minutes for the first global route, so four passes are made.

Three versions were run on the same placement (reports kept under the
build folder):

=========================  ==============  ==============  ==============
Figure (tree stage)        root delay (a)  groups, 2 (b)   groups, 4 (c)
=========================  ==============  ==============  ==============
Clock wire length          100 um          100 um          40 um
Delay buffers added        10              407             488
clk mean at SS             795 ps          783 ps          928 ps
Lane leads (target 408)    414 to 457 ps   315 to 431 ps   374 to 417 ps
Solver lead (target 220)   281 ps          211 ps          217 ps
Hold before repair, SS     -305.5 ps       -156.4 ps       -187.1 ps
Hold TNS before, SS        -253.2 ns       -51.4 ns        -65.3 ns
Setup after repair, SS     -189.6 ps       -89.9 ps        -103.9 ps
Hold buffers               11,701 (10.5%)  6,079 (5.7%)    6,513 (6.0%)
Clock pins over 60 ps SS   345             341             46
=========================  ==============  ==============  ==============

In (a) the delay went in front of the clock gates' tree only, since the
builder had given the ungated registers a tree of their own, and the two
drew 180 ps apart. Version (c) is the one routed. Its groups' means lie
between 937 and 955 ps at SS, but the ungated registers still spread by
212 ps, the clock-gate tree of u_strip3.u_chain_gate by 170 ps.

3. Global route
===============

The global-route stage repairs on the route's parasitics read back as SPEF
(setting repair_from_route_spef, top only) and routes the changed nets
once after each round. Its first run stopped at the last incremental route
on a net that a buffer removal had merged (GRT-0267), so buffer removal is
now skipped there. The stage then took 22 minutes, against more than 90
minutes without a database in recon_route_2. Figures
(reports/7_global_route, flow mode):

==========================  ===============  ===============  ==============
Figure                      recon_route_2    before repair    after repair
==========================  ===============  ===============  ==============
Setup WNS at SS             -116.9 ps        -172.1 ps        -168.8 ps
Setup TNS at SS             -0.8 ns          -2.1 ns          -2.3 ns
Hold WNS at FF              -115.0 ps        -20.5 ps         -7.2 ps
Hold TNS at FF              -99.4 ns         -0.7 ns          -0.16 ns
Overflow                    n/m              0                0
Nets over 110 ps at SS      n/m              n/m              492
Clock pins over 60 ps, SS   n/m              n/m              30 (103 ps)
==========================  ===============  ===============  ==============

The setup miss is a port path: m_axis_csi_tready through ten OR gates into
u_status.csi_count[15], whose clock arrives 149 ps before the mean that
the port budget counts from (paths.txt). The ungated registers' 212 ps of
spread puts it there. Port registers are what the change order moves onto
the mean, and the top has not reached its change order.

4. Flat timing with the top at its global route
===============================================

``make flat-timing-routed`` (new) times the whole block flat in OpenSTA:
the partitions' final netlists and extracted SPEF (lane_route_3, eco_2)
and the top's netlist and global-route parasitics, with propagated clocks.
Every run is an estimate for the top's wires, and the target fails on the
misses below.

=========  ============  ============  ===========================  ============
Run        Setup clk     Hold clk      Partition clocks (mean)      Pins over
=========  ============  ============  ===========================  ============
func SS    -129.5 ps     +0.9 ps       908.6 to 943.3 ps            51
func FF    +148.6 ps     -2.7 ps       559.3 to 585.2 ps            139
shift SS   +3,654.7 ps   +0.9 ps       887.1 to 922.8 ps            9
shift FF   +4,096.6 ps   -2.8 ps       550.1 to 576.0 ps            42
=========  ============  ============  ===========================  ============

The partitions' registers are clocked within 35 ps of each other at SS,
around the top's mean of 928 ps. The hold misses at FF are the lane's own
shift path (u_points.g_antenna[3].g_slot[3].value[24] into
g_antenna[2].g_slot[3].value[0]), open in lane_route_3, in every lane copy.
The setup miss is the top's port path above. Pins over budget are mostly
inputs whose outside hold use lies below the partition's hold budget by a
few ps (func FF) and the lane 3 configuration inputs, up to 67 ps over
their setup budget at SS.

5. Pictures
===========

The placed and globally routed top (recon_route_3_layout.png) and its
congestion (recon_route_3_congestion.png, drawn after a global route with
an adjustment of 0.25 on every layer, so hotter than the stage's own route,
which ended without overflow). The partitions and the filter table's SRAM
are blocked on every layer. The hot region is the strip along the north
edge, most of all over the filter table, where the strip's registers,
their hold buffers and the clock groups' delay buffers meet the
partitions' port buses.

6. Detailed route
=================

The detailed route (``make route-recon``, 8 threads) started from the
global route. Its iterations, from build/srs_recon/logs/8_route.log:

=========  ===========  ========  ============
Iteration  Violations   Elapsed   Peak memory
=========  ===========  ========  ============
0          33,348       24 min    13.3 GB
1          14,458       32 min    14.1 GB
2          13,088       22 min    14.1 GB
3          4,291        19 min    14.1 GB
4          2,512        12 min    14.1 GB
5          1,804        9 min     14.1 GB
=========  ===========  ========  ============

After iteration 2 most violations lay on M2 to M4 (end-of-line keep-out
1,341, 1,264 and 2,467; shorts 1,088, 685 and 964; M3 spacing 1,124),
in line with the congested strip, and after iteration 5 the same kinds
remained at about a seventh of those counts. The route was stopped
unfinished after iteration 5, about two hours in, so the top has no
routed database, GDS or sign-off run yet.

7. Probe not taken
==================

A copy of the tree stage (own build folder, not committed) split every
group whose registers spread over more than 40 ps into its subtrees
before delaying them. It made 199 groups and 2,351 delay buffers, and left
hold at SS at -526.5 ps after repair (hold before repair -656.4 ps), so
the split by spread alone is not the way to narrow the ungated registers'
212 ps.

8. Next
=======

- Finish the top's detailed route, then fill, GDS and sign-off in both
  modes, with the strip's congestion in view: the top's 43,497 cells
  include 6,513 hold buffers and 488 clock delay buffers.
- Bring the top's port registers onto the mean in its change order, as
  at the partitions, which also clears the port path that misses setup.
- Narrow the ungated registers' spread in the tree stage.

9. Not run or not checked
=========================

- The GDS step now merges the partitions' final layouts into the top's
  (scripts/flow_gds.py). It has not run, since the top has no routed
  database.
- The change order's guard on untouched nets' wires has run through one
  global route (lane_eco_1, section 4), not through a detailed route.
- Repair on the read-back SPEF is used at the top only. The lane and the
  solver keep repair on global-route parasitics.
- Two runs of the tree stage on the lane's placement with the same inputs
  differed by one mirrored cell (12,884 against 12,885) with the same
  figures, so the stage is not repeatable byte for byte.
- The top's hold buffers take 6.0% of its cell area after the tree,
  over the 5% target.
