Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time by reading the plan against the requirements. Each row is a fault that was shown
with a concrete case, the fix taken, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Building 1,024 points from 1,025 block sums needs 49,200 samples at B = 48 and 4,100 beats at
       B = 64, so ingest read past the snapshot.
     - serious
     - Point 1,023 is X(1023) alone. Samples past the snapshot read as zero, a block size above 48
       leaves floor(49,152 / B) - 512 valid lags, windows advance by that many blocks, and ingest
       streams at most 3,072 beats.
     - Bench runs ``long_blocks`` (B = 47, 48, 49, 64: ``WINDOW_ADVANCE`` and result lags against
       the model) and ``full_snapshot`` (B = 48 on all 768 words).
   * - R2
     - A fixed halving in every stage left the reference spectrum below the rounding noise. A
       bit-level model found the true lag 0 times in 10.
     - serious
     - Block floating point: inputs shifted to full scale, a pass halves only when it could
       overflow, exponents travel with the data.
     - Model test ``tests/model`` detection study at B = 1, 2, 16 and 64 against floating point.
   * - R3
     - A code-window change needs a reference transform between hypotheses (2,640 cycles), which the
       per-hypothesis figure did not measure.
     - serious
     - The real reference is transformed as a 512-point complex transform of packed pairs and a split
       pass. The interval across a change is measured separately. Not fully fixed: with one round
       per window the mean stays above 6,500 cycles.
     - Bench run ``workload`` prints ``hypothesis_cycles`` and ``window_change_cycles`` over two
       windows of two rounds.
   * - R4
     - The product pass needed four more complex multipliers, about 9,000 cells.
     - serious
     - The product runs on the butterflies' own multipliers at two points a cycle (512 cycles).
     - Cell count at synthesis of ``acq_corr``, and ``hypothesis_cycles`` from ``workload``.
   * - R5
     - The result table had no entry format, and result 257 could overwrite an unread entry.
     - serious
     - One 64-bit word per hypothesis with compressed magnitudes and a shared exponent, a ring with a
       host read pointer, and a round starts only with four free entries.
     - Bench run ``ring`` (more hypotheses than the ring holds, slow host reader).
   * - R6
     - Banking on the low address bit halved eight of ten stages, and at B = 5 beat 4 completes words
       5 and 6 in one bank.
     - minor
     - The bank is the XOR of all word-address bits, and ingest writes through a two-word buffer.
     - Bench run ``blocks`` (B = 5, no broadcast stall), the ingest unit bench, and the search unit
       bench, which checks that every beat arrives four cycles after its read.
   * - R7
     - A reset of one side of the capture FIFO left the other side's pointer, so stale entries were
       written into the snapshot.
     - serious
     - Each side takes the other side's reset through a synchronizer and clears its pointer. A reset
       ends a capture with a status bit, and samples are dropped while the core is in reset.
     - Bench run ``resets`` (each reset alone in mid-capture, a sample in the first cycle after each).
   * - R8
     - A PLL control write during ``rst_n`` was acknowledged and lost, and two quick writes could load
       a mixed divider.
     - serious
     - Four-phase handshake into ``ref_clk``, acknowledged only once the reference side holds the
       value, and ``reg_err`` while that domain is in reset.
     - Bench run ``pll`` (writes during and right after ``rst_n``, back to back).
   * - R9
     - PLL control flops launched on the sampling edge missed the PLL's 1 ns hold by 0.93 ns.
     - serious
     - The control flops launch on the falling edge of ``ref_clk``.
     - Setup and hold at the PLL pins in the signed-off timing, SS and FF, both modes.
   * - R10
     - A window that straddles the end of the GPS week ran the chip count past the week.
     - minor
     - Chip numbers modulo the week, with the end-of-week hold and restart in the generator and model.
     - Bench run ``week_end`` and the code generator's unit test.
   * - R11
     - With each rail's bumps 50 um apart and one source point a bump, the top's drop scaled to
       about 5%, over its 2% share.
     - serious
     - Bumps alternate on a 35 um grid, each a set of sources on the M9 straps under its pad.
     - The ``ir`` check at the top with those sources, and the partition's own 1%.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With four free entries, round N starts, and round N + 1 also sees four free entries before
       round N's results are written, so eight results arrive for four entries.
     - serious
     - Four entries are reserved when a round starts. A round starts only if 256 minus the unread and
       reserved entries is at least four.
     - Bench run ``ring`` and the scheduler's unit bench.
   * - S2
     - A twiddle raises a component by up to 2.83 times, so points 128 = 24,576(1 + j) and
       640 = -24,576(1 + j) wrap after the first pass despite the halving.
     - serious
     - Inputs are normalized to at most 11,585, because the first pass never halves, a later pass
       halves whenever a component stored by the pass before exceeds 11,585, and every rounding
       saturates. The case's 24,576 is then no longer a possible input.
     - The engine's unit bench, with the same pair at 6,144 and at 11,585, against the model and
       floating point.
   * - S3
     - An 8 ns ``reg_rst_n`` pulse just after a ``ref_clk`` edge clears the PLL handshake request,
       the reference side never sees it fall, and the next write is acknowledged by the old
       acknowledge.
     - serious
     - After a reset on either side of a handshake, the request stays low until the other side has
       shown, through synchronizers, that it is idle.
     - Bench run ``pll`` and the register port's unit bench.
   * - S4
     - A 40 ns ``rst_n`` pulse between two ``fe_clk`` edges clears the read pointer while the write
       pointer is kept, so the next capture starts on stale entries.
     - serious
     - The FIFO clear is a handshake: the reset side holds its clear request until the other side
       confirms that its pointer is cleared.
     - Bench run ``resets`` and the capture unit bench.

Clock plan of release 2.1
-------------------------

The changed clock plan (the partition's SRAM taps through small buffers, scan chains by clock
leaf, and the top's spine aimed from the partition's earliest clock pin) was reviewed by one
reviewer who had only the requirements and the specification, working the earliest and latest
sink at each corner, a spine-to-partition path in each placement and the scan ports. With the
segment budgets, the earliest sink at SS is a partition SRAM at 290 + 200 - 35 = 455 ps, the
spine's mean is at 480 ps, the top's sinks run from 473 to 546 ps, and the skew comes to 91 ps.
Input setup at the far placement passes by about 115 ps, and the shift-mode scan budgets keep
more than 1,600 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The earliest spine register launches at 473 ps, 17 ps before the partition's mean. With
       30 ps of OCV and 8 ps of hold uncertainty, a short broadcast path from a pair register
       keeps +5 ps at SS and about -11 ps at FF (an estimate), against the input minimum of 0 ps.
     - serious
     - The top's third ECO round now replaces the partition views' port arcs by the budgets at
       FF as well as SS, each counted from the partition's mean at that corner, and repairs the
       misses. The budget itself stays, so the top pays for the early launch.
     - ``make port-budgets`` at both corners and modes in all four placements, and flat timing
       at FF in ``func`` (``signoff_11``).
   * - C2
     - The 70 ps output hold was derived from the skew limit. The latest top capture at the
       partition's mean plus 56 ps, with 33.8 ps of OCV and 8 ps of uncertainty, needs 97.8 ps,
       and the 70 ps plus 30 ps of wire leave about 2 ps at ``u_corr1`` and ``u_corr3``.
     - serious
     - No change of the budget. The top's capture now stands earlier against the partitions
       than with release 2.0, which adds to this margin, and the top's sign-off times the
       real paths with the partitions' views.
     - The top's sign-off hold at both corners and ``make port-budgets`` on the result and
       status outputs (``signoff_11``).
   * - C3
     - Result capture at the top moves 17 ps before the partition's mean, and with 30 ps of OCV
       a far result register keeps about 29 ps of the 376 ps output budget for its setup (an
       estimate).
     - serious
     - No change of the budget. The output maximum is timed at the top with the partitions'
       views and repaired there.
     - The top's sign-off setup and flat timing at SS from ``u_corr0`` and ``u_corr2``
       outputs (``signoff_11``).
   * - C4
     - The specification gave the partition clock pins at 265 to 300 ps on release 2.0, which
       reads as a spread between the four legs that contradicts four equal legs, and an aim at
       their mean would then add the spread to the skew.
     - serious
     - The figures are the early and late arrival of one pin under the 5 % derates (265.2 and
       300.4 ps at ``u_corr1`` on ``signoff_8``), and the specification now says so. The plan
       aims at the mean of the four pins, and the skew check reports each partition's own
       range at both corners, so a long leg would show there.
     - ``clock_tree.py`` per level at SS and FF (``signoff_11``).
   * - C5
     - The latency budget had no FF column and the aim reads only the slow window, while the
       top's earliest sinks set the window at FF.
     - serious
     - The partition now writes its window at FF too. The measured FF figures of the release
       run are given beside the budget.
     - ``clock_tree.py`` at FF (``signoff_11``).
   * - C6
     - The 41 ps routing correction was measured once, on the old partition and aim, and the
       aim leaves only 9 ps of skew margin.
     - serious
     - The release run measures the routed spine against the partitions' earliest pin again,
       and the record gives the offset.
     - ``clock_tree.py`` ranges by level and pin kind (``signoff_11``).
   * - C7
     - The OCV figures were wrong: the spine side is about 300 ps (30.5 ps of OCV), release
       2.0's sides about 310 and 330 ps (32 ps), and the unshared SRAM branch in the partition
       115 to 155 ps (6 to 8 ps).
     - minor
     - The specification's clock plan gives the corrected figures.
     - Flat timing of the engine's SRAM paths at SS and FF (``signoff_11``).
   * - C8
     - The specification gives no budget or reference for the top's ``scan_in`` pins in
       ``func``, and no minimum for ``scan_out``.
     - minor
     - Open in the specification. The top's SDC holds these budgets and the top's sign-off and
       flat timing time them.
     - Flat timing in ``func`` and ``shift`` at SS and FF from ``scan_in`` and to ``scan_out``
       (``signoff_11``).
   * - C9
     - The earliest sink is now an SRAM clock pin, and the SRAMs have only a typical view, so
       the skew rests partly on an estimate.
     - minor
     - The skew figure is marked as resting on the SRAMs' typical pin capacitance wherever an
       SRAM pin sets an end of the window.
     - The release record names the pin at each end of the window (``signoff_11``).

The changed plan ran in ``signoff_11`` and ``signoff_12`` and was not adopted, because the skew
across both levels stayed over 100 ps at SS (103.8 and 107.3 ps). Of the cases above, the
top's third ECO round found every port budget met at both corners in both runs after its
repairs (C1, C2), setup at the top and in flat timing passed (C3), each partition's own range
was reported (C4, C5, C6), and flat timing of the engine's SRAM paths and of the scan ports
passed (C7, C8). On ``signoff_12`` the project's own port-budget check passed in all 16
sessions (both modes and corners, partition and top), so C1 to C3 are covered there. It had
not ended on ``signoff_11``.
