Top route 4: a clean rebuild with the ECO routing only the changed nets
=======================================================================

The top was built from an empty build folder on the routed partition of ``corr_route_3`` and
its final views, with 12 threads and the flow files of commit ``d63b365``
(``make VIEW_STAGE=final acq_top-route``, ``acq_top-eco`` and ``acq_top-final``). What changed
since ``top_route_3``:

* the scan stitch puts a port buffer beside every top ``scan_in`` pin that reads nothing;
* the ECO stage extracts in sessions of its own and routes only the nets that its repairs
  change (``flow/common/eco_report.tcl``);
* the partition's new port budgets and its views from ``corr_route_3`` (tree path 171 to 268
  ps at SS).

Stage times: synthesis 2 min, floorplan 3, placement 11, clock tree 3, global route 3,
detailed route 53 (7,142 violations at the first pass, 0 at the fifth), ECO 37, final about
10.

.. code-block:: text

   clock_plan: partition tree path 171.17511 to 268.26743 ps, latency taken as 219.72127 ps
   clock_plan: partition pins at 344.9 ps, their flops at 564.6 ps, spine flops at 374.6 ps
   clock_plan: 10 line buffers, spine flops at 561.7 ps against 564.6 ps
   [INFO RSZ-0032] Inserted 1684 hold buffers.      (clock tree)
   [INFO RSZ-0032] Inserted 66 hold buffers.        (global route)

ECO stage
---------

The routed top, extracted by the flow's rules in a session that writes only the SPEF, and timed
in both corners (``5_4_eco_before.log`` and ``5_4_eco_after.log``):

.. code-block:: text

                        before ECO    after ECO
   setup SS, core_clk     -24.70 ps     +33.77 ps
   hold SS, core_clk      +25.31 ps     +27.48 ps
   hold FF, core_clk      -17.68 ps      +8.68 ps
   setup TNS             -120.45 ps       0.00 ps
   slew over 320 ps                     place4841/Y 325.6 ps

The repairs swapped 5 cells to a faster threshold for 9 setup endpoints, added 402 hold buffers
for 429 hold endpoints and one slew buffer. No register sat on a branch net of the tree. The
ECO changed 830 nets, and only those lost their wires:

.. code-block:: text

   eco: 403 cells added, 8 resized, 0 moved, 0 removed; 830 nets changed
   [INFO DRT-0199]   Number of violations = 1179.
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0199]   Number of violations = 127.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

On ``top_route_3`` the same kind of incremental route had read over 114,000 violations in the
first tenth of its first pass, because the extraction before it had stripped the patches from
every old wire. Each pass still visits every routing window of the top, so the incremental
route took about 33 minutes against 53 for the route stage's full route.

The final DEF carries 31,408 patch rectangles on M2 to M6, against 157 lines with ``RECT`` (all
in the via definitions) on ``top_route_3``.

Sign-off and own checks
-----------------------

``signoff run signoff/acq_top.toml`` ran in parts side by side on this top (signoff 1.6d):
sources and mutants (``--only lock,design,bench,coverage,mutants``, out ``acq_top_src4``),
layout and timing with ``--record`` (``acq_top_layout4``), gate-level simulation
(``acq_top_gatesim4``), routing and LVS (``acq_top_route4``) and DRC (``acq_top_drc4``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 221 s
   PASS  ir           3 of 3 items passed, 828 s
   FAIL  clocks       26 of 28 items passed, 397 s
           fail slew/func/TT: 63.445 ps (at most 60), u_regport/u_ref_target/u_sync/stage1[1]$_SDFF_PN0_/CLK; 12 of 2680 pins over
   OPEN  electrical   11 of 13 items passed, 220 s
           fail slew/func/SS: 1 pins over; worst place4841/Y 0.3256 ns (at most 0.32)
   OPEN  levels       0 of 1 items passed, 1 s
   FAIL  lvs          7 of 8 items passed, 975 s
           fail pending/gds/wires: nothing fails under the pending row acq_top:lvs:gds/wires: remove the row
   PASS  gatesim      24 of 24 items passed, 642 s
   setup/func/SS    0.006989 ns  u_regport/bus_addr[2] to u_csr/bus_rdata[16]
   hold/func/FF     0.008675 ns  u_corr1/res_peak1[20] to u_results/g_hold[1].record[20]
   drop/VDD         1.6151 % (at most 2), 11.3 mV at u_corr3
   drop/VSS         1.5891 % (at most 2), 11.1 mV at u_corr2
   drop/VDD_PLL     0.64857 % (at most 2)

Passed besides: lock, design, bench, coverage (99.2 % lines, 98.9 % branches), mutants (28 of
30, 19 of 20), size, structure, rtl, equiv, crossings, placement, macros, grid, power, corners,
parasitics, sdc, constrained, exceptions, and goals once its stale row is gone. The port
buffer of ``scan_in[18]`` is in place, and LVS finds nothing missing any more. Its only failing
item is the pending row that has to go.

The clock slew miss is on ``clknet_1_1_0_ref_clk``, a branch of the tree builder's own
``ref_clk`` tree that runs from y = 1 um to 175 um in the west column with 16 pins. The slew
miss at ``place4841/Y`` is on a net that the ECO's design repair judged by its global-route
estimate.

Own checks (``make -k ownchecks``, ``make port-budgets``):

.. code-block:: text

   FAIL setup slack slow func: -10.0 ps (total -73.7 ps), limit 0
         -10.0 ps  u_corr2/u_fft/capture2[0]$_DFF_P_/QN -> u_corr2/u_fft/b0[28]$_DFFE_PP_/D
   FAIL hold slack slow func: -1.7 ps (total -1.7 ps), limit 0
         -1.7 ps  scan_in[18] -> u_sched/ingest_free[3]$_DFF_P_/SI
   PASS hold slack fast func: 4.2 ps (total 0.0 ps), limit 0
   PASS hold slack slow shift: 5.9 ps (total 0.0 ps), limit 0
   PASS hold slack fast shift: 7.6 ps (total 0.0 ps), limit 0
   PASS insertion slow: 545.4 ps at u_results/result_head[3]$_DFF_P_/CLK, limit 595 ps
   FAIL skew slow: 107.7 ps (437.7 to 545.4 ps), limit 100 ps
   PASS skew fast: 84.0 ps (297.9 to 381.8 ps), limit 100 ps
   PASS slvt share: 23.15 % (55091 of 238006 cells), limit 35 % (83302 cells)
   PASS partition utilization: 53.6 % (12772 of 23813 um2), target 54 % within 1 point
   PASS channels: widest 11.21 um (u_clocking/u_pll and u_corr2), limit 12 um
   FAIL setup u_corr0 scan slow func: -54.0 ps at scan_out[0], limit 0
   FAIL hold u_corr1 result slow func: -13.6 ps at res_tag[5], limit 0
   FAIL setup u_corr0 scan slow shift: -234.2 ps at scan_out[0], limit 0

The earliest clock pin of the skew figure is ``u_corr1/u_ingest/ing_addr1[3]``, one of the two
partition registers on a branch net, which the partition's ECO stage moves. The port budgets
now miss at the partitions' ``scan_out[0]`` (setup, both modes) and by up to 13.6 ps on the
70 ps hold of the result and status outputs, against 35 misses down to -335.4 ps before the
new split; the scan inputs and the command inputs pass.

Sign-off's routing check passes (6 of 7 items, the seventh being the stale pending row that
had to go, 1,909 s). Its DRC did not finish in that session. It was run again on the same GDS
in the next session (``--only drc``, out ``acq_top_drc5``, 5,992 s) and found nothing to
judge: no wire, via or pin of the database is missing from the GDS, and the deck's 258 rules
leave 0 markers outside the 18 rules that stock blocks break too (718,999 markers there). The
deck ran on 341 of the die's 1,702 windows, the sample that sign-off draws. Its only failing
item was the pending row, which is removed.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5992 s
           fail pending/*: nothing fails under the pending row acq_top:drc:*: remove the row
           note: the deck ran on 341 of the die's 1702 windows; --seed draws others
           note: 718999 markers lie in 18 rules that stock blocks break too, and are not judged The scan shift simulation passed through all 22 chains of the routed
top and all 4 of the partition, and the four-state simulation passed at both levels.
