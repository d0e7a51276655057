Sign-off 6: one ``make signoff`` from a clean checkout at ``6d10f97``
=====================================================================

A clone of the repository at commit ``6d10f97`` was built with an empty ``build/`` by one
``make signoff`` (partition on 14 threads alone, then the top on 11 threads beside the
partition's sign-off, then the top's sign-off beside the own checks). It started at 03:34 and
the top's sign-off began about 4 h 40 min later. The whole run ended at 09:20, after 5 h
47 min, with exit status 1. ``lock`` is not applicable in this run,
because the clone has no copy of the locked limits beside it.

Partition
---------

The partition came out identical to ``corr_route_4``: the final netlist is the same file, and
its views give the same latencies (131.7, 201.6 and 156.0 ps at FF, SS and TT). The new scan
output budgets left placement and repair unchanged. Detailed routing took 58 min on 14
threads (83 min on 8). The ECO stage met DRT-1231 at ``u_ingest/edge_q[1][4]`` once, freed
that net and routed on. Its last step freed the 31 nets named in the router's 46 remaining
markers and routed them again, and the count went 186, 50, 48, 46 and stayed at 46 (25 shorts
and 15 end-of-line keep-outs, most at ``clknet_4_14__leaf_clk_regs``). In a scratch run on the
earlier database the same step went to 0; here it did not help. Sign-off's routing, DRC and
LVS find nothing at these markers, as before.

.. code-block:: text

   SIGNOFF PASS acq_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.016769 hold_slack_ns=0.007015 ...
   drop/VDD 0.31157 % (at most 1), drop/VSS 0.28343 % (at most 1)

Top
---

The clock plan worked as intended at the clock tree stage: the delay line lost its last
buffer and the spine's flops came out 6.7 ps ahead of the partitions' (540.1 against 546.8 ps
at SS, ``top_route_5``: 13 ps behind). The ECO started from setup +2.2 ps at SS and hold
-12.9 ps at FF, inserted 158 hold buffers, moved one register onto a trunk leaf, and ended at
setup -5.5 ps and hold -1.6 ps by the flow's own extraction.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place4900/Y 0.3279 ns (at most 0.32), place4896/Y 0.3209 ns
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.005451 ns, u_results/take[0]$_SDFFE_PN0P_/QN to u_results/shift[1]$_DFFE_PP_/D; 3 of 6811 endpoints miss
         fail hold/func/FF: -0.001602 ns, u_snapshot/word_shift[254]$_DFF_P_/QN to u_snapshot/g_sram[2].u_sram/u_macro/wd_in[254]
         fail hold/shift/FF: -0.001602 ns, same path

Every other check passed, DRC included (3,392 s on 12 cores), and IR drop stays where it was
(VDD 1.61 %, VSS 1.59 %, ``VDD_PLL`` 0.65 % at 265.4 mW).

.. code-block:: text

   SIGNOFF FAIL acq_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

   FAIL setup slack slow func: -5.5 ps (total -8.1 ps), limit 0
   FAIL hold slack fast func: -1.6 ps (total -1.6 ps), limit 0
   PASS hold slack slow func: 24.3 ps          (was -15.5 ps at scan_in[18])
   PASS hold slack slow shift: 27.2 ps         (was -6.8 ps)
   PASS insertion slow: 574.7 ps, limit 595 ps
   FAIL skew slow: 147.9 ps (426.8 to 574.7 ps), limit 100 ps
   FAIL skew fast: 140.0 ps (281.7 to 421.7 ps), limit 100 ps
   PASS slvt share: 23.16 %
   PASS partition utilization: 53.6 %;  PASS channels: widest 11.21 um
   scan_shift acq_corr: pass, 4 chains;  scan_shift acq_top: pass, 22 chains
   xstate acq_corr: pass;  xstate acq_top: pass
   port budgets: every setup item passes, the scan outputs included; hold at FF fails at
   broadcast and command inputs (worst -22.4 ps, u_corr2 bc_data[49], shift) and at
   u_corr3 scan_in[2] (-16.0 ps)

The flat hold miss at ``scan_in[18]`` is gone, as the earlier spine was meant to do, and the
scan output setup misses are gone on the corrected split. Two new misses follow from the same
build:

* Skew. 102 registers of ``u_snapshot`` (``bc_data``, ``lane_data``) arrive at 399.6 to
  454.0 ps at SS, about 90 ps before the rest. They hang on ``clock_branch_10``, one of the
  plan's branches off the trunk, through four levels of the tree builder's buffers. The skew
  passed on ``top_route_5`` (78.8 ps); whether the line correction or the tree builder moved
  these registers has not been traced yet.
* Partition input hold at FF. With the spine earlier, the broadcast and command registers
  launch earlier against the partitions' capture. The top's own hold check through the
  partition's views passes at these pins, while the budget asks for the margin that the
  partition's SDC assumes.
