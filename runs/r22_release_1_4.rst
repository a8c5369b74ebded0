r22: release 1.4, the CLEAR fix as a metal-only ECO on the 1.3 database (working build)
=======================================================================================

r22 developed and signed off release 1.4 on a working build folder copied from r21's, whose 1.0
to 1.3 databases, netlists and views are r21's byte for byte. The plan (``doc/specification.rst``,
"Metal-only ECO of release 1.4"; the interface document's "Clearing the history"; the goals of
``signoff/tumen_btp_eco4.toml``) was committed in ``eb6373d`` before the layout stage first ran
under make. The stage ran three times (two forms of the fix, below); the figures of this record
are those of the second form unless a line says otherwise. No build of 1.4 from a clean checkout
has finished: run r23 (end of this record) was killed.

Function
--------

RTL (``eco/eco4_rtl.patch``, after the 1.1 patches): ``ahb_regs`` sets the CLEAR toggle to
``~cfg_hold[2]`` on a write and reads ``ID[15:8]`` as 3; ``core_csr`` sets ``cfg_q[2]`` to
``~clear_next`` on a taken change, ``clear_next`` being the D input of ``core_ctrl``'s
``clear_toggle_q``, passed up through a new output of ``core_pipe``. Reading the RTL for the plan
showed that the hclk change alone does not fix E9: two flips that reach the core before one
subfield start toggle the core's ``cfg[2]`` twice, and the subfield control, which compares it at
each start, then clears nothing. That is why ``core_csr`` changes too.

Logic difference (``flow/eco1/netlist_diff.py``, 1.1 synthesis against 1.4 synthesis, both with
``flow/synth.tcl``): 3,533 endpoints structurally changed, 3,530 proved equal, three changed:
``u_ahb.clear_toggle_q``, ``u_csr.cfg_q[2]`` and ``ahb_hrdata[8]``. The same script with the 1.3
netlist as the old netlist stopped in its cone proof on an RVT cell (it reads only the LVT
Liberty).

The fix in gates on the 1.3 netlist (second form): input B of the OR3 ``_96647_`` moves from
``_00407_`` to ``_03668_`` (QN of ``u_ahb.cfg_hold[2]``); input A1 of the AOI21 ``_96722_`` moves
from ``_50727_`` to ``_15709_`` (D of ``u_core.u_ctrl.clear_toggle_q``); the spare NOR2
``spare_ahb_01_nor2`` takes ``eco1__19613_`` and ``net1443`` (the buffered read of ``ID``), the
spare INVx1 ``spare_ahb_01_inv1`` inverts it, and input A2 of the read mux's last OA21
``eco1__56471_`` moves to the inverter. That OA21's B is 1 on every ID read: a Python evaluation of
the 1.3 netlist's cone at the ID address, with 20 random draws of every other register, gave B = 1,
A1 = A2 = 0 and bit 8 = 0 in each. Sign-off's ``equiv`` proves the 1.4 database against the 1.4
synthesis (6 of 6 items) and ``rtl`` against the 1.4 RTL (7 of 7).

The ten nets whose pins change, routed again (``flow/eco4/nets.tsv``, the ``nets_rerouted`` goal):
``_00407_`` (loses ``_96647_/B``), ``_03668_`` (gains it), ``_15709_`` (gains ``_96722_/A1``),
``_50727_`` (loses it), ``eco1__19613_`` (loses ``eco1__56471_/A2``, gains the NOR2's A),
``net1443`` (gains the NOR2's B), the new ``eco4_id_nor`` (NOR2 to INVx1) and ``eco4_id_or``
(INVx1 to ``eco1__56471_/A2``), and the tie nets ``spare_ahb_01_tie1_net`` and
``spare_ahb_01_tie2_net``, which lose the claimed spares' inputs.

Spares claimed by ``flow/eco4/query.tcl``: ``spare_ahb_01_nor2`` at (42.66, 159.97) um, 7.11 um
from ``eco1__19613_`` and 4.01 um from ``net1443``; ``spare_ahb_01_inv1`` at (41.66, 158.90) um,
2.08 um from the NOR2 and 3.49 um from ``eco1__56471_``. No spare flop: no register is needed.

Stage
-----

``make eco4`` (``flow/eco4/run.sh`` on the 1.3 final database): the query claims what
``flow/eco4/claimed.tsv`` names; the patch moves the pins, cuts the claimed spares' inputs off
their tie nets and strips the wires of the ten nets whose pins change (``flow/eco4/nets.tsv``); a
scratch session routes those ten on M2 and M3 with every other net held as special wiring (about
90 s, 6.5 GB at most; the same six held-wire violations as 1.3's last round and no new one);
their wiring goes onto the patched database; and the router's rule checker runs on the final
database, whose markers are compared with 1.3's.

In each of the three runs the first round left one new marker, a LEF58 corner spacing on M3
between ``_15709_`` and the held net ``_07919_`` at (73.78, 119.99) um, a rule that the scratch
router does not apply to held wiring. The rounds (``f5c1a04``, after the first run) turn such a
marker into a box that the next round's router avoids; round 2 routed ``_15709_`` around it, and
the checker found 564 markers, all of them 1.3's.

A first ``make eco4`` in this folder was stopped a minute in: new files in ``tests/cases`` had made
the 1.1 patched copy anew, and its remade file list, a plain prerequisite of the 1.1 synthesis by
date, started 1.1's synthesis and so every later release. The ECO syntheses now depend on the
content of their file lists (``ec913ca``); the 1.1 synthesis was not rewritten.

Two forms of the fix
--------------------

==========  ======================================================  =============================
run         ID read into bit 8                                      lane 0 Gray read, 1.4 - 1.3
==========  ======================================================  =============================
first       ``u_ahb.hrdata[17]`` OR ``eco1_u_ahb.hrdata[8]``, the   max delay -0.3 ps, spread
            output buffer ``output1456`` moved to the inverter      -0.4 ps (six figures over
                                                                    the 0.1 ps bar)
second      ``net1443`` in place of ``u_ahb.hrdata[17]``            as the first (-0.3 ps)
third       ``net1443`` OR ``eco1__19613_`` at input A2 of the      every figure within 0.0 ps
            read mux's last OA21 (the second form)
==========  ======================================================  =============================

The first form passed sign-off (``SIGNOFF PASS tumen_btp_eco4: 30 passed``, with the record
written) and every own check but ``eco4-compare``. The slower bit was bit 3: in sign-off's SS
parasitics its source flop's QN arrived 0.18 ps earlier and the Gray inverter's output 0.34 ps
earlier, with the clock arrival unchanged. The flop's output net ``_10359_`` runs on M4 at
y = 157.55 um from x = 31.5 to 43.2 um, beside the 1.3 route of ``eco1_u_ahb.hrdata[8]``, which
the first form had to move; that M4 segment's capacitance in the stage's extraction fell by
0.041 fF (grounded coupling below the extractor's 0.1 fF threshold). The second form keeps both
``eco1_u_ahb.hrdata[8]`` and ``u_ahb.hrdata[17]`` with their 1.3 wires. The first form's sign-off
folder and database were replaced; its figures, where quoted, are from that run's report.

Sign-off
--------

The second form's sign-off, ``signoff run signoff/tumen_btp_eco4.toml -j 8 --record``, printed::

    SIGNOFF PASS tumen_btp_eco4: 30 passed; not applicable: antenna, levels, faults, record

and wrote its figures into ``runs/signoff.csv``. ``[frozen]`` kept ports, pins, pin order,
outline, placement, base layers and the clock tree with 0 changes, and V0, V4 to V9, M5 to M9 and
Pad with 0 changes; it needed no exception, since sign-off counted nothing of the claimed spares.
Goals: cells added, removed, moved and resized 0 (bar 0); ``nets_rerouted`` 10 (bar 10); setup
+0.029977 ns (bar 0.029629); leakage 3.4241 mW (bar 3.5400). ``make release-eco4`` ran on the
same build (below). Figures through a macro are estimates.

==========================  =====================  =====================
figure (sign-off)           1.3 (r21)              1.4 (r22)
==========================  =====================  =====================
func setup SS / FF (ps)     +30.4 / +157.9         +30.0 / +157.6
func hold SS / FF (ps)      +19.6 / +3.9           +19.6 / +3.9
shift setup SS / FF (ps)    +5,057.5 / +6,224.6    +5,057.5 / +6,224.6
shift hold SS / FF (ps)     +19.6 / +3.9           +19.6 / +3.9
leakage at SS (mW)          3.4242                 3.4241
power at SS (mW)            112.17                 112.18
IR drop at SS               1.28%                  1.28%
wire length (um)            418,783                418,841
==========================  =====================  =====================

Own checks (``make eco4-own-checks``): own-checks 6 passed (SLVT share 1.93% of 64,330 cells);
``eco4-lef-equal`` PASS (the LEF equals 1.0's); ``eco4-compare`` PASS (48 clock-tree figures and
80 Gray figures, largest change 0.0 ps); ``def_diff`` PASS (620,259 of 620,259 components, fill
included, with equal master, place and orientation; 64,425 of 64,425 1.3 nets outside the plan
with equal pins and wiring; 8 plan nets changed, 2 new); ``spares`` PASS (1,198 left: 99 inv1,
99 nor2 and 100 of every other kind; the claimed ones wired in; reach of what is left 22.28 um at
worst, p99 15.82 um, 20 of 61,239 cells beyond 20 um); ``masks`` PASS, 7 of 39 GDS layers differ:

=========  ============  ============
layer      1.3 shapes    1.4 shapes
=========  ============  ============
M1         1,910,696     1,910,698
V1         2,903,050     2,903,052
M2         885,127       885,234
V2         388,565       388,634
M3         681,628       681,721
V3         98,610        98,604
M4         172,547       172,538
=========  ============  ============

Every base layer (well, fin, Gate, Dummy, GCut, Active, N/P select, SDT, LIG, LISD, V0, the
threshold layers) and V4 to V6, M5 to M7, the pin and label layers are equal.

Paths through the fix and paths that moved
------------------------------------------

``make eco4-paths`` times the worst setup and hold path through each net of the fix (the tie nets
aside) on 1.3 and 1.4 with each release's sign-off parasitics, one corner and mode a session:

==========================  ===================  ===============  ========================
net, func at SS (ps)        setup 1.3 / 1.4      hold 1.3 / 1.4   setup endpoint in 1.4
==========================  ===================  ===============  ========================
``_00407_``                 +1,688.6 / +1,696.0  +59.5 / +55.0    ``u_ahb.clear_toggle_q``
``_03668_``                 +152.0 / +120.1      +76.3 / +100.4   ``u_csr.cfg_q[2]``
``_15709_``                 +277.9 / +93.4       +149.8 / +165.7  ``u_csr.cfg_q[2]``
``_50727_``                 +525.4 / +467.7      +160.7 / +173.3  ``u_csr.cfg_q[2]``
``eco1__19613_``            +369.8 / +325.4      +341.2 / +377.3  ``ahb_hrdata[8]``
``net1443``, ``eco4_id_*``  +281.7 / +190.8      +420.4 / +377.3  ``ahb_hrdata[8]``
==========================  ===================  ===============  ========================

Worst through the fix in 1.4: setup +93.4 ps at SS and +505.6 ps at FF in func (the new path
from the subfield control's next clear toggle into ``u_csr.cfg_q[2]``; the plan expected +130
to +180 ps), +7,124.3 and +7,478.5 ps in shift; hold +55.0 ps at SS and +14.1 ps at FF in both
modes. ``ahb_hrdata[8]`` keeps +190.8 ps of its 1.0 ns budget at SS (1.3: +299.0 ps; the plan
expected 40 to 60 ps less, the path through the ID read lost 91 ps).

Endpoint checks whose worst path passes no pin of a fix net, in both releases, and moved by more
than 0.5 ps: 281 over the four corner and mode sessions, 57 of them in func at SS (24 port
checks, 21 of them ``rpt_data``; 33 register checks in the report unit, the Golay delay lines,
the AHB slave and the hclk reset synchronizer), none to a negative slack. Largest: ``rpt_data[4]``
+6.0 ps (shift, SS) and +5.5 ps (func, SS), ``rpt_data[58]`` -3.1 ps, the report counters'
``report_drops[*]`` -1.2 ps. Traced on 1.3 and 1.4 with each release's sign-off parasitics:

- the clock arrival at every one of the 28 moved registers changed by at most 0.022 ps;
- ``report_drops[0]``: the path is equal up to the inverter ``eco1__68647_``, whose output net
  ``eco1__26713_`` and the next net ``eco1__26715_`` now run on the tracks beside the new route
  of ``_15709_`` (0 to 144 nm apart on M2 and M3); the arrival grows from +0.47 ps there to
  +1.22 ps at D;
- ``rpt_data[4]``: the net ``u_core.rpt_data[4]`` had ``_50727_``'s old M4 segment 48 nm beside
  its own M4 wire; with it gone, the inverter ``_51670_`` is 3.8 ps and the port 6.0 ps earlier.

The output ``tmg_corr_awv[2]`` ends at +29.977 ps (1.3: +30.448 ps), a move of 0.47 ps, under the
0.5 ps that asks for a trace; ``make eco4-clock-reference`` measures its reference register
(below).

``make eco4-clock-reference`` on the 1.3 (r21) and 1.4 (r22) sign-off sessions, func at SS: the
mean register clock latency moved +0.0003 ps, but 31 of the 830 clock-tree nets changed their
total capacitance (largest +0.098 fF, +2.75%, on ``clknet_leaf_31_u_core.u_golay.stage[5].stage_clk``)
and 827 of 9,673 register latencies moved by 0.0005 ps or more (largest +0.096 ps). The register
nearest the mean, from which every core_clk port budget counts, changed from
``u_core.u_golay.stage[5].line.phase[1].component[1].taps_q[38]`` (now 0.078 ps from the mean) to
``u_core.u_peak.s3_word[31]``, and the required time of ``tmg_corr_awv[2]`` moved by -0.471 ps:
the mechanism that moved it in 1.3, now through the new wires' coupling to clock-tree nets.

Release bars and CI
-------------------

``make release-eco4`` (``signoff run signoff/tumen_btp_eco4.toml --release -j 8``) on the r22 build
printed ``SIGNOFF PASS tumen_btp_eco4: 31 passed; not applicable: antenna, levels, faults``; its
report has release true and nothing not run, and its record check passed 19 of 19 items against
the rows of ``runs/signoff.csv``.

CI (``.ci/run`` from a clean clone of ``0ee8035`` with an empty ``HOME``, the locked files beside
it) ran its 15 steps, ``eco4-function``, ``test-eco4-checks`` and ``test-eco4-checkers`` among
them, from 16:03 to 16:25 and printed ``ci: 15 passed, 0 failed``.
