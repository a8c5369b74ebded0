r02 and r03: first placement
============================

These were the first runs of the full design through ``make flow``: synthesis, floorplan, power
grid, scan flop substitution, global and detailed placement, timing repair with both corners, and
the report. r02 used three paths and r03 two. The clocks are ideal, the wires are placement
estimates and the macros have typical views only, so all figures are estimates.

From the r03 report (``build/tumen_btp/report.txt``)::

    clock      corner check   WNS (ps)     TNS (ps)   failing
    core_clk   ss     setup       12.1          0.0         0
    hclk       ss     setup      303.6          0.0         0
    core_clk   ff     hold        10.9          0.0         0
    die 248.13 x 166.86 um, core 243.81 x 162.54 um, core area 39629 um2
    utilization 53.6% (cells, taps and macros over the core)
    standard cells 58186, SLVT 116 (0.2%)

Setup on core_clk was -225 ps after placement and before repair, on the path from an elastic
buffer's read data into the deskew queue. Repair resized 938 cells and added 4 buffers to reach
+15 ps, and the final legalization left +12 ps. Hold repair added 440 buffers, a figure that means
little before the clock tree. No RTL change was needed to come within 5% of the period, which was
the aim at this stage.

The lane regions hold only about 8% cells, as the plan's 40 x 35 um clusters are larger than the
lane logic, so the rest of the core runs at about 58%. Two OpenROAD faults were worked around in the
scripts: the global placer breaks with both regions and placement blockages, so the macro keep-outs
are rows cut by the tap cell step, and detailed placement crashes with global padding next to a
region, so it runs unpadded.

Not run: clock tree, routing, extraction, and every sign-off check of timing or layout.

.. image:: placed.png
