Solent-PRD specification
========================

Solent-PRD is the NPRACH preamble detector of a 16-cell NB-IoT small-cell
baseband chip. It takes frequency-domain tones from the chip's FFT front end,
two receive antennas per cell, detects enhanced-format preambles and reports up
to two users per preamble with their timing. It is one flat block,
``solent_prd``, in IHP SG13G2, clocked at 140 MHz, with twelve single-port SRAM
macros.

This document defines the function bit-exactly. The Python reference model in
``model/`` follows it line by line, and the testbench compares the RTL with the
model's expected reports word for word.

Signal and terms
----------------

- A cell has 48 tones (t = 0..47) in four blocks of 12 (block b = t / 12,
  tone index i = t mod 12).
- A symbol group is six symbols (s = 0..5) on one tone. The FFT front end has
  removed the cyclic prefix.
- A repetition is four groups (g = 0..3). An occasion is R repetitions of a
  coverage level, R = 2^REPS with REPS = 0..7 (1 to 128 repetitions).
- A coverage level (l = 0..2) owns whole blocks. Each owned block carries 12
  preambles (n = 0..11). The preamble slot in the cell is p = 12 b + n, so a
  cell has at most 48 preambles and the block at most 768.
- Timing hypothesis k = 0..255 stands for k x 3.125 us across the 800 us
  window.

We assume the FFT's usual sign: a delay of k0 hypotheses rotates tone t by
exp(-j 2 pi t k0 / 256).

Normal operation
----------------

The MAC writes each cell's levels over the register ring, then the FFT streams
tones. Every pair of beats (antenna 0 and 1 of one tone) is mapped to its
preamble slot, descrambled and added into that slot's running group sum. At the
sixth symbol of a group the finished group sum G and the previous group's sum
H go to the pair-product engine, which adds the hop term and the power term
into the slot's accumulator words. When a level's last group has been
accumulated, a search job is queued. The timing lanes evaluate the metric over
all 256 hypotheses of each preamble of the job, the peak stage picks up to two
users, and the reports leave on ``rpt_*``. After the job's last preamble one
search-end word follows.

Stream input
------------

A beat is accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high
on a rising edge of ``clk``.

.. list-table:: Stream fields
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - I
     - s_axis_tdata[11:0]
     - in-phase sample, two's complement
   * - Q
     - s_axis_tdata[27:16]
     - quadrature sample, two's complement
   * - (ignored)
     - s_axis_tdata[15:12], [31:28]
     - not read
   * - cell
     - s_axis_tuser[15:12]
     - cell 0..15
   * - antenna
     - s_axis_tuser[11]
     - receive antenna 0 or 1
   * - tone
     - s_axis_tuser[10:5]
     - tone 0..47
   * - symbol
     - s_axis_tuser[2:0]
     - symbol in the group, 0..5
   * - first group
     - s_axis_tuser[3]
     - set on every beat of the first group of an occasion
   * - (reserved)
     - s_axis_tuser[4]
     - not read

For each symbol the FFT sends cells in order and tones in order, and for each
tone antenna 0 then antenna 1 on the next accepted beat. The FFT sends every
tone of every level that it wants detected, and a level's highest tone must be
sent in its last group, since that beat raises the search job. Beats may be
spaced freely, and bursts of one beat per cycle are taken at full rate.

The ingress checks each beat in order of acceptance:

1. A beat with tone >= 48 or symbol >= 6 is dropped and sets the sticky range
   error (STATUS bit 0). It does not disturb a held antenna-0 beat.
2. An antenna-0 beat is held. If a beat was already held, that one is dropped
   and sets the sticky order error (STATUS bit 1).
3. An antenna-1 beat completes the pair if a beat is held with the same cell,
   tone, symbol and first-group flag. Otherwise the antenna-1 beat (and any held
   beat) is dropped with the order error.

A completed pair goes on to the hop scheduler. Dropped beats are consumed,
never stalled.

Configuration registers
-----------------------

Registers are eight bits wide, reached over the register ring by an 8-bit
address. Per-cell registers lie at address {cell[3:0], reg[3:0]}. Every
register resets to 0. Reserved bits and addresses read 0 and ignore writes.

.. list-table:: Per-cell registers (reg 0 to 14)
   :header-rows: 1

   * - reg
     - name
     - bits
   * - 0
     - SEED_LO
     - [7:0] hop seed bits 7:0
   * - 1
     - SEED_HI
     - [0] hop seed bit 8
   * - 2 + 4l
     - LEVEL_CTRL (level l = 0..2)
     - [3:0] BLOCKS, the owned blocks; [6:4] REPS, R = 2^REPS
   * - 3 + 4l
     - LEVEL_ETA_LO
     - [7:0] ETA bits 7:0
   * - 4 + 4l
     - LEVEL_ETA_HI
     - [3:0] ETA bits 11:8
   * - 5 + 4l
     - LEVEL_SHIFT
     - [4:0] SHIFT, the product scaling shift
   * - 14
     - CELL_STATE (read only)
     - [2:0] level l's occasion is running

.. list-table:: Global registers (reg 15)
   :header-rows: 1

   * - address
     - name
     - bits
   * - 0x0F
     - BIST_CTRL
     - write [0] = 1 starts BIST. Read: [0] running, [1] done, [2] fail,
       [3] refused. Done, fail, refused and the fail flags clear when a
       start is accepted.
   * - 0x1F
     - STATUS
     - [0] range error, [1] order error; writing 1 to a bit clears it
   * - 0x2F
     - BIST_FAIL_LO
     - fail flags of macros 7..0 (read only)
   * - 0x3F
     - BIST_FAIL_HI
     - [3:0] fail flags of macros 11..8 (read only)
   * - 0x4F
     - LANES
     - [7:0] the number of timing lanes (read only)

A level with BLOCKS = 0 is disabled. Where two levels of a cell name the same
block, the lower level owns it.

Configuration takes effect at the next occasion. Each level copies its BLOCKS,
REPS, ETA and SHIFT, and the cell's seed, together at the pair that starts its
occasion, and uses the copies until the occasion ends. The search job carries
the copied BLOCKS and ETA. A write during an occasion or a queued search
therefore never changes that occasion's results.

Occasions and group counting
----------------------------

Each cell and level has its own set of occasion state (48 sets). A set holds:
running flag, repetition r, group g, the last symbol seen, the hop generator
state, the current offset, and the copied configuration.

The owner of a pair (cell c, tone t, block b) is found in this order:

1. the lowest level of cell c whose occasion is running and whose copied BLOCKS
   contain b;
2. else, only for a pair with the first-group flag set and symbol 0, the lowest
   level whose live BLOCKS contain b;
3. else the pair has no owner and is dropped.

For the owner's set, each pair is handled as follows.

- If the set is not running: a pair with the flag set and symbol 0 starts an
  occasion (below). Any other pair is dropped.
- If the set is running and the pair's symbol differs from the last symbol
  seen:

  - symbol 0 with the flag set starts a new occasion (the old one is
    abandoned and raises no job);
  - symbol 0 without the flag, after a last symbol of 5, advances the group:
    g = g + 1, or at g = 3, g = 0 and r = r + 1 with the hop generator stepped
    once. If r reaches R, the level's highest tone never came in the last
    group. The occasion then ends without a job, the set stops running, and
    this pair is dropped;
  - any other symbol changes nothing.

- A pair goes on to the group combiner only if the set's copied BLOCKS name
  its block, or if the pair starts the set's occasion, even when the new copy
  leaves its block out. Any other pair is dropped.
- The last symbol seen is updated with every pair of the set, dropped or not.

The pair that raises the search job (below) also ends the occasion. The set
stops running once that pair has been handled, so the next pair of the level
finds it idle, and CELL_STATE, the owner rule and BIST see the level as
finished at once.

Starting an occasion sets r = 0, g = 0, the last symbol to 0, copies the
configuration, and loads the hop generator with the cell's seed (a seed of 0
loads 0x1FF).

Hop pattern and generator
-------------------------

The hop generator is a 9-bit Fibonacci LFSR, x^9 + x^5 + 1: one step computes
``bit = s[8] ^ s[4]`` and ``s = {s[7:0], bit}``. The offset of repetition r is
``o = s[3:0]`` if that is below 12, else ``s[3:0] - 12``, where s is the state
after r steps from the seed. Repetition 0 therefore uses the seed itself.

With sh(i) = i xor 1 (the small hop: +1 on even i, -1 on odd) and lh(i) = i + 6
for i < 6, else i - 6 (the large hop), preamble n of a block uses these tone
indices in repetition r:

- group 0: i0 = (n + o) mod 12
- group 1: i1 = sh(i0)
- group 2: i2 = lh(i1)
- group 3: i3 = sh(i2)

Each map is a permutation of 0..11, so the scheduler inverts it for a pair on
tone index i in group g: i0 = i, sh(i), sh(lh(i)) or sh(lh(sh(i))) for g = 0..3,
then n = (i0 - o) mod 12 and p = 12 b + n.

A hop is upward when the tone index rises from the previous group: in group 1
when i0 is even, in group 2 when i1 < 6, in group 3 when i2 is even. Group 0
has no hop term.

Descrambling and group sums
---------------------------

Each symbol carries a cover j^e with e = (c + s) mod 4, for cell c and symbol
s. The combiner multiplies each sample x = I + jQ (both 12-bit, sign-extended
to 16 bits) by (-j)^e:

.. list-table:: Descrambling
   :header-rows: 1

   * - e
     - y
   * - 0
     - (I, Q)
   * - 1
     - (Q, -I)
   * - 2
     - (-I, -Q)
   * - 3
     - (-Q, I)

Each group-sum word holds, for one cell, antenna and preamble slot, the running
sum and the previous group's sum, four 16-bit two's-complement fields:
[63:48] running I, [47:32] running Q, [31:16] previous I, [15:0] previous Q.

- symbol 0: running = y;
- symbols 1 to 4: running = running + y;
- symbol 5: G = running + y. The word is written with running = G and
  previous = G, and G with the old previous field H goes to the pair-product
  engine.

Sums never overflow: |G| is at most 6 x 2048 per component. Only owned pairs of
running occasions touch the banks. The result is exact for any beat spacing,
including the same word on consecutive pairs.

Pair products and accumulation
------------------------------

For antenna a at the end of group g the hop product is
X_a = G_a x conj(H_a):

- Re X = GI HI + GQ HQ
- Im X = GQ HI - GI HQ

The hop term is T_a = conj(X_a) on an upward hop and X_a on a downward hop. The
power term is E_a = GI^2 + GQ^2.

Each term is scaled by the occasion's SHIFT with unbiased rounding,
rnd(x) = round(x / 2^SHIFT) with ties to even. rnd applies to each component of
T_a and to E_a separately, then the two antennas are added:
T = rnd(T_0) + rnd(T_1), E = rnd(E_0) + rnd(E_1).

Each preamble slot has two accumulator words:

- hop word (64 bits): [63:48] small I, [47:32] small Q, [31:16] large I,
  [15:0] large Q, 16-bit two's complement;
- power word (32 bits): [31] frozen, [30:0] P, unsigned.

The update at the end of group g of repetition r:

1. At r = 0 and g = 0 (the first update of the occasion) the words are
   overwritten: small = large = 0, P = E, frozen = 0. E is below 2^30, so it
   always fits.
2. Otherwise, if frozen is set, nothing changes.
3. Otherwise the candidate values are P' = P + E and, at g = 1 or 3,
   small' = small + T, at g = 2, large' = large + T. If any candidate hop
   component lies outside -32768..32767, or P' >= 2^31, the words keep their
   values and frozen is set. Otherwise the candidates are written.

The frozen flag keeps S and P of one preamble consistent, so a strong user is
not lost to saturation. SHIFT is chosen per coverage level so that weak users
stay above the rounding step and strong ones rarely freeze.

Both antennas of a tone update one word on adjacent cycles. The word is read
once, written once, and a later update of the same word that is in flight is
forwarded by comparing word addresses.

Search jobs
-----------

A search job is raised after the accumulator update of the pair that carries
the level's highest tone (12 x highest copied block + 11) at symbol 5 of group
3 of the last repetition. It holds cell, level, the copied BLOCKS and ETA. Jobs
are searched one at a time in the order raised. The queue holds one job for
each cell and block, 64 in all, because the group-end hold below keeps at most
one job waiting on each cell and highest block.

A job searches every block of its copied BLOCKS in ascending p, including a
block that a lower level owns. For each preamble it reads the hop word and the
power word, evaluates the metric at every k and runs the peak rule.

A pair at symbol 5 of a running occasion is held while a queued or running job
of its cell names its block and has not yet read that block's last preamble.
``s_axis_tready`` stays low until every such job has read the block. Results
therefore stay right for any input timing.

Metric
------

The twiddle table holds TW[m] = floor(2047 sin(2 pi m / 256) + 0.5) for
m = 0..64. For an angle a = 0..255 with quadrant q = a[7:6] and m = a[5:0]:

- sin(a) = TW[m], TW[64 - m], -TW[m], -TW[64 - m] for q = 0..3
- cos(a) = sin((a + 64) mod 256)

The metric of hypothesis k is

M(k) = SI cos(k) + SQ sin(k) + LI cos(6k mod 256) + LQ sin(6k mod 256)

with S = small and L = large, as an exact integer (30 bits signed suffice).
This is Re{S W^-k} + Re{L W^-6k} with W = exp(j 2 pi / 256) and unit
amplitude 2047.

LANES timing lanes share a preamble. Lane i evaluates k = i, i + LANES, ... ,
one hypothesis a cycle, so a preamble takes ceil(256 / LANES) cycles.

Peak rule
---------

Neighbours are circular: k = 0 and k = 255 are adjacent, and the distance
between two hypotheses is d = min(|k1 - k2|, 256 - |k1 - k2|).

1. k is a local maximum when M(k) > M(k - 1) and M(k) >= M(k + 1).
2. Local maxima are ordered by M, higher first, and at equal M by k, lower
   first. The first eight in this order are the candidates C1..C8 (fewer when
   fewer exist).
3. User 1 is C1. User 2 is the first Cj (j >= 2) with d(kj, k1) >= 48.
4. A user is reported when 2 M >= ETA x P (exact integers), so ETA / 4096 is
   the threshold eta against M / (2047 P).

A clean user gives M / P = 0.75 x 2047 at its k0. The large hop's side lobes
lie 41 to 43 hypotheses from the peak at 0.68 of its height, which sets the
48-hypothesis separation.

What the metric resolves
------------------------

The accumulators of a preamble hold two complex numbers, S and L, however
many users sent on it, and the timing lanes evaluate the exact metric of
those two numbers. With their magnitudes and phases,

M(k) = \|S\| cos(2 pi (k - s) / 256) + \|L\| cos(2 pi 6 (k - l) / 256)

where s and l follow from the phases of S and L. M is a cosine of period 256
hypotheses plus a cosine of period 256 / 6 = 42.67. It has at most six local
maxima, apart from rounding ripples on a very flat top, and where the
large-hop term dominates they sit near its crests, 42.67 apart. Each user
adds its own S and L terms. Two users also add cross terms, which are as
large as their own terms in one repetition and shrink only as the hops move
the tones from one repetition to the next.

We ran the reference model on the cases below for every first hypothesis
k1, with the second user on either side, without noise and with each user on
its own antenna, so that there are no cross terms. Samples have an amplitude
of 300, with REPS 0 and SHIFT 9, unless other rounding is named. Other
amplitudes and shifts move the figures by a few units. Powers are those of
the users at the antennas, and a lone user gives 2 M / P = 3,070 at its own
k.

- A lone user is reported at its own k0. Its side lobes at 42 and 43
  hypotheses reach 0.68 of the peak and are never a second user, because of
  the 48-hypothesis separation. A further maximum lies 83 hypotheses away at
  about 1.4% of the peak. The rounding of the samples moves its 2 M / P,
  which reaches 45 at a sample amplitude of 2,000, 49 at 300 and 61 at 100.
  With a lower ETA a lone user is reported a second time there, so ETA must
  be above that figure, at least 50 for samples of 300 or more.
- Two users closer than 48 hypotheses are found once, by a report near the
  stronger, or midway between users of equal power less than 22 apart. From
  about 26 apart a second report follows at neither user, 74 to 84 hypotheses
  from the first and beyond the weaker user. At 36 to 47 apart it is present
  for every k1 and every power ratio from 1 to 0.05, 82 to 84 hypotheses from
  the first, with 2 M / P up to about 1,070 at equal power, 680 at 0.45, 390
  at 0.2 and 150 at 0.05 of the first's power.
- Two users are both reported at their own hypotheses (within one) only in
  two cases. Either they are 82 to 85 apart, and sometimes 81, and the
  second has less than half of the first's power (at least about 0.15 at
  85). The second then gives 2 M / P of about 980 at 0.45, 550 at 0.2 and
  190 at 0.05 of the first's power, so ETA must lie below that. Or they have
  equal power and are 126 to 128 apart. Their small-hop terms then cancel, or
  nearly, and two of the six crests of the large-hop term lie within one
  hypothesis of the users. At 128 the crests differ only by rounding, so any
  noise decides which two are reported. At 126 and 127 the crests between
  the users are a little higher, and both users were reported only where the
  rounding is coarse (rnd(E_a) of one group at about 20 or less at 126, 6 or
  less at 127), for up to a third of the first hypotheses. At 125 they never
  were.
- At every other separation from 48 to 128 the second user is not reported
  at its own k. The stronger user is reported, often displaced towards the
  weaker one, and a second report, if any, lies on a crest of the large-hop
  term.
- Two users of equal power 64 apart cancel each other's large-hop term,
  since 6 x 64 = 384 and W^-384 = -1. M is then a single cosine that peaks
  midway, so one report comes about 32 hypotheses from each user and
  neither user is found (design review R2-1). With unequal power only the
  stronger user is reported.
- Noise and cross terms make all of the above worse. In the model, equal
  users at 6 dB were never both found at separations of 48 to 128.

The block therefore reports the presence and timing of one user per
preamble. Apart from the equal users 126 to 128 apart, every second report
in the model lies 74 to 85 hypotheses from the first. It can stand for a
second user at its own k, or for one that is not reported, such as a user 26
to 47 hypotheses from the first and between the two reports. Their 2 M / P
overlap (up to about 1,070 for a pair 36 to 47 apart, about 980 for a true
second user 82 to 85 away at 0.45 of the power), so no ETA tells them apart.
The MAC should treat a second report as a hint that a second user is
present, not as its timing. Separating two users in general needs a joint
two-user estimate or further tone spacings, which the plan does not have.

Report word
-----------

.. list-table:: User report (kind 01)
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - kind, 2'b01
   * - [61:58]
     - cell
   * - [57:56]
     - level
   * - [55:50]
     - preamble slot p
   * - [49]
     - user index (0 for user 1)
   * - [48]
     - frozen
   * - [47:40]
     - k
   * - [39:10]
     - M(k), 30-bit two's complement
   * - [9:0]
     - 0

.. list-table:: Search-end word (kind 10)
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - kind, 2'b10
   * - [61:58]
     - cell
   * - [57:56]
     - level
   * - [55:49]
     - users reported in the job
   * - [48:0]
     - 0

Reports leave in search order, user 1 before user 2, and the search-end word
after the job's last user. ``rpt_valid`` stays high and ``rpt_data`` stable
until ``rpt_ready`` takes the word. The search pauses while the report queue
cannot hold the words of the next preamble, so no report is lost.

Register ring
-------------

The ring carries bytes on ``ring_clk``. ``ring_rx_frame`` is high on the first
byte of a frame only. The block forwards every byte to ``ring_tx_*`` one
ring_clk cycle later, changed as below. A frame is seven bytes:

.. list-table:: Ring frame
   :header-rows: 1

   * - byte
     - content
   * - B0
     - [7] write (1) or read (0); [6:0] hop count
   * - B1
     - register address
   * - B2
     - write data
   * - B3, B4
     - passed unchanged
   * - B5
     - read data, filled by the addressed node
   * - B6
     - status, filled by the addressed node

A node takes the frame when the hop count is 0. It forwards B0 with the hop
count decremented modulo 128, so a taken frame passes on with 127. It raises
its access request when B2 arrives. B5 carries the read data of a completed
read, else passes unchanged. B6 carries the status:

.. list-table:: Ring status
   :header-rows: 1

   * - code
     - meaning
   * - 0x01
     - OK: the access was made once
   * - 0x02
     - BUSY: an earlier access was still in flight; this one was not made
   * - 0x03
     - ERROR: the core was in reset; no access was made
   * - 0x04
     - LATE: the acknowledge had not returned by B5; the access is made or
       refused once, and its outcome is not reported

One access takes about six ring_clk cycles from request to the acknowledge
falling. At the rated clocks the acknowledge returns before B5, so LATE is
not expected. A frame whose B2 arrives before the previous acknowledge has
fallen gets BUSY.

Crossing and handshake
~~~~~~~~~~~~~~~~~~~~~~

The ring half holds address, data and write flag in registers that no reset
clears, and raises ``req``. The core half sees ``req`` through ``sync_2ff`` on
``clk``. On its rising edge the core half makes one access and raises ``ack``
with ``err`` low, or, while the core is in reset, raises ``ack`` with ``err``
high and makes no access. Read data and ``err`` are held while ``ack`` is
high. The ring half sees ``ack`` through ``sync_2ff`` on ``ring_clk``, takes
the read data and status, and drops ``req``. The core half then drops
``ack``. An acknowledged request is never started again.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - rst_n
     - 4 clk cycles
     - everything on clk except the core half of the ring handshake
   * - ring_rst_n
     - 3 ring_clk cycles
     - the ring node, and the core half of the handshake

- ``rst_n`` asserts asynchronously and releases through ``reset_sync`` on
  ``clk``. ``config_regs`` takes the synchronized reset as a synchronous
  reset, so a register read by the handshake never changes between edges.
  During ``rst_n`` and until its release has passed the synchronizer,
  ``s_axis_tready`` and ``rpt_valid`` are low, ring accesses get ERROR, and
  the ring keeps forwarding frames.
- ``ring_rst_n`` asserts asynchronously on the ring node and releases through
  ``reset_sync`` on ``ring_clk``. During it ``ring_tx_data`` and
  ``ring_tx_frame`` are 0. The core half of the handshake takes ``ring_rst_n``
  through ``sync_2ff`` on ``clk`` as a synchronous reset, in both directions,
  so an access in progress on ``clk`` finishes. After its reset the ring half
  makes no request until it sees ``ack`` low. Stream and reports go on.
- In ``test_mode`` both reset synchronizers pass the reset pins straight
  through, so the tester controls reset.

Memory BIST
-----------

Writing 1 to BIST_CTRL bit 0 starts the built-in self-test, unless an
occasion is running, a job is queued or running, or a pair is in the pipeline:
then the write sets ``refused`` and nothing starts. A write of 1 while BIST
runs is ignored. A job stops running once its last preamble has been
searched. Its words may still wait in the report queue, and BIST leaves them
there. BIST runs March C-
({w0} up{r0,w1} up{r1,w0} down{r0,w1} down{r1,w0} {r0}) with all-zero and
all-one words, through each macro's BIST port, in three passes of four
macros (pass q: group-sum banks of antenna 0 and 1 for range q, hop bank q,
power bank q). One operation a cycle, 2,560 cycles a pass.

Macros are numbered: 0 to 5 group-sum banks (antenna x 3 + range), 6 to 8 hop
banks, 9 to 11 power banks. A mismatch sets the macro's fail flag.

While BIST runs, and for one cycle either side of each change of A_BIST_EN,
``s_axis_tready`` is low, search fetches stop and every functional A_MEN is
low. Memory contents are undefined after BIST.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop on one of nine chains: chains 0 to 7 on
``clk``, chain 8 on ``ring_clk``. In ``shift`` mode (scan_en = 1,
test_mode = 1) both clocks run at 20 MHz. ``clock_gate`` wraps
sg13g2_slgcp_1 with its test enable on ``scan_en``.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
   * - clk
     - in
     - 1
     - core clock, 7.14 ns
   * - rst_n
     - in
     - 1
     - asynchronous
   * - s_axis_tvalid, s_axis_tdata, s_axis_tuser
     - in
     - 1, 32, 16
     - clk
   * - s_axis_tready
     - out
     - 1
     - clk
   * - rpt_valid, rpt_data
     - out
     - 1, 64
     - clk
   * - rpt_ready
     - in
     - 1
     - clk
   * - ring_clk
     - in
     - 1
     - ring clock, 40 ns
   * - ring_rst_n
     - in
     - 1
     - asynchronous
   * - ring_rx_data, ring_rx_frame
     - in
     - 8, 1
     - ring_clk
   * - ring_tx_data, ring_tx_frame
     - out
     - 8, 1
     - ring_clk
   * - scan_en, test_mode
     - in
     - 1, 1
     - static in func
   * - scan_in
     - in
     - 9
     - shift
   * - scan_out
     - out
     - 9
     - shift

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The first synthesis (ORFS with ABC_AREA, the slow library, hierarchy kept
for counting, LANES = 4) gave these logic cells per unit, buffers and ties
left out. The plan's estimates are beside them.

.. list-table:: Cells per unit at the first synthesis
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - planned
   * - stream_ingress
     - 349
     - 185
     - 500
   * - hop_scheduler
     - 7,694
     - 2,597
     - 4,500
   * - group_combiner
     - 2,283
     - 627
     - 1,500
   * - pair_product
     - 17,177
     - 1,102
     - 6,000
   * - search_control
     - 6,238
     - 1,439
     - 1,000
   * - timing_lane (each)
     - 6,600
     - 276
     - 4,500
   * - peak_stage
     - 8,563
     - 750
     - 1,800
   * - report_fifo
     - 4,237
     - 915
     - 700
   * - ring_node, ring_bridge, config_regs
     - 3,730
     - 1,386
     - 2,500
   * - mbist
     - 793
     - 55
     - 1,500
   * - SRAM read registers
     - 672
     - 672
     - (in the units)

The whole design came to about 74,600 logic cells at four lanes. The plan
underestimated every arithmetic unit: one 16 x 16 multiplier maps to about
1,700 cells in this library, and the pair-product engine needs six. The
size rule of the plan sets LANES to the value nearest 32,000 cells among those
whose workload meets the 70,000-cycle bound. Three lanes is the smallest
count that meets it, so LANES = 3 and the planned size is corrected to 70,914
logic cells and 11,001 flip-flops (the synthesis of run P4). The locked limit (64,000 cells, synthesized netlist held
to 1.5 times that) is met. The requirement's estimate of 32,000 is not, and
nothing was cut or padded to approach it.

Search time
~~~~~~~~~~~

A preamble takes ceil(256 / LANES) = 86 cycles at three lanes, so a full
search of 768 preambles takes 66,048 cycles plus about 30 cycles of
pipeline. Jobs of the first cells start before the occasion's last beat, so
the measured figure is lower. The workload run gives ``report_cycles``
64,679 against the bound of 70,000.

SRAM timing
~~~~~~~~~~~

At the slow corner the macros give read data 5.15 to 5.46 ns after A_CLK
(5.73 ns with 5% OCV). The wrapper's read register is a scan flip-flop with
about 0.36 ns of setup, so the read path needs 6.1 ns of the 6.94 ns left
after setup uncertainty, with no clock lead. The macros' input hold is 0.85
ns at slow and 0.34 ns at fast, which a scan flip-flop's clock-to-output
(0.3 ns at slow, 0.15 ns at fast) does not cover when the macro clock arrives
with the registers' clock. The macro clock pins are therefore driven from the
upper levels of the register tree, for a lead of about 1.0 ns at slow and 0.5
ns at fast. The lead turns the input hold margin positive and adds to the
read path's margin. It is taken from the macro inputs' setup, where the
address and write data have about 5 ns to spare. Delay cells at the macro
inputs are the fall-back.

Floorplan
~~~~~~~~~

The core holds the macros (0.987 mm2) and the cell area that the routed
design is expected to have, at 56% utilization and an aspect ratio of 1.5.
That cell area is the synthesized area of the first committed RTL (1.172
mm2 after the synthesis buffers are removed) times 1.35 for scan flip-flops,
the clock tree, hold buffers and repair, so the core is (0.987 + 1.582) /
0.56 = 4.59 mm2. Rounded to rows and sites this gives a core of 2,625.12 x
1,750.14 um and a die of 2,645.28 x 1,772.82 um, which stay fixed. Synthesis
with word registers for the register arrays and no FSM recoding gives 1.161
mm2 within that outline.

The twelve strips stand in two columns against the south core edge, group
sums in the west and hop and power banks in the east, as face-to-face pairs
around six east-west channels. The upper strip of a pair is in R0 (pins down)
and the lower one in MX (pins up), with a 6 um keep-out, and pairs stand back
to back with range 2 lowest. The power strips stand against the east core
edge, so the 367.84 um pocket beside each opens onto the spine. The spine
between the columns is 2,625.12 - 2 x 784.48 = 1,056 um wide, and the height
over the columns forms one band across the full core width, joined to the
spine. The band and the spine are the open area, and every port lies on the
band: the stream pins on the west edge, the report pins on the east edge, and
clocks, resets, ring and test pins on the north edge over the spine.

A net leaves a channel only on the horizontal layers within the channel's own
height (Metal3 and Metal5, 2.38 tracks per um each), because no vertical
layer crosses a strip, so each channel is as high as the nets through its
mouth need at no more than half of those tracks, plus the keep-out on both
pin edges. At 60% the first global route overflowed at the west mouths
(run record R7), so we keep to half. The nets are counted from the netlist
at the floorplan stage:

.. list-table::
   :header-rows: 1

   * - Channel
     - Signal pins
     - Distinct nets
     - Tied pins
     - Near cells
     - Mouth nets
     - Height
   * - W0 to W2 (group sums)
     - 688
     - 539
     - 258
     - 520
     - 286
     - 132.30 um
   * - E0 to E2 (hop and power)
     - 528
     - 411
     - 194
     - 392
     - 222
     - 105.84 um

A west pair has 688 signal pins, but the byte masks of both ports and the
delay select are tied (258 pins with a tie cell each), and the address and
BIST data background of the two strips share nets, so 539 distinct nets
remain. A register on a strip's pins whose other nets all stay in the
channel, or leave through one net (the read registers), is placed in the
channel with its tie cells, which leaves 286 nets through the mouth: 286 /
(0.5 x 4.76) = 120.2 um of tracks plus 2 x 6 um of keep-out, rounded up to
rows. The earlier estimate of about 580 nets per channel counted the tied
pins and the shared nets once per strip. The columns are then 1,120.48 um
(west) and 1,041.10 um (east) high, and the band is 629.66 um high over the
west column.

A channel holds only its strips' near logic: the read and address registers
and their ties, and later the strips' clock buffers, hold cells before the
pins, spares, diodes and decap. These are placed along their pins before
global placement and fixed, and the rest of each channel is a placement
blockage during global placement, lifted afterwards so that repair, hold
cells, spares, diodes and decap can use its rows. Every other unit is placed
timing-driven and unfenced in the open area.

Clocking
~~~~~~~~

``clk`` drives one register tree within the kit's fanout limit of eight. The
strips block Metal1 to Metal4 from the core edge to the spine, so the tree is
built as seven subtrees, one for the open area and one for each channel, each
under a tap buffer (the open area's at the centre of its sinks, a channel's
at its mouth). The trunk joining the taps stays in the open area, and early
regions are padded at their tap. The spare flip-flops are placed before the
tree is built and are balanced with the registers. The macros' clock pins
are driven by a small tree of their own from the clock port, with one buffer
in each channel, for the lead given above.
``ring_clk`` has its own small tree for the 51 ring-domain flip-flops. In
shift mode both clocks run at 50 ns. Chains 0 to 7 (about 1,370 flip-flops
each) are on ``clk`` and chain 8 is on ``ring_clk``, stitched by location
after global placement.

Power and decap
~~~~~~~~~~~~~~~

The supply enters at five taps per rail on TopMetal2. The static drop limit
is 2% at 1.25 times the peak workload's power, which is 1.6% (19.2 mV at
1.2 V) at the workload's own power. The peak workload's power is taken over
the measured search while the next occasion is offered, and BIST's over its
three passes, each in a window that the testbench marks. Decap is sized by
the bypass rule of Dally and Poulton, Digital Systems Engineering, section
5.3.5 (On-Chip Bypass Capacitors), C >= I_peak t_ck / 4 / (0.05 VDD), with
I_peak the larger of the two windows' currents. With the plan's estimate of
40 mW at 1.2 V (33 mA) the rule asked for about 1.0 nF. On the final
database BIST is the larger window, at 165.16 mW (137.6 mA), for which the
rule asks 4,095 pF. The integration notes, section Supply, give the
measured figures.
