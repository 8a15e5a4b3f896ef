R4: open placement, routed
==========================

R3's fences cut the nets through the channel mouths, but cost 5 ns of setup
and a first global route that overflowed in the spine. R4 goes back to the
placement that routed in R1: the placer free over the whole core, timing-driven
and routability-driven, no nets split at the mouths. It keeps the register
tree's region taps of R2, so that no tree net crosses a strip.

Flow changes
------------

- ``global_place.tcl`` places without fences; the fenced placement of R3
  moved to ``place_fences.tcl`` and runs with ``PLACE_FENCES=1``.
- ``detail_place.tcl`` leaves nets whole; the mouth split of R2 moved to
  ``split_crossings.tcl`` and runs with ``SPLIT_CROSSINGS=1``.
- ``global_route.tcl`` routes at adjustments 0.3, 0.2, 0.1 and 0.1 on
  Metal2 to Metal5 and takes the non-default rules off the clock nets first.

Placement and tree (P13, C4)
----------------------------

==========================================  ==============  ==============
figure                                      slow            fast
==========================================  ==============  ==============
setup WNS after placement (ideal clocks)    +0.02 ns        not read
setup WNS / TNS after the tree and spares   -0.145 / -0.23  +2.135 / 0
hold WNS after the tree and spares          +0.118 ns       +0.027 ns
register insertion mean (spread)            3.037 (0.551)   1.497 (0.357)
strip clock lead                            0.65 to 0.75    0.45 to 0.48
==========================================  ==============  ==============

All on placement parasitics. The project's layout checks on the spares
database (``make check-utilization check-clock-tree check-spares check-taps
LAYOUT_DB=build/flow/spares.odb``) pass: utilization 55.8% (1,575,549 um2 of
cells and 987,090 um2 of macros over 4,594,328 um2), 109 spare groups with
every cell within 150 um of one, and five TopMetal2 taps per rail.

3,080 signal nets have pins in more than one region (spine or a channel).
About 1,000 of them leave each of the two middle channels, 500 to 740 each
of the others.

Global route
------------

The first pattern route, with no overflow passes, leaves about 37,000
overflow at either set of adjustments, nearly all of it in gcells of no
capacity over the strips (under 100 in the spine). That figure says which
nets cross a strip, not whether the design routes, and R3's comparison of
first routes was therefore a poor guide.

With overflow passes, on the spares database:

======================================  ==========  ===============================
adjustments Metal2, Metal3, Metal4/5    passes      result
======================================  ==========  ===============================
0.5, 0.35, 0.15, clock rules kept       50 + 50     not converged; the router then
                                                    took the rule off one clock net
                                                    and ran 50 passes again; stopped
0.5, 0.35, 0.15, clock rules off        15          3 overflow on Metal5 (west, y
                                                    600 to 800 um), 28.6% used
0.3, 0.2, 0.1, clock rules off          10          no overflow, 23.9% used
======================================  ==========  ===============================

The tool's line for the first::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_hop_scheduler.cell_sets\[3\].level_sets\[2\].state_clock

The stage now uses the third setting.

The stage's own run (G1) converged in 10 passes as well, and again after
repair (no overflow; Metal2 36%, Metal3 38%, Metal4 12%, Metal5 13% used).
On global-route parasitics:

==========================================  ===========  ===========
step of the stage (slow corner)             WNS          TNS
==========================================  ===========  ===========
after the tree, placement estimate (C4)     -0.145 ns    -0.23 ns
first route, before repair                  -2.207 ns    -164.4 ns
setup repair (sizing, 511 buffers)          -0.633 ns    -70.2 ns
372 chained rebuffer cells removed, sized   -0.941 ns    -84.9 ns
end of the stage, after the last route      -0.829 ns    -100.88 ns
==========================================  ===========  ===========

Hold at the end of the stage is +0.053 ns at slow and -0.026 ns at fast
(TNS -0.06 ns); the hold repair inside the stage found 300 endpoints and
ended at +0.018 ns before the last full route. The worst setup endpoints are
the pair-product engine's partial products (``u_pair_product.partial_low``).

Here, unlike at placement (P2), taking the rebuffer chains out cost 0.31 ns
of WNS. Antenna repair put in 3 diodes, and no violation was left.
