=========================================
Lane synthesis at each CMAC_COUNT
=========================================

1. Runs
=======

The lane was synthesised by ``make synth-lane-cmac`` at each allowed value
of CMAC_COUNT, from copies of the RTL of commit b9a97ff in which only the
localparam line differs. Synthesis is the ORFS Yosys flow with the settings
of flow/srs_lane/config.mk: the SS (WC) corner, a 1,111 ps clock for ABC,
LVT, RVT and SLVT cells, no adder map and no ABC pass inside ``synth``.
Flip-flops are still DFFHQN here, before the scan swap.

2. Results
==========

The following table gives the cell counts of the synthesised netlist. Logic
cells leave out buffers and tie cells. Area is the standard-cell area
without the ten SRAM macros (14,347 um2).

==========  ======  ===========  ======  ==========  ==========  ==========
CMAC_COUNT  Cells   Logic cells  Flops   Cell area   SLVT share  Chip area
                                         (um2)                   (um2)
==========  ======  ===========  ======  ==========  ==========  ==========
1           29,773  28,290       8,930   4,383       15.7%       18,730
2           37,146  34,988       9,427   5,402       19.3%       19,749
3           46,068  42,991       9,932   6,557       23.2%       20,904
==========  ======  ===========  ======  ==========  ==========  ==========

3. Decision
===========

The plan sets CMAC_COUNT to the value whose lane cell count lies nearest
21,000, which is one unit at 29,773 cells. The RTL carries CMAC_COUNT = 1.
Every count is above the plan's estimate of 21,000 because an ASAP7
netlist counts more cells for the same logic than the estimate assumed. All
three stay under the locked 42,000 cells of the lane.

An earlier RTL, before the lane's reduction and CSI rework, gave 41,180,
55,328 and 66,372 cells at one, two and three units with the same flow.
