r15: release 1.1, the counter-clear ECO on the 1.0 database
============================================================

r15 is the release build of 1.1. It ran in a clone of its own with an empty build folder. The
clone was made at ``dd68363`` and built 1.0 with ``make gds handoff``; its final report, DEF,
LEF and both timing views came out byte for byte those of r13. The clone was then brought
forward to ``5164b1e``, where ``make eco1-gds eco1-handoff`` applied the patches of ``eco/`` to a
copy of the RTL, bench and model, synthesized the patched RTL with the 1.0 script and ran the ECO
stages of ``flow/eco1`` on r13's database. An earlier start of the same command at ``8de1d9e``
was stopped in its first routing, once a trial of the timing rounds on the development build had
crashed (below). With the views of that build committed (``7e9bdd4``), ``signoff run signoff/tumen_btp_eco1.toml
--record -j 14`` judged it and wrote the 1.1 rows of ``runs/signoff.csv`` (``d9ab1b1``); a first
attempt failed at once, because make's ECO targets had not written the patched copy's design file
(fixed in ``fb388cf``). The clone was then brought forward to ``d9ab1b1``, where ``make signoff``
rebuilt nothing, since no input of a flow stage had changed, signed off both releases and ran the
own checks on both databases, and ``make release-eco1`` ran beside it.

Patch
-----

The two synthesized netlists differ far more than the RTL does. ABC maps the flat design as one
network, so 3,860 register and output cones came out with another structure. A Yosys miter,
reduced with ABC's fraig, proved 3,777 of them equal in function, which leaves the endpoints that
the RTL change implies::

    changed endpoints: 83 (81 registers, 2 output bits)
    new registers: 7
    registers of 1.0 gone from the new netlist: 0
    cells to copy: 466, boundary signals: 147 1 port, 146 register

The 81 registers are the 80 counter bits and ``u_ahb.send_pending_q``, and the outputs are
``ahb_hrdata[9:8]`` (the ID). The patch copied those cones into r13's final database, hung each
new register on the clock leaf of a neighbour of its own clock and stitched it into that
neighbour's scan chain, removed the 318 gates left without loads, and placed the new cells with
every 1.0 cell locked (largest move 3.0 um). Four start nets that gained five loads or more (both
reset synchronizer outputs and two AHB address bits) feed them through a buffer of their own::

    patch: 4 boundary nets buffered for their new loads
    eco1 patch: registers changed 81, registers added 7, cells added 477, cells removed 318 (and 555841 fill cells), nets to route 739
    patched netlist matches the new netlist at every register and output

The buffers came from a trial on the development build, where the eight new loads on the core
reset's synchronizer output had slowed the enables of two clock gates behind that net from +29 ps
to -13.7 ps, and setup repair could neither size the held start cells nor buffer in front of
them.

Routing and timing rounds
-------------------------

Every touched net was created again inside the global router's incremental window
(``runs/r14_eco_routing_cause.rst``)::

    [INFO GRT-0009] rerouting 739 nets.
    [INFO GRT-0014] Routed nets: 739
    eco1 route: 0 touched nets with a pin outside their guides
    router violations: 0
    eco1 route: every touched net reaches its pins

The timing rounds then read the extracted routing, one mode and corner to a session, with every
start cell locked:

.. code-block:: text

   eco1 func ss: worst setup slack 7.5 ps       nothing to repair
   eco1 func ff: worst hold slack 3.5 ps        nothing to repair
   eco1 shift ss: worst setup slack 5649.8 ps   nothing to repair
   eco1 shift ff: worst hold slack -100.9 ps    10 cells added, 17 nets to route again

The two shift-mode hold misses were scan paths into new registers, whose scan input sits next to
its neighbour's output. The second routing took the 17 nets with 0 router violations.

On the development build a setup round had crashed twice inside the global router's callback
(``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), because repair on a routed database
updates a router that holds no routes in a fresh session. The setup rounds now run
``global_route`` first and size only. In r15 no setup round had anything to repair.

Slack
-----

From the ECO's own extraction (``flow/eco1/slack.tcl``) against r13's final report, in ps:

=============================  ===========  ===========
check                          1.0 (r13)    1.1 (r15)
=============================  ===========  ===========
func setup, core_clk SS        +29.4        +6.3
func setup, hclk SS            +104.8       +100.9
func hold SS / FF              +18.7 / 3.8  +18.7 / 4.0
shift setup SS                 +5,647.5     +5,649.6
shift hold SS / FF             +18.7 / 3.8  +18.7 / 4.0
=============================  ===========  ===========

The 1.0 column is the same script on r13's database.

Sign-off
--------

The record run, the tool's last lines::

    PASS  frozen       7 of 7 items passed, 195 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=56825 ... cell_area_um2=8799.7 ... power_mw=117.18 ... setup_slack_ns=0.006273 hold_slack_ns=0.004036 ...
    SIGNOFF PASS tumen_btp_eco1: 30 passed; not applicable: antenna, levels, faults, record

``make signoff`` at ``d9ab1b1``, its summary::

    == make signoff
    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: failed: four-state
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef

The 1.0 sign-off includes its record check, so r15's 1.0 figures lie within 2% of r13's. The
four-state check failed on the 1.1 RTL before it simulated anything::

    build/eco1/src/rtl/core_csr.sv:116: syntax error
    build/eco1/src/rtl/core_csr.sv:116: error: Error in property_spec of concurrent assertion item.
    FAIL: the RTL does not elaborate in Icarus

The patch had added a concurrent assertion that the clear pulse lasts one cycle (design review
E1), which Verilator runs and Icarus cannot parse. ``e28d451`` compiles it for Verilator only. The
patched RTL then synthesized to the same netlist, byte for byte, so no ECO stage ran again. On the
same build, ``make eco1-own-checks`` at ``ece2fdb`` (which also takes the SLVT share from the
ECO's database; before, ``cell_mix.tcl`` read 1.0's) gave::

    gray: PASS
    clock-tree: PASS
    slvt: PASS
    scan-shift: PASS
    four-state: PASS
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef

and ``make eco1-function`` passed lock, design, bench, coverage and mutants on the fixed copy.
``make signoff`` was not run again as a whole in r15's build after the fix; r16
(``r16_clean_signoff.rst``) ran it from a clean checkout of ``04fe330``.

``make release-eco1`` at ``d9ab1b1``, beside ``make signoff``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 237 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults

Its report has ``release: true`` and nothing in ``not_run``.

Sign-off's ``frozen`` check against r13's final database:

===============  ======
figure           r15
===============  ======
cells_added      487
cells_removed    318
cells_resized    0
cells_moved      0
nets_rerouted    1,209
===============  ======

The 487 added cells are the 466 copied from the ECO's synthesis, 4 boundary buffers, the 7 new
registers and the 10 hold buffers of the shift round, within the goal of 600 that the ECO's
synthesis set before this run. Ports, pins, pin order, outline, placement and clock tree are
unchanged apart from the listed exceptions, and no exception went unused.

Worst slack from sign-off, in ps:

==========================  =========================  =========================
check                       1.0 (r13)                  1.1 (r15)
==========================  =========================  =========================
setup, func, SS / TT / FF   +29.7 / +116.5 / +164.4    +6.3 / +116.5 / +164.4
hold, func, SS / TT / FF    +18.7 / +10.4 / +3.8       +18.7 / +9.9 / +4.0
setup, shift, SS / FF       +5,647.7 / +6,412.1        +5,649.5 / +6,414.5
hold, shift, SS / FF        +18.7 / +3.8               +18.7 / +4.0
==========================  =========================  =========================

1.1's worst setup path (+6.3 ps) runs from the core reset synchronizer to the enable of the
tracker's clock gate. The ECO's boundary buffer for the new counters' resets hangs on that
synchronizer's output net, and the rerouted net is slower than before. 1.0's worst path, the
``tmg_corr_awv[2]`` output at +29.7 ps, reads +30.3 ps in 1.1. The margin stayed positive, so no
setup round had anything to repair.

========================================  ==========================================
figure                                    r15
========================================  ==========================================
placed cells (sign-off's count)           62,530 (62,361 - 318 + 487)
synthesis of the patched RTL              56,825 cells, 10,362 registers
IR drop, VDD / VSS (estimate)             1.18% / 1.04%
power at TT on the workload (estimate)    117.2 mW
coverage, patched copy                    98.8% of lines, 98.5% of branches
mutants, patched copy                     30 of 30 and 20 of 20
DRC, router violations, opens             0, 0, 0
========================================  ==========================================

Own checks on the 1.1 database (``ece2fdb``):

========================================  ==========================================
figure                                    r15
========================================  ==========================================
core_clk skew, SS / FF                    69.7 / 51.4 ps (others at most 32.7 ps)
core_clk latest leaf, SS                  318.2 ps, a macro clock pin
Gray bit delay and spread, worst          539.8 ps and 88.0 ps (lane 3 write, SS)
SLVT share                                2.26% (1,412 of 62,530 cells)
scan chains                               16 shift, chain 4 of 161 flops, 6 and 9 of 880
hand-off LEF                              equal to 1.0's byte for byte
========================================  ==========================================

Every figure through an SRAM macro rests on the macros' typical-only views and is an estimate.
