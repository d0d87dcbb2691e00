===================================================================
Run recon_route_4: the top on the lanes' derived outline, trial
===================================================================

1. Run
======

The top's floorplan needs the lane's routed views, which did not exist
yet. To find the top's problems on the new outline early, the top was
built from floorplan to global route in a build folder of its own, with
lane views written from the global-route database of lane_route_4 (build
7) and parasitics estimated from placement, and with the solver's signed
off views. These lane views are estimates, so every timing figure below
is one too, and none of this run's databases is kept. The flow is that of
the commits, with the HB delay cells freed for hold repair
(lane_route_5). Every stage ran on four threads.

2. Figures
==========

The floorplan came out at die 632.88 x 395.28 um (core 630.7 x 393.1 um),
with a strip 56.1 um high, of which the top's 4,379 um2 of synthesised
cells need 25.5 um (build/srs_recon/logs/2_floorplan.log). Stage times
and figures (reports/6_cts and reports/7_global_route, SS unless named).
The share after the global route is counted over the cells of LEF class
CORE, which leaves out the tap cells:

==============================  =================  ==========================
Figure                          recon_route_3      recon_route_4 (estimate)
==============================  =================  ==========================
Hold buffers after the tree     6.0% of cell area  3,089, 3.95% of cell area
Hold cells after global route   not recorded       3,705, 368.5 um2, 4.67%
Setup WNS / TNS, global route   -168.8 / -2,279.7  -203.4 / -2,542.2 ps
Hold WNS, FF                    -7.2 ps            -11.6 ps (SS -18.8 ps)
Overflow                        0                  0, after 28 extra
                                                   iterations
Nets over 110 ps                492                334
Clock pins over 60 ps (worst)   30 (103 ps)        79 (391.7 ps)
Port registers over 55.6 ps     not recorded       7 of 895 (146.9 ps)
Time, tree / global route       not recorded       38 / 50 min
==============================  =================  ==========================

3. Findings
===========

- The worst setup path starts at the top's own input m_axis_csi_tready,
  with its 445 ps outside delay, and runs through seven wire and
  rebuffer cells and a chain of OR3 gates into u_status.csi_count[14].
  The status counter's increment is computed behind an unregistered
  input port.
- The worst hold path at FF runs from u_lane2/lag_im[34] into
  u_strip2.status_lag_im[34], on the lanes' estimated views.
- The global route needed 28 extra iterations to clear its overflow, and
  took 24 minutes of the stage's 50. 334 nets stayed over 110 ps after
  slew repair (492 in recon_route_3). The top repairs on the route's
  parasitics read back and has no slew repair after its last hold
  repair.
- In the layout picture the top's cells crowd a narrow band
  along the partitions' north edges, where the partition pins are, and
  leave much of the strip above them sparse. The congestion picture
  shows the whole strip congested, the most along that band.

4. Pictures
===========

recon_route_4_layout.png and recon_route_4_congestion.png show the global
route of this trial.

5. Not run
==========

Detailed route, fill, GDS, views and sign-off: the top is to be built
again once the lane's routed views exist.
