r25: a clean make signoff, 1.0 to 1.3 signed off, 1.4's rule checker killed for memory
=======================================================================================

r25 is a fresh clone of ``6c480e1`` with an empty build folder and an empty ``HOME``, on 8
threads per run as the Makefile pins them, running one ``make signoff`` from 20:35 with nothing
else on the machine but a memory log (``free``, once a minute). ``6c480e1`` builds what the
release 1.4 commit ``6f9f19e`` builds: it differs in the README, the run records and documents,
one figure of ``runs/signoff.csv`` (1.4's wire length, as r22's second form gives it) and the
``make eco3-clock-reference`` rule, which ``make signoff`` does not run.

It built and signed off 1.0 to 1.3 with the own checks on all four databases. The 1.4 stage ran
beside the 1.3 sign-off, as the Makefile then ordered it, and its rule checker was killed by the
kernel for memory at about 01:14; 1.4 has no final database, and its sign-off, which then
started, could only fail. The run was stopped at 01:38, before its end; it printed no summary
and no exit status.

==========  ================  ===============  =============  ==================
release     final database    hand-off views   sign-off done  own checks done
==========  ================  ===============  =============  ==================
1.0         22:02             22:09            22:29          22:35
1.1         23:21             23:28            23:53          00:00
1.2         23:46             23:54            00:26          00:34
1.3         00:52             01:04            01:27          01:34
1.4         not written       not written      not run        not run
==========  ================  ===============  =============  ==================

Each stage took a third or more longer than in r21 (1.0's final database at 86 minutes against
64, 1.3's own checks at 298 against 214).

Verdicts
--------

The sign-off logs and own-check logs of the four releases end in::

    SIGNOFF PASS tumen_btp: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed
    SIGNOFF PASS tumen_btp_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco1-lef-equal: PASS, build/eco1/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    SIGNOFF PASS tumen_btp_eco2: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco2-lef-equal: PASS, build/eco2/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco2-compare: PASS
    def_diff: PASS
    SIGNOFF PASS tumen_btp_eco3: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed
    eco3-lef-equal: PASS, build/eco3/handoff/tumen_btp.lef equals build/tumen_btp/handoff/tumen_btp.lef
    eco3-compare: PASS
    def_diff: PASS
    spares: PASS

In each of the four sign-offs the ``rebuilt`` item passed (3 of 3: the committed LEF and both
Liberty views equal the ones built here) and the ``record`` item passed (19 of 19 for 1.0 to 1.2,
20 of 20 for 1.3, against the rows of ``runs/signoff.csv`` that r21 wrote). The 1.4 sign-off
reported ``ERROR`` for ``rebuilt``, ``drc`` and ``lvs``: there was no 1.4 GDS or LEF.

1.0 and 1.1 equal r21's
-----------------------

Every file of the table in ``runs/r24_clean_rebuild.rst`` (first twelve hex digits of each md5,
equal there to r21's) is equal here: the 1.0 and 1.1 synthesis netlists, 1.0's
``13_detail_route.odb``, 1.1's ``14_eco.odb``, and the final database, DEF and netlist of both.
The r21 and r22 build folders themselves were no longer on the machine, so 1.2 and 1.3 are
compared with r21 only through sign-off's ``rebuilt`` and ``record`` items above.

The 1.4 stage up to the kill
----------------------------

The query claimed the two spares of the committed list (``spare_ahb_01_nor2`` at (42.66, 159.97),
``spare_ahb_01_inv1`` at (41.66, 158.90)), the patch touched the ten nets of the committed list,
the scratch router left 6 violations against 1.3's 6 (0 new, 0 gone), and the final session wrote
the wiring of the 10 nets (M1 28, V1 28, M2 192, V2 102 and M3 154 shapes). The rule checker on
the final database (``flow/eco3/check_drc.tcl``) then ran beside the 1.3 sign-off.

Memory
------

The memory log shows 46.3 GB of 47 GB in use at 01:14, when the kernel killed the checker's
OpenROAD process (32.8 GB resident); before that the most was 43.8 GB at 22:20 (1.0's sign-off
beside the 1.1 ECO). The checker needs this much on its own: the 1.3 stage's checker rounds,
which ran after the 1.2 sign-off had ended, show 33 GB in use (00:36 to 00:38 and 00:56 to
00:58), and after the run the same checker on the 1.3 final database with 4 threads instead of 8
had 33.0 GB in use within two minutes (01:40, stopped before its end). The thread count does not
bring it down.

In r21 the 1.3 stage's checker ran beside the 1.2 sign-off and the run peaked at 36.2 GB; in r22
the 1.4 stage ran on a working build with no sign-off beside it. So the ordering of
``make signoff`` left the 1.4 checker beside the 1.3 sign-off, the heaviest of the four, with no
memory to spare.

Change after the run
--------------------

From ``cbc9b07``, ``make signoff`` passes ``ECO4_CHECK_AFTER``, a file that the 1.3 sign-off's
branch writes when its sign-off and own checks have ended, and ``flow/eco4/run.sh`` waits for
that file before each round of the rule checker. The rest of the 1.4 stage still runs beside the
1.3 sign-off, and ``make eco4`` alone does not wait. The change moves when the checker starts, not what any stage reads from its databases or writes (the 1.4 stage reruns, since its script changed). By this run's
times the wait would have added about 20 minutes; a clean run with it has not been made.

CI (``.ci/run`` from a clean clone of ``cbc9b07`` with an empty ``HOME``, the locked files beside
it, nothing else running) ran from 01:43 to 02:22 and printed ``ci: 15 passed, 0 failed``.
