============================================================
Run recon_route_6: srs_recon on the lane's routed views
============================================================

1. Run
======

The top was built in the main build folder from its synthesis through
floorplan, power grid, placement, clock tree, global route and detailed
route (``make route-recon``), on the routed timing views and LEF of
lane_route_5 (written one corner a session from its final database) and
on the solver's views of eco_2, whose finish stage was rerun first with
the finish script of commit 71c0ffa (its final netlist had no net that
shares a name with an instance, so nothing in it changed, and its views
were written again). Flow and RTL are those of commit 39c0d06. Every
stage ran on four threads but the detailed route, which ran on twelve
(the count is now fixed per level, commit 93541c6).

The lane's views then changed after this run had read them: the lane
now finishes from a change order of threshold-voltage swaps (lane_eco_4),
which moved the clock-to-output arcs of its CSI data outputs by about
7 ps at SS and 2 ps at FF. This run's databases therefore stand for the
lane of lane_route_5, and the make stamps of the top no longer match the
lane's views: the next ``make`` of the top starts again from its
floorplan.

2. Clock tree and global route
==============================

Reports 6_cts and 7_global_route, flow mode, SS unless named:

=====================================  =================  =================
Figure                                 recon_route_5 (1)  recon_route_6
=====================================  =================  =================
Setup WNS after the tree               -8.1 ps            +1.6 ps
Hold WNS after the tree, FF            n/r                +10.0 ps
Hold buffers after the tree            2,640              1,541
Setup WNS / TNS before repair, global  n/r                -116.2 /
route                                                     -744.0 ps
Setup WNS / TNS, global route          -66.8 /            -26.9 /
                                       -273.8 ps          -136.9 ps
Hold WNS, SS / FF                      -3.8 / -15.3 ps    +5.9 / -1.7 ps
Overflow                               0 (29 extra        0 (28 extra
                                       iterations)        iterations)
Nets over 110 ps / over 100 ps         304 / n/r          295 / 421
Clock pins over 60 ps (worst)          63 (129.6 ps)      82 (229.2 ps)
Port registers over 55.6 ps from the   1 (58.2 ps)        30 (96.2 ps) of
mean                                                      880
Hold cells, global route               3,195, 4.04%       278.5 um2, 3.57%
                                                          of 7,793.2 um2
=====================================  =================  =================

(1) Build 2 of the trial on lane views estimated from lane_route_5's
global route. n/r: not recorded.

The lanes' clock pins after the tree, against the mean register arrival
of the top's clock (958.9 ps at SS; reports/6_cts/clock.txt): u_lane0
532.5 ps (426.3 ps ahead), u_lane1 506.7 (452.2), u_lane2 489.5 (469.4),
u_lane3 487.3 (471.6), u_solver 743.1 (215.8). The lane's insertion is
470.9 ps at SS, so u_lane0 is fed 44.6 ps late on the tree stage's
estimate, more than the 30 ps of design review B1; the flat timing below
reads the registers as routed.

Stage times: global placement 17 min, placement 5 min, tree 23 min,
global route 40 min (its first route 16 min).

Worst paths on the global route: u_readout.request_user into
u_scheduler.settings_applied (-26.9 ps at SS, through a hold delay cell
of 127.7 ps at the launch and wire buffers across the strip), and
u_lane2's lag outputs into u_strip2.status_lag_im (-1.7 ps of hold at FF).

The share of the rows taken by cells in 4 um bands above the partitions'
north edges is that of recon_route_5 (0.36, 0.55, 0.43, 0.30, 0.12, then
0.04 and less from 20 um up); the global route used M2 to M4 at 16% to
19% over the whole die, M5 at 8%, M6 at 16% and M7 at 1.3%.

3. Flat timing on the global route
==================================

``make flat-timing-routed``: the top's netlist and parasitics of this
global route, with the final netlists and extracted SPEF of lane_route_5
(before its change order) and of the solver (eco_2):

==========  ===================  ==================  ==========================
Run         Setup WNS / TNS      Hold WNS            Partition pins over budget
==========  ===================  ==================  ==========================
func SS     -34.6 / -441.2 ps    -1.8 ps (1 end)     278 (estimate)
func FF     +256.8 ps            -5.4 / -330.8 ps    394 (estimate)
                                 (193 endpoints)
shift SS    +3,571.2 ps          0.0 ps              267 (estimate)
shift FF    +4,134.8 ps          -5.4 / -330.8 ps    414 (estimate)
                                 (193 endpoints)
==========  ===================  ==================  ==========================

The setup miss at SS is the lane's own (u_lags.stage1_re, as in
lane_route_5, in the copies), and the 193 hold misses at FF are the
lanes' own too: each copy's hop-buffer SRAM data inputs, -5.4 ps as in
the lane alone. Both are mended in the lane by lane_eco_4. The lanes'
registers read 958.0 to 1,030.1 ps at SS (u_lane2 to u_lane0), the
solver's 959.3 ps. The counts of partition pins over budget compare the
outside delays with the budgets of the partitions' constraints; the top's
parasitics are estimates from its global route, so they are marked so,
and every run fails on them (the target exits with an error). The hold
miss of 1.8 ps at SS is u_lane3's input from the top.

4. Detailed route
=================

``make route-recon`` on twelve threads, from build/srs_recon/logs/8_route.log:

=========  ===========  ========
Iteration  Violations   Elapsed
=========  ===========  ========
0          23,752       25.1 min
1          6,709        33.8 min
2          5,078        22.9 min
3          323          14.5 min
4          28           6.3 min
5          25           2.7 min
6          24           2.9 min
7          24           2.9 min
8          0            12.0 min
=========  ===========  ========

The route ended clean after its ninth iteration, 2 h 3 min in all, with
936,343 um of wire; the router held 11 to 16 GB and peaked at 27.6 GB in
its last iteration. After iteration 0 most violations lay on M2 to M4
(end-of-line keep-out 3,627 on M2, shorts 3,344 on M2 and 1,669 on M4,
spacing 1,408 on M3), as in recon_route_3, whose route on eight threads
still had 1,804 violations after six iterations and two hours. After
iteration 3 the 323 left were spread over M2 to M4 and V3.

5. Finish and GDS
=================

``make gds-recon`` with the routed database held (``-o``, since the
lane's views had changed since the floorplan, section 1): fill, final
netlist and extracted parasitics in 4 min, the GDS with both partitions'
layouts merged in 2 min. The finish stage's report (reports/final), on
the extracted wires, with the lane's views after lane_eco_4:

======================  ==============================
Figure                  recon_route_6, final
======================  ==============================
Setup WNS / TNS, SS     -83.3 / -1,612.8 ps
Hold WNS / TNS, SS      -8.6 / -36.4 ps
Hold WNS / TNS, FF      -10.1 / -170.0 ps
Nets over 110 ps        664 (295 on the global route)
Nets over 100 ps        1,062
======================  ==============================

Worst setup endpoints: u_scheduler.settings_applied (-83.3 ps, from
u_settings_cdc.rx_valid, the path of recon_route_5), u_strip2's select
copies (-66.6 ps), the estimate skid's spare and output data registers
on the s_axis_est_tdata port paths (-63.7 ps), u_lag_adder.pair01_re
(-39.5 ps). Worst hold at FF: u_est_skid.out_data_q[242] into
u_strip1.beat_data_q[242] (-10.1 ps). The wires as routed are slower than
the global route's estimate: setup lost 56.4 ps and the nets over 110 ps
more than doubled.

6. Change-order trial
=====================

The threshold-voltage change order (scripts/flow_vt_eco.tcl, as committed
for the lane) was run on a copy of this run's routed database in a
scratch build, to see how far swaps alone take the top. Its own
extraction read setup -83.3 ps at SS and hold -11.6 ps at FF before it.
It made 680 swaps (347 hold buffers, 108 input buffers, 36 wire buffers
and the rest logic, all towards faster flavours) and reached setup
+1.2 ps at SS; hold at FF stayed at -11.6 ps: the stage found only 2
cells on those paths that it could slow under its rules (not analysed
further). The top does not
finish from it yet: its hold misses need buffers, and so a change order
that reroutes.

7. Flat timing on the final netlists
====================================

``make flat-timing`` (shift mode with ``make -k``, since the target stops
at the first failing run), with each level's final netlist and extracted
parasitics: the lane after lane_eco_4, the solver of eco_2 and this run's
top. build/flat_timing/final/RUN/summary.txt:

==========  ===================  ==================  ==========================
Run         Setup WNS / TNS      Hold WNS / TNS      Partition pins over budget
==========  ===================  ==================  ==========================
func SS     -83.3 / -1,449.2 ps  -8.6 / -31.1 ps     349
            (75 endpoints)       (10 endpoints)
func FF     +273.1 ps            -14.9 / -406.6 ps   436
                                 (86 endpoints)
shift SS    +3,350.9 ps          -8.6 / -28.0 ps     332
                                 (9 endpoints)
shift FF    +3,936.8 ps          -6.2 / -23.5 ps     440
                                 (10 endpoints)
==========  ===================  ==================  ==========================

Every run fails. The setup misses are the top's own (section 5); the
lanes' own misses of lane_route_5 are gone. The partitions' pins at SS in
func mode: the solver's inputs have -34.8 ps of setup slack, u_lane2's
and u_lane1's inputs -5.9 and -3.1 ps of hold; at FF u_lane2's inputs
-4.4 ps and u_lane1's -1.3 ps of hold. The lanes' registers are clocked
918.3 to 1,005.0 ps at SS, the solver's 926.5 ps.

8. Sign-off
===========

First full run, ``signoff run signoff/srs_recon.toml`` on 8 jobs from
01:25, build/signoff/srs_recon. Checks reported before it was stopped:

- pass: size, design, bench, coverage, mutants; equiv, rtl, gatesim,
  placement, grid, antenna and lvs passed their items and failed only
  because their pending rows (from before the top was routed) had
  nothing left to cover, so those rows are removed;
- open: structure (13 constant outputs and 40 unread inputs not listed
  under [[allow]]), macros (the configuration names no lef, lib or gds
  for the hardened partitions), crossings (81 crossings in func mode and
  220 in shift mode with no [[crossing]] entry).

Its DRC had finished about 60 of the deck's 512 windows after 52 minutes,
so the run was stopped, and the checks that it had not reported were run
again without drc (``--only``, build/signoff/srs_recon_rest, from 02:17):

- pass (only the pending row failed): parasitics, corners;
- open: power and ir (the power corner TT has no Liberty view of the
  partitions, which are written at SS and FF only), electrical (slew
  over 160 ps on 187 to 192 pins, worst 2.118 ns at SS on wire38987/A),
  slack (setup -83.3 ps at SS, hold -10.1 ps at FF, -8.6 ps at SS);
- not reported when that run was stopped unfinished:
  routing, clocks, sdc, constrained, exceptions, levels, goals, record.

Every item that fails or was not judged stands in signoff/pending with
its figure and cause. DRC of the top has not been judged yet.

9. Targets that sign-off does not measure
=========================================

``scripts/check_targets.py --stage final`` on the three final databases
(build/check_targets/final_s9, 174 s), with the lane's and the solver's
sign-off reports and the top's report of the run without drc, which was
stopped before it wrote one:

=====================  ================  ================  ================
Target                 srs_lane          srs_solver        srs_recon
=====================  ================  ================  ================
Hold buffers, under    2.39% (1,762)     1.45% (886)       3.57% (2,792)
5% of cell area
SLVT, at most 25%      3.6%              5.4%              3.3%
Nets over 110 ps, SS   79                4                 664
IR drop, VDD / VSS     0.466% / 0.423%   0.262% / 0.339%   cannot run
=====================  ================  ================  ================

The check fails on three items: the top's drop and the two sums of a
partition's drop with the top's, since the top's sign-off report does not
exist. The constraints set no clock-path transition limit, so the
clock-path slew item measures nothing at any level (skipped, as the
script reports). The scan flush of the final netlists
(``make scan-flush-final``) was not run for this record.

10. Complete sign-off
=====================

The configuration was completed before this run: the partitions' [[macro]]
entries name their routed LEF, final GDS and the Liberty views of each
corner (SS, FF, and a new TT view written in its own session for the
power corner), the top's constant outputs and unread inputs are listed
under [[allow]] with the interface's reasons, and the clock-domain
crossings under [[crossing]]. The top's GDS was streamed again from its
final DEF with the lane's layout of lane_eco_4 merged in (the layout of
section 5 held lane_route_5's). Sign-off then ran in two parts, so that
the DRC deck had eight jobs of its own: ``--only drc`` in
build/signoff/srs_recon_drc, and every other check on four jobs in
build/signoff/srs_recon_rest (1 h 40 min).

DRC passed (build/signoff/srs_recon_drc, 2 h 22 min on eight jobs): the
deck ran on 512 of the die's 2,560 windows, the sign-off command's drawn
sample, and found nothing in the rules that it judges; 189,361 markers lie
in 15 rules that stock blocks break too, which it does not judge. The
only failing item was the stale pending row, now removed.

Results of the run without drc (report.json of srs_recon_rest):

===================  =====  ======================================================
Check                Items  Result
===================  =====  ======================================================
lock, size, design,  all    pass
bench, coverage,
mutants, gatesim,
equiv, rtl,
structure,
placement, grid,
lvs, corners,
parasitics
crossings            6/7    pass but for its stale pending row: 2 reset, 6
                            synchroniser and 73 qualified crossings; the lane's
                            CMAC count (a tie inside the lane, with no arc in
                            its view) listed as static
macros               15/16  pass but for its stale pending row
routing              6/7    pass but for its stale pending row
power                4/5    pass but for its stale pending row: 308.9 mW, each
                            lane at the 68.4 mW and the solver at the 16.2 mW of
                            its own run
ir                   2/3    pass but for its stale pending row (0.832% on VDD
                            and on VSS, scripts/check_targets.py)
sdc, constrained,    all    pass but for their stale pending rows
exceptions, goals
slack                29/36  setup -83.3 ps at SS (17 endpoints); hold -10.1 ps
                            at FF (24), -8.6 ps at SS, -5.6 ps at TT, in both
                            modes
clocks               11/16  port skew: 43 of 810 port registers over 55.6 ps at
                            SS (worst 66.4 ps), 4 at TT and FF; clock slew at TT
                            over 60 ps on 30 register clock pins (worst 175.0 ps,
                            on the flow's port-register clock nets)
electrical           7/13   slew over 160 ps on 188 to 197 pins in every mode
                            and corner, worst 2.118 ns at SS
levels               0/2    the lane's and the solver's reports predate a change
                            to two RTL files of the top alone, made while this
                            run was under way (recon_route_7.rst)
record               0/1    no row for the top in runs/signoff.csv
===================  =====  ======================================================

Of the 197 pins over 160 ps at SS, 183 lie on nets between the west edge
and the partitions, traced by their start points: 126 from scan_in, 18
from scan_en, and 39 from the lanes' and the solver's outputs, 35 of which
reach the west edge, where only scan outputs leave. The
scan ports stood along u_lane0's whole west side, and no horizontal wire
of the top may cross a partition, so each such net ran up the 10 um
channel to the strip, on M2 and M3. net38960, from scan_in[66] at
y = 166 um, has 132.6 um of M2 and 331.9 um of M3 between two wire
buffers 133 um apart, and 96 fF; repair places its buffers on the straight
line between them, over u_lane0, and legalisation left them at the ends.
The other 14 reach 162 to 189 ps on nets along the strip's south edge.
recon_route_7 moves the scan ports below the strip.

The lane and the solver were then signed off again on the current RTL,
each in a whole run (SIGNOFF PASS srs_lane, 29 checks, and SIGNOFF PASS
srs_solver, 29 checks, with their figures within the rows of
runs/signoff.csv), and the check levels of the top, run alone, passes
(build/signoff/srs_recon_levels); its pending row is removed.

scripts/check_targets.py on the final databases with this run's report
(build/check_targets/final_s10) passes every item: hold buffers 2.39%,
1.45% and 3.57% of cell area, SLVT 3.6%, 5.4% and 3.3%, IR drop of the top
0.832%, and the sums of a partition's drop and the top's at most 1.298%
(lane and top, VDD). The clock-path slew item measures nothing, since no
SDC limits it.

``scripts/scan_flush.py`` on the hand-off netlists (``make
scan-flush-final``, now reading each level's final.v): the lane's 16
chains, the solver's 8, and the top's 88 chains of 219 to 559 flip-flops
with the partitions' chains in place each pass from all-zero, all-one and
random starts (build/scan/final_LEVEL).
