# Tumen-BTP

Tumen-BTP is the beam-tracking processor of a 60 GHz IEEE 802.11ay access-point baseband. It takes
four SerDes lanes through elastic buffers and a deskew unit, correlates every TRN subfield against
Ga128 and Gb128, builds a 128-tap channel impulse response, folds it into the history of the
subfield's antenna weight vector and tracks that AWV's strongest paths. Delay and phase
corrections go east to the timing-recovery block, and a report stream goes north to the MAC. It is
one flat block, `tumen_btp`, in ASAP7 at 1.0625 GHz, with 23 SRAM macros.

<img src="runs/eco4.png" width="560" alt="Release 1.4 metal-only ECO over the 1.3 layout, run r22">

*Release 1.4 from run r22: the two claimed spares and the new wires of the ten rewired nets over
the 1.3 layout (`make eco4-map`).*

Releases 1.0 to 1.3 are signed off: in run r21 one uninterrupted `make signoff` from a clean
checkout built all four and ended in SIGNOFF PASS for each, with the own checks passing on every
database, and run r25 (a clean checkout of `6c480e1`) did the same for all four again. Release 1.4
(commit `6f9f19e`) is signed off on the working build of run r22, whose 1.0 to 1.3 databases are
r21's: SIGNOFF PASS tumen_btp_eco4 (30 checks), every own check passing on its database, and
`make release-eco4`. One `make signoff` from a clean checkout has not yet built and signed off all
five releases: in r25 the 1.4 stage's rule checker, which needs about 33 GB, ran beside the 1.3
sign-off and was killed for memory. From `cbc9b07` the checker waits until the 1.3 sign-off and
own checks have ended; no clean run has been made with that change.

## Targets and results

The bars are those of the Tumen-BTP requirements (Function, Clocks, Targets and Exit criteria).
The figures are release 1.4's, from sign-off and the own checks of run r22, unless the row
names another release. Every timing and power figure through a macro rests on the macros' typical-only views
and is an estimate.

| target | bar | measured | run |
|---|---|---|---|
| core_clk setup at SS, func | 1.0625 GHz (941 ps), slack 0 with 3% uncertainty and 5% OCV | +30.0 ps (+29.977 ps, output `tmg_corr_awv[2]`; 1.3: +30.448 ps) | r22 |
| setup in mode shift at SS | 100 MHz scan clock, slack 0 | +5,057.5 ps | r22 |
| hold at SS and FF, func and shift | slack 0 with 8 ps uncertainty | +3.9 ps at FF (+3.919 ps), +19.6 ps at SS | r22 |
| clock skew within each domain, SS and FF | 80 ps | core_clk 69.9 ps at SS in 1.2; other clocks at most 32.7 ps in 1.1; 1.3 against 1.2 and 1.4 against 1.3: largest change 0.0 ps of 48 clock-tree figures | r17 (1.2), r16 (1.1), r21, r22 |
| insertion delay, every clock | 350 ps | core_clk 318.2 ps at SS in 1.1 and 1.2; other clocks at most 125.9 ps in 1.1; 1.3 and 1.4 as above | r16 (1.1), r17 (1.2), r21, r22 |
| clock-tree slew | no clock slew limit in the constraints | 27.9 ps, sign-off's clock-slew figure at TT; clock pin slew at most 28.3 ps at TT in 1.0 | r22, r13 (1.0) |
| Gray pointer bit delay, 8 buses, SS and FF | 940 ps | at most 539.8 ps (lane 3 write, SS) in 1.2; 1.3 within 0.1 ps of 1.2 and 1.4 within 0.0 ps of 1.3 on 80 figures | r17 (1.2), r21, r22 |
| Gray pointer arrival spread | 400 ps | at most 88.3 ps (lane 3 write, SS) in 1.2; 1.3 and 1.4 as above | r17 (1.2), r21, r22 |
| die outline, 3:2 | ratio 1.497 to 1.503, at most 41,403 um2 | 249.10 x 166.05 um, ratio 1.5002, 41,363 um2, equal in every release; 1.4's LEF equals 1.0's byte for byte | r13 (1.0), r22 |
| starting utilization | 53% +/- 1 | 53.10% with taps, core 244.78 x 161.73 um; later releases are ECOs on 1.0's placement | r13 (1.0) |
| static IR drop per rail | 3% | 1.28% at SS (estimate); per rail in 1.1: 1.18% on VDD, 1.04% on VSS | r22, r16 (1.1) |
| SLVT share of cells | at most 25% | 1.93% of 64,330 cells | r22 |
| signal layers | M1 to M7 | M2 to M7 in 1.0, none above; 1.4's new wires run on M1 to M3 (one rerouted net leaves M4), and V4 to V9 and M5 to M9 are unchanged | r13 (1.0), r22 |
| size | about 50,000 placed instances (estimate), 2 to 4 paths; sign-off limit 100,000 cells | NUM_PATHS = 2; 56,736 cells in the 1.4 synthesis, 64,330 placed (1,800 of them spares, 2 now claimed), cell area 8,968.8 um2, 23 macros | r22 |
| subfield-to-correction latency | 40 core cycles | 27 cycles (NUM_PATHS = 2) on 1.0's RTL; not measured apart on 1.1 to 1.4 | r13 (1.0) |
| throughput | 2 samples per core cycle | 2 | r22 |
| updates per subfield | 1 | 1 | r22 |
| bit-exact against the model, independent lane phases, up to 8 words of skew | every word | sign-off's bench (12 of 12 runs on the 1.4 RTL) and gatesim (12 of 12 runs on the 1.4 synthesis and the final netlist, from four starts each) pass | r22 |

## Releases

Release history: `doc/releases.rst`, with each release's changes, sign-off output, targets,
limits and the checks.

| release | commit | runs | change |
|---|---|---|---|
| 1.4 | `6f9f19e` | r22 (r23 stopped, r25 killed in its stage) | `CTRL.CLEAR` writes no longer cancel (review E9) and `ID[15:8]` reads 3, as a metal-only ECO from two 1.3 spares: no cell added, removed, moved or resized; ten nets rewired on M1 to M3 |
| 1.3 | `5f18088` | r19, r20, r21, r25 | 100 spare modules (1,200 LVT spare cells and 600 tie cells) in free sites of the 1.2 layout, for later metal-only fixes |
| 1.2 | `4bc45ee` | r17, r18 | threshold flavour of 54,192 cells swapped; standard-cell leakage at SS 46.6% of 1.1's, worst setup at SS back to +29.6 ps |
| 1.1 | `ece2fdb` | r15, r16 | `CTRL.CNTCLR` clears the five statistics counters without a core reset, as a functional ECO on the 1.0 database |
| 1.0 | `48a16d4` | r13 | the block from its frozen RTL (freeze at `8282968`) |

## What is open

Nothing is pending for any release: `signoff/pending` is empty. These limits of what was
checked remain. The release history gives the release-specific ones in full under each release's
Limits.

- 1.4 is signed off on a working build, not yet by one `make signoff` from a clean checkout.
  Run r23 was killed for memory in 1.0's ECO routing while working-build jobs ran beside it. Run
  r25, with nothing beside it, signed off 1.0 to 1.3 again (1.0 and 1.1 byte for byte r21's, as
  r24 had shown; 1.2 and 1.3 compared with r21 through sign-off's `rebuilt` and `record` items
  only, since r21's build was no longer on the machine), and then the 1.4 stage's rule checker
  (about 33 GB on its own, with 4 threads as with 8) was killed for memory beside the 1.3
  sign-off, at 46.3 GB of 47 GB in use. `cbc9b07` makes the checker wait for the end of the 1.3
  sign-off and own checks; a clean run with it has not been made, so "1.0 to 1.3 rebuild byte for
  byte" is still shown for 1.0 and 1.1 only, and 1.4 has not been built to its end from a clean
  checkout.
- `make signoff` also came within 3.2 GB of the machine's memory in r25 at 22:20, with 1.0's
  sign-off beside the 1.1 ECO (43.8 GB; r21: 39.8 GB). Nothing was killed there, and the order of
  those two is unchanged.
- At r25's pace one `make signoff` of all five releases takes about six hours (an estimate from
  r25's stage times and r22's 1.4 stage and sign-off), near the length of a working session.
- 1.4: `tmg_corr_awv[2]` ends at +29.977 ps, 0.47 ps under 1.3's +30.448 ps (bar +29.629 ps),
  with no cell or wire of the fix on its path. `make eco4-clock-reference`: the new wires change
  the capacitance of 31 of 830 clock-tree nets (at most +0.098 fF), register latencies move by at
  most 0.096 ps, and the register nearest the mean core_clk arrival, from which the port budgets
  count, changes, moving the port's required time by 0.47 ps, as in 1.3.
- 1.4: 281 endpoint checks whose worst path passes no pin of a fix net moved by more than 0.5 ps
  (`make eco4-paths`; 57 of them in func at SS), none to a negative slack. Traced on three
  endpoints: the report counters' logic now runs beside the new route of `_15709_` (up to 1.2 ps
  later), and `rpt_data[4]` lost its M4 neighbour when `_50727_`'s old M4 segments went (6.0 ps
  earlier); clock arrivals at the moved registers changed by at most 0.022 ps.
- 1.4: after the claim, the spares left reach every function cell within 22.28 um, 20 of 61,239
  cells beyond 20 um (1.3: 19.01 um); 1.4 records the reach without a bar.
- 1.4: a CLEAR write whose data phase comes before the first transfer after an AHB reset has left
  is lost (interface document, CLEAR reset table); that transfer leaves in the first cycle after
  the reset unless the reset cut a transfer short. The 1.4 bench makes no CLEAR write just before
  an AHB reset, where the interface gives no single outcome, and around a core reset it can only
  check that no clear is left behind, since the history is empty.
- 1.4: the mutant of `clear_next` without its subfield-start term is caught only by the trials
  of a CLEAR write against a subfield start (on each of 12 seeds tried); another seed could miss
  it. The mutant with its reset term removed changes no output (proved), and stays listed.
- 1.4's stage repeats two procedures of 1.3's (held wiring, wire encoding) and parts of its final
  session rather than sharing them, since an edit of `flow/eco3` would rebuild 1.3; `mk/eco4.mk`
  repeats 1.1's rules for the patched copy (`duplicates --change` lists 27 such pairs).
- The 1.0 and 1.1 benches' AHB master queue held 16 transfers while the register-map check queues
  20, so four entries were written past the arrays (Verilator does not check the index) and the
  runs still passed. The 1.4 bench's copy holds 64 and fails on overflow; the locked benches keep
  the fault.
- 1.3: sign-off's `nets_rerouted` also counts the 600 new tie nets, which `frozen.except` does not
  take out, so the goal bars `nets_rerouted - 600`; `make eco3-def-diff` shows that all 63,833
  1.2 nets keep their pins and wiring.
- 1.3: the output `tmg_corr_awv[2]` moved to +30.4 ps from 1.2's +29.6 ps though no clock sink
  changed. `make eco3-clock-reference` traced it on r21's sessions: the tie wires add up to
  0.07 fF to 197 of the 830 clock-tree nets, the register nearest the mean core_clk arrival, from
  which every core_clk port budget counts, changes, and the budgets move by 0.82 ps. Keeping the
  tie wires out of coupling range of the clock nets was not tried. The worst internal path is
  0.2 ps worse than in 1.2 (+30.6 against +30.8 ps), and its cause was not traced; 1.4 leaves it
  at +30.6 ps (`u_deskew.column_q[67]`, r22).
- 1.3's spare flops are `DFFHQNx1`, without a scan mux, so a register built from one is in no
  scan chain. The scan flop `SDFHx1` runs its pins on M2 over most of the row's tracks and could
  not reach every cell within 20 um.
- 1.3's reach is measured between cell centres to placed standard cells, without the macros' pins
  and the clock network, as the plan says.
- 1.3's tie nets are routed with every 1.2 net held as special wiring, for which the router leaves
  out LEF58 corner spacing, so the stage's rounds run the router's rule checker on the final
  database (r19 build 3 had seven such violations).
- 1.2's power corner is SS, and its TT figures come from `make eco2-power-tt`. Three fifths of its
  remaining standard-cell leakage is the clock tree's SLVT cells, which keep their flavour by rule.
- In 1.2 the output `tmg_corr_awv[2]` ends at +29.6 ps, 0.06 ps under 1.0's +29.7 ps and 0.68 ps
  under its 1.1 slack, with no swapped cell on its path, because the swapped sinks moved the mean
  core_clk arrival by 0.1 ps. The release bar is 1.1's +6.3 ps.
- The SRAM macros have typical-only timing views and no layout in the kit, so every timing and
  power figure through them is an estimate, the GDS holds them as empty cells, and sign-off's LVS
  traces the metal to their LEF pins (ASAP7 has no LVS deck).
- Static IR drop assumes all 23 macros active at their stated power, fed over every M6 strap.
- The 1.0 ECO scripts keep their workaround for r12's 13 unrouted ECO nets, whose cause is found
  (`runs/r14_eco_routing_cause.rst`), because a fix there would change the released 1.0 database.
  In r13, 18 touched nets were detail-routed from stale guides (all connected, LVS passing) and
  the shift rounds repaired new nets on wire-load estimates. The 1.1 ECO uses the fix.
- 1.1's setup slack on core_clk is +6.3 ps at SS against 1.0's +29.7 ps, on the path from the
  core reset synchronizer to the tracker's clock-gate enable. The setup rounds only size cells,
  because repair on the routed database crashed OpenROAD's global router. Release 1.2 wins it back
  with four SLVT buffers on that net (+41.2 ps there).
- Releases 1.0 to 1.3: two CLEAR writes cancel when both flips are in one transfer or reach the
  core before one subfield start (design review E9); 1.4 fixes both cases.
- After a core reset the next subfield is always a first update, so a configuration taken in part
  that touched only the FOLD or TRACK fields would not show in the core-reset steps.
- A second draw of mutants (`--seed 2`) on the 1.1 copy left two survivors in the new logic that
  no port-level test can catch (`cntclr_waiting_q`'s AHB reset and `toggle_known_q` held at 1).
  The default draw catches all.
- The deferral of a CNTCLR flip while a resynchronizing transfer is due cannot be seen at the
  ports, because every CNTCLR write starts a transfer of its own with the old toggle; it has no
  bad input.
- `make clock-tree` does not measure clock-pin slew, because the constraints set no clock slew
  limit; sign-off measures it at TT.

## Using it

The project needs the machine's tools: Yosys (with `read_slang`), OpenROAD, Verilator, KLayout,
Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and `signoff`, the
project's sign-off command. Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model checks, the
latency testbench for 2, 3 and 4 paths, sign-off's function groups with coverage and mutants on
1.0, on the patched 1.1 copy and on the 1.4 copy (lock included), the lock checks of the 1.2 and
1.3 configurations, the reset-step, CNTCLR and 1.4 CLEAR checkers, the 1.2 comparisons, the 1.3
spare and DEF checks and the 1.4 mask, DEF and spare checks against their bad inputs, the flow through global placement with its checks, and early sign-off on the placed
database, in 21 minutes from a clean checkout of `0ee8035` and 39 minutes from one of `cbc9b07`, where it printed `ci: 15 passed, 0 failed`. The 1.2 configuration's function groups are
not run apart, because its design and bench are exactly 1.1's patched copy, which
`make eco1-function` judges.

`make signoff` rebuilds 1.0 to GDS with its hand-off views and signs it off with the own checks,
then builds and signs off 1.1, 1.2, 1.3 and 1.4 in turn, each stage beside the sign-off of the release
before it, with the own checks on every database. It fails when any of these fails. From a clean
checkout it took 169 minutes for three releases in r18 (69 to the 1.0 views, 57 for the 1.1 ECO
beside the 1.0 sign-off, 16 for the 1.2 swap and 24 for the 1.2 sign-off), and 214 minutes for
all four in r21 (the 1.0 views at 67 minutes, 1.3's stage 39 minutes and its views 6 more, beside
the 1.2 sign-off, and the 1.3 sign-off and own checks 25 minutes). At most 39.8 GB of the
machine's 47 GB were in use; a further large job beside it can run out of memory, as in r20 and
r23: run nothing large beside it. The 1.4 stage adds about 25 minutes beside the 1.3 sign-off
and the 1.4 sign-off and own checks about 30 (r22 on a working build); no clean run of all five
releases has finished yet. In r25 each stage took a third or more longer than in r21 (1.3's own
checks ended at 298 minutes, against 214 in r21), and the 1.4 stage's rule checker, beside the
1.3 sign-off, was killed for memory; it now waits for that sign-off to end, which by r25's times
adds about 20 minutes. At r25's pace all five releases would take about six hours.

| target | does |
|---|---|
| `make release`, `make release-eco1` to `make release-eco4` | release bars of each release on what `make signoff` built |
| `make own-checks` | the own checks alone |
| `make handoff`, `make eco1-handoff` to `make eco4-handoff` | views for chip integration |
| `make bench` | the 1.0 testbench alone |
| `make eco1-src` | the patched copy under `build/eco1/src` |
| `make eco2-baseline`, `make eco2-power-tt`, `make eco2-report` | 1.1's power at SS with the 1.2 configuration, 1.2's power at TT, the swap tables of the run record |
| `make eco3`, `make spares`, `make spare-map` | place, check and draw the spare cells |
| `make eco3-clock-reference` | after `make signoff`, which register the core_clk port budgets count from in the 1.2 and 1.3 sign-off sessions |
| `make test-spares-database` | the spare check's three faults in a copy of the 1.3 database |
| `make eco4-src`, `make eco4-synth`, `make eco4`, `make eco4-claim` | the 1.4 patched copy, its synthesis, the metal-only stage, and the committed claim and net lists written again from the query |
| `make eco4-own-checks`, `make test-eco4-checks`, `make test-eco4-checkers` | the 1.4 own checks (with the mask list, the DEF comparison and the claimed spares) and their bad inputs; the mutants of the 1.4 RTL patch |
| `make eco4-bench-on-1-3-rtl`, `make eco4-bench-on-1-3` | the 1.4 bench on the 1.3 RTL and, in sign-off's gate simulation, on the 1.3 netlists: it must fail its CLEAR runs |
| `make eco4-paths`, `make eco4-clock-reference`, `make eco4-map` | after sign-off: slacks through the fix on 1.3 and 1.4 and every other endpoint that moved; the port budgets' reference register; the ECO picture |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, units, integration notes, verification, testbench, checks, design review, release history (`doc/releases.rst`) |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated case files (`tests/cases/README.rst`) and the own checks' bad inputs; `compare_checks/`, `compare_endpoints/` and `def_diff/` are 1.2's, `spares/`, `spares_*.tcl` and `def_diff_eco3/` 1.3's, `masks/`, `def_diff_eco4/`, `spares_eco4/` and `eco4_*.sed` 1.4's (`doc/checks.rst`) |
| `tb/` | top-level testbench, unit testbenches and cell models for our own simulations |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage on the routed database, and `flow/eco1/` (1.1 functional ECO), `flow/eco2/` (1.2 threshold swap), `flow/eco3/` (1.3 spare cells) and `flow/eco4/` (1.4 metal-only ECO) |
| `eco/` | the patches of release 1.1 and 1.4 to the RTL, bench and model, applied by make to a copy (1.4's after 1.1's) |
| `mk/` | make rules of the own checks, the bench checkers, the 1.1 ECO, the 1.2 swap, the 1.3 spares and the 1.4 ECO |
| `views/` | hand-off LEF and Liberty at SS and FF of 1.0, 1.1 (`*_eco1*`), 1.2 (`*_eco2*`), 1.3 (`*_eco3*`) and 1.4 (`*_eco4*`), from `make handoff` and `make eco1-handoff` to `make eco4-handoff` |
| `signoff/` | sign-off configurations of 1.0 to 1.4 (1.2's with its power corner files; `tumen_btp_eco4_on_1_3.toml` runs the 1.4 bench on the 1.3 netlists), the 1.1 ECO's frozen exceptions and the locked limits |
| `runs/` | table of runs, records of the runs that decided something, and the pictures: `eco4.png` (1.4, r22, `flow/eco4/eco_map.py`), `spares.png` (1.3, r20, `flow/eco3/spare_map.py`), `thresholds.png` (1.2, r17, `flow/eco2/vt_map.py`), `routed.png` and `placed.png` (1.1, r15, `flow/final.tcl` and `flow/eco1/patch.tcl`) |
