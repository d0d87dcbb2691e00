=============================================
Run targets_1: target check, final partitions
=============================================

1. Run
======

The project's target check (scripts/check_targets.py) ran on the final
databases and parasitics of the lane (lane_route_3, its sign-off run
lane_full_1) and of the solver (eco_1, its sign-off run solver_full_3):

.. code-block:: text

   python3 scripts/check_targets.py --stage final --levels srs_lane srs_solver \
       --signoff srs_lane=build/signoff/lane_full_1/report.json \
       --signoff srs_solver=build/signoff/solver_full_3/report.json \
       --out build/check_targets/final_1 --threads 4

2. Result
=========

.. code-block:: text

   hold_buffers/srs_lane          pass  2.22% of 7257 um2 standard-cell area (under 5%), 2207 hold buffers, 160.9 um2
   slvt_share/srs_lane            pass  3.6% of 37281 cells (at most 25%): LVT 8901, RVT 27037, SLVT 1343
   nets_over_110/srs_lane         info  222 signal nets over 110 ps at SS, func, extracted parasitics (listed in srs_lane_func_SS_nets_over_110.txt)
   hold_buffers/srs_solver        pass  1.41% of 4444 um2 standard-cell area (under 5%), 859 hold buffers, 62.6 um2
   slvt_share/srs_solver          pass  5.4% of 30347 cells (at most 25%): LVT 4395, RVT 24324, SLVT 1628
   nets_over_110/srs_solver       info  4 signal nets over 110 ps at SS, func, extracted parasitics (listed in srs_solver_func_SS_nets_over_110.txt)
   ir_drop/srs_lane               info  VDD 0.401%, VSS 0.401%
   ir_drop/srs_solver             info  VDD 0.262%, VSS 0.339%
   ir_drop/srs_recon              FAIL  cannot run: build/signoff/srs_recon/report.json is missing
   ir_sum/srs_lane+top            FAIL  cannot run: a level's drop is not known
   ir_sum/srs_solver+top          FAIL  cannot run: a level's drop is not known
   clock_slew/srs_lane            skip  flow/sdc/srs_lane.sdc sets no set_max_transition -clock_path, so there is no limit to measure
   clock_slew/srs_solver          skip  flow/sdc/srs_solver.sdc sets no set_max_transition -clock_path, so there is no limit to measure
   run_time                       info  68 s
   TARGETS FAIL: 3 items failed

3. Reading
==========

Hold buffers (lane 2.22%, solver 1.41%) and the SLVT share (lane 3.6%,
solver 5.4%) meet their targets. The IR items of the top fail because the
top has no sign-off run: its drop, and so the sum against 3%, is not known.
The SDCs set no clock-path transition limit, so the clock-slew item has no
limit to measure and says so. The lane's 222 nets over 110 ps are the
change order's work (design review B2); the change-order stage has not run
on the lane yet.

4. Not run
==========

The top, and with it the flat timing on final netlists and the IR sum.
