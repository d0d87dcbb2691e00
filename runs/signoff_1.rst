==========================================================
Run signoff_1: complete make signoff of a clean checkout
==========================================================

1. Run
======

A fresh clone of the repository was built into a new, empty build folder,
with the lane and the solver side by side (``make -j4 -k gds-lane
views-lane gds-solver views-solver``, then ``make signoff-lane``,
``make signoff-solver`` and ``make signoff-eco-solver``). The run is
continued in later sessions from the same folder: the content stamps
keep every finished stage, and a sign-off run leaves its stamp only on
SIGNOFF PASS. Each level's stages run on four threads and its detailed
route on eight, as the flow pins them.

The clone started from commit 12e28d7. It was brought forward twice
before the stages that the new commits touch had run to the end:

=============  ========================================================
Commit         What happened to the run
=============  ========================================================
12e28d7        Clone; synthesis, floorplan and grid of both levels.
02edecd        Global placement, stopped and its outputs removed, then
               restarted (views and layout scripts changed).
ea736f4        The tree stage's hook for a level's own tree finish: the
               lane and the solver redid their tree stage and what
               follows. Both tree stages wrote byte-identical databases
               to the first run (cmp), and the solver's global route
               too. The solver's detailed route, 15 minutes in, and the
               lane's global route were stopped and run again.
2cdfa5c        Pulled after the lane's views were written; it changes
               only the top's files and documents. The top's build
               started from it.
8965f0d        The top's clock drivers sized for slew on the global-route
               stage's own route (clock_slew.tcl, shared with the tree
               finish). The top redid its tree stage, which wrote a
               database byte-identical to the first (cmp), and its global
               route. The commits pulled with it changed the exceptions
               list of sign-off (signoff/pending), an input of every
               sign-off run, so the lane's, the solver's and the solver
               change order's sign-off runs were redone.
8c05abd        Pulled before the top's detailed route; it changes only
               the hand-off rules. The top's detailed route started
               from it.
=============  ========================================================

2. Stage times
==============

The stage times are taken from the stages' logs (the time of their last
step) and, for synthesis and the detailed route, from the tools' own
figures.

=========================  ==============  ==============
Stage                      srs_lane        srs_solver
=========================  ==============  ==============
Synthesis                  1 min           1 min
Global placement           13.6 min        5.2 min
Detailed placement         2.3 min         2.4 min
Tree                       6.4 min         1.8 min
Global route               7.1 min         2.5 min
Detailed route             2 h 19 min      30.7 min
Change order on the wires  2.1 min (8_vt)  40.0 min (8_eco)
Finish                     2.3 min         1.0 min
=========================  ==============  ==============

The lane's detailed route, on the floorplan of lane_route_6, ended with
no violation after eight iterations, in 2 h 19 min against 4 h 43 min for
lane_route_5 on the previous floorplan:

==========  ==========  ========
Iteration   Violations  Elapsed
==========  ==========  ========
0           15,733      26:18
1           2,773       37:05
2           2,119       19:34
3           232         12:16
4           10          6:32
5           4           5:17
6           4           2:19
7           0           29:25
==========  ==========  ========

The last four markers still took one iteration of half an hour. Where
they lay was not read.

3. Results
==========

Each level's views record the timing of its final database (views/LEVEL_SS.txt
and _FF.txt):

==========  =============  ============  ============  =================
Level       Setup SS       Hold SS       Hold FF       Insertion SS / FF
==========  =============  ============  ============  =================
srs_lane    +18.2 ps       +1.7 ps       +3.4 ps       466.3 / 285.2 ps
srs_solver  +6.2 ps        +10.8 ps      +10.0 ps      225.4 / 145.0 ps
==========  =============  ============  ============  =================

The solver's sign-off (``make signoff-solver``, build/signoff/srs_solver)
ended with SIGNOFF PASS, 27 checks passed, and its figures replace the
solver's row in runs/signoff.csv: setup +6.17 ps, hold +7.16 ps,
16.18 mW, 4,444.1 um2 of cells. The lock check is not applicable there,
because the clone has no lock folder beside it.

The lane's sign-off (``make signoff-lane``, build/signoff/srs_lane, 69
minutes on four cores) ended with SIGNOFF PASS, 27 checks passed, and its
figures replace the lane's row in runs/signoff.csv: setup +11.1 ps, hold
+3.4 ps, 68.1 mW, IR drop 0.468%, no DRC marker judged on the 89 windows
that the deck ran on, mutants 86.7% on the design's own bench. The lane
signed off before (lane_eco_4) stood on the previous floorplan; this one
is the floorplan of lane_route_6, finished from its threshold-voltage
change order as before (8_vt).

The solver's change order (``make signoff-eco-solver``) added 14 buffers
and resized one cell (0.05% of 30,351 cells), moved none, routed 25 nets
again and left no net over 110 ps (3 before). Its sign-off
(build/signoff/srs_solver_eco) ended with SIGNOFF PASS, 28 checks
passed: setup +6.02 ps and hold +1.84 ps with the 10 ps uncertainty.

After commit 8965f0d was pulled, the lane's, the solver's and the solver
change order's sign-off runs were redone, since the exceptions list that
every sign-off run reads had changed. Each ended with SIGNOFF PASS again,
with the same figures (27, 27 and 28 checks), and runs/signoff.csv was
left unchanged by their --record.

The top started from commit 2cdfa5c and took its tree stage from
c23c6cb (pulled before that stage ran), on the lane's and the solver's
new views. Its global route, in the flow's mode at SS unless named:

=================================  ==============================
Figure                             Top on the new views
=================================  ==============================
Setup WNS / TNS                    -26.0 / -179.1 ps
Hold WNS, SS / FF                  +13.2 / +8.7 ps
Hold buffers after the tree        3,381, 4.22% of cell area
Group delay buffers                2,162
Nets over 110 ps                   112
Clock pins over 60 ps, SS (worst)  75 (71.9 ps)
Port registers from the mean       9.9 ps
Lanes' lead, after alignment       493.7 to 500.1 ps against 501.3 ps
=================================  ==============================

The hold buffers after the tree, 4.22% against 3.58% on the previous
views (recon_route_10, build 9), leave little of the 5% base budget for
the route, and their cause was not read. The tree finish split a clock
driver in its last round, after which no slew was measured at the tree
stage. Timed at TT on this global route, 5 clock pins pass 60 ps, the
worst 62.5 ps, on drivers that the tree stage had left at BUFx16f and
BUFx12f: their nets were under the 65 ps of the tree stage on its own
routes, and came out slower on the global-route stage's route.

The figures of clock slew at TT above came from a probe that routed the
database again from scratch. The detailed route follows the guides that
the global-route stage stores, and on those the same database has 4 clock
pins over 60 ps at TT, the worst 64.2 ps; the fresh route of the probe
gives 10 over 60 ps (65.2 ps) on the database below. The probe now reads
the stored guides.

With the slew pass of the global-route stage (8965f0d) the stage sized 3
clock drivers and split one BUFx24 net before the feeds were aligned,
and found none over 65 ps at SS after its last hold repair. Its figures
(build/srs_recon/reports/7_global_route):

=================================  ==============  ==============
Figure                             c23c6cb         8965f0d
=================================  ==============  ==============
Setup WNS / TNS                    -26.0 / -179.1  -26.0 / -178.4
Hold WNS, SS / FF                  +13.2 / +8.7    +13.2 / +8.7
Nets over 110 ps                   112             112
Clock pins over 60 ps, SS (worst)  75 (71.9 ps)    59 (64.8 ps)
Clock pins over 60 ps, TT (worst)  4 (64.2 ps)     0 (56.8 ps)
Port registers from the mean       9.9 ps          10.1 ps
Lanes' lead, after alignment       493.7 to 500.1  493.6 to 500.0
=================================  ==============  ==============

The TT figures are from the stored guides, with the global route's
parasitic estimate.

Where the hold buffers lie, read on the global route of 8965f0d by
following each chain of repair buffers (names holdN) back to its driver
and forward to its loads:

================================  ========  ==========
Driver to loads                   Buffers   Area, um2
================================  ========  ==========
lane outputs to top registers     1,880     179.7
top registers to top registers    632       63.0
top registers to top logic        523       51.4
input ports to top logic          406       41.4
top logic to top logic/registers  311       29.7
other (solver, lanes to logic)    33        2.7
================================  ========  ==========

Half of the hold area lies on the lanes' outputs into the top's
registers. The lanes are fed 35 ps ahead of their views' insertion delay
(design review B1), which keeps the top's side of their input pins within
the hold budgets, and their outputs then launch that much earlier against
the top's registers. The figure is the price of that lead, and stays
under the 5% of the base budget. The tree stage, run again with the shared
procedures, still ends with 2 clock drivers over 65 ps at SS after its
five rounds (reports/6_cts/tree_finish.txt); the global-route stage
takes them.

The top's detailed route (``make gds-recon`` from 03:14, twelve threads)
ran beside the partitions' sign-off runs and a CI run at low priority. Its
iterations, from the router's log and its per-iteration reports
(reports/8_route/drc.rpt-N.rpt), against recon_route_7:

=========  ==========  ===========  ==========================  ============
Iteration  Violations  In the spot  Ended (elapsed)             recon_route_7
=========  ==========  ===========  ==========================  ============
0          30,992      n/r          03:50 (32.9 min)            26,998
1          14,448      6,718        04:40 (50 min)              8,631
2          14,326      7,391        05:23 (43 min)              7,564
3          6,258       4,806        06:05 (42 min)              972
4          4,408       3,689        06:39 (34 min)              216
=========  ==========  ===========  ==========================  ============

"In the spot" counts the markers in the 40 x 80 um of the strip above
the border of u_lane0 and u_lane1 (x 120 to 160 um, y 320 to 400 um),
which holds three quarters of them after iteration 3. On the global
route's database, the 30 x 15 um at its centre (x 125 to 155 um, y 345 to
360 um), over u_lane0's east end (x 11.5 to 138.9 um), the channel and
u_lane1's west end (from 149.3 um), hold 1,357 cells on 385 um2, 86% of
the area. 542 of them are registers, on 239 um2 (53% of the area): 340 of
u_strip0, 108 of u_strip_centre and 94 of u_strip1. The spot lies in the
20 um band above the lanes into which slices.tcl moves each lane's facing
registers, at the east end of u_lane0's band, on the side of the centre
column; how u_strip0's other registers spread along the band was not
measured. The tree then adds 140 clock buffers
there: about 40 leaf buffers of u_strip0's gates and of the ungated
registers, each with one or two of the balance's group delay buffers (84
in all), and 7 BUFx24. Wire buffers (233) and hold buffers (123) fill the
rest.

The route was stopped during its sixth iteration (07:00), after 3 h 46
min: the spot lost a quarter of its markers an iteration, at more than
half an hour each, and could not end within the time left for this
part of the run. No routed database was written; the stages up to the
global route keep their stamps, and the detailed route starts again
from them. The cause is the registers' density in the band, which
the clock buffers then raise.

slices.tcl moved every facing register that the global placer had left
beside its lane's band to the band's nearest edge, so that the
registers pulled towards the centre column all came to rest at the east
edge of u_lane0's band (x 138.9 um). Such a register now moves over the
mean of the lane pins that it faces (commit 8f6510d). The change was
judged at placement, on a copy of this run's floorplan and grid in a
scratch folder (global placement and detailed placement again, four
threads), by the cell area of each 15 x 15 um window of the strip
above y = 330 um:

====================================  ====================  ====================
Figure, detailed placement            signoff_1             8f6510d
====================================  ====================  ====================
Densest window: cells / registers     86.1% / 62.8%         52.8% / 29.6%
  at (x, y)                           (135, 345) um         (240, 345) um
Second densest window                 58.2%                 51.1%
Window with most registers            62.8% (135, 345) um   35.3% (120, 345) um
WNS after placement repair, flow SS   +5.1 ps               +4.5 ps
HPWL after legalisation               702,680 um            709,515 um
====================================  ====================  ====================

The facing cells moved into the bands: 644, 471, 530, 354 and 22 for
u_lane0 to u_lane3 and the solver (log of the scratch run).

The pictures show the strip from x = 60 to 220 um and y = 320 to 395 um
after detailed placement, cells only: u_lane0's east end and u_lane1's
west end at the bottom, with the channel between them. Before, the
registers moved to the band's east edge form a mound against the
channel; after, they lie along the band over the lane pins.

.. image:: signoff_1_band_before.png

.. image:: signoff_1_band_after.png

The top's stages from global placement on are to be run again in this
folder.

4. Not yet run
==============

The run is not complete. The top is to be built again from its global
placement on commit 8f6510d, then routed, finished and signed off; the
flat timing, the target check, the scan flush of the final netlists and
the change orders of the lane and the top follow in the same folder.
