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

The first reading of this run, that the router rips up every net of an
opened database, was wrong. A probe on a copy of the routed lane (own
build folder, 4 threads, not committed) showed the following:

- The router keeps every net that has wires. After iteration 0 of this
  run the lane's wire grew from 492,025 um to 508,166 um, mostly on M4 to
  M6, with the old wires in place. In the probe, 202 changed nets added
  177 um of wire at iteration 0.
- The incremental global route at the end of the round removed the wires
  of every net crossing a gcell that it left in overflow: 214 nets beyond
  the changed ones in a replay of this run's first round, so 1,220 nets
  went to the detailed router unwired. With ``-allow_congestion`` it kept
  every wire and left an overflow of 15.
- Each of the router's first three iterations visits the whole block
  whatever the size of the change: 27 to 29 minutes for iteration 0 on 4
  threads (1:47 to 1:54 h of CPU, against 1:51 h in the full route), 29
  minutes for iteration 1 and 11 minutes for iteration 2.
- Untouched nets carry violations from the start: 475 of the 483
  violations after the probe's iteration 1 involve only unchanged nets,
  most of them M1 and M2 spacing to the supply rails, and they can clear
  only from iteration 3 on, when the router may rip up old nets. The
  router's own check on the unchanged routed database finds 474 other
  violations (end-of-line keep-out on M2 to M4) where the full route
  reported none. Neither set is explained yet.

The probe's route was stopped at iteration 3, so its final violation
count is not measured.

3. Consequence
==============

The lane finishes from its detailed route (flow.mk, FINISH_FROM), as it
did in lane_route_3, and its SE-pin slew, port-register skew and hold
items stay open. The change order's incremental global route
needs ``-allow_congestion``, and the violations that the router finds on
unchanged nets of a reopened database need to be understood before a
change order at the lane can finish in reasonable time.

4. Second attempt
=================

The change order was run again with ``-allow_congestion`` on its
incremental global route and a check that stops the stage if an untouched
net loses its wires (commit 3c0e6ad, 6 router threads). Its edits matched
the first run's (415 slew buffers, 85 hold buffers), and the global route
of round 1 ended with an overflow warning (GRT-0115) and no untouched net
without wires. The run was stopped about 45 minutes into its first
detailed route, before any iteration figure was written, because it held
24.5 GB while the top's detailed route needed the memory. Its result is
not measured.

The solver's change-order database (eco_2), on which its sign-off passed,
was made with the script before this change and has not been made again
with it.
