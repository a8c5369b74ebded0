r17: release 1.2, threshold swap on the 1.1 database
===================================================

r17 built release 1.2 on the build folder of r16 (a clean build of ``04fe330``, whose 1.1 final
database is byte for byte r15's) with the scripts of ``flow/eco2`` at ``4bc45ee``, and signed it
off there with ``signoff run signoff/tumen_btp_eco2.toml --record``. The build from a clean
checkout of all three releases is r18 (``runs/r18_clean_signoff.rst``).

Baseline and leakage goal
-------------------------

Before any swap, the 1.2 configuration judged the 1.1 database at its new power corner, SS
(0.63 V, 100 C): ``signoff run signoff/tumen_btp_eco2.toml -D eco2=build/eco1 --only power,ir``
(now ``make eco2-baseline``). From its report and ``power/instances.tsv``:

=====================================  ===========
1.1 at SS                              figure
=====================================  ===========
leakage_power_mw                       3.9235
of it the 23 macros' Liberty leakage   2.9647
of it standard cells                   0.9588 (LVT 0.6693, SLVT 0.2895)
power_mw (workload)                    113.71
ir_drop_pct                            1.28
=====================================  ===========

The macros' leakage is the same at every corner, since their Liberty is typical only. The goal was
written into the configuration before the layout run: 60% of the standard cells' part, macros
unchanged, 0.6 x 0.9588 + 2.9647 = 3.5400 mW.

Runs of the stage
-----------------

The swap session (``flow/eco2/swap.tcl``) was developed in three trial runs on this build, and
the stage then ran whole twice:

- trial 1 stopped in OpenSTA (an assertion in ``Path::prevArc``): the reset-cone pass kept a path
  object across a later search. The pass now keeps the endpoint's name and searches again.
- trial 2 asked for a slack after every single swap, so each query re-timed the design; it was
  stopped. A batch now reads all its slacks on one timing and then swaps.
- trial 3 ran through (54,653 swaps), but the kept cells were keyed by the database's names,
  which escape the brackets of bus bits, while the swap list uses the timer's names: synchronizer
  and Gray pointer flops with bus bits were swapped. ``kept_cells`` now returns the timer's names.
- build 1 (``31edfe8``, 54,192 swaps) passed sign-off, but two faults showed: the hand-off LEF had
  gained obstructions on RVTN and RVTP (below), and the check sessions read the constraints before
  making the swaps, so their port budgets still counted from 1.1's clock arrivals. Sign-off gave
  29.629 ps at ``tmg_corr_awv[2]`` where the check session had 30.311 ps.
- build 2 (``4bc45ee``): the check sessions make the swaps first and then read the constraints, and
  1.1's slacks come from base sessions of their own. It wrote the same swap list as build 1, byte
  for byte, and its checks now give sign-off's 29.629 ps.

Build 2's stage took about 15 minutes on 4 threads: the swap session 184 s, four base sessions,
four checks of one round (none undid a swap) and the final session 126 s.

Kept cells and the reset cone
-----------------------------

=================  =====  ==========================
kept by rule       cells  flavour in 1.1
=================  =====  ==========================
clock network      1,291  1,123 SLVT, 168 LVT
synchronizers        134  LVT
Gray pointer paths   204  LVT (48 flops, 156 buffers)
=================  =====  ==========================

Two endpoints from the core reset synchronizer (``u_rst_core.stage2_q``) lay below the floor.
The cone pass tried the cells of the worst path in order and kept four, each only because it
raised the worst of those endpoints::

    wire509        BUFx6f  LVT to SLVT   6.27 to 13.79 ps
    _55915_        BUFx2   LVT to SLVT  13.79 to 23.24 ps
    load_slew1702  BUFx4f  LVT to SLVT  23.24 to 30.16 ps
    _70982_        BUFx2   LVT to SLVT  30.16 to 41.19 ps

So the 23 ps that 1.1 lost there came back with four faster cells. No buffer was needed.

Swaps
-----

54,192 cells changed flavour (``make eco2-report``, ``build/eco2/swap_report.txt``):

=============  ======  ===========================
swap           cells   pass
=============  ======  ===========================
LVT to RVT     54,015  leakage
SLVT to LVT       173  leakage (data-path SLVT)
LVT to SLVT         4  reset cone
=============  ======  ===========================

By the clock domain of the data at the cell's output (LVT to RVT): core_clk 49,861, hclk 883,
lane_clk0 to 3 583, 575, 573 and 576, several domains 231, none 733 (the SLVT to LVT and cone
swaps are all on core_clk). By unit (LVT to RVT; cells that the flow named, such as ``_123_`` or
``holdN``, are counted with the nearest named cell in their fanout): tracker 12,817, Golay
11,767, peak 8,092, history 7,947, report 2,971, combiner 2,140, control 958, deskew 880,
elastic buffers 791 to 914 each, AHB 803, CSR 566, lanes 258 to 262 each, reset synchronizer
units 4 to 6 each, ports 567, unresolved 108. The tracker holds 106 of the 173 SLVT to LVT swaps.

Of the 60,897 candidates (62,530 cells less the 1,629 kept and the 4 of the cone), 6,709 kept their flavour (6,593 LVT, 116 SLVT): the batches undid the swaps
on paths that fell below their floor, and the electrical pass undid 6 that left a slew over its
limit.

Guard band
----------

- Timer against sign-off on the 1.1 database, func at SS, all 22,567 endpoints: largest
  difference 0.0007 ps (rounding of sign-off's figures).
- Swap session against the fresh check session on the swapped database, func at SS, all 22,567
  endpoints (``build/eco2/incremental_noise.txt``): largest difference 0.775 ps, at
  ``u_core.u_report.q1[54]$_DFFE_PP_/D`` (60.81 against 61.58 ps), from the port budgets that the
  check session reads after the swaps.

Both are under the 1.0 ps band. One endpoint ends below its floor with no swap on its path: the
output ``tmg_corr_awv[2]`` at 29.629 ps, 0.06 ps under 1.0's 29.689 ps and 0.68 ps under its 1.1
slack. Its cells are 1.1's; its budget counts from the register nearest the mean core_clk
arrival, which the swapped sinks moved by 0.1 ps.

Checks of the stage (round 1, fresh sessions)::

    eco2 check func ss:  worst setup 29.629 ps, 1 endpoint below its floor (1 with no swap on the path), 0 swaps to undo, 0 electrical violations
    eco2 check func ff:  worst hold 3.905 ps, 0 below, 0 to undo, 0 electrical violations
    eco2 check shift ss: worst setup 5057.812 ps, 0 below, 0 to undo, 0 electrical violations
    eco2 check shift ff: worst hold 3.905 ps, 0 below, 0 to undo, 0 electrical violations

Sign-off
--------

``signoff run signoff/tumen_btp_eco2.toml -j 8 --record`` on build 2 ended::

    SIGNOFF PASS tumen_btp_eco2: 30 passed; not applicable: antenna, levels, faults, record

(record is not applicable in the run that writes it: 17 figures were written to
``runs/signoff.csv``). ``frozen`` passed all 27 items: ports, pins, pin order, outline,
placement, clock tree, logic and every layer from V0 to Pad. Its figures: cells_added 0,
cells_removed 0, cells_resized 54,192, cells_moved 0, nets_rerouted 0. The goals passed:
``leakage_power_mw`` 3.412 (at most 3.540) and ``setup_slack_ns`` 0.029629 (at least 0.006273).

``flow/eco2/def_diff.py`` on the two final DEFs: 1,950,305 lines each, 54,192 differ only in a
master's flavour suffix, none otherwise.

Worst slack from sign-off, ps (``flow/eco2/signoff_table.py`` on r16's 1.1 report and this one):

=====  =====  ======  ========  ========
mode   check  corner  1.1       1.2
=====  =====  ======  ========  ========
func   setup  SS         +6.3     +29.6
func   setup  TT       +116.5    +111.7
func   setup  FF       +164.4    +157.3
func   hold   SS        +18.7     +19.6
func   hold   TT         +9.9     +11.7
func   hold   FF         +4.0      +3.9
shift  setup  SS     +5,649.5  +5,057.8
shift  setup  TT     +6,141.3  +5,820.9
shift  setup  FF     +6,414.5  +6,224.5
shift  hold   SS        +18.7     +19.6
shift  hold   TT         +9.9     +11.7
shift  hold   FF         +4.0      +3.9
=====  =====  ======  ========  ========

The worst func setup path at SS is now the output ``tmg_corr_awv[2]`` (+29.6 ps); the reset
synchronizer's paths, 1.1's worst, are at +41.2 ps. The worst hold at FF (+3.9 ps, 0.13 ps below
1.1's) is now the scan path from ``u_core.u_report.q0[20]`` to a Golay tap register's scan input;
the swapped registers' clock pins and clock-to-output times moved it.

Power
-----

=========================================  ========  ========
figure (sign-off power, workload)          1.1       1.2
=========================================  ========  ========
leakage at SS, mW                          3.9235    3.4120
of it standard cells, mW                   0.9588    0.4473 (46.6% of 1.1's)
total at SS, mW                            113.71    112.15
IR drop at SS (VDD), %                     1.28      1.28
leakage at TT, mW                          3.0797    3.0238
total at TT, mW                            117.18    116.37
=========================================  ========  ========

The 1.1 column at SS is the baseline above, at TT r16's 1.1 sign-off; the 1.2 column at TT is
``make eco2-power-tt`` (the 1.2 configuration with ``-D power=tt --only power``). At TT the
standard cells leak 0.059 mW against 1.1's 0.115 mW (51%), with the macros' 2.965 mW unchanged. Every figure
holds the 23 macros' typical-only views and is an estimate.

Slack histogram of the core_clk endpoints, func at SS (the check sessions' endpoint files)::

             slack   1.1     1.2
               < 0      0       0
           0 to 10      1       0
          10 to 20      1       0
          20 to 30      0       1
          30 to 40     18     855
          40 to 50     65     536
          50 to 75    514     427
         75 to 100    282     305
        100 to 150    528     452
        150 to 200    548     815
        200 to 300    781     820
        300 to 400   1236     787
        400 to 600   3058    2678
           >= 600   13946   13302
             worst    6.3    29.6

Where the leakage stays
-----------------------

``flow/eco2/leakage_left.py`` on 1.2's sign-off instance table at SS (standard cells, 447.3 uW):

==============================  =====  =====  =====
cells                           count  uW     share
==============================  =====  =====  =====
kept: clock network, SLVT       1,123  268.7  60.1%
swapped to RVT                 54,015   86.2  19.3%
not swapped, LVT                6,593   74.5  16.7%
not swapped, SLVT                 116    8.7   1.9%
kept: synchronizers, LVT          134    3.2   0.7%
kept: clock network, LVT          168    2.0   0.5%
swapped to LVT                    173    1.9   0.4%
kept: Gray pointer paths, LVT     204    1.5   0.3%
swapped to SLVT                     4    0.5   0.1%
==============================  =====  =====  =====

Three fifths of what remains is the clock tree's SLVT buffers and gates, which keep their flavour
by rule. The LVT cells left are on core_clk paths with less room than the swap costs, most of them
in the tracker and the history read mux at the east side (``runs/thresholds.png``); the SLVT
left are data cells on the same paths.

Views and the other releases
----------------------------

``flow/views.tcl`` gained two things: the flavours to read (``VTS``, default LVT and SLVT), and
leaving RVTN and RVTP out of the abstract's obstructions. The kit's RVT cells draw no threshold
layer in their GDS (LVT cells draw layer 98, SLVT 97) but their LEF names RVTN and RVTP, which
``write_abstract_lef -bloat_occupied_layers`` turned into two obstructions over the whole die in
build 1. With them left out, 1.2's LEF equals 1.0's byte for byte. After the change, 1.0's and
1.1's views were written again on r16's databases: the LEF and both Liberty views equal r16's byte
for byte; the SDCs hold the same lines in another order (the macro derates, as before); the SPEFs
differ only in their date line.

Own checks
----------

``make eco2-own-checks`` on the 1.2 database ended ``own-checks: 6 passed`` (Gray buses, clock
trees, SLVT share and utilization, scan shift through all 16 chains, four-state on the patched
RTL, hand-off LEF), then ``eco2-lef-equal: PASS``, ``eco2-compare: PASS`` and ``def_diff: PASS``:

- clock trees against 1.1: 48 figures, largest change 0.2 ps (core_clk skew at SS, 69.9 against
  69.7 ps); the leaf counts are 1.1's;
- Gray buses against 1.1: 80 figures, largest change 0.3 ps (lane 0 write, earliest arrival at
  SS); worst bit delay 539.8 ps and spread 88.3 ps (lane 3 write, SS);
- flavours by count: RVT 54,015 (86.38%), LVT 7,272 (11.63%), SLVT 1,243 (1.99%, limit 25%); by
  the Liberty table's mean state leakage at SS: RVT 16.1%, LVT 16.0%, SLVT 67.9% (sign-off's
  instance figures, which weigh the states by the workload, are in the table above).

The two-corner sessions of the own checks print OpenSTA warnings (STA-1111) that arcs of the
kit's RVT XNOR2 cells in the FF Liberty (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, whose
library is named ``..._250407``) are missing in the SS one. The swap's sessions and sign-off time
one corner each and are not affected; the Gray buses and clock trees hold no XNOR2.

Release bars
------------

``signoff run signoff/tumen_btp_eco2.toml --release -j 6`` on the same build ended
``SIGNOFF PASS tumen_btp_eco2: 31 passed; not applicable: antenna, levels, faults``, with
``release`` true, nothing listed as not run, and ``record`` passing against the rows that the
``--record`` run had written.
