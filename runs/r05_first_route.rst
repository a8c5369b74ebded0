r05: first routed database
==========================

This run took the r05 clock tree (without the buffers in front of the early clock gates) through
global routing, repair, detailed routing, fill and extraction, with the platform's global-route
adjustment of 0.25 on every layer. It showed that the block routes cleanly and where the timing
moves after routing.

Global routing
--------------

Global routing had no overflow on any layer. M2 and M3 carried most of the demand::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              736284        236596           32.13%             0 /  0 /  0
    M3              981842        234701           23.90%             0 /  0 /  0
    M4              757761        118862           15.69%             0 /  0 /  0
    M5              840598         46961            5.59%             0 /  0 /  0
    M6              717170         76107           10.61%             0 /  0 /  0
    M7              760092          4233            0.56%             0 /  0 /  0
    Total          4793747        717460           14.97%             0 /  0 /  0

With the routes' parasitics, core_clk missed setup by 34 ps at SS (377 endpoints, -4.7 ns) and
hold by 10 ps at FF (18 endpoints). Repair at this stage resized 310 cells, added 18 buffers and
194 hold buffers, and left +8.4 ps of setup and +10 ps of hold. The stage now repairs before it
saves, and routes again what legalization moved.

Detailed routing
----------------

The router started from 9,338 violations and reached zero in the fifth pass, after 34 minutes on
8 threads (peak 24.7 GB)::

    Completing 100% with 9338 violations.
    Completing 100% with 1128 violations.
    Completing 100% with 545 violations.
    Completing 100% with 8 violations.
    Completing 100% with 0 violations.

Most of the first pass's markers were on M2, where pins are reached. For the next run M2 and M3
keep half and 40% of their capacity free at global routing, which moves long wires to M4 and
above.

Extraction
----------

The first final report read the extraction only through ``extract_parasitics``, which annotated
the nets in a way that the two-corner session did not use: it showed 0.4 ps of spread on every
lane tree and -107 ps of hold at SS. Reading the written SPEF into each corner with
``read_spef -corner`` gave figures in line with global routing, and the final stage now does that.

=====================================  ===============  ================  ================
core_clk                                after the tree   global route,     extracted
                                                         repaired
=====================================  ===============  ================  ================
setup WNS at SS (ps)                    +11.5            +8.4              +22.0
hold WNS at FF (ps)                     -2.2             +10.0             -13.0
arrival at SS, min to max (ps)          284 to 377       291 to 386        252 to 336
spread at SS (ps)                       93               95                85
=====================================  ===============  ================  ================

The one hold miss at both corners is a scan link into the core reset synchronizer, whose three
ungated registers sit on a small tree of their own and arrive 44 ps after the register before it
in the chain. It is timed in mode ``shift`` too, so the next run repairs hold with 20 ps of margin
in place of 10. The lane trees have 17 to 29 ps of spread and 110 to 120 ps of insertion delay
at SS. Insertion on core_clk (336 ps at the latest sink, 291 ps on average) is within the 350 ps
target once the root buffer stands at the port.

Not run on this database: sign-off, the hand-off views.
