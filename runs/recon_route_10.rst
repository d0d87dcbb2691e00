=================================================================
Run recon_route_10: srs_recon tree finish and partition feeds
=================================================================

1. Run
======

The top was built again on the partition views of recon_route_7, in the
build folder of recon_route_9, every stage on four threads, and judged at
the global route. Three builds follow recon_route_9 build 3, each with the
changes below added to the one before:

=====  =================================================================
Build  Change
=====  =================================================================
4      The fine balance passes keep the target of their first pass
       (scripts/flow_cts.tcl). The partitions are fed 15 ps ahead of their
       views' insertion delay (flow/srs_recon/route_settings.tcl).
5      The top finishes its tree in flow/srs_recon/tree_finish.tcl: clock
       drivers whose pins pass 65 ps at SS are made one size larger, twice
       at most, the registers are balanced once more, and each partition
       feed, chosen 12 ps early, is trimmed back by delay buffers.
6      The partitions' output arcs take an early derate of 0.92 in the top's
       constraints. The partitions are fed 35 ps ahead, and the feeds are
       chosen 20 ps early before the trim. Built from the floorplan, since
       the constraints changed.
7      The global-route stage aligns the feeds again on its last route
       (flow/srs_recon/route_finish.tcl).
8      A BUFx24 clock driver that stays slow is split in two.
9      Clock gates are sized up like buffers, and the root is delayed only
       for partitions fed above it.
=====  =================================================================

The lane and the solver of the fresh build that runs beside this one
repeated their tree stages byte for byte when the tree stage's hook was
added (section 6).

2. Fine balance target
======================

In build 3 each fine pass took the latest tenth of the register groups as
its target. Every group that overshot it raised the next target, and the
last pass added 510 group delay buffers, 1,847 in all. Build 4 keeps the
first fine pass's target, 978.8 ps at SS, for the passes after it. The
group delay buffers fell to 1,519 and hold at FF on the global route came
out positive. In build 5 the extra balance pass after the slew repair and
the trim buffers brought them back to 1,871.

3. Clock slew
=============

On build 3's global route, timed at TT, 10 clock pins passed 60 ps, the
worst at 68.6 ps, and on build 4's 13, the worst at 66.7 ps. They are the
inputs of group delay buffers that the balance hung on one leaf net, 17 of
them on one BUFx12f (clkbuf_0_u_strip2.entry1_clk in build 3,
clkbuf_0_clock_tree_4_10_net_regs in build 4), and one feed repeater of
u_lane0. The SS slew of those pins is about 1.18 times their TT slew.

Build 5 makes each driver whose clock pins pass 65 ps at SS one size
larger (BUFx12f to BUFx16f, BUFx16f to BUFx24), in two rounds: 13 drivers
in the first and 3 in the second. The registers are then balanced once
more to the fixed target. On the global route the clock pins over 60 ps at
SS fell from 245 to 86, the worst from 78.5 to 69.3 ps, and at TT none
passes 60 ps (worst 57.3 ps, 9 pins over 55 ps).

4. Partition feeds
==================

A partition's feed is chosen from discrete taps on the trunk and its
repeaters. The lanes' pins were fed between 24.4 ps early and 10.7 ps late
against their lead in build 4. In build 5 the taps are chosen for a lead
12 ps longer than wanted, and an early feed then gets group delay buffers
ahead of its partition's clock buffer (flow/srs_recon/tree_finish.tcl,
reports/6_cts/tree_finish.txt):

.. code-block:: text

   u_lane0    lead wanted  487.5 ps, fed   -9.9 ps early of it, 0 delay buffers
   u_lane1    lead wanted  487.5 ps, fed    6.4 ps early of it, 0 delay buffers
   u_lane2    lead wanted  487.5 ps, fed   27.5 ps early of it, 2 delay buffers
   u_lane3    lead wanted  487.5 ps, fed   25.7 ps early of it, 2 delay buffers
   u_solver   lead wanted  235.0 ps, fed   33.6 ps early of it, 2 delay buffers
   u_lane0    after trim: lead  477.6 ps against  487.5 ps
   u_lane1    after trim: lead  493.9 ps against  487.5 ps
   u_lane2    after trim: lead  483.3 ps against  487.5 ps
   u_lane3    after trim: lead  481.4 ps against  487.5 ps
   u_solver   after trim: lead  236.9 ps against  235.0 ps

u_lane0 still came late, since its best tap lay more than 12 ps late, so
build 6 chooses the taps 20 ps early.

Flat timing on build 5's global route (the partitions' final netlists and
parasitics) shows where the lanes' registers are clocked against the
top's. Inside the top, each lane's registers come 13 to 25 ps later than
its view's insertion delay after its pin, so at 15 ps ahead the lanes'
registers were still clocked between 8 ps before and 20 ps after the
top's mean arrival of 1,008.6 ps at SS. The top's data then reached 69
input pins before the lanes' mean clock arrival, by up to 25.4 ps at
u_lane0, which the partition budgets count against the top. Build 6 feeds
the partitions 35 ps ahead of their insertion delay.

5. Hold from the partitions
===========================

Flat timing on build 4's global route missed hold by 6.4 ps at SS and
11.8 ps at FF, from the lanes' lag outputs into the strips' status
registers, while the top's own timing on the views held +12.4 ps and
+6.2 ps. On one of those paths, from u_lane2's lag_im[15]:

.. code-block:: text

   view, top timing      u_lane2/clk 452.1 ps, arc to lag_im[15] 582.7 ps, hold slack  +8.0 ps
   flat timing           u_lane2/u_lags.lag_im[15] clocked at 920.8 ps,
                         QN, inverter and port buffer 97.0 ps,      hold slack  -6.4 ps

The view's arc is 613.4 ps before the top's early derate, and the flat
path through the same cells is 595.5 ps before derate, so the view reads
the partition's outputs too late for hold. The views are written under the
partitions' own constraints, derates included, which is the likely cause.
Build 6 gives the partitions' arcs an early derate of 0.92 in the top's
constraints (flow/sdc/srs_recon.sdc), which gives the flat figure on that
path, so the top's hold repair sees these paths as flat timing does.

6. Feeds on the last route
==========================

In build 6 the tree stage left the lanes' pins within 5.5 ps of their
lead, but on the global-route stage's own route and repair they came out
between 9 and 32 ps late (the registers' mean rose by 22 ps, and the
feeds by different amounts). Build 7 aligns them again at the end of that
stage (reports/7_global_route/partition_feeds.txt):

.. code-block:: text

   u_lane0    before: lead  483.5 ps against  507.5 ps (mean 1022.0 ps)
   u_lane3    before: lead  475.1 ps against  507.5 ps (mean 1022.0 ps)
   root delayed by 2 buffers
   u_lane1    lead  530.5 ps against  507.5 ps, 1 delay buffers
   u_lane2    lead  519.3 ps against  507.5 ps, 1 delay buffers
   u_lane0    after: lead  515.3 ps against  507.5 ps (mean 1054.2 ps)
   u_lane1    after: lead  514.6 ps against  507.5 ps (mean 1054.2 ps)
   u_lane2    after: lead  503.6 ps against  507.5 ps (mean 1054.2 ps)
   u_lane3    after: lead  507.0 ps against  507.5 ps (mean 1054.2 ps)
   u_solver   after: lead  245.5 ps against  255.0 ps (mean 1054.2 ps)

The solver's feed hangs below the tree's root, so the root's delay moves
it with the registers and it stays 9.5 ps late. Build 9 leaves it out of
the root's count. With the feeds aligned, flat timing at SS on build 7
finds no partition pin over its budget and hold at +4.7 ps.

The lanes' registers now sit 27 to 42 ps before the top's at SS, and
flat timing takes the mean arrival for the port budgets over every
flip-flop, the partitions' included, since the constraints' own helper
measures it so. That mean then lies earlier than the top's, and at FF the
input ports into u_est_skid missed hold by 2.7 ps in flat timing, where
the top's own timing on the views holds them. That check is open.

7. Clock drivers split
======================

At TT, build 6 still had 4 clock pins over 60 ps and build 7 had 8, the
worst 63.4 ps, all on BUFx24 drivers whose loads (group delay buffers)
lie along the strip. Build 8 splits such a driver: a copy drives the half
of the loads on one side from their centre. That put a second BUFx24 on
the clock gate above it, an ICGx1, and its output reached 112.0 ps at SS
(u_strip2.u_entry1_gate). Build 9 sizes the clock gates up as it does the
buffers (ICGx1 to ICGx5).

8. Repeatability of the tree stage
==================================

The tree stage of the lane and the solver ran twice from the same
placement in the build folder of the complete make signoff run (run
signoff_1), once before and once after the hook for tree_finish.tcl was
added to scripts/flow_cts.tcl. Both runs wrote
byte-identical 6_cts.odb files for both levels (cmp), and the solver's
global route repeated byte for byte too. The lane and the solver have no
tree_finish.tcl, so the hook leaves them as they were.

9. Global route before and after
================================

The figures are compared in the following table (flow mode at SS unless
named). Flat timing is func mode on the global route's parasitics.

=========================  =============  ==============  ==============  ==============  ==============  ==============
Figure                     Build 3        Build 4         Build 5         Build 6         Build 7         Build 9
=========================  =============  ==============  ==============  ==============  ==============  ==============
Setup WNS / TNS (ps)       -21.1 / -47.9  -44.2 / -215.4  -40.7 / -138.0  -34.4 / -129.6  -34.4 / -148.5  -24.5 / -106.0
Hold WNS, SS / FF (ps)     +20.5 / -0.9   +12.4 / +6.2    +14.3 / +6.3    +19.3 / +8.7    +8.0 / +5.6     +8.1 / +8.3
Hold cells after the tree  1,614 (2.11%)  2,048 (2.68%)   1,957 (2.54%)   2,663 (3.46%)   2,663 (3.46%)   2,760 (3.58%)
Group delay buffers        1,847          1,519           1,871           1,401           1,401           1,408
Nets over 110 ps           92             103             111             108             115             112
Clock pins over 60 ps, SS  265 (96.6)     245 (78.5)      86 (69.3)       77 (69.4)       77 (69.4)       42 (65.5)
Clock pins over 60 ps, TT  10 (68.6)      13 (66.7)       0 (57.3)        4 (62.8)        8 (63.4)        0 (58.6)
Spread, ungated / gate     30.6 / 25.7    n/m             32.1 / 28.3     34.7 / 28.5     37.1 / 25.2     35.3 / 27.7
Spread, all clk registers  31.2           n/m             34.9            39.4            42.8            45.6
Port registers from mean   12.7           13.8            13.5            22.8            22.8            23.7
Flat func SS setup / hold  -11.4 / +6.6   -32.9 / -6.4    -29.2 / +0.1    -24.8 / +7.0    -27.3 / +4.7    -19.3 / +4.7
Flat func FF hold          n/m            -11.8           -2.1            +1.5            -2.7            -1.8
Pins over budget, SS / FF  271 / n/m      71 / 503        69 / 243        7 / 150         0 / 3           0 / 3
=========================  =============  ==============  ==============  ==============  ==============  ==============

Spreads are in ps at SS on the global route, among the ungated clk
registers and below the worst clock gate with its clones (the
specification's figure), and among every clk register. The worst setup
path in builds 4 to 9 runs from u_framing.beat_count[5] into
u_status.drop_count[14] (-24.5 ps in build 9): a 16-bit increment whose
carry chain of OR3 gates is mapped with a gain buffer after each gate,
behind about 150 ps of wire buffers across the strip. It lies inside the
top and moves by 20 ps from build to build with the placement of the
repair buffers. Flat timing at FF misses hold only on the input ports
into u_est_skid (section 6), and the 3 pins over budget at FF are
u_solver's, whose feed hangs below the root and came 10 ps late.
runs/recon_route_10_layout.png and runs/recon_route_10_congestion.png
show build 9 on its global route.

10. Not checked and open
========================

- None of these builds is routed. The figures are from the global route's
  parasitics, and the probes that re-run the global route read clock
  arrivals up to about 20 ps apart from the flow's own incremental state.
- The partition views are those of recon_route_7, on the lane's previous
  floorplan. The complete make signoff (signoff_1) builds the top on the
  lane's and the solver's new views.
- The lanes' 13 to 25 ps of extra insertion inside the top is measured,
  not explained. The view's insertion is taken with an ideal clock slew at
  the partition's port.
- Flat timing takes the port budgets' mean arrival over every flip-flop,
  the partitions' included, while the top's own constraints take it over
  the top's registers. Input ports into u_est_skid miss hold at FF by
  1.8 ps in flat timing for that reason. Flat timing with the top's own
  constraints written out from its database (as make handoff writes them)
  would judge the ports as the top does. Not done.
- The u_solver feed hangs below the tree's root, so the last alignment
  cannot bring it earlier, and it stays 10 ps late.
- The u_status increment paths have no margin at the global route.
- flow/srs_recon/route_finish.tcl repeats scripts/flow_cts.tcl's reading
  of a view's insertion delay and its delay-buffer insertion, because the
  global-route stage does not load the tree stage's procedures. Moving them
  into one file changes the tree stage's inputs for every level, so it was
  left for the next change to that stage.
