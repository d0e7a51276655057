Sign-off 13: the register port and STATUS mends, laid out by a new run of the flow
====================================================================================

The register port now gives each bridge its own copy of the fields its far end reads, loaded
when that bridge's request rises, and ``STATUS.search_done`` also reads the search-done pulse
(``23710de``). The top bench checks both cases in its ``pll`` and ``conflicts`` runs
(``518415d``). Both new checks fail on ``bf99ee3``:

.. code-block:: text

   BENCH FAIL at 18080.700 ns: PLL_CTRL read raised 7.3 ns before a ref_clk edge, reg_rst_n 0.5 ns after it for 8.3 ns: PLL_CTRL: 0x4021, expected 0x5521
   BENCH FAIL at 242796.700 ns: CODE_START 6432, STATUS read 1888 reg_clk cycles after search_start: STATUS 0x02, expected 0x0a or 0x12

The change went through a new run of the flow with release 2.0's scripts, not through an ECO
patch. The machine was new, so ``build/`` started empty. The partition's stages were built at
``bf99ee3`` with ``make acq_corr-final`` and its views with ``make VIEW_STAGE=final
acq_corr-views``, neither of whose inputs changed in the later commits. ``make signoff
SIGNOFF_ARGS=--record`` then ran three times on that build:

#. At ``518415d`` (19:47). No partition stage ran again. The top ran from synthesis to its final
   database in 70 minutes. The partition gave SIGNOFF PASS. Flat timing failed hold at SS, and
   the run was stopped during the top's sign-off.
#. At ``fc72363`` (21:25), with the third ECO round's fix below. Only that round and the top's
   final stage ran again. The partition gave SIGNOFF PASS again and every own check passed.
   The top's sign-off failed ``crossings`` on a waiver name and was stopped.
#. The top's sign-off alone, ``signoff run signoff/acq_top.toml -j 12 --record``, at
   ``241c8db`` (22:16), whose only change is that name. It gave SIGNOFF PASS.

Partition
---------

The partition is release 2.0's, stage for stage: 1,878 hold buffers at the tree stage and 193
at global route, and the same sign-off figures as ``signoff_9``.

.. code-block:: text

   figures: ... cell_area_um2=7093.8 wire_length_um=3.0905e+05 power_mw=54.333 period_ns=0.941 setup_slack_ns=0.016769 hold_slack_ns=0.007015 ...
   SIGNOFF PASS acq_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The tree stage inserted 2,124 hold buffers and global route 43 (release 2.0: 2,380 and 131). The
first two ECO rounds added 98 and 4 hold buffers.

On the first run, flat timing found one path short of hold at SS, in ``func`` and in ``shift``,
while the top's own timing with the partitions' views passed it with +7.5 ps:

.. code-block:: text

   FAIL hold slack slow func: -13.4 ps (total -13.4 ps), limit 0
        -13.4 ps  scan_in[18] -> u_snapshot/bc_data[73]$_DFF_P_/SI
   FAIL hold slack slow shift: -3.7 ps (total -3.7 ps), limit 0

The chain's first flop is clocked at 548.1 ps, at the end of the spine's delay line. The SDC
counts the port's delay from the register nearest the mean clock arrival. In flat timing that
is a partition register (464.8 ps), since most registers are the partitions', and in the top
alone one of the top's own, about 21 ps later. The third ECO round now lowers each core clock
input port's minimum delay by its launch's lead over the partitions' registers before its hold
repair. It places those registers at each partition clock pin's early arrival plus the views'
mean latency, scaled as the early arrival is, which lies 12.7 ps before the register that flat
timing chose, so the repair errs on the safe side:

.. code-block:: text

   eco: scan_in[18] launches at 504.9 ps, 52.8 ps after the partitions' registers
   eco: 21 input ports at the flat reference
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.

The round also copied ``results/5_route.odb``, which its own first run had overwritten, so a
second run would have started from its own result. It now copies the second round's result
from that round's folder, which was byte for byte the input of the first run.

The top's sign-off at ``241c8db``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 70 s
   PASS  crossings    7 of 7 items passed, 72 s
   PASS  clocks       28 of 28 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1599 s
   figures: ... synth_cells=15883 cell_area_um2=2589 wire_length_um=2.5798e+05 power_mw=265.37 period_ns=40 setup_slack_ns=0.01105 hold_slack_ns=0.008518 ...
   SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst slew is 319.9 ps at SS on ``place4933/Y``, against 320 ps. The first top sign-off
(``fc72363``) had failed only ``crossings`` before it was stopped, with every other check that
had ended passing:

.. code-block:: text

   fail unlisted/func: 13 crossings with no [[crossing]] entry: u_regport.pll_write_data[4] (reg_clk) to u_clocking.pll_ref_div[3] (ref_clk).
   fail qualified/u_regport.bus_addr: u_regport.ref_wdata: matches no crossing that an earlier entry has not taken

The reference bridge's copy keeps the name of the output it drives, so the entry now names
``u_regport.pll_write_data``.

Own checks
----------

From the second run (``fc72363``):

.. code-block:: text

   PASS setup slack slow func: 11.0 ps (total 0.0 ps), limit 0
   PASS hold slack slow func: 24.0 ps (total 0.0 ps), limit 0
   PASS hold slack fast func: 7.0 ps (total 0.0 ps), limit 0
   PASS hold slack slow shift: 27.2 ps (total 0.0 ps), limit 0
   PASS hold slack fast shift: 7.0 ps (total 0.0 ps), limit 0
   PASS insertion slow: 556.8 ps at u_corr0/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew slow: 77.1 ps (479.8 ps at u_corr2/u_ingest/ing_data1[0]$_DFF_P_/CLK to 556.8 ps), limit 100 ps
   PASS insertion fast: 406.8 ps at u_corr1/u_fft/g_set[3].g_bank[1].u_sram/u_macro/clk, limit 595 ps
   PASS skew fast: 96.0 ps (310.9 ps at u_snapshot/word_shift[59]$_DFF_P_/CLK to 406.8 ps), limit 100 ps
   PASS slvt share: 23.13 % (55073 of 238118 cells), limit 35 % (83341 cells)
   PASS partition utilization: 53.6 % (12772 of 23813 um2), target 54 % within 1 point
   PASS channels: widest 11.21 um (u_clocking/u_pll and u_corr2), limit 12 um
   scan_shift acq_corr: pass, 4 chains in 33 s
   scan_shift acq_top: pass, 22 chains in 135 s
   xstate acq_corr: pass in 2 s
   xstate acq_top: pass in 4 s
   port_budgets partition slow func: 0 failures
   PASS hold u_corr0 status slow func: +8.4 ps at st_ref_free, limit 0
   PASS setup u_corr1 command slow func: +18.3 ps at cmd_block[5], limit 0

The port budgets pass in all eight sessions. The skew at FF, 96.0 ps against 100, has less room than release 2.0's 89.5 ps. Its earliest
pin is a snapshot register, whose place moved with the new top.

==============================  ==============  ===============
Figure                          ``signoff_9``   ``signoff_13``
==============================  ==============  ===============
Top hold buffers, tree + GRT    2,380 + 131     2,124 + 43
Top setup, SS                   +10.5 ps        +11.1 ps
Top hold, FF                    +7.6 ps         +8.5 ps
Top cells, synthesis            15,957          15,883
Top power                       265.8 mW        265.4 mW
Flat hold, SS ``func``          +14.5 ps        +24.0 ps
Flat hold, FF ``func``          +7.0 ps         +7.0 ps
Insertion, SS and FF            570.2, 404.0    556.8, 406.8
Skew, SS and FF                 90.2, 89.5      77.1, 96.0
SLVT share                      23.07 %         23.13 %
==============================  ==============  ===============

The layout pictures in ``runs/`` are drawn from the final databases of both levels.
