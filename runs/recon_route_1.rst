============================
Run recon_route_1: srs_recon
============================

1. Run
======

The top was placed again on the partitions' routed views (the lane's from
lane_route_3, the solver's from solver_route_2, before the change-order
stage) and taken into its clock tree by ``make gds-recon`` with the views
held as they were (``make -o`` on the six view files, since the
partitions' change-order runs were still going). Floorplan, grid, global
placement and placement ran; the clock-tree stage stopped in hold repair:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10436 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Its figures before repair (reports/6_cts/slack_before_repair.txt, flow
mode):

======  =========  ===========  ===========
Corner  Check      WNS          TNS
======  =========  ===========  ===========
SS      setup      -511.5 ps    -95.5 ns
SS      hold       -245.1 ps    -198.4 ns
FF      setup      +95.9 ps     0
FF      hold       -151.6 ps    -154.0 ns
======  =========  ===========  ===========

Setup repair left 235 endpoints failing, and hold repair found 5,063.

2. Diagnosis
============

The stage's script was run again by hand up to the end of the tree, with
the worst paths and the clock arrivals reported (not committed; the
figures are from that session):

- The top's registers see a mean clock arrival of 1,004 ps at SS. The
  partitions' clock pins see 464 to 530 ps (lanes) and 698 ps (solver),
  and the lanes' own tree adds about 415 ps inside.
- The builder balanced the gated branches against the partitions by
  latency ("Balancing latency for clock clk: inserted 199 delay
  buffers"): chains of up to 24 BUFx12f, about 400 ps at SS, ahead of
  single clock gates, and none ahead of others. The worst hold path runs
  from u_strip3.chain_data_q[174] (clock at 555 ps) into
  u_csi_skid.spare_data_q[174], whose clock is later by more than the
  data path.
- The wire repair of the tree (repair_clock_nets -max_wire_length 40)
  strung nine BUFx6f between the clk port and the root buffer, 250 ps
  before the first branch.
- The worst setup path, -511.5 ps, is scan_en into the register file's
  scan inputs in the flow mode, where scan_en is timed from the mean clock
  arrival; the worst functional one is m_axis_csi_tready into
  u_status.csi_count[15], -136.7 ps.

The top's tree therefore needs its own construction, as design review B1
plans it: the partitions' clock pins hung on the tree by the flow at the
arrival that their views' insertion delay calls for (as the SRAM clocks
are), the builder's latency balancing left out, and the root placed next
to the clk port or the port's wire buffered once with a strong cell.

3. Not checked
==============

No top clock tree was saved, so there is no routed top, GDS or sign-off
run of it, and no flat timing on final netlists. No layout picture of
this run exists; the placed top of recon_place_2 is the last one.
