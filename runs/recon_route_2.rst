============================
Run recon_route_2: srs_recon
============================

1. Run
======

The top was placed again from its floorplan on the partitions' routed
views (the lane's of lane_route_3, the solver's of eco_2, each written one
corner a session and now giving the partition's insertion delay) and
taken through its clock tree with the construction of design review B1
(commit ddccdae). The views were held as they were with ``make -o``,
since the partitions' stamps were moved by script changes that leave
their databases unchanged.

2. Clock tree
=============

Three changes followed from recon_route_1:

- The SRAM and the five partitions are taken off the clock before the
  builder runs, so it builds no macro tree and pads no branch for one.
  Each is hung afterwards on its own clock's tree through a buffer of its
  own. A partition is fed from the tree net, or from one of the root's
  wire repeaters, whose arrival puts its clock pin ahead of the mean
  register arrival by the partition's insertion delay (lane 408.1 ps,
  solver 220.0 ps at SS), with repeaters every 100 um on the way.
- A tap must carry the macro's own clock. In the first attempt (build
  folder dev_cts, not committed) all four lanes were hung on the hclk
  root, which lies near the west edge with the earliest arrivals.
- The root wire is buffered every 100 um instead of every 40 um.

The constraints changed in two places, both in the flow mode only or for
setup only: scan_en into the hclk flip-flops is bounded by nine core
cycles, as its paths into clk flip-flops are, and scan_out is not timed
for setup in func, where it carries no defined value (the far lanes'
chains missed the 445 ps stream budget by 518 ps in dev_cts).

Figures of the stage (reports/6_cts/clock.txt, slack.txt):

========================  =========================  ==================
Figure                    recon_route_1              recon_route_2
========================  =========================  ==================
Mean register arrival SS  1,004 ps                   549 ps
Setup SS after repair     not reached                -44.9 ps
Hold FF after repair      not reached (RSZ-0060)     +7.1 ps
Hold buffers              10,436 and stopped         4,123 (3.97% area)
Hold buffers on inputs    n/m                        68 on partitions
========================  =========================  ==================

The partitions' clock pins and how far each leads the mean of clk at SS
(the target is the partition's insertion delay):

==========  ========  ========  ===========
Partition   Pin (ps)  Lead      Target lead
==========  ========  ========  ===========
u_lane0     80.8      480.4     408.1
u_lane1     134.0     427.2     408.1
u_lane2     230.8     330.4     408.1
u_lane3     311.8     249.4     408.1
u_solver    291.9     269.3     220.0
==========  ========  ========  ===========

The lanes' registers are therefore clocked from 72 ps before to 159 ps
after the top's mean, against the 30 ps of design review B1. The east
lanes are late because the clk port stands on the west edge and the root
reaches them about 230 to 310 ps after the pin. The west lane is early
because the second pass of the tap choice overshot its correction. This
is open.

3. Global route
===============

The global-route stage (``make global-route-recon``, same commit) routed
in 718 s, repaired setup, took 29 minutes for slew repair, and then stayed
in hold repair. Before its
repair (reports/7_global_route/slack_before_repair.txt, flow mode):

======  =========  ===========  ===========
Corner  Check      WNS          TNS
======  =========  ===========  ===========
SS      setup      -116.9 ps    -0.8 ns
SS      hold       -80.3 ps     -12.9 ns
FF      setup      +188.8 ps    0
FF      hold       -115.0 ps    -99.4 ns
======  =========  ===========  ===========

The worst hold path runs from the early u_lane0 (clock pin at 53.6 ps at
FF) into u_strip0.status_lag_re[32], whose clock arrives at 535.5 ps; the
lane's clock-to-output of 317 ps does not cover the difference. The worst
setup path is s_axis_est_tvalid into the enable of the clock gate
u_est_skid.u_out_gate, whose clock arrives 360 ps before the registers'
mean that the port budget counts from.

Hold repair updates the global route after every buffer it inserts. A
stack sample after an hour in the stage showed it there
(RepairHold::makeHoldDelay, EstimateParasitics::updateParasitics,
FastRouteCore::mazeRouteMSMD). The stage was stopped without a database,
so the top was not routed in this run.

The clock tree is slower on real wires than the tree stage measured it.
The tree stage sets the clock wires' resistance to that of M5 before it
builds the tree, hangs the partitions and repairs hold, and measured the
clk registers at a mean of 352.5 ps at FF. The same database opened with
the platform's clock wire estimate gives a mean of 476.0 ps at FF (402.0
to 586.2 ps over 8,318 registers), and the global route reads the
register of the worst hold path at 535.5 ps, while the partitions' short
feeds hardly move (u_lane0 from 52.2 to 69.1 ps). Every partition is
therefore early by about the same 120 to 180 ps on the global-route wires,
which the hold repair then has to pay on thousands of boundary paths.

The saved tree was routed globally once more in a session of its own
(probe, not committed), with the clock nets on M4 to M7 as in the flow and
on M5 to M7 alone, and timed on the global-route parasitics:

=========================  ==============  ==============  ==============
Figure (SS)                tree stage      GR, M4 to M7    GR, M5 to M7
=========================  ==============  ==============  ==============
clk register mean          549.2 ps        662.3 ps        648.4 ps
clk register range         n/m             551.5 to 837.3  537.0 to 798.1
u_lane0 clock pin          80.8 ps         87.7 ps         82.4 ps
u_lane3 clock pin          311.8 ps        382.6 ps        383.7 ps
u_solver clock pin         291.9 ps        344.9 ps        356.2 ps
=========================  ==============  ==============  ==============

The layers account for 14 ps of the difference. The rest is the tree
stage's wire estimate, which reads the registers 100 ps early at SS.

4. Next
=======

- Time the tree on the wires it will get: measure the register mean and
  choose the partitions' taps on global-route parasitics of the clock
  nets, since restricting the clock to M5 to M7 closes only 14 ps of the
  gap.

- Bring the lanes' clock pins onto their target leads: the east lanes need
  an earlier feed from the west edge or a later top mean, and the tap
  choice needs more than one correction pass.
- Clock gates that take a port's valid on their enable sit early in the
  tree; they need a place nearer the mean or a registered enable.
- With the partitions aligned, hold repair at the clock tree should leave
  little to the global route; otherwise repair hold there in batches.
