============================================================
Run recon_route_7: srs_recon on the lane's final views
============================================================

1. Run
======

The top was built again in the main build folder from its floorplan, since
the lane's views had changed after recon_route_6 read them (lane_eco_4).
Every stage ran on four threads. Three changes, each from recon_route_6,
went into it:

- The scan ports stand just below the strip on the west edge, at a pitch
  of four M4 tracks (0.576 um), from y = 231.9 to 333.9 um, in place of
  the whole length of u_lane0's west side (flow/srs_recon/pins.tcl). 183
  of the 197 pins over the slew limit in recon_route_6 lay on scan nets
  that ran up to 330 um up the west channel on M2 and M3 (recon_route_6.rst,
  section 10).
- Hold is repaired on the global route towards 25 ps in place of 10
  (flow/srs_recon/route_settings.tcl): in recon_route_6 the repair reached
  its 10 ps, the incremental route of its buffers left -1.7 ps at FF and
  the extracted wires -10.1 ps.
- The top finishes from the threshold-voltage change order (stage 8_vt),
  which took recon_route_6's routed setup from -83.3 to +1.2 ps on a copy.

2. Build 1
==========

From the floorplan to the global route in 58 minutes, on the RTL of commit
edfee3b. Reports 6_cts and 7_global_route, SS unless named:

=====================================  ==============  ==============
Figure                                 recon_route_6   build 1
=====================================  ==============  ==============
Setup WNS after the tree               +1.6 ps         +3.9 ps
Hold WNS after the tree, SS / FF       n/r / +10.0 ps  +11.0 / +10.0 ps
Setup WNS / TNS, global route          -26.9 /        -68.3 /
                                       -136.9 ps       -365.3 ps
Hold WNS, SS / FF                      +5.9 / -1.7 ps  +24.6 / +16.7 ps
Overflow                               0               0
Nets over 110 ps / over 100 ps         295 / 421       192 / 321
Clock pins over 60 ps (worst)          82 (229.2 ps)   43 (295.1 ps)
Port registers over 55.6 ps from the   30 (96.2 ps)    4 (119.0 ps)
mean
=====================================  ==============  ==============

Hold now ends with a margin at both corners, and the slew misses fell by
a third. The worst setup path, -68.3 ps, ran from
u_strip2.select_copies.copy[7].select_q into u_strip2.in_use[1]: 1,029 ps
of data path, mostly wire buffers, whose cells stand at x = 491, 539, 581,
539, 461, 450, 399, 434, 505, 576, 564, 557, 482, 476, 471 and 396 um
along the strip. The synthesised netlist has chain_valid_q only in
u_strip3, which has no select copies: in every other chain stage,
synthesis had merged the valid register into select copy 7, which it
equals, so the stage's point counter read a register that the placer had
put among the next stage's 32 selects. The same path was -66.6 ps in
recon_route_6's final timing. The fix is in the RTL (design review D6):
the valid register is kept apart from the copies, as the copies are from
each other.

The RTL change touched two files that only the top uses, but each level's
synthesis reads every file under rtl/, so the lane and the solver were
synthesised again too. Their netlists came out with other generated names
and, in the lane, a few gates in another form (one inverter more in
g_cmac[0].u_operand), so the build keeps the netlists of commit edfee3b
that their layouts were made from: their own RTL is unchanged, and a
clean build makes new, equivalent netlists. Synthesis of a level from its
own hierarchy alone is left open.

3. Build 2
==========

From synthesis, on the RTL of commit fcf22e9 (design review D6).
Synthesis at 04:56 to the global route at 06:02 (66 minutes). The
synthesised top has chain_valid_q in u_strip0 to u_strip3 and
chain_out_valid in u_strip_centre, 24,599 cells in the synthesis report.

=====================================  ==============  ================
Figure                                 build 1         build 2
=====================================  ==============  ================
Setup WNS after the tree               +3.9 ps         +2.3 ps
Hold WNS after the tree, SS / FF       +11.0 / +10.0   +10.6 / +10.0 ps
Hold cells after the tree              2,391 (3.18%)   2,876 (3.78%)
Setup WNS / TNS, global route          -68.3 /         -32.4 /
                                       -365.3 ps       -167.9 ps
Hold WNS, SS / FF                      +24.6 / +16.7   +26.0 / +8.8 ps
Overflow                               0               0
Nets over 110 ps / over 100 ps         192 / 321       176 / 315
Clock pins over 60 ps (worst)          43 (295.1 ps)   43 (173.7 ps)
Port registers over 55.6 ps from the   4 (119.0 ps)    0 (48.7 ps)
mean
=====================================  ==============  ================

The strips' path is gone. The worst setup path is again the one of
recon_route_6, u_settings_cdc.rx_valid into u_scheduler.settings_applied
(-32.4 ps against -26.9 ps there): rx_valid is registered at the west end
of the strip and gates the scheduler's start and apply logic, so the path
crosses the strip twice through wire buffers. Hold at FF ended at +8.8 ps,
under the 25 ps that the repair reached, after the last slew repair of the
stage. After the tree the lanes' clock pins were fed 462.5 to 491.7 ps
before the mean register arrival (19.2 ps early to 10.0 ps late against
the lane's insertion of 472.5 ps) and the solver's 202.7 ps (17.3 ps late
against 220.0 ps), all within the 30 ps of design review B1.
