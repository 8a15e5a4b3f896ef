R13: the clean-checkout build, sign-off runs S7 to S10, the tapeout checklist and release 1.0
=============================================================================================

Run record R12 left the clean-checkout build after ECO round 7, every
stage so far byte for byte the main build's. This record gives its last
stages, the sign-off runs made on its final database, the tapeout
checklist and the exit criteria read from those runs, and what stays open.
Every run here was made in that clone, with its own build folder begun
empty on synthesis, at the pinned thread counts (six for OpenROAD, ten for
the detailed router, eight for ``signoff``).

The last stages
---------------

``make build/flow/final.gds`` took up the build at round 8 (at a6761b1,
whose changes after de14495 are records, the project's checks and the
``make signoff`` recipe; no stage's stamp changed):

- round 8 put 14 diodes on 4 nets, as E21 did; every report of the round
  (diodes, the list of nets taken up and the routing report of each pass,
  timing, electrical, worst setup and hold paths, antennas) is byte for
  byte that of E21 (``eco8y`` in the main build);
- the fill stage's DEF is byte for byte the one that S6 signed off, and
  its SPEF differs only in the ``*DATE`` line;
- the streamed GDS differs from S6's only in the time stamps of its
  library and structure headers: 1,566 bytes, the hour, minute and second
  of the two stamps in each of 261 headers; every other record is the same.

Round 8 and the fill took 29 minutes. The final database is therefore
E21's, made this time from a clean checkout by ``make``, with the one pass
of round 1 that R12 ran again in the environment that ``make`` gives it.
Row ``b1`` of ``runs/runs.csv`` stands for this build, from synthesis to
stream-out, with the flow's figures of its last round.

Two files with names of unreadable bytes were found in the clone's root
after the ECO rounds, each holding one congestion marker (``Vertical
congestion``, ``net:net40717``, ``capacity:0 usage:1 overflow:1``). Their
times are those of the edit stages of rounds 2 and 4 (``flow/eco.tcl``),
whose incremental global route ends without naming a congestion report,
while the stage's first global route names one; round 6
(``flow/eco_size.tcl``), which names it at both, left none. The detailed
route after each ended with 0 violations. The files were moved out of the
checkout; naming the report in ``flow/eco.tcl`` would change the script and
so rerun every round, and the README lists it.

Sign-off runs
-------------

``signoff`` refuses ``--record`` and ``--release`` in one run (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``), so the record and the release bars are two runs. The
recipe ``make signoff SIGNOFF_ARGS="--record --release"`` that R12 named
ended there in a second, and ``make release`` now runs the release bars in
a folder of its own.

======  ==========  ==========================================  ===============================================
run     commit      command                                     verdict
======  ==========  ==========================================  ===============================================
S7      a6761b1     ``make signoff SIGNOFF_ARGS=--record``      sign-off: SIGNOFF PASS, 29 passed; not
                                                                applicable: frozen, rebuilt, levels, faults,
                                                                record. make: density step failed (below)
S8      1e76684     ``make release``                            SIGNOFF PASS, 30 passed, record 17 of 17
S9      a9f25ca     ``make signoff SIGNOFF_ARGS=--record``      sign-off: SIGNOFF PASS, 29 passed; not
                                                                applicable: frozen, rebuilt, levels, faults,
                                                                record. make: every step passed, exit 0
S10     a9f25ca     ``make release``                            SIGNOFF PASS, 30 passed, record 17 of 17
======  ==========  ==========================================  ===============================================

S7's sign-off run took 61 minutes (the DRC group, with the kit's extra
rules, 3,664 s of it); its figures were committed as the record at
1e76684. Every one of its 88 figures equals S6's except the mutant
scores, 93.3% overall and 95% in control, since a run without the release
bars also counts the extra fault bench (``90.0% by the design's own bench
alone, which is what binds at a release``), and the simulator's time.

The rest of S7's ``make signoff`` passed on every step but one: the BIST
run's power and IR, utilization, clock tree, taps, decap, spares, scan
shift, four-state reset, spare map, views and their checks and the
picture. The density step failed: ``scripts/density_windows.py`` gave the
kit's deck a relative report path, which KLayout takes against the input
GDS's real folder, and with ``build`` a link the deck could not write its
report (``ERROR: RuntimeError: Unable to open file:
<build folder>/flow//build/flow/density/density.lyrdb``). KLayout
still ended with status 0, and the script then stopped on the missing
file. R12's density figures on E21 came from the script before this fix
and are the same as S9's below. The script now makes every path absolute and fails on an ``ERROR`` line in the
deck's log or on a missing report (a9f25ca). So that every figure comes
from one ``make signoff`` of one commit, S9 runs it all again at a9f25ca.

S8 is the release bars on the same final database at 1e76684, compared
with S7's record: ``SIGNOFF PASS solent_prd: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, ``record 17 of 17 items passed``, in 28
minutes (the release leaves the kit's extra DRC rules out).

S9 is ``make signoff SIGNOFF_ARGS=--record`` again, at a9f25ca, on the
same build: its sign-off run took 74 minutes (the DRC group 4,402 s, while
the density script's bad input ran beside it) and ended ``SIGNOFF PASS
solent_prd: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. Its figures equal S7's, all 88 but the simulator's time, and the
record that it wrote, ``runs/signoff.csv``, is byte for byte the one
committed at 1e76684, so the checkout stayed clean at a9f25ca. The BIST
run's power and IR passed (103.03 mW, 1.16%).

S10 is ``make release`` at a9f25ca, on the same database after S9's
sign-off run and its BIST run, with S9's record in place: ``SIGNOFF PASS
solent_prd: 30 passed; not applicable: frozen, rebuilt, levels, faults``
and ``record 17 of 17 items passed``, in 33 minutes. Its figures equal S6's
and S8's but for the simulator's time; mutants read 90% overall and 90% in
control by the main bench alone. S9 and S10 are one commit's sign-off of
record and its release bars; release 1.0 is the commit that records them
(tagged ``v1.0``), which changes records and documents alone.

Tapeout checklist, on the final database
----------------------------------------

From S9 (sign-off groups) and the rest of its ``make signoff``; S7 and S8
read the same figures on the same database.

- Antenna: ``0 nets break an antenna rule``.
- Density, by ``make density-report`` (the kit's density deck on the whole
  streamed GDS with the project's fill, every 800 um window reported):

  ==========  ========  ==============  ==============  ==============
  layer       global    global limits   lowest window   highest window
  ==========  ========  ==============  ==============  ==============
  Activ       38.45%    35% to 55%      35.17%          40.98%
  GatPoly     24.55%    at least 15%
  Metal1      39.25%    35% to 60%      38.22%          40.54%
  Metal2      37.26%    35% to 60%      27.65%          41.73%
  Metal3      37.54%    35% to 60%      29.31%          40.92%
  Metal4      44.93%    35% to 60%      42.25%          46.83%
  Metal5      36.04%    35% to 60%      31.60%          39.63%
  TopMetal1   35.47%    25% to 70%
  TopMetal2   32.09%    25% to 70%
  ==========  ========  ==============  ==============  ==============

  ``PASS: global density of 9 layers and 144 windows of 6 layers within the
  kit's limits``. The window limits are 25% to 65% for Activ and 25% to
  75% for Metal1 to Metal5, over 24 windows a layer; the lowest, Metal2's
  27.65%, is the window from (800, 800) to (1600, 1600) um. The report
  equals E21's in R12 line for line but for the GDS's path. With the
  script as fixed at a9f25ca, ``make density-report-bad`` (the Metal2 fill
  taken out of the same GDS) ends with ``FAIL: Metal2 global density
  15.72% outside 35.0 to 60.0%`` and ``FAIL: Metal2 window (800.000,0.000)
  - (1600.000,800.000) at 10.87%, under 25%``, and the target passes.

- Decap, by ``scripts/check_decap.py`` from the two power runs on the
  final netlist (the workload, 101.73 mW, and the BIST run, 103.03 mW):
  ``Peak current 85.9 mA at 1.2 V, clock period 7.14 ns, ripple 60 mV``,
  ``Needed C >= I t_ck / 4 / (0.05 VDD) = 2554 pF, placed 4830 pF``
  (11,939 decap_4 and 117,448 decap_8 cells, 1.89 times the need), after
  the bypass rule of Dally and Poulton, Digital Systems Engineering,
  section 5.3.5, as the specification derives it.
- Spare cells, by ``make spare-map``: ``Spare groups 121, standard cells
  97260, beyond 150.0 um: 0``; the farthest cell, ``place39862``, is
  144.4 um from its nearest group, against 150 um. The table and the
  picture are ``build/flow/reports/spare_map.rpt`` and ``spare_map.png``.
- DRC, by sign-off on the streamed, filled GDS with spare and decap cells
  in (S9): ``ran 862 KLayout rules, density``, 0 markers, with ``0 shapes
  of the database are missing from the GDS`` and ``0 cells differ between
  the GDS and the database``. Without the release bars the group runs the
  kit's main and extra rules with its density rules, and each of the six
  extra decks' logs ends ``Number of DRC errors for maximum rule set: 0``.
  A release run of over 10,000 cells leaves the extra rules out (S8 and
  S10: 590 rules), so they stand on S7 and S9. The wells deck's report
  holds 1,550 NW.b1 markers (PWell width between NWell regions of
  different nets), each 1.66 x 73.34 um; a probe of their positions
  against the macros' placed outlines (from the DEF and the kit's LEF
  sizes) puts every one of them inside one of the kit's SRAM macros, which
  sign-off takes as black boxes and does not count. The SRAM layouts were
  not checked here.
- LVS, by sign-off on the same GDS: ``compared 324712 instances, 98706
  nets and 160 ports``, 0 opens, 0 shorts, 0 port faults, with spare and
  decap cells in; the SRAMs are the kit's black boxes, compared at their
  pins.

Exit criteria, on one run
-------------------------

All from S9 at a9f25ca:

- Timing closed in func and shift at every corner: setup +0.022 ns at
  slow, +1.474 ns at typical, +2.116 ns at fast in func; hold +0.076,
  +0.066 and +0.047 ns; in shift, setup +4.215, +5.395 and +6.046 ns,
  hold +0.076, +0.066 and +0.047 ns; 49,480 endpoints.
- IR at the five taps per rail: 1.14% on VDD (13.7 mV) and 1.13% on VSS
  (13.6 mV) at the workload's 101.73 mW, against 1.6%; the BIST run, 103.03
  mW, 1.16% and 1.14%. The 1.6% limit is the requirement's 2% at 1.25
  times the workload's power, since a static drop scales with the current:
  1.25 times the larger figure, BIST's 1.16%, is 1.45%.
- The sustained workload: the bench's ``workload`` test reports every
  preamble within 64,679 cycles against 70,000 (``FIGURE report_cycles
  64679``, ``BENCH PASS``), and gatesim runs the same test on the final
  netlist.
- The BIST run on the final netlist: gatesim's ``final/test=bist`` passes
  from four initial states, with the SRAM Verilog models in the compile:
  the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist.v`` and behavioural core,
  and the 256x64 model from the flow platform's Verilog folder; its log reads ``BIST ran with fail flags 000 expected``.
- The reports below come from the same ``make signoff``, and the views
  were read back by it (section Hand-off views).

Hand-off views
--------------

``make views check-views`` in S9: ``PASS: abstract and 3 timing models read back, every
port on one edge, five taps a rail on TopMetal2, Metal1 to Metal5
obstructed, every interface timed at every corner``; both SDC files read
on the netlist with no warning; both netlists read with every supply pin
tied; each corner's SPEF reads with every driver that has a load annotated
(1,520 spare outputs have none); the GDS holds ``solent_prd`` alone within
2645.28 x 1772.82 um; the pin table equals ``doc/integration_pins.rst``;
``PASS: check-views``. The view files themselves were written by S7's
``make signoff`` at a6761b1 from the same final database, with view scripts
that a9f25ca does not change; S9's ``make views`` found them newer than
their inputs and made nothing again, and its ``check-views`` read them
back. The picture, ``runs/routed.png``, is byte for byte the one committed
from E21.

Notes that sign-off makes
-------------------------

What S9's groups note they left out or estimated, as written down in the
README:

- rtl: ``not a full proof: 18 of 36390 compare points rest on 20000
  random cycles (u_pair_product.hop_real[25],
  u_report_fifo.output_word[29], u_report_fifo.storage[0][29] and 15
  more)``; rtl and equiv: ``compared only with scan_en = 0, test_mode =
  0`` and ``outputs not compared: scan_out[0] ... and 4 more``;
- power: ``activity comes from a run without cell delays, so glitch power
  is left out``; ir: ``static, with ideal supplies``, over the five pin
  shapes of each rail on TopMetal2;
- corners: ``IHP_rcx_patterns.rules is nominal only: max and min RC are
  its capacitance times 1.12 and 0.88``;
- crossings: ``mode shift only shifts scan chains, and was not
  searched``, ``structure only: Gray coding, pulse widths and the data's
  stability are left to the bench``, and an input timed against a clock is
  taken as synchronous unless a crossing entry names it;
- constrained: ``timed by set_max_delay alone, with no port budget:
  ring_rst_n, rst_n``; electrical: ``antenna diodes count as capacitance,
  and not as fanout``; routing: ``the router's checker skips some
  LEF58_ENCLOSURE rules of the LEF``;
- drc and lvs: the kit's SRAMs are black boxes, not checked inside; drc at
  the release (S10): ``the kit's extra rules were not run: this is a
  release of over 10,000 cells``;
- mutants: ``set aside by rule, without proof, and redrawn: 15``; the
  survivors 6, 20, 98 (and, by the main bench alone, 30 and 105), as the
  README lists them;
- coverage: 5 of 631 points left out by the bench's listed reasons, the
  two in ``mbist`` ``argued from the RTL, not proved``;
- structure: 10 listed constant outputs and 9 listed unread inputs.

Against the README
------------------

S9's 88 figures were compared one by one with those of S6, from which the
README's table was made before this run: all are equal but the simulator's
time and the two mutant scores, which S9 counts with the extra fault bench
(93.3% and 95%) and S6, as S8 and S10, by the main bench alone (90% and
90%). The project's checks in S9's ``make signoff`` print the same lines
as on E21 in R12 (utilization 56.7%; clock tree mean 4.156 ns and spread
0.646 ns at slow on the routed SPEF, strips 0.86 to 0.98 ns ahead; decap
4,830 pF against 2,554 pF; farthest cell from a spare group 144.4 um; nine
chains shift; 20 reset bits known). DRC now reads 862 rules where S6 read
590, since S9 is not a release run. The README's table now names S9 and
S10.
