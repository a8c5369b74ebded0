r09: netlist against RTL
========================

Sign-off's ``rtl`` check proves the final netlist register by register against the RTL. On the r07
database it failed::

    fail registers: 105 of 10469 registers' next states differ from the RTL: u_core.u_report.cir_rd_addr[0], ...
    only in the RTL: u_core.u_track.u_cordic.c1_z[13]
    only in the RTL: u_core.u_report.total[1]
    (ten register bits in all)

The netlist was built from the frozen RTL, so the cause is not an old layout. The ten bits hold a
constant 1 in every state that the logic can reach, and Yosys removed them during synthesis: bit 13
of the first CORDIC angle register is set for both directions of step 0 (plus or minus 8192, with or
without the half turn), later angle bits follow from the odd table entries in the same way, and the
report length is 2 + NUM_PATHS plus 0 or 64 words, so its two low bits are always 11 with two paths.
The proof has no partner for those registers, and every register that they feed (the CORDIC
pipeline, the tracker's measured phases and the report's word counters) is then unmatched.

Listing the ten bits under ``[[retimed]]`` made the check rest on its random runs, which ended in an
error, because random inputs never align the lanes and so never move the tracker or the report::

    error run: nothing behind [[retimed]] changed in the random cycles

That entry was taken out again. The fix is in the RTL: keep only the bits that can change (for
example a one-bit CIR flag in place of the report length, and the CORDIC angle registers without
their fixed bits) and rebuild the layout. It was not made in this pass, so ``rtl`` stays open in
``signoff/pending``. The ``equiv`` check (final netlist against the synthesized one) passes, and the
testbench passes on the RTL and on both netlists (``gatesim``), so no behaviour difference is known.
