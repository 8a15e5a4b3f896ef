R3: units fenced to the channels
================================

R2 left three in five nets through a channel mouth carrying ordinary logic
that the placer had put in the channels. R3 chooses what goes into each
channel from the data flow, so that a mouth carries the strips' own traffic
and the interface of one unit.

Units and their interfaces
--------------------------

Flops keep their unit in their names, gates do not. Global placement now
labels each gate with the unit whose registers and macros its output cone
reaches, walking back from every register and macro input, and calls a gate
that reaches several units shared. On the scan-replaced netlist of 0f1478a
this gave (cell area before repair, nets that leave the unit):

======================  =======  ==========  ==========
unit                    cells    area um2    nets out
======================  =======  ==========  ==========
timing lane (each)      7,043    89,600      138 to 143
peak stage              6,980    97,595      359
report queue            4,868    94,605      139
stream ingress          467      14,405      112
pair-product engine     18,355   240,613     836
hop scheduler           8,323    212,873     1,569
search sequencer        8,086    146,206     642
config registers        4,422    114,666     1,394
group combiner          2,887    58,618      744
======================  =======  ==========  ==========

The lanes are large and talk to the rest through few nets, so each takes
one channel (W0, W2 and E2). The stream ingress takes W1 beside the stream
pins. The other units stay in the spine, at about 50% before repair.
Registers on strip pins, and gates that feed only their strip, go with the
channel that the pins face, so E0 and E1 hold only those.

Variants
--------

Each variant was placed from the same power-grid database (P4's synthesis
at 0f1478a), with global_place.tcl edited between them. All but the last
were left, for the reasons below.

=====  ==================================================  ====================================
run    setup                                               result
=====  ==================================================  ====================================
p9a    fences over the spine and all six channels, tie      10,881 tie cells (one per flop
       cells left free                                      without reset) piled at the core's
                                                            corner, 10,762 nets split, and
                                                            legalization failed (DPL-0036)
p9b    timing-driven, in three setups                       the placer's resizer stopped
                                                            (RSZ-2008) in two, the third
                                                            diverged (GPL-0307)
p9c    fences over the whole core but a free band 30 um     cells outside the fences stayed at
       wide at each spine edge, ties with their loads       overflow 0.999, divergence at
                                                            iteration 210 (GPL-0307)
p9d    fences over the five unit channels only, every cell  converged, 1,707 nets split, but W1
       on a strip net in its channel                        filled with spine logic and the
                                                            accumulator's forwarding gates went
                                                            to the east channels (-5.18 ns)
p9e    p9d with a hard blockage over W1                     each fence counted the blockage as
                                                            its own fixed area, 180% (GPL-0301)
p9f    six channel fences, gates on strip nets only if      1,696 nets split, but cells outside
       they feed nothing else                               the fences strayed into the east
                                                            channels (-5.20 ns, TNS -1,827 ns)
p9g    p9f, strays moved back to the spine at the mouth     -3.13 ns, TNS -1,964 ns, mostly the
                                                            peak stage's logic into the report
                                                            queue across two mouths
p9h    p9d's fences, W1 free, gates rule of p9f, through    -3.29 ns, TNS -1,897 ns; first
       the tree and spares                                  global route 5,855 overflow
p10    peak stage and report queue in the spine, E0 and     see below
       E1 fenced with their interface cells only
=====  ==================================================  ====================================

The tool's own lines::

   [CRITICAL RSZ-2008] buffering pin _250061_/Y: wire step options empty
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.
   [INFO GPL-0019] Utilization:                   180.502 %
   [ERROR GPL-0301] Utilization 180.502 % exceeds 100%.

Global placement is no longer timing-driven, because with fences it
stopped every time it was. Timing is left to the repair after legalization.

Results of P10
--------------

=====================================  ==========  ==========  ==========
figure                                 P7 and C3   p9h         P10
=====================================  ==========  ==========  ==========
nets split at the mouths               3,318       1,727       1,439
mouth buffers                          4,989       3,118       2,291
placed setup WNS (ideal clocks)        -0.07 ns    -3.29 ns    -5.16 ns
placed setup TNS                       -0.07 ns    -1,897 ns   -276 ns
setup WNS after the tree, slow         -0.319 ns   -3.62 ns    -5.797 ns
setup TNS after the tree, slow         -1.78 ns    -2,164 ns   -312.5 ns
hold WNS after the tree, slow / fast   +0.012 /    not read    +0.066 /
                                       +0.036 ns               +0.033 ns
first global route overflow            11,627      5,855       20,419
=====================================  ==========  ==========  ==========

The first route is the probe's, with no overflow passes, at adjustments
0.3, 0.2, 0.1 and 0.1 on Metal2 to Metal5. p9h's tree figures are those of
its repair log at the start of repair.

P10 passes the project's layout checks on the spares database (``make
check-utilization check-clock-tree check-spares check-taps
LAYOUT_DB=build/flow/spares.odb``)::

   PASS: utilization 56.7%, window 52% to 60% around 56%
   clk      slow 11059 registers, insertion mean 3.195 min 2.924 p1 3.012 p99 3.388 max 3.971 ns, spread 1.047 ns
   PASS: every strip clock pin leads the registers by 0.60 to 1.40 ns at slow and 0.24 to 0.76 ns at fast
   PASS: every cell lies within 150 um of one of 109 complete, tied-off spare groups
   PASS: 2 supply nets, five TopMetal2 taps each, one per quarter of the core and one at its centre

Diagnosis
---------

The fences did what they were meant to: fewer nets cross the strips than
in any earlier run, and with the peak stage and the report queue in the
spine the placed TNS fell from about -1,900 to -276 ns. Two faults remain.

- Timing. The worst path runs from an accumulator read register in E0
  through the pair-product engine's update logic, about 30 gates, whose
  gates are scattered (wire loads up to 0.12 pF on single gates). Global
  placement is no longer timing-driven, and the repair after legalization
  does not gather them again.
- Routing. The 2,984 cells that strayed into the channels were moved to the
  spine at the mouths, 120 um deep, and they and the mouth buffers crowd
  the east mouths: the overflow of P10's first route lies mostly in the
  spine at y 600 to 800 um (8,583) and 1,200 to 1,400 um (2,829), and on
  Metal2 and Metal4, so it is vertical. p9h, which left its strays where
  they were, routed with a quarter of that.

Next step
---------

The strays should be spread again by the placer, not dropped at the
mouths, and the update logic of the pair-product engine needs timing
weights that the fenced placement cannot give. Two tries at the first, on
copies of global_place.tcl, did not serve:

- p11 ran an incremental global placement with the fences in place after
  the strays were moved. It did nothing, and the database came out equal
  to P10's (1,439 nets split, placed -5.16 ns), so it was stopped in the
  tree::

     [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

- p12 unplaced the 2,984 strays instead and then ran the incremental pass,
  which diverged::

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

What is left to try is a placement of the strays by our own script (each
at the centre of its fan-in and fan-out in the spine) ahead of
legalization, or fences of a finite density over the channels.

Not run
-------

Global routing with repair, detailed routing, fill, the GDS and the full
sign-off run were not run on P10, since its first route overflows more than
P7's.
