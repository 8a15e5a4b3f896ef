R5: first full sign-off run
===========================

S1 is ``signoff run signoff/solent_prd.toml -j 10`` on the routed, filled
database of R4's flow (placement P13, tree C4, global route G1), with the
GDS streamed from it. Beside it ran ``signoff run signoff/solent_prd_bist.toml
--only power,ir`` for the BIST run's power.

Detailed routing and fill
-------------------------

The router ended its first pass with no violation after 42 minutes on 10
threads (46,730 after iteration 0, 19,049 after iteration 1). check_antennas
then found 62 nets over the ratio. Three rounds of jumper repair, each with
another pass of the router (about 9 minutes each), left all 62, since the
rows were already full of decap and no diode could be placed.

The first sign-off attempt stopped in every netlist check::

   ERROR: Cannot add cell `\clock_tap_east_0' because a signal with the same name was already created

The tree stage names the net of each region tap, macro clock buffer and
buffer chain after its instance, which a Verilog netlist cannot hold. The
fill stage now renames such nets with a ``_net`` suffix (376 nets) before
the database and DEF are written, and the run was made again. Names carry no
geometry, so the layout is the same.

Flow's own extraction
---------------------

On the routed database, the flow's extraction (the kit's nominal rules)
and two corners read setup +1.300 ns at slow and +2.553 ns at fast, and hold
-0.426 ns at slow (TNS -31.2 ns) and -0.186 ns at fast (TNS -27.2 ns). The
worst hold path runs from ``u_mbist.bist_data`` into
``u_gs_a0_r0.u_macro/A_BIST_DIN[36]``: the BIST registers sit behind their
clock gate at 1.65 ns, against about 3.0 ns for the rest, and the strip's
BIST inputs need 1.0 ns of hold at slow. 602 hold buffers are in the
design, 95 of them on the way into strip pins (finding DR-11).

These figures are withdrawn. That extraction left the timer without wire
capacitance, as run record R6 shows, so they rest on pin loads alone.

Sign-off run S1
---------------

The checks in the order they ended, with the failing items' figures (the
tool's report is ``build/signoff/solent_prd/report.json``, not committed):

===========  ======  =====================================================
check        result  figures
===========  ======  =====================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2
bench        PASS    14 of 14
placement    PASS    3 of 3
structure    FAIL    4 of 6: rpt_data[9:0] constant, s_axis_tdata[15:12],
                     [31:28] and s_axis_tuser[4] unread, none listed
antenna      FAIL    62 nets, worst ratio 533.2 against 200 on Metal4 at
                     u_gs_a1_r2.u_macro/A_DIN[63]
crossings    FAIL    7 of 8: the reset's shift-mode entry matched nothing
coverage     PASS    6 of 6
equiv        PASS    6 of 6
grid         PASS    7 of 7
parasitics   PASS    3 of 3
electrical   FAIL    1 of 19: at slow 330 pins over the slew limit (5.00 ns
                     against 2.507), 210 over the capacitance limit (487 fF
                     against 300), one clock buffer with a fanout of 16
slack        FAIL    33 of 36: setup -2.493 ns at slow (1,414 of 23,932
                     endpoints, TNS -584.6 ns); hold -0.038 ns at fast in
                     func and shift (14 endpoints)
corners      PASS    12 of 12
constrained  PASS    19 of 19
clocks       FAIL    14 of 16: clock slew 276.9 ps against 150 at typical,
                     7 spare-flop clock pins
exceptions   PASS    3 of 3
sdc          PASS    21 of 21
macros       PASS    11 of 11
gatesim      PASS    20 of 20
power        PASS    4 of 4
mutants      PASS    2 of 2
lvs          PASS    11 of 11 (the strips are the kit's black boxes)
ir           PASS    2 of 2
rtl          FAIL    5 of 6: 221 of 11,151 registers' next states differ
                     from the RTL, 40 registers without a partner
routing      PASS    6 of 6
drc          FAIL    3 of 8: only density rules, global Metal2, Metal3 and
                     Metal4 density under 35% (M2.j, M3.j, M4.j), Metal2
                     and Metal3 coverage under 25% in 17 and 4 windows of
                     800 x 800 um (M2Fil.h, M3Fil.h); 3,947 s
goals        PASS    1 of 1 (report cycles 64,679 against 70,000)
record       ERROR   runs/signoff.csv has no row; the run was not made with
                     --record
levels       N/A     no hardened block
faults       N/A     none listed
===========  ======  =====================================================

Verdict: ``SIGNOFF FAIL solent_prd (not signed off): 21 passed; failed:
rtl, structure, crossings, antenna, drc, slack, clocks, electrical,
record``. Figures: die 4.6896 mm2, core 4.5943 mm2, cells 1.6056 mm2, wire
6.117 m, power 97.201 mW, setup slack -2.4934 ns, hold slack -0.037678 ns.

The BIST configuration's power run gave 97.1 mW (clock 44.0 mW, macros
15.5 mW) and a static drop of 1.06% (12.7 mV).

What followed
-------------

- Structure and crossings. The zero bits of the report words and the
  stream's ignored and reserved fields are what the specification gives
  (sections Report word and Stream fields), and are now listed under
  ``[[allow]]``. The shift mode is not searched for crossings, so the
  reset's entry for it is dropped. A partial run on the same layout
  (``--only structure,crossings``) then passed 7 of 7 items in each. A full
  run has not yet been made with the new configuration.
- Every other failing item stands in ``signoff/pending`` with its figure.

The project's own checks on the final database
----------------------------------------------

``make check-scan check-reset check-utilization check-clock-tree check-taps
check-spares`` passed: all nine chains shift through (8 on clk of 1,368 or
1,369 flops, 51 on ring_clk), 20 control bits are known after each minimum
reset, utilization is 56.4% (1,605,592 um2 of cells and 987,090 um2 of
macros), the strips lead the registers by 0.65 to 0.75 ns at slow, five
taps per rail, and every cell lies within 150 um of one of 109 spare groups.
The clock figures use the placement estimate, not extracted parasitics.
``make check-decap`` on S1's reports passed: 146,612 decap cells give
5,419 pF against the 2,410 pF that the bypass rule of Digital Systems
Engineering (Dally and Poulton), section 5.3.5, asks for at a peak of
81.0 mA (the larger of the workload's 97.2 mW and the BIST run's 97.1 mW).
