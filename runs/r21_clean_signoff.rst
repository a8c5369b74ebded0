r21: four releases by one uninterrupted make signoff
====================================================

r21 is a fresh clone of ``97fe6c4`` with an empty build folder and an empty ``HOME``, on 8
threads per run as the Makefile pins them. ``97fe6c4`` differs from the release 1.3 commit
``5f18088`` only in this README, which no build reads. One ``make signoff`` ran from 08:00 to 11:34
(214 minutes) without a stop, and built and signed off 1.0, 1.1, 1.2 and 1.3 with the own checks
on all four databases. Nothing else ran on the machine beside it apart from two single-thread
OpenROAD timing sessions on r20's sign-off files (08:05 to 08:20, below) and a memory log.

==========  ================  ===============  =============  ==================
release     final database    hand-off views   sign-off done  own checks done
==========  ================  ===============  =============  ==================
1.0         09:04             09:07            09:25          with its sign-off
1.1         10:03             10:07            10:25          with its sign-off
1.2         10:20             10:24            10:46          with its sign-off
1.3         11:03             11:09            11:29          11:34
==========  ================  ===============  =============  ==================

The most memory in use was 39.8 GB of 47 GB (09:22, 1.0's sign-off beside the 1.1 ECO); during
the 1.3 stage beside 1.2's sign-off it was 36.2 GB (10:39). r20's 1.3 stage had been killed for
memory because a working build's rule checker ran beside it as well.

Verdicts
--------

``make signoff`` printed at its end, and exited 0::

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

The 1.3 own checks also printed ``def_diff: PASS`` (all 63,833 1.2 nets keep their pins and
wiring; the new nets are the 600 tie nets). ``make release-eco3`` then ran in the same clone
(11:38 to 11:57) and ended in ``SIGNOFF PASS tumen_btp_eco3: 31 passed``; its report has release
true and nothing not run, and its record check passed 20 of 20 items against the rows of
``runs/signoff.csv``.

Equal to r20
------------

Compared with r20's clean build (``runs/r20_clean_signoff.rst``), which equals r18's for 1.0 to
1.2:

- Final databases, DEF, netlists, LEF and Liberty views of all four releases: byte for byte.
- SPEF files (final and hand-off, both corners): equal apart from the ``*DATE`` line.
- GDS files (final and hand-off): equal record by record apart from the dates in the library
  and structure headers (a comparison of the GDSII records with those dates left out).
- The 1.1 hand-off SDC files: the same lines, two derate lines of the SRAM macros in another
  order.
- The committed views under ``views/`` equal the ones built here, byte for byte.
- Every figure and item text of the four sign-off reports is equal, apart from the RTL
  simulation time, the run times, the GDS digests and the build folder's path.
- Every own-check report equals r20's, apart from the name that 1.2's comparison with 1.1 gives
  its largest change (two figures tie at 0.3 ps).

The 1.3 stage ran the same three rounds as r20 (round 1: four tie nets in router violations;
round 2: six tie nets in seven corner-spacing violations found by the rule checker; round 3:
none), with the same six violations of held 1.2 AHB port wires alone in each router round.

Figures of 1.3 (equal to r20's)
-------------------------------

- Spares: 100 modules; 1,200 LVT spare cells (100 each of INVx1, INVx3, BUFx2, BUFx4,
  NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, XNOR2xp5 and two DFFHQNx1) and 600
  TIELOx1, 169.13 um2 in all.
- Reach: worst 19.01 um, from ``u_core.u_hist.group_q[206]`` to ``spare_track_15_xnor2``;
  p99 15.66 um.
- Frozen: cells added 1,800, removed, moved and resized 0; nets rerouted 600, all tie nets
  (``nets_rerouted_of_1_2`` 0).
- Setup at SS, func: +30.448 ps; hold at FF: +3.919 ps; leakage at SS 3.4242 mW.
- Clock trees against 1.2: largest change 0.0 ps of 48 figures; Gray buses 0.1 ps of 80.

Why the output tmg_corr_awv[2] moved
------------------------------------

After the run the clone moved to ``269f321`` and ``2e0fbc1`` (the new target only) and ran
``make eco3-clock-reference`` on the 1.2 and 1.3 sign-off sessions (func, SS). It opens each
session's database, parasitics, libraries and SDC, as sign-off's own session script names them,
and measures what the SDC's ``at_mean_arrival core_clk`` chooses. The same script on r20's
sessions gave the same figures. It printed::

    clock core_clk, 9673 registers; port tmg_corr_awv[2]
    before: mean latency 250.6234 ps; chosen u_core.u_report.q1[60]$_DFFE_PP_/CLK; slack +29.629 ps, required 571.157 ps
    after: mean latency 250.6314 ps; chosen u_core.u_golay.stage[5].line.phase[1].component[1].taps_q[38]$_DFF_P_/CLK; slack +30.448 ps, required 571.978 ps
    mean moved +0.0079 ps
    register latencies: 8550 of 9673 moved by 0.0005 ps or more; largest +0.0678 ps
    nearest the before mean: u_core.u_report.q1[60] -0.0001, u_core.u_track.u_divider.d3_den[14] -0.0025, ...
    nearest the after mean: u_core.u_golay.stage[5]...taps_q[38] -0.0005, u_core.u_peak.s3_word[31] +0.0015, ...
    required time moved +0.821 ps, slack +0.819 ps
    clock-tree nets: 197 of 830 changed total capacitance; largest +6.992e-05 x 1 PF (+1.54%) on clknet_leaf_31_u_core.u_peak.gclk
    other nets of before: 2754 changed; nets only after: 600

(register names shortened here.) The chain is:

1. The tie wires on M2 and M3 run beside or across 197 of the 830 clock-tree nets, whose
   extracted capacitance grows by up to 0.07 fF. No clock net changes its pins or wires.
2. Register clock latencies move by up to +0.068 ps, and their mean by +0.008 ps.
3. The registers lie about 0.002 ps apart near the mean, so the one nearest it changes: from
   ``u_core.u_report.q1[60]`` (0.0001 ps from 1.2's mean) to a Golay tap register of stage 5
   (0.0005 ps from 1.3's mean).
4. The port's required time counts from the chosen register's late arrival. The two registers
   have the same midpoint latency but different early-to-late spreads, so their late arrivals
   differ (270.221 against 271.042 ps, from the two sessions' path reports): the budget of every
   core_clk port, and the slack of ``tmg_corr_awv[2]``, moves by +0.82 ps.

So a change of hundredths of a picosecond in the clock tree's loading is enough to move the
port budgets by most of a picosecond. The release bar (not below 1.2's +29.629 ps) holds; the
issue's expectation that 1.3 would not move the figure does not, and the move stays listed.
Keeping every tie wire out of coupling range of every clock net was not tried.

Not done here: the DRC deck ran on 85 of the die's 425 windows, as sign-off draws them.
