# Tumen-BTP

Tumen-BTP is the beam-tracking processor of a 60 GHz IEEE 802.11ay access-point baseband. It takes
four SerDes lanes through elastic buffers and a deskew unit, correlates every TRN subfield against
Ga128 and Gb128, builds a 128-tap channel impulse response, folds it into the history of the
subfield's antenna weight vector and tracks that AWV's strongest paths. Delay and phase
corrections go east to the timing-recovery block, and a report stream goes north to the MAC. It is
one flat block, `tumen_btp`, in ASAP7 at 1.0625 GHz, with 23 SRAM macros.

![Routed layout of release 1.0, run r13](runs/routed.png)

**Release 1.0 is commit `48a16d4`.** Run r13 built it in a clean clone with an empty build
folder and judged it there with `make signoff`, which ended in SIGNOFF PASS with the project's own
checks and the hand-off views in it, and `make release` (`signoff run signoff/tumen_btp.toml
--release`) passed on the same build. The clone was made at `670c1e4` and brought forward twice
while it built, to `ab990cf` before its ECO stage and to `48a16d4` before `make signoff`; those
commits changed only the ECO's routing script, views, records and documents, and make's content
stamps rebuilt every stage whose inputs changed (`runs/r13_release.rst`). `signoff/pending` is
empty. Commits after `48a16d4` change documents and run records only.

**RTL freeze** was declared at commit `8282968`. Two changes followed, each with its reason in a
run record: a reset on the report queue's last flag, found by the four-state simulation
(`b16dacb`, `runs/r06_four_state.rst`), and the removal of ten register bits that always held a
constant and that synthesis removed, so that the netlist-to-RTL proof had no partner for them
(`c585f71`, `runs/r09_rtl_proof.rst`). Bench, coverage and mutants passed again after each.

## Targets and results

Every figure is from run r13 at commit `48a16d4` unless the row names another. Every timing and
power figure through a macro rests on the macros' typical-only views and is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core_clk setup at SS, func | 941 ps, slack 0 | +29.7 ps (estimate) | sign-off slack | met |
| setup in mode shift at SS | slack 0 | +5,648 ps | sign-off slack | met |
| hold at FF, func and shift | slack 0 | +3.8 ps in both (estimate); +18.7 ps at SS | sign-off slack | met |
| skew within each domain, SS and FF | 80 ps | core_clk 68.8 ps at SS, 50.8 ps at FF; others at most 32.7 ps | `make clock-tree` | met |
| insertion delay, every clock | 350 ps | core_clk 318.1 ps at SS (latest leaf, a macro clock pin); others at most 125.8 ps | `make clock-tree` | met |
| port registers near the mean clock arrival | sign-off's bars | every port register within its bar, every mode and corner | sign-off clocks | met |
| Gray pointer bit delay, 8 buses, SS and FF | 940 ps | at most 539.8 ps (lane 3 write, SS) | `make gray` | met |
| Gray pointer arrival spread | 400 ps | at most 88.0 ps (lane 3 write, SS) | `make gray` | met |
| die outline, 3:2 | ratio 1.497 to 1.503, at most 41,403 um2 | 249.10 x 166.05 um, ratio 1.5002, 41,363 um2 | sign-off goals, `make lef` | met |
| starting utilization | 53% +/- 1 | 53.10% with taps, core 244.78 x 161.73 um | `make slvt` | met |
| signal layers | M1 to M7 | M2 to M7 used, none above | sign-off routing | met |
| static IR drop per rail | 3% | 1.17% on VDD, 1.04% on VSS (every macro at its stated power; estimate) | sign-off ir | met |
| SLVT share of cells | 25% | 2.26% | `make slvt` | met |
| slew, capacitance | Liberty and SDC limits | none over; clock pin slew at most 28.3 ps at TT | sign-off electrical, clocks | met |
| cells | 100,000 | 56,720 after synthesis, 62,361 placed (plan: about 50,000 instances), 6,192 taps | sign-off size, placement | met |
| hold buffers | fewer than 3,000 | 2,558 (flow logs, every stage) | `runs/r12_hold_eco.rst` | met |
| subfield-to-correction latency | 40 cycles | 27 cycles (NUM_PATHS = 2) | `make latency` | met |
| throughput | 2 samples per core cycle | 2.0 | `test=saturate` | met |
| updates per subfield | 1 | 1.0 | `test=workload` | met |
| bit-exact against the model, resets stepped over every cycle of each crossing transfer | every word | 12 of 12 runs pass, on the RTL and both netlists | sign-off bench, gatesim | met |
| power on the workload | none | 117.8 mW at TT, 90.6 of it the macros' stated figures (estimate) | sign-off power | recorded |

## Checks

| check | command | state in r13 |
|---|---|---|
| lock, design, bench, coverage, mutants | `make function` (in CI) | pass: 98.8% of lines, 98.1% of branches, 30 of 30 and 20 of 20 mutants |
| gate-level simulation, size, equivalence, netlist against RTL, structure, crossings | `make signoff` | pass |
| placement, macros, grid, routing, power, IR, DRC, LVS | `make signoff` | pass; antenna N/A (no ASAP7 rules) |
| corners, parasitics, slack, clocks, SDC, constrained, exceptions, electrical | `make signoff` | pass |
| goals (die area and ratio), rebuilt views, record | `make signoff` | pass |
| release bars | `make release` | pass |
| hand-off views (GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes) | `make handoff`, inside `make signoff` | built from the signed-off database; LEF and Liberty committed in `views/` |
| Gray buses, clock trees, SLVT and utilization, scan shift through all 16 chains, four-state RTL, hand-off LEF | `make own-checks`, inside `make signoff` | pass |
| each own check fails on its bad input | `make test-own-checks` | pass (on r12's database) |
| each reset-step checker of the bench fails on its bad input | `make test-reset-checkers` (in CI) | pass |
| early sign-off on the placed database | `make early` (in CI) | PARTIAL, every judged check passes |
| floorplan targets, rejection of a misplaced floorplan and of a die that is not 3:2 | `make check-floorplan test-check-floorplan` (in CI) | pass |
| reference model self-test and case regeneration | `make model-check` (in CI) | pass |

The bench has twelve runs, the most that sign-off takes, so the resets stepped over every cycle of
a configuration transfer, a status snapshot and a lane's readmission run inside the four reset
runs (`doc/testbench.rst`). After a core reset the next subfield is always a first update, so a
configuration taken in part that touched only the FOLD or TRACK fields would not show in the
core-reset steps; the AHB and lane steps cover those fields.

## What is open

Nothing is pending: every target above is met in r13 and `signoff/pending` is empty. These
limits of what was checked remain:

- The SRAM macros have typical-only timing views and no layout in the kit, so every timing and
  power figure through them is an estimate, the GDS holds them as empty cells, and sign-off's LVS
  traces the metal to their LEF pins (ASAP7 has no LVS deck).
- Static IR drop assumes all 23 macros active at their stated power, fed over every M6 strap.
- The ECO's routing left 13 new nets open in r12 until they were created again inside the
  router's incremental window. Why the same step had routed the 82 nets of the other round was
  not found.
- `make clock-tree` does not measure clock-pin slew, because the constraints set no clock slew
  limit; sign-off measures it at TT (28.3 ps against 60).
- `runs/placed.png` is from an earlier run; the release was not drawn after placement.

## Using it

The test command is `make ci`. It runs the model checks, the latency testbench for 2, 3 and 4
paths, sign-off's function groups with coverage and mutants, the reset-step checkers against their
bad inputs, the flow through global placement with its checks, and early sign-off on the placed
database, in about 10 minutes from a clean checkout. `make signoff` rebuilds everything to GDS,
the ECO stage and the hand-off views included, runs the full sign-off and then the own checks on
the same database, and fails when either fails (about 100 minutes for the flow and 30 for the
checks on 8 threads). `make release` runs the release bars on what `make signoff` built,
`make own-checks` the own checks alone, `make handoff` writes the views for chip integration, and
`make bench` runs the top-level testbench alone.

The project needs the machine's tools: Yosys (with `read_slang`), OpenROAD, Verilator, KLayout,
Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and `signoff`, the
project's sign-off command. Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, units, integration notes, verification, testbench, design review |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated case files (see `tests/cases/README.rst`) |
| `tb/` | top-level testbench, unit testbenches and cell models for our own simulations |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the ECO stage on the routed database |
| `views/` | hand-off LEF and Liberty at SS and FF, generated by `make handoff` |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and records of the runs that decided something |

The layout picture `runs/routed.png` is written by the flow's final stage (`flow/final.tcl`), and
`runs/placed.png` by its placement report stage (`flow/report.tcl`, from an earlier run).
