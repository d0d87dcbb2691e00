===========================================================
Run lane_route_6: srs_lane detailed-route time and floorplan
===========================================================

1. Run
======

The lane's detailed route of lane_route_5 took 4 h 43 min over 17
iterations (0 to 16) on its eight threads. This run reads where the
router's markers of that route lay, relates them to the cells, macros,
pins and global-route demand of its database, and rebuilds the lane from
its floorplan with two changes to the floorplan settings. The rebuild was
judged at the global route. Stages ran on four threads.

The router's own figures of lane_route_5 (logs/8_route.log) are given in
the following table. The time splits into three parts: iterations 0 to 3
(1 h 50 min), which work on the whole block, iterations 4 to 7 (41 min),
and iterations 8 to 16 (2 h 12 min), which spent their time on the last
22 markers.

=========  ==========  ========  ========
Iteration  Violations  Elapsed   CPU
=========  ==========  ========  ========
0          17,886      26:45     3:24:23
1          4,321       40:37     5:11:36
2          3,486       23:54     3:02:39
3          444         18:56     1:53:17
4 to 7     150 to 88   41:06     1:27:50
8          22          50:40     5:54:27
9 to 16    13 to 0     1:21:38   4:51:36
=========  ==========  ========  ========

2. Where the markers lie
========================

The router writes its marker report from iteration 1 on
(reports/8_route/drc.rpt-N.rpt, N the iteration), so iteration 0 is known
only by type and layer from the log:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    330      0    311      0     57      0
   EOL                  0      0    713      0    373      0    228      0     45      0      2
   Metal Spacing      136      0    433      0   1657      0    481      0    209      0     30
   Recheck              5      0   1520      0    945      0    371      0     87      0      6
   Short                0      1   1817    104    967      9    532     29    202      4     55
   eolKeepOut           0      0   3663      0   1167      0   1169      0    213      0     15

The markers of iterations 1 to 3 were counted in 5 um bins by
scripts/drc_density.tcl, run in OpenROAD on lane_route_5's database with
the reports in DRC_REPORTS and the boxes below in DRC_REGIONS. They gather
in three places, against which the other suspects were also counted. The
boxes are in um.

=================================  =====================  =======  =======  =======
Place                              Box (x, y)             Iter. 1  Iter. 2  Iter. 3
=================================  =====================  =======  =======  =======
u_taps registers                   70 to 95, 222 to 258   1,187    1,026    256
Pin band over the west hop buffer  33 to 60, 318 to 337   713      600      147
Under the west hop buffer          45 to 70, 258 to 275   372      280      8
u_taps clock-gate roots            80 to 84, 247 to 251   84       116      35
SRAM pin edges, 8 um bands         ten macro edges        259      228      10
Whole lane                                                4,321    3,486    444
=================================  =====================  =======  =======  =======

The fullest bins of iteration 1 are x 45, y 325 (186 markers), x 40,
y 330 (169) and x 80, y 245 (153). At every iteration most markers are
metal spacing, end-of-line keep-out and shorts on M2 to M4. In the u_taps
box they lie on M3 (514 of 1,187) and M4 (303), so the wires lack tracks
there, while pin access (M1 and M2) is a smaller share than elsewhere.

The SRAM pin edges hold 6% of the markers of iteration 1 and 10 of
iteration 3, so they do not set the time. The clock-gate roots of u_taps
hold 2% of iteration 1, but from iteration 8 on they are nearly all that
is left: 12 of the 13 markers after iterations 9 and 10 lie there, among
the root nets of the gated trees and the tree buffers, 13 of which stand
within 4 x 3 um. The pin band and the u_taps box hold the markers of
iterations 3 to 8.

runs/lane_route_6_markers_before.png shows iterations 1, 2 and 3 side by
side, white through yellow to dark red by the square root of the count,
on one scale (199 markers in the darkest bin), with the SRAMs in grey.

3. Cause
========

Every hot spot is a crowd of cells. On the global route of lane_route_5
the standard cells cover 27% of the core area left free by the macros,
while the three places of section 2 stand at 0.68 to 0.74, and their
5 um bins reach 0.92. The cell area in each place, as a share of the rows
of its box, is given below (7_global_route.odb). Repair is the buffers
of slew, timing and gain repair, and clock is the tree, its group delay
buffers and the clock gates.

=====================  =====  =====  ======  =====  =====
Place                  Logic  Clock  Repair  Hold   Total
=====================  =====  =====  ======  =====  =====
u_taps registers       0.54   0.07   0.11    0.03   0.74
Pin band, west         0.45   0.02   0.15    0.06   0.68
Under the hop buffer   0.48   0.05   0.19    0.02   0.74
=====================  =====  =====  ======  =====  =====

The placement put the logic at its target density of 0.55 (0.64 with the
placement repair in the u_taps box), and the tree, hold repair and the
global-route repair then added their cells into the same spots.

The u_taps box holds the filter taps' 1,536 registers, 24 shadow banks of 32
and the working copy, with the 25 clock gates and their trees. Every bank is
spread over the whole column, x 70 to 92 and y 196 to 270, so each gated
tree spans the column, and the scan-enable tree does too. Of the 2,292 net
names in the box's markers of iteration 1 (a net counts once for each
marker), 557 name nets of the scan-enable buffer tree (555 BUFx24, 243 um2
over the lane, made by the placement's gain buffering), 297 nets of other
gain buffers, 359 clock nets and 178 supply nets.

The pin band and the band under the hop buffers carry the beat data
across the hop buffer pair. The two halves stood back to back with their
pins outwards (west half R0, pins at x 30.5, east half MY, pins at x 97.0),
and both take the same 256 write bits and feed one 256-bit read select.
Each write bit therefore ran from its register under the pins at x 5 to
48 over the pair to the east half's far edge, and each read bit from that
edge back under the pair to the select. The global route's guides show
this as horizontal demand in the pin band (M4 at 0.45, M6 at 0.24 of the
tracks) and under the pair (M4 0.39, M6 0.24), where the datapath below
uses 0.14 and 0.01.

4. Fix
======

Two settings of the lane's floorplan changed:

- The hop buffers face each other across one channel of 24 um (twice the
  pin channel and the keep-out), the west half mirrored, so that the write
  and read pins of a bit lie at one height on both sides of the channel
  (flow/srs_lane/macros.tcl). The estimate store and the outline are
  unchanged, the 840 pin shapes of the global route are identical to
  lane_route_5's, and the floorplan check passes on the new placement
  (``make check-floorplan-lane``: macro orientation, pin channels,
  keep-outs, pin sides and order, 50.6% utilisation, 16 chains).
- The placement's target density is 0.45 in place of 0.55
  (flow/srs_lane/settings.tcl), so that what the later stages add lands in
  less crowded rows.

On the new placement the lane's share of continuous integration passes:
the checks of the global placement (``make ci-flow``: constraints, macros,
supply pins, power grid, SLVT share 13.9%), the floorplan check and its
run on a faulty database, the scan flush (16 chains of 558 to 559
flip-flops), the target check on a faulty database and the early sign-off
run (placement, exceptions, constrained and sdc).

Nothing was changed for the clock-gate roots of u_taps. Their crowd comes
from the banks being spread over one column, and no setting of the lane's
tree moves the gated trees' first buffers apart.

5. Global route before and after
================================

The lane was rebuilt from its floorplan (``make global-route-lane``, 57
minutes). The global-route figures are compared in the following table
(reports/7_global_route, flow mode, SS unless named). Guide demand is the
count of global-route guides over each 5 um square against its tracks,
averaged over the place.

=====================================  ==============  ==============
Figure                                 lane_route_5    lane_route_6
=====================================  ==============  ==============
Overflow                               0               0
Wire length                            569,893 um      531,467 um
Layer usage M2 / M3 / M4 / M5 / M6     20.5 / 31.9 /   20.8 / 33.1 /
                                       13.0 / 12.0 /   11.1 / 9.4 /
                                       10.0%           6.2%
Guide demand, whole pin band M4 / M6   0.45 / 0.24     0.15 / 0.00
Guide demand, under hop buffers M4/M6  0.39 / 0.24     0.14 / 0.00
Guide demand, datapath band M3         0.43            0.43
5 um squares over 0.8 of M3 tracks     68              54
5 um bins over 0.7 / 0.6 cell density  83 / 156       45 / 89
Fullest 5 um bin                       0.92            0.93
Setup WNS / TNS                        -6.3 / -9.1 ps  +0.7 / 0 ps
Setup WNS, FF                          +237.7 ps       +251.8 ps
Hold WNS, SS / FF                      +15.2 / +9.8    +11.9 / +9.5
Nets over 110 / 100 ps                 2 / 7           0 / 1
Clock pins over 60 ps (worst)          154 (105.2 ps)  83 (82.7 ps)
Port registers, worst from mean        39.3 ps         21.1 ps
Hold cells                             1,762,          1,930,
                                       177.5 um2       195.4 um2
Cell area, LEF class CORE              7,420.6 um2     7,415.0 um2
=====================================  ==============  ==============

The congestion maps (runs/lane_route_5_congestion.png and
runs/lane_route_6_congestion.png) show the same: the demand in the pin
band and around the hop buffers is gone, and one spot is left over the
u_taps and u_window registers. The ten fullest 5 um bins, all there, still
read 0.86 to 0.93, with gain buffers up to 0.62 of a bin, and 12 of the
u_taps tree buffers still stand within 4 x 3 um. The tree stage read the
port registers within 37.1 ps of each other (120.9 ps before) with 376
group delay buffers (259 before). The u_taps groups now arrive earlier
against the common target, so 87 of those buffers (BUFx12f) stand in the
u_taps spot, beside the clock gates that they feed, where 39 stood before.

The worst setup path runs inside u_csi, from u_csi.multiply_count[0] to
u_csi.g_multiplier[0].held_rows[5] (+0.7 ps), as in lane_route_5.

To tell the two changes apart, a scratch build of the facing hop buffers
at the old density of 0.55 was taken to the global route as well (its
database was not kept). Its figures are set beside the others in the
following table.

=====================================  ============  ============  ============
Figure                                 lane_route_5  Facing, 0.55  Facing, 0.45
=====================================  ============  ============  ============
Guide demand, whole pin band M4 / M6   0.45 / 0.24   0.18 / 0.00   0.15 / 0.00
5 um bins over 0.7 / 0.6 cell density  83 / 156      71 / 164      45 / 89
5 um squares over 0.8 of M3 tracks     68            71            54
Wire length                            569,893 um    510,912 um    531,467 um
Setup WNS, SS                          -6.3 ps       -0.7 ps       +0.7 ps
Hold WNS, SS / FF                      +15.2 / +9.8  +20.0 / +8.0  +11.9 / +9.5
Nets over 110 ps                       2             2             0
Port registers over 55.6 ps            0 (39.3 ps)   2 (78.3 ps)   0 (21.1 ps)
=====================================  ============  ============  ============

The facing hop buffers alone clear the pin band, and the lower density is
what thins the crowded bins. At 0.55 the port registers also left their
window, so both changes are kept.

6. Detailed route
=================

The route was first queued at 16:07 behind another lane route, which held
the machine's single lane-route slot until after 16:49, with 6 to 8 GB of
memory free against the 26 GB that the route needs, and was withdrawn
then. The slot was free at 17:44 with 29 GB free, and the route
(``make route-lane``, eight threads) was started to compare its first
iterations, since the whole route could not end within the time set for
this run. It was stopped at 18:19, 35 minutes in, during iteration 1. The
machine's load average was 11 to 12 throughout. Its figures against
lane_route_5 (logs/8_route.log) are given in the following table.

=============================  ==============  ==============
Figure                         lane_route_5    lane_route_6
=============================  ==============  ==============
Iteration 0, violations        17,886          16,428
Iteration 0, elapsed / CPU     26:45 / 3:24:23 24:29 / 3:05:46
Peak memory                    21.2 GB         21.1 GB
Iteration 1 at 30%             14,240 at 9:42  13,147 at 9:04
=============================  ==============  ==============

The router's table after iteration 0:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    335      0    313      0     44      0
   EOL                  0    620      0    312      0    175      0     41      0      3
   Metal Spacing      149    392      0   1594      0    564      0    188      0     16
   Recheck              3   1146      0    712      0    240      0     62      0      4
   Short                0   1645     73    844     19    700     54    317      2     10
   eolKeepOut           0   3195      0   1027      0   1076      0    543      0      9

Iteration 0 came out 8% lower in markers and 8% shorter, which is not
clearly ahead of lane_route_5, so the route was not run further. The
markers on M2 and M3 fell by 14% and 12%, while shorts on M4 and M5 and
end-of-line keep-out on M5 rose (532 to 700, 202 to 317 and 213 to 543).
Where those lie is not known, since the router writes no marker report
for iteration 0 and the route was stopped before iteration 1 ended.

So the floorplan change takes the beat bus out of the pin band on the
global route and keeps timing, but it shortens the router's first
iterations only a little. In lane_route_5, 17,886 markers after iteration
0 fell to 4,321 after iteration 1, so most of them clear in one pass, and
the places of section 2 are what is left. Whether the later iterations
and the tail are shorter on this floorplan is not known.

7. Not checked and open
=======================

- The routed lane of this floorplan has not been finished, extracted or
  signed off. lane_route_5's routed database, its change order
  (lane_eco_4), views and sign-off belong to the old floorplan, so the
  lane and the top that stands on its views must be built again before
  these settings can hold the release.
- The hop buffers' write registers now reach the SRAMs over 25 to 50 um
  of channel. The tree stage put hold buffers on 2 SRAM inputs (none
  before), and hold on the extracted wires was not read.
- The detailed route on this floorplan was stopped in iteration 1, so its
  time, its later iterations and where its markers lie are not known.
- The u_taps column keeps its crowd of registers, scan-enable buffers and
  gated trees, and the clock-gate roots that held the route's last markers
  are unchanged. The group delay buffers at those gates grew from 39 to 87,
  which may lengthen the route's last iterations. The scan-enable tree's 555
  BUFx24 come from the placement's gain buffering, which every level shares.
  It was not changed here.
- Iteration 0's marker positions were not written by the router.
