=====================================================
SRS channel reconstructor srs_recon: specification
=====================================================

1. Design
=========

The srs_recon block smooths least-squares channel estimates of sounding
reference signals (SRS) and keeps a wideband estimate of up to 16 users over
256 resource blocks (RB) and 32 antennas. On request it returns a user's
estimate, weighted by the age of each hop, for reciprocity beamforming. One
block serves one carrier and runs on a 900 MHz core clock (clk). A 400 MHz
AHB-Lite fabric clock (hclk) serves the register file.

A user is sounded in four hops of 64 RB. A hop arrives on the estimate stream
as 256 beats of 256 bits. Beat 4r+l of a hop carries RB r for antennas 8l to
8l+7 and is handled by lane l. For each user-hop the block performs these
steps:

1. The top steers each beat to its lane, which writes it into the free half of
   its ping-pong hop buffer.
2. The lane reads the hop back once. In that pass it accumulates the frequency
   autocorrelation at lags 0 to 7 over its eight antennas, and applies the
   user's current filters to produce 16 grid points per antenna.
3. The lane writes the points into its estimate store and sets the hop's age
   to zero.
4. The top adds the four lanes' lag sums and passes them to the solver.
5. The solver turns the lags into a 32-bin delay-power profile, averages it
   with the user's stored profile, thresholds it at the noise floor, rebuilds
   the loaded correlation matrix, factors it by Cholesky and solves the
   interior and edge filters. The top stages the taps and commits them to the
   filter table at the end of the next pass.

The design has three levels: the top srs_recon, four hardened lane partitions
srs_lane (u_lane0 to u_lane3) and one hardened solver partition srs_solver
(u_solver). Every output of the block follows from the input sequence, the
register writes and the order in which requests meet, as section 9 states.
The reference model in model/ implements sections 3 to 9 bit for bit.

2. Parameters
=============

The lane has one sizing parameter, which the following table gives with the
block's fixed sizes.

=====================  =======  =====================================================
Name                   Value    Meaning
=====================  =======  =====================================================
CMAC_COUNT             1        complex MAC units per lane (range 1 to 3)
USERS                  16       users held in the estimate store
HOPS                   4        hops per user, 64 RB each
ANTENNAS               32       antennas, eight per lane
LAGS                   8        autocorrelation lags 0 to 7
TAPS                   8        taps per filter
FILTERS                3        filters per user: interior, lower edge, upper edge
POINTS                 16       grid points per hop and antenna, one per 4 RB
BINS                   32       bins of the delay-power profile
=====================  =======  =====================================================

CMAC_COUNT and the settings defaults of section 10 are defined once for the
RTL, in the header srs_params.vh, which the lane, the top, the scheduler and
the register file include. A build can override CMAC_COUNT by the define
SRS_CMAC_COUNT. Its value of 1 was set from the first synthesis of the lane
at each allowed value, as the value whose cell count lies nearest the
statement of work's estimate of 21,000 cells (section 12).

The statement of work names one interior and three edge filters. With eight
taps stepped by four RB across a 64-RB hop, exactly two grid points (the first
and the last) have a window that the hop edge clips, so only two edge filters
exist. The block solves and stores three filters per user, and the fourth word
of each user's row in the filter table is not used. This deviation is listed
in the design review table.

3. Number formats
=================

All arithmetic is two's complement integer arithmetic. The operator ``>>>`` is
an arithmetic right shift, which rounds toward minus infinity. ``sat_n(x)``
clamps x to the signed n-bit range, and ``clamp(x, lo, hi)`` to [lo, hi]. A
complex value packed in 32 bits holds I in bits 15:0 and Q in bits 31:16. The
following table lists the formats that cross a unit boundary.

======================  ==========  =============================================
Quantity                Width       Format
======================  ==========  =============================================
Input sample h          16 + 16     signed integer I and Q
Lag sum, one lane       44 + 44     signed integer, exact
Lag sum, four lanes     44 + 44     signed integer, exact
Profile bin P(n)        16          unsigned integer
Filter tap g            16 + 16     signed, 14 fraction bits (1.0 = 16384)
Grid point              16 + 16     signed integer, same scale as the input
Age                     8           unsigned count of passes
CSI point               16 + 16     signed integer
======================  ==========  =============================================

4. Input framing and steering
=============================

The estimate stream carries one hop per packet. The top counts accepted beats
from zero and restarts the count after every beat with tlast. A hop is valid
when tlast falls exactly on beat 255. On beat 0 the top samples the user
(tuser bits 3:0) and the hop index (tuser bits 5:4). tuser bits 15:6 and the
tuser of beats 1 to 255 are ignored.

Beat b = 4r + l of a hop is written to lane l at RB address r of the hop
buffer half that the scheduler has assigned to the packet. A packet whose
tlast falls on any other beat, or which reaches beat 255 without tlast, is
discarded through its tlast. A discarded packet starts no pass, changes no age
and counts in the dropped-hop counter. Because the count restarts at every
tlast, the block falls back into step with the source at the first tlast after
a core reset.

The stream is accepted at one beat per cycle while a hop buffer half is free.
Each lane has two halves, and the scheduler assigns the halves in turn. A half
is free again when the pass that reads it has read its last word.

5. Lane pass
============

5.1 Hop buffer
--------------

Each lane holds two 64x256 hop buffer macros, one per half. Word r holds RB r
of the lane's eight antennas, with antenna a (0 to 7) in bits 32a+31:32a.

5.2 Lag accumulation
--------------------

For lane l the pass computes, for k = 0 to 7,

.. code-block:: text

   L(k) = sum over a = 0..7, r = k..63 of  h_a(r) * conj(h_a(r - k))

   re(x * conj(y)) = xr*yr + xi*yi
   im(x * conj(y)) = xi*yr - xr*yi

where h_a(r) is the sample of antenna a at RB r. The sums are exact in 44 bits.

5.3 Filtering
-------------

Grid point p (0 to 15) of a hop lies at RB position T(p) = 4p + 1.5, the centre
of RBs 4p to 4p+3. Its window is the eight RBs starting at
s(p) = clamp(4p - 2, 0, 56), and its filter index is f(p) = 1 for p = 0,
f(p) = 2 for p = 15 and f(p) = 0 otherwise. The target offsets within the
window are o(0) = 3.5, o(1) = 1.5 and o(2) = 5.5 taps. With the user's taps
g_f[i] (i = 0 to 7):

.. code-block:: text

   acc_a(p) = sum over i = 0..7 of  g_f(p)[i] * h_a(s(p) + i)      (plain complex product)
   x_a(p)   = sat16((acc_a(p) + 8192) >>> 14)                      (I and Q alike)

The taps of a pass are those in the filter table for the pass's user when the
pass starts (section 7).

5.4 Estimate store and ages
---------------------------

Each lane holds eight 256x128 estimate store macros, one per antenna. Word
16u + 4h + j holds points 4j to 4j+3 of user u and hop h, with point 4j+m in
bits 32m+31:32m. A pass writes four words into each macro.

Each lane keeps, in flip-flops, a valid bit and an 8-bit age for each of the
64 (user, hop) pairs. Reset clears the valid bits only. When a pass of user u
and hop h has written its last word, age(u, h) becomes 0 and valid(u, h)
becomes 1, and every other age increments, saturating at 255. The age is
therefore the number of passes that have completed since the hop was written.

6. Solver
=========

The top adds the four lanes' lag sums component by component into 44-bit
sums L(k), which cannot overflow. The solver processes one user-hop in at most
1,500 cycles from its first lag word to its last tap, at any CMAC_COUNT. The
steps below are written as integer pseudo-code. A solve uses the settings
image of the pass whose lags it takes.

6.1 Profile
-----------

.. code-block:: text

   X(k)  = sat18(L(k) >>> lag_shift)                          k = 0..7, I and Q alike
   V(0)  = 256, V(k) = floor(256 * (1 + cos(pi*k/8)) + 0.5)    k = 1..7
   Y(k)  = (X(k) * V(k)) >>> 8                                 I and Q alike
   C(m)  = floor(16384 * cos(2*pi*m/64) + 0.5)                 m = 0..63
   S(m)  = floor(16384 * sin(2*pi*m/64) + 0.5)
   acc(n) = sum over k = 0..7 of  (Yr(k)*C(2kn mod 64) - Yi(k)*S(2kn mod 64))
   Pnew(n) = clamp(acc(n) >>> 16, 0, 65535)                   n = 0..31

V holds a Hann window of half-length 8 on the lags, doubled for k >= 1 to
count lag -k (256, 493, 437, 354, 256, 158, 75 and 19). Without it the
transform of eight lags has negative sidelobes of about a fifth of its peak,
which the clamp turns into false power. With it the sidelobes lie about 31 dB
below the peak, so the bins away from the user's delays hold the noise. The
window sums to 8 over the lags, so the peak is at most 2 X(0) and the profile
saturates only for X(0) above 32767. LAG_SHIFT is chosen so that X(0) lies
between 4096 and 32767 at the expected input level. Below that range the
floor is a few LSB at high SNR.

6.2 Averaging and threshold
---------------------------

.. code-block:: text

   if pvalid(u):  P(n) = Pold(n) + ((Pnew(n) - Pold(n)) >>> avg_shift)
   else:          P(n) = Pnew(n);  pvalid(u) = 1
   nf    = min over j = 0..7 of ((P(4j) + P(4j+1) + P(4j+2) + P(4j+3)) >> 2)
   thr   = min(65535, (nf * threshold) >> 4)
   Q(n)  = P(n) - nf if P(n) > max(thr, nf) else 0

White noise adds the same level to every bin. The noise floor nf is the
lowest mean of the eight aligned groups of four bins (4j to 4j+3), since the
lowest single bin lies well below that level by the bins' own scatter. Q keeps the bins above the threshold,
less the floor, so that the rebuilt correlation holds the channel alone. The
noise returns only on the diagonal of the matrix, as the loading of 6.3. A
flat floor left in Q would rebuild to zero at the integer lags but not at the
half-integer lags of the right-hand sides, and the filters would then take
the noise of neighbouring RBs as correlated with the target.

P is written back to the profile memory, a 256x32 macro whose word 16u + j
holds bin 2j in bits 15:0 and bin 2j+1 in bits 31:16. Reset clears the 16
pvalid bits, so a user's first hop never reads unwritten words.

6.3 Correlation rebuild and loading
-----------------------------------

Lags are needed at the integers 0 to 7 for the matrix and at the half
integers -5.5 to 5.5 for the right-hand sides. Bins 16 to 31 stand for the
negative delays n - 32, which matters at half-integer lags. For d >= 0 in
steps of 0.5, with d2 = 2d (an integer):

.. code-block:: text

   n'    = n if n < 16 else n - 32
   Rr(d) = (sum over n of Q(n) * C(d2*n' mod 64)) >>> 14
   Ri(d) = -((sum over n of Q(n) * S(d2*n' mod 64)) >>> 14)
   R(-d) = conj(R(d))
   load  = max(nf << 5, Rr(0) >> 8, 1)
   A[i][j] = R(i - j) + load * (i == j)                        i, j = 0..7
   b_f[i]  = R(i - o(f))                                       f = 0..2

Only the lower triangle of A (i >= j, lags 0 to 7) is used. nf << 5 is the
floor's power over the 32 bins in the units of R. Up to about 10 dB SNR it is
the noise power at lag 0. Above that the window's leakage sets the floor, and
the loading then holds the leakage too. Rr(0) >> 8 bounds the pivots of a
user whose floor rounds to zero, such as a weak user at high SNR.

6.4 Normalisation
-----------------

.. code-block:: text

   a0 = A[0][0]                       (Rr(0) + load, at least 1)
   e  = 15 - floor(log2(a0))          (so that a0 * 2^e lies in [2^15, 2^16))
   N(x) = x << e  if e >= 0  else  x >>> (-e)        (each component)
   An = N(A),  bn_f = N(b_f),  floor = max(N(load), 1)

All working values below are signed 20-bit integers with 16 fraction bits
(Q3.16). ``rnd16(x) = (x + 32768) >>> 16``.

6.5 Cholesky factor with reciprocal square root
-----------------------------------------------

.. code-block:: text

   for j = 0..7:
       d    = An[j][j]r - rnd16(sum over k < j of (Lr[j][k]^2 + Li[j][k]^2))
       d    = clamp(d, floor, 65535)
       r[j] = rsqrt(d)
       for i = j+1..7:
           t = An[i][j] - rnd16(sum over k < j of L[i][k] * conj(L[j][k]))   (complex)
           L[i][j] = sat20(rnd16(t * r[j]))                                 (I and Q alike)

The sums are formed exactly and rounded once. t is saturated to 20 bits
before the product. The diagonal of L is not stored: r[j] stands for
1 / L[j][j].

The reciprocal square root takes d in 1 to 65535 (a value d / 65536) and
returns r, an unsigned 25-bit value with 16 fraction bits:

.. code-block:: text

   s   = largest integer in 0..7 with (d << 2s) < 65536
   M   = d << 2s                                 (16384 <= M < 65536)
   i   = M >> 9                                  (32 .. 127)
   T0[i] = floor(65536 / sqrt(i / 128) + 0.5)
   T1[i] = T0[i] - floor(65536 / sqrt((i + 1) / 128) + 0.5)
   y   = T0[i] - ((T1[i] * (M & 511)) >> 9)
   r   = y << s

The pivot's reciprocal square root must be available for its first use at
most 8 cycles after the pivot's final accumulation, for every d in the clamped
range. An assertion or a proof in the solver's verification shows this.

6.6 Substitution and taps
-------------------------

For each filter f, with all products complex and rounded as in 6.5:

.. code-block:: text

   forward:   y[i] = sat20(rnd16(sat20(bn_f[i] - rnd16(sum over k < i of L[i][k]*y[k])) * r[i]))
   backward:  w[i] = sat20(rnd16(sat20(y[i] - rnd16(sum over k > i of conj(L[k][i])*w[k])) * r[i]))
   tap:       gr_f[i] = sat16((wr[i] + 2) >>> 2)
              gi_f[i] = sat16((2 - wi[i]) >>> 2)                   (the tap is conj(w))

i runs upwards in the forward and downwards in the backward substitution.
The solver sends the 24 taps serially, filter by filter and tap 0 first.

7. Filter table
===============

The filter table is one 64x256 macro in the top. Word 4u + f holds filter f
of user u, with tap i in bits 32i+31:32i. Word 4u + 3 is not used.

After rst_n the top writes the default interpolator into every used word
before the first pass starts. The default taps are 0.5 (8192) at taps 3 and 4
of filter 0, taps 1 and 2 of filter 1 and taps 5 and 6 of filter 2, and zero
elsewhere.

The taps solved from pass k are held in a staging register and written into
the table in three consecutive cycles once pass k+1 has started and the solve
has finished. The fetch for pass k+2 follows that commit. Each lane loads the
fetched taps into a shadow register, which becomes its working set when the
pass starts, so the commit and the fetch overlap pass k+1. If the solve of
pass k finishes late, the commit, the fetch and the start of pass k+2 wait for
it. A pass therefore never sees a mixed set of old and new filters, and the
filters that pass j uses are known from the sequence of passes alone:

.. code-block:: text

   filters(pass j) = table after commits of solves 0 .. j-2

8. CSI readout
==============

A request names a user. The response is 256 beats, point-major: beat 4q + l
carries point q (0 to 63, q = 16h + p) of lane l's eight antennas, with
tlast on beat 255. When the readout starts, each lane samples the valid bits
and ages of the user's four hops, and the age slope setting. Each point is
weighted as follows, for I and Q alike:

.. code-block:: text

   wgt(h) = max(0, 256 - age(u, h) * age_slope)
   out    = valid(u, h) ? ((x * wgt(h)) >>> 8) : 0

The select, not the multiply, zeroes a hop that was never written.

9. Scheduler and ordering
=========================

The hop scheduler in the top runs the passes in the order in which valid hops
complete. All four lanes run each pass together. A pass starts when its hop is
complete, the lanes are idle, the previous pass's lag sums have been handed to
the solver, the filter fetch for its user is done, and no readout of the same
user is running. When nothing else holds it, the pass starts 31 cycles after
the estimate port accepts the last beat of its hop, most of them taken by
the fetch. A
readout of the same user accepted up to 30 cycles after that beat then goes
first, and one accepted 31 cycles or more after it follows the pass.

These rules decide every case in which requests meet.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Readout requested for user u while a pass      The readout starts after the pass has written
of user u runs                                 its last word and updated the ages.
Pass of user u ready while a readout of u      The pass waits until the readout has read its
runs                                           last word.
Readout and pass of user u both waiting        The readout starts first.
Readout of user u while a pass of user v runs  Both proceed. A pass write wins the estimate
                                               store macro, and the readout's read takes the
                                               next free cycle.
Request for a user never sounded               All 256 beats are zero, with the valid bit of
                                               tuser clear.
Settings image reaching the core               With no pass running and the last pass's lags
                                               handed to the solver, the core applies an
                                               image as soon as it arrives, and otherwise
                                               after that hand-off. A pass waiting to start
                                               is held until a pending image is applied, so
                                               it runs with that image. A readout uses the
                                               age slope of the image applied when it
                                               starts, and never waits for a pending one.
=============================================  ==============================================

A readout therefore returns, for each hop, either wholly the estimate before
a pass or wholly the one after it, with the matching age.

10. Settings and status
=======================

The register map and the AHB-Lite behaviour are given in the interface
specification. The settings that reach the datapath are these.

===============  =====  =======  ====================================================
Setting          Bits   Default  Use
===============  =====  =======  ====================================================
lag_shift        5      20       right shift of the lag sums before the profile
avg_shift        2      2        averaging weight 2^-avg_shift of the new profile
threshold        8      32       threshold over the noise floor, 4 fraction bits
age_slope        8      4        weight lost per pass of age, in 1/256
===============  =====  =======  ====================================================

11. Partition ports
===================

11.1 srs_lane
-------------

Every input and output except clk, rst_n and scan ports is registered inside
the lane. rst_n is registered once for each unit of the lane, so the lane
enters and leaves reset one cycle after rst_n falls and rises. Inputs in the
first cycle after rst_n rises are ignored, and control outputs may be active
in the first cycle after rst_n falls.

==================  ====  ==========  ======================================================
Port                Dir   Width       Meaning
==================  ====  ==========  ======================================================
clk                 in    1           core clock
rst_n               in    1           synchronised core reset, active low
est_valid           in    1           beat write into the hop buffer
est_half            in    1           hop buffer half
est_rb              in    6           RB address
est_data            in    256         eight antennas of the beat
flt_valid           in    1           one filter tap, into the shadow register
flt_index           in    5           tap number, 8f + i
flt_tap             in    32          tap value
ctl_start           in    1           pass start, one cycle
ctl_half            in    1           hop buffer half that the pass reads
ctl_user            in    4           user of the pass
ctl_hop             in    2           hop of the pass
ctl_busy            out   1           pass in progress
ctl_done            out   1           pass complete, one cycle, after its lag words
ctl_half_free       out   1           one cycle when the pass has read its last hop word
ctl_cmacs           out   2           CMAC_COUNT, a constant
lag_valid           out   1           one lag word
lag_index           out   3           lag k, sent 0 to 7 on consecutive cycles
lag_re, lag_im      out   44 each     L(k) of the lane
csi_start           in    1           readout start, one cycle
csi_user            in    4           user of the readout
csi_next            in    1           request for the next point, at least 4 cycles apart
csi_valid           out   1           one weighted point of eight antennas
csi_hop_valid       out   1           valid bit of the point's hop
csi_data            out   256         weighted points, antenna a in bits 32a+31:32a
csi_done            out   1           one cycle when the readout has read its last word
cfg_age_slope       in    8           age slope setting
scan_en, scan_mode  in    1 each      scan control
scan_in             in    16          scan chain inputs
scan_out            out   16          scan chain outputs
==================  ====  ==========  ======================================================

csi_valid answers each csi_next in order, within 16 cycles. A point for
q = 4j + m uses word 16u + 4h + j of every estimate store macro. ctl_user
and ctl_hop change only in the cycle of ctl_start or within two cycles
after rst_n rises, so they hold for the whole pass.

11.2 srs_solver
---------------

==================  ====  ==========  ======================================================
Port                Dir   Width       Meaning
==================  ====  ==========  ======================================================
clk                 in    1           core clock
rst_n               in    1           synchronised core reset, active low
lag_valid           in    1           one summed lag word
lag_index           in    3           lag k, 0 to 7 on consecutive cycles
lag_re, lag_im      in    44 each     L(k) of four lanes
ctl_start           in    1           solve start, with lag word 0
ctl_user            in    4           user of the solve
ctl_busy            out   1           solve in progress
ctl_done            out   1           one cycle after the last tap
flt_valid           out   1           one tap
flt_index           out   5           tap number, 8f + i
flt_tap             out   32          tap value
cfg_lag_shift       in    5           setting
cfg_avg_shift       in    2           setting
cfg_threshold       in    8           setting
scan_en, scan_mode  in    1 each      scan control
scan_in             in    8           scan chain inputs
scan_out            out   8           scan chain outputs
==================  ====  ==========  ======================================================

12. Throughput
==============

A lane performs 3,872 complex MACs for the lags (lag k has 64 - k products for
each of eight antennas) and 1,024 for the filters in each pass. The pass
reads each hop buffer word once and issues the products of an RB in
ceil(8 n_r / CMAC_COUNT) cycles, where n_r is the number of products that RB
r completes. This gives 4,896, 2,448 and 1,667 cycles at one, two and three
units. CMAC_COUNT is 1, because the lane's first synthesis gave 29,773 cells
at one unit, 37,146 at two and 46,068 at three, and one unit lies nearest
the estimate of 21,000 cells. The measured user-hop period is 4,913 cycles.
The filter commit and fetch overlap the running pass, so the overhead
between passes is the pipeline drain, the last estimate write and the lag
hand-off. It is held to 66 cycles, so that the user-hop period times
CMAC_COUNT stays within 5,200 cycles at every allowed value.

13. Clocks, resets and modes
============================

The block has two clocks, which are asynchronous to each other. The
partitions see only the core clock.

=======  ======  ==================  ==============  ==============================
Clock    Port    Functional period   Shift period    Domain
=======  ======  ==================  ==============  ==============================
clk      clk     1.111 ns            10 ns           datapath, scheduler, partitions
hclk     hclk    2.5 ns              10 ns           AHB-Lite slave, register file
=======  ======  ==================  ==============  ==============================

Setup uncertainty is 35 ps and hold uncertainty 5 ps on every clock in every
mode. Timing uses 5% derates on cells and nets and 10% on the SRAMs, which
have a typical view only. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF.

rst_n and hresetn each pass through a synchroniser that asserts and releases
on its own clock, because the kit's scan flip-flops have no asynchronous
reset. The synchronised reset has two stages. The registers of the block's
ports enter reset one cycle before the logic behind them and leave it in the
same cycle, so no port accepts a transfer while the logic behind it is in
reset. Each unit of the top takes its own registered copy of these stages,
placed with the unit, so that no reset net crosses the die within one cycle.
The copies add one cycle to the release of every core unit alike. The strip
slice above each lane registers the copy once more and drives the lane's
rst_n with it. Inside the partitions rst_n is registered again before any
logic uses it, once per unit in the lane and once in the solver.
Datapath registers and the memories are not reset. The valid bits of section
5.4 and 6.2 keep every unwritten word from reaching an output.

The top's clock tree is drawn for the strip. A trunk of BUFx12f buffers,
one every 35 um, runs east from the clk port just above the partitions'
clock pins, and each partition's clock pin is fed from it early by the
partition's insertion delay (section 14). From the trunk's middle a delay
line and a binary tree of equal branches, with a repeater every 35 um at
most, reach 16 leaves spaced evenly along the strip. Every register and
clock gate hangs on the leaf above which it stands, and the tree builder
only clusters the sinks under each leaf. A clock gate whose registers lie
under several leaves is cloned once for each further leaf. On the global
route, the mean arrival of each group of registers (those below one clock
gate, or below one branch of a leaf) is delayed onto a common target, and
the delay line at the root is lengthened until every partition's feed can
lead that target by the partition's insertion delay plus 35 ps, since the
partitions' registers come 13 to 25 ps later inside the top than their
views' insertion delay after the pin. The later passes balance each
register's own clock driver onto a target that stays fixed. A clock driver
whose pins pass 65 ps of slew at SS is made one size larger, which keeps
the clock pins under 60 ps at TT. The feeds are chosen from the trunk's
taps for a lead 20 ps longer and then trimmed back by delay buffers ahead
of each partition's clock buffer. On the last global route the feeds are
aligned once more: the registers are delayed at the root until no
partition lags its lead, and each partition that leads by more than half a
delay buffer gets delay buffers of its own. On the routed top the
arrivals of the ungated registers, and of the registers below each clock
gate with its clones, must lie within 50 ps of each other at SS. The hclk
registers have a tree of their own.

A partition's timing view reads its output arcs longer than the flat
path through the same cells, so the top's constraints derate those arcs
by 0.92 for early paths, which matches flat timing on the lanes' outputs.

The two modes are func and shift. In shift mode scan_en and scan_mode are 1
and both clocks run at 100 MHz. scan_mode bypasses the reset synchronisers
and enables every clock gate through its test input. Each scan chain holds
flip-flops of one clock domain, so no lock-up latches are needed. In func
the scan inputs are static, so the top's constraints hold them at 0.

The implementation flow times the functional clocks with scan_en free, so
that the shift paths into the SI pins get hold repair. There scan_en has a
multicycle of nine core periods for setup, with hold at the launching edge,
because the tester changes it only at the 10 ns shift clock (interface,
section 1). Sign-off holds scan_en constant in each mode, so this exception
is not part of it.

14. Partition port budgets
==========================

Every partition port except the clock and scan is registered inside the
partition, and every top flip-flop that faces a partition sits in
the top strip directly above it. Each side of a partition port may use 40% of
the core period (444 ps). The remaining 222 ps covers 35 ps of uncertainty,
about 30 ps of setup, about 45 ps of OCV on two clock branches and at most
30 ps of clock offset. The top's clock tree feeds each partition's clock pin
early by that partition's insertion delay, so that the partition's registers
are clocked within 30 ps of the top flip-flops that face them.

A partition's constraints give the top's side of each port as an outside
delay, counted from the mean clock arrival at the partition's registers. The
input delay is the period less the partition's 40%, the 35 ps setup
uncertainty and 30 ps planned for the capturing register's setup, because
the timer subtracts the uncertainty and the setup again at that register.
The output delay is the period less the partition's 40% and the uncertainty.
The resulting delays are given in the following table. The partitions'
sign-off configurations hold the functional delays to at least 54.0% and
56.8% of the period.

=====  =========  ==============  ===========  ============  =============
Mode   Period     Partition side  Input delay  Output delay  Share
=====  =========  ==============  ===========  ============  =============
func   1,111 ps   444.4 ps        601.6 ps     631.6 ps      54.1%, 56.9%
shift  10,000 ps  4,000 ps        5,935 ps     5,965 ps      59.4%, 59.7%
=====  =========  ==============  ===========  ============  =============

15. Memories
============

The block holds 43 SRAM macros. Their use and address maps are given in the
following table.

=================  ===========  =====  ===============================================
Memory             Macro        Count  Address map
=================  ===========  =====  ===============================================
Hop buffer         64x256       8      word r: RB r of the lane's eight antennas
Estimate store     256x128      32     word 16u + 4h + j: points 4j to 4j+3
Filter table       64x256       1      word 4u + f: filter f of user u
Profile            256x32       1      word 16u + j: bins 2j and 2j+1
Factors            256x128      1      0x00 + q: lags 2q and 2q+1; 0x40 + 8i + j:
                                       A(i, j), then L(i, j); 0x80 + 8f + i: b, y,
                                       then w of filter f
=================  ===========  =====  ===============================================

No memory is reset. A word is read only after it was written since the core
reset, or through a valid bit that selects zero in its place (sections 5.4,
6.2 and 7).

16. Size
========

The statement of work estimates 21,000 cells for a lane, 20,000 for the
solver and 12,000 for the top's own logic, and the architecture plan keeps
those figures. Every level synthesises to more, and the plan's figures are
replaced by the measured ones in the following table. They are the
standard cells of the flow's flat synthesis. The synthesis reports count
the SRAM macros and, at the top, the partition instances as cells too
(29,957, 29,227 and 24,962 cells).

==========  ========  ========  =====  ==========  ======================
Level       Estimate  Measured  Ratio  Flip-flops  Run
==========  ========  ========  =====  ==========  ======================
srs_lane    21,000    29,947    1.43   8,938       recon_route_8, build 3
srs_solver  20,000    29,225    1.46   3,159       signoff_2
srs_recon   12,000    24,956    2.08   8,795       recon_route_9, build 3
==========  ========  ========  =====  ==========  ======================

The lane and solver figures are those of their sign-off records too
(run signoff_2, on the present RTL). The sign-off's size check passed on
the last sign-off run of each level (signoff_2 for the lane and the
solver, recon_route_7 for the top).

The estimates were given per level only, and the flat synthesis keeps no
unit boundaries. The units' cells therefore come from a second synthesis
of each level with its hierarchy kept (see the note below). Its totals are
8% (lane), 12% (solver) and 11% (top) above the flat figures, because no
logic is shared or removed across unit boundaries there. Each unit is
counted with its clock gates and without its SRAM macros. The lane's
units are given in the following table.

===================  ======  ==========  ==============================================
Unit                 Cells   Flip-flops  Content
===================  ======  ==========  ==============================================
srs_lane_csi         4,397   564         readout sequencer, four weighting multipliers
srs_cmac             4,141   392         complex multiplier of the MAC
srs_lane_window      4,097   2,048       eight-RB window of eight antennas
srs_lane_ages        3,210   778         hop ages and valid bits of 64 user-hops
srs_lane_taps        3,206   1,574       shadow and working filter taps
srs_lane_reduce      2,796   543         product reduction and group accumulator
srs_lane_lags        2,565   1,063       lag accumulators
srs_lane_points      2,192   1,024       grid point saturation and write data
srs_lane_operand     2,176   0           operand select from window and taps
srs_lane_hop_buffer  1,645   522         hop buffer ports and read register
srs_lane_store       1,220   275         estimate store ports and arbitration
srs_lane_pass        717     154         pass sequencer
other                56      8           reset copies, buffers and ties
Total                32,418  8,945
===================  ======  ==========  ==============================================

In the lane the window (8 RB of eight antennas at 32 bits), the two tap
sets and the grid points alone hold 4,646 of the 8,945 flip-flops, and
the arithmetic of the MAC, the reduction and the CSI weighting takes
about 11,300 cells. The solver's units are given in
the following table.

===================  ======  ==========  ==============================================
Unit                 Cells   Flip-flops  Content
===================  ======  ==========  ==============================================
srs_solver_mac       20,072  1,408       operand select, four 20x20 multipliers
                                         (13,380 cells), accumulators
srs_solver_post      4,475   579         profile, floor, threshold, rebuild, taps
srs_solver_input     2,830   203         lag scaling, window product, settings
srs_solver_pivot     2,081   317         pivot clamp, reciprocal square root, file
srs_solver_control   1,123   194         solve sequencer
srs_solver_twiddle   976     64          two cosine and sine tables
srs_solver           1,098   398         input registers and memory ports
Total                32,655  3,163
===================  ======  ==========  ==============================================

The four multipliers of the MAC hold 41% of the solver's cells. The
top's units are given in the following table.

===================  ======  ==========  ==============================================
Unit                 Cells   Flip-flops  Content
===================  ======  ==========  ==============================================
srs_strip_lane       14,033  4,994       four strip slices, 3,444 to 3,546 cells each
srs_lag_adder        3,620   985         cross-lane lag adder and hand-off buffer
srs_filter_table     2,526   832         tap staging, commit and fetch
srs_skid             2,815   1,072       skid buffers of both streams
srs_strip_centre     1,419   687         strip slice above the solver
srs_image_cdc        967     172         settings and status crossings
srs_ahb_regs         786     131         AHB-Lite slave and register file
srs_scheduler        454     82          hop scheduler
srs_est_framing      408     26          packet framing and beat steering
srs_status_counters  282     49          pass, drop and readout counters
srs_readout          216     33          CSI request port
other                91      22          reset synchronisers, copies and buffers
Total                27,617  9,085
===================  ======  ==========  ==============================================

The strip slices, with their beat and CSI registers and merge chain, hold
half of the top's cells and 55% of its flip-flops.

Note. The lane's and the top's units' figures were made on the RTL of
commit a95857a and the solver's on the present RTL, with the flow's
synthesis settings of each level (flow/LEVEL/config.mk), hierarchy kept, on
one core, by the following command for each LEVEL. Each unit's
count is the sum over its module and its submodules in
reports/asap7/LEVEL/base/synth_stat.txt under build/hier/LEVEL.

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/LEVEL/config.mk \
       WORK_HOME=$PWD/build/hier/LEVEL SRS_ROOT=$PWD \
       VERILOG_FILES="$(echo $PWD/rtl/*.v)" \
       DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
       NUM_CORES=1 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE= \
       $PWD/build/hier/LEVEL/results/asap7/LEVEL/base/1_2_yosys.v

17. Known limitations
=====================

The solved filters are the Wiener filters of the windowed profile of 6.1,
whose rebuilt correlation falls faster with the lag than the channel's (for
a single path at delay 0 it gives 0.95 at lag 1 and 0.04 at lag 7). They
beat the default interpolator by about 2 to 3 dB at 10 dB SNR and stay about
2 dB short of the Wiener filter of the true statistics there, and further
short at higher SNR. At 30 dB SNR and a delay spread of 0.05 cycle per RB or
less, the default interpolator is better by up to 0.4 dB. The design review
table gives the cases (items D12 and R1 to R3).

An IRQ_STATUS bit is set whenever its counter, as received in the hclk
domain, changes. After a reset of either domain the counters are sent again,
so a bit can be set by the reset itself when a counter was not zero.

After a core reset, passes and readouts wait for the first settings image
from the register file, so hclk must run.

18. Power and IR drop
=====================

Each partition has its own grid up to M6, with M6 straps as its supply pins,
and the top adds M7 straps that land on them. The static drop limit of 3% per
rail is shared: each partition is held to 1% and the top to 2%. SRAM power is
taken as 3.0 mW per 256x128, 2.5 mW per 64x256 and 1.0 mW per 256x32.

The top's analysis loads every M7-to-M6 landing point of a partition with
that partition's share of its full workload power (its cells and its SRAMs),
and feeds the top only where the SoC grid's M8 straps cross the top's M7
straps. Each partition's own analysis is fed only at those landing points.
The top's sign-off IR run of recon_route_7 loads each partition instance
with its own workload power through its supply pins (68.4 mW per lane,
16.2 mW for the solver) and reads a worst drop of 0.832%. That run feeds
the whole M7 straps rather than only the crossings with the SoC's M8
straps, so the feed of this rule is not analysed yet.

19. Floorplan
=============

The top is about 1.6 times as wide as it is high. The streams enter and
leave on the long north edge, and AHB-Lite, the clocks, the resets and scan
sit on the west edge. Below a strip along the north edge, the partitions
stand in one row, west to east u_lane0, u_lane1, the centre column, u_lane2
and u_lane3. The centre column holds the filter table under the strip and
u_solver below it. Each lane's ports face the strip slice that serves it.
Channels of 10 um lie between neighbours and at both ends of the row. They
carry top wires but have no cell rows, because no top wire can cross a
partition sideways (the partitions route up to M6), so a cell in a channel
could be reached only from the strip. Below the strip, top cells stand only
in the centre column above the solver.

Utilisation is the area of every standard cell and macro of a level, taps
included and fillers excluded, over its core area. The lanes are held to
52% and the solver to 55%. Each outline is derived from the level's first
synthesis, as the macro area plus the synthesised cell area times one plus
an allowance, over the target. The allowance is the growth from synthesis to
placement measured on the level (26% in the lane and 19% in the solver, with
the scan swap and repair), plus 5% for the clock tree and hold repair. The
lane's height is chosen so that the die keeps its aspect with a strip of
about 50 um, and the solver's width is the centre column's 60 um. The
outlines are given in the following table.

==========  ===================  ===================  ===========  ==========
Level       Die                  Core                 Utilisation  Placed
==========  ===================  ===================  ===========  ==========
srs_lane    125.28 x 337.00 um   123.12 x 334.84 um   52%          51.2%
srs_solver  60.00 x 198.72 um    57.84 x 196.56 um    55%          53.6%
srs_recon   632.88 x 395.28 um   630.72 x 393.12 um   none         n/a
==========  ===================  ===================  ===========  ==========

The placed figures are from runs lane_place_3 and solver_place_3. The strip
is 49.6 um high, and the top's own cells need 25.8 um of it at 30%, so the
rest is left for the buses and the repair of the clock tree and routing.
The outlines were derived again from the final figures at RTL freeze, at
the same utilisation targets:

==========  ============  ==============  ===================  ===========
Level       Final figure  Run             Derived die          Die area
==========  ============  ==============  ===================  ===========
srs_lane    52.9%         lane_route_3    127.44 x 337.00 um   42,947 um2
srs_solver  55.1%         solver_route_2  60.00 x 198.72 um    11,923 um2
==========  ============  ==============  ===================  ===========

The lane's core needs 41,908 um2 at 52%, which gives a die 127.44 um wide on
the 0.432 um site grid, 2.16 um wider than its first outline; the solver's
55.1% lies within one site column of 55%, so its outline stands. The top's
outline follows from the lanes' new width: four lanes add 8.64 um, 624.24
to 632.88 um, and the top's outline script keeps the 1.6:1 aspect, so the
die grows to 632.88 x 395.28 um and the strip to about 56 um, as the top
has been built from run recon_route_7 on.
These die areas are held as goals from the freeze on. The lane is built
on its derived outline, 127.44 x 337.00 um, from run lane_route_4 on; the
runs recorded before it have the first outline. The solver's outline is
held by the flow from run signoff_2 on: the window product of design
review D12 grew its synthesis by 5%, and an outline derived from that
synthesis, 60.00 x 207.36 um, would exceed the die-area goal.

The top's registers that face a partition, with the inverters on their
scan flip-flops' outputs, stand in a band of the strip 20 um high directly
above that partition (for the solver, in the centre column above it),
since the top's side of each partition port has only 40% of the period
(section 14). They are moved there after global placement, and later
legalisation moves them by a few um at most. A register that faces two
partitions is left free.

Inside a lane the hop buffers sit at the north, under a 12 um band of rows
that holds the port buffers and the beat registers. The MAC datapath lies
between them and the estimate store, which fills the south. SRAM pins are on
the macros' west edge on M4, so every macro faces a logic channel, and
back-to-back pairs are mirrored. The two hop buffer halves face each other
across one 24 um channel, the west one mirrored, because they share the
write data and feed one read select, so both pins of a bit lie at one height
(run lane_route_6). The solver places both SRAMs against its north edge,
next to the filter table. Macros stand on a grid of 0.432 um across and 2.16
um up, which keeps the rows and the M4 and M5 tracks that their pins use.

The partitions route up to M6 and the top to M7, whose vertical wires may
cross the partitions. Partition pins are on M5 on the north edge. Each
partition's M6 straps are its supply pins, and the top's M7 straps land on
them (section 18).

20. RTL freeze
==============

The RTL is frozen at commit 1012ba6: the files under rtl/ stand as they
were at that commit. The first pass of every level to GDS and through
sign-off called for two RTL changes, both in before the freeze: one
registered core-reset copy per unit in place of one die-wide register
(design review D2), and the lane's rst_n registered once per unit, which
its first clock tree and global route missed by 188 ps (run lane_route_1).
The register-file write strobes were made plain wires after the four-state
reset check showed them unknown (design review D3).

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and names it in its commit message and in the design
review table. Coverage at the freeze is 100% of lines at every level and
at least 99.6% of branches (run coverage_1).

After the freeze, the top's global route on the lanes' derived outline
(run recon_route_4) called for one change: the CSI counter of the status
registers counts a registered copy of the completed response, so that the
stream's tready no longer runs through the count's carry (design review D4).
The next trial of the top (run recon_route_5) called for a second: each
stage of the strips' merge chain keeps eight copies of its valid register,
each selecting one 32-bit slice of the next stage (design review D5).
The top's rebuild on the lanes' final views (run recon_route_7) called for
a third: synthesis had merged each stage's valid register into one of those
copies, and the register is now kept apart from them (design review D6).
The sign-off runs of the routed top (runs recon_route_6 and recon_route_7)
called for a fourth: the scheduler registers the settings image's valid
flag, which comes from the far end of the strip, before it gates the start
of a pass or readout (design review D7). The flat timing of the top with its tree drawn
for the strip (run recon_route_9) called for a fifth: each strip slice
keeps its own command registers, which synthesis had merged into one copy
that drove all four lanes (design review D8). The top's first build on the
repaired RTL (run signoff_2) called for a sixth: u_strip0 and
u_strip_centre keep their own beat registers, which synthesis had merged
into one copy above u_lane0 that also fed u_strip2 (design review D13).

21. Second-stepping change order
================================

The second stepping raises hold uncertainty from 5 to 10 ps and lowers max
transition on signal nets from 160 to 110 ps. The first stepping keeps the
base figures, and both revisions are delivered. The change order is a
stage that starts from a level's signed-off final database
(build/LEVEL/final.odb) and writes its own build folder (build/LEVEL_eco).
The RTL, the base constraints and the base flow are unchanged, so the base
is rebuilt as before. The new figures stand in flow/sdc/change_order.sdc,
which is read after the level's own constraints and only by the change
order and its sign-off.

The stage (scripts/flow_change_order.tcl, make eco-order-LEVEL) works as
follows:

1. The base database is read with the parasitics that its finish stage
   extracted, and timed with the new constraints in the flow mode, which
   leaves scan_en free so that shift paths are repaired too.
2. Fill is removed. Slew is repaired towards 99 ps (110 ps less 10%), and
   hold at SS and FF towards 2 ps above the new uncertainty. A base cell
   may be resized only into a master of no larger area, so it never has to
   move. That limit also holds a new buffer at its first size, so BUFx2 to
   BUFx5 are barred while slew is repaired.
3. Every base cell is locked while the new buffers are legalised.
4. The nets whose pins changed lose their wires and are routed again, by
   an incremental global route and then a detailed route. The stage stops
   after the global route if more than 4% of the cells were added or
   resized. A detailed route that ends with DRT-1231 (a pin without access
   point) has the wires of the named nets destroyed too and runs again.
5. Fill is placed again, and the final database, DEF, netlist and
   parasitics are written. The GDS is streamed as for the base.

The limits of each level follow from its base database, as given in the
following table. The cell count leaves out fill and tap cells and includes
the SRAMs.

==========  ==========  ==================  ============  ==================
Level       Base cells  Added or resized,   Cell area     Hold buffers,
                        at most (4%)                      under (10%)
==========  ==========  ==================  ============  ==================
srs_lane    37,437      1,497               7,420.7 um2   742.1 um2
srs_solver  30,376      1,215               4,445.5 um2   444.6 um2
==========  ==========  ==================  ============  ==================

Each level's change order has its own sign-off configuration
(signoff/LEVEL_eco.toml). It includes the same locked limits, binds the
10 ps hold uncertainty by a named clock entry, and reads the new
constraints in both modes. Its frozen table holds ports, pins, pin order,
outline, clock tree, logic and placement against the base's final
database, fill aside, so the macros stay where they are. The power grid is
not compared there, because the frozen table has no kind for it. The
stage leaves every supply wire as it is. Equivalence is proved
against the base's final netlist, scan chains included.

The share of changed cells, the hold-buffer area, the SLVT share and the
nets over 110 ps are measured on each change order by make
check-targets-eco. The top's change order has a first configuration only
(signoff/srs_recon_eco.toml). It places the partitions' change-order
views (build/LEVEL_eco/views), which make writes ahead of it, so it runs
after the partitions' change orders. It has not been run yet.
