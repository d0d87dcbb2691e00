=================================
srs_recon: integration notes
=================================

1. Block
========

srs_recon is a hard block for the massive-MIMO baseband SoC, which places
four of them, one per carrier. It runs on a 900 MHz core clock (clk) and a
400 MHz AHB-Lite fabric clock (hclk), which are asynchronous to each other.
The block contains four lane partitions (srs_lane, u_lane0 to u_lane3) and
one solver partition (srs_solver, u_solver), each hardened and placed in
the top as a macro, and 43 SRAM macros of the asap7 kit. The function, the
ports and the registers are specified in the specification and in the
interface specification. These notes give what the SoC needs to place,
connect, time and supply the block.

Two revisions are delivered. Revision A is the base design of the first
stepping. Revision B is the second stepping's change order, which raises
the hold uncertainty from 5 to 10 ps and lowers the maximum transition on
signal nets from 160 to 110 ps on the routed databases of revision A, with
the RTL, the macros, the pins, the power grid and the clock tree unchanged
(specification, section 21).

The hand-off views of both revisions are written by ``make handoff``, under
build/handoff/rev_a and build/handoff/rev_b, for each level: the GDS, the
abstract LEF, Liberty views at SS, TT and FF, the netlist, the SPEF, and
the constraints of each mode written flat from the final database. That
target has not been run yet, and revision B has final databases for the
solver only.

The block is not signed off. The lane (on its previous floorplan) and the
solver pass sign-off in revision A, and the solver in revision B. The top
has a routed database with open items, and its present clock tree has
been built only to the global route. Section 6 gives the figures of each level and revision, and
section 9 the open items.

2. Outline and pins
===================

2.1 Outline
-----------

The outline follows from the partition row and the 1.6:1 aspect
(flow/srs_recon/outline.tcl). Its figures are given in the following table.
They are those of the floorplan of run recon_route_9, build 3, and of the
sign-off of run recon_route_7, which agree.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Die                         632.88 x 395.28 um (250,165 um2)
Core                        630.72 x 393.12 um, 1.08 um inside the die
Aspect                      1.601
Routing layers              M2 to M7
Supply pins                 M7 straps, VDD and VSS (section 5)
North edge                  556 signal pins on M5, 0.024 x 0.288 um
West edge                   269 signal pins on M4, 0.288 x 0.024 um
South and east edges        no pins
==========================  ===============================================

The lanes and the centre column (the filter table above u_solver) stand in
one row, and a strip about 56 um high runs along the north edge above them
(specification, section 19). The block uses no layer above M7, and the
SoC's M8 supply straps land on the top's M7 straps.

2.2 North edge
--------------

The north edge carries both streams and the request port in the
beam-weight cluster's order, lane-major and LSB first. The order is fixed
by flow/srs_recon/pins.tcl, which lists the port names in order and sorts
the bits of each name upwards (ports_in_order in scripts/flow_pins.tcl).
The pins are spread evenly from 1% to 99% of the die width and each is set
on the nearest M5 track, so neighbours lie 1.104 or 1.152 um apart
(1.116 um on average). Their order from west to east is given in the
following table, with the centre of the first and the last pin of each
group as read from the floorplan of run recon_route_9, build 3.

=====  ============================  ===  =====  ===========  ==========
Order  Port                          Dir  Pins   First x, um  Last x, um
=====  ============================  ===  =====  ===========  ==========
1      s_axis_est_tdata[0] to [255]  in   256    6.876        291.324
2      s_axis_est_tuser[0] to [15]   in   16     292.476      309.180
3      s_axis_est_tlast              in   1      310.284
4      s_axis_est_tvalid             in   1      311.436
5      s_axis_est_tready             out  1      312.540
6      csi_req_user[0] to [3]        in   4      313.644      317.004
7      csi_req_valid                 in   1      318.108
8      csi_req_ready                 out  1      319.212
9      m_axis_csi_tready             in   1      320.364
10     m_axis_csi_tvalid             out  1      321.468
11     m_axis_csi_tlast              out  1      322.572
12     m_axis_csi_tuser[0] to [15]   out  16     323.676      340.428
13     m_axis_csi_tdata[0] to [255]  out  256    341.532      625.980
=====  ============================  ===  =====  ===========  ==========

Bits 32a to 32a+31 of either data bus hold antenna a of the beat's lane
(interface specification, section 2), so each antenna's 32 bits lie
together over about 35.7 um.

2.3 West edge
-------------

The west edge carries the scan ports just below the strip, and the clocks,
the resets and the AHB-Lite port beside the strip, where the synchronisers
and the register file stand. The scan ports stand just below the strip,
0.288 um apart, so that their nets reach the strip over a short run of
the channel beside u_lane0. The other ports are spread evenly from the strip's lower edge
(338.08 um) to 99% of the die height, each on the nearest M4 track, about
0.576 um apart. Their order from south to north is given in the following
table (floorplan of run recon_route_9, build 3).

=====  ============================  ===  =====  ===========  ==========
Order  Port                          Dir  Pins   First y, um  Last y, um
=====  ============================  ===  =====  ===========  ==========
1      scan_en                       in   1      283.020
2      scan_mode                     in   1      283.308
3      scan_in[0] to [87]            in   88     283.596      308.652
4      scan_out[0] to [87]           out  88     308.940      333.996
5      clk                           in   1      338.364
6      rst_n                         in   1      338.940
7      hclk                          in   1      339.564
8      hresetn                       in   1      340.140
9      ahb_* (table below)                87     340.716      391.020
=====  ============================  ===  =====  ===========  ==========

The AHB-Lite ports are placed by one pattern (ahb_*), whose bits are
sorted by bit number first and by port name second, so the buses are
interleaved. A port of one bit counts as bit 0. The resulting order from
south to north is given in the following table.

=========  ===================================================  ===========  ==========
Bits       Ports, in order at each bit                          First y, um  Last y, um
=========  ===================================================  ===========  ==========
0          ahb_haddr, ahb_hrdata, ahb_hready, ahb_hreadyout,    340.716      346.572
           ahb_hresp, ahb_hsel, ahb_hsize, ahb_htrans,
           ahb_hwdata, ahb_hwrite, ahb_irq
1          ahb_haddr, ahb_hrdata, ahb_hsize, ahb_htrans,         347.148      349.500
           ahb_hwdata
2          ahb_haddr, ahb_hrdata, ahb_hsize, ahb_hwdata          350.076      351.852
3 to 11    ahb_haddr, ahb_hrdata, ahb_hwdata                     352.428      367.644
12 to 31   ahb_hrdata, ahb_hwdata                                368.220      391.020
=========  ===================================================  ===========  ==========

2.4 Scan chains
---------------

Each scan pair (scan_in[n], scan_out[n]) carries one chain of one clock
domain. Every chain is built from flip-flops that have an inverted output
only, so a chain of odd length inverts the shifted pattern. The chains are
assigned as the following table gives. Their lengths are from the stitch
reports of the named runs.

=========  ===========  ======  ======  ===========  ==========================
Pairs      Owner        Clock   Chains  Flip-flops   Run
=========  ===========  ======  ======  ===========  ==========================
0 to 15    u_lane0      clk     16      558 or 559   lane_route_6
16 to 31   u_lane1      clk     16      558 or 559   lane_route_6
32 to 47   u_lane2      clk     16      558 or 559   lane_route_6
48 to 63   u_lane3      clk     16      558 or 559   lane_route_6
64 to 71   u_solver     clk     8       379 or 380   scan_flush_1
72 to 86   top          clk     15      571 or 572   recon_route_9, build 3
87         top          hclk    1       219          recon_route_9, build 3
=========  ===========  ======  ======  ===========  ==========================

In shift mode scan_en and scan_mode are 1 and both clocks run at 100 MHz.
The tester changes scan_en at least 10 ns before a rising edge of clk and
holds it 10 ns after (interface specification, section 1).

3. Port budgets
===============

3.1 Top ports
-------------

The top's constraints (flow/sdc/srs_recon.sdc) give each port an outside
delay in each mode, as the following table shows. The minimum delay is 0
on every port, so hold is checked against a source or load that switches
at the clock edge. The delays count from the mean clock arrival at the
block's own registers at each corner, not from the clock pin. Section 4.2
gives that arrival, and the flat constraints of the hand-off are written
with it.

=========================================  =====  ==========  ==============  =============
Ports                                      Clock  func, in    func, out       shift, in/out
=========================================  =====  ==========  ==============  =============
s_axis_est_*, csi_req_*, m_axis_csi_*      clk    445 ps      445 ps          4.0 ns
ahb_*                                      hclk   1.25 ns     1.25 ns         4.0 ns
scan_in[86:0], scan_out[86:0]              clk    445 ps      no setup check  4.0 ns
scan_in[87], scan_out[87]                  hclk   1.25 ns     no setup check  4.0 ns
scan_en, scan_mode                                held at 0                   held at 1
=========================================  =====  ==========  ==============  =============

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.
In func the scan inputs are held at 0 and scan_out carries no defined
value, so its setup is not checked there. The resets are asynchronous:
rst_n and hresetn have an outside delay of 0 in func and 4.0 ns in shift,
no hold check, and must reach the first synchroniser stage within one
period of their own clock (1.111 ns and 2.5 ns in func).

Sign-off requires every register on a port path to be clocked within 5%
of the core period (55.6 ps) of the mean at every corner. On the routed database of run
recon_route_7, 14 of the 810 port registers missed this by up to 5.4 ps
(worst 61.0 ps at SS). On the global route of run recon_route_9, build 3,
every port register lies within 12.7 ps of the mean.

3.2 Partition ports
-------------------

Every partition port except the clock and scan is registered inside the
partition, and each side of a partition port may use 40% of the core
period (specification, section 14). The partitions' constraints give the
top's side as an outside delay, as the following table gives, and their
sign-off configurations hold the functional delays to at least 54.0% of
the period on inputs and 56.8% on outputs. The partition pins lie on M5
along each partition's north edge.

=====  ==========  ==============  ===========  ============
Mode   Period      Each side       Input delay  Output delay
=====  ==========  ==============  ===========  ============
func   1,111 ps    444.4 ps        601.6 ps     631.6 ps
shift  10,000 ps   4,000 ps        5,935 ps     5,965 ps
=====  ==========  ==============  ===========  ============

The boundary is timed flat by the project's flat timing script. On the
global route of run recon_route_9, build 3, no partition pin uses more
than the top's side of its setup budget, the tightest with 215.8 ps to
spare, while 271 pins pass the hold side by up to 22.1 ps with positive
hold slack (6.6 ps at worst). On the routed database of run recon_route_7,
136 to 209 partition pins were over their budgets in the four mode and
corner runs.

4. Clocks and resets
====================

4.1 Clocks
----------

The clocks are given in the following table. The SoC must provide them as
two asynchronous clocks. Setup uncertainty is 35 ps on both. Timing uses
5% derates on cells and nets and 10% on the SRAMs.

=====  ==================  ============  ==================  =================  =================
Clock  Functional period   Shift period  Hold uncertainty,   Max transition,    Domain
                                         revision A / B      revision A / B
=====  ==================  ============  ==================  =================  =================
clk    1.111 ns (900 MHz)  10 ns         5 / 10 ps           160 / 110 ps       datapath, lanes,
                                                                                solver
hclk   2.5 ns (400 MHz)    10 ns         5 / 10 ps           160 / 110 ps       AHB-Lite slave,
                                                                                register file
=====  ==================  ============  ==================  =================  =================

hclk may stop once the first settings image after rst_n has reached the
core, and clk may stop while the core is idle. The crossings resume when the
clock runs again.

4.2 Insertion delay
-------------------

The top's tree drives each partition's clock pin early by the partition's
own insertion delay, so that the partitions' registers and the top's are
clocked together. The mean register arrival is the reference of every port
budget. The arrivals on the routed database of run recon_route_7, from its
sign-off, are given in the following table.

=====================  ========  ========  ========
Mean register arrival  SS        TT        FF
=====================  ========  ========  ========
clk                    867.8 ps  649.0 ps  528.0 ps
hclk                   87.2 ps   64.0 ps   51.4 ps
=====================  ========  ========  ========

That database has the previous clock tree. The present tree has been
timed on the global route only. The tree reports of recon_route_7, build
2, and of recon_route_9, build 3, as read on their global routes, are
compared in the following table. A lead is
the time by which a partition's clock pin is fed before the mean arrival
of the top's registers.

=================================  ===================  ===================
Figure, global route               recon_route_7        recon_route_9
=================================  ===================  ===================
Port registers' mean, SS / FF      890.5 / 541.0 ps     988.3 / 611.7 ps
Lanes' lead, SS                    462.5 to 491.7 ps    467.5 to 487.1 ps
Lanes' lead, FF                    n/r                  279.6 to 291.7 ps
Solver's lead, SS / FF             202.7 ps / n/r       203.6 / 115.6 ps
Spread of every clk register, SS   n/r                  31.2 ps
=================================  ===================  ===================

n/r: not recorded. The present tree, with its trunk along the strip and
a delay line at its root, clocks the port registers about 100 ps later
than the previous tree did. The partitions' own insertion delays, which the leads
aim at, are given in the following table from the timing views of their
routed databases.

==========  ========  ========  ========  ==========
Partition   SS        TT        FF        Run
==========  ========  ========  ========  ==========
srs_lane    472.5 ps  353.0 ps  285.9 ps  lane_eco_4
srs_solver  220.0 ps  168.3 ps  139.8 ps  eco_2
==========  ========  ========  ========  ==========

On the routed database of run recon_route_7 the ungated clk registers
spread by 375.1 ps at SS, against the specification's 50 ps, which the
present tree is drawn to close (section 9). The tree stage was changed
after run recon_route_9 to feed the partitions 15 ps ahead of their
insertion delay. That change has not been run, so it has no figures yet.

4.3 Resets
----------

rst_n and hresetn are asynchronous and active low. Each passes through a
synchroniser on its own clock, which asserts and releases the reset
synchronously, and the registers of every port enter reset one cycle
before the logic behind them. No port accepts a transfer while the logic
behind it is in reset, so the SoC may present a transfer at any time and
it waits. The minimum lengths are given in the following table, and the
effect of each reset alone is stated in the interface specification,
section 6.

=======  =====  ============================  ==============================================
Reset    Clock  Minimum length                Note
=======  =====  ============================  ==============================================
rst_n    clk    16 clk cycles and 4 hclk      Both clocks must run. After it ends, passes and
                cycles                        readouts wait for the register file's settings
                                              image, so hclk must keep running.
hresetn  hclk   8 hclk cycles                 Passes, readouts and the estimates go on.
=======  =====  ============================  ==============================================

In shift mode scan_mode bypasses both synchronisers, and the reset pins act
on the logic directly, so the tester holds them steady.

5. Power
========

5.1 Supplies and grid
---------------------

The block has one voltage domain with one supply (VDD) and one ground
(VSS), and no power gating. The kit's corners are SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. Power and IR drop are
analysed at TT, with the activity of the top testbench's workload run.

Each level builds its grid in scripts/flow_pdn.tcl, with the pitches of
its settings file, as the following table gives. A pitch is the distance
between two straps of the same net.

=====  ====================  ========  ========  ================  ==============================================
Layer  Straps                Width     Pitch     Levels            Use
=====  ====================  ========  ========  ================  ==============================================
M1     rails                 0.018 um  0.54 um   all               cell rows
M2     rails                 0.018 um  0.54 um   all               cell rows
M4     SRAM rails                                all               inside each SRAM, tied to the M5 straps
M5     vertical              0.120 um  5.4 um    all
M6     horizontal            0.288 um  5.4 um    all               a partition's supply pins
M7     vertical              0.544 um  10.8 um   srs_recon only    the block's supply pins (59 per net), landing
                                                                   on the partitions' M6 straps
=====  ====================  ========  ========  ================  ==============================================

The SoC feeds the block where its M8 straps cross the top's M7 straps, and
the specification's analysis is to be fed only at those points. The SoC's
M8 pitch and offset are not known to the project, so the analyses so far
were fed on the whole M7 pin shapes (section 9).

5.2 IR drop budget
------------------

The static drop limit is 3% of the supply per rail. Because the drops of
the levels add, each partition is held to 1% and the top to 2%. The top's
analysis loads every M7-to-M6 landing point of a partition with that
partition's own workload power. The figures of revision A are given in the
following table.

==========  =====  ================  ==================================
Level       Limit  Worst drop        Run
==========  =====  ================  ==================================
srs_lane    1%     0.47%             lane_eco_4, sign-off
srs_solver  1%     0.339%            eco_2, sign-off
srs_recon   2%     0.832% (5.8 mV)   recon_route_7, sign-off
Sum         3%     1.298%            recon_route_7, target check
==========  =====  ================  ==================================

The worst drop of the top lies over u_lane3, and the largest sum is that
of the lane and the top on VDD. The solver's change order leaves its drop
at 0.339% (eco_3). The lane's and the top's change orders have no figure.

5.3 Power
---------

The power figures are on the workload run at TT, as the following table
gives. The SRAM share is the statement of work's figure for each macro
(3.0 mW for a 256x128, 2.5 mW for a 64x256 and 1.0 mW for a 256x32), not
a measurement.

==========  ========  ===============  ======================================
Level       Power     SRAM (macros)    Run
==========  ========  ===============  ======================================
srs_lane    68.4 mW   29.0 mW (10)     lane_eco_4, sign-off
srs_solver  16.2 mW   4.0 mW (2)       eco_2, sign-off; eco_3 the same
srs_recon   309.5 mW  122.5 mW (43)    recon_route_7, sign-off
==========  ========  ===============  ======================================

The top's figure includes its four lanes and the solver at their own
figures, so its own logic and the filter table take about 19.7 mW.

6. Figures by revision
======================

6.1 Revision A
--------------

The sign-off figures of revision A are given in the following table, with
setup in the functional mode at SS and hold at FF. Figures on a global
route are the flow's own, in its flow mode, and are marked so.

.. list-table::
   :header-rows: 1
   :widths: 11 23 11 11 10 10 24

   * - Level
     - Database
     - Setup
     - Hold
     - Power
     - IR drop
     - Result and run
   * - srs_lane
     - routed, previous floorplan
     - +3.8 ps
     - +1.5 ps
     - 68.4 mW
     - 0.47%
     - SIGNOFF PASS (lane_eco_4, on the route of lane_route_5, and signed
       off again on the RTL of design review D7)
   * - srs_lane
     - routed, present floorplan
     - +11.1 ps
     - +3.4 ps
     - 68.1 mW
     - 0.468%
     - SIGNOFF PASS, 27 checks, routed clean in 2 h 19 min (signoff_1)
   * - srs_solver
     - routed
     - +5.9 ps
     - +6.6 ps
     - 16.2 mW
     - 0.339%
     - SIGNOFF PASS (eco_2, rebuilt with the same figures in
       solver_route_3, and signed off again on the RTL of design review D7)
   * - srs_recon
     - routed, previous tree
     - -20.3 ps
     - -3.2 ps
     - 309.5 mW
     - 0.832%
     - open: slack, clocks, electrical and record; every other check
       passes (recon_route_7)
   * - srs_recon
     - present tree, global route
     - -26.0 ps (global route)
     - +8.7 ps (global route)
     - not yet run
     - not yet run
     - detailed route stopped at 4,408 markers in one dense spot of the
       strip; the strip bands are placed again (signoff_1)

6.2 Revision B
--------------

The figures of revision B are given in the following table, with the
10 ps hold uncertainty and the 110 ps transition limit.

.. list-table::
   :header-rows: 1
   :widths: 11 23 11 11 10 10 24

   * - Level
     - Database
     - Setup
     - Hold
     - Power
     - IR drop
     - Result and run
   * - srs_lane
     - change order, global route
     - +8.3 ps (global route)
     - +2.0 ps (global route)
     - not yet run
     - not yet run
     - 291 cells added (0.79%) on the present floorplan's signed-off
       database, judged on its global route (lane_eco_6); not routed
   * - srs_solver
     - routed
     - +5.6 ps
     - +1.2 ps
     - 16.2 mW
     - 0.339%
     - SIGNOFF PASS, 28 checks, 22 cells added or resized (0.07%),
       equivalent to revision A (eco_3)
   * - srs_recon
     - none
     - not yet run
     - not yet run
     - not yet run
     - not yet run
     - not yet run

The lane's change order in the table was made on the present floorplan's
signed-off database (signoff_1), by the same change-order script as the
solver's signed-off change order; its detailed route has not run.

7. Estimates
============

The kit's SRAMs (fakeram7_64x256, fakeram_256x128 and fakeram7_256x32)
have an abstract view and a Liberty view at a typical corner only, and no
layout. Every figure that depends on them is therefore an estimate:

- timing through SRAM pins, where the typical view is used at SS and FF
  with a 10% derate
- SRAM power, which is the statement of work's figure for each macro
  (section 5.3)
- IR drop in and around the SRAMs, which rests on those powers
- area and utilisation, which rest on the macros' abstract sizes (14,348
  um2 of SRAM in a lane, 1,756 um2 in the solver and 1,556 um2 in the top)

The SRAMs stay empty cells in the GDS of every level. Every figure of
the top also rests on the partitions' timing views and abstracts, and
flat timing across the levels is run only by the project's own script.

8. Deviations from the statement of work
========================================

The block solves one interior and two edge filters per user, where the
statement of work (section 2) names three edge filters. With eight taps
stepped by four resource blocks across a 64-RB hop, only the first and
the last grid point have a window that the hop edge clips, so a third edge
filter would serve no point. The fourth word of each user's row in the
filter table is not used (design review D1).

Every level has more cells than the statement of work estimates, as the
following table gives. The counts are standard cells of the flow's flat
synthesis. The synthesis reports also count the SRAM macros and, at the
top, the partition instances as cells (29,957, 29,227 and 24,962). The
specification (section 16) shows which units hold the cells.

==========  ========  ===========  =====  =======================
Level       Estimate  Synthesised  Ratio  Run
==========  ========  ===========  =====  =======================
srs_lane    21,000    29,947       1.43   recon_route_8, build 3
srs_solver  20,000    29,225       1.46   signoff_2
srs_recon   12,000    24,956       2.08   recon_route_9, build 3
==========  ========  ===========  =====  =======================

The lane's count is at one complex MAC unit (CMAC_COUNT = 1), which lies
nearest the lane's estimate. The statement of work accepts one to three
units, and at one unit a user-hop is absorbed every 4,913 cycles (about
5.5 us at 900 MHz). The sign-off's size check passed at the lane and the
solver, and at the top on recon_route_7's synthesis.

9. Open items
=============

The following items stand at hand-off. The sign-off's own list is
signoff/pending.

- The top is not signed off. On the routed database of run recon_route_7
  it misses setup by 20.3 ps at SS and hold by 3.2 ps at FF, 14 port
  registers lie up to 5.4 ps outside their window, 5 clock pins pass
  60 ps of slew at TT (worst 64.7 ps), 71 to 82 pins pass the 160 ps
  transition limit (worst 871 ps, most of them on scan nets), its hold
  buffers take 10.40% of its cell area against 5%, and its ungated clk
  registers spread by 375.1 ps against 50 ps.
- The top's present floorplan and clock tree (runs recon_route_8 and
  recon_route_9) bring the scan nets' slew, the hold-buffer area and the
  spread within their limits on the global route, where setup misses by
  21.1 ps and hold by 0.9 ps at FF. The top has not been routed, extracted or signed off on
  them, and the tree stage's latest change has not been run.
- The lane's floorplan was changed after its sign-off (run lane_route_6),
  so the lane's route, change order, views and sign-off, and the top that
  stands on its views, must be built again.
- Revision B exists for the solver only. The lane's change order has no
  routed database (lane_eco_5). The top's change order is built on the
  partitions' change-order views, so it waits for the lane's, and has not
  run.
- The IR analyses fed the top on its whole M7 straps. The drop with feeds
  only where the SoC's M8 straps cross them has not been analysed.
- Flat timing across the levels on the present tree leaves 271 partition
  pins over the hold side of their budgets by up to 22.1 ps (recon_route_9,
  build 3).
- Survivor 94 of the top's mutant check has no decided proof that it
  changes no port or register (mutants_4). The mutant check itself passes.
- runs/signoff.csv holds no row for the top, since the top has not passed
  sign-off.
