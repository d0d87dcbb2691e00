# srs_recon: wideband SRS channel reconstructor

srs_recon smooths the least-squares channel estimates of sounding reference
signals and keeps a wideband estimate of 16 users over 256 resource blocks and
32 antennas, for reciprocity beamforming. Four lane partitions (srs_lane) hold
the hop buffers and estimate stores and run the autocorrelation and Wiener
filter passes, one solver partition (srs_solver) turns the lags into filters
by Cholesky factorisation, and the top (srs_recon) holds the filter table, the
hop scheduler, the stream ports and the AHB-Lite registers. The block is
implemented in ASAP7 at 900 MHz with 43 SRAM macros.

![Placed top level](runs/signoff_2_recon2_layout.png)

The picture shows the placed top on the present RTL and floorplan (run
signoff_2, the top's second build): the four lanes and the centre column with the filter table over
the solver in one row, and the top's own cells in the strip along the north
edge and in the centre column around the filter table. The channels beside
the partitions have no cell rows.

The block is not signed off. Three RTL defects were repaired after the last
layout runs (design review D10 to D12): CONFIG read 2 after hresetn, a
pending settings image held every readout, and the solved filters did not
smooth. The layout figures in the table below that come from runs before
signoff_2 were measured on the RTL before those repairs (commit d29e337 and
earlier). Run signoff_2 lays every level out again on the present RTL. Its
first build of the top called for one more change, which touches only the
top: synthesis had merged two strips' beat registers into one copy, whose
nets crossed the strip (design review D13). The open items of the earlier
layouts are listed in signoff/pending.

## Targets and measured results

The following table holds the statement of work's targets against what has
been measured so far. Runs are listed in runs/table.rst. Placement figures
are at the SS corner with ideal clocks, before the clock tree and routing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, placed | 1.111 ns, WNS >= -55 ps in this phase | WNS -20.6 ps | lane_place_3 |
| Core clock, solver, placed | 1.111 ns, WNS >= -55 ps in this phase | WNS -4.7 ps | solver_place_3 |
| Core clock, top, placed | 1.111 ns, WNS >= -55 ps in this phase | WNS +2.6 ps in func (estimate on placed abstracts) | recon_place_2 |
| Die aspect | about 1.6:1 | 632.88 x 395.28 um (250,165 um2), 1.601 (specification, section 19), built again in signoff_2 | recon_route_4, signoff_2 |
| Top channels | at most 12 um | 9.94 to 10.41 um between the partitions and 11.47 and 10.56 um at the west and east ends of the row, on the present floorplan | signoff_2 (top floorplan) |
| User-hop period x CMAC_COUNT | at most 5,200 cycles | 4,913 x 1 | bench test=workload |
| CMAC_COUNT | lane nearest 21,000 cells | 1 (29,773 cells; 37,146 at 2) | synth_cmac |
| Lane cells | 42,000 planned (1.5x allowed) | 29,947 synthesised | recon_route_8 |
| Solver cells | 40,000 planned | 29,225 synthesised on the present RTL (27,732 before the window product) | signoff_2 |
| Top own cells | 24,000 planned (1.5x allowed) | 24,956 synthesised (specification, section 16) | recon_route_9 |
| Lane utilisation | 52% | 50.6% placed, present floorplan | lane_route_6 |
| Solver utilisation | 55% | 53.6% placed | solver_place_3 |
| Solve time | at most 1,500 cycles | 1,063 cycles | tb/unit/srs_solver_tb.v |
| Solved filters | no worse than the default interpolator (specification, section 17) | four paths of delay spread 0.1 cycle per RB at 10 dB SNR: hops filtered with solved taps at -16.42 and -16.55 dB (user 3) and -15.87 and -15.64 dB (user 11) against -13.70, -13.75, -13.24 and -13.12 dB with the default taps; the same through the reference model on six more channels (-14.8 to -16.4 dB) | bench test=smoothing |
| CONFIG after either reset | CMAC_COUNT on every read (interface specification, section 3) | 1 on all 24 reads after hresetn, with rst_n high and held low; 3 when built at CMAC_COUNT 3 | bench test=reset_fabric, make bench-cmac3 |
| Readout during a pass of another user | not held by a settings change or hresetn (specification, section 9) | first beat 23 cycles after the request after each of four settings writes and an hresetn (the bench's bound is 40 cycles) | bench test=csi_order |
| Reciprocal square root turn | at most 8 cycles | 6 cycles to the file, proved within 8 | formal/srs_rsqrt_latency.sby |
| Mutants, every level | 85% and 70% | pass at every level on the present RTL (CI on commit 5096df0): lane 26 of 30 (86.7%) and 19 of 20 in control logic, solver 26 of 30 and 17 of 20, top 29 of 30 and 17 of 20, each on the design's own bench; the top's four survivors (17, 94, 105, 108) are proved by SBY to change no port or register under the documented input rules (make formal-mutants, which passes on commit 5096df0) | mutants_2, mutants_4, mutants_5, CI |
| Coverage, every level | 90% lines and branches | 100% lines, at least 99.8% branches on the present RTL (CI on commit 5096df0) | coverage_1, CI |
| Solver, routed and signed off in every mode | every check | SIGNOFF PASS on the present RTL (28 checks) after the change order on its routed wires: setup +16.3 ps, hold +4.1 ps, port skew 42.6 ps, clock slew 38.6 ps, no DRC marker judged, IR 0.339%, 16.45 mW | signoff_2 |
| Solver utilisation, final | 55% | 57.5% on the held outline (60.00 x 198.72 um), 2.5 points over; placed 55.8% | signoff_2 |
| Lane, routed and signed off in every mode | every check | on the previous floorplan, superseded by signoff_1: SIGNOFF PASS (29 checks) after a change order of 101 threshold-voltage swaps on the routed database, with no wire changed: setup +3.8 ps at SS, hold +1.5 ps at FF, DRC 0 (sign-off drc on its drawn windows), IR 0.47%, 68.4 mW, mutants pass (86.7% on the lane's own bench); routed clean before it (0 router violations after 16 iterations, 4 h 42 min on 8 threads); its row in runs/signoff.csv written by the sign-off command | lane_route_5, lane_eco_4 |
| Lane utilisation, final | 52% | 52.2% on the present floorplan (127.44 x 337.00 um) | signoff_2 |
| Die area, lane and solver | held as goals from here | lane 127.44 x 337.00 um (42,947 um2, derived from lane_route_3's final figures and built from lane_route_4 on), solver 60.00 x 198.72 um (11,923 um2) | lane_route_4, solver_route_2 |
| Hold-buffer area, SLVT share and IR drop on the final databases | hold buffers under 5% of cell area, SLVT at most 25%, IR drop of a partition and the top together at most 3% | hold buffers lane 2.39%, solver 1.45%, top 10.40%, over the target, from a hold repair towards 25 ps on the top's global route (signoff/pending); SLVT 3.6%, 5.4%, 3.1%; IR drop lane 0.466%, solver 0.339%, top 0.832%, largest sum 1.298% (lane and top, VDD); every other item passes | recon_route_7 (check_targets final_s11) |
| Top clock tree | partitions clocked within 30 ps of the top (design review B1) | timed and balanced on a global route: lanes' leads 374 to 417 ps against 408 ps (u_lane2 34 ps late), solver 217 ps against 220 ps; clock-gate groups' means 937 to 955 ps at SS; 6.0% hold buffers | recon_route_3 |
| Top routed | statement of work, section 3 | routed clean on the lane's routed views (0 router violations after 9 iterations, 2 h 3 min on 12 threads) and streamed to GDS; on the extracted wires setup -83.3 ps at SS (u_scheduler.settings_applied), hold -10.1 ps at FF, 664 nets over 110 ps; complete sign-off run: DRC passes on the drawn windows, and so do LVS, the logic, function, crossings, power (308.9 mW), IR (0.832%), routing and the constraint checks; open: slack, slew (197 pins over 160 ps, 183 of them on scan nets up the west channel), port skew (43 of 810 port registers over 55.6 ps at SS) and clock slew at TT (30 pins over 60 ps, worst 175 ps) (signoff/pending); levels passes after the partitions' sign-off was run again on the current RTL | recon_route_6 |
| Top rebuilt on the lane's final views | statement of work, section 3 | global route with the scan ports below the strip, hold repaired towards 25 ps and the merge chain's valid registers kept (design review D6): setup -32.4 ps, hold +26.0 ps at SS and +8.8 ps at FF, 176 nets over 110 ps, no overflow; routed clean (0 router violations after 9 iterations, 2 h 46 min on 12 threads), finished from 85 threshold-voltage swaps and streamed to GDS; sign-off run: DRC passes on the drawn windows, and so do LVS, the logic, function, crossings, power (309.5 mW), IR (0.832%), routing, levels and the constraint checks; open: setup -20.3 ps at SS (u_scheduler.settings_applied), hold -3.2 ps at FF, slew (82 pins over 160 ps, worst 871 ps, 64 of them on scan nets), port skew (14 of 810 port registers over 55.6 ps, worst 61.0 ps) and clock slew at TT (5 pins over 60 ps, worst 64.7 ps) (signoff/pending) | recon_route_7 |
| Flat timing, final databases | every mode and corner | func SS setup -43.3 ps (6 endpoints, u_strip3 into u_lane3 through wire buffers), func FF hold -3.2 ps (6), shift SS hold +7.7 ps, shift FF hold -0.4 ps (1); 136 to 209 partition pins over their budgets (signoff/pending) | recon_route_7 |
| Scan flush, final netlists | every chain shifts a pattern through | passes at every level: lane 16 chains, solver 8, top 88 chains of 219 to 559 flip-flops | recon_route_7 |
| Top without cell rows beside the partitions | statement of work, section 3 | three builds to the global route, no overflow: no scan net among the nets over 110 ps (83 in build 3, against 176 in recon_route_7); hold repaired towards 10 ps with 336 hold buffers on the global route (4,799 towards 25 ps); setup -66.9 ps at SS in build 3, on a path whose launch clock arrives 144 ps after its capture clock within the tree's ungated registers; not yet routed | recon_route_8 |
| Top clock tree drawn for the strip | spread of the top's clock arrivals at SS within 50 ps (specification, section 13), partitions within 30 ps (design review B1) | a trunk along the strip and a 16-leaf tree of equal branches, clock gates cloned per leaf, groups balanced on the global route: every clk register clocked within 31.2 ps at SS on the global route of build 3 (the ungated registers spread by 100.5 ps in recon_route_8); lanes' leads 467.5 to 487.1 ps against 472.5 ps, the solver's 203.6 ps against 220.0 ps; two runs of the tree stage from one placement wrote identical databases; with the strips' command registers kept apart (design review D8) setup -21.1 ps and hold -0.9 ps at FF on the global route; flat timing at global route -11.4 ps setup, +6.6 ps hold, no partition pin over its setup budget and 271 over the hold side by up to 22.1 ps; not yet routed | recon_route_9 |
| Flat timing, top at global route | every mode and corner | func SS setup -34.6 ps and func FF hold -5.4 ps, both inside the lanes as in lane_route_5 before its change order; the top's own paths: hold -1.8 ps at SS into u_lane3; partitions' registers clocked 958.0 to 1,030.1 ps at SS | recon_route_6 |
| Change order, solver (second stepping) | hold uncertainty 10 ps, transition 110 ps, at most 4% of cells added or resized, setup WNS >= 0, hold >= 0, hold buffers under 10%, SLVT at most 25%, netlist equal to the base | SIGNOFF PASS (28 checks), its row in runs/signoff.csv written by the sign-off command: 21 buffers added and 1 cell resized (0.07%), none moved; setup +5.6 ps at SS, hold +1.2 ps at FF, no pin over 110 ps; equivalent to the base's final netlist; frozen ports, pins, pin order, outline, clock tree, logic and placement; hold buffers 1.45%, SLVT 5.4%; DRC 0, IR 0.339%, 16.2 mW | eco_3 |
| Change order, lane (second stepping) | as for the solver | not built: 378 buffers added and 16 cells resized (1.05%), none moved, hold +2.0 ps at FF on its global route; its detailed route was stopped in its first iteration (signoff/pending) | lane_eco_5 |
| Top tree finished on the global route | clock spread within 50 ps at SS, clock-pin slew within 60 ps at TT, partitions clocked within 30 ps of the top, flat timing in every mode and corner | fine passes on a fixed target; clock drivers over 65 ps at SS made larger; partition feeds trimmed by delay buffers and aligned again on the last global route (lanes within -3.9 to +7.8 ps of their lead); the partitions' view arcs derated by 0.92 for early paths (design review D9). Build 9 on its global route: setup -24.5 ps at SS (u_framing into u_status.drop_count), hold +8.1 ps at SS and +8.3 ps at FF, ungated clk registers within 35.3 ps and the worst gate's within 27.7 ps, no clock pin over 60 ps at TT (worst 58.6 ps), hold buffers 3.58%; flat timing func SS setup -19.3 ps on the top's own paths, hold +4.7 ps, no partition pin over budget; func FF hold -1.8 ps on input ports into u_est_skid, where flat timing takes the port budgets' mean over the partitions' flip-flops too, and 3 solver pins over budget; not yet routed | recon_route_10 |
| Complete make signoff of a clean checkout | SIGNOFF PASS at every level, then flat timing, targets and scan flush | in progress in one build folder (signoff_1): lane SIGNOFF PASS (27 checks) on its new floorplan, routed clean in 2 h 19 min (8 iterations, against 4 h 43 min): setup +11.1 ps, hold +3.4 ps, 68.1 mW, IR 0.468%; solver SIGNOFF PASS (27 checks) and its change order SIGNOFF PASS (28 checks, 14 buffers added, 0.05%); their rows in runs/signoff.csv written by the sign-off command; the top reached its global route on the new views (setup -26.0 ps, hold +8.7 ps at FF) and its detailed route was stopped at 4,408 markers, three quarters of them in one dense spot of the strip; the top's route and sign-off, the flat timing, the target check, the scan flush and the lane's and top's change orders are still to run | signoff_1 |
| Layout on the repaired RTL | SIGNOFF PASS at every level, then flat timing, targets and scan flush | lane SIGNOFF PASS (28 checks), its layout identical to signoff_1's: setup +11.1 ps, hold +3.4 ps, 68.1 mW, IR 0.468%; solver on its held outline (60.00 x 198.72 um) SIGNOFF PASS (28 checks), its row in runs/signoff.csv written by the sign-off command: setup +16.3 ps, hold +4.1 ps, port skew 42.6 ps, clock slew 38.6 ps, IR 0.339%, 16.45 mW, 57.5% final utilisation (its first build, on an outline derived from the grown synthesis, failed on setup by 8.1 ps and on the die-area goal); top's first build to its global route on these views: setup -53.3 ps at SS (u_framing.beat_count into u_status.drop_count), hold +8.5 ps at FF, no overflow, 122 nets over 110 ps; its detailed route stopped at 1,579 router markers after four iterations; the top's second build, with two strips' beat registers kept apart (design review D13), on its global route: setup -6.8 ps at SS, hold +8.7 ps at FF, no overflow, 84 nets over 110 ps, 23 clock pins over 60 ps at SS; flat timing there (estimate) func SS setup +0.8 ps and hold +6.5 ps, func FF hold -1.8 ps on ten u_est_skid registers behind the input ports, 5 and 6 solver pins over their hold budgets at FF in func and shift; its detailed route reached three router markers after iteration 19 and held them through iteration 34, where it was stopped, unfinished, with no routed database; the lane's and the solver's sign-offs run again on commit 43fd90d with the same figures; the top's sign-off, flat timing on final netlists, targets and scan flush not yet run | signoff_2 |

## State of the layout

The last layouts on the earlier RTL reached the following. The lane and the
solver were signed off (SIGNOFF PASS, their rows in runs/signoff.csv
written by the sign-off command), the lane on its present floorplan in run
signoff_1, routed clean in 2 h 19 min, and the solver's change order too
(eco_3). The top was routed clean and run through every sign-off check on
the lane's earlier views (recon_route_7), with setup, hold, slew, port skew
and clock slew open (signoff/pending). Its clock tree drawn for the strip
(recon_route_9, recon_route_10) and its rebuild on the partitions' present
views reached the global route in signoff_1 (setup -26.0 ps, hold +8.7 ps
at FF). That run's detailed route was stopped at 4,408 markers in one dense
spot of the strip, which the strip bands' fix thins at placement (densest
15 x 15 um from 86.1% to 52.8% of cell area, signoff_1, section 3). The
lane's change order held +2.0 ps at FF on its global route (lane_eco_6).

Run signoff_2 (runs/signoff_2.rst) lays every level out again on the
present RTL in a build folder of its own and resumes from its stamps. The
lane's netlist is unchanged by the repairs, and its layout repeats that of
signoff_1 exactly: routed clean after the same eight iterations, setup
+18.2 ps at SS and hold +3.4 ps at FF in its views. Its sign-off on the present RTL ends with
SIGNOFF PASS (28 checks, its row in runs/signoff.csv written by the
sign-off command): setup +11.1 ps, hold +3.4 ps, 68.1 mW, IR drop 0.468%,
mutants 86.7% on the design's own bench. The solver's first layout
failed its sign-off (setup -8.1 ps at SS, and a die of 12,442 um2 past the
outline goal of 12,100 um2, since the floorplan derived the outline from
the grown synthesis). Rebuilt on its outline held at 60.00 x 198.72 um,
the solver's sign-off ends with SIGNOFF PASS (28 checks, its row in
runs/signoff.csv written by the sign-off command): setup +16.3 ps, hold
+4.1 ps, port skew 42.6 ps, clock slew 38.6 ps, IR drop 0.339%, 16.45 mW,
mutants 86.7% on the design's own bench. Their sign-off runs were on
commit bede46a; the later change of design review D13 touches only the
top's RTL files, none of the files that the lane's or the solver's design
lists, and their synthesis on it wrote byte-identical netlists. Both
sign-offs ran again on commit 43fd90d and again end with SIGNOFF PASS (28
checks each), with the same figures. The top's
first build reached its global route on these views (setup -53.3 ps at
SS, hold +8.5 ps at FF, no overflow), and its detailed route was stopped
at 1,579 markers after four iterations: the early iterations piled up
markers where the merged beat registers' 512 nets crossed the strip. With
those registers kept apart, the top's second build reaches its global
route at setup -6.8 ps at SS and hold +8.7 ps at FF, with no overflow and
84 nets over 110 ps, and flat timing there (an estimate) holds setup at
SS (+0.8 ps). Its detailed route, run from that global route on twelve
threads, fell to three router markers after iteration 19 (the first
build had 2,577 after iteration 3) and held three through iteration 34,
all in one spot of the strip on M3 beside the supply nets. It was
stopped there, before the router's end iteration (64), and wrote no
routed database; the top's route is not finished and the top is not
signed off.

`make signoff` builds the lane and the solver side by side, signs them off
while the top builds, and records every level's sign-off in
runs/signoff.csv. `make handoff` writes the hand-off views of both
revisions (build/handoff/rev_a and rev_b); it has not been run, since no
revision is complete at every level. The second stepping's change order
(10 ps hold uncertainty, 110 ps transition) is a stage on each level's final
database, with its own sign-off configuration (signoff/LEVEL_eco.toml). The
top's change order places the partitions' change-order views, which make
writes ahead of it.

## RTL freeze

The RTL is frozen at commit 1012ba6 (specification, section 20). From then
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit message and in the design review table.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of all three levels, SRAM, clock-gate and synchroniser wrappers, macro models |
| tb/ | top-level testbench, partition benches, scan flush and four-state benches |
| model/ | bit-accurate reference model and vector generator |
| tests/cases/ | vectors written by the generator |
| flow/ | constraints by mode and the physical flow of every level |
| scripts/ | the project's own checks |
| formal/ | SBY proofs: the pivot's reciprocal latency, and the top's mutant survivors against patches that make each mutant |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review and integration notes for the SoC |
| runs/ | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
OpenSTA, OpenROAD-flow-scripts with the asap7 platform, Yosys, Verilator, Icarus
Verilog, SBY, KLayout, Python 3 and ImageMagick's `convert` (layout
pictures only).

## Test

    bash .ci/run

`.ci/run` calls `make ci`, which runs every check of continuous integration
as one job of a single parallel make (`make -j 12`). The jobs are listed in
the following table.

| Job | Input | Cores |
|---|---|---|
| Lane synthesis, floorplan, power grid and global placement, with the flow's checks on it (`ci-flow`) | RTL | 1 to 4 |
| Floorplan check and its faulty case, scan flush, faulty case of the target check, `signoff run --early` of the lane | lane global placement | 1 to 6 each |
| Synthesis of the solver and the top, with their `signoff run --early` | RTL | 1 to 4 each |
| `signoff run --only lock,design,bench,coverage,mutants`, one job a level | RTL and benches | top 7, lane 6, solver 4, at nice 10 |
| Model self-test, vectors check, four-state check and its faulty case | model and RTL | 1 each |

The lane's global placement alone takes 20 to 23 minutes (runs below),
which makes the lane's chain the longest, so the function checks run beside
it at a lower priority. CI takes the lane no further than global placement.
The floorplan check then judges the keep-outs by the rows that legalisation
may use, and the utilisation by its upper bound before repair and by a
projection with the flow's repair allowance (an estimate). The detailed
placement is still checked by `make check-floorplan-lane`.

The following table gives the measured times of CI on commit 740f012. Both
runs were confined to 8 of the 15 cores while other jobs loaded the
machine, so an idle machine will be faster. The earlier layout, which ran
the three syntheses in one slot and then the lane's detailed placement and
its checks one after another, took 68 min 53 s under the same conditions
(load average 17 to 36).

| Run | Time | Lane's global placement | Lane's chain ended | Load average of the machine | Result |
|---|---|---|---|---|---|
| 1 | 39 min 44 s | 22 min 37 s | 31 min 22 s | 18 to 41 | pass |
| 2 | 33 min 55 s | 20 min 2 s | 25 min 56 s | 9 to 40 | pass |

CI on commit bb389b6, on all 15 cores while one four-thread flow run
shared the machine, passed in 19 min 45 s (1,185 s, as .ci/run prints it),
and CI on commit 4268f76, on an idle machine, in 18 min 41 s (1,121 s).
CI on commit f3de245 passed in 27 min 53 s (1,673 s) while a global
route of the top and timing probes (six threads in all) shared the
machine. CI on commit c9d2f1a passed in 68 min (4,078 s, as a wrapper
timed it) at the lowest priority, beside the top's twelve-thread
detailed route and two sign-off runs: a load of 27 to 32 on the 15
cores, so the figure says nothing of CI's own time. CI on commit 385dab1
passed in 28 min 30 s (1,710 s) while a four-thread global placement of
the top shared the machine for most of it.
In both runs above the function checks ended last, because at the lower
priority they got the least of the shared cores. The lane's chain, which sets the
time when the cores are free, ended after 25 min 56 s in run 2.
