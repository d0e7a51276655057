Runs
====

Each run that decided something has a record beside this table. Timing is at SS with the
committed SDC, placement parasitics and ideal clocks for placement runs, with propagated clocks
from the clock tree on, and with extracted parasitics at SS and FF in sign-off runs, unless the
record says otherwise. DRC counts are the router's own markers.
Overflow is the global placer's final density overflow, with the share of routing tiles that
its congestion estimate marks as overflowed. At the top that estimate counts the tiles over
the partitions, where only M7 is free, so it reads high until global routing is run. The
pictures ``acq_corr_place.png`` and ``acq_top_place.png`` show the last placement of each
level (``make pictures``).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``corr_place_1``
     - resize (detailed placement failed)
     - -12.4 ps
     - -95 ps
     - -8.5 ps
     - not measured
     - not run
     - 12,030 um2, 72 %
   * - ``corr_place_2``
     - placement
     - +21.3 ps
     - 0
     - -9.3 ps
     - not measured
     - not run
     - 12,353 um2, 73.9 %
   * - ``corr_place_2``, later RTL
     - placement
     - +10.5 ps
     - 0
     - -9.3 ps
     - not measured
     - not run
     - 12,352 um2, 73.9 %
   * - ``corr_place_3``
     - placement
     - -34.4 ps
     - -107 ps
     - -6.2 ps
     - 0.10, 0.8 % of tiles
     - not run
     - 12,409 um2, 54.1 %
   * - ``top_place_1``
     - placement
     - -1,247 ps
     - -247,883 ps
     - not measured
     - not measured
     - not run
     - 82,088 um2, 65.6 %
   * - ``top_place_1``, repaired
     - placement timing repair
     - -620 ps
     - -15,066 ps
     - not measured
     - not measured
     - not run
     - not measured
   * - ``top_place_2``, run A
     - placement
     - -96.0 ps
     - -5,710 ps
     - +23.0 ps
     - 0.10, 28 % of tiles
     - not run
     - not measured
   * - ``top_place_2``, run B
     - placement
     - -53.8 ps
     - -195 ps
     - +22.5 ps
     - 0.10, 22 % of tiles
     - not run
     - 107,114 um2, 69.4 %
   * - ``top_place_2``, run C
     - placement with setup repair
     - +9.6 ps
     - 0
     - +21.9 ps
     - 0.10, 22 % of tiles
     - not run
     - 107,115 um2, 69.4 %
   * - ``corr_cts_1``, attempt 1
     - clock tree repair (stopped)
     - not measured
     - not measured
     - -222 ps
     - not run
     - not run
     - not measured
   * - ``corr_cts_1``, attempt 3
     - clock tree
     - +0.4 ps
     - 0
     - +9.9 ps
     - not run
     - not run
     - 12,587 um2, 54.9 %
   * - ``corr_route_1``, global route
     - global route
     - -10.6 ps
     - -21 ps
     - +9.6 ps
     - 0
     - not run
     - 12,849 um2, 56.0 %
   * - ``corr_route_1``
     - GDS
     - +6.8 ps
     - 0
     - +1.7 ps
     - 0
     - 4
     - 12,849 um2, 56.0 %
   * - ``signoff_1``, ``acq_corr``
     - sign-off of ``corr_route_1``
     - +6.8 ps
     - 0
     - +3.6 ps
     - 0
     - 4
     - 7,173 um2 of cells
   * - ``top_cts_1``, mux in the spine
     - clock tree
     - +327.7 ps
     - 0
     - +10.1 ps
     - not run
     - not run
     - not measured
   * - ``top_cts_1``, mux beside the PLL
     - clock tree
     - -15.8 ps
     - not measured
     - -341.8 ps
     - not run
     - not run
     - not measured
   * - ``top_cts_1``, built without insertion delay
     - clock tree
     - +2.2 ps
     - 0
     - +0.4 ps
     - not run
     - not run
     - not measured
   * - ``top_route_1``, global route
     - global route
     - +7.2 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - not measured
   * - ``top_route_1``
     - GDS
     - not reported (metric reports skipped)
     - not reported
     - not reported
     - 0
     - 0
     - not measured
   * - ``signoff_1``, ``acq_top``
     - sign-off of ``top_route_1``
     - -1,890 ps (views), -10.0 ps (flat)
     - -443 ns (views)
     - -2,200 ps (views), -62.0 ps (flat)
     - 0
     - 0 router markers
     - not measured
   * - ``top_cts_2``, gates on taps (first pass's placement)
     - clock tree
     - +9.4 ps
     - not measured
     - +7.1 ps
     - not run
     - not run
     - not measured
   * - ``top_cts_2``, trunk and subtrees on taps (first pass's placement)
     - clock tree
     - +1.5 ps
     - not measured
     - +9.8 ps
     - not run
     - not run
     - not measured
   * - ``corr_route_2``, global route
     - global route
     - +0.1 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - 12,712 um2, 53 %
   * - ``corr_route_2``
     - GDS
     - +15.5 ps
     - 0
     - not reported
     - 0
     - 0
     - 12,712 um2, 53 %
   * - ``signoff_2``, ``acq_corr``
     - sign-off of ``corr_route_2``
     - +15.5 ps
     - 0
     - +5.9 ps
     - 0
     - 0 router markers, DRC clean
     - 7,034 um2 of cells
   * - ``top_route_2``, global route
     - global route
     - +29.6 ps
     - not measured
     - +10.0 ps
     - 0
     - not run
     - not measured
   * - ``top_route_2``
     - GDS
     - -20.2 ps (flat), -20.2 ps (views)
     - -42 ps (flat)
     - -12.5 ps (flat, FF), -86.1 ps (flat, shift)
     - 0
     - 0 router markers
     - 110,875 um2, 68 %
   * - ``signoff_2``, ``acq_top``
     - sign-off of ``top_route_2`` in four parts
     - -20.2 ps
     - -42 ps
     - -12.5 ps (FF, func), -87.5 ps (shift output hold)
     - 0
     - 0 router markers, DRC clean, LVS one short
     - 2,516 um2 of own cells
   * - ``top_route_3``, before the ECO stage
     - detailed route
     - -26.7 ps (path delay), -1.3 ps (core_clk)
     - -69 ps
     - -14.2 ps (FF)
     - 0
     - 0 router markers
     - 110,947 um2, 68 %
   * - ``top_route_3``
     - GDS, through the ECO stage
     - +8.2 ps (flat and views)
     - 0 ps
     - +4.6 ps (flat, FF), +5.9 ps (views, FF)
     - 0
     - 0 router markers
     - 110,972 um2, 68 %
   * - ``signoff_3``, ``acq_top``
     - sign-off of ``top_route_3`` in four parts
     - +8.2 ps
     - 0 ps
     - +5.9 ps (FF)
     - 0
     - 0 router markers, LVS three M2 shapes missing from the GDS, DRC 15,806 errors (no routing patches after the ECO)
     - 14,690 logic cells (size check)
   * - ``corr_route_3``, first start
     - detailed route (stopped)
     - -45.0 ps (global route, ``rst_n`` at 565 ps)
     - not measured
     - not measured
     - 0
     - not run
     - not measured
   * - ``corr_route_3``, global route
     - global route
     - -0.03 ps
     - -0.03 ps
     - +10.0 ps
     - 0
     - not run
     - not measured
   * - ``corr_route_3``
     - GDS
     - -10.0 ps (SS)
     - -18.4 ps
     - +5.1 ps (FF)
     - 0
     - 0 router markers
     - 12,772 um2, 53.6 %
   * - ``signoff_4``, ``acq_corr``
     - sign-off of ``corr_route_3``, one whole run
     - -10.0 ps
     - -18.4 ps
     - +5.1 ps (FF)
     - 0
     - DRC and LVS clean; clocks one pin at 92.3 ps
     - 52,322 synthesized cells
   * - ``top_route_4``, before the ECO stage
     - detailed route
     - -24.7 ps
     - -120 ps
     - -17.7 ps (FF)
     - 0
     - 0 router markers
     - not measured
   * - ``top_route_4``
     - GDS, through the ECO stage
     - +7.0 ps (views), -10.0 ps (flat, the partition's path)
     - 0 ps (views)
     - +8.7 ps (views, FF), -1.7 ps (flat, SS)
     - 0
     - 0 router markers
     - 110,649 um2, 68 %
   * - ``signoff_4``, ``acq_top``
     - sign-off of ``top_route_4`` in five parts
     - +7.0 ps
     - 0 ps
     - +8.7 ps (FF)
     - 0
     - 0 router markers, routing rules and LVS clean; DRC 0 markers outside the stock rules (next session, ``acq_top_drc5``)
     - 14,690 logic cells (size check)
   * - ``corr_route_4``, ECO starts 1 to 3
     - ECO stage (stopped at EST-0104, DRT-1231, then 72 router markers)
     - +16.7 ps (SS, third start)
     - 0 ps
     - +7.9 ps (FF)
     - 0
     - 72 router markers
     - not measured
   * - ``corr_route_4``
     - GDS, through the ECO stage (fourth start)
     - +16.8 ps (SS)
     - 0 ps
     - +7.6 ps (FF)
     - 0
     - 46 router markers; sign-off's routing, DRC and LVS clean
     - 7,094 um2 of cells
   * - ``top_route_5``, before the ECO stage
     - detailed route
     - -43.3 ps (path delay group), -0.8 ps (core_clk)
     - -2,918 ps
     - -9.7 ps (FF)
     - 0
     - 0 router markers
     - not measured
   * - ``top_route_5``
     - GDS, through the ECO stage
     - +7.3 ps (views and flat)
     - 0 ps
     - +2.2 ps (views, SS), -15.5 ps (flat, SS)
     - 0
     - 0 router markers
     - 2,549 um2 of standard cells at the top (sign-off)
   * - ``signoff_5``, ``acq_corr``
     - sign-off of ``corr_route_4``, one whole run
     - +16.8 ps
     - 0 ps
     - +7.6 ps (FF)
     - 0
     - SIGNOFF PASS: routing, DRC and LVS clean
     - 7,094 um2 of cells
   * - ``signoff_5``, ``acq_top``
     - sign-off of ``top_route_5`` in five parts
     - +7.3 ps
     - 0 ps
     - +2.2 ps (SS), +6.1 ps (FF)
     - 0
     - routing, DRC and LVS clean; every part passes
     - 2,549 um2 of cells at the top
   * - ``signoff_6``, ``acq_corr``
     - ``make signoff`` from a clean checkout at ``6d10f97``; SIGNOFF PASS
     - +16.8 ps
     - 0 ps
     - +7.0 ps (FF)
     - 0
     - routing, DRC and LVS clean; the router left 46 markers of its own rules
     - 7,094 um2
   * - ``signoff_6``, ``acq_top``
     - same run; SIGNOFF FAIL, 27 passed, slack and electrical fail
     - -5.5 ps
     - -8.1 ps
     - -1.6 ps (FF)
     - 0
     - routing, DRC and LVS clean
     - 2,557 um2 of cells at the top
   * - ``top_route_6``, ``acq_top``
     - top from synthesis on the rebuilt partition; clock plan splits spread subtrees, second ECO round; SIGNOFF PASS (second run, after two stale pending rows were removed)
     - +30.8 ps
     - 0 ps
     - +5.4 ps (FF)
     - 0
     - routing, DRC and LVS clean
     - 2,571 um2 of cells at the top
   * - ``signoff_7``, ``acq_corr``
     - ``make signoff`` from a clean checkout at ``61d8435``; SIGNOFF PASS
     - +16.8 ps
     - 0 ps
     - +7.0 ps (FF)
     - 0
     - routing, DRC and LVS clean; the router left 46 markers of its own rules
     - 7,094 um2
   * - ``signoff_7``, ``acq_top``
     - same run; spine aimed 62 ps after the estimate's balance point; SIGNOFF FAIL, 28 passed, electrical (one pin's slew, 321.1 ps against 320) and record fail
     - +10.5 ps
     - 0 ps
     - +7.6 ps (FF)
     - 0
     - routing, DRC and LVS clean
     - 2,623 um2 of cells at the top
   * - ``signoff_8``, ``acq_corr``
     - ``make signoff`` at ``569be89`` on the ``signoff_7`` build; partition unchanged, sign-off run again; SIGNOFF PASS
     - +16.8 ps
     - 0 ps
     - +7.0 ps (FF)
     - 0
     - routing, DRC and LVS clean; the router's 46 markers as before
     - 7,094 um2
   * - ``signoff_8``, ``acq_top``
     - same run; third ECO round (slew resize, repair to the port budgets, 207 cells, 413 nets routed to 0 violations), GDS merge without the partition's cell copies; SIGNOFF PASS after the stale pending row was removed
     - +10.5 ps
     - 0 ps
     - +7.6 ps (FF)
     - 0
     - routing, DRC and LVS clean
     - 2,638 um2 of cells at the top
   * - ``signoff_9``, ``acq_corr``
     - ``make signoff`` from a clean checkout at ``2b8c945``; SIGNOFF PASS, figures as ``signoff_7``
     - +16.8 ps
     - 0 ps
     - +7.0 ps (FF)
     - 0
     - routing, DRC and LVS clean; the router's 46 markers as before
     - 7,094 um2
   * - ``signoff_9``, ``acq_top``
     - same run; stages through the final database as ``signoff_8``; its sign-off ended with the session, and ``make signoff`` was resumed on the same build at ``c65764f``, where no stage ran again; SIGNOFF PASS at both levels, every own check passes
     - +10.5 ps
     - 0 ps
     - +7.6 ps (FF)
     - 0
     - routing, DRC and LVS clean
     - 2,638 um2 of cells at the top
   * - ``corr_route_5``
     - partition from ``signoff_9``'s placement with the SRAM clock taps chosen by arrival; routed and ECO; failed after the ECO, change taken out
     - -19.3 ps (after ECO; +0.1 ps before)
     - -49.4 ps
     - +4.8 ps (FF, after ECO)
     - 0
     - 86 router markers after the ECO's routing (0 after detailed routing)
     - not measured; 54,030 cells after global route
   * - ``corr_route_6``
     - partition from the placement of the release flow at ``d736ef0`` (a ``make signoff`` stopped after the partition's ECO had started), SRAM clock taps through BUFx4 and scan chains by clock leaf; tree-stage tries, then routed and ECO on six threads; taken out after ``signoff_10``
     - +5.1 ps (after ECO; +5.1 ps before)
     - 0 ps
     - +7.5 ps (FF, after ECO)
     - 0
     - 0 router markers after the ECO's routing
     - 12,692 um2 at global route (12,772 in the release flow)
   * - ``signoff_10``, ``acq_corr``
     - clean ``make signoff`` at ``31b87fc`` with ``corr_route_6``'s clock plan; SIGNOFF PASS
     - +5.1 ps
     - 0 ps
     - +7.5 ps (FF)
     - 0
     - routing, DRC and LVS clean
     - 7,014 um2
   * - ``signoff_10``, ``acq_top``
     - same run; top sign-off fails hold at ``scan_in[18]``, own checks fail skew (122.1 ps at SS) and flat hold (-37.4 ps); change taken out
     - not recorded
     - not recorded
     - -2.8 ps (SS)
     - 0
     - routing clean; DRC not ended
     - not recorded
   * - ``signoff_11``, ``acq_corr``
     - ``make signoff`` from an empty ``build/`` at ``b620d75`` with ``corr_route_6``'s clock plan and a leakage stage, resumed at ``c2a493d`` from the partition's leakage stage; SIGNOFF PASS
     - +5.6 ps
     - 0 ps
     - +7.35 ps (FF)
     - 0
     - routing, DRC and LVS clean; 0 router markers after the ECO
     - 7,014 um2
   * - ``signoff_11``, ``acq_top``
     - same build, spine aimed 25 ps after the partitions' earliest clock pin; top sign-off fails hold at one snapshot SRAM pin at FF, own check fails skew at SS (103.8 ps); stopped during the top's sign-off
     - +5.6 ps (flat)
     - 0 ps
     - -0.56 ps (FF)
     - 0
     - LVS clean; DRC not ended
     - not recorded
   * - ``signoff_12``, ``acq_top``
     - same build resumed at ``3134dac``, top from its tree stage, spine aimed 13 ps after the partitions' earliest clock pin, third ECO round buffers short hold endpoints; top slack passes, own check fails skew at SS (107.3 ps); flow back to release 2.0
     - +5.6 ps (flat)
     - 0 ps
     - +6.1 ps (FF, flat)
     - 0
     - LVS clean; DRC had not ended when recorded
     - not recorded
   * - ``signoff_13``, first run
     - ``make signoff`` at ``518415d`` with the register port and ``STATUS`` mends, partition built at ``bf99ee3``; flat timing fails hold at SS on ``scan_in[18]``, stopped in the top's sign-off
     - +11.0 ps (flat)
     - 0 ps
     - -13.4 ps (SS, flat)
     - 0
     - not reached
     - not recorded
   * - ``signoff_13``
     - third ECO round repairs the top's input ports at the flat reference (``fc72363``), top sign-off alone at ``241c8db``; SIGNOFF PASS at both levels, every own check passes
     - +11.1 ps (top), +11.0 ps (flat)
     - 0 ps
     - +8.5 ps (FF, top), +7.0 ps (FF, flat)
     - 0
     - DRC and LVS clean, router 0 at the top
     - top cells 2,589 um2, partition 7,093.8 um2
