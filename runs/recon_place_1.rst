============================
Run recon_place_1: srs_recon
============================

1. Run
======

The top was taken by ``make report-recon check-floorplan-recon images-recon``
from synthesis, with srs_lane and srs_solver as black boxes, through
floorplan, power grid, global placement with the scan swap and stitch, repair
and detailed placement. The partitions are placed abstracts: LEF and Liberty
written by ``make abstract-lane abstract-solver`` from lane_place_2 and
solver_place_2, before their clock trees. Their Liberty arcs therefore count
no clock insertion delay, and every figure of the top that crosses a
partition pin is an estimate. Timing is at SS with ideal clocks. The
floorplan is given in the following table.

======================  ==================================================
Item                    Value
======================  ==================================================
Die                     606.96 x 378.00 um, aspect 1.606
Partition row           u_lane0, u_lane1, centre column, u_lane2, u_lane3
Lane outline            120.96 x 327.00 um
Centre column           filter table 8.7 um above the solver (60 x 183.6 um)
Channels                10.37, 9.94, 10.42 and 10.37 um
Strip                   48.8 um high, 26.4 um needed for the top's cells
Top cells               32,669 (6,419 um2), 12.2% of the area outside macros
Scan                    15 clk chains of at most 553, one hclk chain of 219
======================  ==================================================

The lane outline was raised from the plan's 300 um to 327 um so that the
row of four lanes and the centre column, with 10 um channels, gives the die
its 1.6:1 outline over a strip of about 40 to 50 um.

2. Results
==========

The figures of the flow's own mode and of the functional mode of the SDC
are given in the following table.

========================  ===============  ===============
Figure                    flow mode        func mode
========================  ===============  ===============
Setup WNS                 -184.7 ps        -184.7 ps
Setup TNS                 -4,214.5 ps      n/m
Worst register to         n/m              -54.5 ps
register
Route overflow            0                n/m
SLVT share                2.6%             2.6%
========================  ===============  ===============

3. Diagnosis
============

The worst paths run from the west-edge scan_in pins to the scan_in pins of
u_lane2 and u_lane3, up to 500 um away. The sign-off configuration gives the
scan ports the 445 ps stream budget in func, and the lanes' abstracts keep
their scan_in to SI setup arcs, so these paths need about 350 ps for 500 um
of wire:

.. code-block:: text

   u_lane3/scan_in[0] (srs_lane)         797.9  982.6 -184.7 (VIOLATED)
   u_lane3/scan_in[1] (srs_lane)         835.2  985.1 -149.9 (VIOLATED)
   u_lane2/scan_in[0] (srs_lane)         797.9  907.6 -109.7 (VIOLATED)

In func scan_en is 0, so no SI pin samples these paths. Either the
partitions' timing views are written in the functional mode, without SI
arcs, or the scan ports need a budget that fits their route across the die;
both are open.

The worst register-to-register path starts at the core reset synchroniser's
logic stage and crosses the die on long wires, with two stages of 233 ps and
243 ps where repair buffers over the partitions were moved up to 70 um to
the channels:

.. code-block:: text

   Startpoint: u_core_reset.logic_reset_q$_DFF_P_
   Endpoint:   u_status_cdc.request$_SDFFE_PP0P_
        1  233.0  304.8 ^ _32958_/Y (NAND2x2_ASAP7_75t_SL)
        2  243.3  880.3 v wire23883/Y (BUFx16f_ASAP7_75t_SL)
              1094.5   data arrival time          slack -54.5 ps

The core reset reaches the whole top and all five partitions from one
register, so it needs a registered copy per strip slice, or a placement
region that keeps the synchroniser and its loads together.

Two endpoints are unconstrained: u_strip0.status_cmacs[1:0] sample the
lane's ctl_cmacs, which the lane drives from tie cells, so its Liberty view
has no arc to them. check_setup fails on these two, and the report target
fails with it.

A first try of this stage stopped in detailed placement (DPL-0036) on one
repair buffer that stood over a lane, out of the default displacement
range. The stage now legalises with a displacement of 70 um.

4. Pictures
===========

recon_place_1_layout.png shows the partition row with the filter table and
the solver in the centre column, and the top's cells in the strip and the
channels. recon_place_1_congestion.png is from a global route with 0
overflow.

5. Not checked
==============

Clock tree, routing, parasitics, hold, slew and flat timing across the
levels are not run. The partitions' views are placed abstracts with ideal
clocks, so no figure here includes the partitions' insertion delay.
