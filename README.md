# Solent-PRD

Solent-PRD is the NPRACH preamble detector of a 16-cell NB-IoT small-cell
baseband chip. It takes frequency-domain tones for 16 cells and two receive
antennas from the chip's FFT front end, accumulates the hop products of
enhanced-format preambles across repetitions, searches 256 timing hypotheses
for each of up to 768 preambles, and reports up to two users per preamble on
a 64-bit valid/ready port. Per-cell configuration arrives over an 8-bit
register ring on its own clock. The block is one flat macro, `solent_prd`,
in IHP SG13G2 at 140 MHz, with twelve single-port SRAMs.

![routed and filled layout, run S1](runs/routed.png)

**Status: not signed off.** The RTL is frozen. The design is placed, its
clock tree built, routed with no violation left by the router, filled and
streamed to GDS, and the first full sign-off run (S1) has been made on it.
Its verdict is SIGNOFF FAIL; every failing item stands in `signoff/pending`
with its figure. The largest misses are setup at the slow corner (-2.49 ns
on sign-off's maximum RC), slew and capacitance on long nets that detour
round the strips, hold at the fast corner (-0.038 ns, 14 endpoints) and 62
antenna nets. An ECO stage on routed parasitics can sit between detailed
routing and fill (`make ECO=1`, run record R6), but its first run (E1) did
not converge in detailed routing, so it is off by default and S1 is still
the last full sign-off run. Open items are
listed below.

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/runs.csv`
with a note for each in `runs/`. P13, C4 and G1 are placement, clock tree
and global route at b3ffe1a (run record R4); S1 is the full sign-off run
on the routed, filled database of that flow (run record R5).

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns, setup uncertainty 0.2 ns, 5% OCV | setup WNS -2.493 ns, 1,414 of 23,932 endpoints miss (sign-off, maximum RC); the flow's extraction through a SPEF reads the same on that database | S1, R6 |
| hold | met, uncertainty 0.05 ns | -0.038 ns at fast, 14 endpoints (sign-off); met at slow | S1 |
| register-ring clock | 25 MHz, asynchronous | constrained; sdc, constrained and exceptions pass | S1 |
| scan shift | 20 MHz, own mode | nine chains (8 x 1,368 or 1,369 on clk, 51 on ring_clk) shift through in simulation | `make check-scan`, CI |
| reset | no control output unknown after reset | four-state run passes on the stitched netlist | `make check-reset`, CI |
| clock tree | one register tree, strips about 1.0 ns ahead at slow | register spread 0.55 ns slow (p1 to p99 0.40 ns), strips 0.65 to 0.75 ns ahead at slow, 0.45 to 0.48 ns at fast (placement estimate); sign-off's clock slew misses at 7 spare-flop pins at typical | C4, S1 |
| port budgets | stream 3.2 ns, report 3.6 ns, ring 16 ns | in the SDC from the mean clock arrival; sdc passes | S1 |
| search bound | all reports within 70,000 cycles | 64,679 cycles at 3 lanes | bench `+test=workload` |
| coverage | 90% of lines and branches | coverage passes (6 of 6 items), three written exclusions | S1 |
| mutants | 26 of 30, 14 of 20 in control | mutants passes | S1 |
| size | about 32,000 cells (locked limit 64,000) | 70,914 logic cells at 3 lanes; size passes against the locked limit | P4 synthesis, S1 |
| outline | 1.5:1, 56% utilization when routed | core 2,625.12 x 1,750.14 um (4.59 mm2), 55.8% after the tree and spares, 56% routed | C4, G1 |
| spares | every cell within 150 um of a group | 109 groups, every cell within 150 um | C4, `make check-spares` |
| supply taps | five per rail on TopMetal2 | five per rail, on the straps; grid passes | C4, S1 |
| routing | Metal1 to Metal5 signals, no overflow | global route converges with no overflow; the router ends with no violation | G1, R4 |
| antenna | clean | 62 nets over the ratio | S1 |
| power, static IR drop | 1.6% at the workload's power | BIST run 97.1 mW, 1.06% drop | S1 (BIST configuration) |
| DRC, LVS, fill | clean | LVS passes; DRC fails only the kit's density rules (Metal2 to Metal4 under 35%). The project's fill, on S1's routing, gives 37.3%, 39.1% and 44.0% and passes the kit's density deck (not yet in a sign-off run) | S1, R6 |
| decap | the bypass rule of Dally and Poulton, section 5.3.5 | 5,419 pF placed against 2,410 pF needed | S1, `make check-decap` |

## RTL freeze

The RTL is frozen at 74be4a4 for this pass. Later RTL changes need a reason
from a report, a review finding or a failing test.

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
| `make test` | the test command of CI: model tests, sign-off of lock, design, bench, mutants and coverage, the flow through global placement, the early sign-off, the floorplan check, the scan shift and the four-state reset run |
| `python3 model/gen_cases.py` | regenerates every test case |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database in `build/flow/` |
| `make cts`, `make route`, `make finish`, `make gds` | the later stages; with `ECO=1`, `make eco` repairs on routed parasitics and routes again ahead of fill |
| `make check-layout`, `make check-scan`, `make check-reset` | the project's own checks (each with a `-bad` target) |
| `make signoff` | the full sign-off run and the project's checks |

`build/` may be a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Open items

- Sign-off run S1 (run record R5) fails; each failing item stands in
  `signoff/pending` with its figure: setup -2.493 ns at slow and hold
  -0.038 ns at fast on sign-off's parasitics, slew and capacitance on long
  nets (330 and 210 pins at slow), one clock buffer with a fanout of 16,
  clock slew at seven spare flops, 62 antenna nets, the kit's metal
  density rules, 221 registers whose next states the RTL check could not
  match, and the record check, since no run was yet made with `--record`.
  Structure and crossings failed on the configuration of S1 and pass on the
  present one in a partial run; a full run with it is still to be made.
- The ECO stage (run record R6) splits the fanout-16 clock buffer, gives
  far spare flops their own clock buffer, buffers 1,979 long nets at their
  driver, repairs slew, capacitance, setup and hold on extracted
  parasitics and adds diodes while the rows are free. Its first run E1
  ended its incremental global route with congestion, and the detailed
  route from the guides stood at 5,102 violations after twelve passes,
  mostly Metal4 shorts in the channels, and was stopped. No timing figure
  of the repaired design exists yet, and the stage is off by default
  (`ECO=1` turns it on).
- The RTL check's miss is a naming one: synthesis widened the peak stage's
  register arrays into rows and recoded `next_block` one-hot (run record
  R6). Mapping the arrays to word registers ahead of synthesis and
  `-nofsm` give every register its RTL name; that change waits for the
  next rebuild from synthesis.
- The flow's detail route stage still extracts in its own session for its
  timing report, which carries no wire load. Its figures are not used; the
  ECO stage and the fill stage read routed parasitics through a SPEF.
- The strips force nets that cross them round through the spine (design
  review L-1). The open placement routes with no overflow, but the detours
  cost setup on routed parasitics. The fenced placement of run record R3
  and the mouth split of R2 stay in the flow behind `PLACE_FENCES=1` and
  `SPLIT_CROSSINGS=1`, and are not used.
- Antennas: diodes go in at global route only; after detailed routing the
  rows are full of decap, so the repair there can only add jumpers, which
  mended none of the 62 nets.
- Two users on one preamble are rarely both found. Equal users 64
  hypotheses apart cancel each other's large-hop term, so the metric peaks
  between them (design review R2-1, and the second half of DR-1). The model
  test of this case is a listed expected failure. A fix needs a joint
  two-user estimate or further tone spacings, which changes the plan.
- The size is about twice the requirement's estimate of 32,000 cells. The
  specification's Sizes and margins section gives the per-unit counts. The
  locked limit states a planned size of 64,000 cells, twice the
  requirement's estimate. The size check passes against it, so no pending
  row can stand for the difference, and it is recorded here instead.
- The four-state reset run does not compile on the RTL, since Icarus
  Verilog 13 stops on a struct field of an array element in
  `search_control.sv` and on two-dimensional selects in `config_regs.sv`.
  It runs on netlists only.
- Weaknesses found along the way: the job queue drops a job when 48 are
  queued; the configuration is copied at an occasion's start over two
  cycles; mutant survivors remain in `ring_node` (result path), `mbist`
  (two that need a faulty memory) and four not yet examined, with the
  overall bar met exactly (26 of 30).
- One level only, so flat timing across a hierarchy does not apply.

## Sign-off tool

`signoff` is the project's sign-off command. Only its `SIGNOFF PASS`
counts as signed off. CI runs `signoff run signoff/solent_prd.toml --only
lock,design,bench,mutants,coverage` and the early run on the placed
database. `make signoff` runs the full command, the BIST run's power from
`signoff/solent_prd_bist.toml`, and the project's own checks of the layout,
scan and reset, each of which has a `-bad` target that must fail.
