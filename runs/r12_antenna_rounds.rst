R12: the last antennas, diode rounds that take up no wire (E16 to E21), and sign-off run S6
===========================================================================================

Sign-off run S5 on E15 (run record R11) left one item open: 4 nets over the
antenna ratio. Every ECO round's route had left about 2% of the nets that it
took up and routed again over the ratio, and R11 expected two more rounds
of diodes to be needed at that rate.

This record covers three more diode rounds made the way rounds 3, 5 and 7
are, two variants of the third, and the round that the flow now runs as
round 8. Runs were made at six threads and ten for the router, from round
7's routed database (E15) or the round before, on the flow's extraction.

Rounds of diodes as they were
-----------------------------

E16 and E17 are rounds 8 and 9 made by ``make`` in the main build folder,
with the scripts of 454c9d0 and round definitions added to
``flow/backend.mk``; E18 is round 10 made the same way. Each round puts
diodes on the nets over the ratio, takes up every wire within 0.5 um of a
new diode on Metal1 to Metal3 (``flow/eco_rip.py``, mode ``cells``), gives
those nets their old guides and routes them again with the diode nets.

======  ======  ==================  ==================  ===========  ===========
run     round   diodes              nets taken up       routing      antenna
                                    round the diodes    violations   nets left
======  ======  ==================  ==================  ===========  ===========
E16     8       14 on 4 nets        72                  0            2
E17     9       5 on 2 nets         34                  0            2
E18     10      9 on 2 nets         37                  0            2
======  ======  ==================  ==================  ===========  ===========

Each round mends the nets that it is given, and breaks the ratio on about
two of the nets that it took up: ``net43737`` and ``net42745`` after E16,
``net43866`` and ``net42718`` after E17, ``net43738`` and ``net43661``
after E18. Every one of them was in its round's list of nets taken up, none
was over the ratio before (a probe of E15 and E16 with ``check_antennas
-verbose``: ``net42718`` at 178 against 200 on Metal3 at
``eco_stripbuf44804/A``, ``net43866`` at 10 on Metal3 at
``load_slew43876/A``), and after the route they read 214 and 251. The
diodes stand beside the strip pins, in the channels, where the nets that
pass over them are long horizontal nets between the spine and the strips
(strip buffers, ``load_slew`` buffers, macro address and data nets), and
such a net, routed again from guides that the global route gave it rounds
before, can take a long Metal3 run where its earlier route climbed. The
count stays at about two a round: the rounds do not converge.

The cause and the fix
---------------------

The nets taken up round a diode are taken up in case their wires block the
diode's pin. Two variants of round 10 were run on E17 from a work tree with
the layers of that step made a setting (``ECO_RIP_CELL_LAYERS`` in
``flow/eco_rip.py``):

- E19, Metal1 and Metal2 only: 9 nets taken up, 0 routing violations, the
  same 2 antenna nets as E18 (both were among the 9);
- E20, no layer: the first pass routes only the diode nets, against every
  other wire kept. It ends with 2 routing violations on 2 nets, whose second
  pass takes up those 2 nets and 3 next to the violation boxes (1.5 um, on
  the violation's layer), as every round's second pass does, and ends with
  0 violations and 0 antenna nets.

E21 is the same on E15, that is round 8 as ``make`` now runs it (commit
de14495; E19 to E21 ran from the work tree just before it, where an empty
setting stood for ``none``): 14 diodes on 4 nets, 0 nets taken up before
the first pass, 2 routing violations on 2 nets after it, 7 nets taken up
for the second (2 named, 5 by area), then 0 routing violations and 0
antenna nets. ``flow/backend.mk`` passes ``none`` to round 8 alone; rounds
3, 5 and 7 keep Metal1 to Metal3, so rounds 1 to 7 are made as before.
The setting is checked: run by hand on E21's diode database,
``flow/eco_rip.py`` stops with exit status 1 on ``Metal9`` (``names
Metal9, which is no layer of the kit``) and on an empty setting (``is
empty; give layers or none``).

Runs
----

==========================  ==========  ==========  ==========  ==========  ==========
item                        E15         E16         E18         E20         E21
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS, slow             +0.022 ns   +0.022 ns   +0.022 ns   +0.022 ns   +0.022 ns
setup TNS, slow             0           0           0           0           0
hold WNS slow / fast        +0.076 /    +0.076 /    +0.076 /    +0.076 /    +0.076 /
                            +0.047 ns   +0.047 ns   +0.047 ns   +0.047 ns   +0.047 ns
antenna nets                4           2           2           0           0
routing violations          0           0           0           0           0
==========================  ==========  ==========  ==========  ==========  ==========

E17 and E19 read the same timing as E16. No round moved the worst setup path
(``u_pwr_r0.dout[10]`` to ``u_mbist.fail_mask[9]``): the nets routed again
are off the critical paths. Wall time: E16 and E17 about 15 minutes each;
E18 to E20 about 25 to 30 minutes each and E21 43, with other runs beside
them.

Sign-off's view, partial runs
-----------------------------

Two runs with ``--only`` (so no sign-off verdict) on fill and stream-out of
the two databases, each in a scratch build folder of its own:

- on E20, at 454c9d0 with its pending row: antenna has nothing left under
  the pending row (``nothing fails under the pending row
  solent_prd:antenna: remove the row``); electrical, parasitics, slack
  (setup +0.022 ns, hold +0.047 ns), corners, LVS, clocks, routing and DRC
  with the density rules pass (the run ends SIGNOFF FAIL on the antenna
  row alone, and nine groups were not run);
- on E21, at de14495 with signoff/pending empty: ``PASS antenna 1 of 1
  items passed``.

Full sign-off run S6 on E21, with the release bars
--------------------------------------------------

S6 is ``signoff run signoff/solent_prd.toml --release -j 4`` at 0e91a09,
in a work tree of that commit whose build folder holds E21's fill and
stream-out (made at de14495 with ``flow/fill.tcl`` and
``flow/stream_gds.py`` on round 8's routed database) and the synthesised
netlist of the main build. It was made without ``--record``, so
runs/signoff.csv still holds S5's figures. E21's database was made in
parts: rounds 1 to 7 by ``make`` in the main build folder at the commits
of run records R9 to R11 (E15), round 8 by hand in a folder of its own
from the work tree just before de14495. It is therefore not the
clean-checkout run that closure and the release need (next section), but
it judges the database that the flow as it stands makes, since rounds 1
to 7 are made as before and round 8 as ``make`` now runs it.

It ends::

  SIGNOFF PASS solent_prd: 30 passed; not applicable: frozen, rebuilt, levels, faults

with, among the groups (figures from its report):

- slack and corners: setup +0.022 ns at slow, +1.474 ns at typical and
  +2.116 ns at fast in func; hold +0.076, +0.066 and +0.047 ns; in shift,
  setup +4.215 ns at slow and hold +0.047 ns at fast; 49,480 endpoints
  timed;
- antenna: ``0 nets break an antenna rule``; routing: 0 router
  violations, wire length 5.855 m;
- DRC: ``ran 590 KLayout rules, density`` on the whole streamed GDS with
  the project's fill, 0 violations. The group notes ``the kit's extra
  rules were not run: this is a release of over 10,000 cells``: those
  rules were not run on this design;
- LVS: ``compared 324712 instances, 98706 nets and 160 ports``, 0 opens,
  0 shorts, with spare and decap cells and the ECO's buffers and diodes
  in; the SRAMs are the kit's black boxes, not checked inside;
- gatesim: 20 of 20, the workload, BIST, ring, reset, back-pressure,
  sweep, peak, levels, scaling and error tests on the synthesised and on
  the final netlist, each from four initial states;
- power 101.73 mW, IR drop 1.14% (13.7 mV); clocks: register skew
  0.646 ns, clock slew 89.5 ps;
- mutants: 90% overall and in control, from the main bench (the release
  bars do not count the extra fault run); survivors 6, 20, 30, 98 and
  105, as the README lists them;
- record: 17 of 17 figures within 2% of S5's figures in runs/signoff.csv.

The rest of ``make signoff`` was run on the same database at 0e91a09, each
part with the make targets and commands that ``make signoff`` runs: the
BIST run's power and IR (``signoff/solent_prd_bist.toml --only
power,ir``: 103.03 mW, both pass), then ``make -k check-layout check-scan
check-reset`` with the database and both reports named on the command
line:

- utilization 56.7%, window 52% to 60%: PASS;
- clock tree: register spread 0.565 ns at slow and 0.251 ns at fast (the
  flow's RC), every strip clock pin 0.60 to 1.40 ns ahead at slow and
  0.24 to 0.76 ns at fast: PASS;
- taps: five TopMetal2 taps on each supply: PASS;
- decap: 4,830 pF placed against 2,554 pF needed (1.89 times), peak
  current 85.9 mA: PASS;
- spares: every one of 97,260 cells within 150 um of one of 121 groups,
  the farthest 144.4 um: PASS;
- scan shift: 10,999 flops on nine chains, all nine shift: PASS;
- four-state reset: 20 control bits known after each minimum reset: PASS.

On the same database, also at 0e91a09 plus the density script of the next
commit, and each with the make target that ``make signoff`` now runs:

- ``make spare-map``: ``Spare groups 121, standard cells 97260, beyond
  150.0 um: 0``; the farthest cell, ``place39862`` at (801.8, 402.6) um,
  is 144.4 um from ``spare_32``: PASS;
- ``make views check-views``: the GDS, the LEF abstract, Liberty models at
  slow, typical and fast (one corner a run), both netlists, SPEF per corner
  and the SDC of each mode are built and read back; each SPEF annotates
  every driver with a load (1,520 drivers without a load, the spare cells'
  outputs, have none); PASS;
- ``make density-report`` (``scripts/density_windows.py``), the kit's
  density deck on the whole streamed GDS, with every 800 um window
  reported:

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

  The window limits are 25% to 65% for Activ and 25% to 75% for Metal1 to
  Metal5, over 24 windows a layer; the lowest, Metal2's 27.65%, is the
  window from (800, 800) to (1600, 1600) um, between the strip columns
  and reaching into the north band. The global figures are those of S6's own
  density run.

  Its bad input, ``make density-report-bad``, takes the 192,916 Metal2
  fill shapes (10/22) out of the same GDS; the script then ends with
  ``FAIL: Metal2 global density 15.72% outside 35.0 to 60.0%`` and
  ``FAIL: Metal2 window (800.000,0.000) - (1600.000,800.000) at 10.87%,
  under 25%``, every other layer unchanged, and the target passes.
- ``make check-clock-tree`` with ``LAYOUT_SPEF`` naming the fill stage's
  SPEF, so that it reads the routed parasitics of each corner (``make
  signoff`` now passes it so): register insertion mean 4.156 ns, 3.731 to
  4.377 ns, spread 0.646 ns at slow; 1.804 ns, 1.545 to 1.919 ns, spread
  0.374 ns at fast; ring_clk 0.381 ns and 0.160 ns; strip clock pins 0.86
  to 0.98 ns ahead at slow and 0.48 to 0.53 ns at fast: PASS. The mean
  and the slow spread equal sign-off's clock arrival and register skew in
  S6.

E21's database is signed off by S6. Closure's own condition, ``make
signoff`` from a clean checkout at one commit, and release 1.0 wait for
the clean-checkout build.

The clean-checkout build
------------------------

``signoff/pending`` is empty at de14495. A clean clone of the repository,
with its own empty build folder, makes the design from synthesis at the
pinned thread counts; its full ``make signoff`` run with ``--record`` is the
sign-off of record for the flow as it stands. It takes about nine and a
half hours from synthesis to the end of sign-off, so it runs in parts, a
stage or a few at a time, and ``make`` takes up each stage where the last
part ended, by the content stamps of its inputs. Its figures are compared
with those of E15 and E21 stage by stage as they come.

The build runs in a build folder of its own outside the checkout, begun
empty, in a clone of de14495 (brought to b40916e, which changes records
alone, before the ECO stage). Progress, checked against the main build folder
stage by stage:

- synthesis to detailed routing: the stages' reports (clock tree, global
  route, detailed route, its diodes and hold cells) are byte for byte those
  of the main build's C5, G2 and D2, and the netlist differs only in its
  source-path attributes; D2's timing reads -0.993 ns at slow, as it did;
- ECO round 1: the edit stage's reports and the list of nets taken up
  are byte for byte E6's; the route's first pass ends with 59 violations on
  43 nets and its second with 39 on 31, with routing reports and lists of
  nets taken up byte for byte those of E6's passes. The third pass was
  stopped partway; it was run again from the second pass's saved database
  with the environment that ``make`` gives the stage (each pass runs in a
  process of its own, which the pass before starts the same way), and the
  stage ended with reports (timing, electrical, worst paths, antennas,
  routing) byte for byte E6's;
- ECO round 2: the edit stage's reports, every pass's routing report and
  list of nets taken up, and the final timing, electrical, worst-path and
  antenna reports are byte for byte E7's;
- ECO rounds 3 to 7: every report of each round (diode counts,
  edit-stage reports, routing reports and lists of nets taken up for every
  pass, timing, electrical, worst paths and antennas) is byte for byte
  that of E8, E9, E10, E14 and E15.

The build was stopped, by stopping ``make``, as round 8 began, so that
round 7's database stands saved and round 8 has no database yet. Left to
run: round 8 (about 45 minutes; E21 is its reference), fill and
stream-out, and ``make signoff SIGNOFF_ARGS="--record --release"``, which
now also makes the density report, the spare-cell map, the views and their
checks and the picture (about two hours). The main build folder's ECO rounds are out of date by their
stamps (``flow/eco_rip.py`` and ``flow/eco_route.tcl`` changed) and were
not made again there.
