R8: ECO on routed parasitics, second attempt (E3)
==================================================

E2 (run record R7) repaired D2 and then lost setup to -3.449 ns. Two causes
were found in its log. The resizer had no parasitics source on the routed
database (EST-0027), so every net it edited was timed with a wire load
model, and repair_design's ``sg13g2_buf_1`` fanout buffers looked free.
And the incremental route did not start from D2's wires: the diode step of
the ECO had drawn global-route wires for the nets it touched, and the router
stopped on a pin of such a net (DRT-1231) and then routed every net again.

This record covers the reworked stage (``flow/eco.tcl``,
``flow/eco_route.tcl``, commit 2ebc6ba) and its run E3 on D2, in a copy of
the build folder, at six threads and ten for the router. E3 is not used:
the routed result is worse than D2, and the stage stays off in ``make``.

Changes
-------

- The resizer keeps the extracted parasitics of every net it leaves alone
  (``est::set_parasitics_src detailed_routing`` after the SPEF is read), and
  a net it edits is estimated from its incremental global route.
- repair_design stopped on the first net it tried to buffer (RSZ-0074,
  ``net34320``, three pins within one gcell). A global route was added
  before repair to give the resizer routes, but it routes no net that has
  wires (see below), and the stop remained.
- repair_design is replaced by sizing the drivers of nets over the slew or
  capacitance limit up to the next drive of the same cell, in two passes.
  Setup repair uses sizing and pin swaps only. Hold repair inserts buffers.
- The scan inputs get their shift-mode hold check back for the repair
  (func's false hold path taken off, input delay at the mean clock arrival).
  The flow's view then reads -0.118 ns at fast, as sign-off's shift mode did
  in S2.
- The BIST clock's root buffer ``clkbuf_0_u_mbist.test_clock`` moves beside
  the gate ``u_mbist.u_test_gate``, 954 um from where the tree had put it,
  so the gate no longer drives that wire.
- Decap and fill are taken out for legalization and put back wherever no
  cell now overlaps them. The diode sites of detailed routing stay free.
- The route is incremental. Nets that keep their wires lose their guides,
  so the router leaves them alone. The nets named in the violations of a
  pass lose their wires and get new guides for the next pass. Diodes go in
  a process of their own, because the global router of the routing process
  still holds its congestion and the diode nets' guides came out congested
  (DRT-0352).

Results
-------

Repair, in the stage's own view (extracted parasitics, edited nets
estimated)::

   ECO: slew and load pass 1, 52 drivers sized up, 0 left as they are
   ECO: slew and load pass 2, 0 drivers sized up, 12 left as they are: wire42718 (sg13g2_buf_16), ...
   [INFO RSZ-0051] Resized 42 instances: 42 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 128 hold buffers.
   ECO: 327 cells new, resized or moved, 30 nets to reroute
   ECO: 164247 decap and fill cells put back, 478 left out

Setup repair reached +0.056 ns and hold repair +0.050 ns in this view. The
twelve drivers left as they are are long-wire ``sg13g2_buf_16`` buffers from
the global route stage, on strip data inputs.

Route:

==========================  ==========  ==============  ==========
pass                        nets routed iterations      violations
==========================  ==========  ==============  ==========
1 (96,374 nets kept)        764         15, 80 minutes  282
2 (280 nets taken up)       289         14              0
diodes (62 on 33 nets)      33          64              2
==========================  ==========  ==============  ==========

Pass 1 ended on Metal2 shorts where the pin of a new or moved cell lies
under a kept wire, which more iterations did not clear (319 after the 8th,
282 after the 15th). The two violations left after the diode round are one
Metal2 short between ``_090031_`` and ``_118058_`` at (815.9, 548.8) um.
Antennas went from 33 nets to 3. No DRT-1231 came up.

On the flow's extraction of E3 against D2 (slow corner unless named):

==========================  ============  ============
item                        D2            E3
==========================  ============  ============
setup WNS                   -0.993 ns     -1.805 ns
setup TNS                   -2.83 ns      -18.64 ns
hold WNS slow               -0.155 ns     -0.564 ns
hold WNS fast               -0.067 ns     -0.156 ns
slew, fanout, load pins     58, 21, 17    45, 26, 7
worst slew                  1.01 ns       2.76 ns
routing violations          0             2
antenna nets                9             3
==========================  ============  ============

(D2's hold at fast is sign-off's func figure; the flow's view of D2 with
the scan inputs' hold reads -0.118 ns.)

Cause
-----

The nets of pass 2 detoured. 79 nets grew by more than 20 fF against D2,
among them ``gs_din[222]`` (58 to 495 fF), ``net38602`` (52 to 471 fF) and
``gs_dout[100]`` (121 to 463 fF). The last is the first net of the worst
path, from ``u_gs_a0_r1.dout[36]``, whose ``sg13g2_sdfrbpq_1`` now takes
2.043 ns. All six of the largest growths are nets that pass 2 took up
again. Its global route ended with congestion (GRT-0115). A test on D2
shows how a full global route treats a routed netlist: it routes only the
nets that have no wires, and takes the kept wires off the gcells'
capacity::

   wires kept:        resource 2537087, demand 0, wirelength 0 um
   wires taken off:   resource 3493228, demand 799151 (22.88%), no overflow, wirelength 7533345 um

So the 280 nets were routed against what the kept wires left, which is
full in places, and the overflow passes sent them far round to clear it.
The same holds for the global route at the start of the stage, which
therefore routed no net that had wires and gave the resizer no routes for
them. The slow hold of -0.564 ns was not traced further.

Next attempt
------------

- Give the nets round each new or moved cell their guides in pass 1 (a
  kept wire over a new pin is then free to move), instead of keeping every
  wire and taking up the losers afterwards.
- Route the taken-up nets without overflow passes, so that their guides
  stay direct and the detailed router settles the local conflicts.
- Drop the global route at the start of the stage, which routes nothing
  on a routed netlist.
- Mend the long-wire buffers on the strip data inputs with a second buffer
  near the strip pin.
- Read the slow hold of E3 before the next run.

Clock tree check
----------------

S2's clock tree check failed at fast (strips 0.82 to 0.87 ns ahead against
0.24 to 0.76 ns) with a register insertion of 2.288 ns, against 1.810 ns
after the tree in C5. The tree did not change. The check estimated with the
platform's single RC, which has 5.7 times the fitted wire resistance, while
CTS and its report used the flow's fitted RC. With the platform RC the
check fails the tree of ``cts.odb`` too (fast lead 0.80 to 0.85 ns,
insertion 2.265 ns). With one estimator the tree moves by 0.023 ns at fast
and 0.036 ns at slow between CTS and the final database, all of it at the
global route stage, where 11 tree buffers moved by up to 6.2 um and 163
registers were sized up. The repair touched no clock buffer.

``scripts/check_clock_tree.tcl`` now uses the flow's RC and reads SPEF per
corner when given. On D2's final database::

   estimate, flow RC:   clk fast insertion mean 1.821 ns, strips 0.83 to 0.92 ns ahead at slow, 0.46 to 0.50 ns at fast, PASS
   routed SPEF:         clk fast insertion mean 1.804 ns, strips 0.87 to 0.99 ns ahead at slow, 0.49 to 0.53 ns at fast, PASS

The bad input (a strip clock pin moved) still fails the check.

Direct guides for the taken-up nets (E4)
----------------------------------------

E4 repeated pass 2 of E3 from the same pass-1 database, with the taken-up
nets routed globally without overflow passes
(``-congestion_iterations 0``), so that their guides stay direct. It was
stopped in pass 3 to land the session, so it has neither diodes nor a final
route. Pass 2 ended with 159 violations on 29 nets (Metal4 shorts mostly),
against 0 in E3, and pass 3 took up those 29 nets and had started to route
them. The figures below are the flow's extraction of the pass-2 database,
with its violations still in:

==========================  ============  ============  ============
item                        D2            E3            E4, pass 2
==========================  ============  ============  ============
setup WNS                   -0.993 ns     -1.805 ns     -0.851 ns
setup TNS                   -2.83 ns      -18.64 ns     -6.01 ns
hold WNS slow               -0.155 ns     -0.564 ns     -0.563 ns
slew, fanout, load pins     58, 21, 17    45, 26, 7     19, 21, 2
nets grown over 20 fF       (base)        79            46
largest growth              (base)        437 fF        88 fF
==========================  ============  ============  ============

The detours are gone. The largest growth is ``net39925``, 359 to 447 fF.
The slow hold did not change, so it does not come from the detours. Its
worst path is ``u_mbist.bist_data`` to ``u_acc_r1.u_macro/A_BIST_DIN[0]``,
launched on the BIST clock. That clock's root buffer is the one that the
stage moves beside the gate, which takes the gate's weak drive off the
954 um wire and so brings the BIST registers' clock earlier: at slow the
clock reaches ``u_mbist.bist_data`` at 2.914 ns against 3.607 ns in D2,
while the strip's ``A_BIST_CLK`` stays at 3.506 ns. The worst setup
endpoint is again ``u_mbist.fail_mask[10]``, which captures on the same
BIST clock. The move must therefore keep the BIST subtree's insertion (a
buffer at the gate output, with the tree's balance kept) instead of
shortening it. Why the hold repair of E3 and E4 did not see the earlier clock
was not checked. By reasoning, the moved buffer's nets kept their
extracted parasitics until they were routed again.

Only the change of guides in pass 2 and later is kept in
``flow/eco_route.tcl``.
