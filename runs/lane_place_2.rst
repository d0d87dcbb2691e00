===========================
Run lane_place_2: srs_lane
===========================

1. Run
======

The lane was taken by ``make check-floorplan-lane report-lane images-lane``
from synthesis through floorplan, power grid, global placement with the scan
swap and stitch, repair and detailed placement, on the RTL with CMAC_COUNT 1.
Timing is at SS with ideal clocks and the 35 ps setup uncertainty and 5%
derates of the SDC. The figures before and after are given in the following
table.

==============  ==============  ==============
Figure          lane_place_1    lane_place_2
==============  ==============  ==============
Setup WNS       -31.0 ps        -2.4 ps
Setup TNS       -1,051.8 ps     -5.7 ps
Cells           32,691          32,629
Cell area       6,592 um2       6,562 um2
Utilisation     54.7%           54.6%
SLVT share      2.4%            2.3%
Route overflow  0               0
==============  ==============  ==============

2. Diagnosis and fix
====================

In lane_place_1 every worst path started at scan_en, which the flow times
with the functional port budget so that shift paths into the SI pins get
hold repair. scan_en changes only in test, where the clock runs at 10 ns, so
the flow's SDC now gives those paths nine core cycles for setup and keeps
hold at the same edge. This multicycle exists only in the flow's own mode:
sign-off holds scan_en at 0 in func and times shift at 10 ns. It has no proof
or bench assertion yet, which is listed as open.

The worst path left runs from the CSI weighting multiplier's carry chain
(about 650 ps) through 13 wire buffers (about 400 ps) to an output register
of the readout:

.. code-block:: text

   Startpoint: u_csi.g_multiplier[2].held_rows[3]$_DFF_P_
   Endpoint:   u_csi.g_lane[3].value[47]$_DFF_P_
        1   71.8   71.8 v u_csi.g_multiplier[2].held_rows[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        3   38.6  146.2 v _24028_/Y (OR3x2_ASAP7_75t_SL)
        ...
        1   17.1  650.5 v _24054_/Y (AOI21x1_ASAP7_75t_SL)
        1   33.7  684.2 v wire14149/Y (BUFx2_ASAP7_75t_L)
        ...
              1045.7   data arrival time          slack -2.4 ps

The fix for the next run is a register at the multiplier's output, so that
the wire to the readout register gets a cycle of its own. The readout has
spare latency (at most 10 of 16 cycles are used).

3. Pictures
===========

The placed layout (lane_place_2_layout.png) shows the two hop buffers at the
north, the datapath in the middle and the eight estimate store macros in
mirrored pairs in the south, with their pin edges facing the logic channels.
The congestion map (lane_place_2_congestion.png) is from a global route with
0 overflow.

4. Not checked
==============

Clock tree, routing, parasitics, hold and slew are not run for this
placement.
