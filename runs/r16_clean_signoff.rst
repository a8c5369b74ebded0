r16: make signoff from a clean checkout, both releases
=====================================================

r16 is one uninterrupted ``make signoff`` in a fresh clone of ``04fe330`` with an empty build
folder and an empty ``HOME``. ``04fe330`` differs from the release 1.1 commit ``ece2fdb`` only in
the README and in the record of r15, so it builds the same design, patches and scripts. The run
started at 17:22 and ended at 19:47 (144 minutes of wall time, 8 threads a stage, with the 1.0
sign-off running beside the ECO's build as the Makefile arranges). ``make release-eco1`` and
``make release`` ran on the same build after it.

Timeline, from the logs' times::

    17:23  1.0 synthesis           18:00  1.0 detailed routing ends
    18:27  1.0 final database      18:31  1.0 hand-off views; 1.0 sign-off and ECO synthesis start
    18:45  1.0 sign-off ends       18:50  own checks on the 1.0 database end
    18:56  ECO routing ends        19:19  ECO timing rounds and their routing end
    19:24  1.1 final database      19:27  1.1 hand-off views
    19:42  1.1 sign-off ends       19:47  own checks on the 1.1 database and the LEF comparison end

The ECO's routing waits until 30 GB are free and no other routing runs. It started while the 1.0
sign-off was still in its DRC and gate simulation; the least free memory seen in that time was
7 GB of 47.

Verdicts
--------

The summary that ``make signoff`` printed at its end (exit status 0)::

    == make signoff
    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef

The own checks on each database are the Gray buses, the clock trees, SLVT and utilization, scan
shift through all 16 chains, the four-state RTL simulation and the hand-off LEF. On the 1.1
database the four-state simulation ran on the patched RTL and passed, which it had not in r15.

``make release-eco1`` (``signoff run signoff/tumen_btp_eco1.toml --release``) on the same build:
``SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults``, with
``release`` true and nothing listed as not run in its report.

Against r15
-----------

Every result of r16 was compared with the build of r15, file by file:

- 1.0 final DEF and netlist, both Liberty views, the LEF and the hand-off netlist: equal byte for
  byte (and so equal to r13's, which r15's were).
- 1.1 final DEF and netlist, both Liberty views, the LEF and the hand-off netlist: equal byte for
  byte.
- The four hand-off SDC files (func and shift, 1.0 and 1.1) hold the same lines in another order:
  ``write_sdc`` writes the derates of the three macro cells in an order that changes from run to
  run.
- Both sign-off reports: every check's items equal r15's apart from the build folder's path in
  three items (coverage lines, coverage branches, DRC deck), and every figure equal apart from
  the RTL simulation's time. So the frozen figures (cells added 487, removed 318, resized 0,
  moved 0, nets rerouted 1,209), the worst slacks below, coverage and mutants are r15's.

Worst slack of 1.1 from sign-off, ps (1.0 in brackets):

===========  ================  ================  ================
check        SS                TT                FF
===========  ================  ================  ================
func setup   +6.3 (+29.7)      +116.5 (+116.5)   +164.4 (+164.4)
func hold    +18.7 (+18.7)     +9.9 (+10.4)      +4.0 (+3.8)
shift setup  +5,649.5          +6,141.3          +6,414.5
shift hold   +18.7 (+18.7)     +9.9 (+10.4)      +4.0 (+3.8)
===========  ================  ================  ================

The func setup figures are the worst of register and output paths; timing through the SRAM
macros rests on their typical-only views, so every figure here is an estimate.

What was not run
----------------

``make release`` (1.0's release bars) also ran on the same build after ``make release-eco1``:
``SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults``, with
``release`` true and nothing not run. ``make test-own-checks`` then ran on the 1.0 database of
this build: each of the six own checks rejected its bad input.
