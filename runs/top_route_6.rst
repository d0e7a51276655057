Top route 6: the clock plan's branches split by spread, and a second ECO round
==============================================================================

The partition was built again from a clean ``build/`` with ``make acq_corr-final`` and its
final views (14 threads), and came out as in ``signoff_6``: the same setup and hold slack
(+16.8 ps at SS, +7.0 ps at FF), 201.6 ps of mean register latency, and SIGNOFF PASS with
29 checks passed (``lock`` now included). The top was then built from synthesis with the flow
files of commit ``25123a0`` (``top_route_6a``), which repeats ``signoff_6`` exactly (ECO
ending at hold -1.6 ps at FF), and again from its clock tree stage with the two changes below
(``top_route_6``, commits ``a852632`` and ``0d97d19``, 11 threads).

Clock plan
----------

The ``signoff_6`` skew miss came from the plan itself, as the clock tree stage's log of
``top_route_6a`` shows. One branch was a quarter of the tree builder's tree whose own flops
spread over 112 ps. Moving it whole corrected only its mean:

.. code-block:: text

   clock_plan: 11 branches, 251 flops in subtrees off the mean
   clock_plan: spine flops                   1546 pins   521.1   540.1   553.2 ps
   clock_plan: clkbuf_2_3_0_clock_trunk_4_net   251 pins   484.8   530.3   597.4 ps
   clock_plan: clkbuf_sram_2                    1 pins   508.4   508.4   508.4 ps
   clock_plan: clkbuf_sram_1                    1 pins   503.4   503.4   503.4 ps

The two SRAM branches were 35 ps early for another reason. When the line's last buffer was
taken out, the feeds that needed the latest tap had nowhere later to go. Now a subtree whose
flops spread over more than 40 ps is split and its subtrees are judged one by one, and the
spine's tree moves back one tap instead of losing the line's last buffer, so the later taps
remain for the branches:

.. code-block:: text

   clock_plan: 20 branches, 132 flops in subtrees off the mean
   clock_plan: spine flops at 516.4 ps against 546.8 ps, tree moved from clock_line_8_net to clock_line_7_net
   clock_plan: spine tree on tap 9 of 10
   clock_plan: spine flops                   1665 pins   520.9   539.7   555.7 ps
   clock_plan: u_snapshot/u_shift_gate/u_cell   256 pins   536.9   550.0   575.7 ps
   clock_plan: clkbuf_sram_2                    1 pins   537.2   537.2   537.2 ps
   clock_plan: clkbuf_sram_1                    1 pins   532.1   532.1   532.1 ps

By the tree stage's estimate every top sink now lies within 520.9 to 575.7 ps. The tree stage
inserted 2,014 hold buffers (1,590 on ``top_route_6a``), and global route 57.

ECO stage
---------

On ``signoff_6`` the ECO met its margins by the global route's estimate and lost them on the
routed wires. A second round now repairs from the first round's extraction, with the same
script in a folder of its own. Extracted by the flow's rules, in ps:

=====================  ==========  =============  ==============
Slack                  Before ECO  After round 1  After round 2
=====================  ==========  =============  ==============
setup SS, core_clk     +30.97      +30.80         +30.80
setup SS, path delay   -4.23       +83.27         +83.27
hold SS, core_clk      +31.46      +22.40         +31.64
hold FF, core_clk      -13.50      -4.31          +5.37
=====================  ==========  =============  ==============

The first round found 18 slew violations (``place4900/Y`` at 348.9 ps among them), 4 setup and
42 hold endpoints, and added 58 cells (20 hold buffers). The second found 6 hold endpoints and
added 5 cells. Its route of 10 nets ended with no violation.

Own checks
----------

``make -k ownchecks``, the scan shift through both routed netlists, ``make xstate`` and
``make port-budgets``:

.. code-block:: text

   PASS setup slack slow func: 16.8 ps (total 0.0 ps), limit 0
   PASS hold slack slow func: 24.3 ps;  PASS hold slack fast func: 5.4 ps
   PASS hold slack slow shift: 27.2 ps;  PASS hold slack fast shift: 7.0 ps
   PASS insertion slow: 568.1 ps at u_corr1/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   FAIL skew slow: 122.0 ps (446.1 to 568.1 ps), limit 100 ps
   FAIL skew fast: 134.9 ps (281.7 to 416.6 ps), limit 100 ps
     slow top: 2513 pins, 446.1 to 502.2 ps
     slow u_corr1: 4968 pins, 494.0 to 568.1 ps
   PASS slvt share: 23.17 %;  PASS partition utilization: 53.6 %;  PASS channels: widest 11.21 um
   scan_shift acq_corr: pass, 4 chains;  scan_shift acq_top: pass, 22 chains
   xstate acq_corr: pass;  xstate acq_top: pass
   FAIL hold u_corr3 scan fast shift: -6.9 ps at scan_in[2], limit 0
   FAIL hold u_corr2 command fast shift: -4.9 ps at cmd_step[5], limit 0
   FAIL hold u_corr0 command fast shift: -3.7 ps at cmd_step[30], limit 0
   FAIL hold u_corr3 scan fast func: -1.4 ps at scan_in[2], limit 0
   FAIL hold u_corr2 broadcast fast shift: -1.3 ps at bc_data[49], limit 0

Flat timing passes in both modes at both corners, for the first time on a whole build. The
port budgets' worst hold miss went from -22.4 to -6.9 ps.

The skew still fails. The top's own sinks now span only 56 ps at SS (446.1 to 502.2 ps) and
each partition's 74 ps, but the spine as a whole is clocked about 50 ps before the
partitions' registers. By the tree stage's estimate the spine's flops were at 539.7 ps against
546.8 ps for the partitions' flops. The routed spine came out about 65 ps faster than that
estimate and the legs to the partitions about 24 ps faster. The plan balances on the
placement estimate with the clock wires set to M5 (``set_wire_rc -clock -layer M5``), which
overstates the spine's many short tree wires more than the legs' few long ones. The next
attempt must balance on parasitics closer to the routed ones (the global route's, or a
correction measured on this run), not by a larger line.

Sign-off
--------

``signoff run signoff/acq_top.toml -j 12`` on this build (out ``build/signoff/acq_top``): every
check that had finished at the time of writing passed on its items, ``slack`` (37 items) and
``electrical`` (14 items) included. These two failed only on their own pending rows, which
named the ``signoff_6`` misses and had nothing left to fail under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row acq_top:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row acq_top:slack: remove the row
   PASS  lvs          7 of 7 items passed, 712 s
   PASS  ir           3 of 3 items passed, 717 s
   PASS  routing      6 of 6 items passed, 948 s

The rows were removed and the whole sign-off started again (out ``build/signoff/acq_top_2``,
``-j 8``).

The first sign-off run ended with DRC passing (1,953 s) and this verdict:

.. code-block:: text

   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.030799 hold_slack_ns=0.00537 ... power_mw=265.76

So every item of the top's sign-off passes on this build (setup +30.8 ps at SS, hold +5.4 ps
at FF), and the verdict fails only on the two stale rows. The second run, without them
(``-j 8``, out ``build/signoff/acq_top_2``), gave the top's first SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        36 of 36 items passed, 73 s
   PASS  drc          3 of 3 items passed, 2882 s
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is sign-off of a build made step by step (the partition from a clean ``build/``, the top
from synthesis and again from its clock tree stage), not of one ``make signoff`` from a clean
checkout. The design is still not signed off, since the own skew and port budget checks fail.

A third attempt at the skew was prepared (the plan balancing the spine 41 ps later, the offset
measured above) but not run: its build was set up in a copy of the repository whose hashed
paths differ, which started a partition rebuild there, and it was stopped.
