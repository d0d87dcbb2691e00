===========================
Run lane_place_1: srs_lane
===========================

1. Runs
=======

This record covers the first two placements of the lane with the project's
own stages: floorplan, scan swap, macros, pins, taps, power grid, global
placement with timing, scan stitch, repair_design, repair_timing and
detailed placement. Timing is at SS with ideal clocks, the 35 ps setup
uncertainty and the 5% derates of the SDC. The first placement (A) ran on
the lane RTL of commit 7b7866a, with CMAC_COUNT 2 and a 300 um outline. The
second (B, the table's lane_place_1) ran on commit b9a97ff, with CMAC_COUNT 1
and the same outline. Their figures are given in the following table.

=====================  ===============  ===============
Figure                 A (7b7866a)      B (b9a97ff)
=====================  ===============  ===============
Synthesised cells      55,328           29,773
Die                    149.0 x 300 um   131.8 x 300 um
Setup WNS              -214.1 ps        -31.0 ps
Setup TNS              -61,064 ps       -1,051.8 ps
Placed utilisation     54.9%            54.7%
SLVT share             6.9%             2.4%
Route overflow         0                0
Unconnected supplies   12,754           0
Placement stage        25 min           10 min
=====================  ===============  ===============

2. Diagnosis and fixes
======================

In A the worst path ran from the CSI readout's multiplier select to its
product register in one cycle: a 4:1 select of the point data, the Booth
rows and the carry-save tree, about 26 logic levels and 10 repeaters.

.. code-block:: text

   Startpoint: u_csi.multiply_count[1]$_SDFFE_PP0P_
   Endpoint:   u_csi.product[47]$_DFF_P_
        1   52.6   52.6 v u_csi.multiply_count[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
        ...
        2   60.5  712.7 v _42940_/Y (XNOR2x2_ASAP7_75t_R)
        ...
        1   31.8 1260.0 v _51282_/Y (XNOR2x2_ASAP7_75t_SL)
              1260.1   data arrival time          slack -214.1 ps

The RTL of commit b9a97ff registers the carry-save rows (held_rows) before
the final adder, and run B no longer shows the path.

The report of run A also found 12,754 standard cells with open supply pins:
the repair buffers were added after the grid's global connection. The place
stage now runs global_connect after detailed placement, and the report holds
every level to zero open supply pins.

Run A's placement stage took 25 minutes, too long for continuous
integration. The stage was split into global placement with the scan stitch
(4_global_place) and repair with detailed placement (5_place), and the
lane's CI target stops after the first, where it checks the constraints,
the macros and the supply connections. From RTL that target took 11.6
minutes on four threads.

In B every violating path ended on an SE pin, fed from scan_en through nine
buffer levels after the 602 ps input delay. scan_en changes only in test,
where the clock runs at 10 ns. The flow's own mode of the SDC now gives
scan_en nine core cycles for setup and keeps hold at the same edge, as
lane_place_2 records. The worst register-to-register path of B had 2.5 ps
of slack, in the CSI multiplier's input stage.

3. Pictures
===========

No pictures were kept of A or B: both databases were replaced by the next
runs before the picture target existed. lane_place_2 has them.

4. Not checked
==============

Clock tree, routing, parasitics, hold and slew were not run for these
placements.
