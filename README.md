# Solent-PRD

Solent-PRD is the NPRACH preamble detector of a 16-cell NB-IoT small-cell
baseband chip. It takes frequency-domain tones for 16 cells and two receive
antennas from the chip's FFT front end, accumulates the hop products of
enhanced-format preambles across repetitions, searches 256 timing hypotheses
for each of up to 768 preambles, and reports up to two users per preamble on
a 64-bit valid/ready port. Per-cell configuration arrives over an 8-bit
register ring on its own clock. The block is one flat macro, `solent_prd`,
in IHP SG13G2 at 140 MHz, with twelve single-port SRAMs.

![routed and filled layout of B4's final database, run S12](runs/routed.png)

## Status

**No layout is signed off at this commit.** Release 1.1 (tagged `v1.1`)
signed off B4's final database at eaa0144 (run S12, SIGNOFF PASS, every
project check passing) and passed the release bars at 1e7131c (run S13),
but those checks do not read the antenna rule where a net meets an SRAM.
Sign-off's antenna group and the flow's `check_antennas` see each SRAM as
an abstract, with no metal or gate inside, and the kit's own antenna deck,
which does read the macros in the GDS, counts a diode that only a higher
metal joins. Read with the SRAMs' own metal and gates, and with a diode
counting only from the metal that joins it, nets into SRAM inputs can break
the ratio of 200 while all of those checks pass. B4's GDS was not kept on
this machine, so that reading has not been run on it here, and release
1.1's layout is not claimed clean of it.

The flow now puts an sg13g2_antennanp beside each of the 3,000 SRAM inputs
and each of the 672 gates that SRAM outputs drive, between the clock tree
and global routing (`flow/macro_diodes.tcl`), and keeps each diode with
its pin through the repairs of global routing and of every ECO round
(`flow/macro_diodes_lib.tcl`). `make signoff` now also runs the kit's
antenna deck made strict at run time on the whole streamed GDS (`make
check-antenna-gds`, `scripts/antenna_gds.py`), and `make check-layout`
checks that every such pin has a diode within 40 um. The layout is being
made again with the diodes, from synthesis in an empty build folder (runs
B5 and B6, run record R17; B6 is B5 made again on a new machine and equals
it stage by stage); the section Run history says how far it has come.
Until that layout is signed off, the figures below are B4's, release 1.1's.

Four RTL defects of release 1.0 (commit 371c643, tagged `v1.0`) are
mended in 6d71375, each shown by a bench run that fails on release 1.0 and
passes on the mended RTL (`jobs` and `occasions`, run record R16). Jobs
beyond 48 pending were dropped while the group-end hold waited for them. A
LEVEL_CTRL write that met an occasion's start was copied half old and half
new. With two pending jobs on one block, the hold protected only the
first. A pair that restarted a level whose new BLOCKS left its block out
was dropped. The figures below are those of B4's final database.

Power, static IR drop and decap are judged at the requirement's peak
workload, each over a window of its run: the measured search while the next
occasion is offered, and the three BIST passes (integration notes, section
Supply). BIST draws the more, 165.16 mW, and sets the peak current and the
decap need. The fill stage widens the TopMetal2 straps to 8 um
(`flow/top_grid.tcl`), which keeps the drop of both windows under 0.7%.

The RTL is frozen but for those mends. The floorplan is built round the
data flow (run record R7): the strip columns stand on the south edge with
channels sized from their mouth nets, and one open band along the north
edge holds every port. The design is placed, its clock tree built, a
diode put beside each SRAM pin and each gate that an SRAM output drives,
and routed, then repaired on its routed parasitics by the ECO stage in eleven
rounds, each routed again incrementally (run records R9 to R12 and R16),
filled and streamed. Every ECO and metal change of B4 is a stage that
`make` runs (`flow/backend.mk`); release 1.0's layout had no hand patch,
so no script is left outside the build.

## Targets and results

Measured on B4's final database. **S12** is `make signoff
SIGNOFF_ARGS=--record` at eaa0144: the sign-off run `signoff run
signoff/solent_prd.toml`, the BIST run's power and IR, `make check-layout`,
`check-scan`, `check-reset`, `density-report`, `spare-map`, `views`,
`check-views` and the picture. S13 is `make release`, the release bars on
the same database, which leave the kit's extra DRC rules out (590 rules)
and count the mutants by the main bench alone. B4p, B4c and B4g are B4's placement, clock tree and
global route stages. Run record R16 gives the report lines.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns, setup uncertainty 0.2 ns, 5% OCV | met: setup WNS +0.086 ns at slow, +1.567 ns at typical, +2.218 ns at fast (sign-off, maximum RC); 52,255 endpoints timed | S12 |
| hold | met at every corner, uncertainty 0.05 ns | met: func +0.149 ns at slow, +0.082 ns at typical, +0.024 ns at fast; shift +0.149, +0.090 and +0.050 ns | S12 |
| register-ring clock | 25 MHz, asynchronous | 40 ns period, constrained; sdc, constrained, exceptions and crossings pass | S12 |
| scan shift | 20 MHz, own mode | shift mode setup +4.518 ns at slow; nine chains (8 x 1,447 or 1,448 on clk, 51 on ring_clk) shift through in simulation on the final database | S12 |
| reset | no control output unknown after reset | four-state run on the final netlist: 20 control bits known in 674 samples after each minimum reset | S12 |
| clock tree | one register tree, strips about 1.0 ns ahead at slow, fanout 8 | on the routed SPEF: strip clock pins 1.04 to 1.19 ns ahead at slow and 0.55 to 0.61 ns at fast; register insertion 3.595 ns mean and 0.441 ns spread at slow, 1.555 ns and 0.209 ns at fast; sign-off reads a register skew of 0.441 ns and a clock slew of 85.1 ps against 150 ps, clocks passes | S12 |
| placed timing | within 5% of the period before the tree | +0.03 ns after detailed placement, +0.008 ns after the tree (slow, fitted RC) | B4p, B4c |
| port budgets | stream 3.2 ns, report 3.6 ns, ring 16 ns | in the SDC from the mean clock arrival; port register spread 0.121 ns on clk at slow; sdc passes | S12 |
| search bound | all reports within 70,000 cycles | 64,679 cycles at 3 lanes; the workload test also passes on the final netlist | S12 |
| coverage | 90% of lines and branches | 100% of lines and branches, with 5 of 631 points left out by listed reasons | S12 |
| mutants | 26 of 30, 14 of 20 in control | 90% overall (27 of 30) and 90% in control (18 of 20) by the main bench alone, as the release bars count them; 93.3% and 95% with the extra fault bench | S12 |
| size | about 32,000 cells (locked limit 64,000 planned) | 73,807 cells, buffers and ties aside; size passes (its bar is 96,000) | S12 |
| outline | 1.5:1, 56% utilization when routed | core 2,625.12 x 1,750.14 um (aspect 1.4999), die 4,689,605 um2 against 4,690,000; utilization 58.4% | S12 |
| channels | mouth nets within the tracks of each channel | no overflow on B4's global route; the per-channel track use was measured on release 1.0's (G2: west 286 nets in 132.30 um, east 222 in 105.84 um) and not again | B4g, G2 |
| spares | every cell within 150 um of a group | 120 groups, 1,320 cells; every one of 101,984 cells within 150 um, the farthest 143.3 um | S12 |
| supply taps | five per rail on TopMetal2 | five per rail, each 10 x 8 um; grid passes | S12 |
| routing | Metal2 to Metal5 signals, no overflow | no overflow at global route; 0 router violations, 6.105 m of wire | B4g, S12 |
| antenna | clean | 0 nets over the ratio by sign-off's antenna group and the flow's `check_antennas`, which see the SRAMs as abstracts; the strict GDS check, with the SRAMs' own metal and gates, was not run on B4 (section Status) | S12 |
| power, static IR drop | 1.6% at the power of each window | measured search 111.69 mW, drop 0.62% on VDD and 0.57% on VSS; BIST passes 165.16 mW, 0.67% and 0.68% | S12 |
| RTL register match | every register paired | rtl and equiv pass; 21 of 38,280 compare points rest on 20,000 random cycles, not on a proof | S12 |
| DRC, LVS, fill | clean | DRC passes on the whole streamed GDS with the project's fill: the kit's main and extra rules, 862 in all, and its density rules. The SRAMs are the kit's black boxes. LVS passes: 330,687 instances, 103,481 nets and 160 ports, with spare and decap cells | S12 |
| gate-level runs | BIST and workload on the final netlist | 24 of 24 (the twelve bench runs on the synthesised and on the final netlist, each from four initial states), with the kit's SRAM models | S12 |
| density | the kit's density rules | global 24.0% (GatPoly) to 44.8% (Metal4), each within the kit's limits; lowest 800 um window 26.80% on Metal2 against 25%, highest 46.90% on Metal4 against 75% (`make density-report`, the kit's deck) | S12 |
| decap | the bypass rule of Dally and Poulton, section 5.3.5, at the larger window's peak current | BIST's 137.6 mA at 1.2 V needs 4,095 pF; 4,491 pF placed (1.10 times) | S12 |
| hand-off views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode | built and read back; check-views passes, the pin table among them. The Liberty models are written without the SDC's driving cells (74 `set_driving_cell` commands left out of the model constraints), the first block models made so (run record R14) | S12 |
| record | the main figures within 2% of `runs/signoff.csv` | S12's figures recorded; 21 of 21 within 2% at the release | S12, S13 |

## Closed and open

Closed, on B4's final database: timing in func and shift at every corner,
hold, clocks and the strip lead, slew, capacitance and fanout, the antenna
rule as sign-off reads it, routing, DRC with the kit's extra and density rules, LVS, spares, scan,
reset, the gate-level runs on the new final netlist, power and static IR
drop over both windows, decap at the BIST passes' peak current, coverage,
mutants, the register match, the hand-off views, the floorplan's goals
(die area and core aspect), the record, and closure's condition: `make
signoff` of one commit ending SIGNOFF PASS with every project check
passing (S12), then the release bars (S13).

Open: the antenna rule at the SRAMs' pins, read with the macros' own metal
and gates (section Status), until B6 is signed off, and the weaknesses
listed under Open items below (setup margin +0.086 ns, the ECO's round structure and its lack of a stop on slew misses,
two-user resolution, the size against the requirement's estimate, the
mutants that no test kills, and what sign-off's own notes say it left out
or estimated).

## Run history

Runs are recorded in `runs/runs.csv` with a note for each in `runs/`. P14,
C5, G2 and D2 are placement, clock tree and spares, global route and
detailed route at c6f1a44 (run record R7); S2 is the full sign-off run on
the filled database of D2, at c42dd89 (setup -0.993 ns at slow, 9 antenna
nets). E6 is the ECO stage on D2 (run record R9, repair at e769fba, route
at e769fba to cf97b70), and S3 the full sign-off run on its filled
database, at f6543d9 (-0.249 ns at 4 endpoints). E7 to E10 are ECO rounds 2
to 5 on E6, made by `make` at 63b4125 (E7 and E8 from the working tree just
before it, with the same scripts; run record R10), and S4 the full sign-off
run on E10's filled database, at 6f13fbf (-0.126 ns at 3 endpoints, 3
antenna nets). E11 to E15 are ECO rounds 6 and 7 (run record R11): E11 and
E12 the first version of round 6 and its diode round, at 11f8c83; E13 a
version stopped in its route, at f18becf; E14 and E15 the rounds as they
stand, at 5e693cf. S5 is the full sign-off run on E15's filled database, at
83a2164: SIGNOFF OPEN on 4 antenna nets alone. E16 to E21 are diode rounds
on E15 (run record R12): E16 to E18 made the way round 7 is, at 454c9d0;
E19 and E20 variants of the third; E21 round 8 as the flow now makes it,
at de14495. S6 is the full sign-off run with the release bars on E21's
filled database, at 0e91a09 (run record R12). S7 to S10 are made in a clean checkout on its
own final database, E21's made again (run record R13): S7 is `make signoff`
with `--record` at a6761b1 (sign-off passed, the density step failed on a
path fault of its script), S8 the release bars at 1e76684, S9 `make
signoff` with `--record` at a9f25ca, and S10 the release bars at a9f25ca.
V1 compares the timing model writers of release 1.0 and dc2d8dd on the
flow's example design, and V2 the block's models with and without the
driving cells at its clock tree stage, made again in a clone of release
1.0 (run record R14). B2 is the clean-checkout build that makes the
final database again for those models, at 06b6181: global route, detailed
route and ECO round 1 equal G2, D2 and E6 in their figures, and it was
stopped as round 2 began (run record R15). B3 and B4 lay out the mended RTL
from synthesis (run record R16): B3, at c35ea9a, reached global route with
-0.775 ns and was stopped in detailed routing when the four-state reset run
failed on its placed netlist; B4, at a6d34c0, is made from the scan stitch on
(detailed route: 0 violations, 6 antenna nets, slow setup -0.676 ns), and
its ECO rounds 1 to 8 at 49e7504, round 9 at c13a8b0 and rounds 10 and 11
at bc457e2 (runs.csv rows b4e1 to b4e11). S11 is `make signoff` with
`--record` at 7253ef5 on round 9's filled database: sign-off failed
electrical on slew at three strip inputs per corner and was stopped in
its DRC group; rounds 10 and 11 mend those. S12 is `make signoff` with
`--record` at eaa0144 on round 11's filled database, and S13 the release
bars at 1e7131c, which commits S12's record. B5 lays the same RTL out
again from synthesis in an empty build folder, with a diode beside each
SRAM pin and each gate that an SRAM output drives (run record R17): its
detailed route at 2015872 and ECO round 1 at ddaa16b (runs.csv rows b5p
to b5e1). B6 is B5 made again at 8150919 in an empty build folder on a
new machine, since B5's databases were gone: each stage through ECO round 1
equals B5's in every figure, and rounds 2 and 3 ended at slow setup
-0.099 and -0.077 ns with 6 and then no antenna nets (runs.csv rows b6p to
b6e3, run record R17); rounds 4 to 11, fill and sign-off are still to run.

## RTL freeze

The RTL is frozen at 74be4a4 for this pass. Later RTL changes need a reason
from a report, a review finding or a failing test. The one change since,
6d71375, mends four defects that the bench runs `jobs` and `occasions` show
failing on release 1.0.

On the routed design (G1), cells without fill and decap take 1,605,592 um2
and the macros 987,090 um2, 2,592,682 um2 in all. 56% utilization at 1.5:1
then gives a core of 2,635.20 x 1,757.70 um (4.632 mm2, on the site and row
grid) and, with the margins of 10.08 um at the sides and 11.34 um at the top
and bottom, a die of 2,655.36 x 1,780.38 um (4.727 mm2). The present core,
2,625.12 x 1,750.14 um (4.594 mm2, die 2,645.28 x 1,772.82 um), holds the
routed design at 56.4%, within the window of 52% to 60%, so this pass keeps
it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the case generator and its tests |
| `tests/cases/` | generated stimulus and expected reports (made by `model/gen_cases.py`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the physical stages, one Tcl script a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits (a pending list when items are open) |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of the chip machine image: `signoff` (the
project's sign-off command), Verilator 5, Icarus Verilog, Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform,
KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`. Python 3.11 with pytest
runs the model tests.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of CI: model tests, sign-off of lock, design, bench, mutants and coverage, the flow through global placement, the early sign-off, the floorplan check, the fill stage's TopMetal2 step on the power grid stage's database, the scan shift, the four-state reset run, and the strict antenna check on its small test layouts |
| `python3 model/gen_cases.py` | regenerates every test case |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the later stages; `make eco` repairs on routed parasitics and routes again ahead of fill, and `ECO=0` leaves it out |
| `make check-layout`, `make check-scan`, `make check-reset`, `make check-top-grid` | the project's own checks (each with a `-bad` target); `check-layout` includes `check-macro-diodes`, a diode within 40 um of each SRAM input and of each gate that an SRAM output drives |
| `make check-antenna-gds` | the antenna ratio of every gate on the streamed GDS, the SRAMs' own metal and gates included, from the kit's antenna deck made strict at run time so that a diode counts only from the metal that joins it (`scripts/antenna_gds.py`; `check-antenna-gds-bad` runs it on small test layouts made by `scripts/antenna_test_gds.py`) |
| `make density-report` | global and per-window density of each layer on the streamed GDS, from the kit's density deck, against the kit's limits (with a `-bad` target) |
| `make signoff` | the full sign-off run, the BIST run's power and IR, the project's checks, the density figures, the strict antenna check of the GDS, the spare-cell map, the views with their read-back checks and the layout picture |
| `make views`, `make check-views` | the hand-off views from the final database and their read-back (bad inputs: `check-views-bad`, `views-model-bad`) |
| `make release` | the release bars on the same database, once `make signoff SIGNOFF_ARGS=--record` has written the record and it is committed (signoff refuses both in one run) |

`build/` may be a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Open items

- The antenna rule at the SRAMs' pins: release 1.1's layout (B4) was
  signed off without a reading of the macros' own metal and gates, and
  has not been read so here (section Status). B6, made with the diodes, is
  not yet through its ECO, fill and sign-off (run record R17). On B5's
  detailed route database the strict check found no SRAM input and no
  gate inside an SRAM over the ratio; it failed on one gate at 371.8, on
  the one net that `check_antennas` also leaves there for the ECO's diode
  rounds, and listed two gates at 200.9 and 200.0 as standing. The strict
  check lets a gate's cumulative metal ratio up to 220 stand against the
  kit's 200 and lists each such gate; it takes over half an hour on the
  whole GDS.
- B6's ECO rounds run the scripts of B4's eleven rounds, with the diode
  update added to their edits; rounds whose causes B4 showed (rounds 9 to
  11) may have nothing to do on B6, and a diode round with none to place
  copies the round before.
- A build takes about ten hours from synthesis to the end of sign-off
  (B5's machine; on B6's, detailed routing and ECO round 1 took 2 hours
  2 minutes and 82 minutes, against 1 hour 35 minutes and 64 minutes),
  so builds are run in parts, `make` taking up each stage where the last
  part ended by the content stamps of its inputs (run records R12, R13 and
  R16). In release 1.0's clean-checkout build one part, round 1's third
  route pass, stopped partway, was run again from the second pass's saved
  database in the environment that `make` gives the stage, and its reports
  came out byte for byte E6's (R12). B4 was not made in a checkout begun
  empty: its stages before the scan stitch are B3's, at inputs that the
  stamps show unchanged (R16). CI runs the flow only through global
  placement.
- Not checked: the SRAM macros are the kit's black boxes in DRC and LVS,
  compared at their pins and not inside. On release 1.0's database the
  kit's wells deck marked 1,550 NW.b1 spots, all of them inside the
  macros' outlines (a probe of their positions, run record R13), which
  sign-off does not count; the probe was not repeated on B4's. The release
  bars leave the kit's extra DRC rules out on a design of over 10,000
  cells; S12, without those bars, ran them on the same GDS (862 rules, 0
  markers).
- Left out or estimated by sign-off, as its groups note on S12:
  - rtl: 21 of 38,280 compare points rest on 20,000 random cycles and are
    not proved (`u_pair_product.energy[26]`, `u_pair_product.energy[32]`,
    `u_pair_product.hop_real[22]` and 18 more); rtl and equiv compare only with `scan_en` and `test_mode` low,
    and not the nine `scan_out` outputs (the scan shift run covers those);
  - power: activity comes from a run without cell delays, so glitch power
    is left out; IR: a static drop with ideal supplies at the five pin
    shapes of each rail on TopMetal2;
  - corners: the kit's extraction rules are nominal only, and the maximum
    and minimum RC are its capacitance times 1.12 and 0.88;
  - crossings: structure only (Gray coding, pulse widths and the data's
    stability are left to the bench), and mode shift was not searched;
  - constrained: `rst_n` and `ring_rst_n` are timed by `set_max_delay`
    alone, with no port budget; electrical: antenna diodes count as
    capacitance and not as fanout; routing: the router's checker skips
    some LEF58_ENCLOSURE rules of the LEF;
  - mutants: 15 drawn mutants were set aside by sign-off's rule, without
    proof, and drawn again; coverage: 5 of 631 points left out by the
    reasons the bench lists, of which the two in `mbist` are argued from
    the RTL and not proved.
- The ECO's edit stage (`flow/eco.tcl`) ends its incremental global route
  without naming a congestion report, and in rounds 2 and 4 the tool wrote
  the report of one overflowed edge (capacity 0, usage 1, on `net40717`)
  into the working folder under a file name of unreadable bytes; the
  detailed route that follows ends with 0 violations. Round 6
  (`flow/eco_size.tcl`) names its report and leaves no such file. Naming
  it in `flow/eco.tcl` reruns all eleven rounds, and is left for a later
  full rerun.
- The ECO runs in eleven rounds (`ECO_ROUNDS ?= 11`): round 1 as in run
  record R9; rounds 2 and 4 the same edits again on the routed database of
  the round before, on its extracted parasitics, with a round of diodes,
  and round 10 once more; rounds 3, 5, 7, 8, 9 and 11 diodes alone; round 6 (`flow/eco_size.tcl`, run
  record R11) sizes on the extraction, read again after each pass, and
  delays the clock of each endpoint that sizing leaves short by up to three
  buf_1 cells at its clock pin, bounded by the flop's hold. Each round's
  route takes up the kept wires over its changed cells and diodes and gives
  them back their guides (`flow/eco_diodes.tcl`, `flow/eco_route.tcl`,
  `flow/eco_rip.py`), except rounds 8, 9 and 11, which take up only what
  their first pass runs into. Round 10 gives the nets that keep their pins
  their guides of round 9 back (`flow/eco_guides.tcl`). Rounds 9 to 11
  were added for B4 (run record R16): its round 8 left one net over the
  antenna ratio, and rounds 6 to 9 left four strip inputs over the slew
  limit. They have not run on release 1.0's database.
- Antennas: each round's diodes mend their nets, but the nets that its
  route takes up round them break the ratio anew at about 2% to 5% of the
  nets taken up, since the router does not take the rule into account: 55,
  22, 10, 5, 3, 13 and 4 nets after rounds 1 to 7 (E6 to E10, E14, E15),
  and 2 after each of three more such rounds (E16 to E18). Round 8 takes up
  no wire before its first pass and left none on E21, and one on B4, which
  round 9 mended with 2 diodes (run record R16). Rounds 3, 5 and 7
  keep the old way, so that rounds 1 to 7 are made as before.
- Setup is met with +0.086 ns at sign-off (S12), on the path from
  `u_gs_a1_r1.dout[12]` to `u_mbist.fail_mask[4]`, and +0.095 ns on the
  flow's extraction after round 11, whose diode route of 11 nets took it
  from +0.123 ns. The margin is thin for any further round. Hold at fast
  is +0.024 ns at sign-off against the flow's +0.050 ns.
- No stage of the flow stops on a slew or capacitance miss. On B4, rounds
  6 to 9 listed four strip inputs over the slew limit in their own
  `eco_drv.rpt`, and only sign-off (S11) stopped on them. The fill stage
  should refuse such a database.
- `flow/eco_guides.tcl` runs in round 10 only. Rounds 2 and 4 keep the
  guides of their edit's incremental global route, which in the west
  channel can run far round (`net44659` in round 10's first route, run
  record R16); adding it there reruns all eleven rounds.
- B4 has no useful skew cells (round 6: `0 useful skew cells`). On
  release 1.0's database three buf_1 cells stood at the clock pins of
  `u_pair_product.result_hop[63]` (two) and `result_overflow[1]` (one),
  because the path into `result_hop[63]` runs through a nand3_1 that
  sizing cannot help (no larger nand3 in the kit, run record R11).
- `flow/eco_size.tcl` copies the load, extraction, snapshot, legalization
  and put-back sections of `flow/eco.tcl`. Folding them into one file
  changes `flow/eco.tcl` and so reruns all eleven rounds (about five hours);
  it is left for a later full rerun.
- The ECO's route stage writes its database after its third pass whatever
  is left: E8 ended with one Metal5 short, which E9's route mended. The
  stage should stop on a violation left after its last pass.
- The repair's buffers in `flow/eco.tcl` are made before the incremental
  global route of its legalization begins, so a net that legalization does
  not touch gets no guides; the route's last pass catches such nets (E6:
  five; E7: one). Round 6 starts the incremental route before its first
  new cell (E13, which did not, had its open pass diverge and was
  stopped); `flow/eco.tcl` still does not, for the same reason as above.
- The clock tree check reported a fast lead of 0.82 to 0.87 ns on S2's
  final database, because it estimated with the platform's single RC
  while the tree was built on the flow's fitted RC. It failed the tree
  after CTS in the same way. It now uses the flow's RC (0.46 to 0.50 ns at
  fast on the same database) and reads per-corner SPEF when given (0.49 to
  0.53 ns on D2's routed SPEF). With one estimator, the tree changed by
  0.02 to 0.04 ns between CTS and the final database.
- The register tree's mean insertion is 3.60 ns at slow on B4 (4.16 ns
  on release 1.0's), most of it balancing buffers, and the 5% derate
  charges the launch and capture branches below their common point. By
  estimate (5% of about 3.6 ns on each side, less the 0.12 ns that
  common-path pessimism removal gives back) that costs a register path
  about 0.25 ns at slow.
- Antennas before the ECO: two diode rounds after detailed routing took
  D2's count from 102 to 9 and left B4 with 6; the jumper rounds mended
  none of D2's 9. On B4 the ECO rounds' routes left 14, 4, 8, 3, 10 and 4
  nets after rounds 2 to 7, one after round 8, none after round 9, two
  after round 10 and none after round 11.
- Two users on one preamble are rarely both found. Equal users 64
  hypotheses apart cancel each other's large-hop term, so the metric peaks
  between them (design review R2-1, and the second half of DR-1). The model
  test of this case is a listed expected failure. A fix needs a joint
  two-user estimate or further tone spacings, which changes the plan. The
  specification's section What the metric resolves states what a user of
  the block can expect.
- The size is about twice the requirement's estimate of 32,000 cells. The
  specification's Sizes and margins section gives the per-unit counts. The
  locked limit states a planned size of 64,000 cells, twice the
  requirement's estimate. The size check passes against it, so no pending
  row can stand for the difference, and it is recorded here instead.
- The four-state reset run does not compile on the RTL, since Icarus
  Verilog 13 stops on a struct field of an array element in
  `search_control.sv` and on two-dimensional selects in `config_regs.sv`.
  It runs on netlists only.
- Mutants: on S12's draw the main bench catches 27 of 30 and 18 of 20 in
  control, and the extra fault run (a stuck-at cell bound into the kit's
  SRAM model) adds one of the BIST survivors, but an extra bench does not
  count at a release. Mutant 21 (bit 2 of the ETA of cell 4 level 2 stuck
  at 0) survived on S11 and is caught since the random case's third phase
  sets that bit in each level's ETA (run record R16). Survivor 6
  (`ring_node` result path) is unobservable by reasoning: `result_data`,
  `result_err` and `result_done` never reach an output, about ten
  flip-flops of dead logic. Survivor 99 (`peak_stage`, `previous` loaded
  every cycle, numbered 98 in release 1.0's draw) is equivalent by
  reasoning, and survivor 20 (`peak_stage` list merge) needs a preamble
  with seven local maxima, six of them within 47 hypotheses, which 600,000
  random hop words in the reference model never gave. The mutated
  multiplexer (bit 1 of `merged_k` stuck at 1, read in the mutated
  netlist) moves list slot 5 to slot 6, so the fault reaches a report only
  when C7 or C8 becomes user 2, that is, when C2 to C6 all lie within 47
  hypotheses of C1. The large hop's term repeats every 42.7 hypotheses, so
  by reasoning the smooth metric has at most three maxima in that window;
  the other three would have to come from the twiddle table's rounding.
  None of the three is proved.
- The `jobs` run reaches the count in `hop_scheduler` of jobs raised and
  not yet in search control by sweeping the second job's raise over 21
  cycles against the first job's reports, with 3 cycles to spare on each
  side of the window in which a one-flag count fails. The window rests on
  fixed pipeline delays (about 70 cycles from the slot-20 word to the first
  job's last read, 15 to 16 from a raise to search control). A later change
  of those delays could move the hazard out of the sweep, and nothing at
  the ports would show it.

- The `occasions` run sweeps a LEVEL_CTRL write over beat offsets 6 to 19
  after the frame's B0 instead of 0 to 45, to save about 6 s of the
  bench's time. At the fixed ring phase that the run sets, the write meets
  the start pair at one offset (12 on both RTL versions in a full sweep),
  and the run fails unless both the old and the new configuration appear
  in the window.
- The timing models of release 1.0 were written with the functional
  SDC's `set_driving_cell` (sg13g2_buf_4 on every input, the clock ports
  too), which `write_timing_model` counts into the clock tree delay and
  every clock-to-output arc. On that block at the clock tree stage that is
  0.40 ns of `clk`'s insertion and clock-to-output at slow and 0.12 ns at
  fast, and 0.14 and 0.04 ns on `ring_clk` (run V2, run record R14). A chip
  that drives the pins with its own cells would count a driver twice and
  read hold after the block's outputs better than it is. From dc2d8dd the
  models are written without the driving cells, and the writer fails if
  one is left (`make views-model-bad`, seen failing in V1 on the flow's
  example design). S12's views are the first block models written that
  way.
- `clk` runs 1.1 mm from its pin on the north edge to the register tree's
  root buffer near the core's middle without a buffer, so the pin carried
  0.25 pF on release 1.0's clock tree stage (V2); B4 has the same
  floorplan and tree settings, and the load was not measured again. The
  chip's clock driver sees that load; a root buffer at the pin would take
  it off, at the cost of a new tree and routing.
- One level only, so flat timing across a hierarchy does not apply.

## Sign-off tool

`signoff` is the project's sign-off command. Only its `SIGNOFF PASS`
counts as signed off. CI runs `signoff run signoff/solent_prd.toml --only
lock,design,bench,mutants,coverage` and the early run on the placed
database. `make signoff` runs the full command, the BIST run's power over
its passes from `signoff/solent_prd_bist.toml` (which shares
`signoff/solent_prd_common.toml` with the main configuration), and the
project's own checks of the layout,
scan and reset, each of which has a `-bad` target that must fail.
