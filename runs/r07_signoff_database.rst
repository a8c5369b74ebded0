r07: routed database for the first sign-off run
===============================================

This is the first database that ``make gds`` built in one pass, from synthesis to the GDS, and
that ``make signoff`` judges. It differs from r05 in four ways:

- a buffer in front of each clock gate whose registers start more than 65 ps ahead of the latest
  core_clk sink (``r04_clock_tree``),
- clock leaf clusters of at most 25 um in place of 40 um,
- M2 and M3 keep 50% and 40% of their capacity free at global routing, against 25%,
- hold repair with 20 ps of margin in place of 10.

Clock leaves
------------

On r05 nine register clock pins behind the history unit's group gate had 59 to 61 ps of slew at
TT, against sign-off's 60 ps. Their leaf buffer drove 20 flops over a 40 um cluster, and most of
the slew came from the wire::

     20   25.98   27.13   29.66  693.87 v clkbuf_leaf_1_u_core.u_hist.group_clk/Y (BUFx8_ASAP7_75t_SL)
                  59.09   17.88  711.75 v u_core.u_hist.group_q[142]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A stronger leaf buffer would not have helped much, so the clusters were made smaller.

The smaller clusters cost hold buffers. Inside the Golay correlator's largest gate (1,026
registers of delay line, flop to flop with no logic between) neighbouring registers now sit on
different leaves up to 68 ps apart at FF, and hold repair after the tree found 8,004 endpoints and
added 7,842 buffers (3.6% of the area), against 1,784 with 40 um clusters::

    Clock core_clk
     176.58 source latency u_core.u_golay.stage[5].line.phase[0].component[1].taps_q[211]$_DFF_P_/CLK ^
    -244.40 target latency u_core.u_golay.stage[5].pipe.sum_q[22]$_DFF_P_/CLK ^

Clustering the delay lines by their order, or one leaf for each stretch of a line, would remove
most of them. That is the next change to the tree.

Routing
-------

Global routing had no overflow (17.3% of the derated capacity used, M2 at 39%), and repair there
took setup from -55 ps to +2.7 ps. The router began with 7,709 violations, 17% fewer than in r05,
and reached zero in its fifth pass after 32 minutes. The whole flow from synthesis to the GDS took
about 50 minutes.

============================  ===========  ===========  ===========  ===========
extracted, ps                 setup at SS  hold at SS   setup at FF  hold at FF
============================  ===========  ===========  ===========  ===========
core_clk                      +13.6        +30.9        +146.9       +6.8
hclk                          +282.3       +47.7        +487.1       +17.1
lane_clk0 to lane_clk3        +322.3       +47.3        +478.9       +14.9
============================  ===========  ===========  ===========  ===========

===============  ===========  ==========  ==========  ===========
clock at SS      earliest     mean        latest      spread
===============  ===========  ==========  ==========  ===========
core_clk         245.7        277.2       310.4       64.7
hclk             62.9         82.3        87.4        24.5
lane_clk0..3     87.3         94.8 to     102.0 to    14.7 to
                              105.1       119.2       30.7
===============  ===========  ==========  ==========  ===========

Every clock is within the 80 ps skew and the 350 ps insertion targets at SS. The cell area is
10,083 um2, of which about 1,500 um2 are hold buffers. A mistake made it larger than it needed to
be: the 20 ps hold margin also reached the repair at placement, where clocks are still ideal, and
that step alone added 7,428 hold buffers on the delay lines. The margin applies after the tree
only from r08 on.

Sign-off
--------

``make signoff`` ran every check on this database in 15 minutes and ended::

    SIGNOFF FAIL tumen_btp (not signed off): 24 passed; failed: rtl, crossings, slack, electrical, record

Placement, routing (no marker), DRC (none beyond the stock rules), LVS, the grid, IR drop (1.04%),
clocks (clock-pin slew 33.7 ps at TT) and setup in both modes passed. The failures and their
fixes for r08:

- slack: hold in mode ``shift`` missed at 56 endpoints by up to 148 ps, on the Gray pointers and
  flags from the lane and hclk domains into core_clk synchronizers. In shift one clock drives
  every tree, so these crossings become timed paths between trees 150 to 200 ps apart, and the
  flow had repaired hold only in mode ``func``, where they are cut. A stage now repairs hold with
  the shift constraints after the tree.
- electrical: 15 pins over the 320 ps slew limit. The worst (5.2 ns) is the single tie cell
  that synthesis gave every constant: once the chains took scan_out from it, its net crossed
  the die to the constant outputs on the east edge. The stitch stage now gives each load its own
  tie cell, and repair at global routing starts with ``repair_design`` for the rest (up to 377 ps).
- crossings: the func constraints timed every ``scan_out`` against core_clk, so the lane and hclk
  chains ended in crossings. Each scan port now counts from its own chain's clock.
- rtl: 105 registers of the report unit have no partner in the RTL, and 10 CORDIC registers of
  the RTL none in the netlist. r08, synthesized again from the current RTL, fails the same way, so
  it is not a stale netlist. It is left to the RTL.
- record: no committed ``runs/signoff.csv`` yet.
