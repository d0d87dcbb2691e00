===========================
Run mutants_4: srs_recon
===========================

1. Run
======

The sign-off command's mutant check of the top was run again on the RTL of
design review D7 (``signoff run signoff/srs_recon.toml --only mutants
--out build/signoff/mutants_top -j 3``, commit 96e4426). The scheduler
change of D7 moved one mutant's line and changed no verdict, so the draw
left the same four survivors as run mutants_3. Each survivor was then given an SBY proof that compares the
RTL with the mutated RTL under the input rules of the specification and
the interface specification. Three of the proofs pass and one is
undecided. The bench was not changed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1146 s
   survivor 17 (all): rtl/srs_lag_adder.v:81: bit 0 of a constant inverted in 'if (logic_reset) begin', in the logic of u_lag_adder.streaming
   survivor 94 (control): rtl/srs_readout.v:78: '(avail0 != 2'd0) & (avail1 != 2'd0) & (avail2 != 2'd0)' stuck at 1, in the logic of u_readout.all_available
   survivor 104 (control): rtl/srs_lane_pass.v:72: u_lane3.u_pass.start_q inverted as the condition of 'if (start_q) begin', in the logic of u_lane3.u_pass.pass_user
   survivor 107 (control): rtl/srs_lane_pass.v:255: bit 0 of a constant inverted in 'if (start_q | finish) begin', in the logic of u_lane1.u_pass.lags_seen

The mutants of the lanes are drawn in one lane instance each. The lanes are
one module, and each lane proof leaves free every lane input that differs
between instances, so a proof made on srs_lane holds for all four.

2. Method
=========

Each proof holds the original module and a copy made from it by a patch in
formal/mutants, which renames the module and makes exactly the sign-off
mutant's change. Both copies take the same inputs and start from one
arbitrary state. The lane and readout checks open with a core reset, and
the lag adder's check takes resets at any time. Each asserts that every
output and register of the two agrees, except the mutated register where
its differing value is never read. Each proof has a second task, broken,
that drops one input rule and must fail with a trace.

The input rules are assumptions, and every one comes from a document. They
are given in the following table.

=======================================  ========================================  ===========================
Rule                                     Source                                    Checks
=======================================  ========================================  ===========================
A core reset lasts at least 8 cycles     interface specification, section 6 (16    17, 94, 104, 107, pass user
                                         cycles, half of it assumed)
The block starts with a core reset       interface specification, section 6        94, 104, 107, pass user
A lane leaves reset one cycle after      specification, section 11.1               17
rst_n rises and may drive its control
outputs in the first cycle after rst_n
falls
A lane sends lags 0 to 7 on              specification, section 11.1               17
consecutive cycles
ctl_start lasts one cycle                specification, section 11.1               104, 107
A pass starts only when the lanes are    specification, section 9                  104, 107
idle (after a reset or the previous
pass's ctl_done)
The four lanes run each pass together    specification, section 9                  94
=======================================  ========================================  ===========================

Proof 104 also needs the rule that a lane's pass user and hop change only
with ctl_start or within two cycles after its rst_n was low. No document states it, so it is
not assumed on trust. The pass user check (srs_lane_command.sby) proves it
on the scheduler and the strip slices that drive lanes 2 and 3, with every
scheduler input free, and the lane proof then takes it as an assumption.

The lane proofs are k-induction of depth 8 on z3. Their inductive
strengthening, formal/srs_lane_pass_timing.vh, states the pass timing of
the original lane (the issue position, and the last lag group and the last
point write through the reduce pipeline, counted from the end of RB 63's
lag group 7). Every lemma is asserted and proved with the comparison.
Without them, abc pdr was still adding frames after 9 minutes. The lane's
proofs use one clock, and a selection in each script stops the run if a
latch, and so a gated clock, is in the cone of any assertion.

3. Survivors
============

3.1 Survivor 17, lag adder streaming flag reset to 1
----------------------------------------------------

The mutant sets streaming to 1 in reset. The check holds both adders, the
strip slice of lane 0 and a model of lane 0's lag port made from the rules
above (formal/srs_lag_adder_streaming.sby, abc pdr, with the clock gate
of the hand-off buffer modelled). It proves that every output and every register but streaming
agree in every cycle. The first lag word after a reset is word 0, which
loads streaming in both adders before any word reads it. The broken task
lets the lane send a word other than 0 first, and the adders part at the
lag output.

.. code-block:: text

   proof:  engine_0: Property proved.  Time =   286.54 sec
           summary: engine_0 (abc pdr) returned PASS
           DONE (PASS, rc=0)
   broken: summary: engine_0 (abc pdr) returned FAIL
           summary:   failed assertion srs_lag_adder_streaming_check._witness_.check_484 at srs_lag_adder_streaming_check.v:241.9-241.49 step 25
           DONE (FAIL, rc=0)

3.2 Survivor 104, lane 3 pass user loaded outside the start cycle
------------------------------------------------------------------

The mutant loads pass_user in every cycle but the start cycle. The check
holds the original lane and a mutated sequencer fed with the lane's own
sequencer inputs (formal/srs_lane_pass_user.sby). It proves that every
register of the two sequencers but pass_user agrees in every cycle, and
that pass_user agrees whenever the lane reads it: the store takes the
write address only with write_request, and the ages take the user only
with ctl_done. The mutant's value differs only in the cycle after the
start, when neither happens.

The pass user rule is proved first (formal/srs_lane_command.sby, abc pdr).
Its broken task leaves out the reset term and fails on a start that a
core reset drops in its first cycle, which changes the user with no start.
The lane proof's broken task lets the user change in mid-pass and fails on
the lemma that the registered user equals the pass user.

.. code-block:: text

   command proof:  summary: engine_0 (abc pdr) returned PASS
                   DONE (PASS, rc=0)
   command broken: summary:   failed assertion srs_lane_command_check._witness_.check_699 at srs_lane_command_check.v:312.13-313.101 step 12
                   DONE (FAIL, rc=0)
   lane proof:     summary: engine_0 (smtbmc z3) returned pass for basecase
                   summary: engine_0 (smtbmc z3) returned pass for induction
                   summary: successful proof by k-induction.
                   DONE (PASS, rc=0)
   lane broken:    summary:   failed assertion srs_lane_pass_user_check._witness_.check_5966 at srs_lane_pass_user_check.v:269.17-269.67 step 12
                   DONE (FAIL, rc=0)

3.3 Survivor 107, lane 1 lag flag set at every start
----------------------------------------------------

The mutant sets lags_seen at every start and finish, so the pass ends on
its last estimate write alone. The check holds the original lane and a
mutated sequencer beside it (formal/srs_lane_pass_lags.sby). It proves
that every register of the two sequencers but lags_seen agrees, and that
the mutant's lags_seen is 1 throughout every pass. The lemmas place the
last lag word 18 cycles and the last estimate write 71 cycles after the
end of RB 63's lag group 7, so the original's lags_seen is always set when
the write comes. The broken task lets a pass start while the lane is busy
and fails on the lemma that a start finds the lane idle.

.. code-block:: text

   proof:  summary: engine_0 (smtbmc z3) returned pass for basecase
           summary: engine_0 (smtbmc z3) returned pass for induction
           summary: successful proof by k-induction.
           DONE (PASS, rc=0)
   broken: summary:   failed assertion srs_lane_pass_lags_check._witness_.check_5547 at srs_lane_pass_timing.vh:89.17-89.70 step 12
           DONE (FAIL, rc=0)

3.4 Survivor 94, readout availability of lanes 0 to 2 stuck at 1
-----------------------------------------------------------------

The mutant launches a point once lane 3 holds it. No test can catch it,
because the four lanes take each command in the same cycle and share
every pass write cycle, and lane 3 requests every point last, so it never
holds a point that another lane lacks. The check
(formal/srs_readout_launch.sby) holds both readouts, the scheduler with
its other inputs free, the four strip slices and the centre stage of the
merge chain, the skid buffer, and each lane's readout unit and store port
with one free pass write pattern for all four. The estimate store macros
return free data (formal/fakeram_256x128_free.v), because no stored word
reaches the launch.

The proof is undecided. abc pdr reached frame 57 in its 20 minutes with 7
of its 18 assertions proved, and k-induction fails at once on unreachable
states, so the check needs relational lemmas across the four lanes'
request counts, reads in flight, merge chain and the readout's progress,
as the lane proofs have for one lane. A first set of them was tried with
k-induction and covered the resets, the readout starts and the merge
chain, but not yet the lanes' request and read order, so it is not part
of the check. Survivor 94 stays open.

The check itself can fail. Its broken task gives lane 0 pass writes of its
own, and abc bmc3 finds lanes 1 to 3 holding the first point while lane 0
waits on a write, so the mutant launches and the original does not.

.. code-block:: text

   proof:  summary: engine_0 (abc pdr) did not return a status
           DONE (TIMEOUT, rc=8)
   broken: engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 59. Time =   115.56 sec
           summary:   failed assertion srs_readout_launch_check._witness_.check_4721 at srs_readout_launch_check.v:880.13-880.49 step 59
           DONE (FAIL, rc=0)

The trace is replayed on yices, because z3 had not replayed step 59 after
5 minutes. A replay only confirms a trace that abc found, and no sum in
this model is 64 bits wide.

4. Results
==========

The survivors' standing before and after this run is given in the
following table. The sign-off command's own figures do not change, since
a proof outside it does not replace a survivor.

=========================================  ====================  ====================
Figure                                     mutants_3             mutants_4
=========================================  ====================  ====================
All, top bench                             29 of 30              29 of 30
Control, top bench                         17 of 20              17 of 20
Survivors proved to change no port or      0                     3 (17, 104, 107)
register under the documented rules
Survivors open                             4                     1 (94)
Mutant check                               1,470 s, two jobs     1,146 s, three jobs
Proofs of 17, 104 and 107                  n/a                   4 min 53 s, four jobs
make formal-mutants with 94                n/a                   21 min, fails on 94
Broken tasks, all five                     n/a                   2 min 12 s, all fail
=========================================  ====================  ====================

The commands were these. The proofs of survivors 17, 104 and 107 passed
in a first run of make formal-mutants before the readout check was added
to it.

.. code-block:: text

   signoff run signoff/srs_recon.toml --only mutants --out build/signoff/mutants_top -j 3
   make -j 4 formal-mutants
   make -j 3 formal-mutants
   make -j 4 formal-mutants-broken

5. Open items
=============

Survivor 94 is open, and make formal-mutants fails on it until its proof
is decided (signoff/pending, formal_mutants). The broken tasks of the two
lane proofs fail on a lemma and not on the final comparison, because the
comparison can first differ more than 1,000 cycles into a pass, beyond
what a bounded run reaches in minutes. The reset rule assumes 8 cycles, not
the interface's 16, which covers more inputs than the documents allow. The
proofs are not part of make ci. The bench, gate-level simulation and
coverage were not run again, since neither the RTL nor the bench changed.
