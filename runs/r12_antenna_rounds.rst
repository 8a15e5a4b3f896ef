R12: the last antennas, diode rounds that take up no wire (E16 to E21)
=====================================================================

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

The full sign-off run of the flow as it stands is the clean-checkout build
of the next section; until it ends, the block is not signed off.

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
  nets taken up byte for byte those of E6's passes. Its third pass was
  running when this was written.

Left to run: the rest of round 1, rounds 2 to 8 (about five hours), fill
and stream-out, and ``make signoff SIGNOFF_ARGS=--record`` (about 80
minutes). The main build folder's ECO rounds are out of date by their
stamps (``flow/eco_rip.py`` and ``flow/eco_route.tcl`` changed) and were
not made again there.
