Sign-off 12: the top aimed 13 ps after the partitions' earliest clock pin
==========================================================================

This run continues the build of ``runs/signoff_11.rst`` at commit ``3134dac``. It changes two
things at the top. The clock plan aims the spine 13 ps after the partitions' earliest clock pin
instead of 25 ps, and the third ECO round puts a BUFx2 on each hold endpoint pin that its
repair leaves below 0 ps. ``make signoff SIGNOFF_ARGS=--record`` was started again on the same
build at 06:18, so the partition's stages did not run again, its sign-off ran again, and the
top ran from its tree stage.

The tree stage's estimate put the spine 20.9 ps earlier than on ``signoff_11`` (the line's
granularity moved it further than the 12 ps of the aim):

.. code-block:: text

   clock_plan: spine aimed -25.5 ps after the partitions' mean, 13.0 ps after their earliest pin, before routing's 41.0 ps
   clock_plan: spine flops at 540.4 ps against 563.5 ps, tree moved from clock_line_9_net to clock_line_8_net
   clock_plan: spine flops                   1655 pins   528.8   560.8   575.0 ps
   clock_plan: partition flops near 548.0 ps

The routed spine did move earlier, but the partitions moved earlier with it. The legs, whose
estimate was the same as on ``signoff_11`` (partition pins at 345.2 ps), routed 22 ps faster:

.. code-block:: text

   signoff_11: eco: u_corr1 clock pin 271.0 to 306.5 ps at the slow corner, registers at 491.5 ps
   signoff_12: eco: u_corr1 clock pin 253.0 to 286.3 ps at the slow corner, registers at 472.4 ps

The tree stage inserted 1,947 hold buffers and global route 96, and the ECO rounds 164, 11 and
72. The third round needed no buffer on an endpoint pin (worst hold by its estimate +8.06 ps),
and every partition port budget passes at both corners, the worst at +8.1 ps (output minimum at
SS, ``res_lag0[2]`` of ``u_corr1``).

Top sign-off
------------

Every check that had ended when this record was written passed, ``slack`` included, so the hold
miss of ``signoff_11`` is gone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        36 of 36 items passed, 68 s
   PASS  clocks       28 of 28 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 450 s

``ir``, ``routing`` and ``mutants`` passed later. ``drc`` was still running when this record
was written, so the verdict is not given here. The partition's sign-off ran again on the same partition and passed with the figures of
``signoff_11``.

Own checks
----------

Flat timing passes in ``func`` at both corners and in ``shift`` at SS (setup +5.6 ps at SS, hold
+21.6 ps at SS and +6.1 ps at FF, hold in ``shift`` +32.6 ps at SS). The skew fails at SS
(``clock_tree.py`` run by hand on the flat sessions' ``clock_pins.tsv``):

.. code-block:: text

   slow top: 2513 pins, 474.0 to 542.5 ps
   slow u_corr0: 4968 pins, 435.2 to 503.5 ps
   PASS insertion slow: 542.5 ps at u_results/g_hold[1].record[45]$_DFF_P_/CLK, limit 595 ps
   FAIL skew slow: 107.3 ps (435.2 ps at u_corr0/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk to 542.5 ps), limit 100 ps
   fast top: 2513 pins, 297.5 to 373.1 ps
   PASS skew fast: 75.5 ps (297.5 ps at u_snapshot/word_shift[38]$_DFF_P_/CLK to 373.1 ps), limit 100 ps

Every other own check passes: the port budgets in every mode, corner and placement
(``port_budgets ... 0 failures`` in all 16 sessions), scan shift through 4 partition and 22 top
chains of the routed netlists, the four-state simulation of both levels, the SLVT share
(11.78 %, down from 23.07 % on ``signoff_9`` after the partition's leakage stage), partition
utilization (53.3 %) and channels (11.21 um).

==========================================  ==================  ==================  ==================
Figure                                      Release 2.0         ``signoff_11``      ``signoff_12``
==========================================  ==================  ==================  ==================
Spine aim                                   mean + 21 ps        earliest pin +      earliest pin +
                                                                25 ps               13 ps
Partition clock pins at SS (mid)            283 ps              291 ps              269 ps
Partition sinks at SS                       480.0 to 555.3 ps   454.7 to 530.1 ps   435.2 to 506.7 ps
Top sinks at SS                             497.5 to 570.2 ps   493.0 to 558.5 ps   474.0 to 542.5 ps
Skew, SS and FF                             90.2, 89.5 ps       103.8, 73.5 ps      107.3, 75.5 ps
Top hold at sign-off, FF                    +7.6 ps             -0.56 ps            passes
Top hold buffers, tree + global route       2,380 + 131         1,707 + 73          1,947 + 96
==========================================  ==================  ==================  ==================

This was the third attempt at the skew with the new partition, after ``signoff_10`` (the spine
balanced to the partition's mean, 122.1 ps) and ``signoff_11`` (25 ps after its earliest pin,
103.8 ps). The partition's own sinks spread over 71 ps and the top's over 68 ps at SS, so the
two must overlap within about 30 ps, and the legs' routed delay moved by 22 ps between two
routes of the same estimate. The flow therefore goes back to that of release 2.0. A further
attempt needs the legs' routing held (fixed layers, or the spine aimed again after global route
with the legs measured), or a partition whose SRAM pins stand no earlier than its earliest
registers.
