Tumen-BTP integration notes
===========================

Tumen-BTP is delivered to baseband integration as one hard block, ``tumen_btp``, with one
instance on the chip. This note lists what the chip team receives and what the block expects
from its surroundings. Ports, registers and reset behaviour are in the interface document.

Views
-----

``make handoff`` builds the views into ``build/tumen_btp/handoff/``, from the final database
that ``make gds`` leaves in ``build/tumen_btp/final/``. Every step runs from the checkout, so a
clean checkout builds them from the RTL.

=========================  ==========================================================================
file                       content
=========================  ==========================================================================
``tumen_btp.gds``          the routed block, standard cells streamed from the kit's GDS, the 23 SRAM
                           macros as empty cells (the kit has no layout for them)
``tumen_btp.lef``          abstract with pins on their edges and obstructions on the layers in use,
                           up to M7
``tumen_btp_ss.lib``       timing view at SS, written in a session with only the SS Liberty loaded
``tumen_btp_ff.lib``       timing view at FF, likewise with only FF loaded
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
registers appear as plain numbers with their reference pins. Every figure through a macro rests
on the macros' typical-only views and is an estimate.

Scan chains
-----------

The block has sixteen scan chains, each inside one clock domain and ordered by location.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

=========  ===========  ============================================================
chains      clock        flops
=========  ===========  ============================================================
0 to 3     lane_clk0..3  lane receiver and write side of elastic buffer k (132 each)
4          hclk          AHB-Lite slave and its side of the crossings (156)
5 to 15    core_clk      the rest, cut into eleven chains of 879 or 880
=========  ===========  ============================================================

Every ASAP7 scan flop has only an inverted output, so each flop inverts the shifted data and a
chain of odd length delivers ``scan_in`` inverted. ``build/tumen_btp/scan_chains.txt`` lists each
chain's clock, length, number of inversions and first and last flop, as the stitch stage built
them. No chain ends on the first stage of a synchronizer or on a reset synchronizer, so
``scan_out`` never loads one.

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
