Top route 3: the routed partition's views, the moved partition pairs and the ECO stage
=====================================================================================

The top was built again from synthesis with 8 threads, on the routed partition of
``corr_route_2`` and its final views (tree path 174 to 251 ps at SS), with the flow files of
commit ``c1590d0``. ``make acq_top-final`` ran synthesis to detailed routing, then the new ECO
stage, then the final stage. What changed since ``top_route_2``:

- the partition pairs and the spine stand 8.64 um in from the core's east edge, so the channel
  to the PLL is 11.22 um;
- the partition legs' root stands halfway between the pin columns, in the spine channel south
  of the snapshot SRAM;
- M7 power pairs at a quarter of the M8 and M9 pitch (2.1875 um);
- repair margins of the flow: setup 10 ps, hold 15 ps, slew 15 %;
- the ECO stage (``flow/common/eco.tcl``) on the routed database;
- the shift SDC with ``core_clk`` generated at the bypass mux and ``rst_n`` held at 1.

Floorplan check on the placed top and the clock plan:

.. code-block:: text

   pass: partition channels checked against 12 um
   check_floorplan acq_top: 0 failures
   clock_trunk: 4 buffers from (46.4, 18.5) to (181.2, 179.5) um, 1803 sinks on clock_trunk_4_net
   clock_plan: partition tree path 173.79654 to 250.88972 ps, latency taken as 212.34313 ps
   clock_plan: legs from (246.0, 137.3) to columns at 144.4 and 347.5 um, pins at 128.4 and 234.2 um
   clock_plan: partition pins                   4 pins   345.0   345.3   345.6 ps
   clock_plan: 10 line buffers, spine flops at 549.6 ps against 557.7 ps
   [INFO RSZ-0032] Inserted 1740 hold buffers.      (clock tree, hold margin 15 ps)
   [INFO RSZ-0032] Inserted 189 hold buffers.       (global route)
   [INFO DRT-0199]   Number of violations = 7846.   (first iteration of the router)
   [INFO DRT-0199]   Number of violations = 0.      (routed in 75 minutes)

The four partition clock pins now arrive within 0.6 ps of each other (345.0 to 345.6 ps); on
``top_route_2`` the east legs were 17 ps longer. The larger hold margin gave 1,740 hold
buffers at the tree against 1,278.

ECO stage
---------

The routed top, extracted by the flow's rules and timed with its SPEF in both corners
(``build/acq_top/logs/asap7/acq_top/base/5_4_eco.log``):

.. code-block:: text

                        before ECO    after ECO
   setup SS, path delay  -26.72 ps      +8.24 ps
   setup SS, core_clk     -1.34 ps     +25.87 ps
   hold SS, core_clk     +23.73 ps     +18.21 ps
   hold FF, core_clk     -14.22 ps      +5.89 ps
   setup TNS             -69.03 ps       0.00 ps
   slew over 320 ps      3 pins         none (worst u_sched/place5199/A 334.8 ps before)

The repairs resized 4 cells to a faster threshold (setup), swapped pins on 2, and added 345
hold buffers (261 endpoints, most of them snapshot SRAM data inputs) and 9 slew buffers.
Legalization moved only the new and resized cells (at most 35.7 um, the hold buffers at the
SRAM pins). The full detailed route from the updated guides started at 8,134 violations and
ended at 0 in 71 minutes; the total wire length is 258,107 um.

The first trials of the ECO on the routed top of ``top_route_2`` (its copy outside build/)
routed only the changed nets around the old wires, with the other nets' guides kept and then
cleared. Both gave over 114,000 violations in 10 % of the router's first iteration, against
about 600 for a full route from guides, and were stopped. The stage therefore routes every
signal net again. On that top the repairs gave the same picture: setup -20.23 ps repaired by
one VT swap, 329 hold buffers for the fast-corner SRAM data inputs.

Sign-off and own checks
-----------------------

``signoff run signoff/acq_top.toml`` ran in parts side by side on this top (signoff 1.6d):
sources and mutants (``--only lock,design,bench,coverage,mutants,size,structure,rtl``, out
``acq_top_src3``), layout and timing with ``--record`` (``acq_top_layout3``), DRC and LVS
(``acq_top_drc3``). In the layout run slack, clocks, macros and ir failed only on pending rows
under which nothing failed any more; after those rows were removed they ran again
(``acq_top_recheck3``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 212 s
   PASS  clocks       28 of 28 items passed, 455 s
   PASS  macros       19 of 19 items passed, 583 s
   PASS  ir           3 of 3 items passed, 1289 s
   OPEN  electrical   12 of 13 items passed, 211 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[18]
   setup/func/SS    0.008242 ns  u_regport/bus_addr[2] to u_csr/bus_rdata[4]
   hold/func/FF     0.005895 ns  u_results/sram_write_data[26] to u_results/result_head
   drop/VDD         1.6136 % (at most 2), 11.3 mV at u_corr3
   drop/VSS         1.5876 % (at most 2), 11.1 mV at u_corr2
   drop/VDD_PLL     0.64857 % (at most 2)
   FAIL  drc          2 of 8 items passed, 3576 s
           fail rule/V1.M2.EN.2: 14305 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 1247, rule/M2.S.6: 245, rule/V1.S.3: 7, rule/M4.S.2: 2
   FAIL  routing      5 of 20 items passed, 3049 s
           fail rules/Min_Area/M2: 14291, rules/Min_Area/M3: 1069, rules/Corner_Spacing/M2..M6: 2160
   FAIL  lvs          6 of 8 items passed, 1451 s
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS:
           on M2 at 224.574 163.737 um, on M2 at 228.576 166.203 um, on M2 at 128.814 182.097 um

Passed in the other parts: lock, size, design, structure, bench, coverage (99.2 % lines,
98.9 % branches), rtl, mutants (28 of 30, 19 of 20), placement, equiv, crossings, parasitics,
corners, grid, constrained, exceptions, sdc, gatesim, power. ``levels`` is open on the
partition's ``rtl`` row, and ``goals`` could not judge the bench figure in the part that ran
it without the bench (5,563 cycles in ``acq_top_src3``, goal 6,500).

The ECO's detailed route left the wires without patches, and that is what DRC and the routing
rules find (below). The short into ``u_corr2`` of ``top_route_2`` is gone, since the top now routes against the
routed partition's abstract. The three M2 shapes that LVS misses in the GDS are new: the final
DEF of this build holds 150 lines with ``RECT`` (the via definitions) against 30,975 in that of
``top_route_2``, whose wires carry the route stage's patches. After the ECO stage's detailed
route the final DEF carries no patch at all. Whether the three shapes are such patches, kept in
the database but not written out, was not checked; the cause is not found yet.

The project's own checks on both routed levels (``make -k ownchecks port-budgets xstate
scan-shift-top SCAN_STAGE=6_final``):

.. code-block:: text

   PASS setup slack slow func: 8.2 ps (total 0.0 ps), limit 0
   PASS hold slack slow func: 18.2 ps (total 0.0 ps), limit 0
   PASS hold slack fast func: 4.6 ps (total 0.0 ps), limit 0
   PASS hold slack slow shift: 26.0 ps (total 0.0 ps), limit 0
   PASS hold slack fast shift: 8.8 ps (total 0.0 ps), limit 0
   PASS insertion slow: 510.9 ps at u_snapshot/g_sram[2].u_sram/u_macro/clk, limit 595 ps
   PASS skew slow: 85.1 ps (425.8 to 510.9 ps), limit 100 ps
   PASS insertion fast: 350.3 ps at u_corr2/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew fast: 68.8 ps (281.5 to 350.3 ps), limit 100 ps
   PASS slvt share: 23.45 % (55070 of 234866 cells), limit 35 % (82203 cells)
   PASS partition utilization: 53.4 % (12712 of 23813 um2), target 54 % within 1 point
   PASS channels: widest 11.21 um (u_clocking/u_pll and u_corr2), limit 12 um
   SCAN PASS   scan_shift acq_top: pass, 22 chains in 233 s
   XSTATE PASS (both levels)
   port budgets: 35 misses (func slow 15, func fast 8, shift slow 8, shift fast 4)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_2``
     - ``top_route_3``
   * - sign-off setup (SS) and hold (FF), views
     - -20.2 ps, -12.5 ps
     - +8.2 ps, +5.9 ps
   * - flat timing, worst setup and hold (both modes)
     - -20.2 ps, -88.3 ps
     - +8.2 ps, +4.6 ps
   * - insertion and skew, SS
     - 505.4 ps, 90.2 ps
     - 510.9 ps, 85.1 ps
   * - port skew in shift (``ref_clk``)
     - 0.50 ns (limit 0.25)
     - passes (``core_clk`` generated at the mux)
   * - slew over the limit
     - ten pins, up to 362 ps
     - none
   * - static drop VDD, VSS
     - 1.79 %, 2.02 %
     - 1.61 %, 1.59 %
   * - widest channel
     - 19.85 um
     - 11.21 um
   * - LVS
     - one short into ``u_corr2``
     - three M2 shapes missing from the GDS
   * - DRC, sign-off's routing rules
     - clean, pass
     - 15,806 errors, 17,533 markers (no patches after the ECO's route)
