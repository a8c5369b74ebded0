r20: four releases from a clean checkout
========================================

r20 is a fresh clone with an empty build folder and an empty ``HOME``. It was not one
uninterrupted ``make signoff``, and this record says where it broke:

1. ``make gds handoff eco1-src eco1-gds eco1-handoff eco2-gds eco2-handoff`` at ``7a6dde3``
   (02:27 to 04:52) built 1.0, 1.1 and 1.2. Their final DEF and databases, LEF and Liberty views
   are byte for byte r18's.
2. The clone moved to ``51e304d`` and ran ``make signoff`` (05:07 to 06:16). Content stamps rebuilt
   nothing of 1.0 to 1.2, apart from the patched copy's synthesis (new files under ``tests/cases``),
   whose netlist came out the same. During the run the clone moved to ``0fec77b`` and
   ``5ce44e5`` (the spare flop, views and records), before the 1.3 stage started. 1.0, 1.1 and 1.2
   signed off. The 1.3 stage's router was killed by the kernel for lack of memory (a working
   build's rule checker ran beside it and beside the 1.2 sign-off), so the 1.3 sign-off and own
   checks ran on nothing and failed.
3. The clone moved to ``314311a`` (the rule checker in the stage's rounds) and ran
   ``make eco3-gds eco3-handoff`` (06:19 to 06:59), then, at ``3efe780`` (record rows only), the
   1.3 sign-off and ``make release-eco3`` side by side (07:00 to 07:21), and ``make eco3-own-checks``.
   The own checks failed at clock-tree and eco3-compare (below), the clone moved to ``1a82deb``
   with the two checks fixed, and ``make eco3-own-checks`` ran again (07:25 to 07:29).

Verdicts
--------

``make signoff`` (step 2) printed at its end::

    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    SIGNOFF PASS tumen_btp_eco2: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco2-lef-equal: PASS, build/eco2/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco2-compare: PASS

Step 3 on the 1.3 database::

    SIGNOFF PASS tumen_btp_eco3: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco3-lef-equal: PASS, build/eco3/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco3-compare: PASS
    def_diff: PASS
    spares: PASS

``make release-eco3`` ended in the same SIGNOFF PASS line; its report has release true and nothing
not run. The record check compared 20 figures with r19 build 3's rows and passed.

The first own-check run failed twice, both times in the checks:

- clock-tree: "200 leaves reached by no clock", the spare flops, whose clock pins the plan ties
  low. The check now leaves out flops named ``spare_*`` whose clock pin is on a spare tie net, and
  says how many.
- eco3-compare: "lane3 write arrival max at ff: 354.3 ps against 354.2 ps" and "lane1 read delay
  min at ss: 108.9 ps against 108.8 ps", a change of one digit of the reports' 0.1 ps, which the
  float comparison read as more than 0.1. It now rounds the difference first; a move of 2 ps still
  fails (``make test-eco2-checks``).

The 1.3 stage
-------------

The stage took 36 minutes on 8 threads, in three rounds:

=====  ==================================================  ======================================
round  router (scratch session)                            rule checker (final database)
=====  ==================================================  ======================================
1      4 tie nets in violations: ahb_01 tie3, comb_03       not run
       tie4, golay_08 tie2, hist_05 tie6 (4, 3, 3 and 2
       free M2 tracks over them)
2      0                                                   6 tie nets in 7 corner-spacing
                                                           violations on M2 (golay_12 tie5,
                                                           golay_14 tie3, golay_16 tie2 and tie3,
                                                           track_15 tie4, track_16 tie3)
3      0                                                   0
=====  ==================================================  ======================================

Rounds 1 and 2 equal r19 build 3's, which ran with the same inputs. Each round's router left six
violations among held 1.2 wires alone (minimum area of three AHB port wires, r19), and each checker
run listed 535 markers among 1.2 nets alone and 29 of one tie net alone, which the stage does not
count. Fill: 6,029 fill cells left the windows and 373 filled what the spares left of them.

Plan against placed:

==========  =====  ======  ==========  ==========
kind        plan   placed  flavour     area (um2)
==========  =====  ======  ==========  ==========
each of 12  100    100     LVT         142.88 all
tie         600    600     LVT         26.24
total       1,800  1,800               169.13
==========  =====  ======  ==========  ==========

By region (modules, plan and placed alike): golay 22, track 20, peak 14, hist 11, report 6,
comb 4, eb1 to eb3 3 each, eb0, ahb, csr, ctrl and deskew 2 each, lane0 to lane3 1 each.

Reach: the worst cell is ``u_core.u_hist.group_q[206]`` at (165.32, 120.56) um, 19.01 um from
``spare_track_15_xnor2``; every kind lies within 19.01 um of every function cell, p99 15.66 um.
The module ``spare_track_15`` is one of those whose group moved in round 3, which raised the worst
reach from the plan's 18.41 um.

Sign-off figures, 1.2 (r18) against 1.3:

==========================  ==============  ================================
figure                      1.2             1.3
==========================  ==============  ================================
setup, func SS (ps)         +29.6           +30.4
setup, func TT (ps)         +111.7          +111.7
setup, func FF (ps)         +157.3          +157.9
hold, func SS / FF (ps)     +19.6 / +3.9    +19.6 / +3.9
setup, shift SS (ps)        +5,057.8        +5,057.5
setup, shift FF (ps)        +6,224.5        +6,224.6
hold, shift SS / FF (ps)    +19.6 / +3.9    +19.6 / +3.9
leakage at SS (mW)          3.4120          3.4242
power at SS (mW)            112.152         112.165
IR drop at SS               1.28%           1.28%
cell area (um2)             8,799.7         8,968.8
cells added / removed       0 / 0           1,800 / 0
cells moved / resized       0 / 54,192      0 / 0
nets rerouted               0               600 (the tie nets; 1.2 nets 0)
==========================  ==============  ================================

Every figure equals r19 build 3's, though six groups moved in round 3. The own checks measured the
clock trees unchanged (largest change 0.0 ps of 48 figures) and the Gray buses within one digit
(0.1 ps, two of 80 figures). SLVT is 1.93% of 64,330 cells.

Not checked here: the DRC deck ran on 85 of the die's 425 windows, as sign-off draws them. The
1.3 views of step 3 equal the ones committed from r19 build 3 byte for byte.
