Integration
===========

``acq_top`` is a hard block of the GNSS baseband SoC. The SoC's front end feeds it 2-bit I/Q
samples at 20.46 MHz, the host reaches its registers over the request-and-acknowledge port at
250 MHz, and a 25 MHz reference drives the block's own PLL, which makes the 1.0625 GHz core
clock. The block holds four hardened instances of the correlator partition ``acq_corr``, three
snapshot SRAMs, the result table and the PLL. It is placed in the SoC as one macro with its own
abstract and timing views. Ports and registers are in the interface document, and the
specification gives the design.

Floorplan
---------

The outlines derived at RTL freeze are 192.24 x 127.44 um for the partition and
453.30 x 362.64 um for the top (specification, Outline at freeze). The levels are being rebuilt
on them. The views of the first full pass (``runs/corr_route_1.rst`` and ``runs/top_route_1.rst``)
still have the earlier outlines of 192.24 x 122.85 um and 441.774 x 353.43 um.

The PLL sits in the south-west corner of the core. The four partitions stand in two rows above
and below a spine, which holds the snapshot SRAMs at its centre and the result table east of
them. Every partition's bus edge faces the spine.

=========  ========  ===========  ==================================================
Instance   Row       Orientation  Pin edge in the top
=========  ========  ===========  ==================================================
u_corr0    upper     R0           south, facing the spine
u_corr1    upper     R0           south, facing the spine
u_corr2    lower     MX           north, facing the spine
u_corr3    lower     MX           north, facing the spine
=========  ========  ===========  ==================================================

``u_corr0`` and ``u_corr2`` form the west column of partitions and ``u_corr1`` and ``u_corr3``
the east column, which is flush with the core's east edge. The two columns are 10.8 um apart.

A partition has all its pins in one group on its south edge, on M5, one on every fourth track
and centred on ``clk``. From west to east the order is ``scan_out``, ``scan_in``, ``scan_en``,
``test_mode``, the status outputs, the result outputs, ``rst_n``, ``cmd_tag``,
``cmd_new_window``, ``cmd_block`` and ``cmd_beats``, then the rest of the command inputs and the
broadcast (``bc_valid``, ``bc_kind``, ``bc_data``). Buses run from bit 0 upwards. ``clk`` takes
the middle place, between ``cmd_beats[10]`` and ``cmd_beats[11]`` now that ``st_idle`` is gone,
and after ``cmd_beats[11]`` in the first pass. MX mirrors a lower partition about its horizontal axis only, so the top sees the same
west-to-east pin order at all four instances, and only the pin edge moves to the north side.

The top's own pins are on two edges. ``rst_n``, the sample port and the register port are on
the west edge on M4, centred on the spine. ``ref_clk`` is on the south edge on M5, just east of
the PLL's keep-out, and the test ports are on the south edge under the channel between the
lower partitions, where the chains of ``u_corr2`` and ``u_corr3`` start and end. The top routes
signals on M2 to M7, on M7 also over the partitions, and uses M8 and M9 for power only.

Supplies and bumps
------------------

The block has three supply nets.

=========  ======================================================  =====  ==================
Net        Use                                                     Bumps  IR drop limit
=========  ======================================================  =====  ==================
VDD        core logic, partitions and SRAMs                        64     3 % (top 2 %,
                                                                          partition 1 %)
VSS        ground of everything, the PLL included                  64     3 % (same split)
VDD_PLL    the PLL only (its pin ``VDDPLL``)                       1      2 %
=========  ======================================================  =====  ==================

Core bumps alternate ``VDD`` and ``VSS`` on a 35 um grid of 13 columns and 10 rows, and each
lands on the M9 straps of its own rail (1.6 um wide, 8.75 um pitch). The ``VDD_PLL`` bump is the
site beside the middle of the PLL's east edge, and the site over the PLL itself stays empty. The
bump points used by the IR analysis are in ``signoff/acq_top_sources.toml``, which
``scripts/bump_sources.py`` writes from the floorplan.

``VDD_PLL`` must never be joined to ``VDD``, neither in the package nor in the chip's grid. The
PLL area is the PLL (36 x 28 um) with an 8 um keep-out, 44 x 36 um in all. The core grid is kept
out of it from M5 up, and the PLL grid carries ``VDD_PLL`` and ``VSS`` there. ``VSS`` is one net,
and the PLL area's ``VSS`` straps are joined to the core's on M8 and M9. No cell may be placed
in the keep-out, and an obstruction on M1 to M7 over the PLL keeps signals off it. The chip must
route no signal over the PLL on any layer either, because it is an analog block whose layout
we do not have.

Clocks
------

=========  ==========  ==================================  =================================
Clock      Period      Source                              Clocks
=========  ==========  ==================================  =================================
core_clk   0.941 ns    PLL output, ``ref_clk`` in test     the core and the four partitions
                       mode (bypass mux beside the PLL)
ref_clk    40 ns       chip, south pin                     PLL reference and its control
fe_clk     48.876 ns   chip front end, west pin            write side of the capture FIFO
reg_clk    4 ns        chip, west pin                      register port, lock status, irq
=========  ==========  ==================================  =================================

The three input clocks are asynchronous to each other and to ``core_clk``, so the chip needs
no phase relation between them. Every crossing goes through a synchronizer, a Gray pointer or a
four-phase handshake. With the reset value of ``PLL_CTRL`` (``ref_div`` = 2, ``fb_div`` = 85) the
PLL makes 25 MHz / 2 x 85 = 1.0625 GHz. The core domain stays in reset until the PLL reports
lock.

Resets
------

Every domain has its own active-low reset pin and a two-flop synchronizer inside, and all
functional flops reset synchronously. A reset is therefore seen only while its clock runs, and
it must stay low for at least two periods of that clock. ``rst_n`` must stay low for four
``ref_clk`` periods, so that the PLL has dropped lock before ``rst_n`` rises whenever ``PLL_CTRL``
held another value.

=========  ====================================  =================
Reset      Domain                                Minimum low time
=========  ====================================  =================
rst_n      core and reference clock              160 ns
fe_rst_n   capture                               98 ns
reg_rst_n  register port                         8 ns
=========  ====================================  =================

At power-up the chip should start ``ref_clk``, ``fe_clk`` and ``reg_clk``, hold all three resets
low for their minimum time, and then release them in any order. The block needs no order,
because each side of every crossing waits for the other. The core leaves reset three core
clock edges after ``rst_n`` rises and the PLL has locked, and until then every core register
access completes with ``reg_err``. The host must therefore poll ``PLL_STATUS`` until ``lock``
and ``core_ready`` are both 1 before it programs the engine. The same holds after each write that
changes ``PLL_CTRL``, which resets the core while the PLL locks again.

Test mode and scan
------------------

``test_mode`` = 1 clocks the core domain from ``ref_clk`` through the bypass mux, takes every
domain's reset straight from its pin around the synchronizers and the reset stages, and opens
every clock gate. ``scan_en`` = 1 shifts. Both are static, and the chip must hold them at 0 in
functional operation.

The block has 22 chains, each in one clock domain. The lengths come from the flow's scan
stitch of the first pass.

===============  ======================  ==========  ====================
Chains           Run through             Flops each  Shift clock pin
===============  ======================  ==========  ====================
0 to 15          chain j of ``u_corrk``  1,240       ``ref_clk`` (bypass)
                 for chain 4k + j        (chain j =
                                         3 of a
                                         partition:
                                         1,241)
16, 17, 18       top core domain         838         ``ref_clk`` (bypass)
19               reference clock domain  24          ``ref_clk``
20               register port           112         ``reg_clk``
21               capture                 35          ``fe_clk``
===============  ======================  ==========  ====================

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and the three reset pins high,
and drives ``ref_clk``, ``fe_clk`` and ``reg_clk`` with the same 200 MHz clock (5 ns). Our
shift simulation drives ``scan_in`` 0.5 ns after the rising edge and samples ``scan_out`` at
4.75 ns. The kit's scan flops have only an inverted output, so a chain inverts once per flop
and its output polarity follows from its length. The longest chain needs 1,241
shift cycles, about 6.2 us at 200 MHz. ``make scan-shift-corr`` and ``make scan-shift-top``
(``scripts/scan_shift.py`` with the benches in ``tests/scan``) shift patterns through every
chain of the placed netlists and compare what comes out.

The scan ports are timed in the ``shift`` mode at 5 ns with 20 % of the period on every port
(``constraints/acq_top_shift.sdc``), each against the clock of its chain. In ``shift`` the
bypass mux output is a clock of its own, ``core_clk`` generated from ``ref_clk``: chains 0 to
18 count from the mean arrival at the core's registers, about 0.5 ns after the ``ref_clk``
pin at SS, and chain 19 from ``ref_clk``'s own registers, about 0.1 ns after it. ``rst_n`` is
held at 1 while the tester shifts, as the three reset pins are.

Partition port budgets
----------------------

The top and the partition were built separately against a budget at every partition port.
The partition's SDC holds it as port delays counted from the mean clock arrival at the
partition's own registers, and the top must meet it at all four instances.

=========  ====================  =============================================
Mode       Input (min, max)      Output (min, max)
=========  ====================  =============================================
func       0, 565 ps             -70, 376 ps, scan outputs -70, 565 ps
shift      0, 2,000 ps           -70, 3,000 ps
=========  ====================  =============================================

So a broadcast, command or scan input must arrive at a partition pin no later than 565 ps after
the clock edge reaches the partition's registers, and no earlier than that edge. ``rst_n`` and
``test_mode`` must arrive within 376 ps in ``func``. An output
changes no earlier than 70 ps after the edge and is valid 537 ps after it, which leaves the
top 376 ps to carry and capture it. A scan output is valid after 348 ps, because the top
carries it on across the die to its own ``scan_out`` pin, whose budget is 188 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.

``make port-budgets`` runs ``scripts/port_budgets.tcl`` in sta, once for each mode at SS and
FF. Each run first times the partition alone from its netlist and SPEF, as its views are
written, to get its mean clock latency from the ``clk`` pin and its port delays from its SDC.
It then times the top from its final netlist and SPEF with the partition's Liberty view, and
takes the partition's registers to be clocked at the mean of the early and late arrival at
each instance's ``clk`` pin plus that latency. For every pin of every instance it prints the
worst setup and hold margin against the budget for each port group (``bc_*``, ``cmd_*``,
``rst_n``, scan and test, ``res_*`` and ``st_*``). A pin held constant by case analysis, such
as ``scan_en`` in ``func``, or an output that the top leaves unread, is listed and not judged.
The run fails on any negative margin and on any input it cannot read. ``make ownchecks-tests``
feeds it a missing top SPEF, and the partition's input budget moved to just past and just
inside the broadcast setup margin of ``u_corr0``.

On ``signoff_8`` (``runs/signoff_8.rst``) every port of every instance meets its budget in
both modes at SS and FF. The smallest margins are at the result and status outputs at SS,
where the top's capture registers in the spine are clocked later than the partitions' mean.

=====================================  ============================================
Port group                             Worst margin
=====================================  ============================================
``res_*``, hold, ``func``              +8.0 ps (``u_corr3``, ``res_peak1[27]``, SS)
``st_*``, hold, ``func``               +9.3 ps (``u_corr3``, ``st_ref_free``, SS)
``rst_n``, setup, ``func``             +40.3 ps (``u_corr3``, SS)
=====================================  ============================================

The top times the partitions by their views, in which these outputs change much later than the
budget allows, so its ordinary repair does not see the budget. The top's third ECO round
(``flow/acq_top/eco_ports.tcl``) therefore assigns every timed port its budget's time at SS
before its hold and setup repair. A chip that reuses the partition elsewhere must hold the
budgets in the same way, since the views alone do not hold the partition to them.

Estimated models
----------------

Some figures rest on models that are estimates, and the chip team must treat them as such.

* The SRAMs (``fakeram7_256x256`` in the spine, eight ``fakeram_256x64`` in each partition and
  one for the result table) have only a typical Liberty view. Their cell delays get 10 % early
  and late derates in place of slow and fast corners, so every path through an SRAM is an
  estimate at every corner.
* The PLL's views (``views/acq_pll.lef`` and ``views/acq_pll_{ss,tt,ff}.lib``, written by
  ``views/make_pll_views.py``) carry one set of figures for every corner, 1 ns setup and hold on
  its control pins against ``ref_clk`` and 2 ns to ``lock``, and also get 10 % derates. The
  abstract is 36 x 28 um with the signal pins on its east edge on M4, the ``VDDPLL`` and ``VSS``
  rails on M4, and obstructions on M1 to M4, M6 and M7. M5 is left open for the supply straps.
* Neither the SRAMs nor the PLL have layout in this kit. Their cells in the GDS are empty, and
  the chip team must merge the real layouts of ``acq_pll``, ``fakeram7_256x256`` and
  ``fakeram_256x64`` before DRC and LVS of the chip.
* In the top's GDS the partition's via cells carry the prefix ``acq_corr_`` (for example
  ``acq_corr_VIA_VIA12``), apart from the top's own via cells of the same names, and the
  standard cells are the platform's, shared by both levels.
* The IR analysis counts each 256 x 256 SRAM as 8 mW, each 256 x 64 SRAM as 3 mW and the PLL
  as 3 mW on ``VDD_PLL``.
* The partitions enter the top's timing as Liberty views, which are abstracts of the routed
  partition at one corner each. The top's sign-off and the port budgets rest on them, while
  flat timing of both levels does not.

Views
-----

``make handoff`` builds ``build/handoff/`` from the routed results of both levels that
``make signoff`` leaves (``results/asap7/<level>/base/6_final.*``) and the partition's views in
``build/acq_corr/views``. It rebuilds nothing and fails if an input is missing. The variables
``HANDOFF_CORR_RESULTS``, ``HANDOFF_TOP_RESULTS``, ``HANDOFF_CORR_VIEWS``, ``HANDOFF_CORR_GDS``
and ``HANDOFF_TOP_GDS`` point it at a saved pass instead.

==================================  ===========================================================
File                                Content
==================================  ===========================================================
``gds/acq_corr.gds``                the partition's layout (``6_final.gds``)
``gds/acq_top.gds``                 the top with the four partitions merged, checked against
                                    the partition's own GDS by shape count on every layer
``gds/empty_cells.txt``             the cells without layout that the chip must merge
``lef/acq_corr.lef``                the partition's abstract, the one the top was built with
``lef/acq_top.lef``                 the top's abstract (``write_abstract_lef`` of its
                                    ``6_final.odb``)
``lib/acq_corr_<corner>.lib``       the partition's timing views, slow, fast and typical
``lib/acq_corr_<corner>.latency``   the mean clock latency from ``clk`` to the partition's
                                    registers at that corner, in ps, which the top's tree is
                                    balanced to (the views give only the shortest and longest
                                    tree paths)
``lib/acq_top_<corner>.lib``        the top's timing views, one corner a session
``netlist/<level>.v``               final netlists without physical cells, for timing
``netlist/<level>.pg.v``            netlists with taps, fill, decaps and supply pins for LVS
                                    (``write_verilog -include_pwr_gnd`` of ``6_final.odb``)
``spef/<level>.spef``               the flow's extraction of each level
``sdc/<level>_func.sdc``            ``constraints/<level>.sdc``
``sdc/<level>_shift.sdc``           ``constraints/<level>_shift.sdc``
``pll/``                            the PLL's LEF and Liberty views as committed
``MANIFEST``                        the commit, the result folders, and each file's sha256
==================================  ===========================================================

The timing views are written one corner per session, because with several corners loaded the
fast view gets the slow delays. The top's views read the partition's view and the PLL's view of
the same corner. The kit has one RC model for extraction, so each level has one SPEF, and it
serves SS, FF and TT alike. Sign-off does not read these files and extracts its own parasitics
from the final layout. The SDCs source the sign-off command's SDC library for
``at_mean_arrival``, which places port delays at the mean clock arrival of the level's own
registers. A chip flow without that library must replace each ``at_mean_arrival`` with the
clock and reference pin it returns. The PLL views are copied only after a check that
``views/make_pll_views.py`` still writes them byte for byte. The commit in ``MANIFEST`` ends
in ``-dirty`` when the working tree had changes.

Partition views of the 2.1 attempts
-----------------------------------

Release 2.0's partition abstract and timing views stay the ones to integrate. The partition of
the 2.1 attempts (``runs/signoff_11.rst``), which was not released, had its latency window at
164.3 ps (earliest, an SRAM), 202.8 ps (registers' mean) and 239.5 ps (latest) from ``clk`` at
SS, against about 197, 202 and 271 ps in release 2.0, so a chip flow balanced to release 2.0's
views would not fit it.

Open items
----------

``signoff/pending`` is empty. On ``signoff_8`` both levels give SIGNOFF PASS and every one of
the project's own checks passes. That run reused the stages of ``signoff_7`` whose inputs had
not changed, and the top's verdict comes from a second sign-off run on the same database after
a stale pending row was removed, so a clean ``make signoff`` at one commit is still to be run.

Top timing in ``func`` and ``shift`` at SS and FF through the partition views (setup +10.5 ps
at SS, hold +7.6 ps at FF), clock slew and port skew, slew, capacitance and port buffers,
static drop on every rail (VDD 1.61 %, VSS 1.59 % and ``VDD_PLL`` 0.65 % at the top, 0.31 %
in the partition), insertion delay (570.2 ps at SS) and skew across both levels (90.2 ps at SS,
89.5 ps at FF), flat timing of both levels, partition utilization (53.6 %), the top's channels
(11.21 um), routing, DRC, LVS and gate-level simulation of both levels and the scan chains
through both routed netlists meet their targets on ``signoff_8``. The partition's ``st_idle``
output, which nothing at the top read, has been removed.
