=========================
Run lane_eco_1: srs_lane
=========================

1. Run
======

The change-order stage (``make eco-lane``, scripts of commit 54d88bb) was
run on the lane's routed database of lane_route_3. Its edits went in
within four minutes (reports/8_eco/port_registers.txt and the stage log):

.. code-block:: text

   [INFO RSZ-0034] Found 436 slew violations.
   [INFO RSZ-0038] Inserted 415 buffers in 419 nets.
   register mean 415.0 ps at SS, 715 registers on port paths, window 45 ps, 4 outside
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 85 hold buffers.

The first round's detailed route then took every net of the lane in
again, not only the changed ones. It was stopped after two hours, in its
twelfth iteration, so no database was saved.

========================  ====================  ========================
Iteration                 change order          lane_route_3 (full route)
========================  ====================  ========================
0                         15,465 violations     18,667 violations
4                         1,818                 312
11                        776                   24
========================  ====================  ========================

2. Diagnosis
============

The router reads the routed wires of an opened database as a start and
then rips up and routes every net from iteration 0, as it does in a
first route. On the solver this cost a full route per round (1,000 s
against 1,137 s, eco_2). On the lane, where the slew repair on the
extracted wires added 415 buffers across the partition, the rerouted
design converged more slowly than the first route did.

3. Consequence
==============

The lane finishes from its detailed route (flow.mk, FINISH_FROM), as it
did in lane_route_3, and its SE-pin slew, port-register skew and hold
items stay open. The change order waits for a route of only the changed
nets, with the other nets held as they are.
