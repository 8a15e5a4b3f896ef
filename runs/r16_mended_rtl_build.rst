R16: the mended RTL, its tests and its new layout, in part
=========================================================

Release 1.0 loses or corrupts detections in four cases, each with legal
input at the rated clocks. Commit 6d71375 mends them, and two new bench
runs show each case failing on release 1.0's RTL and passing on the mended
RTL. Because the design is laid out, the mended RTL is laid out again from
synthesis (run B3), and the windows of power and IR (integration notes,
section Supply) are to be judged on that database.

Defects and mends
-----------------

- The job queue held 48 jobs and dropped any job beyond that, while the
  pending blocks still held the stream for it. A level that is given
  another block while its first job is pending raises a second job, so up
  to one job per cell and highest block can wait. The queue now holds 64.
- A level's REPS and the seed were taken when the start pair entered the
  scheduler's lookup stage, and BLOCKS, ETA and SHIFT one edge later. A
  LEVEL_CTRL write on that edge gave an occasion half of each value. All
  five are now taken on the same edge.
- The pending blocks in search control, and the raised blocks that bridge
  the time until a job reaches it, were one flag per cell and block, so the
  first job's read released the hold while a second job that names the same
  block still had to read it. Both are now counts (three bits, at most four
  jobs per cell and block).
- A flagged symbol-0 pair that restarted a level by its old copy was dropped
  when the new copy lacked its block, and the level that took the block
  over then added symbols 1 to 5 to a stale running sum. A start is now
  always processed. The reference model had the same rule and is mended
  with it (model test ``test_restart_pair_is_combined``, which fails on the
  old model).

The bench runs, from the specification:

======================  ==========================================  ==============================================
run                     release 1.0 (371c643, RTL and new bench)    mended RTL (8cec4f7)
======================  ==========================================  ==============================================
``jobs``                ``FAIL jobs queue: 49 of 51 search-end      ``jobs: 52 jobs with 50 waiting at once gave
                        words (92 of 137 words) taken, then none    all 138 words, and block 3 of cell 1 streams
                        for 4000 cycles``                           on``; ``level 1 read block 1 before the next
                                                                    occasion wrote it (138 words as the replay)``
``occasions``           ``FAIL write at an occasion start: beats    pass: every offset gives the old or the new
                        12 cycles after B0 give a job after 4       configuration's reports, and the restart
                        groups and 47 words with users in BLOCKS    reports as the clean replay
                        0x5 ... neither value's reports``; the
                        restart's report 11 of 24 differs
======================  ==========================================  ==============================================

On the mended RTL all twelve runs pass (``signoff run --only design,bench``,
rtl_simulation_s 27.6 s) and ``report_cycles`` stays 64,679. The CI run of
8cec4f7's function group gave coverage 100% of lines and branches and
mutants 90% overall and 95% in control.

The count of raised jobs in ``hop_scheduler`` matters only in the few
cycles between a second job's raise and its arrival at search control. With
search control's counts alone (release 1.0's ``hop_scheduler.sv`` in a
scratch copy of the mended RTL), the two runs as first written passed. A
third part of ``jobs`` (9040c85) sweeps the second job's raise over waits
of 46 to 66 cycles after the first job's slot-20 word, with the next
occasion's group end on the shared block one tone long:

==================================  ===========================================
RTL                                 ``jobs`` raise window
==================================  ===========================================
release 1.0                         fails at waits 46 to 63 (report 27 of 64
                                    mismatch, at wait 46)
mixed: release 1.0's scheduler      fails at waits 49 to 63 (report 38 of 63
                                    mismatch, at wait 49)
mended                              passes
==================================  ===========================================

The part adds about 1.7 s of simulator time.

The layout, runs B3 and B4
--------------------------

B3 is ``make`` from synthesis in a build folder begun empty, at the pinned
thread counts (six for OpenROAD, and twelve for the detailed router from
c35ea9a on, whose result does not depend on the count). Its stage inputs
are those of c35ea9a.

=================  =====================================  =============================
stage              B3                                     release 1.0's build
=================  =====================================  =============================
detailed place     slow setup +0.03 ns                    P14: +0.04 ns
clock tree         slow setup +0.008 ns, hold +0.138 ns;  C5: +0.002 and +0.075 ns;
                   fast +2.158 and +0.036 ns              +2.029 and +0.025 ns
global route       no overflow; slow setup -0.775 ns,     G2: -0.425, -6.17, +0.035
                   TNS -3.98; fast hold +0.038
=================  =====================================  =============================

Synthesis took 8 minutes, floorplan to detailed placement 14, the clock
tree 14 and global route 35. The worst path at global route runs from
``u_acc_r0.dout[44]``, a strip's output register whose Q drives 0.18 pF of
wire at 1.1 ns slew (placement estimate), to
``u_pair_product.result_overflow[1]``, one of the endpoints that needed
useful skew in release 1.0's ECO; repair after global route had it at
-0.230 ns before the hold repair and the final full route. The reset tree
from ``u_reset_sync_core`` is a chain of seven buf_1 at fanout 7 to 8, 0.75
ns of recovery slack.

The CI run at 8cec4f7 then failed the four-state reset run on the placed
netlist (``RESET-X FAIL: 571 of 674 samples unknown, first at 49.98 ns
(clk, rst_n 1, ring_rst_n 0): scan_out``). ``scan_out[5]`` was
``u_pair_product.old_select[1]``: it has a real reset, which was all that
the stitch asked of a chain's last flop, but it loads ``bank_s``, which has
none, in the first cycle after reset. The new placement had walked it to
the end of chain 5. From a6d34c0 the stitch ends each chain on a quiet flop,
one that the timer's constant propagation keeps at 0 from reset on with the
inputs held low: its D is 0, or its clock gate is closed, while every quiet
flop is 0. 1,663 of the 1,735 reset flops qualify, each chain finds one
within 592 flops of its end, and on the same placement the reset run
passed (``RESET-X PASS: 20 control bits known in 674 samples``). B3 was
stopped in its first detailed-route pass (43,729 violations after
iteration 0), since every stage from the stitch on changes.

B4 is ``make`` from the stitch on, in the same folder, at a6d34c0:

=================  =====================================
stage              B4
=================  =====================================
detailed place     slow setup +0.03 ns
clock tree         as B3: +0.008, +0.138; +2.158, +0.036
global route       no overflow; slow setup -0.517 ns,
                   TNS -2.05; fast hold +0.035
=================  =====================================

The repair after global route reached -0.235 ns (``hop_real[29]``, 5
endpoints left) and the legalization and final full route took the worst
path, now ``u_pwr_r1.dout[20]`` to ``u_mbist.fail_mask[10]``, to -0.517 ns,
the same kind of loss as in B3. With no overflow, and TNS a third of G2's,
detailed routing went ahead from this database, as it did from G2 in
release 1.0's build.

B4's detailed route, from 14:23, with the router at twelve threads:

- the first pass ended with 0 violations and 110 antenna nets (D2: 102);
- diode round 1 put in 182 diodes, and its pass ended with 0 violations and
  9 antenna nets;
- diode round 2 put in 12 diodes, and its pass ended at 16:35 with 0
  violations and 6 antenna nets;
- the two jumper rounds left the 6 nets as they were (as in D2, where they
  mended none of 9), and the database was written at 16:45, 2 hours 22
  minutes after the stage began.

=================  =====================================  ==============================
figure             B4 detailed route                      D2
=================  =====================================  ==============================
router violations  0                                      0
antenna nets       6 (``net41836``, ``net41830``,         9
                   ``group_end[123]``, ``gs_dout[207]``,
                   ``gs_dout[236]``, ``gs_dout[70]``)
slow setup         -0.676 ns, TNS -3.78                   -0.993 ns, TNS -2.83
hold               +0.014 ns slow, -0.030 ns fast (TNS    -0.155 ns slow
                   -0.11)
=================  =====================================  ==============================

On the routed SPEF (slow corner, capacitance times 1.12) 17 endpoints miss
setup, led by ``u_group_combiner.write_word[1][4]`` (-0.68 ns),
``previous[1][4]`` (-0.51 ns), ``u_pair_product.result_hop[63]`` (-0.36
ns) and ``result_overflow[1]`` (-0.28 ns), with ``u_mbist.fail_mask`` and
the BIST data inputs of ``u_gs_a1_r0`` near -0.2 ns. Hold misses by up to
0.03 ns at fast are all scan-data (SCD) pins. The strip output registers'
Q pins carry up to 0.39 pF against 0.30 pF, and strip inputs reach 0.61 ns
of slew against 0.60 ns: the kinds that the ECO's sizing, strip-input
buffers and hold repair took up in release 1.0's build.

Power over the windows, a probe on B4's routed database
---------------------------------------------------------

The power and IR checks ran on a copy of B4's detailed-route database, with
the nets that share an instance's name renamed and ``global_connect`` run
again (the stage's diodes had their supply pins on no net, and ir stopped on
``the current of ANTENNA_418 ... cannot be counted``), each with its own
configuration outside the repository that differs from the project's only
in ``files.odb`` and the window. The database has no ECO cells and no fill,
so these are estimates of the final figures:

==============================  =========  ==========  ===========  ==========
window                          power mW   clock mW    macros mW    IR drop
==============================  =========  ==========  ===========  ==========
workload, whole run             106.78     55.11       1.63         not run
workload, the measured search   111.65     56.84       0.47         1.32% VDD
BIST, the three passes          165.13     47.69       80.33        1.66% VSS
==============================  =========  ==========  ===========  ==========

The measured search draws 1.05 times the whole run. The BIST passes draw
1.55 times the search, almost all of it in the twelve macros, which BIST
reads or writes every cycle, against 0.34 accesses per cycle in the search.
The estimate from RTL activity alone (at most 1.11 times BIST's whole run,
about 114 mW) was far too low, because the macros' own power is large.

The measured search passes ir (1.3217% on VDD and 1.3033% on VSS, against
1.6). The BIST passes fail it::

  fail drop/VSS: 1.6624 % (at most 1.6), 19.9 mV at clkbuf_5_7__f_clock_tap_west_0 (292.08, 147.809)
  fail drop/VDD: 1.6294 % (at most 1.6), 19.6 mV at u_gs_a1_r2.u_macro (402.32, 108.355)

Both worst points lie in the south-west, among the strips, the farthest
corner from the taps, where BIST's macro current is drawn. The grid of
release 1.0 therefore does not hold the mended design at BIST's peak, and
a grid change must go into B4's layout before the final database is made. The decap rule at 165 mW needs about 4,100 pF
against the 4,830 pF that S9's database holds.

TopMetal2 straps widened at the fill stage
------------------------------------------

The drop map of the BIST probe (``VDD.voltage.csv`` and ``VSS.voltage.csv``
of its ir check, binned at the strap pitch) puts 14.4 mV of drop on the
cells next to the taps and 19.5 mV in the farthest corner, so three
quarters of the drop is spent near the taps and not across the block. The
power grid stage draws the TopMetal2 straps 2.2 um wide, and each meets a
TopMetal1 strap of its rail in a 2.2 by 2.2 um square that holds one
TopVia2 cut (2.2 ohm in the sign-off deck). Each tap's 27 mA spreads along
one such strap (0.0145 ohm per square) and down through those single cuts.

TopMetal2 carries no signal and lies above the top routing layer (Metal5),
and TopVia2 lands only on TopMetal1 straps. So a wider TopMetal2 strap
changes no route, cell or parasitic, and the change can go into the fill
stage, on the routed database, without placing and routing the block again.
``flow/top_grid.tcl`` does this: it takes the grid up with ``pdngen
-ripup`` and draws it again from the power grid stage's own definition,
read from ``flow/pdn.tcl``, with the TopMetal2 width set to 8 um. It then
draws the tap pins again over the wider straps, because ``pdngen -ripup``
removes the supply ports with the grid. It checks that every supply shape
below TopMetal1 comes back unchanged, and that each TopMetal1 strap keeps its
place and its length or gains length. The 17 VSS TopMetal1 straps reach
2.9 um further south, to the lower edge of the wider southmost TopMetal2
strap. On B4's routed database the step keeps 80,018 shapes below
TopMetal1, lengthens those 17 straps and draws 1,610 TopVia2 arrays, one at
every crossing of a rail's TopMetal1 and TopMetal2 straps.

- Its first run stopped on the 17 lengthened straps. The check then allowed
  a TopMetal1 strap to grow, and nothing else.
- ``make check-top-grid`` runs the step on the power grid stage's database
  and passes. ``make check-top-grid-bad`` removes one Metal5 strap of VDD
  first, and the step fails with ``FAIL: top_grid: the supply shapes below
  TopMetal1 changed (0 lost, 1 added)``. Both run in CI.

The same probe as above, on B4's routed database with the renamed nets,
``global_connect`` and the step applied (no ECO cells, no fill):

==============================  =========  ============  ============
window                          power mW   drop VDD      drop VSS
==============================  =========  ============  ============
workload, the measured search   111.66     0.62%         0.57%
BIST, the three passes          165.14     0.67%         0.68%
==============================  =========  ============  ============

Against 1.6% both pass, with a worst drop of 8.1 mV. The same solver on the
2.2 um grid, drawn again in the checker's process from the power grid
stage's definition, gave the 1.6294% of the first probe, so taking the grid
up and drawing it again changes nothing else. Three trial runs, with straps
of 5 or 8 um drawn in the checker's process, gave 0.13% to 0.24%. They are
discarded: ``pdngen -ripup`` had removed the supply ports there, and the
solver fed the grid from its default bump pattern (``PSM-0073``), not from
the taps.

ECO rounds on B4
----------------

The rounds run on B4's detailed-route database with the stage inputs of
a6d34c0 (started at commit 49e7504; the ECO's scripts are unchanged since;
runs.csv rows b4e1 and on). Figures are
the flow's own, on the extracted parasitics of each round's routed database
(slow corner with capacitance times 1.12, fast times 0.88). A round's time
runs from the end of the round before (round 1 from the ECO's start):

=====  ==========================================  ==================  ==================  ========
round  edits                                       slow setup          hold (slow, fast)   time
=====  ==========================================  ==================  ==================  ========
1      11 up-sized, 2 pin swaps, 2 hold buffers;   +0.026 ns, TNS 0    +0.146, +0.014 ns   65 min
       2,384 nets routed again, 0 violations
2      4 up-sized, 1 strip input buffer; 75        -0.189 ns, TNS      +0.149, +0.041 ns   72 min
       diodes on the 37 nets over the antenna       -1.68
       ratio; 746 nets routed again
3      24 diodes on 14 nets; 171 nets routed        -0.197 ns, TNS      +0.149, +0.041 ns   27 min
                                                    -1.71
4      2 up-sized, 13 drivers sized for slew and    +0.023 ns, TNS 0    +0.149, +0.050 ns   32 min
       load, 2 strip input buffers, 9 hold
       buffers; 4 diodes; 327 nets routed
5      13 diodes on 8 nets; 84 nets routed          +0.081 ns, TNS 0    +0.149, +0.050 ns   16 min
6      33 drivers sized for strip input slew, 5     +0.121 ns, TNS 0    +0.149, +0.050 ns   57 min
       strip input buffers, 2 up-sized; 9
       diodes on 3 nets; 499 nets routed
7      16 diodes on 10 nets; 120 nets routed        +0.121 ns, TNS 0    +0.149, +0.050 ns   47 min
8      7 diodes on 4 nets; routed with no wire      +0.121 ns, TNS 0    +0.149, +0.050 ns   16 min
       taken up before its first pass
9      2 diodes on 1 net; routed as round 8         +0.121 ns, TNS 0    +0.149, +0.050 ns   22 min
=====  ==========================================  ==================  ==================  ========

Every round's route ended with 0 router violations but round 6's, which
left one Metal2 short between ``net41804`` and ``_121139_`` at (801.5,
617.7); round 7's route ended with none.

Round 2's worst path is the reset's recovery into
``u_hop_scheduler.cell_sets[15].level_sets[1].state[11]``, through seven
``sg13g2_buf_1`` placement buffers of 0.45 to 0.55 ns each, which the route
and the diodes of round 2 lengthened and loaded. Round 4 repairs setup again
on round 3's routed database, and it and round 6 bring slow setup back to
+0.023 and +0.121 ns. Each round's route leaves a few nets over the antenna
ratio (14, 4, 8, 3, 10 and 4 after rounds 2 to 7), and the next round
takes them up with diodes. Round 8 puts 7 diodes on the 4 nets that round 7
left, and its route leaves one over the ratio, ``net41719``: 370.2 on
Metal4 against 200, at ``A_DIN[34]`` of ``u_gs_a1_r0``.

That net is one ``sg13g2_buf_16`` (``place41720``) driving ``A_DIN[34]`` of
the three SRAMs ``u_gs_a1_r0`` to ``u_gs_a1_r2``, whose pins stand about
375 um apart in one column, and a mux. Rounds 6, 7 and 8 each put diodes
on it and routed it again in whole, and each route left another of its
inputs over the ratio. After round 8, diodes stood within 25 um of r1's and
r2's pins and 56 um of the mux's, and none near r0's. Round 9 (commit
c13a8b0, ``ECO_ROUNDS ?= 9``) is a further round of diodes alone, routed
as round 8. It puts 2 diodes within 20 um of r0's pin and routes 10 nets
(the net and 9 that hold no guides). Its route
ends with 0 violations and its antenna report is empty::

  ECO diodes: 1 nets over the antenna ratio before the round
  [INFO GRT-0015] Inserted 2 diodes.
  ECO: 101931 nets keep their wires, 10 to route, 0 congested guides
  ECO: pass 1 ends with 0 routing violations on 0 nets
  slow: setup WNS 0.121 ns, TNS 0.00 ns, hold WNS 0.149 ns, hold TNS 0.00 ns
  fast: setup WNS 2.182 ns, TNS 0.00 ns, hold WNS 0.050 ns, hold TNS 0.00 ns

First sign-off of B4 (S11)
--------------------------

Fill and stream-out of round 9's database took 10 minutes (fill with the
TopMetal2 step, 80,018 supply shapes kept, 1,610 TopVia2 arrays).
``make signoff SIGNOFF_ARGS=--record`` at 7253ef5 (S11) passed every group
up to the mutants, among them slack (36 of 36), antenna, LVS, routing,
the gate-level runs (24 of 24), power and IR, but failed electrical on
slew at three strip inputs in each mode and corner::

  fail slew/func/slow_1p08V_125C: 3 pins over; worst u_gs_a0_r2.u_macro/A_DIN[9] 0.6026 ns (at most 0.5952), u_gs_a0_r1.u_macro/A_BIST_ADDR[6] 0.6004 ns (at most 0.5952)
  fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_pwr_r0.u_macro/A_DIN[19] 0.3907 ns (at most 0.38), u_gs_a0_r1.u_macro/A_BIST_ADDR[6] 0.3833 ns (at most 0.38)

S11 was stopped in its DRC group once rounds 10 and 11 had mended the
misses, since the fill of the mended database replaces the GDS that DRC
reads. Its record was not written. The mutation group showed one more
survivor than the release's draw: mutant 21, bit 2 of the ETA of cell 4
level 2 stuck at 0 in ``hop_scheduler``. The random case's third phase now
gives each level an ETA with bit 2 set at most 4 above one user's 2 M / P
(d794e3f), and the run ``backpressure`` catches mutant 21 with it (28 of
30 with the fault run, 27 of 30 by the main bench alone; the bench's
simulator time is 28.1 s).

The four pins were over the limit in the flow's own reports from round 6
on (``eco_drv.rpt`` of rounds 6 to 9 lists the same four). Round 6 had
sized their drivers, and the diode routes after it lengthened the nets.
No stage stops on a slew miss, so the misses reached sign-off.

ECO rounds 10 and 11
--------------------

Round 10 runs the edits of ``flow/eco.tcl`` again on round 9's routed
database. They size up three drivers (``wire44670`` and ``wire45420`` from
buf_8 to buf_16, and a third) and put one strip input buffer beside
``u_pwr_r0``'s ``A_DIN[19]``, whose driver is already a buf_16. Its first
route turned one miss into a far worse one. The edit's incremental global
route gave ``net44659`` (``A_DIN[9]`` of the three ``u_gs_a0`` SRAMs, pins
west of x = 418 um) new guides out to x = 979 um, round the congested west
channel, and its wire grew from 1.58 to 3.55 mm. Its slew then read 2.38 ns
at ``u_gs_a0_r2`` on the flow's extraction.

``flow/eco_guides.tcl`` now runs between the round's diodes and its route.
A net whose pins are unchanged, each inside the guides that it held in
round 9, takes those guides back, because its routed wire was made from
them. Of the 7 nets with new guides it gave back 2 (``net44659`` and
``net21062``); the others have a new or moved pin outside the old guides.
With it, ``net44659``'s wire is 1.57 mm and no slew miss is left.

=====  ==========================================  ==================  ==================  ========
round  edits                                       slow setup          hold (slow, fast)   time
=====  ==========================================  ==================  ==================  ========
10     3 sized up, 1 strip input buffer; guides     +0.123 ns, TNS 0    +0.149, +0.050 ns   21 min
       of round 9 back on 2 nets; 64 nets routed
11     3 diodes on the 2 nets over the antenna      +0.095 ns, TNS 0    +0.149, +0.050 ns   14 min
       ratio; routed as round 8
=====  ==========================================  ==================  ==================  ========

Round 10's time leaves out its first route (22 minutes). Both routes end
with 0 violations. After round 11 the antenna report is
empty, and the flow's ``eco_drv.rpt`` lists no slew or capacitance miss.
Round 11's route of 11 nets took slow setup from +0.123 to +0.095 ns.

Sign-off of B4 (S12)
--------------------

Fill and stream-out of round 11's database took 9 minutes. Its pin table
(``make pin-table``) is the one committed at 7253ef5. ``make signoff
SIGNOFF_ARGS=--record`` at eaa0144 (S12) ran the sign-off run in 86
minutes (the DRC group, with the kit's extra rules, 5,139 s) and ended::

  PASS  electrical   19 of 19 items passed, 317 s
  PASS  slack        36 of 36 items passed, 332 s
  PASS  lvs          11 of 11 items passed, 1712 s
  PASS  gatesim      24 of 24 items passed, 1644 s
  PASS  drc          3 of 3 items passed, 5139 s
  SIGNOFF PASS solent_prd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The BIST run's power and IR, then every project check of ``make
signoff``, passed on the same database::

  drop/VDD  0.66833 % (at most 1.6), 8.02 mV at _201297_ (1833.58, 664.945)
  drop/VSS  0.67608 % (at most 1.6), 8.11 mV at clkbuf_5_7__f_clock_tap_west_0 (292.08, 147.809)
  PASS: utilization 58.4%, window 52% to 60% around 56%
  PASS: every strip clock pin leads the registers by 0.60 to 1.40 ns at slow and 0.24 to 0.76 ns at fast
  PASS: placed decap 4491 pF against 4095 pF needed (1.10 times)
  PASS: every cell lies within 150 um of one of 120 complete, tied-off spare groups
  all 9 chains shift
  RESET-X PASS: 20 control bits known in 674 samples from the end of each minimum reset
  PASS: global density of 9 layers and 144 windows of 6 layers within the kit's limits
  PASS: 120 complete, tied-off spare groups cover every standard cell within 150 um
  model constraints: 74 set_driving_cell commands of build/flow/views/solent_prd_func.sdc left out in build/flow/views/logs/model_slow_1p08V_125C.sdc
  PASS: check-views

``make signoff`` ended without an error at 04:35, 2 hours 27 minutes
after it began; the density step alone took 38 minutes.

==================================  =====================  =====================
figure                              release 1.0 (S9)       B4 (S12)
==================================  =====================  =====================
setup, slow                         +0.022 ns              +0.086 ns
hold, fast                          +0.047 ns              +0.024 ns
timed endpoints                     49,480                 52,255
cells, buffers and ties aside       69,124                 73,807
utilization                         56.7%                  58.4%
wire                                5.855 m                6.105 m
report_cycles                       64,679                 64,679
measured search power, drop         not windowed           111.69 mW, 0.62%
BIST passes power, drop             not windowed           165.16 mW, 0.68%
decap placed, needed                4,830 pF, not judged   4,491 pF, 4,095 pF
==================================  =====================  =====================

The synthesised netlist has 153,736 cells against release 1.0's 143,763.
The gate-level runs and the four-state reset run pass on the new final
netlist.

Release bars (S13)
------------------

``make release`` at 1e7131c, whose one change from eaa0144 is S12's
record, on the same final database after S12's sign-off run and its BIST
run, ended in 38 minutes::

  PASS  drc          3 of 3 items passed, 2007 s
  PASS  mutants      2 of 2 items passed, 2030 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS solent_prd: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran 590 of the kit's DRC rules (the extra rules left out on a design of
over 10,000 cells) and counted the mutants by the main bench alone: 27 of
30 (90%) and 18 of 20 in control (90%). It ran at the same time as the
BIST run and the project checks of S12's ``make signoff``, which read
their own folders.
