R7: floorplan rework and correlated parasitics
==============================================

S1 failed setup by 2.49 ns on sign-off's extraction against +0.02 ns at
placement. Two causes stood behind most of that gap. The strip columns
spanned the full core height, so six enclosed channels of 346 um held
ordinary logic and every net that crossed a strip went round through the
spine (design review L-1), and the flow's layer RC put the worst net at
175 fF against 333 fF extracted, so every repair before routing aimed
short. This record covers the rebuilt floorplan and the fitted RC, from
synthesis to sign-off, on commit c6f1a44. The runs are P14 (placement), C5
(tree and spares), G2 (global route), D2 (detailed route) and S2
(sign-off), all in one build from synthesis at six threads, ten for the
router.

Floorplan
---------

The columns stand against the south core edge, and each channel is only as
high as its mouth nets need at half of the horizontal tracks within it,
plus the 6 um keep-out on both pin edges. ``flow/floorplan.tcl`` counts the
nets from the netlist::

   Channel west_0: 286 mouth nets, 132.30 um
   Channel west_1: 283 mouth nets, 132.30 um
   Channel east_0: 222 mouth nets, 105.84 um
   Columns 1120.48 um (west) and 1041.10 um (east) high, band 629.66 um, spine 1055.84 um wide

The band across the north edge holds every port: the stream pins at its
west end, the report pins at its east end, and clocks, resets, ring and
test pins on the north edge over the spine. The power strips stand against
the east core edge. Each channel holds only its strips' near logic (4,628
cells: read, write-data and address registers, their ties and buffers),
placed by script along the pins before global placement and fixed, and the
rest of the channel is a placement blockage during global placement. 406
cells that the placer left in a channel were moved to its mouth before
legalization.

A trial at 60% of the tracks (west 113.40 um, east 90.72 um; runs P15, C6
and G3, made from the same synthesis with ``CHANNEL_TRACK_USAGE=0.60`` on
make's command line, c6f1a44+ in the run table) placed and built its tree
as well (+0.01 ns and -0.034 ns), but left 66 overflow after 50 passes of
the first global route,
all at the mouth of channel W1 (x 734 to 792 um, y 460 to 605 um; 21 on
Metal3 and 36 on Metal5, gcell capacity 25 against a demand of 35). At half
of the tracks the first route converged after 14 passes with no overflow.
G3 was stopped during its repair, so it has no timing figure.

``make mouth-usage`` counts the route guides through each mouth on G2.
The netlist count is a lower bound: a net with guides on both horizontal
layers counts on each, and the west mouths carry some vertical-layer
guides at their edges::

   channel  height_um tracks   Metal2   Metal3   Metal4   Metal5    M3+M5
   east_0     108.02    257        0      165        0      102      52%
   east_1     108.02    257        0      189        0      202      76%
   east_2     108.02    257        0      141        0      104      48%
   west_0     134.48    320       75      231       45      185      65%
   west_1     134.48    320      100      275       67      256      83%
   west_2     134.48    320       48      195       17      153      54%

The floorplan check passes on the placed database, with the mouth nets at
51% to 52% of each channel's tracks against its bound of 60%.

Placement follows the data flow
-------------------------------

``make unit-map`` on P14 (``runs/units.png``) draws each unit in its own
colour. The stream ingress sits at the band's west end by the stream pins,
the hop scheduler and configuration registers fill the band's north-west
part with the ring node by the north pins, the group combiner stands at
the west mouths, and the pair-product engine fills the spine's south half
between the columns. Search control and the three lanes stand in the
middle of the spine, and the peak stage and report queue at the band's
east end ahead of the report pins. Search control sits at the centre rather
than at the east mouths, which its links to both halves explain. No unit
strays, so no region guide was added.

======================  =======  ===========  ========================
unit                    cells    area (um2)   local density (weighted)
======================  =======  ===========  ========================
hop scheduler           10,355   230,893      63.5%
pair-product engine     20,813   259,111      54.4%
search control          8,948    153,359      58.5%
lanes (three)           22,168   274,863      55.3% to 57.2%
peak stage              7,862    104,139      54.7%
report queue            5,720    101,904      58.9%
configuration           4,126    110,566      62.6%
strip near logic        4,628    74,047       35.0%
======================  =======  ===========  ========================

Parasitics fitted to sign-off
-----------------------------

``scripts/fit_layer_rc.py`` fits each layer's resistance and capacitance
and each via's resistance to sign-off's extraction of S1 over all signal
nets, at both corners that sign-off times, and writes
``flow/layer_rc.tcl``. Every stage before routing reads it in place of the
platform's values.

=======  ===================  ====================  =====================
layer    platform R, C        fitted R, C slow      fitted C fast
=======  ===================  ====================  =====================
Metal2   2.535 ohm/um, 0.169  0.440 ohm/um, 0.176   0.138 fF/um
Metal3   1.543, 0.183         0.441, 0.206          0.162
Metal4   0.631, 0.166         0.438, 0.216          0.170
Metal5   0.684, 0.086         0.440, 0.208          0.164
vias     2 ohm                20 ohm                20 ohm
=======  ===================  ====================  =====================

Capacitance is in fF/um. Sign-off's extraction gives every routing layer
the same sheet resistance per um of the wires as drawn, and its Metal5
capacitance is 2.4 times the platform's.

Placement, tree and global route
--------------------------------

All figures at the slow corner with scan flops, clock gates, 5% OCV and the
clock uncertainty in, on the fitted RC.

==============================  ============  ===========  ============
stage                           setup WNS     setup TNS    hold WNS fast
==============================  ============  ===========  ============
global placement, legalized     -1.47 ns      -73.52 ns    not read
detailed placement (P14)        +0.04 ns      0            not read
tree and spares (C5)            +0.002 ns     0            +0.025 ns
global route, before repair     -1.842 ns     -204.5 ns
global route, after repair      -0.127 ns     -71.8 ns
global route, final (G2)        -0.425 ns     -6.17 ns     +0.035 ns
==============================  ============  ===========  ============

Placed timing is within 5% of the period and holds through the tree. At
global route the final full reroute after repair gave back 0.3 ns. The
worst path of G2 runs from read register ``u_acc_r0.dout[54]`` in channel
E0 to ``u_pair_product.result_overflow[1]``: the register's Q and the
inverter after it take 1.23 and 1.03 ns on the wire out of the channel.
The launch clock of channel E0 passes 28 padding buffers at its tap (2.8
ns of the 4.7 ns insertion), which the 5% derate also charges.

The register tree has a mean insertion of 4.256 ns at slow with a spread of
0.399 ns. The strips lead the registers by 0.80 to 0.89 ns at slow and 0.45
to 0.49 ns at fast. 121 spare groups stand before the tree, with every cell
within 144.0 um of one. Hold repair after the tree added 478 buffers.

Detailed route (D2)
-------------------

The router ended its first pass with no violation after 48 minutes on ten
threads (42,316 after iteration 0). Diode sites were kept free round 13,862
pins (strip inputs and the inputs of 3,349 nets over 300 um), from which
27,062 decap and fill cells were taken out. The antenna rounds then ran:

=====================  ==============  =============================
round                  nets over       repair
=====================  ==============  =============================
after the first pass   102             175 diodes
after round 1          24              47 diodes
after round 2          9               jumpers, none mended
after rounds 3 and 4   9
=====================  ==============  =============================

Each round reran the router, 20 to 35 minutes for a diode round, so the
stage took 2 hours 14 minutes in all. The jumper rounds mended nothing,
as in S1.

On the flow's extraction of D2 (through a SPEF, capacitance scaled as in
sign-off's extraction) setup reads -0.993 ns at slow with TNS -2.83 ns, and
hold -0.155 ns at slow and -0.067 ns at fast. Sign-off reads the same
setup figure on the filled database (below), so the flow's routed view now
matches sign-off. Global route's -0.425 ns was 0.57 ns short of it, wider
than the 0.2 ns aimed for: the final full reroute at global route was not
followed by repair, and the worst path of D2 runs through a
``sg13g2_inv_1`` driving 239 fF (1.80 ns) on the way from read register
``u_pwr_r1.dout[18]`` in channel E1 to the BIST's ``fail_mask[10]``.

Sign-off (S2)
-------------

S2 is ``make signoff SIGNOFF_ARGS=--record`` on the filled database of D2,
so runs/signoff.csv holds its figures. Its verdict is SIGNOFF FAIL::

   SIGNOFF FAIL solent_prd (not signed off): 23 passed; failed: rtl, drc, slack, record;
   open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

rtl, drc and record failed only on pending rows of S1 under which nothing
failed any more, and those rows are now removed. The RTL register match
passes now that synthesis keeps word registers and the RTL's state codes,
and DRC passes on the whole streamed GDS with the project's fill, density
rules included.

=====================================  ======================  ======================
item                                   S1                      S2
=====================================  ======================  ======================
setup WNS, slow, func                  -2.493 ns (1,414 ends)  -0.993 ns (9 ends)
setup TNS, slow, func                  -584.6 ns               -2.83 ns
hold WNS, worst corner                 -0.038 ns (fast)        -0.155 ns (slow)
slew / capacitance pins over, slow     330 / 210               58 / 16
clock slew pins over, typical          7                       15
antenna nets                           62                      9
DRC                                    density rules fail      passes
RTL register match                     221 differ              passes
structure, crossings                   fail                    pass
power, IR drop                         97.1 mW, 1.06% (BIST)   101.6 mW, 1.14% (main)
die area, core aspect                  4.69 mm2, 1.50          4.6896 mm2, 1.4999
=====================================  ======================  ======================

The worst setup endpoints are five of the BIST's ``fail_mask`` registers,
a strip data input of ``u_acc_r2``, two pair-product results and one
group-combiner word. Hold misses at slow on the BIST data inputs of
``u_acc_r1`` (-0.155 ns from ``u_mbist.bist_data``, design review DR-11),
at typical and fast on a few register inputs in the hop scheduler, and in
shift on the first flops of chain 5 (``scan_in[5]``, -0.131 ns at typical):
the flow's SDC keeps func's false hold path on the scan inputs, so no stage
repairs their input hold. The worst clock slew (306 ps at typical, limit
150) is at ``u_mbist.bist_en[11]``, behind the BIST clock gate, whose
``sg13g2_slgcp_1`` drives 154 fF to the first buffer of its subtree.

The project's own checks on the final database, run by the same ``make
signoff``: utilization 56.6% (window 52% to 60%), five TopMetal2 taps per
rail, decap 4,849 pF placed against 2,551 pF needed, and 121 spare groups
with every cell within 144.4 um of one pass; the scan shift of all nine
chains and the four-state reset run pass. The clock tree check fails::

   clk      fast 11069 registers, insertion mean 2.288 min 2.119 p1 2.154 p99 2.411 max 2.774 ns, spread 0.654 ns
   u_acc_r0.u_macro/A_CLK leads the registers by 0.872 ns at fast, outside 0.24 to 0.76 ns

All 24 strip clock pins lead by 0.82 to 0.87 ns at fast (1.25 to 1.33 ns at
slow, inside 0.6 to 1.4 ns). After the tree (C5) the fast lead was 0.45 to
0.49 ns with a register mean of 1.810 ns; what moved the register tree
0.48 ns later at fast between the tree and the final database has not
been traced. ``make signoff`` stopped after this failure without the scan
and reset runs, which were then run by hand on the same database; the
target now runs every check with ``make -k``.

``make views check-views`` on the same final database builds the GDS, the
LEF abstract, Liberty at three corners, both netlists, SPEF per corner and
the SDC of each mode, and reads each back::

   PASS: abstract and 3 timing models read back, every port on one edge, five taps a rail on TopMetal2, Metal1 to Metal5 obstructed, every interface timed at every corner
   PASS: check-views

ECO on D2 (E2)
--------------

E2 ran ``flow/eco.tcl`` on D2 with the clock split, spare-flop buffers and
long-net buffers taken out: repair_design (51 buffers in 150 nets, 4
cells resized), setup repair (36 cells upsized, 4 pin swaps, +0.056 ns in
its own view), hold repair at 0.05 ns (230 buffers) and 60 diodes. 319
cells changed and 400 nets lost their wires. The incremental detailed route
stopped at once on a pin that the edits never touched::

   [ERROR DRT-1231] Pin u_peak_stage.previous\[17\]$_DFFE_PP_/SCD does not have access point

so the stage routed every net again from its guides, which took 70
minutes and left 42 antenna nets. On its extraction hold is met at both
corners (+0.111 ns slow, +0.037 ns fast), but setup fell to -3.449 ns (TNS
-68.75 ns) and 147 slew, capacitance and fanout pins are over. The worst
path runs through two ``sg13g2_buf_1`` fanout buffers that repair_design
added on the extracted view, 0.85 and 2.79 ns, and a strip data input has
a slew of 3.87 ns. E2 is therefore not used, and the ECO stays off in
``make``. The next attempt keeps routing incremental (only the nets round a
pin without access point lose their wires), repairs by sizing and hold
buffers without repair_design's buffering, and adds the shift-mode input
hold of the scan inputs to the constraints that its hold repair reads.

Correlation on S2
-----------------

``scripts/rc_correlation.tcl`` compares G2's estimates, with the
platform's and the fitted layer RC, against sign-off's extraction of the
final database of D2 (the routes differ, since G2 is the global route of
the same placement). It needed one fix on this input: the SPEF escapes the
hierarchy dots of a net name, which the database keeps plain.

.. list-table:: G2 estimates against sign-off's extraction of D2, slow corner
   :header-rows: 1

   * - view
     - setup WNS
     - setup TNS
     - hold WNS fast
     - hold WNS slow
   * - (a) global route, platform RC
     - -0.193 ns
     - -0.71 ns
     - -0.063 ns
     - -0.001 ns
   * - (b) global route, fitted RC
     - -0.425 ns
     - -6.17 ns
     - 0.035 ns
     - 0.056 ns
   * - sign-off SPEF
     - -0.993 ns
     - -2.83 ns
     - -0.067 ns
     - -0.155 ns

.. list-table:: The ten largest nets of sign-off's extraction: wire capacitance (fF) and driver-to-worst-load wire delay (ps)
   :header-rows: 1

   * - net
     - C platform
     - C fitted
     - C sign-off
     - delay platform
     - delay fitted
     - delay sign-off
   * - ``acc_dout[188]``
     - 288.9
     - 543.7
     - 580.5
     - 231.4
     - 338.2
     - 444.7
   * - ``net42707``
     - 393.5
     - 696.9
     - 574.6
     - 290.4
     - 460.5
     - 325.4
   * - ``net42767``
     - 317.8
     - 504.9
     - 571.3
     - 88.8
     - 149.6
     - 229.9
   * - ``acc_dout[184]``
     - 294.4
     - 519.6
     - 569.6
     - 232.8
     - 297.0
     - 363.6
   * - ``net43711``
     - 250.1
     - 483.5
     - 558.8
     - 171.9
     - 280.6
     - 384.0
   * - ``acc_dout[174]``
     - 341.6
     - 527.8
     - 552.2
     - 278.9
     - 286.6
     - 335.2
   * - ``pwr_dout[38]``
     - 295.6
     - 519.6
     - 535.4
     - 181.8
     - 275.6
     - 274.7
   * - ``acc_dout[111]``
     - 330.1
     - 518.9
     - 525.4
     - 316.2
     - 291.3
     - 357.9
   * - ``acc_dout[168]``
     - 247.2
     - 473.3
     - 508.2
     - 154.1
     - 238.9
     - 281.4
   * - ``net43522``
     - 243.4
     - 466.3
     - 501.2
     - 122.1
     - 218.1
     - 314.1

With the fitted RC the worst nets' capacitance is within 14% of sign-off's
on nine of the ten and 21% high on one (the platform's values read about
half),
but the estimated wire delays are up to 35% short on nine of them and 41%
long on one, and the global route's setup figure is 0.57 ns optimistic.

Not done
--------

- No sign-off run has judged an ECO result, and no run has closed setup or
  hold on routed parasitics.
- The fit itself was made on S1's extraction and has not been made again
  on S2's; its S1 table of the worst 20 nets was lost with the build folder.
- G2's repair reached -0.127 ns before the final full reroute, which gave
  back 0.3 ns; no repair follows that reroute yet.
