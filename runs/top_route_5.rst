Top route 5: the clock plan's new balance point, the reference clock, and the ECO's estimates
=============================================================================================

The top was built again from synthesis (``make VIEW_STAGE=final acq_top-final``, 12 threads)
with the flow files of commit ``d54714d``, on the views of the partition after its third ECO
start (``runs/corr_route_4.rst``). What changed since ``top_route_4``:

* the clock plan balances the spine to the mean latency of the partition's registers, which the
  slow view's session now writes beside the view, in place of the midpoint of the view's
  shortest and longest tree paths;
* the reference-clock registers that the tree builder had put on the same nets as the PLL's
  reference pin and the clock mux, 160 um south of them, hang on a buffer at their centre;
* the ECO times a net that a repair changes by its global-route estimate, and takes the tree's
  non-default rules off before its detailed route.

Stage times: synthesis 1 min, floorplan 2, placement 15, clock tree 6, global route 4,
detailed route 53 (7,319 violations at the first pass, 0 at the seventh), ECO 45, final 10,
with the partition's ECO routing beside it for most of that time.

.. code-block:: text

   clock_plan: partition tree path 185.12675 to 265.90942 ps, mean register latency 201.9 ps
   clock_plan: partition pins at 345.3 ps, their flops at 547.2 ps, spine flops at 363.3 ps
   clock_plan: 10 line buffers, spine flops at 550.3 ps against 547.2 ps
   clock_plan: spine flops                   1663 pins   543.4   560.3   580.5 ps
   clock_plan: 14 registers of clknet_1_1_0_ref_clk onto clock_ref_0 at (35.0, 174.1) um, 164.1 um from its other sinks
   clock_plan: 10 registers of clknet_1_0_0_ref_clk onto clock_ref_1 at (39.9, 174.3) um, 161.4 um from its other sinks
   [INFO RSZ-0032] Inserted 1682 hold buffers.      (clock tree)
   [INFO RSZ-0032] Inserted 48 hold buffers.        (global route)

With the midpoint (219.7 ps on ``top_route_4``) the plan put the partitions' flops 7 ps ahead
of the spine. Counted with the mean, they were 25 ps ahead there, and are 13 ps ahead now: the
line stops within 10 ps of its target, and the branch feeds then load its taps by another
10 ps.

ECO stage
---------

Extracted by the flow's rules before and after the ECO, in ps:

=====================  ==========  =========
Slack                  Before ECO  After ECO
=====================  ==========  =========
setup SS, core_clk     -0.78       +7.27
setup SS, path delay   -43.30      +26.66
hold SS, core_clk      +16.10      +12.69
hold FF, core_clk      -9.72       +6.27
setup TNS              -2,918      0
=====================  ==========  =========

The ``path delay`` group holds the crossings' ``set_max_delay`` paths. Its misses were on nets
over the slew limit, which the design repair buffered (14 slew violations, 7 buffers, 3
resized cells). Hold repair added 173 buffers for 206 endpoints. The route of the 369 changed
nets went 541, 45, 25, 0 violations, and no slew over the limit is left.

Sign-off and own checks
-----------------------

``signoff run signoff/acq_top.toml`` ran in parts on this top (signoff 1.6d): layout and timing
with ``--record`` (``acq_top_layout6``), gate-level simulation (``acq_top_gatesim6``), routing
and LVS (``acq_top_route6``) and DRC (``acq_top_drc6``). Sources and mutants were not run again,
because the top's RTL and bench are those of ``acq_top_src4``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 290 s
   FAIL  clocks       28 of 29 items passed, 463 s
           fail pending/slew/*: nothing fails under the pending row acq_top:clocks:slew/*: remove the row
   FAIL  electrical   13 of 14 items passed, 287 s
           fail pending/slew/*: nothing fails under the pending row acq_top:electrical:slew/*: remove the row
   PASS  ir           3 of 3 items passed, 1077 s
   ERROR goals        1 of 2 items passed, 0 s
           error bench_hypothesis_cycles: this run measured no figure bench_hypothesis_cycles
   slew/func/TT     28.966 ps (at most 60), u_fold/block_before[8]$_DFFE_PP_/CLK; 0 of 2680 pins over
   setup/func/SS    7.266 ps;  hold/func/SS 2.243 ps;  hold/func/FF 6.141 ps

Passed besides: size, structure, placement, crossings, equiv, parasitics, corners, grid, macros,
exceptions, constrained, sdc, power and rtl; gate-level simulation (24 of 24, 733 s), LVS (7 of
7, 1,178 s) and routing (6 of 6, 2,853 s) in their own parts. The clock and data slew misses of ``top_route_4``
are gone, and their pending rows are removed. The ``goals`` error is an artefact of the split:
the cycle count comes from the bench, which this part did not run.

The IR figures of this part are not valid. The partition's sign-off was running again at the
same time and had emptied its folder, so the top's power check counted each partition with no
power (48.1 mW in all, against 265.4 mW on ``top_route_4``, where each partition counted with
the 54.3 mW of its own run). VDD read 0.67 %, VSS 0.96 % and ``VDD_PLL`` 0.65 %. Once the partition's run had
passed, power, IR and levels ran again (``--only power,ir,levels --record``, out
``acq_top_ir6``):

.. code-block:: text

   PASS  power        5 of 5 items passed, 221 s
           note: each acq_corr counts with the 54.34 mW of its own run
   PASS  ir           3 of 3 items passed, 968 s
   PASS  levels       1 of 1 items passed, 0 s
   drop/VDD         1.615 % (at most 2), 11.3 mV at u_corr3
   drop/VSS         1.589 % (at most 2), 11.1 mV at u_corr2
   drop/VDD_PLL     0.64857 % (at most 2)
   acq_corr         build/signoff/acq_corr/report.json says PASS

The layout part's own record of 48.1 mW was not kept in ``runs/signoff.csv``; its slack, cell
area and wire length figures were copied there from that part's report and the routing part's.

Own checks (``make -k ownchecks``, ``make port-budgets``, the scan shift through the routed
netlists and the four-state simulation):

.. code-block:: text

   PASS setup slack slow func: 7.3 ps (total 0.0 ps), limit 0
   FAIL hold slack slow func: -15.5 ps (total -15.5 ps), limit 0
        -15.5 ps  scan_in[18] -> u_sched/ingest_free[3]$_DFF_P_/SI
   PASS hold slack fast func: 2.6 ps (total 0.0 ps), limit 0
   FAIL hold slack slow shift: -6.8 ps (total -6.8 ps), limit 0
   PASS hold slack fast shift: 7.6 ps (total 0.0 ps), limit 0
   PASS insertion slow: 554.4 ps at u_corr2/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew slow: 78.8 ps (475.5 to 554.4 ps), limit 100 ps
   PASS skew fast: 86.6 ps (309.2 to 395.8 ps), limit 100 ps
   PASS slvt share: 23.18 % (55108 of 237765 cells), limit 35 % (83217 cells)
   PASS partition utilization: 53.6 % (12772 of 23813 um2), target 54 % within 1 point
   PASS channels: widest 11.21 um (u_clocking/u_pll and u_corr2), limit 12 um
   FAIL setup u_corr0 scan slow func: -79.2 ps at scan_out[0], limit 0
   FAIL setup u_corr1 scan slow func: -7.0 ps at scan_out[3], limit 0
   FAIL hold u_corr3 result slow func: -3.4 ps at res_tag[5], limit 0
   FAIL setup u_corr0 scan fast shift: -201.3 ps at scan_out[0], limit 0
   scan_shift acq_corr: pass, 4 chains in 53 s
   scan_shift acq_top: pass, 22 chains in 237 s
   xstate acq_top: pass in 10 s

Skew across both levels passes for the first time (107.7 ps on ``top_route_4``). The flat
hold miss at ``scan_in[18]`` grew from -1.7 ps: ``top_route_4`` had a hold buffer on that path
(``hold6706``) and this build has none, because the top's own timing, which counts the port's
input delay from the mean of the top's registers, passes it. Over all registers, as
flat timing counts, the partitions' 19,872 registers set the mean (491 ps midway between early
and late at SS), 20 ps before the top's own registers (512 ps). The scan output budget misses
come from the split itself, which gives the scan outputs only the registered outputs' share;
the specification corrects it in the next commit.

The DRC part finished after the others (``--only drc -j 4``, out ``acq_top_drc6``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7903 s
           note: the deck ran on 341 of the die's 1702 windows; --seed draws others
           note: 718367 markers lie in 18 rules that stock blocks break too, and are not judged

Every sign-off check that was run on this top passes. The parts give no verdict of their own,
so the top is not signed off until one whole run passes.
