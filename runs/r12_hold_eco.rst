r12: small hold margin, 3:2 die and the ECO stage
=================================================

r12 is the first build with the changes of r11, the RTL without constant register bits
(``c585f71``) and the 3:2 die. The stages up to detailed routing ran from the flow of ``d87ed92``,
the ECO stage and everything after it from ``670c1e4``. The ECO's routing stopped once on a
report path that ``tee`` passed on unsubstituted, after routing was clean, and was run again by
hand on the same round databases after that fix. Sign-off ran as
``signoff run signoff/tumen_btp.toml --record -j 4`` on that build.

Hold buffers by stage
---------------------

==============================  ============  ============
stage                           r10           r12
==============================  ============  ============
repair at placement             430           none
after the tree                  8,740         1,991
shift-mode hold                 495           370
global route                    1             102
ECO, func at FF                 no stage      82
ECO, shift at FF                no stage      13
in all                          9,666         2,558
==============================  ============  ============

The ECO rounds read the extracted routing one mode and one corner at a time::

    eco func ss: worst setup slack 29.3 ps
    eco func ff: worst hold slack -4.7 ps
    eco func ff: 82 cells added, 164 nets to route again
    eco shift ss: worst setup slack 5648.3 ps
    eco shift ff: worst hold slack -18.2 ps
    eco shift ff: 13 cells added, 26 nets to route again

The shift-mode misses were on the east inputs (``tmg_sf_*``), whose budget in ``shift`` counts
from the scan clock's mean over all six trees, as r11 found for ``core_rst_n``. The router
finished with no violation.

Sign-off
--------

::

    SIGNOFF FAIL tumen_btp (not signed off): 24 passed; failed: rtl, routing, lvs, parasitics, slack, record

``rtl``, ``slack`` and ``record`` failed only on their pending rows, which had nothing left under
them (``nothing fails under the pending row ... remove the row``): the netlist now matches the RTL
register by register, and no hold or setup path misses in either mode. ``routing``, ``lvs`` and
``parasitics`` failed on the same 13 nets::

    fail opens: 13 of 63662 signal nets open: net4401 (hold4402/Y on M1 at 246.467 90.216 um
    does not reach input1419/A), ...

They are exactly the 13 nets that the shift round created. The incremental global router had
skipped them: it routes again only nets whose pins moved from where it last routed them, and the
disconnect-and-connect of one pin, which the ECO routing used to mark a net as changed, leaves a
new net's pins where they were. The func round's 82 new nets were routed all the same, and we did
not find out what set the two rounds apart. The ECO routing now destroys each net that the rounds created and creates it again
inside the incremental window, as repair does for a new buffer, and the stage fails when any
touched net is left without wires (``ab990cf``).

Figures
-------

=======================================  ==============  ==============
figure                                   r10             r12
=======================================  ==============  ==============
die (um)                                 248.13 x 166.86 249.10 x 166.05
die ratio                                1.487           1.500
setup, func at SS (ps)                   +28.3           +29.7
hold, func at FF (ps)                    +9.7            +3.8
hold, shift at FF (ps)                   -0.8            +3.8
placed cells (sign-off's count)          69,681          62,361
cell area (um2)                          9,531           8,786
wire length (um)                         431,829         415,712
power (mW, estimate)                     118.2           117.8
IR drop (estimate)                       1.04%           1.17%
DRC and router violations                0, 0            0, 0
=======================================  ==============  ==============

The placed cells against the 50,000 of the plan are 62,361 standard cells (56,720 after
synthesis), with 6,192 taps and the 23 macros besides. Coverage is 98.8% of lines and 98.1% of
branches, and every mutant was caught.
