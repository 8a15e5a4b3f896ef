Solent-PRD integration notes
============================

``solent_prd`` is handed to the chip as one hard macro with its own clock
trees, power grid, decap and metal fill. The chip connects its ports at the
die edge, drives two clocks and two resets, and feeds the supply at ten
TopMetal2 taps. Everything below is what the chip needs from the block and
what it must give it. The views are built from the final database by
``make views`` (section Views).

The final database of run B4, release 1.1's, passed ``make signoff`` (run
S12, run record R16): SIGNOFF PASS, with timing met at every corner in both
modes (setup +0.086 ns at slow, hold +0.024 ns at fast), no antenna net as
sign-off reads the rule, and DRC and LVS clean. Sign-off reads each SRAM as
an abstract, though, and the antenna rule read with the SRAMs' own metal
and gates, with a diode counting only from the metal that joins it, was
not run on B4 (README, section Status). The layout is being made again with
a diode beside every SRAM pin (run B5, run record R17), and the views of B4
are not for tapeout until it is signed off. The README lists the open
items. Figures below are B4's and name the run that made them.

Interfaces
----------

Every port budget is the time left outside the block, counted from the clock
at the block's mean register arrival. The SDC names the register nearest that
mean as the reference pin of each input and output delay, so the chip must
balance the block's ``clk`` pin as a sink that already has the block's own
insertion delay behind it (section Clocks). The minimum external delay is
0 ns on every timed port, so the block takes no hold margin from the chip's
side.

.. list-table:: Interfaces in the functional mode
   :header-rows: 1

   * - interface
     - ports
     - direction
     - clock
     - timing at the port
     - load or driver assumed
   * - stream
     - ``s_axis_tvalid``, ``s_axis_tdata[31:0]``, ``s_axis_tuser[15:0]``
     - in
     - clk
     - 3.2 ns outside the block
     - sg13g2_buf_4
   * - stream ready
     - ``s_axis_tready``
     - out
     - clk
     - 3.2 ns outside the block
     - 10 fF
   * - report
     - ``rpt_valid``, ``rpt_data[63:0]``
     - out
     - clk
     - 3.6 ns outside the block
     - 30 fF
   * - report ready
     - ``rpt_ready``
     - in
     - clk
     - 3.6 ns outside the block
     - sg13g2_buf_4
   * - register ring
     - ``ring_rx_data[7:0]``, ``ring_rx_frame``
     - in
     - ring_clk
     - 16 ns outside the block
     - sg13g2_buf_4
   * - register ring
     - ``ring_tx_data[7:0]``, ``ring_tx_frame``
     - out
     - ring_clk
     - 16 ns outside the block
     - 10 fF
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - inside the block, assertion reaches the synchronizers within
       7.14 ns of the pin, with no hold check
     - sg13g2_buf_4
   * - scan data
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - none in this mode
     - inside the block, bounded to 7.14 ns like asynchronous pins, with no
       hold check
     - sg13g2_buf_4, 10 fF
   * - test controls
     - ``scan_en``, ``test_mode``
     - in
     - static
     - held at 0
     - sg13g2_buf_4

The protocols at these ports, with the outcome wherever two requests meet,
are given in the interface note (Solent-PRD interface). ``s_axis_tdata[15:12]``,
``s_axis_tdata[31:28]`` and ``s_axis_tuser[4]`` are not read, and
``rpt_data[9:0]`` is always 0, so the timing models have no arcs on them.

Pins
----

The table below is generated from the final database by ``make
pin-table`` (run D2). Every port lies on the open band across the north of
the core, with the stream pins at its west end, the report pins at its east
end, and clocks, resets, ring and test pins on the north edge over the
spine. The generated
table is the reference, and ``make check-views`` fails when it no longer
matches the database.

.. include:: integration_pins.rst

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - relation
   * - clk
     - 7.14 ns (140 MHz)
     - 50 ns
     - core clock
   * - ring_clk
     - 40 ns (25 MHz)
     - 50 ns
     - asynchronous to clk, crossed inside the block by a request and
       acknowledge handshake

``ring_clk`` may stop between frames.

Both clocks have their trees inside the block. The insertion delay from the
clock pin to the registers is given below from the tree stage's report of
run B4 (B4c, placement parasitics, spare cells in), and on the routed
parasitics of the final database (``make check-clock-tree`` in S12's ``make
signoff``, on the fill stage's SPEF of each corner, run record R16), whose
means equal sign-off's clock arrival in S12.

.. list-table:: Register insertion delay
   :header-rows: 1

   * - clock
     - corner
     - mean
     - min to max
     - run
   * - clk
     - slow
     - 3.589 ns
     - 3.364 to 3.733 ns
     - B4c
   * - clk
     - fast
     - 1.508 ns
     - 1.396 to 1.592 ns
     - B4c
   * - ring_clk
     - slow
     - 0.399 ns
     - 0.397 to 0.401 ns
     - B4c
   * - ring_clk
     - fast
     - 0.161 ns
     - 0.160 to 0.162 ns
     - B4c
   * - clk
     - slow, routed
     - 3.595 ns
     - 3.351 to 3.792 ns
     - S12
   * - clk
     - typical, routed
     - 2.278 ns
     - not computed
     - S12
   * - clk
     - fast, routed
     - 1.555 ns
     - 1.434 to 1.643 ns
     - S12
   * - ring_clk
     - slow, routed
     - 0.376 ns
     - 0.374 to 0.379 ns
     - S12
   * - ring_clk
     - typical, routed
     - 0.234 ns
     - not computed
     - S12
   * - ring_clk
     - fast, routed
     - 0.155 ns
     - 0.153 to 0.157 ns
     - S12

These insertion delays are timed, as sign-off times them, with the
``sg13g2_buf_4`` of the SDC driving each clock pin. On release 1.0's
clock tree stage ``clk``'s pin carried 0.25 pF, most of it 1.1 mm of wire
from the pin to the register tree's root buffer near the core's middle, so
that driver accounted for about 0.40 ns of ``clk``'s insertion at slow and
0.12 ns at fast; ``ring_clk``'s pin carried 0.06 pF, and its driver 0.14
and 0.04 ns (run V2 of run record R14). B4 has the same floorplan and tree
settings, and these were not measured on it. With its own driver the chip
takes those off and adds its driver's delay into that load.

The twelve SRAM strips take ``clk`` from a small tree of their own that runs
ahead of the register tree, so that their input hold is met. In C5 the
strips' clock pins are 0.954 to 1.041 ns ahead of the register mean at slow
and 0.492 to 0.532 ns ahead at fast (B4c); on the final database's routed
parasitics (S12), 1.035 to 1.186 ns at slow and 0.553 to 0.611 ns at fast. This is set inside the block and needs
nothing from the chip.

The chip's clock tree should treat ``clk`` and ``ring_clk`` of the block as
sinks with the insertion delay of the timing models (their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at each corner), so
that the registers on the other side of each interface are balanced with the
block's registers. The models must be timed with propagated clocks. With
ideal clocks the timer takes the model's clock tree delay back out, and the
port figures then refer to the block's registers rather than to its pins.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - assertion
     - minimum low time
     - release
     - after release
   * - ``rst_n``
     - asynchronous
     - 4 clk cycles, with clk running
     - through a two-stage synchronizer on clk
     - ``s_axis_tready`` rises within 4 clk cycles and the first beat is
       taken normally
   * - ``ring_rst_n``
     - asynchronous
     - 3 ring_clk cycles, with ring_clk running
     - through a two-stage synchronizer on ring_clk
     - a frame may start on the third rising ring_clk edge

Each reset can be asserted alone. ``rst_n`` clears everything on clk except
the core half of the ring handshake, and the ring keeps forwarding frames
while the core is in reset (accesses get status ERROR). ``ring_rst_n``
clears the ring node and the core half of the handshake, and the stream and
reports go on. A configuration written before ``rst_n`` is lost, since every
register resets to 0. In ``test_mode`` both synchronizers pass the reset pins
straight through, so the tester controls reset directly.

Supply
------

There is no ring. VDD and VSS each enter at five taps on TopMetal2, one in
each quarter of the core and one at its centre (coordinates in the supply
tap table above). Each tap is a 10 um piece of one of the block's own
TopMetal2 straps, over the strap's full width. Inside the block the grid is
Metal1 rails, TopMetal1 straps 2.2 um wide and TopMetal2 straps 8 um wide,
each at a pitch of 75.6 um for each rail, and Metal5 straps over the
strips.

The requirement allows a static drop of 2% per rail at 1.25 times the peak
workload's power, and in a chip of two levels the two drops add. The block's
locked sign-off limit is 1.6% at the peak workload's own power, which is the
whole 2% at 1.25 times and leaves the chip nothing.

We take the power of each run over a window that the testbench marks with
its own figures, and not over the whole run, which also holds configuration,
resets and streaming without a search:

- The search workload (``+test=workload``) is measured from the clk edge
  that takes the last beat of the measured occasion to the edge that takes
  the last search-end word of its search, while the next occasion is
  offered (``search_start_ns`` to ``search_end_ns``).
- BIST (``+test=bist``) is measured over the first BIST of the run, from
  the clk edge at which ``s_axis_tready`` falls to the edge at which it
  rises again, which is the three passes with one cycle either side
  (``bist_start_ns`` to ``bist_end_ns``).

The larger of the two powers sets the peak supply current, the drop at 1.25
times and the decap rule (``make check-decap``). The block's drop, with ideal
supply at the taps:

.. list-table:: Static drop of the block
   :header-rows: 1

   * - case
     - power
     - drop
     - run
   * - search workload, measured search
     - 111.69 mW
     - 0.62% VDD, 0.57% VSS (7.46 mV)
     - S12
   * - BIST, three passes
     - 165.16 mW
     - 0.67% VDD, 0.68% VSS (8.11 mV)
     - S12
   * - the larger, at 1.25 times and scaled linearly
     - 206.45 mW
     - 0.85% (10.1 mV)
     - S12

BIST draws the more, 80.33 mW of it in the macros, which it runs four at a
time. At 1.25 times its power the block takes 0.85%
of the chip's 2%, which leaves 1.15% (13.8 mV) to the chip's grid between
its supply and the taps. The peak supply current of the block is BIST's
power at 1.2 V, 137.6 mA, and 172 mA at 1.25 times. Shared evenly, each of
the five taps of a rail carries 27.5 mA (34.4 mA at 1.25 times). The real
split depends on the chip's grid and has not been computed. The decap rule
at 137.6 mA asks for 4,095 pF, and the block places 4,491 pF
(``make check-decap``).

Routing over the block
----------------------

Signals inside the block use Metal2 to Metal5, with Metal1 for the cell rails
and TopMetal1 and TopMetal2 for the grid. Metal fill covers every layer from
Metal1 to TopMetal2. The abstract therefore obstructs all seven layers over
the whole block, leaving open only a strip along the south edge below the
block's lowest shape.

- The chip routes no signal over the block, on any layer.
- Signal pins are reached from outside the outline on their own layer.
- The chip's supply reaches each tap on TopMetal2 along the track of the
  block's strap that carries it. A TopMetal2 wire on any other track over the
  block would meet fill or a strap of the other rail.

Scan and test modes
-------------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - func
     - 0
     - 0
     - clk 7.14 ns, ring_clk 40 ns
     - synchronized inside the block
   * - shift
     - 1
     - 1
     - both 50 ns (20 MHz)
     - held inactive (high) by the tester

Every flip-flop is a scan flip-flop on one of nine chains, and every clock
gate (sg13g2_slgcp_1) passes the clock when ``scan_en`` is high. Chain *n*
runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode the scan ports
have a budget of 10 ns outside the block on the chain's clock, and the
functional ports are bounded to one shift period with no hold check.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - run
   * - 0 to 7
     - clk
     - 1,368 or 1,369 each
     - D2 (run record R7), ``make check-scan``
   * - 8
     - ring_clk
     - 51
     - D2 (run record R7), ``make check-scan``

Chains are stitched by location after placement, so the lengths of chains 0
to 7 can change by a few flip-flops with each layout. Only the two modes in
the table are constrained. Capture with ``test_mode`` high and ``scan_en``
low is not timed as a mode of its own.

Memory BIST
-----------

The twelve SRAM strips are tested by March C- through their BIST ports, run
from a register write over the register ring. The ring carries seven-byte
frames, and the block takes a frame when the hop count in byte B0 reaches 0,
so the chip's ring master addresses it by its position on the ring. The
registers used are global ones (reg 15):

.. list-table:: BIST registers
   :header-rows: 1

   * - address
     - register
     - use
   * - 0x0F
     - BIST_CTRL
     - write bit 0 = 1 to start. Read bit 0 running, bit 1 done, bit 2
       fail, bit 3 refused
   * - 0x2F
     - BIST_FAIL_LO
     - fail flags of macros 7 to 0
   * - 0x3F
     - BIST_FAIL_HI
     - bits 3:0, fail flags of macros 11 to 8

The procedure is as follows.

1. Stop the stream after an occasion's last group and let the reports
   drain, so that no occasion is running (CELL_STATE reads 0 in every cell),
   no search job is queued and no pair is in the pipeline.
2. Write 0x01 to BIST_CTRL and read BIST_CTRL back. If bit 3 (refused) is
   set, the block was still busy and nothing started. Wait and write again;
   bit 3 clears at the next accepted start.
3. Poll BIST_CTRL until bit 1 (done) is set. The test runs in three passes
   of four macros, 2,560 clk cycles each, so it takes about 7,700 clk
   cycles (55 us at 140 MHz). One ring access takes about six ring_clk
   cycles.
4. Bit 2 set means a macro failed. BIST_FAIL_LO and BIST_FAIL_HI give which:
   macros 0 to 5 are the group-sum banks (antenna x 3 + range), 6 to 8 the
   hop banks and 9 to 11 the power banks.
5. Start a fresh occasion. Memory contents are undefined after BIST.

While BIST runs, ``s_axis_tready`` is low from one cycle before the first
macro's BIST enable rises to one cycle after the last falls, and beats
offered then are not taken. BIST's power over its passes, against the
search workload's over the measured search, is 165.16 against 111.69 mW
(section Supply).

Views
-----

``make views`` builds the views in ``$(FLOW_DIR)/views`` from the final
database (``VIEWS_DB``, by default ``$(FLOW_DIR)/final.odb``) and the files
that the flow writes beside it. ``make check-views`` reads each back, and
``make check-views-bad`` shows that the SDC check fails on a planted port
name that the block lacks, and ``make views-model-bad`` that the model
writer fails on driving cells left in its constraints. The views are build products and are not
committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - made from
     - read back by ``make check-views``
   * - layout
     - ``solent_prd.gds``
     - copy of ``final.gds``, streamed from the final DEF with the kit's
       cell and SRAM layouts
     - one top cell, every placed cell has layout, all within the LEF
       outline
   * - abstract
     - ``solent_prd.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - every netlist port a pin on one edge, VDD and VSS with USE POWER and
       GROUND and five TopMetal2 taps each, Metal1 to Metal5 obstructed
   * - timing models
     - ``solent_prd_slow_1p08V_125C.lib``, ``solent_prd_typ_1p20V_25C.lib``,
       ``solent_prd_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one corner a run, on that corner's libraries
       and routed SPEF with the functional SDC less its driving cells;
       supply pins written as pg_pin at the corner's voltage
     - read with the abstract into a wrapper around ``solent_prd``; every
       interface timed through the model at every corner
   * - netlist
     - ``solent_prd.v``
     - ``write_verilog``, fill and decap left out
     - links with the kit's libraries with no warning
   * - netlist with supply pins
     - ``solent_prd_pg.v``
     - ``write_verilog -include_pwr_gnd``, every cell
     - every supply pin tied to its rail, the same logic cells as
       ``solent_prd.v``
   * - parasitics
     - ``solent_prd_slow_1p08V_125C.spef``, ``solent_prd_typ_1p20V_25C.spef``,
       ``solent_prd_fast_1p32V_m40C.spef``
     - the fill stage's extraction with the kit's nominal rules (typical),
       and the same with capacitance 12% higher (slow) and 12% lower (fast)
     - reads on the netlist with no warning, every driver with a load
       annotated
   * - constraints
     - ``solent_prd_func.sdc``, ``solent_prd_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read on the routed database at
       slow and fast, so the reference register of each port budget is
       written out and no project procedure is needed
     - reads on the netlist with no warning

The timing models hold only the paths at the ports. They carry the block's
own clock insertion, so a chip timer must propagate clocks through them.
They assume no driver on any pin: the chip's own cells drive them, and
S12's models are written that way. The models of release 1.0 (run S9) were
written with the SDC's ``sg13g2_buf_4`` driving every input, and so count
that cell into the clock tree delay and every clock-to-output arc: at the
clock tree stage, 0.40 ns on ``clk`` at slow and 0.12 ns at fast, 0.14 and
0.04 ns on ``ring_clk`` (run V2 of run record R14). Take the models of
S12's build instead.
