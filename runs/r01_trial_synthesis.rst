r01: trial synthesis and NUM_PATHS
==================================

The first synthesis of the full RTL (``make synth``, flat Yosys with LVT cells and ABC mapping for
941 ps) was run for each accepted number of tracked paths, to set ``NUM_PATHS`` nearest to the
planned 50,000 placed instances.

===========  ===========  ================================  ===========
NUM_PATHS    cells        area with macros (um2)            flops
===========  ===========  ================================  ===========
2            56,860       19,779                            10,355
3            62,969       20,521                            11,028
4            71,102       21,432                            not counted
===========  ===========  ================================  ===========

Every ASAP7 flop that synthesis may use has only a QN output, so about 10,000 of the cells are
inverters next to flops. The tracker and the peak list grow with the square of the path count
(association compares every slot with every peak), which accounts for most of the step from 3 to
4.

Placement adds taps (about 6,200) and repair buffers (about 1,300) to these counts, so even two
paths give about 64,000 placed instances. We chose ``NUM_PATHS = 2``, the nearest to the plan,
and made it the default of ``tumen_btp``. The reference model's cases were regenerated for two
paths and the testbench passed every run on six seeds. The latency unit testbench gives 27 cycles
for two paths, against 29 and 31 for three and four.
