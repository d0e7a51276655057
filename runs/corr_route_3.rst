Partition route 3: a clean rebuild with the new port budgets
============================================================

The partition was built from an empty build folder with 8 threads, with the flow files of
commit ``d63b365`` (``make acq_corr-final``, then ``make VIEW_STAGE=final acq_corr-views``). What
changed since ``corr_route_2``:

* port budgets: broadcast, command and scan inputs 565 ps in ``func`` (was 376) and 2,000 ps in
  ``shift`` (was 1,000), outputs hold for 70 ps (was 30);
* a port buffer beside every scan input that reads nothing when the chains are stitched.

The first start gave every input 565 ps. Global routing then ended at -45.0 ps on ``rst_n`` to
the transform's clock gate, because the reset is not registered at the bus edge:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_fft/u_clock_gate/u_cell
                                   -45.02   slack (VIOLATED)

That run was stopped in detailed routing. ``rst_n`` and ``test_mode`` keep 376 ps, and the
rebuild from the floorplan reached global routing at -0.03 ps.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1878 hold buffers.      (clock tree)
   [INFO RSZ-0032] Inserted 193 hold buffers.       (global route)
   [INFO DRT-0199]   Number of violations = 16640.  (first pass of the router)
   [INFO DRT-0199]   Number of violations = 0.      (sixth iteration, 1 h 23 min)
   finish report_worst_slack
   worst slack max -10.03

Stage times: synthesis 5 min, floorplan 3, placement 14, clock tree 7, global route 11,
detailed route 83, final 7, views 3.

The clock tree stage found 1,071 hold endpoints, most of them scan inputs of the ingest
registers and SRAM write data, and inserted 1,878 buffers against 290 on ``corr_route_2``. The
cause was not traced in this run.

Sign-off
--------

``signoff run signoff/acq_corr.toml -j 4 --record`` (signoff 1.6d, out ``build/signoff/acq_corr``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1575 s
   FAIL  slack        35 of 36 items passed, 1180 s
           fail setup/func/SS: -0.010031 ns (at least 0), u_fft/capture2[0]$_DFF_P_/QN to u_fft/b0[28]$_DFFE_PP_/D; 5 of 10512 endpoints miss, by 0.01842 ns in all
   FAIL  clocks       8 of 10 items passed, 1770 s
           fail slew/func/TT: 92.326 ps (at most 60), u_ingest/reference_largest[5]$_DFFE_PP_/CLK; 1 of 4960 pins over

The sequential check against the RTL (``rtl``), which failed on 239 registers of the stitched
partition in the earlier builds, passes on this one with the same command version.

The setup miss is a transform path whose first flop (``SDFHx1``) drives a select net of 106
loads through two buffers. The slew miss is at one of two registers that the tree builder left
on a branch net beside the next level's buffers; the SRAM clock buffers hung on that net
afterwards make it span 90 um.

ECO trial
---------

The ECO stage, run on a copy of this partition with 4 threads, first moves each register that
sits on a branch net of the tree to the nearest buffer of the next level, then repairs:

.. code-block:: text

   eco: before, slow corner, worst max slack by path group
   core_clk                              -10.03
   eco: u_ingest/ing_addr1\[3\]$_DFF_P_ moved from clknet_4_7__leaf_clk_regs to clknet_leaf_54_clk_regs
   eco: u_ingest/reference_largest\[5\]$_DFFE_PP_ moved from clknet_4_14__leaf_clk_regs to clknet_leaf_72_clk_regs
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 7 cells added, 0 resized, 0 moved, 0 removed; 18 nets changed

Setup repair then found no violation at its 5 ps margin, after the design repair had buffered
one net with a slow edge. The trial was stopped ten minutes into the incremental detailed
route, which visits every routing window of the partition in its first iteration (20 % after
8.5 minutes with 4 threads, 17.6 GB), to give the cores to the top's detailed route. Its
result is not known. The partition's ECO stage is added to the flow after this run, so the next
build of both levels includes it.
