===========================
Run mutants_5: srs_recon
===========================

1. Run
======

The proof of the top's last open mutant survivor is decided. Survivor 94
is the readout's all_available without the terms of lanes 0 to 2, so that
a point is launched once lane 3 holds it. In run mutants_4 abc pdr was
still adding frames on its proof after 20 minutes. The check now carries
lemmas that state, cycle by cycle, how far each lane's readout has
progressed, and k-induction proves them together with the comparison of
the original and the mutated readout (formal/srs_readout_launch.sby, task
proof, commit 4c1d7c6). The RTL and the bench are unchanged.

.. code-block:: text

   summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:34 (154)
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

2. Method
=========

2.1 Model
---------

The check holds the same logic as in run mutants_4: both readouts, the
scheduler with its other inputs free, the four strip slices and the centre
stage of the merge chain, the output skid buffer, and each lane's readout
unit and estimate store port, with one free pass write pattern for all
four lanes. The input rules are those of run mutants_4, with one addition.
They are given in the following table.

=========================================  ===========================================
Rule                                       Source
=========================================  ===========================================
The block starts with a core reset         interface specification, section 6, Resets
A core reset lasts at least 8 cycles       interface specification, section 6, Resets
                                           (16 cycles, half of it assumed)
The four lanes run each pass together, so  specification, section 9, Scheduler and
their pass writes fall in the same cycles  ordering
The core clock changes in every step of    interface specification, section 1, Ports
the model                                  (clk, the 900 MHz core clock)
=========================================  ===========================================

The clock rule is new (formal/srs_clock_toggle.v). The merge chain's lane
tags and the skid buffer's last flag are registers on gated clocks, so the
proof keeps the multiclock model, in which each step may or may not move
the clock. Without the rule a window of any length could hold no clock
edge, and induction would gain nothing from its depth.

2.2 Lemmas
----------

The lemmas (formal/srs_readout_launch_lemmas.vh) are asserted together
with the comparison, so each one is proved and none is assumed. The check
keeps counters of its own for the cycles since the last reset and since the
last readout start, for the reads granted to each lane since the start, and
for the chain steps since each of the last two launches. The lemmas fall
into the groups of the following table, counted after the loops are
unrolled.

===========================  ==================================================  =======
Group                        Content                                             Asserts
===========================  ==================================================  =======
Reset pipeline               rst_n history against the synchroniser, the logic   31
                             and port reset copies and the lanes' resets, with
                             the 8-cycle rule carried through each stage
Reset                        every lane idle from the third cycle of a reset     16
Commands and request port    csi_start, each strip stage's pulse and each        16
                             lane's start_q at a fixed age of the readout,
                             csi_req_ready as the inverse of a running response
Readout lifecycle            lanes idle, chain and skid buffer empty and 64      65
                             points requested, read and launched once a
                             response has ended, the scheduler's csi_mask as
                             the lanes' completed reads
Merge chain and skid buffer  stage and tag of every point of the last two        56
                             launches, cadence, select copies, beat count, each
                             lane's insertions, and the last flag of each skid
                             entry
Lane progress                requests, point buffer, pending reads, read gap     265
                             and the nine-cycle point pipeline from grant to
                             point_received, for each lane
Lane order                   each of lanes 0 to 2 as far as lane 3 or further    48
                             at every stage, from the request to the received
                             count
Comparison                   outputs and registers of the two readouts           20
===========================  ==================================================  =======

The lane order carries the argument of run mutants_3. Every lane takes the
readout start in the same cycle and sees the same pass writes. Lane 0's
point enters the merge chain at the launch and each later lane's point one
chain step behind the lane before, so lane 3 frees its two-entry buffer
last. It therefore requests each point no earlier than the other lanes,
reads it no earlier and receives it no earlier, and each lane's count of
points held never falls below lane 3's. The mutant's launch condition
then equals the original's.

The proof is k-induction of depth 6 steps, or 3 clock cycles. At depth 4
the induction fails on the reset pipeline lemmas, whose window then does
not reach back past the start of a reset. The proof runs on yices. z3 passed
the base case of the same task but had not finished its induction when the
60-minute limit stopped it, and abc pdr with the lemmas had proved 167 of
the 517 assertions after 4 minutes and was stopped. The widest sum in the
model has 9 bits, so the statement of work's caution against yices on
64-bit sums does not apply.

2.3 Failing input
-----------------

The broken task drops the rule that the lanes run each pass together and
gives lane 0 pass writes of its own. abc bmc3 finds lane 0's first read
held one cycle by its own write while lane 3's is granted, and the lane
order lemma fails. The trace is replayed on yices.

.. code-block:: text

   engine_0: Output 474 of miter "model/design_aiger" was asserted in frame 41. Time =   155.81 sec
   summary: engine_0 (abc bmc3) returned FAIL
   summary:   failed assertion srs_readout_launch_check._witness_.check_7298 at srs_readout_launch_lemmas.vh:496.21-496.63 step 41
   DONE (FAIL, rc=0)

A second bad input was tried outside the make targets: the readout without
lane 3's term in all_available, so that a launch could take a point that
lane 3 has not received. abc bmc3 on the same check had found neither a
difference nor a failing lemma when it was stopped at frame 86 (43 clock
cycles) after 40 minutes, so that run shows only that no lemma fails in
that depth.

3. Results
==========

The survivors' standing before and after this run is given in the
following table. The sign-off command's own figures do not change, since
a proof outside it does not replace a survivor.

=========================================  ====================  ====================
Figure                                     mutants_4             mutants_5
=========================================  ====================  ====================
All, top bench                             29 of 30              29 of 30
Control, top bench                         17 of 20              17 of 20
Survivors proved to change no port or      3 (17, 104, 107)      4 (17, 94, 104, 107)
register under the documented rules
Survivors open                             1 (94)                0
Proof of 94                                undecided after       PASS in 2 min 34 s
                                           20 min
Broken task of 94                          FAIL at step 59, on   FAIL at step 41, on
                                           the comparison        the lane order
=========================================  ====================  ====================

make formal-mutants now passes. Run alone on one job it took 7 min 5 s,
and its five proofs took the times in the following table.

========================  ================  ======
Proof                     Engine            Time
========================  ================  ======
srs_lag_adder_streaming   abc pdr           181 s
srs_lane_command          abc pdr           0 s
srs_lane_pass_user        smtbmc z3         55 s
srs_lane_pass_lags        smtbmc z3         41 s
srs_readout_launch        smtbmc yices      144 s
========================  ================  ======

The commands were these.

.. code-block:: text

   make formal-proof-srs_readout_launch
   make formal-broken-srs_readout_launch
   make -j 1 formal-mutants
   make -j 1 formal-mutants-broken

4. Open items
=============

The proof of survivor 94 runs on yices where the other proofs use z3, and
no other solver has confirmed it. It adds the rule that the clock changes
in every step. The reset rule
still assumes 8 cycles, not the interface's 16. The proofs are not part of
make ci. The sign-off mutant check was not run again, and neither were the
bench, gate-level simulation and coverage, since neither the RTL nor the
bench changed.
