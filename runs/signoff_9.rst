Sign-off 9: a clean ``make signoff`` at ``2b8c945``, partition signed off, top not finished
==========================================================================================

``make signoff`` ran from an empty ``build/`` at commit ``2b8c945``, the first clean run with
the top's third ECO round and the ECO routing steps shared in ``flow/common/eco_route.tcl``.
It started at 05:12. The partition reached its final views at about 07:45, its sign-off passed
beside the top's flow, and the top reached its final database at about 11:35. The top's
sign-off and the own checks had started but had not ended when this record was written, so
the run gives no verdict for the top.

Later commits change only CI targets and documents, none of them an input of a build stage.

Partition
---------

The partition came out as in ``signoff_7``: the same 309,033 um of routed wire, the same ECO
(6 cells added, 16 nets changed, 31 nets rerouted from the router's remaining violations) and
the same figures.

.. code-block:: text

   SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=7093.8 wire_length_um=3.0905e+05 power_mw=54.333 period_ns=0.941 setup_slack_ns=0.016769 hold_slack_ns=0.007015 ...

Top
---

Every stage of the top that has ended matches ``signoff_7`` and ``signoff_8``: the first ECO
round added 326 cells and changed 651 nets, the second resized one cell, and the third round
made the same budget repair and routed the same 413 nets from 306 violations to none.

.. code-block:: text

   eco: budget after u_corr3 input max: +8.6 ps at rst_n
   eco: budget after u_corr3 output min: +10.0 ps at st_ref_free
   eco: 413 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Not run to the end: the top's sign-off, the own checks and the hand-off of this build. The
top's verdict still comes from ``signoff_8``.
