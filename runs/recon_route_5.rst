====================================================================
Run recon_route_5: the top on estimated views of lane_route_5, trial
====================================================================

1. Run
======

The lane's routed views did not exist yet, so the top was built again in
a build folder of its own, from synthesis to global route, on lane views
written from the global-route database of lane_route_5 (build 3) with
parasitics estimated from placement, and on the solver's signed-off
views. Every timing figure below is therefore an estimate, and none of
this run's databases is kept. The flow is that of the commits named
below; every stage ran on four threads.

Build 1 (commits 31ff3f5 and 39010fb) took three changes against
recon_route_4:

- the CSI counter counts a registered copy of the completed response
  (design review D4), since m_axis_csi_tready ran through the count's
  carry in recon_route_4 (-203.4 ps);
- routability-driven global placement (setting place_routability), since
  the top's cells crowded the band along the partitions' pin edges;
- slew repaired once more after the last hold repair, and hold again
  after it, in the global-route branch that repairs on the route's
  parasitics read back (setting slew_repair_after_hold).

Build 2 (commits 714aaf2 and 880516a) took the merge chain's select
copies (design review D5), which build 1 called for, dropped the
routability-driven placement again and set the top's target density to
0.40 from 0.55.

2. Figures
==========

Reports 6_cts and 7_global_route of each build, flow mode, SS unless
named. Hold cells are counted over the cells named hold* on the global
route against the area of the cells of LEF class CORE:

================================  ===============  ===============  ===============
Figure                            recon_route_4    build 1          build 2
================================  ===============  ===============  ===============
Setup WNS after the tree          n/r              +4.6 ps          -8.1 ps
Hold buffers after the tree       3,089, 3.95%     3,114, 3.98%     2,640, 3.41%
Setup WNS / TNS, global route     -203.4 /         -136.7 /         -66.8 /
                                  -2,542.2 ps      -5,905.7 ps      -273.8 ps
Hold WNS, SS / FF                 -18.8 / -11.6    -9.3 / -9.2      -3.8 / -15.3
Overflow                          0 (28 extra      0 (29 extra      0 (29 extra
                                  iterations)      iterations)      iterations)
Nets over 110 ps                  334              315              304
Clock pins over 60 ps (worst)     79 (391.7 ps)    27 (105.1 ps)    63 (129.6 ps)
Port registers over 55.6 ps       7 (146.9 ps)     0 (43.5 ps)      1 (58.2 ps)
Hold cells, global route          3,705, 4.67%    3,467, 4.35%     3,195, 4.04%
================================  ===============  ===============  ===============

n/r: not recorded. Stage times of build 2: global placement 20 min, tree
41 min (35 min for the four timed routes of the tree's balance, 30 of
them for the first), global route 53 min (20 min for its first route).

3. Findings
===========

- The CSI counter path is gone: m_axis_csi_tready into
  u_status.response_seen reads -0.3 ps in build 1 and is met in build 2.
- In build 1, 89 of the 108 failing endpoints were the merge chain's
  select: u_strip2.chain_valid_q into u_strip3's chain_data_q and
  chain_lane_q, up to -136.7 ps. The one register drove all 259 bits of
  the next stage through three BUFx24 and a dozen wire buffers, over
  1 ns of buffering, with a launch clock 100 ps later than the capture.
  In recon_route_4's database, timed on the same views, that path read
  -44.5 ps, so it swings from build to build. The fix in build 2 (eight
  copies of the valid register, one per 32-bit slice) removes it from
  the failing endpoints.
- Build 2's worst paths (58 failing endpoints): u_settings_cdc.rx_valid
  into u_scheduler.settings_applied (-66.8 ps, through wire buffers
  across the strip), the core reset register into the port reset copies
  (-55.6 ps), m_axis_csi_tready into the CSI skid's clock-gate enables
  (-50.7 ps), u_strip1's lag into u_lag_adder (-44.5 ps) and
  s_axis_est_tdata into the estimate skid (49 endpoints, -37.6 ps).
- Neither placement change spread the cells: share of the rows taken by
  cells in 4 um bands above the partitions' north edges, on the global
  route:

  ================  =============  =======  =======
  Band above edge   recon_route_4  build 1  build 2
  ================  =============  =======  =======
  0 to 4 um         0.37           0.36     0.36
  4 to 8 um         0.62           0.58     0.55
  8 to 12 um        0.50           0.49     0.43
  12 to 16 um       0.18           0.28     0.31
  16 to 20 um       0.05           0.09     0.11
  20 to 52 um       0.02 to 0.04   0.02 to  0.02 to
                                   0.07     0.05
  ================  =============  =======  =======

  Routability-driven placement inflated cells by under 1% in its
  iterations (GPL-0062) and the weighted congestion it estimates stayed
  at about 1.2. The cells there are held by their connections to the
  partitions' pins, and the global route needed 29 extra iterations in
  both builds.
- Hold at FF on the global route is -15.3 ps in build 2, after the slew
  repair that follows the last hold repair; nets over 110 ps stayed at
  304, so the extra slew repair did not bring them down either.

4. Detailed route
=================

The detailed route of build 2 was started on eight threads to see the
kinds of violation on the new placement. It was stopped after 22
minutes, still in its first iteration, to free the cores for the lane's
sign-off when the lane's route finished, so it gave no figure.

5. Pictures
===========

recon_route_5_layout.png and recon_route_5_congestion.png show the
global route of build 2.

6. Not run
==========

Fill, GDS, views and sign-off: the top is to be built again on the lane's
routed views.
