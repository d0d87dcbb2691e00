=====================================================================
Run eco_3: second-stepping change order on srs_solver
=====================================================================

1. Run
======

The second stepping's change order (``make eco-order-solver``,
scripts/flow_change_order.tcl of commit af80d44) ran on the solver's
signed-off final database (eco_2, signed off again on the RTL of design
review D7) and wrote build/srs_solver_eco. The stage took 56 minutes, 52 of
them in the detailed route on 4 threads, on a machine whose load stood at
20 to 30. Sign-off then ran on every check
(``signoff run signoff/srs_solver_eco.toml --out build/signoff/srs_solver_eco -j 4``).

With the new constraints on the base's extracted wires, hold in the flow
mode stays positive (+10.6 ps at SS, +5.1 ps at FF), and 4 signal nets are
over 110 ps at SS. The stage's edits were small:

.. code-block:: text

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 20 buffers in 14 nets.
   [INFO RSZ-0033] No hold violations found.
   change: 20 cells added, 1 resized, 0 moved, 0 removed, 37 nets to route, of 30376 base cells
   global route: 0 untouched nets lost their wires

2. Detailed route
=================

The router's violation count by iteration is given in the following
table. Each of its first three iterations visited the whole block (16, 17
and 4 minutes), although only 37 nets had lost their wires.

=========  ==========
Iteration  Violations
=========  ==========
0          405
1          60
2          52
3          5
4          5
5          0
=========  ==========

The five violations left after iteration 2 were M1 and M2 spacing between
untouched clock nets (u_input.settings_clk, clknet_0_clk and a gated
clock of u_pivot) and the supply rails, which the router cleared by moving
those wires. Sign-off's frozen check counts 102 nets rerouted, against the
37 that the stage changed. No DRT-1231 stop occurred.

3. Result
=========

The finish of the stage (reports/change_order) read the following on the
extracted wires, in the flow mode:

.. code-block:: text

   slow   setup wns     -8.0 ps  tns      -31.2 ps
   fast   hold  wns      5.2 ps  tns        0.0 ps
   u_mac.acc_im[43]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1283.2 1291.2   -8.0 (VIOLATED)
   _44095_/B                             110.00  178.40  -68.40 (VIOLATED)

The five nets now over 110 ps are all new. Each is driven by one of the
stage's repeaters, a BUFx2, with up to 18 loads spread over 40 um
(wire9569 drives net9561). The stage limits sizing to masters of no larger
area, so that no base cell grows and moves, and that limit also held every
new buffer at the size it was inserted with. The slow nets feed the MAC's
scaled and accumulated registers, where setup fell to -8.0 ps.

Sign-off of this first database (kept as build/signoff/srs_solver_eco_v1)
ended in SIGNOFF FAIL: 25 checks passed, and frozen, slack, electrical and
record failed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 508 s
           fail slew/func/SS: 59 pins over; worst _44095_/B 0.1784 ns (at most 0.11), _44097_/B 0.1783 ns (at most 0.11)
   FAIL  slack        35 of 36 items passed, 509 s
           fail setup/func/SS: -0.007983 ns (at least 0), u_mac.first_pipe[3]$_DFF_P_/QN to u_mac.acc_im[43]$_DFFE_PP_/D; 7 of 6223 endpoints miss, by 0.03124 ns in all
   FAIL  frozen       7 of 8 items passed, 143 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for srs_solver_eco: run once with --record, and commit it

Equivalence with the base's final netlist, the RTL comparison, gate-level
simulation, DRC on the drawn windows, LVS, routing, IR and the new sdc
check (10 ps hold uncertainty) all pass. The sign-off figures of the base
and of the change order are compared in the following table. The base's
are from its own sign-off run with the 5 ps uncertainty and 160 ps limit.

=========================  ==================  ==================
Figure                     Base                First database
=========================  ==================  ==================
Hold uncertainty           5 ps                10 ps
Setup, func SS             +5.9 ps             -8.0 ps
Hold, SS / FF              +15.6 / +6.6 ps     +10.9 / +1.3 ps
Slew limit, pins over      160 ps, 0           110 ps, 59 at SS
Placed cells               30,374              30,394
Cell area                  4,445.5 um2         4,447.0 um2
Hold buffers, share        1.45%               1.45%
SLVT share                 5.4%                5.4%
Cells added or resized     n/a                 21, 0.07%
Utilisation                55.19%              55.21%
Wire length                195,823 um          195,879 um
Port registers, SS         49.5 ps             49.5 ps
Clock slew, TT             30.6 ps             30.6 ps
IR drop                    0.339%              0.339%
Power                      16.2 mW             16.2 mW
DRC, router violations     0, 0                0, 0
=========================  ==================  ==================

The hold-buffer area, SLVT share and share of changed cells are from the
target check (``check_targets.py --stage final --change-order``), which
failed on the five nets over 110 ps and on the levels whose change order
is missing.

4. Fix
======

Commit 3a38ce7 bars BUFx2 to BUFx5 while slew is repaired, so a new
repeater starts at BUFx6f and may only shrink. The same change order then
inserted 21 buffers, all BUFx6f, into 14 nets, with setup +5.9 ps and hold
+5.1 ps at FF on the global route. Its detailed route went as before (379,
50 and 45 violations after the first three iterations, none after the
sixth, 42 minutes), and the finish read the following on the extracted
wires in the flow mode:

.. code-block:: text

   slow   setup wns      5.6 ps  tns        0.0 ps
   fast   hold  wns      5.1 ps  tns        0.0 ps
   nets over 110 ps now   0

The target check on it passes every item of the change order: 0.07% of
the cells added or resized (21 added, 1 resized), hold buffers 1.45% of
the cell area, SLVT 5.4% and no signal net over 110 ps at SS. This
database replaced the first one in build/srs_solver_eco.

The configuration's first frozen table excepted the fill (FILLER_*), which
sign-off does not count as a change, so the check failed on an exception
that matched nothing. Without it, frozen passes on the first database (7
of 7, build/signoff/srs_solver_eco_frozen): 20 cells added, 1 resized, none moved
and 102 nets rerouted.

5. Sign-off of the fixed database
=================================

The three pending rows of the first database's slack, electrical and
record items were removed, and sign-off ran every check on the fixed
database, with --record
(``signoff run signoff/srs_solver_eco.toml --out build/signoff/srs_solver_eco -j 4 --record``).
A run started before the rows were removed was stopped once its slack and
electrical checks had passed and failed only on those rows ("nothing fails
under the pending row srs_solver_eco:slack: remove the row").

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 63 s
   PASS  frozen       7 of 7 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  drc          3 of 3 items passed, 1122 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srs_solver_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The sign-off figures of the base, of the first database and of the fixed
one are compared in the following table.

==========================  ====================  ====================  ====================
Figure                      Base                  First database        Fixed database
==========================  ====================  ====================  ====================
Hold uncertainty            5 ps                  10 ps                 10 ps
Setup, func SS              +5.9 ps               -8.0 ps               +5.6 ps
Hold, SS / FF               +15.6 ps / +6.6 ps    +10.9 ps / +1.3 ps    +11.0 ps / +1.2 ps
Slew limit, pins over       160 ps, 0             110 ps, 59 at SS      110 ps, 0
Placed cells                30,374                30,394                30,395
Cell area                   4,445.5 um2           4,447.0 um2           4,448.6 um2
Cells added or resized      n/a                   21, 0.07%             22, 0.07%
Utilisation                 55.19%                55.21%                55.22%
Wire length                 195,823 um            195,879 um            195,884 um
Port registers, SS          49.5 ps               49.5 ps               49.7 ps
Clock slew, TT              30.6 ps               30.6 ps               30.6 ps
IR drop                     0.339%                0.339%                0.339%
Power                       16.2 mW               16.2 mW               16.2 mW
DRC, router violations      0, 0                  0, 0                  0, 0
==========================  ====================  ====================  ====================

Hold at FF keeps +1.2 ps with the 10 ps uncertainty, against +6.6 ps with
5 ps on the base. Mutants (86.7%), coverage, gate-level simulation and the
RTL comparison pass as on the base. runs/signoff.csv now holds the change
order's row (srs_solver_eco), written by this run.

6. Not run
==========

The lock check is not applicable in this build's checkout, which has no
shared lock folder beside it. make check-targets-eco fails until the lane's
and the top's change orders exist, since it reads every level, and the
IR sums of the change orders are not formed without the top's. The first
database's own figures rest on the stage of commit af80d44, which the
fixed stage replaced.
