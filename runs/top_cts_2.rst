Top clock tree 2: trunk, partition legs and a delay line
========================================================

The first pass built the top's tree with the tree builder's defaults and without the
partitions' insertion delay. Flat timing then measured 677.5 ps of insertion and 407.9 ps of
skew at SS: the partitions' flops sat 175 to 225 ps after the spine's, and the gated branches
130 to 150 ps after the spine's free flops. The clock plan of the specification (section
"Clock tree") was tried on the first pass's placed top before the next build, eight times in
a scratch folder, each time from the same ``3_place.odb`` with 4 threads. The partition's views
were written again from its routed database, because the views in the build folder had been
overwritten from its placed database (``clk`` 787 fF, tree path 0 to 3,134 ps).

The first trial stopped at once, as the hook must on such a view:

.. code-block:: text

   Error: cts.tcl, 90 clock_plan.tcl: partition clock tree path 0.00000 to 3133.96729 ps is not a plausible tree

Four trials fixed errors of the script itself. The next ones show what each step gained.
Figures are placement-parasitic arrivals at SS from the hook's own summary, with the routed
partition's tree path of 166 to 323 ps taken at its midpoint, 244 ps.

.. code-block:: text

   clock_plan: partition pins at 322.9 ps, their flops at 567.1 ps, spine flops at 356.0 ps
   clock_plan: 10 line buffers, spine flops at 569.7 ps against 567.1 ps
   clock_plan: spine flops                   1802 pins   556.8   576.9   653.5 ps

The spine's own tree spread over 97 ps. Its late leaves sat behind a BUFx16f that the tree
builder's wire repair had put on a long wire at the east end, and the SRAM clock buffers
loaded the nets they hung on. The mux drove its 46 um wire with a 136 ps edge. The trunk was
then laid by script (three BUFx12f), the SRAM buffers and every subtree more than 20 ps off the
mean were fed from the line's taps like the clock gates, and the partition legs were taken from
the trunk's end.

.. code-block:: text

   clock_trunk: 3 buffers from (44.3, 37.4) to (174.4, 176.7) um, 1808 sinks on clock_trunk_3_net
   clock_plan: 11 branches, 123 flops in subtrees off the mean
   clock_plan: root buffer input 179.2 ps, output 211.4 ps
   clock_plan: partition pins at 287.7 ps, their flops at 531.8 ps, spine flops at 348.9 ps
   clock_plan: 10 line buffers, spine flops at 535.9 ps against 531.8 ps
   clock_plan: spine flops                   1679 pins   511.8   546.6   567.3 ps
   clock_plan: clkbuf_3_7_0_clock_trunk_3_net   123 pins   535.1   547.0   552.3 ps
   [INFO RSZ-0032] Inserted 2172 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - First pass
     - Gates on taps
     - Trunk, subtrees on taps
   * - partition clock pins
     - 396 ps (``top_cts_1``)
     - 311 to 317 ps
     - 285 to 290 ps
   * - spine free flops
     - 270 to 451 ps (flat, routed)
     - 557 to 654 ps
     - 512 to 567 ps
   * - gated and SRAM branches
     - 365 to 451 ps (flat, routed)
     - 563 to 637 ps
     - 510 to 582 ps
   * - hold buffers after the tree
     - 3,400
     - 2,603
     - 2,172
   * - worst setup and hold after repair
     - +2.2 ps, +0.4 ps
     - +9.4 ps, +7.1 ps
     - +1.5 ps, +9.8 ps

With the first pass's partition tree the line needed ten buffers and the partitions' latest
SRAM would land at 288 + 323 = 611 ps, over the 595 ps limit. That comes from the partition,
whose SRAMs still arrived 100 ps after its flops. Not checked here: the fast corner, routed
parasitics, and the outline of RTL freeze, which the next build uses.
