r24: 1.0 and 1.1 rebuilt from a clean checkout, byte for byte r21's
===================================================================

r24 is a fresh clone of ``5c254bb`` with an empty build folder and an empty ``HOME``, running
``make eco3-gds eco3-handoff`` (the builds of 1.0 to 1.3 without their sign-offs) from 16:09, with
nothing large beside it. At 18:23, when this record was written and the session's work landed,
1.0 and 1.1 were built and 1.2's stage was in its check sessions; 1.2, 1.3 and 1.4 were not
reached, and nothing was signed off. Every file written by then equals r21's byte for byte
(first twelve hex digits of each md5):

====================================  ================
file                                  md5, r24 = r21
====================================  ================
``tumen_btp/synth/tumen_btp.v``       ``b1b4f7efc602``
``tumen_btp/13_detail_route.odb``     ``210b1df587f2``
``tumen_btp/final/tumen_btp.odb``     ``d7ceb0d5ebdf``
``tumen_btp/final/tumen_btp.def``     ``b0c7c35adc4a``
``tumen_btp/final/tumen_btp.v``       ``09a88735b419``
``eco1/synth/tumen_btp.v``            ``39be2d03045d``
``eco1/14_eco.odb``                   ``93548a196a8f``
``eco1/final/tumen_btp.odb``          ``318598951317``
``eco1/final/tumen_btp.def``          ``5df17842e703``
``eco1/final/tumen_btp.v``            ``33c533e24b39``
====================================  ================

and so do every earlier stage database of 1.0 (``2_floorplan.odb`` to ``12_global_route.odb``)
and of 1.1 (``1_patch.odb``, ``2_route.odb``, ``3_timing_4.odb``) and both scan chain lists. The
1.1 synthesis equal to r21's also shows that the changed make dependency (``ec913ca``) builds the
same netlist.
