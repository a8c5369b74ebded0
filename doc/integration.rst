Tumen-BTP integration notes
===========================

Tumen-BTP is delivered to baseband integration as one hard block, ``tumen_btp``, with one
instance on the chip. This note lists what the chip team receives and what the block expects
from its surroundings. Ports, registers and reset behaviour are in the interface document.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/tumen_btp/handoff/``:

=================  ===============================================================
view               content
=================  ===============================================================
GDS                the routed block with the SRAM macros as black boxes
LEF                abstract with pins on their edges, obstructions up to M7
Liberty            one timing view per corner (SS and FF), each written in a session
                   with only that corner loaded, from an SDC without driving cells
netlist            the final Verilog netlist with scan chains
SPEF               parasitics for each corner
SDC                ``func`` and ``shift``, as used for sign-off
=================  ===============================================================

Which of these exist at a given commit is stated in the README.

Placement at the chip level
---------------------------

Data enters on the west edge and leaves on the east edge, so the block sits with its west edge
towards the SerDes PHY and its east edge towards the timing-recovery block. Pin sides:

=========  ==================================================================
edge       pins
=========  ==================================================================
west       ``lane_clk<k>``, ``lane_rst_n<k>``, ``lane_data<k>``, ``lane_lock<k>``
east       ``tmg_*``
north      ``ahb_*``, ``hclk``, ``rpt_*`` (west part of the edge)
south      ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
=========  ==================================================================

The timing port leaves 612 ps outside the block in each direction at 1.0625 GHz. The block uses
the other 329 ps, so the chip route between the block and the timing-recovery block must fit the
612 ps including that block's own input and output paths. Signals use M2 to M7, and the chip may
route over the block on M8 and M9 only.

Clocks and modes
----------------

=============  ===========  ==============================================================
clock          period       source
=============  ===========  ==============================================================
lane_clk0..3   4.545 ns     recovered by the SerDes PHY, each asynchronous to the others
core_clk       0.941 ns     baseband PLL
hclk           2.0 ns       SoC fabric, asynchronous to core_clk
scan_clk       10 ns        in mode ``shift``, driven on all six clock ports
=============  ===========  ==============================================================

The chip must not relate the lane clocks, core_clk and hclk to each other. The block's own SDC
bounds every crossing with ``set_max_delay -ignore_clock_latency`` and cuts its hold check, and
the chip SDC should do the same for any path that it times across the block's boundary. In mode
``shift`` the chip drives ``scan_en`` high and the scan clock on every clock port.

Resets
------

Each reset port is asynchronous and goes through its own synchronizer in the block. The resets
can be asserted in any order and alone, with the minimum lengths of the interface document. A core
reset needs core_clk running but no lane clock, and a PHY may stop a lane clock while its lane is
not locked.

Power
-----

The block has one supply pair, VDD and VSS, on the power grid's top straps. The static IR-drop
limit of 3% per rail is shared between the chip grid and the block grid, so the block's own part
is stated with its sign-off figure in the README. The IR analysis assumes every macro active at its
estimated power (4 mW per fakeram_256x64, 3 mW per fakeregfile_64x64, 1.5 mW per
fakeregfile_32x46), although at most 9 of the 23 macros are active at once.

The SRAM macros have typical-only timing views, so every timing figure through a macro is an
estimate with a 10% derate.
