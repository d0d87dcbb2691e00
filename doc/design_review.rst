=====================================
srs_recon: design review table
=====================================

1. Findings
===========

The architecture plan was reviewed before design work by reviewers who saw
only the statement of work and the plan. A second review of the plan added
cases C1 to C6, and the project's own work added D1 to D13. The change of the
solve in D12 was reviewed in the same way, which added R1 to R5.
Each row gives the failing case, its severity, the fix taken and the test or
run that covers it. Runs are named as the sign-off command names them
(test=NAME), and partition benches as tb/unit files.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back hops of one user: pass (u,1) fetches its filters before
       the solve of (u,0) is written, and a fetch during the serial writes
       loads a mixed set.
     - Serious
     - Taps are staged and committed in three consecutive cycles after the
       next pass has started; the fetch of pass k+2 follows the commit
       (specification, section 7).
     - Bench run test=workload (all four hops of users 0 and 1 back to back) against the model
   * - O2 / L2
     - A user's first hop averages its profile with unwritten profile words,
       and a CSI request after one hop reads 192 unwritten beats.
     - Serious
     - 16 profile-valid bits in the solver and 64 hop-valid bits per lane,
       cleared by reset; an unsounded hop reads as zero through a select.
     - Bench run test=csi_order (one hop sounded, a user never sounded);
       gatesim from random and all-ones starts
   * - O3
     - CSI weighting needs 1,024 real products per request per lane and
       would steal a complex MAC.
     - Minor
     - Four weighting multipliers per lane.
     - Bench run test=workload
   * - O4
     - 5,120 / CMAC_COUNT overstated the work per user-hop.
     - Minor
     - 4,896 MACs per user-hop (specification, section 12).
     - FIGURE user_hop_cycles of test=workload, goal user_hop_mac_cycles
   * - O5
     - The lane's SRAM input count was overstated.
     - Minor
     - 1,632 SRAM inputs per lane.
     - Hold-buffer count of the lane's route run
   * - L1
     - A reset of one domain leaves the settings crossing undefined.
     - Serious
     - Request and acknowledge handshake, held data not cleared by hresetn,
       image resent after either reset, settings applied between passes.
     - Bench runs test=reset_core, test=reset_fabric, test=reset_sweep,
       test=settings
   * - L3
     - The rebuilt matrix can be indefinite in fixed point, and an all-zero
       input gives a zero first pivot.
     - Serious
     - Loading of at least max(R(0)/4096, 1 LSB) and every pivot clamped to
       that floor before the reciprocal square root.
     - Bench run test=numeric; SBY proof formal/srs_rsqrt_latency.sby
   * - L4
     - A port accepts a transfer as reset asserts.
     - Serious
     - Resets assert and release synchronously; port registers enter reset
       one cycle before the logic behind them.
     - Bench runs test=reset_core and test=reset_fabric
   * - L5
     - Registered AHB-Lite inputs break the first data phase, and a
       registered CSI tready halves the stream.
     - Serious
     - Address-phase inputs reach hreadyout and read data through logic;
       both streams use two-entry skid buffers.
     - Bench runs test=ahb and test=backpressure
   * - B1
     - Partition budgets ignore the partitions' insertion delay.
     - Serious
     - The top's tree feeds each partition's clock pin early by its
       insertion delay (specification, section 14).
     - Flat timing script (scripts/flat_timing.tcl; run on placed netlists
       only, recon_place_3) and the target check's hold-buffer area (lane
       2.0%, solver 1.3% after the tree, lane_route_2 and solver_route_2).
       At the top the partitions' clock pins are now taken off the builder's
       tree and hung on taps ahead of the mean by the insertion delay of
       each partition's views (recon_route_2): the tree builds with 3.97%
       hold buffers and 68 of them on partition inputs. The tree stage now
       times the tree on a global route of the whole design, delays the
       groups below the clock gates onto one arrival and chooses the feeds
       again on that route (recon_route_3): the lanes' pins lead the top's
       mean by 374 to 417 ps at SS against 408 ps, the solver's by 217 ps
       against 220 ps. With the upper tree drawn for the strip
       (recon_route_9, build 2) the lanes lead by 463.0 to 490.1 ps
       against 472.5 ps and the solver by 220.1 ps against 220.0 ps, and
       every register of clk lies within 36.7 ps at SS on the global
       route. Inside the top the lanes' registers come 13 to 25 ps later
       than their views' insertion delay after the pin, so the feeds lead
       by the insertion delay plus 35 ps, and the global-route stage
       aligns them once more on its last route (recon_route_10, build 7):
       the lanes lead by 503.6 to 515.3 ps against 507.5 ps at SS. Open:
       the routed database.
   * - B2
     - Base slew repair at 120 ps leaves nets between 110 and 120 ps to the
       change order.
     - Serious
     - Base repair aims at 100 ps; strip buses registered every 100 um.
     - Report of nets over 110 ps of each stage from global route on (solver
       9 at the final database, lane 70 at global route and 222 at the
       final database, scan_mode among them; runs solver_route_2,
       lane_route_2 and lane_route_3)
   * - B3
     - Lane and solver outlines gave 53.2% and 58% utilisation.
     - Minor
     - Outlines derived from synthesis at 52% and 55%, with the growth to
       placement measured on each partition and 5% for the clock tree and
       hold repair; placed at 51.2% and 53.6%.
     - Floorplan check script in CI; runs lane_place_3 and solver_place_3
   * - C1
     - A CSI readout of user u during u's pass returns some words from the
       new sounding and some from the old, under one age.
     - Serious
     - A readout and a pass of the same user never overlap; ages and valid
       bits are sampled when the readout starts (specification, section 9).
     - Bench run test=csi_order
   * - C2
     - A core reset in mid-hop leaves the input stream misframed for ever.
     - Serious
     - A hop is processed only when tlast falls on beat 255; the beat count
       restarts after every tlast (specification, section 4).
     - Bench runs test=misframe and test=reset_core
   * - C3
     - An AHB-Lite read in the data phase of a write returns the old value.
     - Serious
     - The read gets one wait state and returns the new value.
     - Bench run test=ahb
   * - C4
     - The first AHB-Lite access after hresetn is lost but answered OKAY.
     - Serious
     - The address phase is captured during the synchronised reset and its
       data phase waits until the register file is out of reset.
     - Bench run test=reset_fabric
   * - C5
     - The top's IR analysis has no load for the partitions.
     - Serious
     - The top's analysis loads the M7-to-M6 landing points with each
       partition's workload power.
     - Sign-off IR run of the top (recon_route_7): the command sets the
       power of each partition instance to the partition's own workload
       power (u_lane0 to u_lane3 68.4 mW each, u_solver 16.2 mW, the
       figures of their own sign-off runs) and draws it through the
       instance's supply pins, the M6 straps on which the top's M7 straps
       land. Worst drop 0.832% with that load.
   * - C6
     - A 150-cycle overhead misses the user-hop limit at three MACs.
     - Serious
     - The filter fetch overlaps the running pass through the lanes' shadow
       tap registers; the overhead is held to 66 cycles.
     - FIGURE user_hop_cycles of test=workload at the chosen CMAC_COUNT
   * - D1
     - With eight taps stepped by four RB, only the first and last point of a
       hop have a clipped window, so a third edge filter has no grid point.
     - Minor
     - One interior and two edge filters are solved and stored; the fourth
       table word of each user is not used. This departs from the statement
       of work, section 2, which names three edge filters.
     - Bench run test=workload (all three filters are used in every pass)
   * - D2
     - One core-reset register drives every unit of the top and all five
       partitions, across the die within one cycle (-54.5 ps placed).
     - Serious
     - Each unit of the top takes its own registered copy of the core
       resets, kept apart in synthesis (specification, section 13).
     - Runs recon_place_1 and recon_place_2; bench runs test=reset_core and
       test=reset_sweep
   * - D3
     - The register file decoded its write strobes in a function that read
       signals outside its arguments, so a four-state simulator never
       updated them and CONTROL and the settings read X after reset.
     - Serious
     - The strobes are plain wires.
     - Four-state reset check (tb/xcheck), run xcheck_1
   * - D4
     - The CSI counter of the status registers was incremented by
       m_axis_csi_tready through the count's carry within one cycle: on the
       top's global route this was the worst setup path, -203.4 ps at SS
       into u_status.csi_count[14] (after the RTL freeze).
     - Serious
     - The completed response is registered once in the status counters
       before it is counted; the count follows the response by one cycle.
     - Run recon_route_4 (the report that calls for it); bench run
       test=workload (CSI_COUNT polled after each response)
   * - D5
     - One register per stage of the strips' merge chain (chain_valid_q)
       selected all 259 bits of the next stage, across the strip: on the
       top's global route the path from u_strip2 into u_strip3's chain
       data missed setup by 136.7 ps at SS, through a buffer tree over 1 ns
       long (after the RTL freeze).
     - Serious
     - Each chain stage keeps eight copies of its valid register, and each
       copy selects one 32-bit slice of the next stage.
     - Run recon_route_5, build 1 (the report that calls for it); bench
       run test=csi_order and every bench run that reads the CSI stream
   * - D6
     - Synthesis merged each chain stage's valid register (chain_valid_q,
       chain_out_valid in the centre stage) into its select copy 7, which
       it equals, so the stage's point counter read a register that the
       placer had put among the next stage's 32 selects: on the top's
       global route the path from u_strip2's copy 7 into u_strip2.in_use
       missed setup by 68.3 ps at SS, through a buffer tree that crossed
       the strip four times (after the RTL freeze).
     - Serious
     - The valid register of each chain stage is kept apart from its
       copies, as the copies are kept apart from each other.
     - Run recon_route_7 (the report that calls for it); the sign-off
       check equiv (the final netlist keeps every register of the
       synthesised one); bench run test=csi_order
   * - D7
     - The settings image's valid flag is registered in u_settings_cdc at
       the west end of the strip and gated the scheduler's start and apply
       logic directly: the path into u_scheduler.settings_applied was the
       top's worst setup path in three runs, -20.3 ps at SS in the sign-off
       of recon_route_7 and -83.3 ps in that of recon_route_6 (after the
       RTL freeze).
     - Serious
     - The scheduler registers the flag once before use. The flag rises
       only in the cycle of settings_loaded, which blocks a start in that
       cycle, and image_pending blocks the cycles after it, so no start or
       readout moves.
     - Runs recon_route_6 and recon_route_7, sign-off check slack (the
       reports that call for it); bench run test=settings and every bench
       run; the scheduler's unit bench
   * - D8
     - Synthesis merged the four strip slices' command registers
       (first_pulse, first_field, and second_pulse and second_field of
       u_strip1 and u_strip2), which hold equal values, into one copy of
       each: u_strip3.first_field stood above u_lane0 and drove the
       command and setting pins of all four lanes, and u_lane3's
       cfg_age_slope[4] took 681.7 ps of the top's side, 80.1 ps over its
       budget, in the flat timing of recon_route_9's global route (after
       the RTL freeze).
     - Serious
     - Every slice keeps its own command registers, so that each stands
       in the band above its lane.
     - Run recon_route_9, build 2 (the report that calls for it); the
       top bench (CI's function check on commit bb389b6); build 3 of the
       same run: no partition pin over its setup budget in the flat timing
       of the global route
   * - D9
     - A partition's timing view gives its output arcs 613.4 ps from clk
       to u_lane2's lag_im[15] at SS, where the flat path through the
       same cells takes 595.5 ps before derate. With the common early
       derate the top read hold on the lanes' outputs 17 ps better than
       flat timing did, and flat timing missed hold by 6.4 ps at SS and
       11.8 ps at FF where the top's own timing held +12.4 and +6.2 ps
       (recon_route_10, build 4).
     - Serious
     - The top's constraints derate the partitions' arcs by 0.92 for early
       paths, which gives the flat figure on that path, so the top's hold
       repair sees the lanes' outputs as flat timing does.
     - Run recon_route_10, build 4 (the report that calls for it); builds
       6 and 7 of the same run: flat timing holds at SS and FF on the
       global route
   * - D10
     - hresetn alone, with the core running: CONFIG read 0x00000002 on its
       first five reads after the reset and on every read while rst_n was
       held low, because the status crossing's reset image held a literal 2
       in the CMAC field. The settings defaults stood as three more literal
       copies.
     - Serious
     - One include file holds CMAC_COUNT and the settings defaults, and
       the lane, the crossings' reset images, the scheduler and the
       register file take them from it.
     - Bench run test=reset_fabric (24 CONFIG reads after hresetn, with
       and without rst_n); make bench-cmac3 (the same run built at
       CMAC_COUNT 3)
   * - D11
     - A write of AGE_SLOPE, LAG_SHIFT, THRESHOLD or AVG_SHIFT, or an
       hresetn, during a pass of user v held a readout of user u until
       that pass ended (first beat 3,602 cycles after the request instead
       of 23), since every pending image held readouts.
     - Serious
     - A readout waits only for the first image after a core reset and
       carries the applied age slope (specification, section 9).
     - Bench run test=csi_order (five such changes, first beat within 40
       cycles, data with the applied slope)
   * - D12
     - A four-path channel of delay spread 0.1 cycle per RB at 10 dB SNR:
       the solved filters left 9.7 to 10.7 dB of error against 12.6 to
       13.3 dB of the default interpolator. The clamped sidelobes of the
       eight-lag transform made the floor zero, and the floor left in the
       profile rebuilt to a false correlation at the half-integer lags.
     - Serious
     - The lags are windowed before the transform, the floor is the lowest
       mean of four aligned bins, and the kept bins lose the floor, which
       returns only as the loading (specification, 6.1 to 6.3).
     - Bench run test=smoothing (hops 2 and 3 at least 1 dB below hops 0
       and 1, two channels through the RTL, six more on the model); model
       selftest
   * - D13
     - Synthesis merged u_strip0's beat registers (beat_info_q and
       beat_data_q) with u_strip_centre's beat_out registers, which
       register the same beat from u_strip1, into one copy of each. The
       placer held the copy above u_lane0, whose est_data it drove, and its
       256 data nets then ran along the strip to u_strip2 beside 256 from
       u_strip1: the top's global route missed setup by 53.3 ps at SS, and
       after iteration 2 of its detailed route 4,100 of the router's 11,053
       markers lay in the strip above u_lane0's east end, x 100 to 160 um
       (run signoff_2, top build 1).
     - Serious
     - Both strips keep their own beat registers, so that each stands by
       the partition that it feeds.
     - Run signoff_2, top build 1 (the report that calls for it); the top
       bench (CI's function check); top build 2 of the same run: setup
       -6.8 ps at SS on the global route, 84 nets over 110 ps against 122
   * - R1
     - Four paths at 30 dB SNR and X(0) = 256: the floor rounds to zero,
       the loading Rr(0) >> 12 is one LSB, the last pivot reaches the
       clamp and the taps saturate, up to 41.8 dB worse than the default.
     - Serious
     - The lag loading is Rr(0) >> 8, and section 6.1 gives the X(0) range
       that LAG_SHIFT is chosen for.
     - Model selftest (a weak user of one path at 30 dB SNR within 1 dB of
       the default; it fails with Rr(0) >> 12)
   * - R2
     - A noise-free single path at delay 0: the rebuilt correlation falls
       with the window (0.95 at lag 1, 0.04 at lag 7), and the solved
       filters stay 3.0, 5.0 and 6.2 dB short of the Wiener filter of the
       true statistics at 10, 20 and 30 dB SNR.
     - Minor
     - None. Dividing by the window makes A indefinite, and a wider window
       loses to the default at 30 dB. Listed in the specification's known
       limitations.
     - Specification, section 17
   * - R3
     - 30 dB SNR on near-flat channels (delay spread 0.05 cycle per RB or
       less): the default interpolator is better by 0.16 to 0.35 dB.
     - Minor
     - None that holds over the whole range of channels. Listed in the
       specification's known limitations.
     - Specification, section 17
   * - R4
     - Above about 20 dB SNR the floor is set by the window's leakage (6.7
       times the noise at 30 dB), while section 6.3 called nf << 5 the
       noise power.
     - Minor
     - Section 6.3 says that the loading holds the leakage there.
     - Specification, section 6.3
   * - R5
     - Section 6.2 said "four adjacent bins" while its formula takes
       aligned groups, and section 17 still described the old floor.
     - Minor
     - Both corrected.
     - Specification, sections 6.2 and 17
