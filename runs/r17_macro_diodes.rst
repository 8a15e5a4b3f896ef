R17: diodes at the SRAM pins, and the antenna rule read on the GDS
================================================================

Sign-off's antenna group and the flow's ``check_antennas`` read each SRAM
as its LEF abstract: its input pins carry a gate area, but neither the
macro's own wire nor the gates behind it join the sums of a net that
crosses its edge. The kit's antenna deck reads the whole GDS, macros
included, but marks a gate as protected when a diode of more than 0.16 um2
lies anywhere on its net, so a net whose only diode or driver is joined by
a higher metal passes, although the lower metals were etched while the
gate had none. Read with the macros' metal and gates, and with a diode
counting only from the metal that joins it, nets into SRAM inputs can break
the ratio of 200 while both pass. B4's GDS, release 1.1's, was not kept on
this machine, and that reading was not run on it here.

This record covers the two checks added for that reading, the flow's new
diode stage, and B5, the layout made again with it.

The strict check
----------------

``scripts/antenna_gds.py`` makes the strict deck at run time from the kit's
``antenna.drc`` by three edits, each of which must apply exactly once:

- the net-wide diode flag is set to 0, so every gate is judged against the
  ratio without a diode (Ant.b, 200; Ant.d, 20 for vias);
- each layer's evaluation takes the diode layer along, and a layer's ratio
  is 0 where a diode of more than 0.16 um2 is joined to the gate by that
  layer and those below it, and counts in full where it is not.

The deck's cumulative ratio on a metal is the sum of the per-layer ratios
from Metal1 up, which the script adds up again from the values that the
deck attaches to each gate. A gate over 220 fails; one between 200 and 220
is listed as standing. Any item of another category fails.

On three small layouts that ``scripts/antenna_test_gds.py`` makes from the
kit's sg13g2_inv_1 and sg13g2_antennanp (``make check-antenna-gds-bad``, in
``make test``), with the input joined to a 60 x 60 um Metal1 plate:

================  =======================================================
layout            result
================  =======================================================
no diode          FAIL, 2 gates at 14,891.2 on Metal1
diode on Metal1   PASS
diode on Metal2   FAIL, 2 gates at 14,891.2 on Metal1 (the kit's own deck
                  passes this layout: 0 items)
================  =======================================================

The diode stage
---------------

``flow/macro_diodes.tcl`` runs between the clock tree and global routing.
It puts an sg13g2_antennanp beside each of the 3,000 SRAM inputs that have
a signal net, at the pin's x just outside the halo of 6 um, and beside each
of the 672 gate inputs that SRAM outputs drive, then legalizes them with
every other cell locked. Each diode names its pin in the property
``macro_diode_pin`` (``flow/macro_diodes_lib.tcl``).

The diodes' pins and wire slowed the BIST data and mask nets, which reach
every strip: slow setup went from +0.008 ns after the tree to -0.453 ns
(``u_mbist.bist_data`` to ``u_gs_a0_r1`` ``A_BIST_DIN[0]``, through a
string of buf_1 from placement). Sizing alone, as after the tree, took it
to -0.010 ns (TNS -0.15 ns).

The first global route of B5 then left 64 pins without a diode within
40 um: its repairs had put buffers in front of some SRAM pins and split the
BIST data nets anew, so that diodes stood on other nets than their pins.
``scripts/check_macro_diodes.tcl`` (in ``make check-layout``) found them.
The global route stage, and the edit step of each ECO round, now run an
update after their repairs: a diode whose pin moved to another net follows
it, one left over 40 um from its pin goes back beside it, and a new gate on
an SRAM output gets its own. With it, 103 diodes followed their pins. The
detailed route of that database then stopped before its first pass on
``DRT-0222`` at three ``fanout`` buffers: repair had given groups of diodes
buffers of their own, which drove nothing once the diodes had followed
their pins. The update now removes such a buffer with its net.

B5
--

B5 is ``make`` from synthesis in an empty build folder.

=================  =====================================  =============================
stage              B5                                     B4
=================  =====================================  =============================
detailed place     slow setup +0.03 ns                    +0.03 ns
clock tree         slow +0.008, hold +0.138 ns;           the same
                   fast +2.158, +0.036 ns
macro diodes       slow -0.010 ns, TNS -0.15; hold        none
                   +0.151 ns slow, +0.040 ns fast
global route       no overflow; slow -0.531 ns, TNS       no overflow; -0.517 ns,
                   -2.57; fast hold +0.040 ns             TNS -2.05; +0.035 ns
detailed route     0 violations; 1 antenna net            0 violations; 6 antenna
                   (``net45249``); slow -0.586 ns, TNS    nets; -0.676 ns, TNS -3.78;
                   -5.24; hold -0.002 ns slow, -0.032     +0.014 ns slow, -0.030 ns
                   ns fast (TNS -0.17)                    fast
=================  =====================================  =============================

The placement and tree figures equal B4's: the stages before the diodes
have the same inputs and run at the same thread counts. Synthesis to
detailed placement took 10 minutes, the clock tree 8, the diode stage 3,
global route 28 (with the diode update and its removal of three buffers),
and detailed route 1 hour 35 minutes, from 22:20 to 23:55. The router's
first pass left 83 nets over the antenna ratio by ``check_antennas`` (B4:
110); its first diode round put in 141 diodes and left 6, the second 9
diodes and left 1, and the two jumper rounds left that one. The macro
diode check passes on the global route database.

The strict check on B5's detailed route
---------------------------------------

The detailed route stage's database, written to DEF and streamed with
``flow/stream_gds.py`` as the fill stage's is (without fill), was read by
``scripts/antenna_gds.py`` at three threads in 25 minutes::

  gates over 200 on a metal: 6; over 220: 2; items of other categories: 0
     371.8 Metal4    Metal3:318.3  solent_prd  (2180.8,467;2180.8,468.12;2180.93,468.12;2180.93,467)
     371.8 Metal4    Metal3:318.3  solent_prd  (2180.8,465.53;2180.8,466.27;2180.93,466.27;2180.93,465.53)
     200.9 Metal3    Metal2:200.2  solent_prd  (1401.865,467;1401.865,468;1401.995,468;1401.995,467)
     200.9 Metal3    Metal2:200.2  solent_prd  (1400.98,465.53;1400.98,466.27;1401.11,466.27;1401.11,465.53)
     200.0 Metal4    Metal4:200.0  solent_prd  (813.29,267.05;813.29,267.79;813.42,267.79;813.42,267.05)
     200.0 Metal4    Metal4:200.0  solent_prd  (813.29,265.2;813.29,266.32;813.42,266.32;813.42,265.2)
  FAIL: 2 gates over the antenna ratio 220, worst 371.8 on Metal4 ...

Each pair of polygons is one gate input (its n and p transistors). Found
in the database by position:

- 371.8: input B of ``_236544_`` (nand2_1) on ``net45249``, the one net
  that ``check_antennas`` also leaves over the ratio after the stage
  (cumulative 417 by its count); the ECO's diode rounds take such nets up;
- 200.9, standing: a pin of the flop ``u_pair_product.partial_high[3][17]``;
- 200.0, standing: an input of ``_202034_`` (nor4_1), whose inputs are
  SRAM outputs ``gs_dout[182]`` to ``gs_dout[185]``, each with its diode.

No gate inside an SRAM and no SRAM input is over the ratio. On B5's global
route database, with cells, macros and supplies but no signal wires, the
same check found no gate over 200.

ECO round 1 on B5
-----------------

``make`` at ddaa16b, from 00:41 to 01:45 on 29 December (64 minutes; B4's
took 65): 13 cells up-sized, 2 pin swaps, 150 hold buffers and 10 strip
input buffers. The diode update in the edit step moved the diodes of those
10 strip inputs to the buffers' output nets (``10 followed their pin to a
new net``) and removed nothing. 2,817 nets were routed again; the route's
three passes ended with 37, 15 (in its report) and 0 violations.

=================  =====================================  =============================
figure             B5 round 1                             B4 round 1
=================  =====================================  =============================
slow setup         -0.026 ns, TNS -0.13                   +0.026 ns, TNS 0
hold               +0.148 ns slow, +0.021 ns fast         +0.146, +0.014 ns
antenna nets       25 (``check_antennas``)                37
router violations  0                                      0
=================  =====================================  =============================

B6: B5 made again
-----------------

The build folder that held B5's databases was gone from the machine, so
B6 is ``make build/flow/final.gds`` at 8150919 in an empty build folder.
Its flow inputs are B5's: the commits after 2015872 change records only.
Every stage's figures equal B5's to the last digit that the reports give:

=================  ==========================================================
stage              B6 (the same as B5)
=================  ==========================================================
detailed place     slow setup +0.03 ns
clock tree         slow +0.008, hold +0.138 ns; fast hold +0.036 ns
macro diodes       3,672 diodes (3,000 at SRAM inputs, 672 at gates that
                   SRAM outputs drive), mean 17.8 um from the pin, largest
                   30.4 um; slow -0.010 ns, TNS -0.15; fast hold +0.040 ns
global route       no overflow; 0 antenna nets; slow -0.531 ns, TNS -2.57;
                   fast hold +0.040 ns
detailed route     0 violations; 1 antenna net (``net45249``); slow -0.586
                   ns, TNS -5.24; fast hold -0.032 ns (TNS -0.17)
ECO round 1        0 violations; 25 antenna nets; slow -0.026 ns, TNS
                   -0.13; fast hold +0.021 ns; 150 hold buffers, 10 strip
                   input buffers whose diodes followed their pins
=================  ==========================================================

Times on this machine, 29 December: synthesis to detailed placement 03:06
to 03:17, the spares and the tree to 03:27, the diode stage to 03:29,
global route to 03:59,
detailed route to 06:01 (2 hours 2 minutes, against 1 hour 35 minutes for
B5), and ECO round 1 to 07:23 (82 minutes, against 64).

B6's rounds 2 and 3, by the same ``make``, on this machine:

=================  =====================================  =============================
figure             B6 round 2 (07:23 to 08:03)            B6 round 3 (08:03 to 08:26)
=================  =====================================  =============================
edits              6 up-sized, 2 pin swaps, 6 strip       9 diodes on the 6 nets that
                   input buffers whose diodes followed    round 2 left over the ratio
                   their pins, no hold buffer; 69
                   diodes on the 25 nets that round 1
                   left over the ratio
slow setup         -0.099 ns, TNS -0.61                   -0.077 ns, TNS -0.57
hold               +0.141 ns slow, +0.031 ns fast         +0.141, +0.032 ns
antenna nets       6 (``check_antennas``)                 0
router violations  0                                      0
=================  =====================================  =============================

B4's rounds 2 and 3 ended at -0.189 and -0.197 ns (runs.csv rows b4e2 and
b4e3), and its round 4 took setup back over zero. B6's round 4 began at
08:26 (4 strip input buffers, 4 up-sized, 4 hold buffers).

Open at this record: B6's ECO rounds 4 to 11, fill, and ``make signoff``
with the strict check on the final GDS.
