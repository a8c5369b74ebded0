r14: why r12's ECO routing left 13 new nets open
=================================================

Run r12 ended its ECO stage with 13 hold-buffer nets of the ``shift ff`` round carrying no wires,
while the 82 new nets of the ``func ff`` round were routed. Commit ``ab990cf`` made the stage
create wireless nets again inside the router's incremental window and fail on any touched net left
without wires, and r13 passed with it, but the cause was not known. We found it here on copies of
r12's databases (``13_detail_route.odb``, ``14_eco_1.odb`` to ``14_eco_4.odb``), running global
routing only, with 4 threads. No detailed route was run for this record.

Cause
-----

The incremental window of ``flow/eco_route.tcl`` as r12 ran it routed no net at all. Run again on
a copy of ``14_eco_4.odb`` with ``-verbose`` and the router's debug output:

.. code-block:: text

   eco route: 190 nets
   [INFO GRT-0009] rerouting 0 nets.
   [INFO GRT-0014] Routed nets: 0

The global router records each net's pins when ``global_route -start_incremental`` loads the
database. A disconnect or connect inside the window marks the net dirty, but at
``-end_incremental`` the router reroutes a dirty net only if its pins now stand elsewhere than
at the start of the window (``GlobalRouter::updateDirtyNets`` and ``pinPositionsChanged`` in the
OpenROAD source). Taking one pin off and putting it back moves nothing, so every net kept the
guides that it already had, and the detailed router routed each net on those guides or, with none,
silently not at all.

The 82 func nets had guides because ``repair_timing`` made them. On a database that counts as
routed, ``repair_timing`` sets the parasitics source to ``detailed_routing`` and runs the global
router's incremental update on every net it creates. The ``func ff`` round started from the fully
routed ``13_detail_route.odb``. It then destroyed the wires of the 82 nets that it split, so the
``shift ff`` round's input no longer counted as routed (164 nets without wires). That round repaired
without a parasitics source, which its log shows and the func round's does not:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Its 13 new nets therefore got no guides. Rerunning the repository's ``flow/eco.tcl`` unchanged on
the copies gave the same touched nets and guide counts as r12. Rerunning the shift round with only
the routed test forced to true gave no EST-0027 and guides on all 13 nets.

What ab990cf fixed and what it left
-----------------------------------

Creating a net again inside the window does make the router route it, because a new net has no
recorded pins. ``ab990cf`` did that for the 172 touched nets without wires and no port, and all 95
new nets were routed, which is why r13 passed. It left 18 touched nets on stale guides: 13 port
nets that still had wires went through the disconnect and connect branch, whose guides end up to
0.51 um short of the new hold buffer, and 5 port nets without wires fell into neither branch. The
detailed router connected all of them in r13 (no open net, no router violation, LVS passing), but
not from their own guides. It also dropped the signal type and the non-default rule of each net it
created again, and every round after the first still repairs with wire-load estimates on its new
nets.

Fix
---

Every touched net is created again inside the window, with its name, signal type, non-default rule
and every pin, so that the router reroutes it from scratch. On a copy of ``14_eco_4.odb``:

.. code-block:: text

   [INFO GRT-0009] rerouting 190 nets.
   [INFO GRT-0014] Routed nets: 190
   touched nets with guides: 190 of 190

Release 1.1's ECO routing uses this (``flow/eco1/route.tcl``), runs the window with ``-verbose`` so
that the log gives the rerouted count, and keeps the check for a touched net without wires. Its
timing rounds treat the database as routed, so that ``repair_timing`` routes each net it creates
globally and estimates it from that route.

``flow/eco_route.tcl`` and ``flow/eco.tcl`` of release 1.0 are left as they are. Changing them
would change the released 1.0 database, which release 1.1 starts from and whose views are handed
off, and r13's result has no open net and passes sign-off. The 18 nets on stale guides and the
wire-load repair of 1.0's later rounds are listed as known weaknesses of 1.0 in the README.
