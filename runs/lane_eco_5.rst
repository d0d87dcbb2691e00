================================================================
Run lane_eco_5: second-stepping change order on srs_lane, trial
================================================================

1. Run
======

The second stepping's change order (``make eco-order-lane``,
scripts/flow_change_order.tcl) ran on the lane's signed-off final database
(lane_eco_4) in a build folder of its own, with the detailed route on 4
threads under the machine's lane route lock. The stage reads the base
database with the parasitics that its finish stage extracted, and times it
in the flow mode with the 10 ps hold uncertainty and the 110 ps transition
limit of flow/sdc/change_order.sdc.

On those wires the base misses both new figures. Hold is -5.4 ps at FF
(TNS -28.5 ps) and 79 signal nets are over 110 ps at SS. The setup figure of
the flow mode, -36.5 ps, lies on the reset tree's copies, as in the base
finish report, where sign-off's functional mode reads +3.8 ps.

2. Edits
========

From the stage log (build/srs_lane_eco/logs/change_order.log):

.. code-block:: text

   [INFO RSZ-0100] Cells with area > 1.0X current cell will not be considered for sizing
   [INFO RSZ-0034] Found 270 slew violations.
   [INFO RSZ-0039] Resized 16 instances.
   [INFO RSZ-0038] Inserted 267 buffers in 257 nets.
   [INFO RSZ-0046] Found 111 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   change: 378 cells added, 16 resized, 0 moved, 0 removed, 749 nets to route, of 37437 base cells
   global route: 0 untouched nets lost their wires

The slew repair aims at 99 ps, so it also takes nets between 99 and
110 ps. Two earlier versions of the stage were stopped before their
detailed route. With every base cell under set_dont_touch, so that the
repairs could only insert buffers, the slew repair stopped on the first
net (RSZ-3006, a buffer could not be inserted before the loads of
net14726). With free sizing, 24 cells were resized and 15 of them moved
when the new buffers were legalised, which sign-off's frozen placement
check would report. The stage now lets a cell change only into a master of
no larger area (set_opt_config -sizing_area_limit 1.0) and locks every base
cell while the buffers are legalised.

3. Global route
===============

The change was judged on its incremental global route, before the
detailed route, with the old nets on the base's extracted wires and the
new ones on the resizer's estimate. The target check ran on that database
(``check_targets.py --stage placed --change-order``), whose slew figure
rests on the placer's estimate for every net and is given for
completeness only. The figures are given in the following table.

==============================  ================  ==========================
Figure                          Base (lane_eco_4)  Change order, global route
==============================  ================  ==========================
Hold at FF, flow mode           -5.4 ps           +2.0 ps
Hold at SS, flow mode           +2.0 ps           +4.7 ps
Setup at SS, flow mode          -36.5 ps          -36.5 ps
Nets over 110 ps at SS          79                not measured
Cells added or resized          n/a               394, 1.05% (at most 4%)
Hold buffers, share of area     2.39%             2.49% (under 10%)
SLVT share of cells             3.6%              3.5% (at most 25%)
Nets routed again               n/a               749
Untouched nets left unwired     n/a               0
==============================  ================  ==========================

4. Detailed route
=================

The detailed route started with 39.5 GB available and ran for 1 h 32 min
on 4 threads beside the solver's change order, on a machine whose load
stood at 20 to 30. Its log was last written at half of iteration 0:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 2428 violations.
       elapsed time = 00:20:29, memory = 21026.54 (MB).
       Completing 50% with 2428 violations.
       elapsed time = 00:35:13, memory = 2...

It held 24.0 GB when it was stopped, still in its first iteration.
Iteration 0 alone was taking over an hour here (27 to 29 minutes on 4
threads in lane_eco_1), and the solver's routed change order (eco_3) had
meanwhile shown that the stage's repeaters are held at BUFx2 by its sizing
limit and miss the slew limit on their routed wires. Every one of this
database's 378 new cells is a BUFx2 (187 repeaters, 80 load buffers and
111 hold buffers), so its route would have met the same fault. No routed
database was saved.

5. Not run
==========

The lane's change order has no routed database, so its sign-off
(signoff/srs_lane_eco.toml) has not run on a layout. Its checks that need
none passed in a run of their own (build/signoff/srs_lane_eco_function):
design, bench, coverage and mutants (lock is not applicable in this build
folder's checkout). The stage with the buffer fix of eco_3 (commit
3a38ce7) has not run on the lane. Its detailed route is expected to cost
three full-block iterations of about half an hour each on 4 threads on an
idle machine, and it must run under the lane route lock with 26 GB
available.
