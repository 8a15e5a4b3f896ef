R11: ECO round 6, sizing on the extraction and useful skew (E11 to E15)
======================================================================

Run record R10 left three items of sign-off run S4 on E10 open: setup at
slow (-0.126 ns at 3 endpoints), 4 strip input pins over the slew limit at
slow and 1 at fast, and 3 antenna nets. A probe of E10 had shown that the
resizer's own view of a routed database is optimistic, and that repeating
the repair with the extraction read again after each pass reached +0.044 ns
on the extraction.

This record covers a sixth ECO round, ``flow/eco_size.tcl``, run after
round 5 (E10) by ``make``, and the diode round after it. Runs E11 to E15
were made in the main build folder at six threads and ten for the router.
A new script was written for the round rather than changing
``flow/eco.tcl``: a change there reruns rounds 1 to 5 (about four and a
half hours), which did not fit in the session. The load, extraction,
snapshot, legalization and put-back sections of ``flow/eco_size.tcl`` are
copies of those in ``flow/eco.tcl``; folding them into one file is left
for the next full rerun of the rounds.

The round
---------

``flow/eco_size.tcl`` edits round 5's routed database on its own
extraction (the flow's SPEF, slow and fast):

- strip inputs over 0.9 of their slew limit (the kit's Liberty gives the
  strips' data, address and control inputs 0.5952 ns at slow and 0.38 ns
  at fast) get their driver sized up one drive a pass, in two passes; a
  driver already at buf_16 gets a buf_4 beside the strip pins. On E10: 69
  pins, 35 drivers sized, 3 buffers;
- setup repair by sizing (``repair_timing -sequence sizeup``, margin
  0.12 ns, no pin swaps, no buffers), with the extraction read again after
  each pass, until the extraction's view has 0.08 ns or two passes gain
  nothing;
- useful skew: an endpoint that sizing leaves under 0.08 ns gets up to
  three buf_1 cells between its leaf net and its clock pin, one at a time,
  while hold at every data pin of the flop (scan data included, both
  corners) has 0.1 ns before the cell and the paths that the flop launches
  keep 0.2 ns of setup; the stage stops if hold is under 0.05 ns after;
- hold repair with a 0.05 ns margin, legalization of the new and changed
  cells only, and the incremental global route from before the first new
  cell to after legalization;
- then one round of diodes (``flow/eco_diodes.tcl``) and the route of
  ``flow/eco_route.tcl``, as in rounds 2 to 5.

What did not work, in order
---------------------------

E11 (commit 11f8c83). The first version repaired setup with sizing and pin
swaps (``-sequence sizeup,swap``). Its loop read, per pass, the resizer's
view and then the extraction: +0.083 / -0.070, +0.062 / -0.037,
+0.101 / +0.008, +0.100 / +0.042 and +0.101 / +0.064 ns. The routed round
read -0.082 ns. The cause: a pin swap connects a net to another pin of its
cell, and the extraction read again no longer matches that pin's node
(STA-1651), so the net reads without its wire to that pin. On E11's worst
path (``u_acc_r2.dout[48]`` to ``u_pair_product.result_hop[63]``) the
swapped input of ``_218739_``, at the end of a 0.30 pF net, read 0.067 ns
in the loop and 0.208 ns once routed. Sizing alone (``-skip_pin_swap``)
read the same in the resizer's view as on the extraction, and stalled at
-0.086 ns: the path's ``_218742_`` is a nand3_1, which has no larger drive
in the kit, and drives 0.055 pF at 0.77 ns slew.

Buffering was tried on the edit stage alone (not routed, no run number).
With the detailed-routing parasitics source, the buffering move stops on
the routed database (RSZ-0074), as ``repair_design`` does in
``flow/eco.tcl``. With the placement source, one pass read +0.122 ns in the
resizer's view and -0.244 ns on the extraction, which counts the old wire
of a split net on top of the estimate of its new half. Neither view can
judge a buffer on a routed database, so the round does not buffer.

E12 is round 7 (diodes) on E11. E13 (commit f18becf) is the round with
sizing alone and useful skew, in which the incremental global route began
only at legalization, after the cells were made, as in ``flow/eco.tcl``.
The useful skew cells' clock-pin nets then had no guides and were routed
only in the route's pass for open nets, against the kept wire of their
leaf net over the clock pin. That pass went from 4 shorts (``net44795``
against ``clknet_leaf_515_clock_tap_spine_regs`` on Metal2) to 94
violations in 50 iterations and was stopped. E14 (commit 5e693cf) starts
the incremental route before the first new cell.

Runs
----

Figures are from the flow's extraction of each round's routed database
(``ecoN/reports/eco_timing.rpt``, ``eco_drv.rpt`` and ``eco_antennas.rpt``),
slow corner unless named.

=====  =====  ===========================================  ==============  ==============
run    round  edits                                        routed by       routing
                                                           pass            violations by
                                                                           pass
=====  =====  ===========================================  ==============  ==============
E11    6      35 drivers sized and 3 strip input buffers;  647, 109, 17    110, 1, 0
              12 cells sized and 49 pin swaps for setup
              in five passes; no hold buffer; 8 diodes on
              6 nets
E12    7      16 diodes on 11 nets                         126             0
E13    6      as E14, with the incremental route begun     682, 65, open   9, 0, open
              at legalization                              10              pass stopped
                                                                           at 94
E14    6      35 drivers sized and 3 strip input buffers;  733, 56         9, 0
              18 cells sized for setup in the first of
              three passes; 3 useful skew cells (2 at
              ``result_hop[63]``, 1 at
              ``result_overflow[1]``); no hold buffer; 26
              diodes on 10 nets
E15    7      26 diodes on 13 nets                         184             0
=====  =====  ===========================================  ==============  ==============

==========================  ==========  ==========  ==========  ==========  ==========
item                        E10         E11         E12         E14         E15
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS                   -0.126 ns   -0.082 ns   -0.083 ns   +0.093 ns   +0.022 ns
setup TNS                   -0.27 ns    -0.10 ns    -0.10 ns    0           0
hold WNS slow               +0.070 ns   +0.074 ns   +0.075 ns   +0.080 ns   +0.076 ns
hold WNS fast               +0.050 ns   +0.049 ns   +0.049 ns   +0.049 ns   +0.047 ns
slew pins (slow and fast)   5           2           2           0           0
capacitance pins            0           0           0           0           0
antenna nets                3           11          8           13          4
routing violations          0           0           0           0           0
==========================  ==========  ==========  ==========  ==========  ==========

E11's and E12's two slew pins are ``A_ADDR[7]`` of ``u_gs_a0_r1`` and
``u_gs_a1_r1`` at fast (0.43 ns against 0.38 ns), on a net whose driver,
``wire42742``, the round had sized from buf_8 to buf_16 with the pins at
0.347 ns; legalization moved the larger cell one row, and the net's new
route read 0.43 ns. On E15 no pin is over the slew or capacitance limit;
the nearest are ``u_gs_a0_r0.u_macro/A_DIN[25]`` at fast (0.37 ns against
0.38 ns) and the load of ``u_pwr_r1.dout[6]`` (0.59 pF against 0.60 pF).

Setup: E14's extraction read +0.093 ns after its route, against +0.074 ns
in the edit's view; E15's diode round then routed 184 nets again and read
+0.022 ns. In the edit's view the useful skew cells gave ``result_hop[63]``
0.168 ns of setup at slow (hold at its scan data pin from 0.198 to 0.121 ns
at fast) and ``result_overflow[1]`` 0.085 ns (hold 0.259 to 0.225 ns); the
paths that ``result_overflow[1]`` launches (to ``u_acc_r2.u_macro/A_DIN[54]``,
0.139 ns) stopped it at one cell. E14's edit stage found every dirty net
already without wires when it looked (0 nets to reroute, against 36 in
E11): with the incremental global route running while the cells change, the
router takes the wires of the nets that it routes again, and the first pass
routed 733 nets against E13's 682.

Wall time at six threads (ten for the router): E11 about 55 minutes, E12
15, E14 about 55 (edit stage 14), E15 13. E13 ran 75 minutes before it
was stopped.

Antennas
--------

Each round takes up and routes again the nets over and round its changed
cells, and about 2% of them come out over the antenna ratio (E14: 13 of
733; E11: 11 of 647); a round of diodes alone routes fewer nets and leaves
fewer (E15: 4 after 184; E12: 8 after 126). The count does not reach zero
while a round changes cells; two more diode rounds after E15 would be
needed at that rate, and were not run, for lack of time in the session.

Sign-off run S5
---------------

``make signoff SIGNOFF_ARGS=--record`` on E15's filled database, at
83a2164 (fill and stream-out remade for round 7's database). The verdict is
SIGNOFF OPEN (not signed off): 28 groups pass, and antenna fails on its
pending row. From the log::

   OPEN  antenna      0 of 1 items passed
           fail nets: 4 nets break an antenna rule: net43325 on Metal3 at u_acc_r0.dout[42]$_DFF_P_/SCD (ratio 281.40, at most 200.00), net18374 on Metal3 at fanout18374/A (ratio 223.95, at most 200.00), net42789 on Metal3 at u_gs_a1_r1.u_macro/A_DIN[24] (ratio 279.21, at most 200.00) and 1 more
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN solent_prd (not signed off): 28 passed; open: antenna; not applicable: frozen, rebuilt, levels, faults, record

============================  ======================  ======================
item                          S4 (E10)                S5 (E15)
============================  ======================  ======================
setup, slow                   -0.126 ns, 3 endpoints  +0.022 ns
setup TNS, slow               -0.27 ns                0
hold, slow / typical / fast   +0.070 / +0.067 /       +0.076 / +0.066 /
                              +0.050 ns               +0.047 ns
slew pins, slow / fast        4 / 1                   0 / 0
capacitance pins, slow        0                       0
antenna nets                  3                       4
routing, DRC, LVS             pass                    pass
power, IR drop (workload)     101.7 mW, 1.14%         101.7 mW, 1.14%
BIST power, IR drop           103.0 mW, 1.16%         103.0 mW, 1.16%
============================  ======================  ======================

The worst setup path at slow is ``u_pwr_r0.dout[10]`` to
``u_mbist.fail_mask[9]`` (+0.022 ns), the same figure as the flow's
extraction of E15. Hold is met in func and shift at every corner. The
flow's extraction of E15 named the same four antenna nets as sign-off
(``gs_dout[360]`` being the fourth).

The project's own checks on the final database pass in the same ``make
signoff``: utilization 56.7%; strip clock lead 0.83 to 0.92 ns at slow and
0.46 to 0.50 ns at fast; five TopMetal2 taps per rail; decap 4,830 pF
against 2,554 pF; every cell within 144.4 um of a spare group; nine scan
chains shift (10,999 scan flops); 20 control bits known after each minimum
reset. The register tree's spread at slow is 0.565 ns (mean 4.291 ns, max
4.632 ns), wider than after the tree (0.40 ns in C5) by the useful skew
cells; the spread has no limit, and sign-off's clock check passes (clock
slew 90 ps at typical).

Stray files
-----------

Round 6 left congestion report files with unreadable names in the
directory ``make`` ran from, as rounds 2 and 4 had (run record R10): one in
E11 and two in E13. They are written when legalization's incremental global route ends;
E14 names that route's report (``reports/eco_congestion_incremental.rpt``).
The files were deleted by hand.
