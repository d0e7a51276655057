Sign-off 7: one ``make signoff`` from a clean checkout at ``61d8435``
=====================================================================

The repository at commit ``61d8435`` was built with an empty ``build/`` by one ``make
signoff``: the partition on 14 threads alone, then the top on 11 threads beside the
partition's sign-off, then the top's sign-off (``-j 12``) beside the own checks. It started at
17:57. The partition reached its final views at 20:03 and the top its final database at 22:30.
The only change against ``top_route_6`` is the clock plan's target, described below.

Partition
---------

The partition came out as in ``signoff_6`` and ``top_route_6``: 1,878 hold buffers at the
clock tree stage, the same 46 router markers after the ECO, the same latencies in its views
(131.7, 201.6 and 156.0 ps at FF, SS and TT) and the same slack.

.. code-block:: text

   SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=54.333 period_ns=0.941 setup_slack_ns=0.016769 hold_slack_ns=0.007015 ...

Clock plan
----------

On ``top_route_6`` the plan balanced the spine against the partitions by the placement
estimate, and the routed spine came out 41 ps earlier against the partitions than that estimate
said. From SS to FF the spine's buffers also speed up more than the partitions' wire-heavy
paths, so the skew was 122.0 ps at SS and 134.9 ps at FF. The plan's target is now the
partitions' estimated flop arrival plus 62 ps: the measured 41 ps and about 21 ps more, which
is the middle of the offsets at which both corners stay under 100 ps on the spreads of that
build. The tree stage's log:

.. code-block:: text

   clock_plan: partition pins at 345.2 ps, their flops at 608.8 ps, spine flops at 362.8 ps
   clock_plan: 13 line buffers, spine flops at 612.1 ps against 608.8 ps
   clock_plan: spine tree on tap 12 of 13
   clock_plan: spine flops                   1665 pins   581.5   601.5   616.3 ps
   clock_plan: partition flops near 546.8 ps

Routed, the skew passes at both corners for the first time since ``top_route_5``:

.. code-block:: text

   PASS insertion slow: 570.2 ps at u_snapshot/g_sram[2].u_sram/u_macro/clk, limit 595 ps
   PASS skew slow: 90.2 ps (480.0 to 570.2 ps), limit 100 ps
     slow top: 2513 pins, 497.5 to 570.2 ps
     slow u_corr0: 4968 pins, 480.0 to 554.1 ps
   PASS insertion fast: 404.0 ps at u_corr2/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew fast: 89.5 ps (314.5 to 404.0 ps), limit 100 ps
     fast top: 2513 pins, 314.5 to 394.3 ps
     fast u_corr0: 4968 pins, 339.7 to 402.9 ps

==========================  =================  =================
Figure                      ``top_route_6``    ``signoff_7``
==========================  =================  =================
Skew at SS                  122.0 ps           90.2 ps
Skew at FF                  134.9 ps           89.5 ps
Insertion at SS             568.1 ps           570.2 ps
Top pins at SS              446.1 to 502.2 ps  497.5 to 570.2 ps
Partition pins at SS        about 486 to 568   480.0 to 555.3 ps
Hold buffers, tree stage    2,014              2,380
Hold buffers, global route  57                 131
==========================  =================  =================

The spine now stands about 20 ps after the partitions at SS, so paths from the partitions into
the spine lost hold margin, which the tree stage and the ECO repaired with more buffers.

ECO stage
---------

Extracted by the flow's rules, in ps:

=====================  ==========  =============  ==============
Slack                  Before ECO  After round 1  After round 2
=====================  ==========  =============  ==============
setup SS, core_clk     +31.68      +31.82         +31.82
setup SS, path delay   -53.44      -9.02          +10.50
hold SS, core_clk      +33.65      +29.19         +25.89
hold FF, core_clk      -25.15      +6.28          +7.62
=====================  ==========  =============  ==============

The first round found 20 slew violations and 185 hold endpoints and added 326 cells (187 hold
buffers). The path delay miss is the register port's read path from ``u_regport/bus_addr[2]``
(``reg_clk``) to ``u_csr/bus_rdata[8]`` (``core_clk``) against its 941 ps bound; the second
round cleared it with one resize.

One slew violation was left by both rounds. ``place4896``, a BUFx2 in the spine, drives
``stream_words[7]`` about 114 um east to the pins of ``u_corr1`` and ``u_corr3``, and its
output reaches 321.07 ps against the 320 ps limit in the flow's own extraction after the second
round, as in sign-off's. A session on the first round's result with its extraction ran the
ECO's design repair again with ``-verbose``:

.. code-block:: text

   place4896/Y                           320.00  321.07   -1.07 (VIOLATED)
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       final |     +0.0% |       0 |       0 |             6 |         0
   [INFO RSZ-0034] Found 6 slew violations.
   place4896/Y                           320.00  321.07   -1.07 (VIOLATED)

It counts the six nets as repaired and changes nothing, so the repair does not act on the
extracted slew of these nets. Why was not traced further. The ECO needs an explicit resize of
any driver that is still over the limit.

Own checks
----------

.. code-block:: text

   PASS setup slack slow func: 10.5 ps (total 0.0 ps), limit 0
   PASS hold slack slow func: 14.5 ps;  PASS hold slack fast func: 7.0 ps
   PASS hold slack slow shift: 24.5 ps;  PASS hold slack fast shift: 7.0 ps
   PASS parasitics: every driver with a load annotated, in all four sessions
   PASS slvt share: 23.09 % (55132 of 238725 cells), limit 35 % (83553 cells)
   PASS partition utilization: 53.6 % (12772 of 23813 um2), target 54 % within 1 point
   PASS channels: widest 11.21 um (u_clocking/u_pll and u_corr2), limit 12 um
   scan_shift acq_corr: pass, 4 chains in 50 s
   scan_shift acq_top: pass, 22 chains in 240 s
   xstate acq_corr: pass in 8 s;  xstate acq_top: pass in 8 s
   FAIL hold u_corr1 result slow func: -1.7 ps at res_peak1[13], limit 0
   FAIL hold u_corr1 status slow func: -20.2 ps at st_ref_free, limit 0
   FAIL hold u_corr2 status slow func: -8.1 ps at st_ref_free, limit 0
   FAIL setup u_corr3 reset slow func: -11.0 ps at rst_n, limit 0
   FAIL hold u_corr3 result slow func: -16.7 ps at res_peak1[14], limit 0
   FAIL hold u_corr3 status slow func: -18.5 ps at st_ref_free, limit 0
   port_budgets top fast func: 0 failures
   FAIL hold u_corr1 status slow shift: -13.4 ps at st_ref_free, limit 0
   FAIL hold u_corr2 status slow shift: -1.3 ps at st_ref_free, limit 0
   FAIL hold u_corr3 status slow shift: -11.7 ps at st_ref_free, limit 0

Flat timing, insertion and skew pass, and so does every other own check but the port budgets.
Those moved with the spine. On ``top_route_6`` the spine was early, and the inputs of the
partitions missed hold at FF. Now it is about 20 ps late at SS, the inputs pass, and the
outputs miss hold at SS: a result or status output must hold 70 ps after the partitions' mean
clock, and the top's capture registers, clocked later and with the late derate, need the data
to stay longer than that. The top's own hold checks pass at these pins, because they use the partition's view, in
which the outputs hold longer than the budget grants, so neither the tree stage nor the ECO adds
delay there. ``rst_n`` of ``u_corr3`` leaves the top's reset synchronizer later too, and its
565 ps budget is 11 ps short. A fix must bring the top's hold repair at the partition outputs to
the budget's figure rather than the view's; moving the spine back would bring the FF skew back
over 100 ps.

Hand-off
--------

``make -j3 handoff NUM_CORES=1`` on this build wrote the netlists, SPEF, SDC, LEF, the PLL's
views and the top's Liberty at the three corners, and stopped at its GDS check:

.. code-block:: text

   PASS partition layout has 16588486 shapes
   FAIL acq_corr in the top matches the partition's GDS (30879415 and 16588486 shapes, 212 and 212 child cells)
   note: empty cells to be merged at integration: acq_pll, fakeram7_256x256, fakeram_256x64

A count by layer shows the partition's own wires, vias and pins equal in both files and every
layer inside its standard cells doubled (layer 1/0: 276,274 shapes against 138,137). The
partition's GDS brings its own copies of the standard cells, and the flow's merge into the
top's GDS adds their shapes to the platform's cells of the same name, so every such cell of the
assembled GDS holds each shape twice. Sign-off's DRC and LVS of the top pass on it, since the
copies coincide. The merge must take the partition's cell alone.

Top sign-off
------------

``signoff run signoff/acq_top.toml -j 12`` (out ``build/signoff/acq_top``), DRC in 3,981 s
beside the own checks and the hand-off:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 136 s
           fail slew/func/SS: 1 pins over; worst place4896/Y 0.3211 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place4896/Y 0.3211 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 1542 s
   PASS  ir           3 of 3 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 3981 s
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 2622.9, recorded as 2548.8 (within 51)
           fail wire_length_um: 2.689e+05, recorded as 2.5722e+05 (within 5.14e+03)
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=2622.9 wire_length_um=2.689e+05 power_mw=265.8 ... setup_slack_ns=0.010503 hold_slack_ns=0.007617

Every timing item passes (setup +10.5 ps at SS, hold +7.6 ps at FF). The ``record`` miss
compares this build with ``runs/signoff.csv``, which still held the figures of an earlier top
(``top_route_6`` had passed it at 2,571 um2). This build has more hold buffers and a longer
delay line, so its cells take 2,622.9 um2. The table is now written from this run's reports by
``make signoff-figures``. The electrical miss is the one pin that the ECO left, described above.
