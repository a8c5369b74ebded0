r04: scan chains and the clock trees
====================================

These were the first runs past placement, on the r03 placement (``NUM_PATHS = 2``): scan stitching
and port buffers (``flow/stitch.tcl``), then the clock trees and repair with propagated clocks
(``flow/cts.tcl``). The fixes below went into r05 and r07. Figures are at placement with estimated
wires, and every figure through a macro rests on its typical-only view.

Scan chains
-----------

The stitch stage found 9,671 core_clk flops, 156 on hclk and 132 on each lane clock, and built the
sixteen chains of the integration notes from a snake of 10 um strips, west to east. The core chains
hold 879 or 880 flops each. No chain end fell on a synchronizer, and 203 port buffers were added
(61 inputs and 142 outputs), since 35 ports met logic directly.

First tree (r04)
----------------

The first tree used the stock buffer list in LVT (BUFx4, BUFx8, BUFx12f) and the clock gates of the
netlist (ICGx2, LVT). At SS the core_clk registers arrived between 360 and 447 ps and the macro
clock pins between 395 and 473 ps, so insertion delay was well over the 350 ps target. The slowest
pin was a history bank, driven straight from its gate::

     1   25.44  115.96   81.99  935.66 v u_core.u_hist.bank[8].u_sram.u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                 87.11    2.86  938.52 v u_core.u_hist.bank[8].u_sram.u_macro/clk (fakeram_256x64)

Each macro has a gate of its own with the macro as its only sink, so the tree builder skips that
net (CTS-0041) and the ICGx2 drives the 25 fF pin alone. The port's own driver also took 72 ps to
reach the root buffer, which the tree builder had placed in the middle of the sinks::

     2   32.54   77.71   71.78  542.37 v core_clk (in)

Hold repair then added 2,345 buffers. The worst skew that ``report_clock_skew`` printed for
core_clk (282 ps) is from the clock gating checks, which are captured at the gates' CLK pins ahead
of the registers. The spread of arrivals at the registers and macros is the figure that matters
here.

Fixes
-----

- r05: clock buffers and clock gates in SLVT (about 20% faster), and ICGx5 on the 25 macro gates.
- r05: root buffers moved next to their ports after the tree is built.
- r07: a buffer in front of each clock gate whose earliest register is more than 65 ps ahead of the
  latest core sink, measured again after each buffer, and only while that gate's latest register
  stays behind that sink. The trees of the big gates (up to 2,050 registers) are deeper than the
  rest and start up to 90 ps early.

=====================================  ==============  ==============  ==============
core_clk at SS, estimated wires        r04             r05             r07
=====================================  ==============  ==============  ==============
earliest sink (ps)                     360             268             283
latest sink (ps)                       473             356             347
spread (ps)                            113             87              64
=====================================  ==============  ==============  ==============

r07 also has leaf clusters of 25 um (``r07_signoff_database``), which left 106 ps of spread before
the gate buffers and 64 ps after six of them. A trial with the gate buffers and 40 um clusters,
stopped before routing, needed 1,784 hold buffers after the tree at a 20 ps margin, against 2,700
at 10 ps in r05. The lane and hclk trees have 5 to 25 ps of spread and insertion delays of 70 to
130 ps at SS.
