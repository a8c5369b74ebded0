r13: release 1.0
================

r13 is the release build. It was cloned at ``670c1e4`` into a folder of its own with an empty
build folder and built with ``make gds handoff``. While it ran, r12's sign-off found the ECO's
routing fault (``runs/r12_hold_eco.rst``), and the clone was brought forward to ``ab990cf``
before its ECO stage started, so that stage ran with the fixed routing script. Once its views
existed they were committed (``4c4354a``), ``signoff run signoff/tumen_btp.toml --record -j 8``
wrote ``runs/signoff.csv`` from it (``48a16d4``), and the clone was brought forward to
``48a16d4``. There ``make signoff`` rebuilt nothing, since no input of a flow stage had changed,
judged the build and ran the own checks, and ``make release`` ran the release bars.

The flow repeats exactly with the thread count pinned: synthesis and the routed database before
the ECO were byte for byte those of r12, the ECO rounds read the same slacks and added the same
95 cells, and the LEF and both timing views equal r12's. The only difference from r12 is that the
13 nets of the shift round are routed.

Sign-off
--------

``make signoff``, the tool's last lines::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.029689 hold_slack_ns=0.003842 ... die_aspect_ratio=1.5002
    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that followed in the same command::

    gray: PASS
    clock-tree: PASS
    slvt: PASS
    scan-shift: PASS
    four-state: PASS
    check_lef: pass
    own-checks: 6 passed
    == make signoff
    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed

``make release``::

    signoff run signoff/tumen_btp.toml -D flow=build/tumen_btp --release -j 8 --out build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults

Its report has ``release: true`` and nothing in ``not_run``. The four checks that do not apply are
``frozen`` (nothing is frozen, since no ECO patch is applied to a frozen database), ``antenna``
(the kit has no antenna rules), ``levels`` (no hardened block inside) and ``faults`` (no planted
fault is listed).

Figures
-------

=======================================  ==============================
figure                                   r13
=======================================  ==============================
setup, func at SS / TT / FF (ps)         +29.7 / +116.5 / +164.4
hold, func at SS / TT / FF (ps)          +18.7 / +10.4 / +3.8
setup, shift at SS (ps)                  +5,647.7
hold, shift at SS / TT / FF (ps)         +18.7 / +10.4 / +3.8
placed cells (sign-off's count)          62,361, besides 6,192 taps and 23 macros
hold buffers (flow logs)                 2,558
die                                      249.102 x 166.050 um, ratio 1.5002
IR drop, VDD / VSS (estimate)            1.17% / 1.04%
power at TT on the workload (estimate)   117.8 mW, 90.6 of it the macros
coverage                                 98.8% of lines, 98.1% of branches
mutants                                  30 of 30 and 20 of 20
DRC, router violations                   0, 0
=======================================  ==============================

Every figure through an SRAM macro rests on the macros' typical-only views. What stays open is
given in the README.
