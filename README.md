# Tumen-BTP

Tumen-BTP is the beam-tracking processor of a 60 GHz IEEE 802.11ay access-point baseband. It takes
four SerDes lanes through elastic buffers and a deskew unit, correlates every TRN subfield against
Ga128 and Gb128, builds a 128-tap channel impulse response, folds it into the history of the
subfield's antenna weight vector and tracks that AWV's strongest paths. Delay and phase
corrections go east to the timing-recovery block, and a report stream goes north to the MAC. It is
one flat block, `tumen_btp`, in ASAP7 at 1.0625 GHz, with 23 SRAM macros.

![Routed layout, run r08](runs/routed.png)

The block is **not signed off**. The last full sign-off run (r10, `make signoff`) passes 25
checks. Its misses are listed in `signoff/pending`: the netlist-to-RTL proof (ten register bits that
always hold 1 are removed by synthesis, `runs/r09_rtl_proof.rst`), one hold miss of 0.8 ps in mode
`shift` at FF at the core reset synchronizer's input, and the record file, which was filled from
r10's report and not yet compared. Every slew is within its limit in r10. The table below still
gives r08's figures, the run on which the own checks were made; r10 has setup +28.3 ps on core_clk
at SS and hold +9.7 ps at FF (`runs/r10_slew_margin.rst`), and the own checks were not rerun on it.

**RTL freeze** is declared at commit `8282968`. A later change to `rtl/` needs a reason from a report,
a review or a failing test, and the run or test that shows it is recorded in `runs/`. One change
followed, a reset on the report queue's last flag found by the four-state simulation (`runs/r06_four_state.rst`).

## Targets and results

Figures are from run r08 (the RTL at `b16dacb`, the flow at `5811b33`, built with
`make gds FLOW_DIR=build/r07`) unless the row names another. Every timing and power figure through a
macro rests on the macros' typical-only views and is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core_clk setup at SS, func | 941 ps, slack 0 | +4.1 ps (estimate) | sign-off, r08 | met |
| hold at FF, func and shift | slack 0 | +7.0 ps func, +0.4 ps shift | sign-off, r08 | met |
| skew within each domain, SS and FF | 80 ps | core_clk 64.7 ps at SS, 52.8 ps at FF; others at most 32.1 ps | `make clock-tree` | met |
| insertion delay, every clock | 350 ps | core_clk 310.4 ps at SS; others at most 119.2 ps | `make clock-tree` | met |
| Gray pointer bit delay, 8 buses, SS and FF | 940 ps | at most 172.6 ps (lane 0 read, SS) | `make gray` | met |
| Gray pointer arrival spread | 400 ps | at most 52.3 ps (lane 0 write, SS) | `make gray` | met |
| outline | 3:2 at 53% starting utilization | die 248.13 x 166.86 um, core 243.81 x 162.54 um, 53.1% with taps | `make slvt` | met |
| signal layers | M1 to M7 | M2 to M7 used, none above | sign-off routing, r08 | met |
| static IR drop per rail | 3% | 1.04% (supplies fed at the M6 pins; estimate) | sign-off ir, r08 | met |
| SLVT share of cells | 25% | 2.10% | `make slvt` | met |
| slew, capacitance | Liberty and SDC limits | 27 pins over 320 ps at SS in r08; none over in r10 | sign-off electrical, r08 and r10 | met in r10 |
| cells | 100,000 | 56,892 after synthesis, 69,548 placed | sign-off size, placement | met |
| subfield-to-correction latency | 40 cycles | 27 cycles (NUM_PATHS = 2) | `make latency` | met |
| throughput | 2 samples per core cycle | 2.0 | `test=saturate` | met |
| updates per subfield | 1 | 1.0 | `test=workload` | met |
| bit-exact against the model, independent lane phases, 0 to 8 words of skew | every word | 12 of 12 runs pass | `make bench` | met |
| power on the workload | none | 118.2 mW, 90.5 of it the macros' stated figures (estimate) | sign-off power, r08 | recorded |

## Checks

| check | command | state |
|---|---|---|
| lock, design, bench, coverage, mutants | `make function` (in CI) | pass: 98.6% of lines, 97.9% of branches, 30 of 30 and 20 of 20 mutants |
| gate-level simulation, size, equivalence, structure, crossings | `make signoff` | pass (r08) |
| netlist against RTL (`rtl`) | `make signoff` | open, pending (r09) |
| placement, macros, grid, routing, power, IR, DRC, LVS | `make signoff` | pass (r08); antenna N/A (no ASAP7 rules) |
| corners, parasitics, slack, clocks, SDC, constrained, exceptions | `make signoff` | pass (r08); slack open in r10 on one 0.8 ps shift-mode hold miss |
| electrical | `make signoff` | pass (r10); failed in r08 on 27 slews at SS |
| record | `make signoff` | open: `runs/signoff.csv` holds r10's figures, not yet compared |
| hand-off views (GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes) | `make handoff` | built once, from the r07 database; not rebuilt for r08 |
| Gray buses, clock trees, SLVT and utilization, scan shift through all 16 chains, four-state RTL | `make own-checks` | pass (r08 database) |
| each own check fails on its bad input | `make test-own-checks` | pass |
| early sign-off on the placed database | `make early` (in CI) | PARTIAL, every judged check passes |
| floorplan targets, and rejection of a misplaced floorplan | `make check-floorplan test-check-floorplan` (in CI) | pass |
| reference model self-test and case regeneration | `make model-check` (in CI) | pass |

## Using it

The test command is `make ci`. It runs the model checks, the latency testbench for 2, 3 and 4
paths, sign-off's function groups with coverage and mutants, the flow through global placement with
its checks, and early sign-off on the placed database, in about 7 minutes from a clean checkout.
`make signoff` rebuilds everything to GDS and runs the full sign-off (about two hours on 8
threads), `make own-checks` runs the project's own checks on the final database, `make handoff`
writes the views for chip integration, and `make bench` runs the top-level testbench alone.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and records of the runs that decided something |

The layout pictures `runs/placed.png` and `runs/routed.png` are written by the flow's report stages (`flow/report.tcl` and the final stage).
