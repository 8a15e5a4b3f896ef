Design review
=============

The plan was read against the requirements twice, before design work and
again later, and the layout runs added findings of their own. Each finding
below was worked through as a concrete case. The table gives the failing
case, its severity, the fix in the specification or the reason for none, and
the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``), model tests by their function in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 33 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One clean user at k0 = 100. M(k) = 2 cos x + cos 6x has side lobes 41
       to 43 hypotheses away at 0.68 of the peak, so a short separation
       reports one user twice.
     - high
     - Second user at least 48 hypotheses from the first. Closer users are
       reported once.
     - ``+test=sweep``: one user swept over k0 = 0..255 at 20 dB gives one
       report each. Two users 64 apart at 6 dB give one report between them
       in the model and on the bench, so that half fails (see R2-1; listed
       as an expected failure in the model tests)
   * - DR-2
     - With the product accumulated on upward hops the peak lands at
       256 - k0.
     - medium
     - Upward hops accumulate the conjugate, downward hops the product. The
       specification names the FFT sign.
     - ``+test=sweep`` (k0 = 10 reports 10), model test of k0 = 10
   * - DR-3
     - Maxima 20 (5.0), 60 (5.1), 100 (6.0). A two-entry tracker loses the
       true second user at 20.
     - medium
     - Eight highest local maxima kept, second user chosen after k = 255.
       The case still missed is a second user below eight higher maxima
       within 48 of the first.
     - ``+test=peak``, model test of the candidate rule
   * - DR-4
     - A ring access takes about six ring cycles, so back-to-back short
       frames find the request register busy, and an early read slot has no
       data.
     - medium
     - Read data in B5, three bytes after the request byte. An access during
       one in flight gets BUSY.
     - ``+test=ring``
   * - DR-5
     - rst_n alone clears the acknowledge before the ring sees it, and the
       write is made twice.
     - high
     - Core half of the handshake reset only by ring_rst_n, synchronized to
       clk. During rst_n a new request is acknowledged with ERROR and no
       access.
     - ``+test=resets``
   * - DR-6
     - BIST accepted while idle, then an occasion starts during it, and its
       first symbol is lost without an error.
     - medium
     - s_axis_tready low and search fetches stopped while BIST runs and one
       cycle either side of each A_BIST_EN change, with A_MEN low then.
     - ``+test=bist``
   * - DR-7
     - March C- on all twelve macros at once draws about 84 mW, twice the
       search workload, which the decap and IR budgets do not cover.
     - medium
     - BIST runs one preamble range (four macros) per pass.
     - power of the BIST run beside the workload's on the final netlist,
       from ``signoff/solent_prd_bist.toml`` and the full run. In run S1
       (run record R5) the BIST run drew 97.1 mW and the workload 97.2 mW,
       44 mW of it in the clock tree in each, with a static drop of 1.06%
       and 1.05%; the power checks passed in both.
   * - DR-8
     - Level 0 with one repetition restarts while level 2 of the same cell
       is at group 8. One counter set per cell breaks one of them.
     - medium
     - Occasion, repetition, group and hop state for each cell and level (48
       sets), each started by its own tones' flag.
     - ``+test=levels``
   * - DR-9
     - A preamble takes ceil(256 / LANES) cycles, 66,048 for all at three
       lanes, and the unit table added to more than 32,000 cells.
     - low
     - Search time written as 768 x ceil(256 / LANES). LANES set from the
       first synthesis.
     - ``FIGURE report_cycles`` in ``+test=workload``, unit counts in the
       specification
   * - DR-10
     - One 200 um spare grid leaves pin-edge registers 160 um from the
       nearest group.
     - medium
     - Spare groups placed per channel.
     - ``make check-spares``. On the P7 database after the tree and
       spares, 98,955 cells lie within 150 um of one of 109 groups, the
       farthest at 148.1 um. On the final database of run S1 the check
       passes again with 109 groups.
   * - DR-11
     - A 0.5 ns macro clock lead leaves macro input hold negative.
     - medium
     - About 1.0 ns lead at slow, delay cells at macro inputs as the
       fall-back.
     - hold at slow and fast with extracted parasitics, and the hold cells
       at strip pins, in the detailed-routing reports. After the tree (run
       C4) the strips lead by 0.65 to 0.75 ns at slow and 0.45 to 0.48 ns at
       fast. On the routed database (run record R5) 602 hold buffers are in
       the design, 95 of them on the way into strip pins. The hold
       figures that R5 gave from the flow's own extraction are withdrawn,
       since that extraction carried no wire capacitance (run record R6).
       Sign-off (S1) reads hold met at slow and -0.038 ns at fast, 14
       endpoints; the five that its report lists are register inputs, not
       strip pins (the other nine were not read). On the rebuilt
       floorplan (run record R7) the strips lead by 0.80 to 0.89 ns at slow
       after the tree, and sign-off (S2) reads hold at the strip inputs
       -0.155 ns at slow, on the BIST data inputs of ``u_acc_r1`` from
       ``u_mbist.bist_data``, and met at fast, where the worst misses are
       register inputs. The ECO of R7 met hold on its own extraction but
       lost setup, so it is not used. The ECOs of run record R8 (E3, E4) read
       -0.56 ns at slow, because their move of the BIST clock's root
       buffer brings the BIST registers' clock 0.69 ns earlier, and are
       not used either. The ECO of run record R9 (E6) keeps the BIST
       clock's insertion and repairs hold on the routed parasitics with
       buffers, and sign-off (S3) reads hold met at every corner in both
       modes: the worst at slow is +0.082 ns at the strip ``u_acc_r1``,
       and the paths that its fast report lists (worst +0.045 ns) are
       register inputs. Resolved by S3.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 33 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Two equal users at k = 0 and 64 with no noise. S_large cancels
       (1 + W^384 = 0) and S_small is proportional to 1 + j, so M peaks only
       at k = 32. One user is reported where there is none and both real
       ones are missed.
     - high
     - None yet. The metric cannot separate such users, and a fix needs a
       joint two-user estimate or further tone spacings. The case is listed
       as open. The model found the problem wider than the case: equal users
       at 6 dB and separations of 48 to 128 were never both found.
     - model test of the two-user case, marked as an expected failure
   * - R2-2
     - Products reach 1.5e8 with no scaling rule in the plan, so one fixed
       shift either rounds a weak user to zero or saturates a strong one,
       and M / P collapses.
     - high
     - SHIFT per coverage level with ties-to-even rounding on S and P alike,
       and a frozen flag in the power word instead of saturation.
     - ``+test=scaling``, model tests of rounding and freeze
   * - R2-3
     - A user at k = 10 has a side lobe that wraps to k = 225. A plain
       difference of 215 passes the separation, so a false second user is
       reported.
     - medium
     - Separation and neighbours are circular modulo 256.
     - ``+test=peak``, model test of the wrap case
   * - R2-4
     - ring_rst_n asserts just before the core's access edge and clears the
       held address and data, so config_regs stores a changing value.
     - medium
     - The core half's ring reset asserts and releases synchronously on clk,
       the held request registers have no reset, and config_regs takes a
       synchronous reset.
     - ``+test=resets``
   * - R2-5
     - A register write mid-occasion that moves a block or shortens the
       repetition count corrupts the running occasion or loses its search.
     - medium
     - Each level copies its configuration at its occasion flag, and the job
       carries the threshold.
     - ``+test=levels``

Layout findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 33 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The strips run from the core edge to the spine and block Metal1 to
       Metal4, so a net or tree net with pins on both sides of a strip is
       routed round through the spine, up to about 1,600 um longer than the
       placement estimate. Setup read 2.26 ns worse on global-route
       parasitics, and global routing stalled in overflow over the strips.
     - high
     - A register tree with one tap per region, nets split at the channel
       mouths after placement, and cells wired only to one channel's strip
       pins kept in that channel. Then the lanes fenced to their own
       channels and the rest kept in the spine, which more than halved the
       nets through the mouths, but overflowed in the spine and lost 5 ns of
       setup. The flow now keeps only the region taps: placement is free
       and timing-driven, nets are left whole, and global routing at
       adjustments 0.3, 0.2 and 0.1, with the clock nets at the default
       rule, converges with no overflow. The detour still costs setup on
       routed parasitics (-0.829 ns at global route against -0.145 ns on
       the estimate), so the finding stays open. The rebuilt floorplan
       of R7 puts the columns on the south edge with short channels and
       one open band on the north edge, and blocks the channels to all
       but the strips' near logic during placement. Setup on sign-off's
       extraction went from -2.493 ns at 1,414 endpoints (S1) to -0.993
       ns at 9 (S2). Resolved for the floorplan; the remaining misses
       are listed under the sign-off items.
     - run records R1 to R4 and R7

Review of the revised floorplan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 33 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - About 580 nets leave channel W1 through its mouth, and no vertical
       layer crosses a strip, so only the horizontal tracks within the
       channel's own height serve them. A 140 um channel runs at about 87%.
     - high
     - The nets are counted from the netlist at the floorplan stage, and
       each channel is as high as its mouth nets need at half of its
       horizontal tracks plus the keep-out. Tied pins and nets shared by
       both strips of a pair leave 286 nets per west mouth (132.30 um) and
       222 per east mouth (105.84 um). At 60% (113.40 um) the first global
       route still had 66 overflow after 50 passes, all at the W1 mouth; at
       half it converged with no overflow. On that route the guides cross
       the W1 mouth 275 times on Metal3 and 256 times on Metal5, 83% of
       those tracks, where a net with guides on both layers counts on
       each. The netlist count is the lower bound, and the route still
       fits. Resolved.
     - the floorplan check (mouth nets against the tracks of each channel);
       ``make mouth-usage`` on the first global route, run record R7
   * - F-2
     - The lanes, peak stage and report queue hold about 46% of the cells.
       Packed at the band's east end they would stand at 90% to 130%
       density while the west half sat near 25%.
     - medium
     - Placement is timing-driven and unfenced in the open area, which the
       band and the spine form together. The placed unit map shows the
       ingress at the band's west end, the hop scheduler and configuration
       north-west, the group combiner at the west mouths, the pair-product
       engine in the spine between the columns, search control and the
       lanes in the middle of the spine, and the peak stage and report
       queue at the band's east end by the report pins. Local densities
       per unit lie between 45% and 64%, so no region guide was added.
       Resolved.
     - ``make unit-map`` on the placed database, run record R7
