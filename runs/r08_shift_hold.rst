r08: shift-mode hold, tie cells and scan port clocks
====================================================

This run carries the fixes that the first sign-off run (``r07_signoff_database``) asked for, on
the current RTL. It was built with ``make gds FLOW_DIR=build/r07`` from the same scripts as
``make gds``, and judged with ``signoff run ... -D flow=build/r07``.

- A stage after the tree (``flow/shift_hold.tcl``) repairs hold with the shift constraints. It
  found 77 endpoints at FF, worst -138 ps (-170 ps at SS), and added 489 buffers::

      scan_clk   ss     hold      -169.9      -7012.4        55
      scan_clk   ff     hold      -137.9      -6431.9        77

  and after repair::

      scan_clk   ss     hold        34.7          0.0         0
      scan_clk   ff     hold        20.0          0.0         0

- The stitch stage splits the tie nets, one cell for each load (14 tie-low and 313 tie-high
  cells), and global routing starts its repair with ``repair_design``, which found 9 slew misses.
- Each scan port counts from its own chain's clock in mode ``func``.
- The 20 ps hold margin applies after the tree only. Repair at placement went back to 430 hold
  buffers from 7,428.

The tree still needs 8,725 hold buffers after it, because of the Golay delay lines across leaf
clusters (``r07_signoff_database``). The total, with the shift stage and placement, is 9,644.

Global routing had no overflow (17.4% used) and left -0.8 ps at one endpoint after repair. The
router reached zero violations in its fifth pass (7,474 at the first), in 34 minutes.

============================  ===========  ===========  ===========  ===========
extracted, ps                 setup at SS  hold at SS   setup at FF  hold at FF
============================  ===========  ===========  ===========  ===========
core_clk                      +9.6         +29.9        +147.8       +7.0
hclk                          +49.3        +47.8        +471.2       +17.1
lane_clk0 to lane_clk3        +718.8       +38.2        +829.4       +12.5
============================  ===========  ===========  ===========  ===========

===============  ===========  ==========  ==========  ===========
clock at SS      earliest     mean        latest      spread
===============  ===========  ==========  ==========  ===========
core_clk         250.8        276.4       313.4       62.6
hclk             63.3         82.0        87.0        23.8
lane_clk0..3     86.7         94.3 to     101.4 to    14.7 to
                              103.6       116.7       27.5
===============  ===========  ==========  ==========  ===========

Sign-off
--------

``signoff run signoff/tumen_btp.toml -D flow=build/r07 --record`` ended::

    SIGNOFF FAIL tumen_btp (not signed off): 26 passed; failed: rtl, electrical

Slack now passes in both modes at every corner (setup +4.1 ps, hold +0.4 ps at worst), and so do
crossings. This run wrote ``runs/signoff.csv``. What is left:

- electrical: 27 pins over the 320 ps slew limit at SS only, worst 431 ps on a report-unit net
  that fans out over 30 um. Design repair ran on global-route estimates, and detailed routing
  added up to 35% to those slews. The next run repairs with a 35% slew margin.
- rtl: unchanged from r07 (``points.txt`` lists the report unit's registers as unmatched and
  eleven peak-list entries as undecided).
