# Tumen-BTP

Tumen-BTP is the beam-tracking processor of a 60 GHz IEEE 802.11ay access-point baseband. It takes
four SerDes lanes through elastic buffers and a deskew unit, correlates every TRN subfield against
Ga128 and Gb128, builds a 128-tap channel impulse response, folds it into the history of the
subfield's antenna weight vector and tracks that AWV's strongest paths. Delay and phase
corrections go east to the timing-recovery block, and a report stream goes north to the MAC. It is
one flat block, `tumen_btp`, in ASAP7 at 1.0625 GHz, with 23 SRAM macros.

![Placed layout, run r03](runs/placed.png)

The block is **not signed off**. The RTL, testbench and flow reach a placed database that meets
timing with ideal clocks. The clock tree, routing and the full sign-off run are still to come.

**RTL freeze** is declared at commit `8282968`. A later change to `rtl/` needs a reason from a report,
a review or a failing test, and the run or test that shows it is recorded in `runs/`. One change
followed, a reset on the report queue's last flag found by the four-state simulation (`runs/r06_four_state.rst`).

## Targets and results

Figures are from commit `d634fa4` (RTL as of `b5bf883`) unless the run says otherwise. Every timing figure through a
macro rests on the macros' typical-only views and is an estimate, and placement figures use ideal
clocks and estimated wires.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk setup at SS, placed | 941 ps, WNS within -47 ps before the tree | +12.1 ps (estimate) | r03 | met at placement |
| hold at FF, placed | 0 ps | +10.5 ps (estimate) | r03 | met at placement |
| skew within each domain | 80 ps | not measured | | open |
| insertion delay, every clock | 350 ps | not measured | | open |
| Gray pointer bit delay, 8 buses | 940 ps | not measured | | open |
| Gray pointer arrival spread | 400 ps | not measured | | open |
| outline | 3:2 at 53% starting utilization | core 243.81 x 162.54 um, 53.1% | r03 | met |
| signal layers | M1 to M7 | not routed | | open |
| static IR drop per rail | 3% | not analysed | | open |
| SLVT share of cells | 25% | 0.2% | r03 | met at placement |
| cells | 100,000 | 56,860 after synthesis | r01 | met |
| subfield-to-correction latency | 40 cycles | 27 cycles (NUM_PATHS = 2) | `make latency` | met |
| throughput | 2 samples per core cycle | 2.0 | `test=saturate` | met |
| updates per subfield | 1 | 1.0 | `test=workload` | met |
| bit-exact against the model, independent lane phases, 0 to 8 words of skew | every word | 12 of 12 runs pass | `make bench` | met |

## Checks

| check | command | state |
|---|---|---|
| sign-off lock, design, bench | `make function` | pass |
| mutants (sign-off draw) | `make function` | pass, 30 of 30 and 20 of 20 control mutants caught |
| coverage (90% of lines and branches) | `make function` | pass, 98.6% of lines, 97.9% of branches |
| gate-level simulation | `signoff run` | not yet run |
| equivalence, crossings, structure | `signoff run` | not yet run |
| timing, layout, DRC, LVS, power, IR | `signoff run` | not yet run (no routed database) |
| early sign-off on the placed database | `make early` | PARTIAL, every judged check passes |
| floorplan targets on the placed database | `make check-floorplan` | pass |
| floorplan check rejects a misplaced floorplan | `make test-check-floorplan` | pass |
| reference model self-test and case regeneration | `make model-check` | pass |

## Using it

The test command is `make ci`. It runs the model checks, the latency testbench for 2, 3 and 4
paths, sign-off's function groups with coverage and mutants, the flow through global placement with its checks,
and early sign-off on the placed database, in about 15 minutes. `make flow` runs the flow through
placement and its report, and `make bench` runs the top-level testbench alone.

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

The layout picture, `runs/placed.png`, is `build/tumen_btp/placed_small.png` as written by `flow/report.tcl` (`make report`).
