=====================================
Run eco_2: change order on srs_solver
=====================================

1. Run
======

The change-order stage of eco_1 was given a second round (scripts/flow_eco.tcl):
after the first round's detailed route the database is written, its wires
are extracted in a session of their own, setup and hold are repaired once
more on them, and only the changed nets are routed again. It ran on the
solver's routed database of solver_route_2 (``make views-solver
gds-solver``, detailed route on eight threads, 28 minutes for the stage),
and sign-off ran every check (build run solver_full_4), then once more with
``--record`` (build run solver_full_5), which wrote the solver's row of
runs/signoff.csv.

The first round's extraction read the same hold as sign-off of eco_1
(-2.3 ps at FF, reports/8_eco/slack_round_1.txt); the second round added 27
hold buffers and routed 54 nets again.

2. Sign-off
===========

=========================  ==============  ==============
Figure                     eco_1           eco_2
=========================  ==============  ==============
Setup slack, func SS       +5.9 ps         +5.9 ps
Hold slack, SS / FF        +15.6 / -2.3    +15.6 / +6.6
Port registers, SS         49.5 ps         49.5 ps
Clock slew, TT             30.6 ps         30.6 ps
Utilisation                55.2%           55.2%
Placed cells               30,347          30,374
Cell area                  4,444 um2       4,446 um2
IR drop                    0.34%           0.34%
Power                      16.2 mW         16.2 mW
DRC                        0               0
=========================  ==============  ==============

Every check passes in both modes: the run with ``--record`` ended in
SIGNOFF PASS srs_solver (28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record). The flow's own final report reads hold
+10.1 ps at FF. runs/signoff.csv is written by that run of the sign-off
command.

3. Not run
==========

The stage has not run on the lane or the top yet.
