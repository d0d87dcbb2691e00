==================================================================
Run lane_route_4: srs_lane on its derived outline, to global route
==================================================================

1. Run
======

The build folder was lost with the machine it stood on, so the lane was
built again from the committed files, this time on the outline derived
from its final figures at RTL freeze (127.44 x 337.00 um, specification,
section 19; flow/srs_lane/outline.tcl). The change order that was to mend
the routed lane of lane_route_3 never finished (lane_eco_1), so its first
two mends were moved ahead of the detailed route, into the global-route
stage (flow/srs_lane/route_settings.tcl, scripts/flow_port_clocks.tcl):

- the scan_mode net, which the flow's timing holds constant, is buffered
  by a slew repair with the constant lifted;
- port registers clocked more than 45 ps from the mean register arrival at
  SS are gathered into clusters, and each cluster gets a clock buffer of
  its own, fed from the tree net whose arrival puts it on the mean.

The run was judged at the global route, as below, and did not reach
detailed routing. Builds 1 to 3 were ``make views-lane`` and builds 4 to
7 ``make global-route-lane``, on four threads; the detailed route that
build 3 started was stopped at once.

2. Placement and floorplan check
================================

The floorplan gives core 125.28 x 334.84 um and die 127.44 x 337.00 um
(build/srs_lane/logs/2_floorplan.log). ``make check-floorplan-lane`` passes
every item on the placed database: utilisation 50.5% placed against 52%,
16 scan chains, the longest 559 flip-flops, 8,938 SDFH flip-flops.

3. Clock tree
=============

The builder's tree on the new placement (reports/6_cts/clock.txt of the
first build, placement estimate):

=============================  ===============  ===============
Figure at SS                   builder only     groups, 2 passes
=============================  ===============  ===============
Register mean (insertion)      454.1 ps         519.7 ps
Register skew                  189.6 ps         140.6 ps
Port registers' spread         123.1 ps         120.9 ps
Farthest port register         68.7 ps          68.4 ps
Setup / hold after repair      -11.3 / +15.3    +0.6 / +11.8
Hold at FF after repair        +5.4 ps          +10.0 ps
Hold buffers                   n/m              2,895 (2.83%)
Group delay buffers            0                259
=============================  ===============  ===============

On the builder's tree 376 of 714 port registers lay more than 45 ps from
the mean on the first global route, among them the 128 CSI output
registers behind the clock gates u_csi.g_lane[0] and [1], 69 ps late, and
three behind u_window.u_gate, 61 ps early. Registers behind a clock gate
can only be moved onto tree nets behind the same gate, and no such net
was early enough. The tree stage therefore now routes the lane globally
and delays each clock-gate group onto a common target, as the top does
(clock_route_passes 2): the group means then lay within a few ps of
527 ps, but one ungated group of 1,257 registers spread by 121.6 ps
inside itself, so the port registers' spread stayed at 121 ps.

4. Global route: versions stopped or not taken
==============================================

=====  ==========================================  ===========================================
Build  Change                                      Outcome
=====  ==========================================  ===========================================
1      builder's tree; mends; hold towards 20 ps    hold repair routed again after each buffer;
                                                    stopped after 33 minutes
2      as 1, repair on read-back parasitics         incremental route after slew repair still
                                                    in maze routing after 30 minutes; stopped
3      as 1, hold towards 10 ps; clock gates        finished (34 minutes): setup -1,023.8 ps,
       hung on earlier tree nets (u_csi gates       212 clock pins over 60 ps (409 ps), 112 port
       onto a net 87 to 99 um away)                 registers over 55.6 ps; detailed route stopped
4      group tree (section 3); gates not moved      43 registers moved onto 4 buffers; setup
                                                    -434.6 ps, hold -247.2 ps at FF, 163 clock
                                                    pins over 60 ps (760 ps), 41 port registers
                                                    over 55.6 ps (289 ps)
5      as 4, clock nets held untouched during the   the same figures as 4 to the last digit
       scan_mode slew repair
=====  ==========================================  ===========================================

In build 3 the worst setup path ran from ctl_user[1] through nine hold
buffers, scattered over 45 um of the pin band, with up to 483 ps of slew.
In builds 4 and 5 the new clock buffers stood at their clusters' centres,
38 to 48 um from the one leaf net (clknet_leaf_33_clk_regs) that fed
three of them, and the moved registers came out up to 289 ps late.
Build 5 showed that the scan_mode slew repair is not what harms the
clocks: the long-wire buffers in the clock-gate subtrees of u_lags were
already in the tree stage's database.

5. Global route, build 6
========================

Each new clock buffer now stands 5 um from its tap's driver, towards its
cluster, so that the tree net takes only a short stub and the new buffer
drives the long wire (setting port_buffer_stub, global-route stage only;
the change order keeps its buffers at the centres). Figures
(reports/7_global_route, flow mode, SS unless named):

===================================  ==================  ==================
Figure                               before repair       after repair
===================================  ==================  ==================
Setup WNS / TNS                      -82.1 / -903.9 ps   -12.1 / -84.8 ps
Hold WNS, SS / FF                    +6.0 / -9.8 ps      +18.2 / +9.1 ps
Overflow                             0                   0
Port registers over 55.6 ps          43 over 45 ps       0 (worst 45.7 ps)
Nets over 110 ps                     n/m                 60
Clock pins over 60 ps                n/m                 170 (363 ps)
===================================  ==================  ==================

The 43 port registers outside 45 ps were moved onto 4 clock buffers, fed
from clknet_leaf_33_clk_regs (three) and clknet_leaf_63_clk_regs. The
register mean was 522.5 ps at the time of the move.

The worst setup path is an input port path, flt_tap[12] into
u_taps.flt_tap_q[12] through seven hold buffers, whose external delay
counts from 680.0 ps. That reference is stale: the constraints pick the
register nearest the mean arrival when they are read, and the
global-route stage read them when the database opened, before any wire
parasitics existed, while the register mean on the route is 522.5 ps. The
tree stage reads its constraints again once its parasitics are in place.
This skews every port budget of build 6 by about 157 ps, and its setup
figure is a flow-mode figure on that reference, not sign-off's.

6. Global route, build 7
========================

The stage now reads the constraints again after the port-register move,
on the route's parasitics (where mend_before_route is set). The reference
then came out at 564.4 ps against the 522.5 ps mean. Figures after
repair (reports/7_global_route):

===================================  ===========================
Figure                               build 7
===================================  ===========================
Setup WNS / TNS, SS                  -1,173.3 / -15,211.6 ps
Setup WNS, FF                        -656.9 ps
Hold WNS, SS / FF                    +13.4 / +10.0 ps
Overflow                             0
Port registers over 55.6 ps          0 (worst 43.1 ps)
Nets over 110 ps                     104
Clock pins over 60 ps                167 (366 ps)
===================================  ===========================

The worst setup paths are input ports into their port registers, such as
flt_tap[2] into u_taps.flt_tap_q[2], through chains of seven hold buffers
from hold repair (the tree stage's or this stage's; not traced). Those buffers stand ahead of the input buffer
and are scattered over tens of um of the pin band, so the port itself and
two of them drive 53 to 59 fF of wire, at up to 488 ps of slew. The same
chains stood in builds 3 to 6 (est_data[244] in build 5, flt_tap[12] in
build 6, where the stale reference hid 157 ps of the miss). The global
route of build 7 is therefore not fit for detailed routing. The committed
flow is that of build 7; build 6's database and reports are kept outside
the repository.

7. Open
=======

- The input ports' hold chains: why hold repair needs seven hold
  buffers on an input whose register sits near the mean, and why
  legalisation scatters them across the pin band; slew repair does not
  run after the last hold repair of the global-route stage.
- The solver's global-route stage and the change order still read their
  constraints before any parasitics, so their port budgets count from a
  reference chosen without wires; the solver's sign-off, which sets its
  own, passes.
- Trace the 170 clock pins over 60 ps of slew at SS on the global route
  (363 ps worst); lane_route_2 read 160 there (138 ps worst) and its
  sign-off read 36.2 ps at TT.
- The SRAMs' clocks lead the register mean by 75 to 131 ps on the group
  tree, against the planned 80 ps.
- Detailed route, fill, GDS, views and sign-off of the lane on its new
  outline; the top waits for its views.

8. Pictures
===========

lane_route_4_layout.png and lane_route_4_congestion.png show the lane's
global route of build 6.
