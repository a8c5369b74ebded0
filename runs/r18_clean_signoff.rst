r18: make signoff from a clean checkout, three releases
======================================================

r18 is one uninterrupted ``make signoff`` in a fresh clone of ``4bc45ee`` (release 1.2) with an
empty build folder and an empty ``HOME``. It started at 22:46 and ended at 01:35 (169
minutes of wall time, 8 threads a stage and 4 for the 1.2 swap, with the 1.0 sign-off beside the
1.1 ECO's build and the 1.1 sign-off beside the 1.2 swap, as the Makefile arranges).

Timeline, from the logs' times::

    22:46  1.0 synthesis           23:24  1.0 detailed routing ends
    23:52  1.0 final database      23:55  1.0 hand-off views; 1.0 sign-off and ECO synthesis start
    00:52  1.1 final database      00:55  1.1 hand-off views; 1.1 sign-off and the swap start
    01:07  1.2 GDS                 01:11  1.2 hand-off views
    01:14  1.2 sign-off starts     01:35  own checks on the 1.2 database end

Verdicts
--------

The summary that ``make signoff`` printed at its end (exit status 0)::

    == make signoff
    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    SIGNOFF PASS tumen_btp_eco2: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco2-lef-equal: PASS, build/eco2/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco2-compare: PASS

Inside ``make eco2-own-checks`` the DEF comparison printed ``1950305 lines; 54192 differ only in
a cell's threshold flavour; 0 differ otherwise`` and ``def_diff: PASS``. Each sign-off ran its
``record`` check against ``runs/signoff.csv``: 1.0 and 1.1 against the rows of r13 and r15, 1.2
against r17's.

Against r16 and r17
-------------------

Every result was compared with r16's build (1.0 and 1.1) and r17's (1.2), file by file:

- 1.0 and 1.1: final DEF, database and netlist, the LEF and both Liberty views: equal byte for
  byte. So the change to ``flow/views.tcl`` (the flavours to read, and the RVT implant layers left
  out of the abstract) and the RVT files that joined the 1.2 steps changed nothing of 1.0 and 1.1.
- 1.2: the swap list, final DEF, database and netlist, the LEF and both Liberty views: equal byte
  for byte. The GDS is equal in every record but the library's and the structures' dates (a
  reading of its record types: 185 BGNSTR records and the BGNLIB record differ, nothing else).
- The swap stage logged the same kept cells, reset cone, 60,897 candidates and 54,192 swaps as
  r17, and its checks the same worst slacks (func at SS +29.629 ps).

Sign-off figures
----------------

Every figure of the three sign-off reports equals the earlier run's (r16 for 1.0 and 1.1, r17
for 1.2) except the RTL simulation's time. The figures of r17's record are therefore r18's:
worst setup slack at SS +29.6 ps (func), worst hold +3.9 ps at FF (both modes), leakage at SS
3.412 mW with the macros, power on the workload at SS 112.15 mW, cells added, removed and moved
0, cells resized 54,192, nets rerouted 0.

``make release-eco2`` on r18's build afterwards ended ``SIGNOFF PASS tumen_btp_eco2: 31 passed;
not applicable: antenna, levels, faults``, with ``release`` true and nothing listed as not run.
