r10: slew margin, built and judged by make signoff
==================================================

This is the database in ``build/tumen_btp``, built by ``make signoff`` from the committed
scripts in one pass (synthesis to GDS in 60 minutes, 35 of them in detailed routing) and then
judged in full. The one change from r08 is design repair after the tree with a 35% slew margin,
which found 183 slew misses after the tree and 9 at global routing.

Figures from the flow's own extraction:

============================  ===========  ===========  ===========  ===========
extracted, ps                 setup at SS  hold at SS   setup at FF  hold at FF
============================  ===========  ===========  ===========  ===========
core_clk                      +28.4        +27.4        +154.1       +9.7
hclk                          +50.1        +47.8        +478.6       +19.6
lane_clk0                     +727.0       +49.4        +833.2       +17.0
============================  ===========  ===========  ===========  ===========

Core_clk sinks arrive between 245.1 and 311.5 ps at SS (66.3 ps of spread, 274.1 ps on average),
and between 147.1 and 190.8 ps at FF. Hold buffers: 430 at placement, 8,740 after the tree, 495
in mode ``shift`` and 1 at global routing. Global routing had no overflow, and the router reached
zero violations in its seventh pass (7,396 at the first).

Sign-off
--------

::

    SIGNOFF FAIL tumen_btp (not signed off): 25 passed; failed: slack, electrical, record; open: rtl

- electrical: every pin is now within its slew limit at every corner, so the pending row for the
  slews at SS fails because nothing fails under it.
- slack: one endpoint misses hold in mode ``shift`` at FF by 0.8 ps, from ``core_rst_n`` into the
  core reset synchronizer. Its three ungated registers hang on a chain of 13 delay buffers that
  the tree builder added to match the gated registers, and arrive about 60 ps after the mean
  that the port's budget counts from. The shift-mode repair left it 20 ps of margin on
  placement estimates, and routing took all of it. Repairing shift-mode hold after global
  routing, on its parasitics, is the next change.
- record: ``runs/signoff.csv`` held r08's figures. Setup slack moved from 4.1 to 28.3 ps, more
  than the record allows, so the file now holds this run's figures, copied from its report.
- rtl: open, with its pending row (``r09_rtl_proof``).
