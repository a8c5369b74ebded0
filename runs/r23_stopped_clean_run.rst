r23: make signoff from a clean checkout, killed for memory in 1.0's ECO routing
===============================================================================

r23 was a fresh clone of ``1c8fab2`` (the first form of the 1.4 fix, ``f5c1a04``'s stage rounds and
the CI steps) with an empty build folder and an empty ``HOME``, running ``make signoff`` from
14:01. It built 1.0 through detailed routing; at 15:00 the kernel killed the OpenROAD session of
1.0's ECO routing (``flow/eco.sh``: "Killed"), and make stopped. Beside it ran, on the working
build of run r22, the 1.4 stage (its scratch router, final session and rule checker), two timing
sessions of ``make eco4-paths`` and two timing probes of the Gray buses; the memory log's last
minute figures before the kill were 24 to 31 GB in use, and the peak went unrecorded.

Every file that r23 wrote equals r21's byte for byte:

=====================================  ===================
file (``build/tumen_btp``)             md5, r23 = r21
=====================================  ===================
``synth/tumen_btp.v``                  ``b1b4f7efc602``
``2_floorplan.odb``                    ``6e24a12b071d``
``3_pdn.odb``                          ``c366cf9d85a7``
``4_scan.odb``                         ``3633768ea4ae``
``5_global_place.odb``                 ``8a21253d672c``
``6_detail_place.odb``                 ``18bf011d93d0``
``7_repair.odb``                       ``48735f7f7569``
``9_stitch.odb``                       ``22a452ba39f5``
``10_cts.odb``                         ``397fe3637516``
``11_shift_hold.odb``                  ``6c55febb872e``
``12_global_route.odb``                ``89e16111bd2e``
``13_detail_route.odb``                ``210b1df587f2``
``scan_chains.txt``                    ``0e3c71af11fd``
=====================================  ===================

(first twelve hex digits of each md5). The rest of 1.0 and all of 1.1 to 1.4 were not built, and
nothing was signed off. No large job may run beside ``make signoff``; the README says so under
"Using it".
