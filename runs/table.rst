==============
Table of runs
==============

Every run that decided something is listed in the following table, newest
last. Setup figures are at the SS corner and hold is the worst slack at FF.
Hold, DRC and routed figures are not measured before routing, and the table
says so with "n/m". Area is the standard-cell area without macros.

==================  ==========  ============  ========  =========  =====  ========  ======  =========  ================================
Run                 Level       Stage         WNS (ps)  TNS (ps)   Hold   Overflow  DRC     Area um2   Record
==================  ==========  ============  ========  =========  =====  ========  ======  =========  ================================
synth_cmac          srs_lane    synthesis     n/m       n/m        n/m    n/m       n/m     4,383      synthesis_cells.rst
synth_solver_1      srs_solver  synthesis     n/m       n/m        n/m    n/m       n/m     5,140 (1)  this table
synth_recon_1       srs_recon   synthesis     n/m       n/m        n/m    n/m       n/m     5,260 (1)  this table
lane_place_1        srs_lane    placement     -31.0     -1,051.8   n/m    0         n/m     6,592      lane_place_1.rst
lane_place_2        srs_lane    placement     -2.4      -5.7       n/m    0         n/m     6,562      lane_place_2.rst
solver_place_1      srs_solver  placement     -4.9      -19.2      n/m    0         n/m     4,258      this table
solver_place_2      srs_solver  placement     -7.2      -34.6      n/m    0         n/m     4,264      solver_place_2.rst
mutants_1           all         RTL           n/a       n/a        n/a    n/a       n/a     n/a        mutants_1.rst
recon_place_1       srs_recon   placement     -184.7    -4,214.5   n/m    0         n/m     6,419      recon_place_1.rst
lane_place_3        srs_lane    placement     -20.6     -87.7      n/m    0         n/m     6,563      lane_place_3.rst
solver_place_3      srs_solver  placement     -4.7      -21.9      n/m    0         n/m     4,261      solver_place_3.rst
recon_place_2       srs_recon   placement     +2.6 (2)  0 (2)      n/m    0         n/m     6,487      recon_place_2.rst
coverage_1          all         RTL           n/a       n/a        n/a    n/a       n/a     n/a        coverage_1.rst
xcheck_1            srs_recon   RTL           n/a       n/a        n/a    n/a       n/a     n/a        xcheck_1.rst
scan_flush_1        all         placement     n/a       n/a        n/a    n/a       n/a     n/a        scan_flush_1.rst
recon_place_3       srs_recon   placement     +5.2      0          n/m    0         n/m     6,482      recon_place_3.rst
solver_route_1      srs_solver  final         +9.4      0          +2.2   0         0       n/m        solver_route_1.rst
lane_route_1        srs_lane    global route  -187.6    -10,299.9  n/m    0         n/m     n/m        lane_route_1.rst
solver_route_2      srs_solver  final         +6.1      0          +5.8   0         0       4,434      solver_route_2.rst
lane_route_2        srs_lane    global route  +7.3      0          +10.0  0         n/m     n/m        lane_route_2.rst
lane_route_3        srs_lane    final         +15.4     0          -2.7   0         0       7,257      lane_route_3.rst
recon_route_1       srs_recon   clock tree    -511.5    -95,531.1  -152   n/m       n/m     n/m        recon_route_1.rst (3)
eco_1               srs_solver  final         +5.9      0          -2.3   0         0       4,444      eco_1.rst
targets_1           partitions  final         n/a       n/a        n/a    n/a       n/a     n/a        targets_1.rst
eco_2               srs_solver  final         +5.9      0          +6.6   0         0       4,446      eco_2.rst
mutants_2           srs_lane    RTL           n/a       n/a        n/a    n/a       n/a     n/a        mutants_2.rst
lane_eco_1          srs_lane    change order  n/m       n/m        n/m    n/m       776     n/m        lane_eco_1.rst (4)
recon_route_2       srs_recon   clock tree    -44.9     -143.0     +7.1   n/m       n/m     7,572      recon_route_2.rst
recon_route_3       srs_recon   global route  -168.8    -2,279.7   -7.2   0         n/m     7,910 (5)  recon_route_3.rst
lane_eco_2          srs_lane    change order  n/m       n/m        n/m    n/m       n/m     n/m        lane_eco_1.rst (6)
solver_route_3      srs_solver  final         +5.9      0          +6.6   0         0       4,446      solver_route_3.rst
lane_route_4        srs_lane    global route  -1,173.3  -15,211.6  +10.0  0         n/m     n/m        lane_route_4.rst (7)
lane_route_5        srs_lane    global route  -6.3      -9.1       +9.8   0         n/m     7,421 (8)  lane_route_5.rst
lane_route_5        srs_lane    final         -34.6     -66.8      -5.4   0         0       n/m        lane_route_5.rst
recon_route_4       srs_recon   global route  -203.4    -2,542.2   -11.6  0         n/m     7,890 (8)  recon_route_4.rst (9)
recon_route_5       srs_recon   global route  -66.8     -273.8     -15.3  0         n/m     7,869 (8)  recon_route_5.rst (10)
lane_eco_3          srs_lane    change order  n/m       n/m        n/m    n/m       1,194   n/m        lane_eco_3.rst (11)
lane_eco_4          srs_lane    final         +3.8      0          +1.5   0         0       7,421      lane_eco_4.rst (12)
recon_route_6       srs_recon   global route  -26.9     -136.9     -1.7   0         n/m     7,793 (8)  recon_route_6.rst
recon_route_6       srs_recon   final         -83.3     -1,612.8   -10.1  0         0       n/m        recon_route_6.rst (13)
recon_route_7       srs_recon   global route  -68.3     -365.3     +16.7  0         n/m     n/r        recon_route_7.rst (14)
recon_route_7       srs_recon   global route  -32.4     -167.9     +8.8   0         n/m     8,132 (8)  recon_route_7.rst (15)
recon_route_7       srs_recon   final         -20.3     -53.2      -11.3  0         0       n/m        recon_route_7.rst (16)
mutants_3           srs_recon   RTL           n/a       n/a        n/a    n/a       n/a     n/a        mutants_3.rst
recon_route_7       srs_recon   sign-off      -20.3     -53.2      -3.2   0         0 (17)  8,133      recon_route_7.rst (17)
recon_route_8       srs_recon   global route  -11.6     -23.9      +10.5  0         n/m     7,868 (8)  recon_route_8.rst (18)
recon_route_8       srs_recon   global route  -35.3     -1,631.1   -20.7  0         n/m     n/r        recon_route_8.rst (19)
recon_route_8       srs_recon   global route  -66.9     -628.8     +1.8   0         n/m     7,326 (8)  recon_route_8.rst (20)
mutants_4           srs_recon   RTL           n/a       n/a        n/a    n/a       n/a     n/a        mutants_4.rst
lane_route_6        srs_lane    global route  +0.7      0          +9.5   0         n/m     7,415 (8)  lane_route_6.rst
lane_route_6        srs_lane    routing       n/m       n/m        n/m    n/m       16,428  n/m        lane_route_6.rst (21)
recon_route_9       srs_recon   global route  -52.2     -120.6     +4.6   0         n/m     n/r        recon_route_9.rst (22)
recon_route_9       srs_recon   global route  -40.6     -81.1      +8.5   0         n/m     7,804 (8)  recon_route_9.rst (23)
recon_route_9       srs_recon   global route  -21.1     -47.9      -0.9   0         n/m     n/r        recon_route_9.rst (27)
lane_eco_5          srs_lane    change order  -36.5     -151.4     +2.0   0         n/m     7,448      lane_eco_5.rst (24)
eco_3               srs_solver  sign-off      -8.0      -31.2      +1.3   0         0       4,447      eco_3.rst (25)
eco_3               srs_solver  sign-off      +5.6      0          +1.2   0         0       4,449      eco_3.rst (26)
mutants_5           srs_recon   RTL           n/a       n/a        n/a    n/a       n/a     n/a        mutants_5.rst
recon_route_10      srs_recon   global route  -44.2     -215.4     +6.2   0         n/m     n/r        recon_route_10.rst (28)
recon_route_10      srs_recon   global route  -40.7     -138.0     +6.3   0         n/m     n/r        recon_route_10.rst (29)
recon_route_10      srs_recon   global route  -34.4     -129.6     +8.7   0         n/m     n/r        recon_route_10.rst (30)
recon_route_10      srs_recon   global route  -34.4     -148.5     +5.6   0         n/m     n/r        recon_route_10.rst (31)
recon_route_10      srs_recon   global route  -24.5     -106.0     +8.3   0         n/m     n/r        recon_route_10.rst (32)
signoff_1           srs_solver  sign-off      +6.2      0          +7.2   0         0       4,444      signoff_1.rst (33)
signoff_1           srs_solver  change order  +6.0      0          +1.8   0         0       4,446      signoff_1.rst (34)
signoff_1           srs_lane    routing       n/m       n/m        n/m    n/m       0       n/m        signoff_1.rst (35)
signoff_1           srs_lane    sign-off      +11.1     0          +3.4   0         0       7,329      signoff_1.rst (33)
signoff_1           srs_recon   global route  -26.0     -178.4     +8.7   0         n/m     n/m        signoff_1.rst (36)
signoff_1           srs_recon   routing       n/m       n/m        n/m    n/m       4,408   n/m        signoff_1.rst (37)
lane_eco_6          srs_lane    change order  +8.3      0          +2.0   0         n/m     n/m        lane_eco_6.rst (38)
signoff_2           srs_lane    global route  +1.3      0          +9.5   0         n/m     n/m        signoff_2.rst (39)
signoff_2           srs_lane    routing       +18.2     0          +3.4   0         0       n/m        signoff_2.rst (39)
signoff_2           srs_lane    sign-off      +11.1     0          +3.4   0         0       7,329      signoff_2.rst (33)
signoff_2           srs_solver  global route  0.0       0          +10.1  0         n/m     n/m        signoff_2.rst (39)
signoff_2           srs_solver  sign-off      -8.1      -8.1       +4.4   0         0       4,705      signoff_2.rst (40)
signoff_2           srs_solver  global route  -0.2      -0.2       +10.0  0         n/m     n/m        signoff_2.rst (41)
signoff_2           srs_solver  routing       +12.8     0          +5.1   0         0       n/m        signoff_2.rst (41)
signoff_2           srs_solver  sign-off      +16.3     0          +4.1   0         0       4,707      signoff_2.rst (33)
signoff_2           srs_recon   global route  -53.3     -343.0     +8.5   0         n/m     n/m        signoff_2.rst (42)
signoff_2           srs_recon   routing       n/m       n/m        n/m    n/m       1,579   n/m        signoff_2.rst (43)
signoff_2           srs_recon   global route  -6.8      -19.5      +8.7   0         n/m     n/m        signoff_2.rst (44)
signoff_2           srs_recon   routing       n/m       n/m        n/m    n/m       1,695   n/m        signoff_2.rst (45)
signoff_2           srs_lane    sign-off      +11.1     0          +3.4   0         0       7,329      signoff_2.rst (46)
signoff_2           srs_solver  sign-off      +16.3     0          +4.1   0         0       4,707      signoff_2.rst (46)
signoff_2           srs_recon   routing       n/m       n/m        n/m    n/m       3       n/m        signoff_2.rst (47)
==================  ==========  ============  ========  =========  =====  ========  ======  =========  ================================

(1) The synthesis report's chip area, which includes the level's SRAM macros
(the solver's two, 1,755 um2) or, at the top, only the filter table, since
the partitions are black boxes there.

(2) The functional mode of sign-off's SDC on the placed database. The flow
mode, which the placement repairs, read -224.5 ps and -2,756.0 ps on scan
paths that only the shift clock uses (recon_place_2.rst).

(3) Before the stage's timing repair, in the flow mode, since the stage
stopped in hold repair and saved no database (recon_route_1.rst).

(4) Router violations in the twelfth iteration of the change order's
first detailed route, when it was stopped (lane_eco_1.rst).

(5) Cell area after the clock tree, from the tree stage's clock report.

(6) Stopped in its first detailed route, before any figure was written,
to free memory for the top's detailed route (lane_eco_1.rst, section 4).

(7) Build 7, the committed flow, in flow mode: input ports into their
port registers through scattered hold-buffer chains. Build 6, whose port
budgets counted from a stale reference 157 ps after the register mean,
read -12.1 ps (lane_route_4, sections 5 and 6).

(8) Area of the cells of LEF class CORE on the global route, which leaves
out the tap cells.

(9) A trial on lane views estimated from lane_route_4's global route, so
every timing figure is an estimate; none of its databases is kept.

(10) Build 2 of a trial on lane views estimated from lane_route_5's global
route, so every timing figure is an estimate; none of its databases is
kept.

(11) Router violations after the second iteration of the change order's
first detailed route, when it was stopped (lane_eco_3.rst).

(12) Sign-off figures (func mode, SS setup and FF hold) of the change
order by threshold-voltage swaps on lane_route_5's routed database; DRC is
the router's count, which the swaps leave as it was.

(13) The finish stage's report on the extracted wires; the router ended
with no violation. A change-order trial by threshold-voltage swaps on a
copy reached setup +1.2 ps with hold -11.6 ps (recon_route_6.rst,
section 6). Its complete sign-off run found no DRC in the sampled windows
(recon_route_6.rst, section 10).

(14) Build 1, with the scan ports below the strip and hold repaired
towards 25 ps. n/r: not recorded.

(15) Build 2, with the merge chain's valid registers kept apart from their
select copies (design review D6).

(16) Build 2 routed clean in 9 iterations (2 h 46 min on 12 threads) and
finished from 85 threshold-voltage swaps; the finish stage's report on the
extracted wires (recon_route_7.rst, section 5).

(17) The sign-off command's figures on the final database (func mode, SS
setup and FF hold), with DRC from its own deck on the sampled windows and
the area from its report (recon_route_7.rst, section 6).

(18) Build 1, with no cell rows beside the partitions, the scan ports at
two M4 tracks, port registers aligned to 30 ps and hold repaired towards
25 ps. Stopped at the start of its detailed route.

(19) Build 2, with hold repaired towards 10 ps: the port alignment to
30 ps misplaced the port registers' clocks.

(20) Build 3, from synthesis with design review D7, hold repaired towards
10 ps and the flow's 45 ps port window. Not routed: setup misses by
66.9 ps on a path whose clocks lie 144 ps apart within the tree's
ungated registers (recon_route_8.rst, section 5).

(21) Router violations after iteration 0 of the detailed route, which was
stopped in iteration 1 (lane_route_6.rst, section 6).

(22) Build 1, with the upper clock tree drawn for the strip and the
partition-facing registers moved into bands above their partitions. The
ungated registers spread by 63.7 ps at SS on the global route.

(23) Build 2, with the last two balance passes on each register's own
clock driver: every clk register within 36.7 ps at SS on the global
route. Not routed (recon_route_9.rst, section 7).

(24) The second stepping's change order (10 ps hold uncertainty, 110 ps
transition) on its incremental global route, in the flow mode, with the
base's extracted wires for the old nets; the setup figure lies on the
reset tree's copies, which sign-off's functional mode reads +3.8 ps on the
base. Stopped in the first iteration of its detailed route.

(25) The second stepping's change order, sign-off's figures (func mode, SS
setup and FF hold with the 10 ps uncertainty); DRC from its own deck on
the sampled windows. Slew and setup fail on the change order's BUFx2
repeaters (eco_3.rst, section 3).

(26) The same change order with the small buffers barred during slew
repair (commit 3a38ce7), sign-off's figures; SIGNOFF PASS (eco_3.rst,
section 5).

(27) Build 3, from synthesis with design review D8: no partition pin over
its setup budget in the flat timing of the global route, 271 over the hold
side by up to 22.1 ps (recon_route_9.rst, section 7).

(28) Build 4: fine balance passes on a fixed target, partitions fed 15 ps
ahead of their insertion delay. n/r: not recorded.

(29) Build 5: the top's tree finish (clock drivers sized for slew,
partition feeds trimmed).

(30) Build 6: the partitions' view arcs derated by 0.92 for early paths,
partitions fed 35 ps ahead.

(31) Build 7: partition feeds aligned again on the global-route stage's
last route.

(32) Build 9: clock gates sized for slew like buffers, the root delayed
only for partitions fed above it; the committed flow.

(33) The sign-off command's figures on the final database (func mode, SS
setup and FF hold); DRC from its own deck on the sampled windows; SIGNOFF
PASS.

(34) The second stepping's change order in the same build folder,
sign-off's figures with the 10 ps uncertainty; SIGNOFF PASS.

(35) The lane on the floorplan of lane_route_6: no router violation after
8 iterations, 2 h 19 min on 8 threads.

(36) The top on the partitions' new views, with the clock drivers sized
for slew again on the global-route stage's own route; figures from the
stage's reports.

(37) The top's detailed route, stopped in its sixth iteration; DRC is the
router's marker count after iteration 4, not the sign-off deck's.

(38) The lane's change order on the signoff_1 base, judged on its
incremental global route with the 10 ps hold uncertainty; not routed.

(39) The present RTL (design review D10 to D12); global-route figures from
the stage's reports, the lane's routed figures from its views, DRC the
router's count.

(40) The sign-off command's figures on the final database; SIGNOFF FAIL on
slack and on the die-area goal (12,442 um2).

(41) The solver on its held outline, 60.00 x 198.72 um; global-route
figures from the stage's reports, routed figures from the change order's
extraction of the routed database before its changes, DRC the router's
count.

(42) The top's first build in signoff_2, on the repaired RTL before
design review D13 and on the partitions' views of signoff_2; figures from
the global-route stage's reports.

(43) The same build's detailed route, stopped in its sixth iteration; DRC
is the router's marker count after iteration 4, not the sign-off deck's.

(44) The top's second build, with u_strip0's and u_strip_centre's beat
registers kept apart (design review D13); figures from the global-route
stage's reports.

(45) The second build's detailed route, stopped in its fifth iteration;
DRC is the router's marker count after iteration 3.

(46) The sign-off command run again on commit 43fd90d, after design
review D13; its figures equal those of the levels' earlier sign-off runs
in signoff_2.

(47) The second build's detailed route run again from its global route,
stopped after iteration 34 at three markers; DRC is the router's marker count after iteration 34.

The placed lane's worst paths start at scan_en, which the implementation
flow leaves free with the functional port budget so that shift paths get
hold repair. In the functional mode of sign-off scan_en is held at 0, so
those paths are not timed there.
