Top route 2: the clock plan on the outline of RTL freeze
========================================================

The top was built again from its sources on the outline derived at RTL freeze
(453.30 x 362.64 um), with 8 threads, while the partition (``corr_route_2``) was still in
detailed routing. It was therefore built on the partition's views from its global-route stage
(``make VIEW_STAGE=grt acq_top-final``). Its tree path there was 183 to 273 ps at SS, against
174 to 251 ps in the routed partition's views, which sign-off and flat timing read. What
changed since ``top_route_1``: the clock plan (trunk, equal legs, delay line and branches on its
taps, ``runs/top_cts_2.rst``), clock nets routed on M4 to M7, the M7 power pairs at half the
M8 and M9 pitch, ``test_mode`` buffered, the scan outputs' budgets on their own chain's clock
and the chain end rule.

.. code-block:: text

   clock_trunk: 4 buffers from (45.7, 18.2) to (187.0, 179.5) um, 1803 sinks on clock_trunk_4_net
   clock_plan: 13 branches, 150 flops in subtrees off the mean
   clock_plan: partition pins at 310.8 ps, their flops at 538.7 ps, spine flops at 367.0 ps
   clock_plan: 9 line buffers, spine flops at 533.2 ps against 538.7 ps
   [INFO RSZ-0032] Inserted 1278 hold buffers.      (clock tree)
   [INFO RSZ-0032] Inserted 169 hold buffers.       (global route)
   [INFO DRT-0199]   Number of violations = 7828.   (first pass of the router)
   [INFO DRT-0199]   Number of violations = 0.      (sixth iteration)

Flat timing of both routed levels with the flow's SPEFs (``scripts/flat_timing.tcl``) and the
clock tree script on its clock pin tables gave:

.. code-block:: text

   PASS insertion slow: 505.4 ps at u_corr1/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew slow: 90.2 ps (415.2 to 505.4 ps), limit 100 ps
   PASS insertion fast: 353.0 ps at u_corr1/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew fast: 88.4 ps (264.6 to 353.0 ps), limit 100 ps
   FAIL setup slack slow func: -20.2 ps (total -42.3 ps), limit 0
   FAIL hold slack slow func: -10.2 ps (total -10.2 ps), limit 0
   FAIL hold slack fast func: -12.5 ps (total -318.3 ps), limit 0
   FAIL hold slack slow shift: -86.1 ps (total -137.9 ps), limit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_1``
     - ``top_route_2``
   * - insertion delay, SS and FF (flat)
     - 677.5 ps, 488.7 ps
     - 505.4 ps, 353.0 ps
   * - skew across both levels, SS and FF
     - 407.9 ps, 305.2 ps
     - 90.2 ps, 88.4 ps
   * - hold buffers, tree and global route
     - about 3,400
     - 1,278 and 169
   * - flat setup and hold, SS, func
     - -10.0 ps, -62.0 ps
     - -20.2 ps, -10.2 ps
   * - flat hold, FF, func
     - -59.0 ps
     - -12.5 ps
   * - flat hold, SS and FF, shift
     - -23.0 ps, -35.3 ps
     - -86.1 ps, -88.3 ps
   * - sign-off setup and hold at SS, partitions by their views
     - -1,890 ps, -2,200 ps (stale placed views)
     - -20.2 ps, -2.8 ps
   * - router markers
     - 0
     - 0
   * - cells, taps and macros
     - 107,496 um2, 70 %
     - 110,875 um2, 68 %

The remaining misses are small and local. Setup misses by 20 ps from ``u_regport/bus_addr[2]``
to six ``u_csr/bus_rdata`` flops. At FF, 106 snapshot SRAM data inputs miss hold by up to
12.5 ps after the shift register's flops. In shift, chain 19 ends on ``u_ref_reset/stage2``,
whose own ``ref_clk`` tree is about 500 ps earlier than the core flops that the same clock
reaches through the bypass mux, so ``scan_out[19]`` misses its output hold by 86 ps and the
reset synchronizers' ``rst_n`` inputs by 25 to 35 ps. The flow repairs hold only in ``func``
(its SDC is the functional one with scan enable free), so the shift-only paths were never
repaired. The next step is an ECO stage on the routed database that repairs hold with the shift
SDC loaded, and a setup repair of the register read path.

The west channel widened with the outline of RTL freeze: the utilization script measured
19.85 um between the PLL and ``u_corr2`` against the 12 um limit, because the partitions stand
flush with the east edge and the west column is 55.86 um wide. Moving the partition pairs 7.86
um west, so that the gap opens at the east die edge, where no channel is counted, would bring
it to 12 um. The top was built on the global-route abstract of the partition, and sign-off's
macro check finds 12 differences against the routed partition's abstract (obstructions on the
threshold-voltage and implant layers, among others), so the next top build must start from
the routed partition's views. Sign-off's LVS of the top found one short, ``net5596`` to the inside of ``u_corr2``. The
abstract written from the partition's global-route stage blocks only the layers that were
occupied then (power and pins), so the top was free to route over the partition on layers that
the routed partition fills with its own signals. A partition abstract for the top must block
every layer up to the partition's top routing layer, whatever stage it comes from.

Sign-off's DRC of the top passed (``build/signoff/acq_top_drc``). Sign-off of the top ran in
four parts side by side, so ``goals`` found no bench figure in the
layout part and reports an error there. The sources part measured 5,563 cycles per hypothesis
against the goal of 6,500.
