Sign-off 8: ``make signoff`` at ``569be89`` on the ``signoff_7`` build
=====================================================================

``make signoff`` ran at commit ``569be89`` on the build that ``signoff_7`` left in ``build/``,
so only the stages whose inputs had changed ran again: the top's new third ECO round, the top's
final stage with its GDS merge, and both sign-off runs with every own check. Every other stage
is ``signoff_7``'s, which was built from a clean checkout at ``61d8435``. The partition is
unchanged. The run started at 01:28, the top reached its final database at 02:22, and
the top's own sign-off ended at 03:37 and its second run at 04:19. A first attempt at ``be6515b`` stopped in its ECO round
and is described below.

Third ECO round of the top
--------------------------

``signoff_7`` left two misses after the top's second round. One driver's slew stayed 1 ps
over the limit, because the design repair judges the net by its own wire estimate and counted
it as repaired. The port budgets failed at SS, because the top's hold repair works from the
partitions' views, in which the status and result outputs change much later than the
budget's 70 ps after the partitions' mean clock arrival.

``flow/acq_top/eco_ports.tcl`` runs on the second round's result and extraction. It sizes up
the driver of each net still over the slew limit until the extraction meets the limit with a
10 % margin. It then gives every timed port of each partition, at the slow corner only, the
time that its budget states, by ``set_assigned_delay`` on the outputs' arcs from ``clk`` and
``set_assigned_check`` on the inputs, and checks that each lands within 0.5 ps of its budget.
The setup and hold repair then run with the ECO's margins. From the log:

.. code-block:: text

   eco: place4896 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for 321.1 ps at place4896/Y, now 218.2 ps
   eco: u_corr1 clock pin 265.2 to 300.4 ps at the slow corner, registers at 484.5 ps
   eco: budget before u_corr1 output min: -20.2 ps at st_ref_free
   eco: budget before u_corr3 input max: -11.0 ps at rst_n
   eco: budget before u_corr3 output min: -18.5 ps at st_ref_free
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0046] Found 204 endpoints with hold violations.
   eco: budget after u_corr3 input max: +8.6 ps at rst_n
   eco: budget after u_corr3 output min: +10.0 ps at st_ref_free
   eco: 413 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The before figures equal the own check's on ``signoff_7`` to the tenth of a picosecond. 207
cells were placed around the locked others (one resize, three setup buffers, the rest hold
buffers on result and status paths into the spine), and the detailed router took 35 minutes on
11 threads to route 413 nets from 306 violations to none. The top's own slack is unchanged by
the round (setup +10.50 ps and hold +7.62 ps at FF by the flow's extraction), and no pin is
over the slew limit.

The first attempt, at ``be6515b``, made the same edits and handed the database to
``flow/common/eco.tcl`` to route. That session stopped in its design repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_codegen/u_x1b/_510_/Y' and net 'u_codegen/u_x1b/_208_' at grid (174135, 199785): found route to 1 pins, expected 2

The net is not one that the round touched, and the cause was not traced. The round now routes
its changed nets itself with the routing steps of ``eco.tcl`` (``569be89``). ``eco.tcl`` was
left unchanged, since any change to it reruns the partition's ECO.

Hand-off GDS
------------

The top's final stage now merges a copy of the partition's GDS whose standard cells are empty
and whose via cells carry the prefix ``acq_corr_`` (``flow/acq_top/partition_gds.py``), so the
platform's cells are the only ones with shapes and the partition's vias do not merge with the
top's cells of the same names. The hand-off's GDS check on the new top GDS:

.. code-block:: text

   partition_gds: 200 standard cells emptied, 11 via cells renamed
   PASS acq_corr in the top matches the partition's GDS (16588486 and 16588486 shapes, 212 and 212 child cells)

On ``signoff_7`` the same check read 30,879,415 shapes against 16,588,486.

Own checks
----------

.. code-block:: text

   PASS setup slack slow func: 10.5 ps (total 0.0 ps), limit 0
   PASS hold slack slow func: 14.5 ps;  PASS hold slack fast func: 7.0 ps
   PASS hold slack slow shift: 24.5 ps;  PASS hold slack fast shift: 7.0 ps
   PASS insertion slow: 570.2 ps;  PASS skew slow: 90.2 ps;  PASS skew fast: 89.5 ps
   PASS slvt share: 23.07 % (55132 of 238930 cells), limit 35 % (83625 cells)
   PASS partition utilization: 53.6 % (12772 of 23813 um2), target 54 % within 1 point
   PASS channels: widest 11.21 um (u_clocking/u_pll and u_corr2), limit 12 um
   scan_shift acq_corr: pass, 4 chains in 54 s
   scan_shift acq_top: pass, 22 chains in 219 s
   xstate acq_corr: pass in 5 s;  xstate acq_top: pass in 4 s
   PASS hold u_corr3 result slow func: +8.0 ps at res_peak1[27], limit 0
   PASS hold u_corr3 status slow func: +9.3 ps at st_ref_free, limit 0
   PASS setup u_corr3 reset slow func: +40.3 ps at rst_n, limit 0
   port_budgets top slow func: 0 failures (and 0 in each of the other three sessions)

``make ownchecks-tests`` on this build first failed its port budget case, because the test
still looked for the broadcast input budget of 376 ps that the partition's SDC had before
``bdcd86b`` (565 ps since). It now reads the budget from the SDC, and all 18 cases then gave
their expected verdicts, among them:

.. code-block:: text

   ok   budgets_tight_pass: passes
   ok   budgets_tight_fail: FAIL setup u_corr0 broadcast slow func: -0.5 ps at bc_data[57], limit 0

==========================================  ===============  ===============
Figure                                      ``signoff_7``    ``signoff_8``
==========================================  ===============  ===============
Worst budget margin, hold, SS ``func``      -20.2 ps         +8.0 ps
Worst budget margin, hold, SS ``shift``     -13.4 ps         +16.1 ps
``u_corr3`` ``rst_n`` setup budget, SS      -11.0 ps         +40.3 ps
``place4896/Y`` slew, SS                    321.1 ps         218.2 ps (ECO)
Top GDS shapes in ``acq_corr``              30,879,415       16,588,486
==========================================  ===============  ===============

Sign-off
--------

The partition, as before:

.. code-block:: text

   SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off in ``make signoff`` (``-j 12`` beside the own checks) failed one item, and
only because ``signoff/pending`` still listed the slew miss:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 136 s
           fail pending/*: nothing fails under the pending row acq_top:electrical: remove the row
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Every row of ``signoff/pending`` was then removed, since nothing fails under any of them, and
``signoff run signoff/acq_top.toml -j 12 --out build/signoff/acq_top`` ran again on the same
database, beside ``make -j3 handoff NUM_CORES=1``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 104 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 943 s
   PASS  ir           3 of 3 items passed, 1134 s
   PASS  routing      6 of 6 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 2475 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=2638 wire_length_um=2.6895e+05 power_mw=265.8 ... setup_slack_ns=0.010499 hold_slack_ns=0.007617

IR drop at the top is 1.61 % on VDD, 1.59 % on VSS and 0.65 % on ``VDD_PLL``. With the
partition's 0.31 % and 0.28 %, the core rails reach at most 1.92 % against 3 %. The hand-off
wrote 28 files and its GDS check passed. ``runs/signoff.csv`` is now written from this run
(``make signoff-figures``).

Both levels give SIGNOFF PASS and every own check passes. This is not yet the clean run that
the release needs. The stages that had not changed come from ``signoff_7``, and the top's
verdict comes from its second sign-off run.
