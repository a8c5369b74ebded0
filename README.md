# Tumen-BTP

Tumen-BTP is the beam-tracking processor of a 60 GHz IEEE 802.11ay access-point baseband. It takes
four SerDes lanes through elastic buffers and a deskew unit, correlates every TRN subfield against
Ga128 and Gb128, builds a 128-tap channel impulse response, folds it into the history of the
subfield's antenna weight vector and tracks that AWV's strongest paths. Delay and phase
corrections go east to the timing-recovery block, and a report stream goes north to the MAC. It is
one flat block, `tumen_btp`, in ASAP7 at 1.0625 GHz, with 23 SRAM macros.

![Spare cells of release 1.3, run r20](runs/spares.png)

The picture is release 1.3 from run r20 (`flow/eco3/spare_map.py` on the final DEF): function
cells light grey, macros grey, and the 100 spare modules boxed, each cluster of a module drawn
three times its size about its own centre (inverters and buffers blue, NAND2 and NOR2 orange,
AOI22 and OAI22 green, XOR2 and XNOR2 magenta, flops red, tie cells black). `runs/thresholds.png`
shows the threshold flavours of release 1.2 from run r17, `runs/routed.png` the routed layout of
release 1.1 from run r15, and `runs/placed.png` that run's database just after the 1.1 ECO placed
its new cells.

**Release 1.3 is commit `5f18088`.** It adds 100 spare modules (1,200 LVT spare cells and 600 tie
cells, 169.1 um2, 1.92% of 1.2's cell area) in free sites of the signed-off 1.2 layout, so that a
later functional fix can change metal and via layers only. No 1.2 cell moves or changes, no 1.2 net
gains or loses a pin or changes a wire, and the function, bench and constraints are 1.1's. Every
placed function cell has a spare of every kind within 19.0 um. It was developed in run r19
(`runs/r19_spare_cells.rst`), built and signed off from a clean checkout in run r20
(`runs/r20_clean_signoff.rst`, in several steps), and in run r21 (`runs/r21_clean_signoff.rst`)
one uninterrupted `make signoff` in a fresh clone of `97fe6c4`, whose builds read nothing that
differs from `5f18088`, built and signed off all four releases in 214 minutes and exited 0:

    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    SIGNOFF PASS tumen_btp_eco2: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco2-lef-equal: PASS, build/eco2/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco2-compare: PASS
    SIGNOFF PASS tumen_btp_eco3: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco3-lef-equal: PASS, build/eco3/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco3-compare: PASS
    spares: PASS

The 1.3 own checks also printed `def_diff: PASS`. `make release-eco3` (`signoff run
signoff/tumen_btp_eco3.toml --release`) then passed on the same build, with release true, nothing
not run and the record check 20 of 20. Every database, netlist, LEF and Liberty view of r21 equals
r20's byte for byte (SPEF and GDS apart from their dates), and every sign-off figure equals r20's
apart from the RTL simulation time. The commits after `5f18088` add the r21 record, this README
and `make eco3-clock-reference` (a measurement that no build or check reads).

**Release 1.2 is commit `4bc45ee`.** It swaps the threshold flavour of 54,192 placed cells of the
signed-off 1.1 layout and changes nothing else: no cell moves, no wire, via or fill changes, and
the function, bench and constraints are 1.1's. Standard-cell leakage at SS (0.63 V, 100 C) falls
to 46.6% of 1.1's, and the worst setup slack at SS returns from +6.3 to +29.6 ps. It was built and
signed off in run r17 (`runs/r17_threshold_swap.rst`), and `make signoff` from a clean checkout
of `4bc45ee` builds and signs off all three releases in run r18 (`runs/r18_clean_signoff.rst`):

    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    SIGNOFF PASS tumen_btp_eco2: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco2-lef-equal: PASS, build/eco2/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco2-compare: PASS

It took 169 minutes. In r18 the 1.0 and 1.1 databases, netlists, LEF and Liberty views are byte
for byte r16's, and 1.2's are r17's (its GDS differs only in the records' dates), so adding the
RVT files to the 1.2 steps changed nothing of the earlier releases. `make release-eco2`
(`signoff run signoff/tumen_btp_eco2.toml --release`) passed on r17's build and again on r18's,
with release true and nothing not run. The commits after `4bc45ee` add the records of r17 and
r18, this README and the record scripts' unit attribution (`flow/eco2/report.tcl`), none of which
the build reads.

**Release 1.1 is commit `ece2fdb`.** It adds `CTRL.CNTCLR`, which clears the five statistics
counters without a core reset, and reads 2 in `ID[15:8]`. It was built as a functional ECO on
the signed-off 1.0 database (below), first in run r15 (`runs/r15_release_1_1.rst`). Run r16
(`runs/r16_clean_signoff.rst`) then ran `make signoff` once, whole, in a fresh clone of `04fe330`
(which differs from `ece2fdb` only in the README and r15's record) with an empty build folder, in
144 minutes. It ended:

    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef

`make release-eco1` (`signoff run signoff/tumen_btp_eco1.toml --release`) passed on the same
build. r16's 1.0 and 1.1 databases, netlists, LEF and Liberty views are byte for byte those of
r15, and its sign-off figures equal r15's, so the figures below are r15's and r16's alike. In
r15 itself, the own checks on the 1.1 database had failed at four-state (Icarus could not parse
an assertion of the RTL patch); the patch compiles that assertion for Verilator only since
`e28d451`, and in r16 four-state passed on the 1.1 RTL.

**Release 1.0 is commit `48a16d4`,** signed off by run r13 (`runs/r13_release.rst`). Its RTL,
flow scripts and database are unchanged in 1.1: `rtl/` is locked at its 1.0 content, and
`make signoff` still builds 1.0 from it and signs it off before the ECO starts. In r15 the 1.0
build's DEF, final report, LEF and timing views came out byte for byte those of r13, and in r16
those of r15.

**RTL freeze** was declared at commit `8282968`. Two changes followed, each with its reason in a
run record: a reset on the report queue's last flag, found by the four-state simulation
(`b16dacb`, `runs/r06_four_state.rst`), and the removal of ten register bits that always held a
constant and that synthesis removed, so that the netlist-to-RTL proof had no partner for them
(`c585f71`, `runs/r09_rtl_proof.rst`). Bench, coverage and mutants passed again after each.
Release 1.1 changes no file of `rtl/`: its RTL change is the patch `eco/eco1_rtl.patch`.

## Release 1.3

| change against 1.2 | where |
|---|---|
| 100 spare modules in free sites: 1,200 LVT spare cells (inverters and buffers of two drives, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2 and two flops a module) and 600 tie cells, 169.12 um2 (1.92% of 1.2's cell area) | `flow/eco3`, `doc/specification.rst`, Spare cells |
| every spare input tied low by its group's tie cell, outputs open, flops clocked by no tree and in no chain, all `dont_touch`, names `spare_<unit>_<nn>_<kind>` | `flow/eco3/place.tcl` |
| tie nets routed on M1 to M3 in a scratch session with every 1.2 net held as special wiring; every 1.2 cell, net, wire, via and fill shape kept | `flow/eco3/route.tcl`, `flow/eco3/def_diff.py` |

The stage is scripted on the 1.2 final database (`flow/eco3`, `mk/eco3.mk`). A query of the
database gives each function cell its unit and finds the free sites under the fill. The 100
modules are shared over the units by cell area (one at least to each unit of 10 um2), start at
the weighted k-means centres of each unit's cells, and move to the Manhattan middle of the cells
nearest them, which bounds the reach. Each module is six groups, each in one row with its tie cell
in the middle, placed in the free window that brings the module's farthest cell nearest. A window
may not lie under an M1 wire or V1 via of a 1.2 net, nor under a 1.2 M2 shape near the flops'
internal M2, which the spare's own metal would short, and needs free M2 tracks over it for the
tie net. Fill leaves the windows and fills what is left of
them. The router moves neighbouring wires of ordinary nets whatever their wire type, so a scratch
session reads the placed DEF, turns all 63,833 routed 1.2 nets into special wiring, and routes
only the 600 tie nets; their wiring is then encoded into the placed database, and the final DEF
is checked to carry it exactly. A group whose tie net the router cannot finish takes another
window, with more free tracks, in the next round.

Targets of release 1.3, every figure from run r20 on the clean clone and equal in run r21; every timing and power
figure through a macro is an estimate:

| target | limit | measured | source | state |
|---|---|---|---|---|
| spare cells | about 2% of 1.2's cell area, 1,800 cells (plan) | 1,800 cells: 100 of each of the 12 kinds and 600 ties, 169.13 um2 (1.92% of 8,799.7 um2), all LVT | sign-off goals (cells_added), `make spares` | met |
| reach | every function cell within 20 um of a spare of every kind | 19.01 um at worst (`u_core.u_hist.group_q[206]` to `spare_track_15_xnor2`); p99 15.66 um | `make spares` | met |
| 1.2 cells and nets | nothing moved, removed or resized; no 1.2 net rerouted or with a pin gained or lost | 0, 0, 0; 0 of the 1.2 nets (sign-off counts 600, the tie nets); all 63,833 1.2 nets with equal pins and wiring | sign-off frozen and goals, `make eco3-def-diff` | met |
| held layers | V0, V3 to V9, M4 to M9 and Pad unchanged | 0 changes on each | sign-off frozen | met |
| worst setup at SS, func | not below 1.2's +29.629 ps | +30.4 ps (output `tmg_corr_awv[2]`, whose port budget moved +0.82 ps: see What is open; 1.2: +29.6); worst internal path +30.6 ps (1.2: +30.8) | sign-off slack, goals | met |
| hold at SS and FF, both modes | slack 0 | +3.9 ps at FF and +19.6 ps at SS in both modes, as in 1.2; shift setup +5,057.5 ps | sign-off slack | met |
| clock skew and insertion delay, Gray buses | within 0.1 ps of 1.2's | clock trees: largest change 0.0 ps of 48 figures; Gray buses: 0.1 ps (one digit of the report) on two of 80 figures | `make eco3-compare` | met |
| leakage at SS | at most 3.5400 mW | 3.4242 mW (1.2: 3.4120); the spares add 0.0122 mW; power on the workload 112.165 mW (1.2: 112.152) | sign-off power, goals | met |
| SLVT share, IR drop, DRC, LVS | as before | SLVT 1.93% of 64,330 cells; IR drop 1.28% (estimate); DRC and LVS pass | sign-off, `make eco3-own-checks` | met |
| LEF | equal to 1.0's | equal byte for byte | `make eco3-lef-equal` | met |

## Release 1.2

| change against 1.1 | where |
|---|---|
| 54,015 cells LVT to RVT and 173 data-path cells SLVT to LVT, ranked by leakage saved per ps, never below the floor of each path | `flow/eco2/swap.tcl`, r17 |
| 4 buffers of the core reset net LVT to SLVT, which win back the 23 ps that 1.1 lost there | r17 |
| kept as in 1.1: the clock network (1,291 cells), the synchronizer flops (134) and the Gray pointer paths (204) | `doc/specification.rst`, Threshold swap |
| the GDS merges the kit's RVT cell layouts; the RVT LEF and Liberty join only the 1.2 steps, and 1.0's and 1.1's views rebuild byte for byte | `mk/eco2.mk`, r17, r18 |

The swap is a scripted stage on the 1.1 final database (`flow/eco2`, `mk/eco2.mk`). One session
times func at SS on 1.1's extracted parasitics with the locked SDC, raises the reset cone with
faster cells, and swaps the candidates in batches of 4,000, best leakage saved per ps of added
delay first, undoing on each path below its floor the least valuable swaps. The floor is 1.0's
worst slack (+29.7 ps) plus a 1.0 ps guard band, or for an endpoint that 1.1 left below it, its
1.1 slack; the band's derivation and measurements are in the specification and in r17. Fresh
sessions then time each mode at SS and FF with the swaps made, reading the constraints after them
as sign-off does, and undo what falls below its floor; the last session makes the swaps in the
database with `swapMaster` and writes the final files. Sign-off's `frozen` check proves every cell
in its place and every layer from V0 to Pad unchanged, and `flow/eco2/def_diff.py` finds the two
DEFs different only in the flavour suffix of 54,192 masters.

Targets of release 1.2, every figure from run r17 at `4bc45ee` (r18, `make signoff` from a clean checkout of `4bc45ee`, gave every sign-off figure equal apart from the RTL simulation time); every timing and
power figure through a macro is an estimate:

| target | limit | measured | source | state |
|---|---|---|---|---|
| standard-cell leakage at SS | at most 60% of 1.1's (goal 3.5400 mW with the macros) | 0.4473 of 0.9588 mW, 46.6%; 3.412 mW with the macros | sign-off power at SS, goals | met |
| worst setup at SS, func | not below 1.1's +6.3 ps; the reset cone's loss won back | +29.6 ps (output `tmg_corr_awv[2]`); reset paths +41.2 ps (1.0: +29.7) | sign-off slack, goals | met |
| setup in mode shift at SS | slack 0 | +5,057.8 ps | sign-off slack | met |
| hold at SS and FF, func and shift | slack 0 | +3.9 ps at FF in both modes, +19.6 ps at SS | sign-off slack | met |
| cells added, removed, moved; nets rerouted | 0 | 0, 0, 0, 0; 54,192 resized | sign-off frozen and goals | met |
| clock tree skew and insertion delay | within 2 ps of 1.1's | largest change 0.2 ps (core_clk skew at SS, 69.9 against 69.7 ps); insertion at most 318.2 ps, as in 1.1 | `make eco2-own-checks` (eco2-compare) | met |
| Gray bus delay and spread | within 2 ps of 1.1's | largest change 0.3 ps (lane 0 write, earliest arrival at SS); at most 539.8 ps and 88.3 ps (lane 3 write, SS) | `make eco2-own-checks` (eco2-compare) | met |
| SLVT share of cells | 25% | 1.99% (1,243 of 62,530); RVT 86.38%, LVT 11.63% | `make eco2-own-checks` | met |
| LEF | equal to 1.0's | equal byte for byte | `make eco2-lef-equal` | met |
| static IR drop at SS, VDD | 3% | 1.28% (1.1 at SS: 1.28%; estimate) | sign-off ir | met |
| slew, capacitance | Liberty and SDC limits | none over | sign-off electrical | met |
| power on the workload | none | 112.15 mW at SS (1.1: 113.71); at TT 116.37 mW, 3.024 of it leakage (1.1: 117.18 and 3.080) | sign-off power | recorded |

## Release 1.1

| change against 1.0 | where |
|---|---|
| `CTRL[3]` CNTCLR clears SUBFIELDS, STROBE_DROPS, REPORT_DROPS, REPORT_TRUNCS and ALIGN_LOSSES; it travels to the core as a toggle in the configuration transfer, with the first transfer after either reset only resynchronizing it | interface document, Registers and Clearing the counters |
| an event in the clear's cycle counts after the clear; a status read 40 hclk cycles after the write shows the counts since the clear; outcomes against transfers, snapshots and each reset | interface document, Where requests meet and Resets during a transfer |
| `ID[15:8]` reads 2 | interface document, Registers |
| seven new registers (five in hclk, two in core_clk), 81 registers and 2 outputs with new logic | `eco/eco1_rtl.patch`, r15 |
| bench: CNTCLR writes in all twelve runs, judged by range; model of the counters | `eco/eco1_bench.patch`, `doc/testbench.rst` |
| layout: 487 cells added (466 copied, 4 boundary buffers, 7 registers, 10 hold buffers), 318 dead cells removed, no 1.0 cell moved or resized; scan chain 4 has 161 flops, chains 6 and 9 880 | r15, `doc/integration.rst` |

The ECO works on the 1.0 final database as scripted stages (`flow/eco1`, `mk/eco1.mk`): the
patched RTL is synthesized with the 1.0 script; `netlist_diff.py` finds the endpoints whose logic
changed, proving the rest equal with a Yosys miter; `patch.tcl` copies their cones in, hangs the
new registers on their neighbours' clock leaves and scan chains, removes the dead gates and places
the new cells with every 1.0 cell locked; `route.tcl` routes the touched nets incrementally;
`timing.tcl` repairs each mode at SS and FF on the extracted wires; and the 1.0 `final.tcl` fills
and writes the database. Sign-off's `equiv` and `rtl` prove the result against the patched
netlist and RTL, and its `frozen` check holds ports, pins, pin order, outline, placement and the
clock tree to 1.0 apart from the exceptions that `flow/eco1/frozen_except.py` lists (the 318
removed cells and the seven new registers' clock pins).

Targets of release 1.1, every figure from run r16 at `04fe330` (`make signoff` from a clean checkout),
where each equals r15's; every timing and power figure through a macro is an estimate:

| target | limit | measured | source | state |
|---|---|---|---|---|
| core_clk setup at SS, func | 941 ps, slack 0 | +6.3 ps (1.0: +29.7) | sign-off slack | met |
| setup in mode shift at SS | slack 0 | +5,650 ps | sign-off slack | met |
| hold at FF, func and shift | slack 0 | +4.0 ps in both; +18.7 ps at SS | sign-off slack | met |
| skew within each domain, SS and FF | 80 ps | core_clk 69.7 ps at SS, 51.4 ps at FF; others at most 32.7 ps | `make eco1-own-checks` | met |
| insertion delay, every clock | 350 ps | core_clk 318.2 ps at SS (latest leaf, a macro clock pin); others at most 125.9 ps | `make eco1-own-checks` | met |
| Gray pointer bit delay and spread, 8 buses, SS and FF | 940 ps, 400 ps | at most 539.8 ps and 88.0 ps (lane 3 write, SS), as in 1.0 | `make eco1-own-checks` | met |
| die outline, 3:2, and pins | as 1.0 | 249.10 x 166.05 um, ratio 1.5002; LEF equal to 1.0's byte for byte | sign-off frozen and goals, `make eco1-lef-equal` | met |
| no 1.0 cell moved, ports, pins, clock tree kept | frozen | 0 moved, 0 resized, 318 removed (listed), 7 new clock sinks (listed) | sign-off frozen | met |
| cells added | at most 600 (ECO synthesis, set before the run) | 487 | sign-off goals | met |
| static IR drop per rail | 3% | 1.18% on VDD, 1.04% on VSS (estimate) | sign-off ir | met |
| SLVT share of cells | 25% | 2.26% (1,412 of 62,530) | `make eco1-own-checks` | met |
| slew, capacitance | Liberty and SDC limits | none over | sign-off electrical | met |
| scan shift through every chain | no mismatch | 16 chains, chain 4 of 161 flops, chains 6 and 9 of 880 | `make eco1-own-checks` | met |
| bit-exact against the model, CNTCLR counts within their ranges | every word and read | 12 of 12 runs on the RTL and both netlists | sign-off bench, gatesim | met |
| throughput, updates per subfield | 2 samples per cycle, 1 | 2.0, 1.0 | sign-off bench | met |
| power on the workload | none | 117.2 mW at TT (estimate) | sign-off power | recorded |

## Release 1.0: targets and results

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

| check | command | state in r18 (all three releases, `make signoff` from a clean checkout of `4bc45ee`; r16 gave the same for 1.0 and 1.1), and in r20 and r21 for 1.3 (r21: `make signoff` from a clean checkout, all four releases) |
|---|---|---|
| lock, design, bench, coverage, mutants | `make function` (in CI) | pass: 98.8% of lines, 98.1% of branches, 30 of 30 and 20 of 20 mutants |
| gate-level simulation, size, equivalence, netlist against RTL, structure, crossings | `make signoff` | pass |
| placement, macros, grid, routing, power, IR, DRC, LVS | `make signoff` | pass; antenna N/A (no ASAP7 rules) |
| corners, parasitics, slack, clocks, SDC, constrained, exceptions, electrical | `make signoff` | pass |
| goals (die area and ratio), rebuilt views, record | `make signoff` | pass |
| release bars | `make release` | pass |
| hand-off views (GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes) | `make handoff`, inside `make signoff` | built from the signed-off database; LEF and Liberty committed in `views/` |
| Gray buses, clock trees, SLVT and utilization, scan shift through all 16 chains, four-state RTL, hand-off LEF | `make own-checks`, inside `make signoff` | pass |
| each own check fails on its bad input | `make test-own-checks` | pass, all six (on r16's 1.0 database, again after the 1.2 changes to the SLVT check) |
| each reset-step checker of the bench fails on its bad input | `make test-reset-checkers` (in CI) | pass |
| early sign-off on the placed database | `make early` (in CI) | PARTIAL, every judged check passes |
| floorplan targets, rejection of a misplaced floorplan and of a die that is not 3:2 | `make check-floorplan test-check-floorplan` (in CI) | pass |
| reference model self-test and case regeneration | `make model-check` (in CI) | pass |
| 1.1: lock, design, bench, coverage, mutants on the patched copy | `make eco1-function` (in CI) | pass: 98.8% of lines, 98.5% of branches, 30 of 30 and 20 of 20 mutants |
| 1.1: every sign-off check, with `frozen` and the ECO's goals (no start cell moved, at most 600 cells added) | `make signoff` | pass: SIGNOFF PASS tumen_btp_eco1, 31 checks |
| 1.1: release bars | `make release-eco1` | pass |
| 1.1: the six own checks on the ECO database, and its LEF equal to 1.0's | `make eco1-own-checks`, inside `make signoff` | pass (in r15's `make signoff` four-state had failed: Icarus and the patch's assertion, fixed in `e28d451`) |
| 1.1: each CNTCLR checker of the bench fails on its bad input | `make test-eco1-checkers` (in CI) | pass, six bad inputs |
| 1.1: the LEF comparison fails on its bad input | `make test-eco1-lef-equal` | pass (on r15's views) |
| 1.2: lock of the 1.2 configuration (its design and bench are exactly 1.1's patched copy, so its function groups are those of `make eco1-function`) | `make eco2-lock` (in CI) | pass |
| 1.2: every sign-off check, with `frozen` on every metal and via layer and the goals (nothing added, removed, moved or rerouted; leakage; setup) | `make signoff` | pass: SIGNOFF PASS tumen_btp_eco2, 31 checks with record (r18; 30 in r17, whose run wrote the record) |
| 1.2: release bars | `make release-eco2` | pass on r17's and r18's builds: SIGNOFF PASS tumen_btp_eco2, 31 checks, release true, nothing not run |
| 1.2: the six own checks on the swapped database, its LEF equal to 1.0's, clock trees and Gray buses within 2 ps of 1.1's, DEF equal to 1.1's but for flavour suffixes | `make eco2-own-checks`, inside `make signoff` | pass: own-checks 6 passed, eco2-lef-equal, eco2-compare and def_diff PASS (r17 and r18) |
| 1.2: the comparisons fail on their bad inputs (moved clock and Gray figures, differing or missing endpoints, a moved or resized cell) | `make test-eco2-checks` (in CI) | pass |
| 1.3: lock of the 1.3 configuration | `make eco3-lock` (in CI) | pass |
| 1.3: every sign-off check, with `frozen` on every layer the tie nets do not use and the goals (1,800 cells added, nothing removed, moved or resized, no 1.2 net rerouted; setup; leakage) | `make signoff` | pass in r20 and r21: SIGNOFF PASS tumen_btp_eco3, 31 checks with record (rows from r19 build 3) |
| 1.3: release bars | `make release-eco3` | pass on r20's and r21's builds: release true, nothing not run |
| 1.3: the six own checks on the database with spares, its LEF equal to 1.0's, clock trees and Gray buses within 0.1 ps of 1.2's, the DEF comparison with 1.2, and the spare check | `make eco3-own-checks`, inside `make signoff` | pass in r21 (inside `make signoff`) and in r20 (second run, after `1a82deb`): own-checks 6 passed, eco3-lef-equal, eco3-compare, def_diff and spares PASS |
| 1.3: the spare check and the DEF comparison fail on their bad inputs | `make test-eco3-checks` (in CI), `make test-spares-database` | pass: seven dumps and three DEFs in CI; three faults in a copy of r20's 1.3 database |

The states are from r18 unless the row names another run. The function groups (first rows) also
pass in CI at every landing. `make release` (1.0) ran on r16's build too and passed (release true, nothing not run).

The bench has twelve runs, the most that sign-off takes, so the resets stepped over every cycle of
a configuration transfer, a status snapshot and a lane's readmission run inside the four reset
runs (`doc/testbench.rst`). After a core reset the next subfield is always a first update, so a
configuration taken in part that touched only the FOLD or TRACK fields would not show in the
core-reset steps; the AHB and lane steps cover those fields.

## What is open

Nothing is pending for any release: `signoff/pending` is empty. These limits of what was
checked remain:

- Release 1.3: sign-off's `nets_rerouted` counts every net whose wiring differs from the start,
  so the 600 new tie nets too, and `frozen.except` does not take them out of the figure. The goal
  therefore bars `nets_rerouted - 600`, the plan's tie-net count, and `make eco3-def-diff` shows
  that all 63,833 1.2 nets keep their pins and wiring and that the only new nets are tie nets
  between spare pins.
- Release 1.3: the output `tmg_corr_awv[2]` moved again, to +30.4 ps from 1.2's +29.6 ps, though
  no clock sink changed, so 1.3 does not keep that figure as it was. `make eco3-clock-reference`
  traced it on r21's sign-off sessions (`runs/r21_clean_signoff.rst`): the tie wires add up to
  0.07 fF to 197 of the 830 clock-tree nets, register clock latencies move by at most 0.068 ps
  and their mean by 0.008 ps, and the register nearest the mean, from which every core_clk port
  budget counts, changes from `u_core.u_report.q1[60]` to a Golay stage-5 tap register. The two
  have the same midpoint latency but late arrivals 0.82 ps apart, and the budgets move by that.
  Keeping the tie wires out of coupling range of every clock net was not tried. The worst
  internal path (`u_eb0.queue0_q[44]` to `u_deskew.column_q[67]`) is 0.2 ps worse than in 1.2
  (+30.6 against +30.8 ps); its cause was not traced.
- Release 1.3's spare flops are `DFFHQNx1`, which has no scan mux: a register that a later fix
  builds from one is not in any scan chain. The scan flop `SDFHx1` runs its pins on M2 over most
  of the row's tracks, where 1.2's wires cross the free sites, and could not reach every cell
  within 20 um.
- The 1.3 reach is measured between cell centres to placed standard cells; the macros' pins and
  the clock network are left out, as the plan says.
- The 1.3 stage routes the tie nets with every 1.2 net held as special wiring, in which the router
  leaves out LEF58 corner spacing; the stage's own rounds run the router's rule checker on the
  final database to find those (r19 build 3 had seven, which sign-off's routing and DRC checks
  found too).

- Release 1.2's sign-off corner for power is SS; its TT figures come from a run of its own
  (`make eco2-power-tt`). Three fifths of 1.2's remaining standard-cell leakage is the clock
  tree's SLVT buffers and gates, which keep their flavour by rule (`runs/r17_threshold_swap.rst`).
- In 1.2 the output `tmg_corr_awv[2]` ends at +29.6 ps, 0.06 ps under 1.0's +29.7 ps and 0.68 ps
  under its 1.1 slack, with no swapped cell on its path: its budget counts from the register
  nearest the mean core_clk arrival, which the swapped sinks moved by 0.1 ps. The release bar is
  1.1's +6.3 ps.

- The SRAM macros have typical-only timing views and no layout in the kit, so every timing and
  power figure through them is an estimate, the GDS holds them as empty cells, and sign-off's LVS
  traces the metal to their LEF pins (ASAP7 has no LVS deck).
- Static IR drop assumes all 23 macros active at their stated power, fed over every M6 strap.
- The cause of r12's 13 unrouted ECO nets is found (`runs/r14_eco_routing_cause.rst`): the
  router's incremental window rerouted nothing, and later ECO rounds repaired with wire-load
  estimates. The 1.1 ECO uses the fix. The 1.0 ECO scripts keep their workaround, because a fix
  there would change the released 1.0 database: in r13, 18 touched nets were detail-routed from
  stale guides (all connected, LVS passing) and the shift rounds repaired new nets on wire-load
  estimates.
- Release 1.1's setup slack on core_clk is +6.3 ps at SS against 1.0's +29.7 ps. The worst path
  runs from the core reset synchronizer to the tracker's clock-gate enable, whose net now also
  feeds the ECO's buffer for the new counters' resets. The setup rounds only size cells, because
  repair on the routed database crashed OpenROAD's global router (`runs/r15_release_1_1.rst`).
  Release 1.2 wins it back with four SLVT buffers on that net (+41.2 ps there).
- Two CLEAR writes within one transfer time cancel each other (1.0 and 1.1); the interface asks
  software to space them by 40 hclk cycles (design review E9).
- After a core reset the next subfield is always a first update, so a configuration taken in part
  that touched only the FOLD or TRACK fields would not show in the core-reset steps.
- A second draw of mutants (`--seed 2`) on the 1.1 copy (which is also 1.2's design and bench)
  left two survivors in the new logic that no port-level test can catch: the AHB reset of `cntclr_waiting_q` (the first transfer after the
  reset always leaves before a write can reach the flag) and `toggle_known_q` held at 1 (it only
  moves a clear within a window that the interface leaves open). The default draw catches all.
- The deferral of a flip while a resynchronizing transfer is due cannot be seen at the ports,
  because every CNTCLR write starts a transfer of its own with the old toggle; it has no bad input.
- `make clock-tree` does not measure clock-pin slew, because the constraints set no clock slew
  limit; sign-off measures it at TT.

## Using it

The test command is `make ci`. It runs the model checks, the latency testbench for 2, 3 and 4
paths, sign-off's function groups with coverage and mutants on 1.0 and on the patched 1.1 copy,
the lock checks of the 1.2 and 1.3 configurations, the reset-step and CNTCLR checkers, the 1.2
comparisons and the 1.3 spare and DEF checks against their bad inputs, the flow through global
placement with its checks, and early sign-off on the placed database, in about 13 minutes from a
clean checkout. The 1.2
configuration's function groups are not run apart in CI, because its design and bench are
exactly 1.1's patched copy, which `make eco1-function` judges.

`make signoff` rebuilds 1.0 to GDS with its hand-off views and signs it off with the own checks,
builds the 1.1 ECO on that database beside the 1.0 sign-off, signs off 1.1 with its own checks
beside the 1.2 threshold swap, signs off 1.2 beside the 1.3 spare-cell stage, and then signs off
1.3 and runs the own checks on its database; it fails when any of these fails. From a clean
checkout it took 169 minutes for three releases in r18 (69 to the 1.0 views, 57 for the 1.1 ECO
beside the 1.0 sign-off, 16 for the 1.2 swap and 24 for the 1.2 sign-off), and 214 minutes for
all four in r21 (the 1.0 views at 67 minutes, 1.3's stage 39 minutes and its views 6 more, beside
the 1.2 sign-off, and the 1.3 sign-off and own checks 25 minutes). At most 39.8 GB of the
machine's 47 GB were in use; a further large job beside it can run out of memory, as in r20. `make release`,
`make release-eco1`, `make release-eco2` and `make release-eco3` run the release bars of each
release on what `make signoff` built; `make eco2-baseline` judges 1.1's power at SS with the 1.2 configuration,
`make eco2-power-tt` 1.2's at TT, and `make eco2-report` writes the swap tables of the run record.
`make eco1-src` writes the patched copy under `build/eco1/src`, `make own-checks` the own checks
alone, `make handoff`, `make eco1-handoff`, `make eco2-handoff` and `make eco3-handoff` write the
views for chip integration, and `make bench` runs the 1.0 testbench alone. `make eco3` places the
spare cells, `make spares` checks them, `make spare-map` draws them, `make eco3-clock-reference`
measures which register the core_clk port budgets count from in the 1.2 and 1.3 sign-off sessions
(after `make signoff`), and
`make test-spares-database` makes the spare check's three faults in a copy of the 1.3 database.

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
| `tests/cases/` | generated case files (see `tests/cases/README.rst`) and the bad inputs of the own checks; `compare_checks/`, `compare_endpoints/` and `def_diff/` are 1.2's, `spares/`, `spares_*.tcl` and `def_diff_eco3/` 1.3's (`doc/checks.rst`) |
| `tb/` | top-level testbench, unit testbenches and cell models for our own simulations |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage on the routed database, `flow/eco1/`, the 1.1 functional ECO, `flow/eco2/`, the 1.2 threshold swap, and `flow/eco3/`, the 1.3 spare cells |
| `eco/` | release 1.1's patches to the RTL, bench and model, applied by make to a copy |
| `mk/` | make rules of the own checks, the bench checkers, the 1.1 ECO, the 1.2 swap and the 1.3 spares |
| `views/` | hand-off LEF and Liberty at SS and FF of 1.0, 1.1 (`*_eco1*`), 1.2 (`*_eco2*`) and 1.3 (`*_eco3*`), generated by `make handoff` and `make eco1-handoff` to `make eco3-handoff` |
| `signoff/` | sign-off configurations of 1.0 to 1.3 (1.2's with its power corner files), the 1.1 ECO's frozen exceptions and the locked limits |
| `runs/` | table of runs and records of the runs that decided something |

`runs/spares.png` is release 1.3 from run r20, drawn by `flow/eco3/spare_map.py` from the final DEF (`make spare-map`). `runs/thresholds.png` is release 1.2 from run r17, drawn by `flow/eco2/vt_map.py` from the final
DEF. `runs/routed.png` and `runs/placed.png` are from run r15 (r16's databases are byte for byte
r15's, and 1.2 keeps every wire): `runs/routed.png` is written by the final stage
(`flow/final.tcl`) and `runs/placed.png` by the ECO's patch stage (`flow/eco1/patch.tcl`).
