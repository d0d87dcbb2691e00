=========================================================
Run signoff_2: every level laid out on the repaired RTL
=========================================================

1. Run
======

A fresh clone of the repository was built into a new, empty build folder
(``make gds-lane views-lane``, then ``make gds-solver views-solver`` with
the top's synthesis, then ``make signoff-solver``). The run continues in
later sessions from the same folder, since the content stamps keep every
finished stage. Each level's stages run on four threads and its detailed
route on eight, as the flow pins them. The two detailed routes and a CI
run shared the machine for about an hour, so the stage times below are
longer than those of signoff_1 and say nothing of the flow's own speed.

The clone started from commit d29e337, the RTL before the repairs of
design review D10 to D12, and was brought forward before any stage that
the new commits touch had run:

=============  ========================================================
Commit         What happened to the run
=============  ========================================================
d29e337        Clone. The lane's synthesis to its detailed route.
61e17e4        Pulled with the lane's detailed route running (no layout
               script of the lane changed). The solver's build started
               and was stopped in its global placement when the window
               product was rewritten (fa5fa5e).
0dbc8de        The solver's build from synthesis, then the top's
               synthesis.
5096df0        Pulled before the solver's sign-off (vectors, documents
               and sign-off reasons only).
d81c371        The solver's outline held; the solver again from its
               floorplan, to its global route.
bede46a        The solver's mends back in its change order; the solver
               again from its tree to its sign-off, then the top from its
               floorplan on the solver's new views.
8dfd67f        Pulled before the top's detailed route (documents only).
               The detailed route of the top's first build was stopped
               in its sixth iteration (section 5.1).
dd04ce7        u_strip0's and u_strip_centre's beat registers kept apart
               (design review D13). The top's second build, from its
               synthesis (section 5.2).
43fd90d        Pulled before the second build's detailed route was run
               again from its global route (documents and pictures
               only). The lane's and the solver's sign-offs again
               (section 6).
=============  ========================================================

The top's second build ran in a copy of the build folder, which kept every
stamp, with the new checkout mounted at the first checkout's path until the
first build's route had stopped: the synthesised netlists name their
source files by absolute path, so a checkout elsewhere would have changed
every level's netlist text. The lane's and the solver's synthesis ran again
on the new RTL and wrote byte-identical netlists, so none of their later
stages ran again. The first checkout was then moved aside and the new one
put at its path.

The lane's netlist does not change with the repaired RTL. The include file
that now defines CMAC_COUNT leaves its logic as it was, and its synthesis
gives the same 29,957 cells as signoff_1, so its later stages rebuild the
database of signoff_1. Its detailed route gave the same violation counts
after each iteration (15,733, 2,773, 2,119, 232 and 10 after iterations 0
to 4).

2. Synthesis
============

The following table gives the flow's synthesis of each level, macros
included in the cell counts.

==========  ======  ==========  =========  =======================================
Level       Cells   Flip-flops  signoff_1  Change
==========  ======  ==========  =========  =======================================
srs_lane    29,957  8,938       29,957     none
srs_solver  29,227  3,159       27,734     window product, floor of group means
==========  ======  ==========  =========  =======================================

3. Solver
=========

3.1 First build, outline from synthesis
---------------------------------------

The solver's stages, in the flow's mode at SS unless named:

==============================  ===========  ===========  ============
Figure                          Global       Change on    Final
                                route        the wires
==============================  ===========  ===========  ============
Setup WNS                       0.0 ps       -5.5 ps      -8.1 ps
Hold WNS, SS / FF               +12.9 /      +11.4 /      +11.4 /
                                +10.1 ps     +4.6 ps      +3.4 ps
Nets over 110 ps                1            n/m          2
Port registers over 55.6 ps     28 (57.1)    n/m          n/m
==============================  ===========  ===========  ============

The detailed route ended with no violation after five iterations (6,681,
908, 386, 4 and 0) in 45 minutes. The change on the wires then moved 90
port registers onto the port clock nets, added 97 cells and routed 221
nets again, but its two detailed routes also changed the wires of 32,238
untouched nets, and setup fell from +6.9 ps on the routed database to
-8.1 ps. The final worst path runs from u_post.lag_half[1] to
factor_wdata[22] (SDFHx4 at the factor memory's data pins): the capture
clock arrives 222.5 ps after the root against 392.7 ps for the launch, and
the path carries about 180 ps of wire repeaters to the memory's edge. The
hold buffers after the tree take 1.55% of the cell area (1,012 cells). The
placed solver on its stretched outline, 60.00 x 207.36 um, with both SRAMs
against the north edge:

.. image:: signoff_2_solver_layout.png
   :width: 200px

.. image:: signoff_2_solver_congestion.png
   :width: 200px

The solver's sign-off (``make signoff-solver``, six cores, build/signoff/
srs_solver) ended with SIGNOFF FAIL, 26 checks passed and two failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 129 s
           fail setup/func/SS: -0.008082 ns (at least 0), u_post.lag_half[1]$_DFF_P_/QN
           to factor_wdata[22]$_DFF_P_/D; 1 of 6469 endpoints miss, by 0.008082 ns in all
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/max: 12442 (at most 12100)

Hold held at +4.4 ps, 16.4 mW, 4,705.2 um2 of cells. The floorplan derived
the solver's outline from its synthesis, so the window product's cells
stretched the die to 60.00 x 207.36 um, past the outline's goal of 11,750
to 12,100 um2 that the limits hold from the RTL freeze on.

3.2 Build on the held outline
-----------------------------

From commit d81c371 the solver's outline is held at 60.00 x 198.72 um
(flow/srs_solver/outline.tcl, specification section 19), as the lane's
is. The build restarted from the floorplan; synthesis kept its stamp
(29,225 cells, 3,159 flip-flops). The placed utilisation is 55.8% against
the target of 55% (floorplan check passed).

The first global route of this outline made the change order's two mends
on the global route's wires, as the lane does (commit d81c371). The 96
port registers beside the north edge were 62 ps after the mean arrival of
261.3 ps at SS; each cluster's new clock buffer stood 5 um from its tree
net, 45 to 66 um from the cluster, and the registers came out 40 to 50 ps
late, with 56 clock pins over 60 ps at TT (87.0 ps worst, a probe on the
stage's database with the global route's parasitics). Two probes on the
same database read 16 clock pins over 60 ps at TT (98.8 ps) with the
buffers moved to their clusters' centres, and 75 port registers over
55.6 ps (60.1 ps) with a second buffer at each centre. The mends were
therefore left to the change order on the routed wires again (commit
bede46a, flow/srs_solver/route_settings.tcl), which repairs setup towards
15 ps there in place of 0, since its detailed routes lost 15 ps in the
first build. The solver's stages from the tree on, in the flow's mode at
SS unless named:

==============================  ===========  ===========  ============
Figure                          Global       Routed       Final
                                route        database
==============================  ===========  ===========  ============
Setup WNS                       -0.2 ps      +12.8 ps     +16.3 ps
Hold WNS, SS / FF               +14.2 /      +9.1 /       n/m /
                                +10.0 ps     +5.1 ps      +10.0 ps
Nets over 110 ps                1            n/m          3
Port registers over 55.6 ps     93 (64.6)    n/m          n/m
==============================  ===========  ===========  ============

The routed database's figures are the change order's extraction before
its changes; the final hold at FF is that of the FF view. The detailed
route ended with no violation after five iterations (6,256, 728, 478, 7
and 0) in 39 minutes on eight threads. The change order moved 93 port
registers onto 7 new clock buffers at their clusters' centres (tree nets
up to 75.7 um away), added 103 cells and routed 229 nets again; its
detailed routes again changed the wires of 32,179 untouched nets, and
setup ended at +16.3 ps (+10.7 ps after its first round). It took 58
minutes. The final utilisation is 57.5% (6,535.9 um2 of cells, taps and
macros, fillers excluded, on a core of 11,367.9 um2), read from final.odb.
The views give setup +16.3 ps at SS, hold +10.0 ps at FF and +10.2 ps at
TT, and insertion delays of 219.2 ps at SS, 168.3 ps at TT and 140.4 ps
at FF. The placed solver on the held outline:

.. image:: signoff_2_solver_held_layout.png
   :width: 200px

.. image:: signoff_2_solver_held_congestion.png
   :width: 200px

The solver's sign-off (``make SIGNOFF_PART_JOBS=8 signoff-solver``, 25
minutes, build/signoff/srs_solver) ended with SIGNOFF PASS, 28 checks
passed, and its --record figures replace the solver's row in
runs/signoff.csv: setup +16.3 ps at SS, hold +4.1 ps, port skew 42.6 ps,
clock slew 38.6 ps, IR drop 0.339% on VSS and 0.283% on VDD (static, with
ideal supplies at the 37 pin shapes of each rail on M6), 16.45 mW, no DRC
marker judged (9,254 markers lie in 12 rules that stock blocks break too,
and the command does not judge them), mutants 86.7% and 85.0% in control
logic on the design's own bench, with survivors 12, 15, 16 and 21 of all
and 97, 99 and 101 of control. The lock check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 121 s
   PASS  clocks       10 of 10 items passed, 423 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS srs_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench runs took 64 s in all, over the 40 s that the command advises.

4. Lane
=======

The lane's global route gave setup +1.3 ps at SS and hold +16.7 ps at SS
and +9.5 ps at FF, no overflow and no net over 110 ps. The hold buffers
after the tree take 2.66% of the cell area (1,942 cells). The detailed
route ended with no violation after the same eight iterations as in
signoff_1 (15,733, 2,773, 2,119, 232, 10, 4, 4 and 0), in 3 h 53 min
beside the solver's route and a CI run, against 2 h 19 min alone. The
views give the same figures as those of signoff_1:

==========  =============  ============  ============  =================
Level       Setup SS       Hold SS       Hold FF       Insertion SS / FF
==========  =============  ============  ============  =================
srs_lane    +18.2 ps       +1.7 ps       +3.4 ps       466.3 / 285.2 ps
srs_solver  -8.1 ps        +11.4 ps      -2.3 ps       231.6 / 147.3 ps
==========  =============  ============  ============  =================

Its final utilisation is 52.2% (21,875.9 um2 of cells, taps and macros,
fillers excluded, on a core of 41,943.7 um2), read from final.odb.
Before the lane's sign-off the lane was synthesised again on the present
RTL, and the netlist was byte-identical to that of the clone's first
commit (md5 91ec02a6), so no later stage of the lane ran again.

The lane's sign-off (``make signoff-lane`` with ten cores, 30 minutes,
build/signoff/srs_lane) ended with SIGNOFF PASS, 28 checks passed, and its
figures replace the lane's row in runs/signoff.csv: setup +11.1 ps, hold
+3.4 ps, 68.1 mW (the bench's activity, 68.13 mW in signoff_1), IR drop
0.468% on VSS and 0.464% on VDD, no DRC marker judged on the 89 windows
that the deck ran on, mutants 86.7% and 95.0% in control logic on the
design's own bench. The lock check passed (the locked limits are unchanged).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1669 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS srs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5. Top
======

5.1 First build
---------------

The top was synthesised (25,049 cells in the synthesis report, which
counts the partitions and the filter table as cells). Its first floorplan
stood on the solver's stretched view and was done again on the solver's
views from its held outline. The channels, read from the floorplan's
instance boxes, are 10.37 um between u_lane0 and u_lane1, 9.94 um between
u_lane1 and the centre column, 10.41 um between the centre column and
u_lane2 and 10.37 um between u_lane2 and u_lane3, with 11.47 um and 10.56
um between the row's ends and the west and east edges of the die; the
solver stands from y = 81.00 to 279.72 um under the filter table.

Stage times on four threads: global placement 38 minutes, detailed
placement 5, tree 26, global route 25. On the detailed placement the
densest 15 x 15 um window of the strip above y = 330 um holds 51.8% of
its area in cells (28.4% in registers), at (240, 345) um, against 86.1%
in signoff_1 before the strip bands' fix (a probe that sums the cell
area of each window). The placed top:

.. image:: signoff_2_recon_layout.png
   :width: 600px

.. image:: signoff_2_recon_congestion.png
   :width: 600px

The tree stage left 3,085 hold buffers (3.77% of 8,239 um2 of cell area)
and 2,659 group delay buffers. Its global route, in the flow's mode at SS
unless named (build/srs_recon/reports/7_global_route):

=================================  ==================  ==================
Figure                             signoff_1           signoff_2
=================================  ==================  ==================
Setup WNS / TNS                    -26.0 / -178.4 ps   -53.3 / -343.0 ps
Hold WNS, SS / FF                  +13.2 / +8.7 ps     +17.6 / +8.5 ps
Overflow                           0                   0
Nets over 110 ps                   112                 122
Clock pins over 60 ps, SS (worst)  59 (64.8 ps)        42 (63.2 ps)
Port registers from the mean       10.1 ps             10.9 ps
Lanes' lead, after alignment       493.6 to 500.0 ps   494.0 to 499.9 ps
Solver's lead                      n/m                 244.7 ps (254.2)
=================================  ==================  ==================

The worst path runs from u_framing.beat_count[7] to u_status.drop_count[14],
as in recon_route_10: an increment's carry chain of seven OR gates and
four wire buffers (about 170 ps) between the two units. Its launch clock
reads 1,168.1 ps and its capture clock 1,013.6 ps, with 86.6 ps of
reconvergence pessimism given back, so the clock costs the path 67.9 ps.
The constraints' derates (0.95 early, 1.05 late) on a tree of about
1,070 ps make about 107 ps of that apparent skew, and the pessimism given
back shows that the two registers share about 870 ps of the tree. A probe
that routed the database again from scratch, and read the arrivals as the
mean of early and late as sign-off does, put every clk register between
1,055.3 and 1,079.6 ps at the 0th and 99th percentiles (8,576 registers,
mean 1,070.9 ps), the launch register at 1,078.4 ps and the capture
register at 1,072.7 ps. That probe's ten worst
endpoints miss by 17.7 to 49.2 ps: u_status.drop_count[14] and [15],
u_readout.request_user[0] to [3], u_core_port_tree.copy[1] and [2].reset_q,
and u_scheduler.settings_applied[5] and [9]. On the global route's
database, u_framing's 26 cells stand at x = 209.7 to 285.2 um (median
277.8 um) and u_status's 49 at x = 24.5 to 281.4 um (median 37.1 um).
The path's gates run from x = 213 um east to 278 um and back west to
x = 28 um beside the capture register; its four wire buffers stand at
x = 120.4 to 245.4 um, and six of its seven OR gates at x = 30 to 46 um.
Why the path reads 29 ps worse than in
signoff_1 was not measured, since signoff_1's database is no longer at
hand.

Flat timing on this global route (``make flat-timing-routed``: the top's
parasitics estimated from its global route, the partitions' final
netlists with their extracted parasitics, so every figure is an
estimate):

============  ============  ==========  ===========================
Mode, corner  Setup clk     Hold clk    Partition pins over budget
============  ============  ==========  ===========================
func SS       -44.6 ps (6)  +10.0 ps    0
func FF       +237.3 ps     +3.4 ps     32 (u_solver 20, u_lane1 8,
                                        u_lane0 4)
shift SS      +5,020.6 ps   +13.1 ps    0
shift FF      +5,368.5 ps   +3.4 ps     131 (u_lane1 53, u_lane0 43,
                                        u_solver 20, u_lane3 15)
============  ============  ==========  ===========================

The six setup misses at SS are all between the top's own registers:
u_status.drop_count[14] and [15], u_core_port_tree.copy[1] and
[2].reset_q, u_lag_adder.pair23_re[38] and u_status.pass_count[14]. The
pins over budget at FF are on the hold side: the earliest arrival at the
solver's lag and settings inputs (from u_strip_centre) comes up to 9.8 ps
before the mean register clock arrival, which the budget takes as the
earliest allowed, and in shift mode the lanes' scan_in inputs up to 1.8 ps
before it, while hold at every timed endpoint holds. Flat timing takes
that mean over every flip-flop, the partitions' included (listed before
as a weakness of the check).

The first build's detailed route (``make gds-recon`` from 03:10, twelve
threads, alone on the machine) gave these counts, from the router's log
and its reports (reports/8_route/drc.rpt-N.rpt):

=========  ==========  ===========  ============  ================
Iteration  Violations  Elapsed      signoff_1     recon_route_7
=========  ==========  ===========  ============  ================
0          32,029      32.4 min     30,992        26,998
1          12,218      46.5 min     14,448        8,631
2          11,053      35.3 min     14,326        7,564
3          2,577       28.6 min     6,258         972
4          1,579       16 min       4,408         216
=========  ==========  ===========  ============  ================

After iteration 2, 4,100 of the 11,053 markers lay in x = 100 to 160 um,
y = 340 to 360 um: the strip above u_lane0's east end, the channel and
u_lane1's west end. That window holds 58.6% of its area in cells and 6.8
signal pins per um2, less than the window at x = 220 to 280 um (66.7%, 9.0
pins per um2), which had few markers, so cell density does not explain the
spot (a probe that sums the cells and pins of each window on the global
route's database). Of the 1,552 nets other than the supplies that the
markers there name, the probe found 1,300 by name in the database (it
missed the escaped bus names) and traced those that a wire buffer drives
back to the first gate ahead of the buffers: 251 of them carry the beat, 131 from u_strip1's beat
registers into u_strip_centre's and 120 from u_strip_centre's beat_out
registers into u_strip2. Synthesis had merged u_strip0's beat registers (beat_info_q and
beat_data_q, 265 bits) with u_strip_centre's beat_out registers, which
register the same beat: the netlist has no u_strip0.beat_data_q. The
merged copy drove u_lane0's est_data inputs and stood in u_lane0's band
of the strip (154 of its 256 data registers at x < 50 um, the rest below
x = 150 um), so that its nets ran west to it from u_strip1's beat
registers (mostly at x = 150 to 200 um) and east from it to u_strip2's
(x = 350 to 400 um). The route was stopped in its sixth iteration
(06:04) once the second build, with the registers kept apart (design review
D13), had reached its global route; no routed database of the first build
was written.

5.2 Second build, beat registers kept apart
-------------------------------------------

On commit dd04ce7 the top's synthesis gives 25,589 cells (25,049 before):
u_strip0 keeps its 265 beat registers. The build ran from the synthesis to
the global route on the same partitions' views, beside the first build's
route (stage times on four threads: global placement 14 minutes, tree 13,
global route 10). Its global route, in the flow's mode at SS unless named
(build/srs_recon/reports/7_global_route):

=================================  ==================  ==================
Figure                             First build         Second build
=================================  ==================  ==================
Setup WNS / TNS                    -53.3 / -343.0 ps   -6.8 / -19.5 ps
Hold WNS, SS / FF                  +17.6 / +8.5 ps     +14.7 / +8.7 ps
Overflow                           0                   0
Nets over 110 ps / over 100 ps     122 / 271           84 / 185
Clock pins over 60 ps, SS (worst)  42 (63.2 ps)        23 (64.4 ps)
Port registers from the mean       10.9 ps             11.6 ps
=================================  ==================  ==================

The worst setup path now runs from u_strip0.status_lag_im[7] into
u_lag_adder.pair01_im[31] (-6.8 ps). On the detailed placement the
densest 15 x 15 um window of the strip holds 55.3% of its area in cells
(28.6% in registers), at (360, 345) um, by the same probe as in 5.1. The
placed top (``make images-recon``):

.. image:: signoff_2_recon2_layout.png
   :width: 600px

.. image:: signoff_2_recon2_congestion.png
   :width: 600px

Flat timing on this global route (``make flat-timing-routed``, estimates
as in 5.1):

============  ============  ============  ===========================
Mode, corner  Setup clk     Hold clk      Partition pins over budget
============  ============  ============  ===========================
func SS       +0.8 ps       +6.5 ps       0
func FF       +240.8 ps     -1.8 ps (10)  5 (u_solver)
shift SS      +5,009.6 ps   +10.1 ps      0
shift FF      +5,369.0 ps   +3.4 ps       6 (u_solver)
============  ============  ============  ===========================

The ten hold misses at func FF (-6.7 ps in all) are u_est_skid's
registers: nine of spare_data_q, each behind its s_axis_est_tdata port
through a hold buffer, an input buffer and a second hold buffer, and
out_valid_q. The top's own timing holds them (+8.7 ps at FF); flat timing
takes the ports' budgets from the mean clock arrival over every
flip-flop, the partitions' included (the weakness listed in 5.1). The
solver pins over budget are on the hold side: ctl_user[0] to [2],
lag_index[0] and lag_valid in func, and lag_index[1] too in shift, driven
by u_strip2.first_field and u_strip_centre's solver registers up to 1.9
ps (func) and 2.5 ps (shift) before the mean.

The second build's detailed route (``make gds-recon``, twelve threads)
ran twice from the same global route. The first attempt started at 06:05,
with a CI run at low priority beside it until 06:46, and was stopped at
08:40 in its fifth iteration; it wrote no routed database. The second
attempt started at 10:22, with the lane's and then the solver's sign-off
on three cores beside it at nice 10 (section 6). It gave the same marker
counts as the first attempt at every iteration that both reached, since
the router repeats at a fixed thread count. The counts, against the first
build's, with the markers in the first build's spot (x = 100 to 160 um,
y = 340 to 360 um) counted apart for the first attempt:

=========  =====================  =====================  ==================
Iteration  Second build (spot)    First build (spot)     Ended (2nd attempt)
=========  =====================  =====================  ==================
0          29,302 (n/r)           32,029 (n/r)           n/r
1          9,993 (2,043)          12,218 (4,399)         11:40
2          8,973 (2,057)          11,053 (4,100)         12:11
3          1,695 (652)            2,577 (1,822)          12:31
4          703                    1,579                  12:46
5          412                    n/r                    13:00
6          302                    n/r                    13:12
7          276                    n/r                    13:25
8          233                    n/r                    13:35
9          136                    n/r                    13:43
10         85                     n/r                    13:50
11         66                     n/r                    14:02
12         53                     n/r                    14:10
13         53                     n/r                    14:19
14         7                      n/r                    14:36
15         7                      n/r                    14:39
16         5                      n/r                    14:54
=========  =====================  =====================  ==================

The router writes no count after iteration 0 to a report (n/r); its log
is buffered and had not been written out. The count was five after
iterations 16 to 18 and three from iteration 19 to iteration 34, the last that ended. The three
last markers lie in one spot of the strip on M3 (x = 120.2 to 120.3 um,
y = 346.4 to 349.1 um): a spacing marker between VDD and the clock net
clknet_0_u_strip0.chain_clk_leaf2, a short between VDD and net27804, and
a spacing marker between VSS and net32614. The router's end iteration is
its default (64). At 15:54, after iteration 34, the route was stopped
before that end, and wrote no routed database. Since the count did not
fall in the last 16 iterations, the top's route needs a fixed end
iteration and a change order on the routed database that mends the last
markers; neither is in the flow yet.

6. Partitions signed off again
==============================

Design review D13 touches only the top's RTL files, none of the files
that the lane's or the solver's design lists, and their synthesis on it
wrote byte-identical netlists, so no stage of either level ran again. The
sign-off stamps of both levels count every committed RTL, bench and
sign-off file, so ``make signoff-lane`` and ``make signoff-solver`` ran
the sign-off command again on commit 43fd90d, on three cores each
(SIGNOFF_PART_JOBS=3), one after the other, beside the top's detailed
route:

==========  ===========================  ======================================
Level       Result                       Figures
==========  ===========================  ======================================
srs_lane    SIGNOFF PASS (28 checks)     setup +11.1 ps, hold +3.4 ps, 68.1 mW,
                                         7,329 um2 of cells; its last check
                                         (mutants) ended 4,995 s into the run
srs_solver  SIGNOFF PASS (28 checks)     setup +16.3 ps, hold +4.1 ps, 16.45 mW,
                                         4,707 um2 of cells; its last check
                                         (mutants) ended 1,837 s into the run
==========  ===========================  ======================================

The command wrote their figures to runs/signoff.csv again (--record), and
they equal the figures of their earlier sign-off runs in this run, so
the file did not change. Among the lane's notes, its bench runs took 61 s
against the 40 s over which the command calls gatesim and mutants slow.

7. Not yet run
==============

The end of the top's detailed route, its change order of
threshold-voltage swaps, its final database, GDS and sign-off; flat timing,
the target check and the scan flush on the final netlists; and the change
orders of every level. The build folder keeps every stage's stamp up to
the second build's global route, and the lane's and the solver's sign-off
stamps on commit 43fd90d.
