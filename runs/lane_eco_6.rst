=====================================================================
Run lane_eco_6: the lane's change order on its new base, global route
=====================================================================

1. Run
======

The second stepping's change order (scripts/flow_change_order.tcl, as of
commit 8c05abd) ran on the lane's final database of signoff_1, which is
signed off there on the floorplan of lane_route_6. It ran with
``FLOW_GLOBAL_ROUTE_ONLY=1``, so it ended after its incremental global
route, in a build folder of its own outside the sign-off run, on four
threads. The stage times the base in the flow mode with the 10 ps hold
uncertainty and the 110 ps transition limit of
flow/sdc/change_order.sdc, on the parasitics that the base's finish stage
extracted; new nets take the resizer's estimate.

2. Edits and global route
=========================

From the stage log and its reports (reports/change_order/change.txt):

.. code-block:: text

   [INFO RSZ-0034] Found 208 slew violations.
   [INFO RSZ-0038] Inserted 277 buffers in 208 nets.
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   change: 291 cells added, 0 resized, 0 moved, 0 removed, 507 nets to route, of 37036 base cells
   global route: 0 untouched nets lost their wires

==============================  ===============  ==========================
Figure                          Base, its wires  Change order, global route
==============================  ===============  ==========================
Setup WNS, SS                   +8.3 ps          +8.3 ps
Hold WNS, SS                    +10.2 ps         +11.3 ps
Hold WNS, FF                    -1.6 ps          +2.0 ps
Nets over 110 ps, SS            64               not measured here
Cells added or resized          --               291 (0.79%)
Nets routed again               --               507
==============================  ===============  ==========================

The hold figures include the 10 ps uncertainty. The stage took 169 s to
its global route. Against lane_eco_5 on the previous floorplan (378
added, 16 resized, 749 nets), the change is smaller, and no base cell
was resized.

3. Not yet run
==============

The detailed route of the change order, its finish and its sign-off run
in the complete sign-off (``make signoff-eco-lane``), from the same base.
The lane's route holds up to 24 GB, as much as the top's, so the two
routes are not run side by side.
