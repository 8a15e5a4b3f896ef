R9: ECO on routed parasitics, third attempt (E5, E6)
====================================================

Run record R8 left three causes open: the BIST root-buffer move, which
brought the BIST registers' clock 0.69 ns earlier; the global route of a
routed netlist, which either sent the nets of a later pass far round (E3) or
through full gcells (E4); and the twelve long-wire ``sg13g2_buf_16`` nets on
strip data inputs. This record covers the changes for all three (commits
67b86c7 and e769fba) and runs E5 and E6 on D2, in a copy of the build folder
(``build/flow_eco``), at six threads and ten for the router. E5 and E6 share
one ``eco.odb``, made by ``flow/eco.tcl`` as committed in e769fba; E5 routed
it with ``flow/eco_route.tcl`` of 67b86c7 (67b86c7+ in the run table), and
E6 with that of e769fba, then cf97b70 for its pass for open nets and its
antenna step (no diode round, cdd9eb0).

Clock sink slew
---------------

S2's clock slew failure (306 ps at typical against 150 ps, 15 of 11,120
clock pins) is not at the BIST clock gate. A probe of D2 on its routed SPEF
gives the path to the worst pin, ``u_mbist.bist_en[11]``::

   1  0.154  0.968  0.749  2.566 ^ u_mbist.u_test_gate.u_cell/GCLK (sg13g2_slgcp_1)
   2  0.077  0.088  0.389  2.955 ^ clkbuf_0_u_mbist.test_clock/X (sg13g2_buf_16)
   ...
   7  0.490  0.173  0.177  3.639 ^ clkbuf_3_5_0_u_mbist.test_clock/X (sg13g2_buf_16)
             0.382  0.165  3.803 ^ u_mbist.bist_en[11]$_DFFE_PN0P_/CLK

(fanout, load pF, slew ns, delay ns, time ns; slow corner). The gate's
output slew of 0.968 ns reaches only the root buffer, whose input is not a
clock pin of the check, and the root buffer restores it. The failing pins
hang on three BIST leaf nets whose ``sg13g2_buf_16`` drives 490 fF of wire
to sinks that stand far apart (the BIST enables sit by their strips). The
root-buffer move of E3 and E4 was therefore not needed, and it is gone.

Instead the sinks over 150 ps at slow (typical reads about 0.8 of slow on
that net) get an ``sg13g2_buf_4`` beside them, one per group of sinks within
30 um, fed from the same leaf net: 14 buffers on the three leaf nets. The
tree above the leaves is untouched, so the BIST registers' insertion stays
(3.607 ns at ``u_mbist.bist_data`` in D2). A probe that put a buffer at the
gate output instead moved that insertion 0.54 ns earlier (3.066 ns), and one
at the middle of the wire left the gate's slew at 0.70 ns.

Strip inputs
------------

After the two sizing passes, strip input pins still over the slew or
capacitance limit get an ``sg13g2_buf_4`` beside the pin, one per net and
strip, which drives the pin over a short wire; the long wire then ends at a
cell input, whose slew limit is 2.5 ns. On D2's eco view this put in 14
buffers and left no strip pin over its limit.

The buffers go in with ``insert_buffer``, whose nets the resizer estimates
again. With the detailed-routing parasitics source set, ``insert_buffer``
stopped on a division by zero in the legalizer
(``dpl::Opendp::pointOffMacro``, signal 8), so these edits run with the
placement source (Steiner trees on the fitted layer RC) and the setup and
hold repair after them with the detailed-routing source.

The repair, in the stage's own view (``build/flow_eco/logs/eco.log``)::

   ECO: 14 clock sink buffers inserted
   ECO: slew and load pass 1, 52 drivers sized up, 0 left as they are
   ECO: 14 strip input buffers inserted
   [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 128 hold buffers.
   ECO: 349 cells new, resized or moved, 23 nets to reroute
   ECO: 164222 decap and fill cells put back, 503 left out

Setup went from -0.988 ns to +0.056 ns and hold from -0.155 ns to +0.050 ns
in that view.

Route of E5
-----------

E5 routed with the scheme of E3 and E4, which routes the nets of a later
pass globally again. Its three passes, on the flow's extraction of each
pass's database (slow corner, func constraints):

==========================  ==========  ==========  ==============  ==============
pass                        nets        violations  setup WNS       hold WNS
==========================  ==========  ==========  ==============  ==============
1 (6 iterations)            777         338         -0.104 ns       +0.117 ns
2 (direct guides, 10)       327         392         not read        not read
3 (detour guides, all)      59          0           -1.999 ns       -0.446 ns
==========================  ==========  ==========  ==============  ==============

Pass 1's database, violations and all, was the best timing any ECO run has
given: setup -0.104 ns, TNS -0.25 ns, hold +0.117 ns at slow and +0.044 ns
at fast, 9 slew or load pins, no clock sink over 150 ps at slow. Pass 2's
violations were mostly Metal4 shorts into the supply via stacks under the
TopMetal1 straps (x = 540.9 um and 542.3 um beside the strap at 541.7 to
543.9 um), where direct guides led through full gcells. Pass 3 cleared them
by sending 52 nets round, and timing went with them: ``u_gs_a0_r1.dout[36]``
drove 0.56 pF and slow setup fell to -1.999 ns. E5 was stopped in its
antenna step.

Route of E6
-----------

No global route runs on the routed netlist any more. ``flow/eco_rip.py``
takes up the kept wires in the way and gives each such net back the guides
it had in ``eco.odb`` (the global route stage's, or the ECO's incremental
route for a net that the ECO changed), in which it was routed before:

- before pass 1, every net with Metal1 to Metal3 wire or via within 0.5 um
  of a cell that the ECO added, sized or moved (2,071 nets round 349 cells);
- before a later pass, the signal nets named in the pass's violations and
  every net with wire within 1.5 um of a violation box on its layer.

It stops on a report line it cannot parse, a net it cannot find, or a net
without guides; a report naming a net that does not exist made it fail.

==========================  ==========  ==========  ==========
pass                        taken up    routed      violations
==========================  ==========  ==========  ==========
1 (10 iterations)           2,071       2,848       59
2 (10 iterations)           138         152         39
3 (no iteration limit)      90          104         0
open nets (no limit)        5           14          0
==========================  ==========  ==========  ==========

On the flow's extraction of pass 1's database (59 violations still in):
setup -0.249 ns, TNS -0.73 ns, hold +0.081 ns at slow and +0.045 ns at
fast, 22 slew or load pins (worst ``u_gs_a0_r0.u_macro/A_DIN[20]``, 0.84 ns
against 0.60), one clock sink over 150 ps at slow.

Pass 3 ran to 0 violations. No net was routed globally, so none detoured.
On the flow's extraction of the routed database (``eco_timing.rpt``, and a
probe for the pins), against D2 and E3 (slow corner unless named):

==========================  ============  ============  ============
item                        D2            E3            E6
==========================  ============  ============  ============
setup WNS                   -0.993 ns     -1.805 ns     -0.249 ns
setup TNS                   -2.83 ns      -18.64 ns     -0.73 ns
hold WNS slow               -0.155 ns     -0.564 ns     +0.082 ns
hold WNS fast               -0.067 ns     -0.156 ns     +0.045 ns
slew and load pins          58, 16        45, 7         19, 4
clock sinks over 150 ps     15 (typical)  not read      1 at slow
routing violations          0             2             0
antenna nets                9             3             55
==========================  ============  ============  ============

The worst setup path is ``u_acc_r2.dout[53]`` to ``u_mbist.fail_mask[8]``,
again a strip read register into the BIST's compare on the BIST clock. The
worst slew is ``u_gs_a0_r0.u_macro/A_DIN[20]`` at 0.84 ns against 0.60 ns;
most of the rest are strip pins within 0.01 ns of the limit, where the
stage's view had them under it. The clock sink over 150 ps at slow is
``u_pair_product.kept_power[4]`` at 150.9 ps (typical reads about 0.8 of
slow).

Diodes
------

The antenna step found 55 nets (60 pins) over the ratio and put 117 diodes
on them. Its route then stalled: 28 violations after 14 iterations, with
the stubborn-tile iterations at four minutes each, since the diodes stand
where kept wires run, as new cells did in E3's first pass. It was stopped.
The diode rounds are off (``ECO_DIODE_ROUNDS ?= 0``): routing violations
would fail DRC, where antenna nets fail only the antenna check. The ECO
stage is on in ``make`` (``ECO ?= 1``), and its database without diodes is
the one signed off in S3.

Nets left open
--------------

A first sign-off run on E6 (stopped once its early checks had reported)
failed its parasitics check on five nets with no parasitics at any corner:
``net44505``, ``net44508``, ``net44511``, ``net44512`` and ``net44515``,
output nets of clock sink buffers, with neither wires nor guides. The repair
makes its buffers before the incremental global route of its legalization
begins, and those five were not moved by legalization, so no route gave
them guides and the router left them out; the stage's timing view read
their sinks without wire load. The route now ends with a pass for such
nets: a global route of the routed netlist, which routes only the nets
without wires (here these five), then the router. On E6 it left no
violation, and the stage stops if a net is still open after it (commit
cf97b70). That first run's other early figures were those of S3 below,
except that it still carried the hold and clock slew rows in
``signoff/pending``, which met, so it failed those rows as stale.

Sign-off run S3
---------------

``make signoff SIGNOFF_ARGS=--record`` on E6's filled database, at f6543d9.
The verdict is SIGNOFF OPEN (not signed off): 26 groups pass, and antenna,
slack and electrical fail on their pending rows. The figures against S2 on
D2:

============================  ========================  ======================
item                          S2 (D2)                   S3 (E6)
============================  ========================  ======================
setup, slow                   -0.993 ns, 9 endpoints    -0.249 ns, 4 endpoints
setup TNS, slow               -2.83 ns                  -0.73 ns
hold, slow                    -0.155 ns                 +0.082 ns
hold, typical                 -0.131 ns                 +0.072 ns
hold, fast                    -0.118 ns                 +0.045 ns
slew pins, slow / typ / fast  58 / not read / not read  19 / 4 / 4
capacitance pins, slow        16                        2
clock slew, typical           306 ps at 15 pins         met
parasitics                    pass                      pass
antenna nets                  9                         55
routing, DRC, LVS             pass                      pass
power, IR drop                101.6 mW, 1.14%           101.7 mW, 1.14%
============================  ========================  ======================

From the log::

   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 19 pins over; worst u_gs_a0_r0.u_macro/A_DIN[20] 0.8419 ns (at most 0.5952), u_gs_a1_r2.u_macro/A_DIN[12] 0.7005 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer43933/X 319.5 fF (at most 300), place37556/X 303.1 fF (at most 300)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.24911 ns (at least 0), u_acc_r2.dout[53]$_DFF_P_/Q to u_mbist.fail_mask[8]$_DFF_PN0_/D; 4 of 23929 endpoints miss, by 0.7287 ns in all
   OPEN  antenna      0 of 1 items passed
           fail nets: 55 nets break an antenna rule: net43211 on Metal3 at u_acc_r0.dout[38]$_DFF_P_/SCD (ratio 252.57, at most 200.00), ...
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN solent_prd (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold is met at every corner in both modes: +0.082 ns at slow (worst at the
strip ``u_acc_r1``), +0.072 ns at typical and +0.045 ns at fast.

What is left
------------

- Setup: of the four misses, two are strip read registers into the BIST's
  ``fail_mask`` registers, captured on the BIST clock (-0.249 and
  -0.200 ns), and two start at ``u_pair_product.old_select[1]`` (-0.184 and
  -0.096 ns). The repair's view had every endpoint at +0.056 ns or better
  before the route.
- Slew and load: the strip pins just over the limit are nets that the
  route took up by area and routed again; the repair's view, before the
  route, had them under. A second round of the repair on the routed
  database, or a margin in the first, is the next step.
- Antennas: 55 nets. The diode round needs the same treatment as the new
  cells: take up the kept wires over the diodes before their route.
- The repair's buffers come before the incremental global route of its
  legalization; starting that route before the edits would give their nets
  guides at once.
