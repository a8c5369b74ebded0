Tumen-BTP integration notes
===========================

Tumen-BTP is delivered to baseband integration as one hard block, ``tumen_btp``, with one
instance on the chip. This note gives what the chip team receives and what the block expects
from its surroundings. Ports, registers and reset behaviour are in the interface document. Every
figure below names the run that made it (``runs/index.rst``), and every timing figure through an
SRAM macro rests on the macros' typical-only views and is an estimate.

Views
-----

``make handoff`` builds the views into ``build/tumen_btp/handoff/`` from the final database, and
``make signoff`` builds them before it judges the block. The LEF abstract and the two timing views
are also committed in ``views/``, each with a first line that names its generator, and sign-off's
``rebuilt`` check holds them equal to the ones that the run has just built.

=========================  ==========================================================================
file                       content
=========================  ==========================================================================
``tumen_btp.lef``          abstract with the die outline, pins on their edges and obstructions on the
                           layers in use, up to M7 (committed)
``tumen_btp_ss.lib``       timing view at SS, written in a session with only the SS Liberty loaded
                           (committed)
``tumen_btp_ff.lib``       timing view at FF, likewise with only FF loaded (committed)
``tumen_btp.gds``          the routed block, standard cells streamed from the kit's GDS, the 23 SRAM
                           macros as empty cells (the kit has no layout for them)
``tumen_btp.v``            the final netlist, scan chains, clock trees and repair buffers included
``tumen_btp_ss.spef``      parasitics extracted from the routed database
``tumen_btp_ff.spef``      the same extraction, since the kit has one rule set for every corner
``tumen_btp_func.sdc``     mode ``func`` with ``scan_en`` held low, as sign-off reads it
``tumen_btp_shift.sdc``    mode ``shift``
=========================  ==========================================================================

The timing views come from mode ``func`` without driving cells on the ports, because
``write_timing_model`` would otherwise add the port's driver to every arc and hide up to 25 ps of
hold at the chip level. Both SDC files are written by OpenSTA after the clock tree is built, so
the port delays that the project's constraints count from the mean clock arrival at the
registers appear as plain numbers with their reference pins.

Outline and pins
----------------

The die is 249.102 x 166.050 um (ratio 1.5002, 41,363 um2) and the core 244.782 x 161.730 um,
2.16 um inside the die on every side (run r13). The LEF's ``SIZE`` is the die, and
``make lef`` holds it to the final DEF.

Data enters on the west edge and leaves on the east edge, so the block sits with its west edge
towards the SerDes PHY and its east edge towards the timing-recovery block. Every signal pin is
on M4 (west and east edges) or M5 (north and south edges).

=========  ======  =====  ==================================================================
edge       layer   pins   ports
=========  ======  =====  ==================================================================
west       M4      140    ``lane_clk<k>``, ``lane_rst_n<k>``, ``lane_lock<k>``, ``lane_data<k>``
east       M4      64     ``tmg_sf_*`` (23 inputs), ``tmg_corr_*`` (41 outputs)
north      M5      155    ``hclk``, ``ahb_*`` (west part), ``rpt_*`` (east part, west of the
                          northern SRAM row)
south      M5      35     ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
=========  ======  =====  ==================================================================

Signals inside the block use M2 to M7, and the chip may route over the block on M8 and M9 only.

Clocks
------

=============  ===========  ===============================  ==================================
clock port     period       insertion delay, SS / FF (ps)    source
=============  ===========  ===============================  ==================================
``core_clk``   0.941 ns     271.0 / 164.2 (318.1 / 224.4 at   baseband PLL
                            the latest leaf, a macro pin)
``hclk``       2.0 ns       84.5 / 53.1                      SoC fabric, asynchronous to core_clk
``lane_clk0``  4.545 ns     108.9 / 64.6                     recovered by the SerDes PHY
``lane_clk1``  4.545 ns     111.7 / 66.3                     recovered by the SerDes PHY
``lane_clk2``  4.545 ns     96.8 / 54.4                      recovered by the SerDes PHY
``lane_clk3``  4.545 ns     106.5 / 62.5                     recovered by the SerDes PHY
=============  ===========  ===============================  ==================================

The insertion delays are the mean arrival at the registers' and macros' clock pins on the
extracted routing of run r13, from the final stage's report, and the latest leaf of core_clk is
from ``make clock-tree`` on the same database. In mode ``shift`` one scan clock of 10 ns drives
all six ports. The chip must not relate the lane clocks, core_clk and hclk to each other.
The block's own SDC bounds every crossing with ``set_max_delay -ignore_clock_latency`` and cuts
its hold check, and the chip SDC should do the same for any path that it times across the block's
boundary.

Port budgets
------------

Each port is timed from one clock, and its budget counts from the mean clock arrival at that
clock's registers (the ``-reference_pin`` in the written SDC). The budget is the part of the
period left outside the block, in each direction. The minimum delay is 0 on every port.

==================================================  ===========  ===============================
ports                                               clock        outside the block (ps)
==================================================  ===========  ===============================
``lane_data<k>``, ``lane_lock<k>``                  lane_clk<k>  2000 (from the clock at the pin)
``tmg_sf_*`` in, ``tmg_corr_*`` out                 core_clk     612
``rpt_ready`` in, ``rpt_valid``, ``rpt_last``,      core_clk     376
``rpt_data`` out
``ahb_*``                                           hclk         1000
``scan_en``                                         core_clk     188 (static in this mode)
``scan_in[k]``, ``scan_out[k]``                     chain k's    20% of its period
                                                    clock
``core_rst_n``, ``ahb_hresetn``, ``lane_rst_n<k>``  none         940 ps wire bound, no hold
                                                                 check (asynchronous)
==================================================  ===========  ===============================

The timing port's 612 ps at 1.0625 GHz must hold the chip route between the block and the
timing-recovery block, including that block's own input and output paths.

Resets
------

Each reset port is asynchronous and goes through its own synchronizer in the block. The resets
can be asserted in any order and alone, and released in any order. Their minimum lengths are
16 core_clk cycles for ``core_rst_n`` (with core_clk running, no lane clock needed), 4 hclk
cycles for ``ahb_hresetn`` and 4 lane_clk<k> cycles for ``lane_rst_n<k>``. The core reset must
also last at least three hclk cycles, so that the AHB side sees it. A PHY may stop a lane clock
while its lane is not locked. The outcome of each reset in any cycle of a transfer between the
clocks is given in the interface document.

Scan
----

The block has sixteen scan chains, each inside one clock domain and ordered by location. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

=========  =============  ============  ====================================================
chains     clock port     flops each    content
=========  =============  ============  ====================================================
0 to 3     lane_clk0..3   132           lane receiver and write side of elastic buffer k
4          hclk           156           AHB-Lite slave and its side of the crossings
5 to 15    core_clk       879 or 880    the rest, cut into eleven chains
=========  =============  ============  ====================================================

Shift is entered by driving ``scan_en`` high and one scan clock (10 ns period in the block's SDC)
on all six clock ports. ``scan_en`` also enables the clock gates,
so every gated register shifts. Every ASAP7 scan flop has only an inverted output, so each flop
inverts the shifted data and a chain of odd length delivers ``scan_in`` inverted.
``build/tumen_btp/scan_chains.txt`` lists each chain's clock, length, number of inversions and
first and last flop. No chain ends on the first stage of a synchronizer or on a reset
synchronizer, so ``scan_out`` never loads one. ``make scan-shift`` shifts a pattern through every
chain of the final netlist.

Power
-----

The block has one supply pair, VDD and VSS. Its pins are the power grid's top straps on M6:
sixteen horizontal straps of 0.288 um for each net, across the whole core width, at a pitch of
10.8 um with VDD and VSS alternating. The chip grid should feed every strap from M7 or above. The
grid below runs M5 straps at 5.4 um down to the M1 and M2 rails, and M5 macro grids reach the
SRAMs' M4 pins.

The static IR-drop limit is 3% per rail. Run r13 gives 1.17% on VDD (8.2 mV) and 1.04% on VSS,
with the supplies fed over all the M6 straps, so the chip grid's own drop comes on top. The
analysis assumes every macro active at its stated power (4 mW per fakeram_256x64, 3 mW per
fakeregfile_64x64, 1.5 mW per fakeregfile_32x46), although at most 9 of the 23 macros are active
at once. The power on the bench's workload at TT is 117.8 mW, 90.6 mW of it the macros' stated
figures.

The SRAM macros have typical-only timing views, used at every corner with a 10% derate, so every
timing figure through a macro is an estimate, and so is the power, most of which is the macros'
stated figures.

Release 1.1
-----------

Release 1.1 adds ``CTRL.CNTCLR``, which clears the five statistics counters, and reads 2 in
``ID[15:8]`` (interface document, Registers and Clearing the counters). It was made as a
functional ECO on the signed-off 1.0 database: the changed logic was synthesized, copied into the
1.0 final database cone by cone, placed in free sites with every 1.0 cell held in place, routed
incrementally and repaired for timing (``flow/eco1``). Ports, pins, outline, clocks and modes
are those of 1.0.

Release 1.0 has no spare cells, so the ECO places new cells and removes dead ones on the base
layers, and the GDS of 1.1 differs from 1.0's in every layer. A later metal-only ECO would need
spare cells that a later release places for that purpose.

The hand-off views of 1.1 come from its own database with ``make eco1-handoff`` into
``build/eco1/handoff/``, under the same names as 1.0's. The LEF and the SS and FF Liberty are
committed as ``views/tumen_btp_eco1.lef``, ``views/tumen_btp_eco1_ss.lib`` and
``views/tumen_btp_eco1_ff.lib``. The 1.1 abstract must drop into the place of 1.0's, and
``make eco1-lef-equal`` shows this by comparing the two LEF files byte for byte: outline, pins
and obstructions are the same. The scan chains are those of 1.0 with the seven new registers
stitched in (``build/eco1/scan_chains.txt``):

=========  =============  ============  ====================================================
chains     clock port     flops each    change from 1.0
=========  =============  ============  ====================================================
0 to 3     lane_clk0..3   132           none
4          hclk           161           five new registers of the AHB side
6 and 9    core_clk       880           one new register each, of the core's crossing side
5, 7, 8,   core_clk       879 or 880    none
10 to 15
=========  =============  ============  ====================================================

Release 1.2
-----------

Release 1.2 is release 1.1 with the threshold flavour of 54,192 placed cells changed to leak
less: 54,015 LVT cells are RVT, 173 data-path SLVT cells LVT, and four buffers of the core reset
net SLVT. The function, ports, pins, outline, clocks, modes, scan chains and every wire, via and
fill shape are 1.1's; only the threshold implants of the swapped cells differ in the GDS, which
merges the kit's RVT cell layouts as well as the LVT and SLVT ones. A top that reads the 1.2
netlist needs the kit's RVT Liberty and LEF beside the LVT and SLVT ones.

The hand-off views of 1.2 come from its own database with ``make eco2-handoff`` into
``build/eco2/handoff/``. The LEF and the SS and FF Liberty are committed as
``views/tumen_btp_eco2.lef``, ``views/tumen_btp_eco2_ss.lib`` and ``views/tumen_btp_eco2_ff.lib``.
The LEF equals 1.0's byte for byte (``make eco2-lef-equal``): the abstract leaves out the RVTN and
RVTP layers that the kit's RVT LEF names but no mask draws. The timing views change with the
swapped cells: the worst setup slack inside the block at SS is +29.6 ps (1.1: +6.3 ps) and the
worst hold at FF +3.9 ps (1.1: +4.0 ps), from run r17. Power is judged at SS for 1.2, where
leakage is largest: 112.15 mW on the workload, 3.41 mW of it leakage, 2.96 mW of that the macros'
typical figures (estimates).

Release 1.3
-----------

Release 1.3 is release 1.2 with 100 spare modules in free sites of its layout, so that a
functional fix after masks can be made by changing metal and via layers only. Every 1.2 cell,
net, wire, via and fill shape is kept (``make eco3-def-diff``); the function, ports, pins,
outline, clocks, modes and scan chains are 1.2's. The LEF equals 1.0's byte for byte
(``make eco3-lef-equal``), and the timing views equal 1.2's in every arc, since no spare has a
load on the function. The hand-off views come from ``make eco3-handoff`` into
``build/eco3/handoff/``, and the LEF and the SS and FF Liberty are committed as
``views/tumen_btp_eco3.lef``, ``views/tumen_btp_eco3_ss.lib`` and ``views/tumen_btp_eco3_ff.lib``.

Spare inventory. Each module holds one cell of each kind below, all LVT, and six ``TIELOx1`` tie
cells, one for each group of cells placed together in a row. ``runs/spares.png`` shows them over
the layout.

==========  ==========================  =======  ==========
kind        cell                        count    area (um2)
==========  ==========================  =======  ==========
inv1        ``INVx1_ASAP7_75t_L``       100      4.37
inv3        ``INVx3_ASAP7_75t_L``       100      7.29
buf2        ``BUFx2_ASAP7_75t_L``       100      7.29
buf4        ``BUFx4_ASAP7_75t_L``       100      10.21
nand2       ``NAND2xp5_ASAP7_75t_L``    100      5.83
nor2        ``NOR2xp33_ASAP7_75t_L``    100      5.83
aoi22       ``AOI22xp5_ASAP7_75t_L``    100      8.75
oai22       ``OAI22xp5_ASAP7_75t_L``    100      8.75
xor2        ``XOR2xp5_ASAP7_75t_L``     100      13.12
xnor2       ``XNOR2xp5_ASAP7_75t_L``    100      13.12
dff0, dff1  ``DFFHQNx1_ASAP7_75t_L``    200      58.32
tie1..tie6  ``TIELOx1_ASAP7_75t_L``     600      26.24
total                                   1,800    169.12
==========  ==========================  =======  ==========

The modules are shared over the units by cell area, at least one to each unit of 10 um2 or more:
22 in the Golay correlator, 20 in the tracker, 14 in the peak search, 11 in the history, 6 in the
report, 4 in the combiner, 2 or 3 in each elastic buffer, 2 each in the deskew unit, the core
control, the AHB slave and the register block, and one in each lane. Every placed function cell
has a spare of every kind within 19.0 um (Manhattan, between cell centres, run r20), against a bar
of 20 um.

Names. A module is ``spare_<unit>_<nn>`` (``spare_golay_07``), its cells
``spare_<unit>_<nn>_<kind>`` (``spare_golay_07_aoi22``), its tie cells
``spare_<unit>_<nn>_tie<group>`` and their nets ``spare_<unit>_<nn>_tie<group>_net``. The groups
are 1 (inv1, inv3, buf2), 2 (buf4, nand2, nor2), 3 (aoi22, oai22), 4 (xor2, xnor2), 5 (dff0) and
6 (dff1).

Tie scheme. Every spare input is tied low by the tie cell of its group, the flops' CLK and D
included, and every spare output is open. The spare flops therefore load no clock tree, burn
no clock power and are in no scan chain. Spares, tie cells and tie nets are ``dont_touch``, so a
repair run on the block will not take them; an ECO clears the flag on what it claims.

Claiming a spare. A metal-only ECO that takes a spare:

1. cuts the spare's input pins off the tie net: the tie net's wires run on M2 and M3 over the
   group, with V1 to the cells' M1 pins, and the cut removes the M2 segment or V1 via to each
   claimed pin, leaving the tie cell on the group's other spares;
2. wires the spare's pins to the nets of the fix on M1 to M7 and the vias between them, as any
   signal of the block is routed (signals stay on M2 to M7, with M8 and M9 left to the chip);
3. for a flop, connects CLK to the nearest leaf net of the flop's clock domain, and D (with the
   reset term built from the module's NOR2 or AOI22, since the design's registers reset
   synchronously) to the fix's logic. The spare flop is ``DFFHQNx1``, which has no scan mux, so a
   register built from it is not scanned.

Only the masks of the metal and via layers that the ECO's wires change are new. The base layers,
from the active area and gates to the contacts, V0 and the threshold implants, stay as 1.3 has
them, since every cell that a fix may use is already placed.

Timing and power. The spares add no load to any 1.2 net, and the timing views equal 1.2's in every
arc. The tie wires run beside 1.2 wires, and sign-off's worst slacks moved by less than 1 ps (setup
at SS +30.4 ps against +29.6 ps, hold at FF +3.9 ps as before, run r20). Sign-off measures 0.0122 mW
more leakage at SS than for 1.2 (3.4242 against 3.4120 mW, most of it the macros' typical figures,
an estimate).

Release 1.4
-----------

Release 1.4 is release 1.3 with two changes of function, made from 1.3's spare cells by
changing metal and via layers only (interface document, Registers, "Clearing the history" and the
``ID`` register):

- ``CTRL.CLEAR`` writes no longer cancel. A write while an earlier flip has not yet left in a
  configuration transfer is served by that flip, and a flip that the core takes while an earlier
  one waits for its subfield start is served by that start. Software may write ``CLEAR`` at any
  time; the 40-cycle spacing of releases 1.0 to 1.3 is gone.
- ``ID[15:8]`` reads 3.

Registers. No register is added or removed, and none changes its clock, reset or scan chain.
Two registers get a new next-state function: ``u_ahb.clear_toggle_q`` (hclk) takes ``~cfg_hold[2]``
on a ``CLEAR`` write, and ``u_csr.cfg_q[2]`` (core_clk) takes the inverse of the subfield
control's next clear toggle on a taken change. Both changes are pin moves on 1.3 cells. The read
data bit ``ahb_hrdata[8]`` gains the ID read through a NOR2 and an INVx1 from the spares, ahead of
the last gate of its read mux. No spare
flop is used, so the scan chains and their lengths are 1.3's.

Masks. Every cell keeps its master and place, fill too, and the base layers (active, gate,
contacts, V0, threshold implants) are 1.3's. The GDS differs from 1.3's on M1, V1, M2, V2 and M3,
where the ten rewired nets run, and on M4 and V3, where one of them (``_50727_``) lost three M4
segments and six V3 vias of its old route (``make eco4-masks``, run r22). V4 to V9, M5 to M9 and
the pin and label layers are unchanged.

Spares. Claimed: ``spare_ahb_01_nor2`` (NOR2xp33) and ``spare_ahb_01_inv1`` (INVx1), both in the
AHB unit's first module, whose tie nets 1 and 2 now serve that module's other spares. Left:
1,198 spares, 99 each of inv1 and nor2 and 100 of every other kind, with the 600 tie cells. Every
placed function cell has a spare of every kind left within 22.3 um (worst ``output1452`` to
``spare_eb0_01_inv1``; p99 15.8 um; run r22), against 19.0 um before the claim; 20 of 61,239 cells
lie beyond 20 um. ``runs/eco4.png`` shows the claimed spares and the new wires.

The hand-off views of 1.4 come from ``make eco4-handoff`` into ``build/eco4/handoff/``, and the
LEF and the SS and FF Liberty are committed as ``views/tumen_btp_eco4.lef``,
``views/tumen_btp_eco4_ss.lib`` and ``views/tumen_btp_eco4_ff.lib``. The LEF equals 1.0's byte for
byte (``make eco4-lef-equal``). The Liberty differs from 1.3's in three pins. ``ahb_hrdata[8]``,
whose worst path now runs through the ID read and the two spare gates, has a clock-to-output 71 ps
longer on the rise and 106 ps on the fall at SS (530.5 and 593.3 ps at the smallest load, within
its 1.0 ns budget). ``ahb_hrdata[17]``, whose buffered net now also drives the NOR2, is 2.0 ps
later, and the setup arcs of ``ahb_hwdata[2]`` move by 0.1 ps.

Timing and power (sign-off, run r22; figures through a macro are estimates): worst setup at SS
+29.98 ps in func (1.3: +30.45 ps) and +5,057.5 ps in shift; worst hold +3.9 ps at FF and
+19.6 ps at SS in both modes, as in 1.3. Leakage at SS 3.4241 mW (1.3: 3.4242 mW) and total power
at SS on the workload 112.18 mW.
