r19: release 1.3, spare cells on the 1.2 database (working builds)
==================================================================

r19 developed the 1.3 stage (``flow/eco3``) on the build folder of r17, whose 1.2 final database
is byte for byte r18's. The plan (``doc/specification.rst``, Spare cells, and the goals of
``signoff/tumen_btp_eco3.toml``) was committed in ``f4edfe8`` before the stage first ran. Each
working build below was judged by sign-off, and each failure changed the stage; the plan's
module changed once, its flop, with the reason written into the specification. The build from
a clean checkout is r20 (``runs/r20_clean_signoff.rst``).

Trials of the tie routing
-------------------------

The first placements put every group in the free window nearest its module's centre, and the
scratch session routed the tie nets with every 1.2 net held as special wiring
(``flow/eco3/route.tcl``). The router's iterations stopped falling after about five; later
iterations took up to 28 GB and were stopped. What the router could not finish:

======================================  ======  ============================================
trial                                   groups  tie nets left in violations
======================================  ======  ============================================
four groups a module, nearest window    400     31 (55 violations), all M2 shorts with
                                                held wires
four groups, windows ranked by free M2  400     18
tracks
======================================  ======  ============================================

Over both trials, 34 of 245 groups with no or one free M2 track over their span failed, 5 of 99
with two and none of 368 with three or more. Six violations in every run involve held wires alone
(minimum area of three AHB port wires on M4 and M5 at the north edge): the router checks special
wiring's area where the regular wire ended at the pin, and sign-off's routing check passes these
wires in 1.2.

Working builds
--------------

=================  ==========================================  ==========================================
build              stage                                       sign-off
=================  ==========================================  ==========================================
1 (``9b9526d``)    six groups a module, ``SDFHx1`` flops, M2   LVS: 128 shorts, 1.2 nets shorted to
                   track rule; 3 rounds, worst reach 18.52 um  spares through the cells' own M1 (80
                                                               spares had been placed under M1 wires
                                                               or V1 vias of 1.2 nets)
2 (``53f7921``)    no spare under a 1.2 M1 wire or V1 via;     LVS: 132 shorts, 1.2 M2 wires over the
                   2 rounds, worst reach 19.33 um              scan flops' pins, which run on M2
3 (``0fec77b``)    ``DFFHQNx1`` flops; 1.2 M2 kept clear of    28 checks pass; routing and DRC fail:
                   the M2 inside the cells, flop groups        7 LEF58 corner-spacing violations on M2
                   placed first; 2 rounds, worst reach         between tie nets and 1.2 nets (DRC's
                   18.41 um                                    M2.S.6 at one of them)
=================  ==========================================  ==========================================

Build 1 also found that a Verilog netlist cannot hold a tie net and a tie cell of one name, so the
tie nets are named ``..._tie<g>_net`` in the final database. In build 2, with the windows under
1.2 M1 barred, the scan flop ``SDFHx1`` could not reach every cell within 20 um (21.4 um in the
plan), because its pins run on M2 over five of the row's seven tracks. ``DFFHQNx1``, the design's
flop before scan insertion, has M2 on two, and the plan's reach came back to 18.4 um.

The scratch router does not apply LEF58 corner spacing between its wires and special wiring, so
build 3's 7 violations showed only on the final database. Each round now runs the router's rule
checker (``drt::check_drc``) on the final database, where every wire is ordinary, and moves a
group found there against another net in the next round. On build 3's database it found exactly
sign-off's seven, in 244 s on 4 threads; it also lists 535 markers among 1.2 nets alone and 29
of one tie net alone, which it does not count.

Build 3 in figures
------------------

From ``signoff run signoff/tumen_btp_eco3.toml --record`` on build 3 (the record rows in
``runs/signoff.csv``) against 1.2's sign-off (r17):

=========================  ==========  ==========
figure                     1.2         1.3 build 3
=========================  ==========  ==========
setup, func SS (ps)        +29.6       +30.4
setup, func FF (ps)        +157.3      +157.9
hold, func FF (ps)         +3.9        +3.9
setup, shift SS (ps)       +5,057.8    +5,057.5
leakage at SS (mW)         3.4120      3.4242
power at SS (mW)           112.152     112.165
cells added                0           1,800
nets rerouted (1.2 nets)   0           0 (600 counted, all tie nets)
=========================  ==========  ==========

The worst setup at SS is the output ``tmg_corr_awv[2]``, 0.82 ps better than in 1.2, and the worst
internal path (``u_eb0.queue0_q[44]`` to ``u_deskew.column_q[67]``) is 0.23 ps worse. No 1.2 net
changes (``flow/eco3/def_diff.py``), but the tie wires on M2 and M3 sit beside 1.2 wires. The
likely cause is their coupling, which would move delays by tenths of a ps, and the port budgets
count from the register nearest the mean clock arrival, which can then be another register. This
was reasoned from the figures, not traced.
