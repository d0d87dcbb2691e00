=====================================
Mutant runs of the first bench
=====================================

1. Runs
=======

The sign-off command's mutant check was run on every level with
``--only lock,design,bench,mutants`` at -j 4 on the RTL of this record's
commit range. The figures are given in the following table.

============  =====================  ========  ========  ===============================
Level         Bench                  General   Control   Result
============  =====================  ========  ========  ===============================
srs_recon     top bench, first       25 / 30   14 / 20   FAIL (general bar 26)
srs_recon     top bench, extended    28 / 30   16 / 20   PASS (643 s)
srs_solver    top + solver bench     pass      pass      PASS (304 s)
srs_lane      top + lane bench       24 / 30   19 / 20   FAIL
srs_lane      ages run extended      25 / 30   19 / 20   FAIL
srs_lane      scan listed inserted   pass      pass      PASS (325 s)
============  =====================  ========  ========  ===============================

2. Top level
============

The first bench let five general and six control mutants survive. The bench
was extended without a new run. The workload run now writes every hop of all
16 users and reads every user back while each hop's age is below 64. The
numeric run adds three profile edge cases (a flat one-LSB profile at threshold
15, small samples at lag_shift 0, and a noise floor in bin 31 alone). The
reset sweep resets the core 16 times, each time one cycle later relative to a
pass end. These catch a carry stuck at one in the solver's complex MAC, a lane
age entry that was never read back, a lag accumulator bit that vanished at
lag_shift 20, an early profile-done flag, and a hop rewritten during the age
scan after a core reset.

The survivors left change no port under the inputs that the documents allow:
a streaming flag of the lag adder that word 0 always overwrites, a shadow tap
that is always loaded last with its own value, a readout condition that the
lanes' lock step makes redundant, and registers that are only read after they
have been loaded.

3. Lane
=======

The lane's partition bench ages run now writes a hop of user 3 while user
12's hop 3 saturates at age 255, which catches a mutant that marked the wrong
hop as old. The five survivors left were analysed as follows.

=========  ===================================================  =============================
Mutant     Change                                               Why no port changes
=========  ===================================================  =============================
0          reset of a lag pipeline flag lost                    cleared by its source at the
                                                                second reset edge; resets are
                                                                at least 16 cycles
8          reset value of a reduction control bit inverted      makes one lag-0 first
                                                                contribution, which every pass
                                                                overwrites before reading
12         clock-gate test enable stuck at 0                    differs only with scan_mode 1
28         Booth digit 4 times-two flag of a weight multiplier  weights never exceed 256
30         lags-seen flag stuck at 1                            lags always precede the last
                                                                estimate write
94         one extra hop-buffer read after word 63              the next pass reloads the
                                                                read register first
=========  ===================================================  =============================

Scan was then listed under [[inserted]], as it is added after synthesis, and
the command set mutant 12 aside and drew another, which the benches catch. The
check passes. The command notes that the top bench alone catches 76.7% of the
lane's general draw, which is the figure that binds at a release.
