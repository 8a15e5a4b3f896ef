R6: repair on routed parasitics
===============================

R5 left setup at -2.493 ns on sign-off's parasitics while the flow's own
extraction read +1.300 ns. This record explains the gap, adds an ECO stage on
the routed database that works from extracted parasitics, and gives the new
metal fill. E1 is the ECO stage's first run on the routed database of R5.

The flow's extraction carried no wire load
------------------------------------------

After ``extract_parasitics`` with two corners defined, the timer saw pin
capacitance only. On the worst net of S1 (``_079544_``, into
``u_lane[0].u_timing_lane.small_sum[20]``)::

   Pin capacitance: 0.003-0.003
   Wire capacitance: 0.000

Sign-off's SPEF gives the same net 373 fF. Every routed figure of the flow's
own reports before this record (detail route and fill, and the hold figures
of finding DR-11 in R5) is therefore withdrawn. The parasitics now go
through a SPEF, read once per corner, with capacitance 12% high at slow and
12% low at fast, as in sign-off's SPEF headers (``flow/parasitics.tcl``). On
the routed database of R5 this reads setup -2.493 ns (TNS -584.63 ns) at
slow and hold -0.038 ns (TNS -0.14 ns) at fast, the figures of S1.

Why the long nets are slow
--------------------------

Net ``_079544_`` has its two pins 417 um apart, on either side of a strip.
The router takes it north over the strip on Metal5, 634 um west into the
spine, south on Metal4 and back east, 1,585 um in all, and a
``sg13g2_xnor2_1`` drives it in 3.5 ns. ``scripts/route_detours.py`` on S1's
DEF counts 6,114 mm of signal wire, of which 571 mm lies beyond 1.2 times
each net's pin box plus 20 um. 778 nets exceed that bound by 200 um, 436 by
500 um and 128 by 1 mm. This is design review finding L-1: with the strips
blocking Metal1 to Metal4 and Metal5 running east-west, every north-south
crossing goes through the spine.

The ECO stage
-------------

``flow/eco.tcl`` works on ``detail_route.odb`` and ``flow/eco_route.tcl``
routes the result. In order:

- parasitics from the routed wires as above, fillers and decap removed, and
  the layers and adjustments of the global route stage set again;
- the pair clock's root buffer, at a fanout of 16, split into two buffers;
- 95 spare flops more than 80 um from their leaf buffer moved behind a
  ``sg13g2_buf_8`` of their own beside it;
- 1,979 nets over 120 fF at slow given a ``sg13g2_buf_8`` beside their
  driver, which then carries the detour;
- repair_design (76 buffers, 57 cells resized), setup repair (335 cells
  upsized, 223 pin swaps) and hold repair at a margin of 0.05 ns (104
  buffers);
- legalization of the new and resized cells with the rest locked, the
  wires of every net whose pins changed or moved destroyed (3,335 nets),
  the incremental global route, antenna diodes while the rows are still
  free (490 inserted for 266 violations on the global route's view), decap and fill again, and the detailed route.

The resizer read wire-load models for nets that it had made (EST-0027), and
setup repair could not buffer (RSZ-0075), so its own slack figures do not
count; only the extraction after routing does.

Four attempts stopped before the stage ran through, each on the router's
input:

- the first global route of the edits ran without the stage's layers and
  adjustments and left congested guides, and the router stopped with
  ``[ERROR DRT-0352] Input route guides are congested``;
- with the layers set, the antenna repair still rerouted its nets without
  ``-allow_congestion``, which marks their guides congested, and the router
  stopped the same way;
- with that flag, the router stopped on the strip pins' nets with
  ``[ERROR DRT-1010] Unsupported non-orthogonal wire``. Extraction in the
  same session had rewritten the router's patches as diagonal segments (the
  detail route stage already extracts only after writing its database). The
  stage now extracts in a child process on the routed database;
- one run with the antenna repair ahead of the search for nets to reroute
  inserted 4,065 diodes on the global route's view and found no wire to
  destroy, and was stopped. The repair comes after the incremental global
  route again.

Result of E1
------------

The edits came to 2,616 cells new, resized or moved and 3,335 nets to
reroute. The incremental global route ended with congestion::

   [WARNING GRT-0115] Global routing finished with congestion.

The incremental detailed route then stopped on five pins without an access
point (``[ERROR DRT-1231] Pin _178288_/Y does not have access point`` and
four more, none on a net that the edits touched), and the stage routed every
net again from its guides. That route did not converge:

=========  ===============  ===============
iteration  E1 violations    R5 violations
=========  ===============  ===============
0          79,210           46,730
1          22,647           19,049
2          20,717           17,347
3          6,404            777
4          5,790            80
5          5,611            15
6          5,464            1
7          5,345            1
8          5,256            0
9          5,233
10         5,167
11         5,102
=========  ===============  ===============

The report after iteration 10 holds 4,615 shorts, 4,611 of them on
Metal4, 514 spacing violations (mostly Metal5 and Metal4 at strip edges) and
38 on Via4. The shorts lie in the channels between the strip pairs, in both
columns (x under 750 um and over 2,000 um, y near 500 and 1,000 um), where
the strips' pins and the new buffers meet. E1 was stopped after iteration
11, so it has no routed database, no extraction and no timing figure. The
resizer's own figures (setup -2.396 ns after sizing, hold +0.050 ns) rest on
wire-load models for the new nets and say nothing about the result.

What is left open
-----------------

- The stage stays in the flow behind ``ECO=1`` and is off by default, so
  ``make`` builds the fill on the detailed route as before, now with the
  project's fill rules.
- The incremental global route's congestion map was not read. The shorts
  sit in the channels, so the likely causes are the long-net buffers and
  diodes placed there beside their drivers, and the wires that the full
  reroute from old guides had to fit around them.
- The long-net buffer only moves the detour behind a stronger driver. The
  detours themselves come from placement across the strips (finding L-1).
- The global route stage's own estimate read -0.83 ns where the extraction
  reads -2.49 ns, so the repair at global route aims short. One net shows
  why: ``_079544_`` has about 1,100 um of Metal5 and 480 um of Metal4, which
  the platform's layer values (0.086 and 0.166 fF/um) put at 175 fF, while
  the extraction gives 333 fF at nominal. The layer values were not yet
  fitted to the extraction over the whole design.

Metal fill
----------

S1 failed the kit's density rules on Metal2 to Metal4 only. The low windows
lie in the cell area between the two strip columns, where the platform's
fill (one 5 x 2 um shape, 1.2 um apart and 1.0 um from wires) found little
room between the short wires, and added about 1%. The project's
``flow/fill.json`` takes shapes from 5 x 2 um down to 1 x 1 um, the kit's
minimum fill width, at 0.5 um from wires and from each other on Metal2 and
Metal3 (the kit asks for 0.42 um) and 1.0 um apart on Metal4, which keeps
open areas under the maximum densities (72.7% against 75% per window on
Metal2 and Metal3, 55.6% against 60% global on Metal4). The kit's density
deck on S1's routing with this fill:

==========  =================  =================  =======================
layer       global before      global after       lowest window after
==========  =================  =================  =======================
Metal2      24.36%             37.33%             27.59%
Metal3      28.69%             39.13%             29.78%
Metal4      34.24%             44.01%             39.09%
==========  =================  =================  =======================

The window figures are the project's own sums of fill and wire area per
800 um window, which reproduce the deck's global figures and S1's failing
windows. The kit's filler rules (MFil.a2, MFil.c) passed on the whole GDS,
and the full deck ran on two windows of 150 um only. The coupling from fill
0.5 um from the wires has not been studied.

Register names
--------------

The RTL check of S1 failed on names, not on logic. Synthesis merged the
peak stage's fixed-index register arrays into wide rows (``list_k`` into two
32-bit words, so that ``list_k[0][8]`` holds the RTL's ``list_k[1][0]``) and
recoded ``search_control.next_block`` one-hot. The check then paired the
wrong registers. Mapping the arrays to word registers ahead of synthesis
(``memory_collect`` and ``memory_map``) and ``-nofsm`` give a netlist in
which every register bit has its RTL name, 10,999 flops against 11,001 and
1.0% less area. That change needs the whole flow again from synthesis and is
not yet made.
