r06: rpt_last unknown after reset
=================================

The four-state simulation (``make four-state``, Icarus, every register unknown at power-up, all
resets asserted and released) was first run on the frozen RTL. ``rpt_last`` stayed X from reset
until the first report word in all three runs, although ``rpt_valid`` was 0:

=================  ===========  ==========
output             X cycles     Z cycles
=================  ===========  ==========
rpt_last           (all)        0
others             0            0
=================  ===========  ==========

``rpt_last`` is bit 64 of the report unit's output register ``q0``, which had no reset because the
data behind a clear valid bit needs none. A MAC that looks at ``rpt_last`` without ``rpt_valid``, or
an X-checking simulation at the chip level, would see an unknown. We reset that one bit. The change
is the only RTL change after the freeze, and its reason is this run.

After the fix the check passes in all three runs, the report unit testbench passes for 2, 3 and 4
paths, and the top-level testbench passes all twelve runs. The layout must be rebuilt from this RTL
before sign-off, since the netlist-to-RTL proof compares against it.
