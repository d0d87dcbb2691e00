==============================
Run solver_place_2: srs_solver
==============================

1. Run
======

The solver was taken from synthesis through floorplan, power grid, global
placement with the scan swap and stitch, repair and detailed placement by
the flow of this record's commit. Timing is at SS with ideal clocks. The
figures of the two solver placements are given in the following table.

==============  ==============  ==============
Figure          solver_place_1  solver_place_2
==============  ==============  ==============
Setup WNS       -4.9 ps         -7.2 ps
Setup TNS       -19.2 ps        -34.6 ps
Cells           28,828          28,910
Cell area       4,258 um2       4,264 um2
Utilisation     58.0%           58.0%
SLVT share      4.4%            4.7%
Route overflow  0               0
==============  ==============  ==============

2. Diagnosis
============

Both runs lie within the 55 ps that this phase allows. The utilisation is
three points above the specification's 55%, because the outline was derived
before repair added its cells. The picture (solver_place_2_layout.png) shows
the two SRAMs in the north half with a band of logic above them, not against
the north edge as the plan asks; the next floorplan moves them to the edge
that faces the filter table.

3. Not checked
==============

Clock tree, routing, parasitics, hold and slew are not run for this
placement. The cause of the 2.3 ps change between the two runs was not
analysed.
