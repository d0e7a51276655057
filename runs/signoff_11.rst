Sign-off 11: the partition's clock plan with the top aimed at its earliest pin, not signed off
==============================================================================================

``make signoff SIGNOFF_ARGS=--record`` started at 02:58 from an empty ``build/`` in a clone at
commit ``b620d75``. It brought back the partition's clock plan of ``runs/corr_route_6.rst``
(SRAM clock buffers fed through a BUFx4 at a higher tap, scan chains ordered by clock leaf),
wrote the partition's latency window into its views, aimed the top's spine 25 ps after the
partitions' earliest clock pin, gave the top's third ECO round the port budgets at FF as well
as SS, and added a leakage recovery stage to the partition. The run was stopped twice and
resumed on the same build at a later commit, so this is not a clean run of one commit.

* At 04:09, during the top's synthesis, the partition's power stage had swapped only 1,453
  cells (see below). The run was stopped and resumed at ``c2a493d``, whose only change was that
  stage. The partition ran again from its power stage, and the top from synthesis.
* At 06:13 the top's sign-off had failed one hold item. The run was stopped, and ``b7161ed``
  and ``3134dac`` changed the top's third ECO round and its clock plan (``runs/signoff_12.rst``).

During the top's sign-off, a command that was meant to draw ``runs/acq_top_final.png`` ran the
top's GDS merge again (06:10:35 to 06:10:59), from the same inputs, after sign-off had started
and before its ``lvs`` and ``drc`` read the GDS. The layout pictures were then drawn by calling
KLayout directly.

Partition
---------

The partition's stages through global route and its ECO gave exactly the figures of
``corr_route_6``. The tree stage inserted 961 hold buffers for 418 endpoints, global route 10,
and the ECO 2, and its router left no marker.

The first form of the power stage judged each batch of swaps against the worst hold slack
before it (7.49 ps at FF). Every batch at 70 ps of setup slack or less moved one flop's hold
time by a fraction of a ps (7.49 to 7.42 ps) and was put back, so only 1,453 cells changed. With
a hold allowance of 1 ps below the ECO's margin (``c2a493d``), the stage swapped 6,892 cells:

.. code-block:: text

   power: before, setup 5.07 ps, hold 7.49 ps, 0 slew or capacitance violations, leakage at SS 2.05e-03 W
   power: 29637 SLVT cells off the clock
   power: 5654 cells with 150 ps or more to LVT, setup 5.16 ps
   power: after, 6892 cells to LVT (21797 tried and put back), setup 5.62 ps, hold 7.35 ps, 0 violations, leakage at SS 1.74e-03 W

The partition's sign-off passes (``build/logs/signoff_acq_corr.log``, ``lock`` is not applicable
in a clone without the locked copies):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 408 s
   PASS  power        3 of 3 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1732 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_corr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7013.6 wire_length_um=3.0973e+05 power_mw=54.25 period_ns=0.941 setup_slack_ns=0.005621 hold_slack_ns=0.00735

Its latency window, in ps from ``clk`` (mean register arrival, earliest and latest register or
SRAM clock pin), is 202.8, 164.3 and 239.5 at SS and 132.5, 113.4 and 163.3 at FF. The earliest
pin is an SRAM.

Top
---

The clock plan aimed the spine at the partition clock pins' arrival plus 164.3 + 25 + 41 ps, by
the placement estimate:

.. code-block:: text

   clock_plan: spine aimed -13.5 ps after the partitions' mean, 25.0 ps after their earliest pin, before routing's 41.0 ps
   clock_plan: partition pins at 345.2 ps, their flops at 575.5 ps, spine flops at 363.0 ps
   clock_plan: spine flops                   1655 pins   549.3   581.7   596.1 ps
   clock_plan: partition flops near 548.0 ps

The top's tree stage inserted 1,707 hold buffers and global route 73 (2,380 and 131 on
``signoff_7``, whose top ``signoff_9`` rebuilt). The first ECO round inserted 264 hold buffers
for 493 endpoints and left 39 router violations, which its rerouting cleared, the second 6, and
the third 44. In the third round every budget of every partition port passes at both corners,
the worst at FF being +29.2 ps (input minimum, ``u_corr2`` ``cmd_valid``) and at SS +8.1 ps
(output minimum, ``res_peak0[26]``). One output minimum was 22.7 ps short at SS before the round
(``u_corr3`` ``res_peak1[14]``).

The top's sign-off failed one item, in both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 68 s
     fail hold/func/FF: -0.000556 ns (at least 0), u_snapshot/word_shift[214]$_DFF_P_/QN to u_snapshot/g_sram[1].u_sram/u_macro/wd_in[214]; 1 of 6789 endpoints miss, by 0.000556 ns in all
     fail hold/shift/FF: -0.000556 ns (at least 0), ... the same endpoint
   PASS  lvs          7 of 7 items passed, 514 s

Every other check that had ended by then passed (size, placement, structure, equiv, design,
parasitics, electrical, corners, crossings, coverage, constrained, clocks, sdc, exceptions,
grid, bench, gatesim, macros, power, rtl and lvs). ``drc``, ``routing``, ``ir`` and ``mutants``
had not ended when the run was stopped. The flow's own extraction had shown the same -0.56 ps
after each of the three ECO rounds. The hold repair left that endpoint, because the inverter
that drives it also drives the same bit of the other two snapshot SRAMs.

Own checks
----------

Flat timing passed setup at SS (+5.6 ps) and hold at SS (+21.7 ps) and in ``shift`` (+32.6 ps at
SS), and failed hold at FF in ``func`` at the same SRAM pin (-0.6 ps). The own checks were
stopped with the run, and ``clock_tree.py`` was then run by hand on the two flat sessions'
``clock_pins.tsv``:

.. code-block:: text

   slow top: 2513 pins, 493.0 to 558.5 ps
     slow top registers: 2509 pins, 493.0 at u_snapshot/word_shift[38]$_DFF_P_/CLK to 558.5 at u_results/g_hold[3].record[28]$_DFF_P_/CLK
   slow u_corr1: 4968 pins, 454.7 to 523.0 ps
     slow u_corr1 SRAM: 8 pins, 454.7 at u_corr1/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk to 488.5 at ...
   PASS insertion slow: 558.5 ps at u_results/g_hold[3].record[28]$_DFF_P_/CLK, limit 595 ps
   FAIL skew slow: 103.8 ps (454.7 ps at u_corr1/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk to 558.5 ps), limit 100 ps
   fast top: 2513 pins, 310.4 to 383.9 ps
   PASS insertion fast: 383.9 ps at u_results/g_hold[3].record[28]$_DFF_P_/CLK, limit 595 ps
   PASS skew fast: 73.5 ps (310.4 ps at u_snapshot/word_shift[38]$_DFF_P_/CLK to 383.9 ps), limit 100 ps

At SS a partition SRAM set the start of the window and a register behind the top's
``g_hold[3]`` clock gate its end. At FF top registers set both ends. The routed spine's
registers had a mean of 521.6 ps at SS against 504.3 ps for the partitions' registers, 17 ps
after them and 67 ps after the partitions' earliest pin, where the aim had been 25 ps after
that pin. The 41 ps by which ``top_route_6``'s routed spine came out early against its
estimate was not repeated here: the spine ended about 30 ps later than aimed. The next attempt
aims 12 ps earlier (``3134dac``), which by these spreads gives about 92 ps at SS, and keeps FF
at about 74 ps.

The port budgets, scan shift and four-state simulation were not run.

==========================================  ==================  ==========================
Figure                                      Release 2.0         ``signoff_11``
==========================================  ==================  ==========================
Partition hold buffers (tree, route, ECO)   1,878 + 193 + 6     961 + 10 + 2
Partition router markers after the ECO      46                  0
Partition cell area                         7,093.8 um2         7,013.6 um2
Partition power                             54.333 mW           54.250 mW
Partition setup SS, hold FF                 +16.8, +7.0 ps      +5.6, +7.35 ps
Top hold buffers (tree, global route)       2,380 + 131         1,707 + 73
Top hold at sign-off, FF                    +7.6 ps             -0.56 ps (one endpoint)
Skew across both levels, SS and FF          90.2, 89.5 ps       103.8, 73.5 ps
Insertion, SS                               570.2 ps            558.5 ps
==========================================  ==================  ==========================

Release 2.0's split of the partition's power was not recorded with ``signoff_9``. Its flow
(``7c17fe4``) was therefore run again on this machine from the same placement (the stages
through placement are the same in both flows), with its later stages on four threads, and
``signoff run --only power`` gave 54.333 mW, the figure of ``signoff_9`` to the last digit. The
tree stage inserted 1,878 hold buffers and global route 193, and the router left 46 markers
after the ECO, as on ``signoff_9``.

===================  =================  ==================
Power (sign-off)     Release 2.0        ``signoff_11``
===================  =================  ==================
Total                54.333 mW          54.250 mW
Internal             27.367 mW          27.335 mW
Switching            1.703 mW           1.740 mW
Leakage              1.262 mW           1.175 mW
Clock network        2.931 mW           2.978 mW
===================  =================  ==================

The new clock plan costs 0.047 mW in the clock network (the SRAM taps' BUFx4 and their wires),
and the scan chains ordered by clock leaf 0.037 mW of switching. Before the leakage stage the
partition stood 0.025 mW above release 2.0 (``signoff_10``). The stage's 6,892 swaps took
0.087 mW of leakage off.
