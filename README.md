# Quilting-ACQ

Quilting-ACQ is the direct long-code acquisition engine of a GNSS baseband SoC, in ASAP7 at
1.0625 GHz. It captures a 2.4 ms snapshot of 2-bit I/Q samples into three 256x256 SRAMs,
generates GPS P-code from any chip of the week or BeiDou B3I, folds it into overlap-averaged
reference blocks, and broadcasts the snapshot to four hardened correlator partitions. Each
partition wipes off one Doppler bin, sums the samples into 1,024 block points, runs a
memory-based 1,024-point transform, conjugate product and inverse in block floating point, and
keeps the two largest peaks. Results go to a 256-entry ring that the host reads over a
request-and-acknowledge register port. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

![Placed top level with its clock tree](runs/acq_top_clock.png)

The routed top (`top_route_5`): the four partitions above and below the spine, the three
snapshot SRAMs and the result table in the spine, the PLL with its keep-out in the lower-left
corner. In red, the clock tree is drawn as straight lines from each clock driver to the buffers
and gates it drives: the trunk from the bypass mux up the west column to the spine centre, the
legs from their root south of the middle SRAM to the four partition clock pins, the delay line
and the spine's own tree. `runs/acq_top_final.png` shows the routed top and
`runs/acq_top_place.png` and `runs/acq_corr_place.png` the placed cells of each level.

## Status

The design is **not signed off**. One `make signoff` from a clean checkout at `6d10f97`
(`runs/signoff_6.rst`) gave the partition SIGNOFF PASS (28 checks passed, the partition's
figures below come from that run). The top's sign-off in the same run gives SIGNOFF FAIL, with 27
checks passed, DRC included, and two failed by a few picoseconds: setup -5.5 ps at SS in `u_results` and hold -1.6 ps at FF at one SRAM data
input, both left by its ECO stage, and the slew of two repair buffers (327.9 ps against 320).
The run took 5 h 47 min. Of the own checks, flat timing
shows the same two paths, the skew across both levels fails (147.9 ps at SS, 102 broadcast
registers of the spine arrive about 90 ps early), and the partition port budgets fail hold at
FF at broadcast and command inputs (worst -22.4 ps). The flat hold miss at `scan_in[18]` and
the scan output setup misses of the earlier build are gone. Scan shift, the four-state
simulation, SLVT share, utilization, channels and insertion delay pass.

The rows of the table that name `top_route_5` or `acq_top_*6` come from the earlier top build
(flow files of commit `d54714d`), on which every part of the top's sign-off passed when it was
run in parts. The RTL is frozen at `52a5431`, with one change since: the partitions' unread
`st_idle` output was removed (commit `29f6697`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,957 | top sign-off, size | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | setup +16.8 ps (SS), hold +7.0 ps (FF) | partition sign-off, slack (`signoff_6`) | met |
| Top setup and hold, partitions by their views, `func` and `shift` | at least 0 | setup -5.5 ps (SS), hold -1.6 ps (FF); 33 of 36 items pass | top sign-off, slack (`signoff_6`) | pending |
| Flat timing, both levels | at least 0 | setup -5.5 ps (`func` SS), hold -1.6 ps (`func` FF); hold +24.3 ps (`func` SS), +27.2 ps (`shift` SS), +7.0 ps (`shift` FF) | `flat_timing.tcl` (`signoff_6`) | pending |
| Insertion delay | at most 595 ps | 574.7 ps at SS, 421.7 ps at FF | `clock_tree.py` (`signoff_6`) | met |
| Skew across both levels | at most 100 ps | 147.9 ps at SS, 140.0 ps at FF (78.8 ps and 86.6 ps on `top_route_5`) | `clock_tree.py` (`signoff_6`) | pending |
| Clocks (slew, port skew) | sign-off's limits | partition passes; top: clock slew at most 29.0 ps (TT, limit 60), every port skew item passes | sign-off, clocks | met |
| SLVT share | at most 35 % | 23.18 % | `slvt_share.tcl` on both routed levels | met |
| Partition utilization | 54 % | 53.6 % | `utilization.tcl` | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 11.21 um (PLL to `u_corr2`) | `utilization.tcl`, `check_floorplan.tcl` | met |
| Static IR drop, partition | 1 % of the 3 % | VDD 0.31 %, VSS 0.28 % | partition sign-off, ir | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD 1.62 %, VSS 1.59 %, `VDD_PLL` 0.65 % at 265.4 mW (`acq_top_ir6`); with the partition's 0.31 %, at most 1.93 % per core rail against 3 % | top sign-off, ir | met |
| Electrical (slew, capacitance, port buffers) | sign-off's limits | partition passes; top: two repair buffers at 327.9 and 320.9 ps against 320 ps at SS (`signoff_6`) | sign-off, electrical | pending |
| Routing | no marker | sign-off's rule check passes at both levels; the partition's router left 46 markers of its own rules after the ECO (see above); top router: none | sign-off, routing | met |
| DRC, LVS | clean | both levels: DRC finds nothing outside the rules that stock blocks break too, LVS clean | sign-off, drc and lvs (`acq_top_drc6`, `acq_top_route6`) | met |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 % (`acq_top_src4`), partition 99.6 % and 99.4 % | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20 (`acq_top_src4`), partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` | met |
| Partition port budgets | every port of every instance within its budget | every setup item passes; hold at FF fails at broadcast and command inputs (worst -22.4 ps, `u_corr2` `bc_data[49]`, `shift`) and at `u_corr3` `scan_in[2]` (-16.0 ps) | `make port-budgets` (`signoff_6`) | pending |

Open, each with its cause in `signoff/pending` and the run records:

- The top's slack after its ECO stage: setup -5.5 ps at SS (`u_results/take[0]` to
  `u_results/shift[1]`, 3 endpoints) and hold -1.6 ps at FF (`u_snapshot/word_shift[254]` to
  the SRAM's `wd_in[254]`). The stage began at +2.2 ps and -12.9 ps and inserted 158 hold
  buffers. Flat timing shows the same two paths.
- Two repair buffers of the top (`place4900`, `place4896`) drive 327.9 and 320.9 ps of slew
  against 320 ps at SS.
- Skew across both levels: 147.9 ps at SS. 102 broadcast registers of `u_snapshot` hang on
  `clock_branch_10` and arrive about 90 ps before the rest; not traced yet.
- Partition port budgets: hold at FF at broadcast and command inputs (worst -22.4 ps) and at
  `u_corr3` `scan_in[2]`, since the spine now clocks 6.7 ps before the partitions.
- The second mutant draw (`--seed 2`) of the partition stays at 25 of 30 over all modules,
  under the bar, with its survivors explained in the specification. The partition testbench
  catches three more control mutants of that draw.
- The partition's clock tree stage inserted 1,878 hold buffers on `corr_route_3` against 290
  on `corr_route_2`, most of them at scan inputs of the ingest registers. The port budgets
  changed between the two builds (inputs may change at 0 ps and outputs must hold 70 ps); the
  count has not been traced further.
- The partition is twice its planned size, because the two butterflies' multipliers and the
  16-lane ingest are larger than the plan assumed. Nothing was cut or added to change that.
- CI took 1,771 s in a copy of the repository at commit `ca7a33b` on this machine, on its own,
  against the 20 minutes it aims at. The partition's
  synthesis and placement (about 20 minutes) are its longest chain.
- The whole `make signoff` takes about six and a half hours on this machine: the partition
  about three with its ECO stage (14 threads), the top about two and a quarter beside the
  partition's sign-off, and the top's sign-off about one and a quarter beside the own checks.

## Tools

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and the mutants at both levels, the partition's
flow through placement with its checks, the partition's views, the top's synthesis,
`signoff run --early` at both levels, the floorplan check and the bump feed point check, side
by side. It took 1,771 s in a copy of the repository at commit `ca7a33b`, against the 20
minutes it aims at. The partition's synthesis and placement (about 20 minutes) are its longest chain,
so it stays above that goal.

Other targets:

| Target | What it does |
|---|---|
| `make acq_corr-place`, `make acq_top-place` | place a level |
| `make acq_corr-final`, `make acq_top-final` | take a level to GDS through its ECO stage |
| `make acq_corr-eco`, `make acq_top-eco` | a level's timing ECO on its routed database (`flow/common/eco.tcl`) |
| `make VIEW_STAGE=final acq_corr-views` | the partition's timing views and abstract, one corner a session (`place`, `cts` or `grt` while it is not yet routed) |
| `make signoff` | every level from its sources to GDS, then `signoff run` on both levels and all own checks (hours, outside CI) |
| `make ownchecks` | flat timing, insertion delay and skew, SLVT share, utilization and channels |
| `make SCAN_STAGE=6_final scan-shift-corr scan-shift-top` | scan shift simulation through every chain of the routed netlists (the placed ones by default) |
| `make xstate` | four-state simulation of both levels under Icarus |
| `make port-budgets` | the top's timing at every partition port of every instance against the partition's SDC |
| `make handoff` | the views for chip integration, with a manifest, in `build/handoff/` |
| `make pictures` | the layout pictures |
| `make ownchecks-tests` | each own check fed a broken input, where it must fail |

The unit benches are listed in the specification under Verification. The bench cases are
regenerated with `python3 -m model.gen_cases` and `python3 -m model.gen_partition_cases`.

Build output goes to `build/`, which a clean checkout creates empty. Stages rerun when the
content of their inputs changes.
