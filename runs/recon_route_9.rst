==================================================================
Run recon_route_9: srs_recon with a clock tree drawn for the strip
==================================================================

1. Run
======

The top was built again from its floorplan on the partition views of
recon_route_7, in a build folder of its own, every stage on four threads.
It tests three changes, each against recon_route_8 build 3:

- The tree stage draws the upper clock tree itself: a trunk along the
  strip, a delay line, and a binary tree of equal branches down to 16
  leaves (flow/srs_recon/clock_tree.tcl, specification, section 13).
- The tree stage no longer runs optimize_mirroring, and no net that it
  creates bears its driver's name (scripts/flow_cts.tcl).
- The registers that face a partition are moved into a 20 um band of the
  strip above it after global placement (flow/srs_recon/slices.tcl,
  specification, section 19).

The tree stage was first tried on recon_route_8 build 3's placement
(sections 2 to 4). Three builds follow (sections 5 to 7), the last with
the strips' command registers kept apart in the RTL (design review D8).

2. Cause of the spread
======================

On recon_route_8 build 3's tree, timed on a global route at SS, the
ungated registers' clock paths ran through 40 to 44 cells. Above the
groups' delay buffers, the builder's H-tree spanned the 630 um strip, and
its long branches had been buffered by wire repair with whatever cell met
the slew, BUFx3 to BUFx10 in SLVT, a different number on each branch. One
path, from the leaf up, with the arrival at each cell's output:

.. code-block:: text

   clkbuf_leaf_31_clk_regs   BUFx12f_L   (34.5, 347.5)   944.4 ps
   wire32512                 BUFx10_SL   (56.5, 358.3)   908.8 ps
   wire32514                 BUFx6f_SL   (70.0, 358.8)   878.6 ps
   clkbuf_4_4_0_clk_regs     BUFx12f_L   (74.2, 359.6)   856.8 ps
   clkbuf_3_2_0_clk_regs     BUFx12f_L   (74.2, 359.9)   838.7 ps
   wire32492                 BUFx6f_SL   (106.8, 360.2)  812.4 ps
   max_length32494           BUFx6f_SL   (142.8, 359.9)  788.3 ps
   clkbuf_2_1_0_clk_regs     BUFx12f_L   (142.0, 357.2)  767.1 ps
   ...
   clkbuf_1_0_0_clk_regs     BUFx12f_L   (203.8, 340.2)  669.7 ps
   wire32483                 BUFx4f_SL   (241.8, 341.3)  639.9 ps
   wire32484                 BUFx3_SL    (262.1, 341.3)  612.8 ps

Counted in 40 um columns along the strip, the ungated registers' mean
arrival went from 892 to 946 ps, and inside a column they spread by up to
90 ps. The groups behind clock gates whose registers lie along the strip
spread most (u_csi_skid.u_out_gate 162 ps over 300 um, u_strip3's chain
gate 125 ps), while the gate of u_lag_adder, whose 704 registers stand
within 64 um, spread by 11 ps. Balancing only the groups' means, as the
tree stage did, could not reach inside a group.

3. Repeatability
================

The unchanged tree stage was run twice from recon_route_8 build 3's
placement, with a digest of every instance (name, master, place,
orientation) and every net's pins written after each step. The digests
agreed through the tree, the macro clocks, the four balance passes on the
global route and both repairs, and differed after the final legalisation,
in three instances only:

.. code-block:: text

   < clock_group_delay_3   BUFx12f_ASAP7_75t_L 285228 339930 MX   PLACED
   > clock_group_delay_3   BUFx12f_ASAP7_75t_L 285228 339930 R180 PLACED
   < clock_group_delay_246 BUFx12f_ASAP7_75t_L 255258 350460 R0   PLACED
   > clock_group_delay_246 BUFx12f_ASAP7_75t_L 255258 350460 MY   PLACED
   < clock_group_delay_293 BUFx12f_ASAP7_75t_L 255258 350730 R180 PLACED
   > clock_group_delay_293 BUFx12f_ASAP7_75t_L 255258 350730 MX   PLACED

optimize_mirroring, which follows the legalisation, breaks ties between
equal orientations differently from run to run. The stage no longer runs
it. Two runs of the new stage from the same placement then wrote
byte-identical databases (cmp of the two 6_cts.odb files).

optimize_mirroring is still run by the placement stage of every level.
That stage was not tested for repeatability here.

4. The tree
===========

A trunk of BUFx12f, one every 35 um, runs east from the clk port 6 um
above the partitions' clock pins, to the east lane's pin. From the trunk
buffer nearest the middle of the strip, a delay line feeds the root of a
binary tree. Each level halves the strip, and every branch of a level has
the same length and the same number of repeaters, one every 35 um at
most, so that all 16 leaves see the same cells and wires. Each register
is hung on the leaf above which it stands. A clock gate whose registers
lie under several leaves is cloned once for each further leaf, placed at
the centre of its registers there, and hung on that leaf (105 clones of
42 gates). The tree builder then builds only the trees below the leaves
and below each clock gate. The partitions' clock pins are fed from the
trunk as before, and the balance passes on the global route lengthen the
delay line at the root, once, until every feed can lead the registers'
mean by the partition's insertion delay.

Tried on recon_route_8 build 3's placement and timed on the global route
of its database at SS, every register of clk clocked between 974.9 and
1,025.6 ps:

=====================================  ==================  ==================
Spread at SS, global route             recon_route_8 (3)   new tree
=====================================  ==================  ==================
Ungated registers (2,467)              100.5 ps            48.9 ps
Worst clock-gate group                 162.4 ps            23.7 ps
                                       (u_csi_skid out)    (u_strip0 entry1)
Every register of clk                  \-                  50.7 ps
Delay buffers of the group balance     295                 1,019
=====================================  ==================  ==================

The two latest ungated registers stand in the centre column below the
strip (u_strip_centre.solver_lag_valid and u_filter_table.flt_index[2],
1,025.6 and 1,024.1 ps), behind a repeater that wire repair put on their
leaf net.

The stage's own figures had read the tree 250 ps early. Every net that the
stage creates was named after the instance that drives it, and the route
parasitics, written as SPEF and read back for the repairs, then took the
net's nodes (name:1) for pins of that instance and dropped them
(STA-1652). On one database the same register read:

.. code-block:: text

   estimate on the global route   u_scheduler.settings_seen/CLK  988.7 ps
   SPEF written and read back     u_scheduler.settings_seen/CLK  724.8 ps

The group delays of the old stage had the same fault. Every such net is
now named with the suffix _net.

5. Build 1
==========

From the floorplan, with the strip slices and the new tree stage, to the
global route. After global placement, 1,983 of the 4,826 partition-facing
cells were moved into their bands (657 of u_lane0's 1,143, 15 of u_solver's 263).
Reports 6_cts and 7_global_route, SS unless named:

=====================================  ===================  ===================
Figure                                 recon_route_8 (3)    build 1
=====================================  ===================  ===================
Setup WNS after the tree               +1.7 ps              +0.2 ps
Hold WNS after the tree, SS / FF       +18.3 / +10.0 ps     +10.4 / +10.0 ps
Hold cells after the tree              2,352 (3.33%)        1,585 (2.14%)
Group delay buffers                    295                  966
Lanes' lead on the mean (insertion     434.7 to 482.4 ps    464.6 to 488.4 ps
472.5 ps)
Solver's lead (insertion 220.0 ps)     232.5 ps             218.3 ps
Setup WNS / TNS, global route          -66.9 / -628.8 ps    -52.2 / -120.6 ps
Hold WNS, SS / FF                      +13.7 / +1.8 ps      +18.3 / +4.6 ps
Hold buffers inserted on the route     336                  131
Overflow                               0                    0
Nets over 110 ps / over 100 ps         83 / 193             121 / 248
Clock pins over 60 ps (worst)          45 (158.0 ps)        218 (78.4 ps)
Port registers outside 45 ps (worst)   0 (42.1 ps)          0 (13.1 ps)
=====================================  ===================  ===================

The clk registers' arrivals on the global route lay between 940.5 and
1,004.2 ps. The clock-gate groups spread by 21.2 ps at most, but the
ungated registers by 63.7 ps, over the 50 ps of the specification. The
earliest were u_strip2's beat registers (940.5 ps), which face u_lane2,
and the latest the centre column's registers below the strip (1,004.2 ps),
behind a repeater that wire repair put on their leaf net. The balance
passes had brought the groups' means to within 16 ps, but inside one
group the builder's leaf trees spread by up to 56.4 ps (266 registers
under leaf 9).

The worst setup path, u_framing.beat_count[7] to u_status.drop_count[14]
(-52.2 ps), is launched at 1,037.9 ps and captured at 904.6 ps: with a
5% derate on each side, the 550 ps of tree below the root that two
distant leaves do not share cost about 55 ps.

Flat timing on the global route (make flat-timing-routed, func at SS, the
top's parasitics estimated from its global route): setup -42.9 ps on 4
endpoints, hold +6.6 ps, the partitions' registers clocked 953.1 to
987.6 ps. 199 partition pins are over budget: 3 pins of u_lane3 by up to
15.3 ps of setup (cfg_age_slope from u_strip3.first_field), and 89 of
u_lane2, 106 of u_lane3 and 4 of u_solver on hold, by up to 19.4 ps,
each from a facing register that the tree clocks early (u_strip2's beat
registers among them).

6. Build 2
==========

The tree stage and the global route were run again on build 1's
placement. The first two balance passes keep the groups as before; the
last two balance the registers below each clock driver of their own, so
that the builder's leaf trees are evened out too
(scripts/flow_cts.tcl):

=====================================  ===================  ===================
Figure                                 build 1              build 2
=====================================  ===================  ===================
Groups in the last balance pass        160                  809
Group delay buffers                    966                  1,580
Hold cells after the tree              1,585 (2.14%)        1,538 (2.03%)
Lanes' lead on the mean (insertion     464.6 to 488.4 ps    463.0 to 490.1 ps
472.5 ps)
Solver's lead (insertion 220.0 ps)     218.3 ps             220.1 ps
Spread of the clk registers, global    63.7 ps              36.7 ps
route, SS
Ungated registers / worst gate group   63.7 / 21.2 ps       36.7 / 22.2 ps
Setup WNS / TNS, global route          -52.2 / -120.6 ps    -40.6 / -81.1 ps
Hold WNS, SS / FF                      +18.3 / +4.6 ps      +13.1 / +8.5 ps
Hold buffers inserted on the route     131                  115
Nets over 110 ps / over 100 ps         121 / 248            126 / 255
Clock pins over 60 ps (worst)          218 (78.4 ps)        216 (83.1 ps)
Port registers outside 45 ps (worst)   0 (13.1 ps)          0 (12.2 ps)
Cell area, class CORE                  \-                   7,804 um2
=====================================  ===================  ===================

On the global route every clk register is clocked between 969.9 and
1,006.6 ps at SS, within the specification's 50 ps. The last pass still
added 360 delay buffers, so the balance had not settled. The clock pins
over 60 ps are counted at SS; the limit applies at TT, where they were not
counted.

Flat timing on the global route (func at SS):

.. code-block:: text

   check  group          wns ps       tns ps  failing
   setup  clk             -31.3        -49.2        5
   hold   clk              -9.8        -16.2        4

   copy        clock ps     pins    timed    worst use   setup sl    hold sl   over
   u_lane0        991.1      715      695  -65.6 input      215.1       33.7      5
   u_lane1        951.3      715      691 -107.0 input      284.4       -3.8      0
   u_lane2        984.1      715      691  -29.1 input      187.8       13.5     85
   u_lane3        977.4      715      691  +80.1 input       59.1       -9.8      6
   u_solver       969.2      171      161 -277.8 input      542.2       57.8      7

The worst setup path is the top's own (u_framing.beat_count[7] to
u_status.drop_count[14]). The worst partition pin, u_lane3's
cfg_age_slope[4], uses 681.7 ps of the top's side, 80.1 ps over its
budget. Its register is u_strip3.first_field[52] at x = 66.8 um, above
u_lane0: synthesis merged the four strips' equal copies of that register
into one, which drives cfg_age_slope[4] of all four lanes. The slices step
leaves such a register free, and no placement can serve four lanes 500 um
apart within 40% of the period. The 85 hold pins of u_lane2 come from
u_strip2's beat registers, clocked up to 36 ps before u_lane2's copy.

7. Build 3
==========

The strips' command registers are kept apart in the RTL (design review
D8, commit a95857a), and the top was built again from synthesis on the
same partition views, with the same flow as build 2. The slices step now
moves 1,252 to 1,255 cells into each lane's band (1,140 to 1,143 before).
The layout and congestion pictures (recon_route_9_layout.png,
recon_route_9_congestion.png) are of this build's global route.

=====================================  ===================  ===================
Figure                                 build 2              build 3
=====================================  ===================  ===================
Group delay buffers                    1,580                1,847
Hold cells after the tree              1,538 (2.03%)        1,614 (2.11%)
Lanes' lead on the mean (insertion     463.0 to 490.1 ps    467.5 to 487.1 ps
472.5 ps)
Solver's lead (insertion 220.0 ps)     220.1 ps             203.6 ps
Spread of the clk registers, global    36.7 ps              31.2 ps
route, SS
Ungated registers / worst gate group   36.7 / 22.2 ps       30.6 / 25.7 ps
Setup WNS / TNS, global route          -40.6 / -81.1 ps     -21.1 / -47.9 ps
Hold WNS, SS / FF                      +13.1 / +8.5 ps      +20.5 / -0.9 ps
Hold buffers inserted on the route     115                  172
Nets over 110 ps / over 100 ps         126 / 255            92 / 217
Clock pins over 60 ps at SS (worst)    216 (83.1 ps)        265 (96.6 ps)
Port registers outside 45 ps (worst)   0 (12.2 ps)          0 (12.7 ps)
=====================================  ===================  ===================

Flat timing on the global route (func at SS):

.. code-block:: text

   check  group          wns ps       tns ps  failing
   setup  clk             -11.4        -28.6        7
   hold   clk               6.6          0.0        0

   copy        clock ps     pins    timed    worst use   setup sl    hold sl   over
   u_lane0        999.9      715      695 -265.8 input      423.7       16.6     13
   u_lane1       1010.8      715      691 -291.0 input      457.2       18.1    121
   u_lane2       1000.4      715      691 -215.8 input      455.8        6.6     25
   u_lane3       1010.7      715      691 -282.8 output      410.7       16.9     99
   u_solver      1001.4      171      161 -216.0 input      531.5       58.3     13

No partition pin is over its setup budget any more: the worst uses its
budget with 215.8 ps to spare, against 80.1 ps over in build 2. The 271
pins still listed are over the hold side of their budget, by up to
22.1 ps: the top's data reaches them before the partition's registers are
clocked, because the partitions' copies are clocked 14 to 25 ps after the
top's registers. Their hold slack is positive (6.6 ps at worst). Feeding
the partitions' pins a little earlier than their insertion delay would
move them back within budget, from the large setup margin. The 7 failing
setup endpoints are the top's own (u_status.pass_count, u_est_skid).

8. Open
=======

- The hold side of the partition budgets: 271 pins by up to 22.1 ps
  (section 7).
- The last balance passes do not settle: each takes the latest tenth of
  the groups as its target, and every group that overshoots it raises the
  next target (510 buffers in build 3's last pass, 1,847 in all). A fixed
  target for the fine passes would stop the ratchet.
- The tree's insertion is about 970 ps at SS, and about 550 ps of it lies
  below the root, where two distant leaves share nothing. The 5% derate on
  that part costs paths between distant leaves about 55 ps. A faster trunk
  and tree, and less delay below the leaves, would lower it.
- Nets over 110 ps rose from 83 to 126 with the facing registers packed
  into their bands, and were 92 in build 3.
- Hold misses at FF by 0.9 ps on build 3's global route.
- Not run: detailed route, extraction, sign-off and the target check on a
  routed database of any build. The spread figures above are the flow's
  own measurement on the global route, not the target check's.
