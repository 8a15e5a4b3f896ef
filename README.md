# Solent-PRD

Solent-PRD is the NPRACH preamble detector of a 16-cell NB-IoT small-cell
baseband chip. It takes frequency-domain tones for 16 cells and two receive
antennas from the chip's FFT front end, accumulates the hop products of
enhanced-format preambles across repetitions, searches 256 timing hypotheses
for each of up to 768 preambles, and reports up to two users per preamble on
a 64-bit valid/ready port. Per-cell configuration arrives over an 8-bit
register ring on its own clock. The block is one flat macro, `solent_prd`,
in IHP SG13G2 at 140 MHz, with twelve single-port SRAMs.

![placed layout after the clock tree and spares, run C3](runs/placed.png)

**Status: not signed off.** The RTL is frozen. The design is placed, its
clock tree is built and the spares are in, but it is not yet routed, so no
GDS exists and the full sign-off run has not been made. The strips cut the
core into regions that a wire can join only through the spine. Placement
now fences the timing lanes to their own channels and keeps every other unit
in the spine (run record R3), which cut the nets through the mouths by more
than half, but the present database (P10) misses setup by 5.8 ns and its
first global route still overflows. Open items are listed below.

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/runs.csv`
with a note for each in `runs/`. P7 and C3 are placement and clock tree at
0f1478a. P10 is the present flow's database after the tree and spares. The
picture is C3's.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns, setup uncertainty 0.2 ns, 5% OCV | after the tree WNS -5.797 ns, TNS -312.5 ns (placement parasitics); C3 had -0.319 ns, TNS -1.78 ns | P10, C3 |
| hold | met, uncertainty 0.05 ns | after the tree +0.066 ns slow, +0.033 ns fast (placement parasitics) | P10 |
| register-ring clock | 25 MHz, asynchronous | constrained; early sign-off passes sdc, constrained, exceptions | CI |
| scan shift | 20 MHz, own mode | nine chains (8 x 1,368 or 1,369 on clk, 51 on ring_clk) shift through in simulation | `make check-scan`, CI |
| reset | no control output unknown after reset | four-state run passes on the stitched netlist | `make check-reset`, CI |
| clock tree | one register tree, strips about 1.0 ns ahead at slow | register spread 1.05 ns slow (p1 to p99 0.38 ns), strips 0.89 ns ahead at slow, 0.51 ns at fast | P10, `make check-clock-tree` |
| port budgets | stream 3.2 ns, report 3.6 ns, ring 16 ns | in the SDC from the mean clock arrival; judged only by a full run | CI |
| search bound | all reports within 70,000 cycles | 64,679 cycles at 3 lanes | bench `+test=workload` |
| coverage | 90% of lines and branches | 100% of lines (1,206) and branches (448), three written exclusions | CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | CI |
| size | about 32,000 cells (locked limit 64,000) | 70,914 logic cells at 3 lanes | P4 synthesis |
| outline | 1.5:1, 56% utilization when routed | core 2,625.12 x 1,750.14 um (4.59 mm2), 56.7% after the tree and spares | P10, `make check-utilization` |
| spares | every cell within 150 um of a group | 109 groups, farthest cell 146.6 um | P10, `make check-spares` |
| supply taps | five per rail on TopMetal2 | five per rail, on the straps | P10, `make check-taps` |
| routing | Metal1 to Metal5 signals, no overflow | first global route leaves 20,419 overflow (P10), 5,855 (p9h), 11,627 (P7) | R3, R2 |
| static IR drop, power, decap | 1.6% at the workload's power, decap by the bypass rule | not run | - |
| DRC, LVS, antenna, fill | clean | not run | - |

## RTL freeze

The RTL is frozen at 74be4a4 for this pass. Later RTL changes need a reason
from a report, a review finding or a failing test.

With the cell area of C3 (1.648 mm2 after the tree and spares) and the
macros (0.987 mm2), 56% utilization at 1.5:1 gives a core of 2,659.20 x
1,772.82 um (4.714 mm2) and a die of 2,679.36 x 1,795.50 um (4.811 mm2).
The routed design will add hold buffers and repair, so the outline is
computed again from the routed cell area before the next pass fixes it in
`PLANNED_CELL_AREA`.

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
| `make cts`, `make route`, `make finish`, `make gds` | the later stages |
| `make check-layout`, `make check-scan`, `make check-reset` | the project's own checks (each with a `-bad` target) |
| `make signoff` | the full sign-off run and the project's checks |

`build/` may be a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Open items

- Routing. Global routing does not yet converge. Fencing the lanes to
  their channels (run record R3) cut the nets through the mouths from
  3,318 to 1,439, but the cells that strayed into the channels are moved
  back to the mouths, where they crowd the spine, and P10's first route
  leaves 20,419 overflow, mostly vertical. Detailed routing, fill, the GDS
  and the full sign-off run wait on it, and with them DRC, LVS, antenna,
  power, IR drop, the decap rule (`make check-decap`), the BIST power
  beside the workload's (DR-7) and hold with extracted parasitics (DR-11).
- Timing after the tree is -5.797 ns at slow on placement parasitics (P10),
  against -0.319 ns in C3. Global placement with fences stopped whenever it
  was timing-driven (RSZ-2008, GPL-0307), and without it the pair-product
  engine's update logic is scattered.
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
