R10: ECO rounds on the routed database (E7 to E10)
==================================================

Run record R9 left three items of sign-off run S3 on E6 open: setup at slow
(-0.249 ns at 4 endpoints), 19 slew and 2 capacitance pins at slow, and 55
antenna nets. The flow's extraction of E6 read the same figures as
sign-off's, pin for pin, so the repair can be judged on the routed database
itself. Each miss was on a net that the ECO's route had taken up and routed
again, by area, after the repair's view (Steiner estimates for changed nets)
had put it under its limit.

This record covers the ECO rounds of commit 63b4125 (``flow/backend.mk``,
``flow/eco_diodes.tcl``) and runs E7 to E10, made by ``make`` in the main
build folder at six threads and ten for the router, on E6 as round 1. E9
and E10 were made at 63b4125. E7 and E8 were made from the working tree
just before it, whose rules for rounds 2 and 3 were written out one by one
with the same commands and scripts as the generated rules of 63b4125.

Rounds
------

Round 1 is the ECO of R9 (E6). After it:

- an even round runs ``flow/eco.tcl`` again, unchanged, in a folder of its
  own whose detailed route is the round before's routed database. The
  edits (clock sink buffers, driver sizing, strip input buffers, setup
  sizing and pin swaps with a 0.1 ns margin, hold buffers with 0.05 ns) now
  see the extracted parasitics of a routed database, not estimates;
- ``flow/eco_diodes.tcl`` then puts one round of diodes on the nets over
  the antenna ratio (checked on their routed wires), takes the wires of the
  nets that took one, and gives every net without guides the guides that it
  holds in the earliest database that has some (the global route stage's,
  kept in round 1's ``eco.odb``, or a later round's incremental route);
- ``flow/eco_route.tcl`` routes it as in R9: the kept wires within 0.5 um of
  every changed cell, diodes included, are taken up with their guides, then
  up to three passes and a pass for nets left open;
- an odd round after the first is the diodes and the route alone, on what
  the route before left over the ratio; with no net over it, it copies the
  database of the round before.

``ECO_ROUNDS ?= 5`` in ``make``; fill reads the last round's database.
Taking up the kept wires over the diodes before their route is what E6's
diode round lacked: it stalled at 28 routing violations with 117 diodes
under kept wires.

Runs
----

Figures are from the flow's extraction of each round's routed database
(``ecoN/reports/eco_timing.rpt``, ``eco_drv.rpt`` and ``eco_antennas.rpt``),
slow corner unless named.

=====  =====  ===========================================  ==============  ==============
run    round  edits                                        taken up,       routing
                                                           routed          violations by
                                                                           pass
=====  =====  ===========================================  ==============  ==============
E7     2      1 clock sink buffer, 12 drivers sized, 3     858, 991        50, 58, 0;
              strip input buffers, 8 cells sized and 12                    open pass 1 net
              pin swaps for setup, 15 hold buffers; 122
              diodes on 58 nets
E8     3      28 diodes on 22 nets                         201, 232        22, 4, 1
E9     4      6 drivers sized, 3 strip input buffers, 4    (not read),     6, 2, 0
              cells sized and 10 pin swaps for setup, 1    292
              hold buffer; 22 diodes on 14 nets
E10    5      6 diodes on 5 nets                           47, 61          0
=====  =====  ===========================================  ==============  ==============

==========================  ==========  ==========  ==========  ==========  ==========
item                        E6          E7          E8          E9          E10
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS                   -0.249 ns   -0.168 ns   -0.136 ns   -0.135 ns   -0.126 ns
setup TNS                   -0.73 ns    -0.33 ns    -0.29 ns    -0.28 ns    -0.27 ns
hold WNS slow               +0.082 ns   +0.076 ns   +0.072 ns   +0.070 ns   +0.070 ns
hold WNS fast               +0.045 ns   +0.049 ns   +0.049 ns   +0.050 ns   +0.050 ns
slew pins                   19          9           8           3           5
capacitance pins            2           0           2           0           0
antenna nets                55          22          10          5           3
routing violations          0           0           1           0           0
==========================  ==========  ==========  ==========  ==========  ==========

Wall time at six threads (ten for the router): E7 76 minutes, E8 54, E9 47,
E10 22. E8's third pass ended with one Metal5 short (``net39772`` against
``gs_dout[184]`` at (790.24, 504.74) um) after 60 stubborn-tile iterations;
``flow/eco_route.tcl`` writes its database after the third pass whatever
is left, so E8 carried it. E9's first pass reported it with the round's own
violations, its second pass took both nets up, and E9 ended with none.
That the route stage does not stop on a violation left after its last pass
is a weakness of the stage: here the next round mended it, and sign-off's
DRC would have failed it.

Antennas
--------

Each round's diodes mend the nets they go on, but the nets that its route
takes up round them and routes again break the ratio anew at about 3% to 4%
of the nets routed (E8: 8 new nets of 232 routed; E7: 16 new of 991). Of
E10's 3 nets, 2 are new and 1 (``gs_dout[226]``) was also over the ratio
after E9. The count falls by about half per round, so by that rate two or
three more rounds of diodes would be needed to reach none; the router does
not take the antenna rule into account.

Setup
-----

The repair's own view had every endpoint at +0.047 ns or better after its
sizing in E7 and at +0.101 ns or better in E9; the routed databases read
-0.168 ns and -0.135 ns. In E9 the gap stands also at endpoints whose
routed slack the round left as it was: ``u_pair_product.result_hop[63]``
reads -0.12 ns after E8 and after E9, and the repair counted it met.

A probe of E10, outside the flow, loaded its routed database with the
flow's SPEF, set up the global router as ``flow/eco.tcl`` does, ran
``repair_timing -setup -setup_margin 0.1`` and then read the same SPEF again
(slow corner, setup WNS):

=============================  =====================  =====================
step                           sequence sizeup        sequence sizeup,swap
=============================  =====================  =====================
start, on the SPEF             -0.126 ns              -0.126 ns
after pass 1, repair's view    +0.083 ns              +0.103 ns
pass 1, SPEF read again        -0.070 ns              -0.019 ns
pass 2, SPEF read again        -0.037 ns              -0.021 ns
pass 3, SPEF read again        +0.008 ns              +0.015 ns
pass 4, SPEF read again        +0.042 ns              +0.044 ns
=============================  =====================  =====================

So the repair's own view is optimistic by 0.12 to 0.15 ns on this database
before any route: the nets that a sizing or pin swap touches are estimated
again, not taken from the extraction, and that reads them short. With the
SPEF read again after each pass, four passes of sizing reach +0.04 ns on
the SPEF with no cell added. The probe does not legalize or route, so the
gain after the route is not known. That loop in ``flow/eco.tcl`` is the
next step; it changes the edits of every round, so all five rounds run
again; they were not run after S4. The worst path of E10,
``u_gs_a0_r1.dout[33]`` to ``u_group_combiner.write_word[0][15]``, starts
at a strip read register whose output drives 0.383 pF to seven loads
(1.10 ns).

Slew
----

The strip inputs over the limit after each round are not those of the
round before: each round's repair puts them under the limit on its view,
and the nets that its route takes up by area come out a few per cent longer.
E10's worst, ``u_pwr_r1.u_macro/A_BIST_ADDR[6]`` at 0.66 ns against 0.60 ns,
is a BIST address net; the other four are within 0.01 ns of the limit. A
margin in the repair (strip inputs over 0.9 of their limit) would need a
change to ``flow/eco.tcl``, which runs in every round.

Sign-off run S4
---------------

``make signoff SIGNOFF_ARGS=--record`` on E10's filled database, at
6f13fbf (fill and stream-out remade for the last round's database). The
verdict is SIGNOFF OPEN (not signed off): 26 groups pass, and antenna,
slack and electrical fail on their pending rows. From the log::

   OPEN  antenna      0 of 1 items passed
           fail nets: 3 nets break an antenna rule: net42624 on Metal4 at u_pwr_r1.u_macro/A_DIN[22] (ratio 309.80, at most 200.00), net43612 on Metal3 at u_pwr_r1.u_macro/A_ADDR[5] (ratio 247.47, at most 200.00), gs_dout[226] on Metal3 at u_gs_a0_r1.dout[35]$_DFF_P_/SCD (ratio 243.64, at most 200.00)
   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_pwr_r1.u_macro/A_BIST_ADDR[6] 0.6639 ns (at most 0.5952), u_gs_a1_r2.u_macro/A_DIN[62] 0.6003 ns (at most 0.5952)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_acc_r0.u_macro/A_DIN[48] 0.387 ns (at most 0.38)
           (and the same two in shift)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.12557 ns (at least 0), u_gs_a0_r1.dout[33]$_DFF_P_/Q to u_group_combiner.write_word[0][15]$_DFF_P_/D; 3 of 23929 endpoints miss, by 0.2748 ns in all
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN solent_prd (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

============================  ======================  ======================
item                          S3 (E6)                 S4 (E10)
============================  ======================  ======================
setup, slow                   -0.249 ns, 4 endpoints  -0.126 ns, 3 endpoints
setup TNS, slow               -0.73 ns                -0.27 ns
hold, slow / typical / fast   +0.082 / +0.072 /       +0.070 / +0.067 /
                              +0.045 ns               +0.050 ns
slew pins, slow / fast        19 / 4                  4 / 1
capacitance pins, slow        2                       0
antenna nets                  55                      3
routing, DRC, LVS             pass                    pass
power, IR drop (workload)     101.7 mW, 1.14%         101.7 mW, 1.14%
BIST power, IR drop           not recorded            103.0 mW, 1.16%
============================  ======================  ======================

Hold is met in func and shift at every corner (the worst hold paths are
the same in both modes). The project's own checks on the final database
pass in the same ``make signoff``: utilization 56.7%; strip clock lead
0.83 to 0.92 ns at slow and 0.46 to 0.50 ns at fast; five TopMetal2 taps
per rail; decap 4,831 pF against 2,554 pF; every cell within 144.4 um of a
spare group; nine scan chains shift; 20 control bits known after each
minimum reset. The flow's extraction of E10 read the same setup figure and
the same antenna nets as sign-off; it counted five slew pins at slow where
sign-off counts four at slow and one at fast.

Stray files
-----------

Rounds 2 and 4 each left a file with an unreadable name in the directory
``make`` ran from: a one-line congestion report of the global router
(``violation type: Vertical congestion`` on ``net40717``), written when
legalization's incremental global route ends with congestion in
``flow/eco.tcl``. The stage names its congestion report only for its full
global route, so the router appears to reuse a file name that is no longer
valid; the cause was not traced further. The files were deleted by hand.
