==========================
Run lane_route_3: srs_lane
==========================

1. Run
======

The detailed route of lane_route_2 ran to its end on eight threads (1 h 53
min, 0 router violations, 0 antenna violations), followed by fill, the
final database and netlist, extraction, GDS and the timing views at SS and
FF (``make gds-lane views-lane``, commit 9745c8b state of the scripts;
the later change to the corner list only maps partition views and leaves
the lane's inputs as they were). Sign-off then ran every check, drc
included (``signoff run signoff/srs_lane.toml --out
build/signoff/lane_full_1 -j 8``, 18 minutes).

2. Sign-off
===========

=========================  ===========================================
Figure                     Value
=========================  ===========================================
Setup slack, func SS       +15.4 ps
Hold slack, func SS / FF   +8.7 ps / -2.7 ps (one endpoint)
Utilisation                52.9% (specification 52%)
Die                        125.28 x 337.00 um, 42,219 um2
Placed cells               37,281, cell area 7,257 um2
Insertion delay SS / FF    415 / 252 ps
Register skew, SS          139 ps
Clock slew, TT             36.2 ps (limit 60)
Port registers, SS         56.4 ps from the mean (limit 55.6), 2 of 715
IR drop                    0.40% (2.8 mV)
Power                      66.7 mW at TT on the workload (SRAMs 54.5 mW)
DRC                        0 violations (258 rules, 89 of 442 windows)
Router violations          0
Nets over 110 ps, SS        222 (412 over 100 ps), flow's final report
Coverage                   100% lines, 100% branches
Mutants                    90.0% and 95.0% with the lane bench
=========================  ===========================================

The flow's own final report (flow mode, where scan_en is free and its
paths are timed) reads -24.3 ps of setup at SS; sign-off's functional mode
holds scan_en at 0 and reads +15.4 ps.

Four checks fail on the design:

.. code-block:: text

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ctl_cmacs[0], ctl_cmacs[1]
   fail slew/func/SS: 207 pins over; worst u_points.g_antenna[3].g_slot[0].u_gate.u_icg/SE 4.176 ns (at most 0.16)
   fail hold/func/FF: -0.002709 ns, u_points.g_antenna[3].g_slot[3].value[24]$_DFF_P_/QN to u_points.g_antenna[2].g_slot[3].value[0]$_DFF_P_/SI; 1 of 19644 endpoints miss
   fail port_skew/func/SS/clk: 0.056392 ns (at most 0.05555), u_lags.g_bank[4].entry_im[11]$_DFF_P_/CLK at 0.4714, mean 0.415; 2 of 715 port registers over

3. Diagnosis
============

- ctl_cmacs is the CMAC_COUNT parameter, constant by design and read back
  through the CONFIG register; it is now listed under [[allow]] in the
  lane's sign-off configuration with that reason.
- The slew misses are the scan_mode net, which fans out unbuffered to the
  test enables of all clock gates, as in the solver (solver_route_2): the
  flow holds scan_mode at 0 in every mode, so no repair sees the net.
- The hold miss is one shift path between neighbouring chain flip-flops,
  2.7 ps short on the extracted wires at FF where the flow's estimate had
  met its 10 ps margin.
- The port-register spread is 0.8 ps over the window at SS only.

All three are mended by the new change-order stage on the routed database
(scripts/flow_eco.tcl, run eco_1).

4. Pictures
===========

lane_route_3_layout.png shows the routed lane: the hop-buffer SRAMs at
the north under the pin edge, the MAC datapath below them, and the
estimate-store SRAMs in two columns in the south with the logic channel
between them. lane_route_3_congestion.png is the global-route congestion
map of the same database.

5. Not checked
==============

The fakeram macros have no layout in the kit, so the GDS holds them as
empty cells and sign-off reads them as black boxes. ASAP7 has no antenna
rules. The deck ran on 89 of the die's 442 windows, as sign-off draws them.
