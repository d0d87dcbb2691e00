=====================================
Run eco_1: change order on srs_solver
=====================================

1. Run
======

The new change-order stage (scripts/flow_eco.tcl, ``make eco-solver``)
ran on the solver's routed database of solver_route_2, followed by fill,
final database, GDS and the timing views (``make views-solver
gds-solver``, detailed route of the stage on eight threads). Sign-off
then ran every check (``signoff run signoff/srs_solver.toml --out
build/signoff/solver_full_3 -j 8``).

The stage extracts the routed wires in a session of its own (extraction
drops the router's patches from the wires in memory, and the first try,
with extraction in the same session, stopped the router with a
segmentation fault on a broken net), reads them for each corner, and then:

- repairs slew with the case analysis on scan_mode lifted: 44 buffers in
  36 nets;
- gives the 99 of 167 port registers that lay more than 45 ps after the
  mean register arrival at SS eight new clock buffers, each at the centre
  of up to 16 of them and fed from the tree net whose arrival puts them on
  the mean;
- repairs setup (none) and hold at FF towards 10 ps: 40 buffers;
- places only the new cells, and routes again the 163 nets whose pins,
  cells or places changed.

A first version moved each register's clock pin straight onto a tree net
of the right arrival up to 58 um away (build run solver_full_2, not
committed); it left 48 clock pins over 60 ps of slew at TT (worst 102 ps)
and 36 port registers still outside the window, and was replaced by the
clustered buffers above.

2. Sign-off
===========

=========================  ===========================  ======================
Figure                     solver_route_2               eco_1
=========================  ===========================  ======================
Setup slack, func SS       +6.1 ps                      +5.9 ps
Hold slack, func SS / FF   +7.2 / +5.8 ps               +15.6 / -2.3 ps
SE-pin slew, SS            258 ps (20 pins over 160)    0 pins over (worst
                                                        signal pin 125 ps)
Port registers, SS         62.3 ps from the mean        49.5 ps (limit 55.6)
Clock slew, TT             29.3 ps                      30.6 ps
Insertion delay, SS        235 ps                       237 ps
Utilisation                55.1%                        55.2%
Placed cells               30,255                       30,347
IR drop                    0.34%                        0.34%
Power                      16.1 mW                      16.2 mW
DRC                        0                            0
Router violations          0                            0
=========================  ===========================  ======================

Every check but one passes on the design; the record waits for its row:

.. code-block:: text

   fail hold/func/FF: -0.002268 ns (at least 0), u_input.scaled_im[9]$_SDFF_PN1_/QN to lag_im_q[35]$_DFF_P_/SI; 2 of 6223 endpoints miss, by 0.004333 ns in all

3. Diagnosis
============

Both hold misses end on the scan inputs of port registers that the stage
moved onto the new clock buffers. The stage repairs hold on the extracted
wires of the old nets, and the new clock nets have no parasitics until
they are routed, so their registers' clocks arrive later in sign-off than
the repair assumed. The stage's second round, added after this run,
repairs hold once more on a fresh extraction after the route (run eco_2).

4. Pictures
===========

eco_1_solver_layout.png shows the solver after the stage.

5. Not run
==========

The stage has not run on the lane or the top yet: the lane's would take
about as long as its detailed route (1 h 53 min), and the top's tree is
open (recon_route_1).
