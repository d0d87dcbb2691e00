=======================================================
Run solver_route_3: srs_solver rebuilt from the commits
=======================================================

1. Run
======

The build folder was lost with the machine it stood on, so the solver was
built again from the committed files alone: ``make views-solver`` (RTL
through synthesis, floorplan, placement, clock tree, global route,
detailed route on eight threads, the change order, fill, the final
database and the timing views at SS and FF), then ``make signoff-solver``
(GDS and every sign-off check in both modes, build/signoff/srs_solver).

Two script changes ran in it for the first time:

- the change order's scan_mode and port-register steps now live in
  scripts/flow_port_clocks.tcl, which the global-route stage shares; the
  change order calls them with the same settings as before;
- the change order's second round found 14 untouched nets whose wires the
  incremental global route had removed (among them
  clknet_leaf_43_clk_regs). The check added in the previous change stopped
  the stage there; such nets are now counted and routed again with the
  change (reports/8_eco/summary.txt).

2. Figures
==========

Every stage figure that the earlier records give came out the same: the
global route at -1.2 ps of setup and +11.2 ps of hold at SS
(solver_route_2), the routed database before the change order at +6.1 ps,
+7.2 ps and +5.8 ps (setup SS, hold SS, hold FF, reports/8_eco/
slack_before.txt), the first round's extraction at -2.3 ps of hold at FF
(eco_1), and 99 port registers moved onto 8 clock buffers. The change
order routed 216 nets again (163 in round 1, 68 in round 2, 14 of them
nets that had lost their wires) and added 119 cells. Its detailed routes
took 33 and 20 minutes on eight threads and ended with 0 violations.

Sign-off (``signoff run signoff/srs_solver.toml --out
build/signoff/srs_solver -j 8``, 20 minutes) ended in SIGNOFF PASS
srs_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults. Its figures equal those of eco_2:

=========================  ==============  ==============
Figure                     eco_2           solver_route_3
=========================  ==============  ==============
Setup slack, func SS       +5.9 ps         +5.9 ps
Hold slack, FF             +6.6 ps         +6.6 ps
Port registers, SS         49.5 ps         49.5 ps
Clock slew, TT             30.6 ps         30.6 ps
Utilisation                55.2%           55.2%
Placed cells               30,374          30,374
Cell area                  4,446 um2       4,446 um2
IR drop                    0.34%           0.34%
Power                      16.2 mW         16.2 mW
DRC                        0               0
=========================  ==============  ==============

The run was not made with ``--record``, so the solver's row of
runs/signoff.csv is still the one that eco_2 wrote.

3. Not run
==========

Flat timing and the target check need the lane and the top, which this
rebuild has not reached (lane_route_4).
