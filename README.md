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

The routed top (`top_route_6`): the four partitions above and below the spine, the three
snapshot SRAMs and the result table in the spine, the PLL with its keep-out in the lower-left
corner. In red, the clock tree is drawn as straight lines from each clock driver to the buffers
and gates it drives: the trunk from the bypass mux up the west column to the spine centre, the
legs from their root south of the middle SRAM to the four partition clock pins, the delay line
and the spine's own tree. `runs/acq_top_final.png` shows the routed top and
`runs/acq_top_place.png` and `runs/acq_corr_place.png` the placed cells of each level.

## Status

The design is **not signed off**. The latest build (`runs/top_route_6.rst`, commit `0d97d19`,
built step by step on a rebuilt partition, not one `make signoff` from a clean checkout)
gives **SIGNOFF PASS at both levels**: the partition with 29 checks, the top with 30, DRC
included, setup +30.8 ps at SS and hold +5.4 ps at FF. Flat timing of both levels passes in
both modes at both corners, and scan shift, the four-state simulation, SLVT share,
utilization, channels and insertion delay pass. Two own checks still fail: the skew across
both levels (122.0 ps at SS against 100 ps), because the spine is clocked about 50 ps before
the partitions, and the partition port budgets' hold at FF (worst -6.9 ps).

The last clean `make signoff` is at `6d10f97` (`runs/signoff_6.rst`): partition SIGNOFF PASS,
top SIGNOFF FAIL on slack and electrical. Figures below name their run. The RTL is frozen at
`52a5431`, with one change since: the partitions' unread `st_idle` output was removed (commit
`29f6697`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,957 | top sign-off, size | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | setup +16.8 ps (SS), hold +7.0 ps (FF) | partition sign-off, slack (`signoff_6`) | met |
| Top setup and hold, partitions by their views, `func` and `shift` | at least 0 | setup +30.8 ps (SS), hold +5.4 ps (FF); every item passes | top sign-off, slack (`top_route_6`) | met |
| Flat timing, both levels | at least 0 | setup +16.8 ps (`func` SS), hold +5.4 ps (`func` FF), +24.3 ps (`func` SS), +27.2 ps (`shift` SS), +7.0 ps (`shift` FF) | `flat_timing.tcl` (`top_route_6`) | met |
| Insertion delay | at most 595 ps | 568.1 ps at SS, 416.6 ps at FF | `clock_tree.py` (`top_route_6`) | met |
| Skew across both levels | at most 100 ps | 122.0 ps at SS, 134.9 ps at FF (147.9 ps on `signoff_6`, 78.8 ps on `top_route_5`) | `clock_tree.py` (`top_route_6`) | pending |
| Clocks (slew, port skew) | sign-off's limits | partition passes; top: clock slew at most 29.0 ps (TT, limit 60), every port skew item passes | sign-off, clocks | met |
| SLVT share | at most 35 % | 23.18 % | `slvt_share.tcl` on both routed levels | met |
| Partition utilization | 54 % | 53.6 % | `utilization.tcl` | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 11.21 um (PLL to `u_corr2`) | `utilization.tcl`, `check_floorplan.tcl` | met |
| Static IR drop, partition | 1 % of the 3 % | VDD 0.31 %, VSS 0.28 % | partition sign-off, ir | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD 1.62 %, VSS 1.59 %, `VDD_PLL` 0.65 % at 265.4 mW (`acq_top_ir6`); with the partition's 0.31 %, at most 1.93 % per core rail against 3 % | top sign-off, ir | met |
| Electrical (slew, capacitance, port buffers) | sign-off's limits | both levels pass (`top_route_6`) | sign-off, electrical | met |
| Routing | no marker | sign-off's rule check passes at both levels; the partition's router left 46 markers of its own rules after the ECO (see above); top router: none | sign-off, routing | met |
| DRC, LVS | clean | both levels: DRC finds nothing outside the rules that stock blocks break too, LVS clean | sign-off, drc and lvs (`acq_top_drc6`, `acq_top_route6`) | met |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 % (`acq_top_src4`), partition 99.6 % and 99.4 % | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20 (`acq_top_src4`), partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` | met |
| Partition port budgets | every port of every instance within its budget | every setup item passes; hold at FF fails at five ports (worst -6.9 ps, `u_corr3` `scan_in[2]`, `shift`) | `make port-budgets` (`top_route_6`) | pending |

Open, each with its cause in `signoff/pending` and the run records:

- One clean `make signoff` at commit `0d97d19` or later: not run yet, so release 1.0 is not
  made. The SIGNOFF PASS lines above come from a build made step by step.
- Skew across both levels: 122.0 ps at SS. The clock plan balances the spine against the
  partitions on the placement estimate, which overstated the spine's routed delay by 65 ps and
  the legs' by 24 ps. Balancing on parasitics closer to the routed ones is the next attempt.
- Partition port budgets: hold at FF at five ports (worst -6.9 ps), from the same offset.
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
- The whole `make signoff` took 5 h 47 min on the earlier machine. On the present one the
  partition took 56 minutes to its final views and the top 43 minutes from synthesis.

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
