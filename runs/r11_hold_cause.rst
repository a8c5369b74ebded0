r11: where the hold buffers came from
=====================================

The routed runs r07 to r10 carried 9,644 hold buffers, 14% of the placed instances. The flow logs
of r10 give the split by stage::

    repair.log       Found 427 endpoints with hold violations.   Inserted 430 hold buffers.
    cts.log          Found 9141 endpoints with hold violations.  Inserted 8740 hold buffers.
    shift_hold.log   Found 271 endpoints with hold violations.   Inserted 495 hold buffers.
    route_global.log Found 184 endpoints with hold violations.   Inserted 1 hold buffers.

Almost all of them come from the repair after the tree. We ran the tree stage of r10 again from
its stitched database (``9_stitch.odb``) and stopped before hold repair, then counted the hold
endpoints at FF below a few margins, on placement parasitics:

=============  =========================
hold slack     endpoints at FF
=============  =========================
under 0 ps     1,303
under 4 ps     1,597
under 10 ps    2,453
under 20 ps    9,140
=============  =========================

So the 20 ps margin after the tree, not the tree itself, asked for most of the buffers. Below
about 15 ps the curve turns, because a flop-to-flop path with no logic has roughly 20 ps of
clock-to-output left after the 8 ps uncertainty and the hold time, and every such pair with a
few ps of skew fell under the margin.

The 1,703 paths under 5 ps show what the real misses are. They are Golay delay-line and scan
paths between neighbouring gated groups (371 tap-to-tap pairs, 112 and 79 between taps and the
stage sums), the stage sums into the combiner, and the macro inputs of R12. The capture clock was
30 to 60 ps later than the launch clock on most of them. By clock gate the arrivals at FF were:

=========================  =======  ======================  =============
gate                       sinks    FF arrivals (ps)        spread (ps)
=========================  =======  ======================  =============
Golay stage 6              2,050    178.4 to 186.4          8
Golay stage 5              1,026    176.1 to 212.2          36
Golay stage 1              258      178.6 to 202.3          24
peak                       1,221    187.5 to 194.6          7
every gate, means          9,694    173.8 to 206.3          33
=========================  =======  ======================  =============

Golay stage 5 got a tree of three levels whose level-two buffers drive long wires to leaves
60 um apart, while stage 6, twice its size, got four levels and 8 ps. Among the tree builder's
options, buffers every 30 um on the trunk wires (``-distance_between_buffers 30``) cut the misses
to 1,156 under 0 ps and 1,492 under 4 ps, and lowered the latest sink at SS from 346.5 to
338.8 ps. Level balancing, two clustering levels and branch-point buffers changed nothing. A
tighter budget for the gate delay buffers of the tree stage (40 ps in place of 65) added 31 buffers
in front of gates and made it slightly worse (1,340 under 0 ps), since it balances the SS corner's
late arrivals, not FF.

Changes for the next run:

* hold margin after the tree 4 ps in place of 20, in the tree, shift-hold and global-route stages;
* no hold repair at placement, where the clocks are still ideal (430 buffers in r10);
* repeaters every 30 um on the clock trunks;
* an ECO stage on the routed database that extracts the wires, times each mode alone at FF and
  repairs what is under 1 ps up to 4 ps, then routes the touched nets again.

The shift-mode miss of r10
--------------------------

Sign-off's worst hold path in r10 was the port ``core_rst_n`` into ``u_rst_core.stage1_q`` in mode
``shift`` at FF (-0.8 ps). Its capture clock passes 13 delay buffers that the tree builder put in
front of the three ungated reset-synchronizer registers, and the port budget counts from the mean
arrival, where ``at_mean_arrival`` picked a Golay tap at 158.9 ps::

      11.67   64.48 ^ delaybuf_44_core_clk/Y (BUFx16f_ASAP7_75t_SL)
      ...
      11.73  158.52 ^ delaybuf_52_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5.67  202.95 ^ u_rst_core.stage1_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

In mode ``func`` the same three registers sit 7 ps after core_clk's own mean at FF on the routed
r10 database, so the chain does its job there: taking one buffer off left them 3.2 ps early. The
44 ps appear only in ``shift``, where one clock drives all six trees and the mean takes in the lane
and hclk registers at about 50 ps. Shortening the chain would move the synchronizers away from
core_clk's mean in the main mode to suit the test mode, so the port path is what changes. The
ECO stage adds its hold buffer on routed parasitics. Tried on r10's routed database, its shift
round read the same -0.8 ps and inserted one buffer.

The ECO times each mode with the fast corner alone. With both corners loaded, ``at_mean_arrival``
chooses one reference register for both, and at FF it arrived 16 ps after the mean (175.2 against
158.9 ps). The flow's own two-corner report then showed +9.7 ps where sign-off had -0.8 ps.
