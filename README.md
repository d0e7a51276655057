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

The routed top (`top_route_4`): the four partitions above and below the spine, the three
snapshot SRAMs and the result table in the spine, the PLL with its keep-out in the lower-left
corner. In red, the clock tree is drawn as straight lines from each clock driver to the buffers
and gates it drives: the trunk from the bypass mux up the west column to the spine centre, the
legs from their root south of the middle SRAM to the four partition clock pins, the delay line
and the spine's own tree. `runs/acq_top_final.png` shows the routed top and
`runs/acq_top_place.png` and `runs/acq_corr_place.png` the placed cells of each level.

## Status

The design is **not signed off**: only SIGNOFF PASS from `signoff` at every level counts, and
neither level has it. Both levels were rebuilt from an empty build folder for these figures.

The partition's sign-off fails on two items. Setup misses by 10.0 ps on one transform path,
and one register's clock pin has a 92 ps edge against 60 ps, because the tree builder left it
on a branch net. Its sequential check against the RTL (`rtl`) now passes, so the `tool:` row is
gone. The partition has no ECO stage in this build. The stage was added after it and was
tried on a copy, where it moved both registers that sat on branch nets and found no setup
violation left, but that trial was stopped before its detailed route ended.

At the top, the ECO stage now keeps the router's patches and routes only the nets that it
changes (31,408 patch shapes in the final DEF against 157 on `top_route_3`), and setup, hold,
static drop, port buffers, the routing rules and LVS pass. Open at the top: 12 `ref_clk` clock pins with a
63.4 ps edge against 60 ps, one data pin at 325.6 ps against 320 ps after the ECO's route,
and `levels`, which follows the partition. Flat timing fails on the partition's setup path and
by 1.7 ps of hold at one top scan input, and the skew across both levels is 107.7 ps at SS
against 100, with the partition register on a branch net as its earliest pin. Every miss
stands in `signoff/pending` with its figure and cause.

Figures come from the partition of `runs/corr_route_3.rst` and the top of
`runs/top_route_4.rst`, built from an empty build folder with the flow files of commit
`d63b365` (partition to GDS and its views, then the top through its ECO stage to GDS). The
next commit adds the partition's ECO stage, which these builds did not have.
The partition's sign-off is one whole run (`build/signoff/acq_corr`, signoff
1.6d). The top's ran in parts side by side on the same databases: sources and mutants
(`acq_top_src4`), layout and timing with `--record` (`acq_top_layout4`), gate-level
simulation (`acq_top_gatesim4`), routing and LVS (`acq_top_route4`) and DRC (`acq_top_drc4`).
The top's DRC had not finished when this landed, so it is not judged here.
A single `make signoff` from a clean checkout has not been run. The RTL is frozen at
`52a5431`, with one change since: the partitions' unread `st_idle` output was removed (commit
`29f6697`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,957 | top sign-off, size | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | setup -10.0 ps (SS), hold +5.1 ps | partition sign-off, slack | pending |
| Top setup and hold, partitions by their views, `func` and `shift` | at least 0 | setup +7.0 ps (SS), hold +8.7 ps (FF); 36 of 36 items pass | top sign-off, slack (`acq_top_layout4`) | met |
| Flat timing, both levels | at least 0 | `func` SS: setup -10.0 ps (partition path), hold -1.7 ps (`scan_in[18]`); `func` FF: hold +4.2 ps; `shift`: hold +5.9 ps (SS), +7.6 ps (FF) | `flat_timing.tcl` | pending |
| Insertion delay | at most 595 ps | 545.4 ps at SS, 381.8 ps at FF | `clock_tree.py` | met |
| Skew across both levels | at most 100 ps | 107.7 ps at SS, 84.0 ps at FF | `clock_tree.py` | pending |
| Clocks (slew, port skew) | sign-off's limits | partition: one pin at 92.3 ps (TT, limit 60); top: 12 `ref_clk` pins at up to 63.4 ps, 26 of 28 items pass | sign-off, clocks | pending |
| SLVT share | at most 35 % | 23.15 % | `slvt_share.tcl` on both routed levels | met |
| Partition utilization | 54 % | 53.6 % | `utilization.tcl` | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 11.21 um (PLL to `u_corr2`) | `utilization.tcl`, `check_floorplan.tcl` | met |
| Static IR drop, partition | 1 % of the 3 % | 0.31 % | partition sign-off, ir | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD 1.62 %, VSS 1.59 %, `VDD_PLL` 0.65 %; with the partition's 0.31 %, at most 1.93 % per core rail against 3 % | top sign-off, ir | met |
| Electrical (slew, capacitance, port buffers) | sign-off's limits | partition passes; top: port buffers and capacitance pass, one pin at 325.6 ps against 320 ps | sign-off, electrical | pending at the top |
| Routing | no marker | router: none at either level; sign-off's rule check passes at both levels | sign-off, routing | met |
| DRC, LVS | clean | partition clean; top LVS clean; top DRC not finished when this landed | sign-off, drc and lvs | pending at the top |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 %, partition 99.6 % and 99.4 % | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20, partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` | met |
| Partition port budgets | every port of every instance within its budget | 15 misses: setup at `scan_out[0]` (-54.0 ps `func`, -234.2 ps `shift`), hold of result and status outputs (-13.6 ps); inputs pass (35 misses down to -335.4 ps before the new split) | `make port-budgets` | pending |

Open, each with its cause in `signoff/pending` and the run records:

- Partition setup and clock slew. The build had no ECO stage, and the stage that now follows
  its route has not been run through to the end on it. Its trial moved the two registers that
  the tree builder had left on branch nets (one of them is also the earliest clock pin of the
  flat skew figure) and found no setup violation after its design repair.
- Top clock slew. A `ref_clk` branch net of 16 pins runs 174 um up the west column, and 12 of
  its pins see 63.4 ps at TT against 60 ps. The tree of the slow clocks is the tree builder's
  own and needs a shorter branch there.
- Top slew. One data pin (`place4841/Y`) reads 325.6 ps against 320 ps on the ECO's final
  route, where the ECO's design repair had worked from global-route estimates for that net.
- Flat timing. Setup is the partition's path above. Hold misses by 1.7 ps at SS from
  `scan_in[18]` to the first flop of chain 18, through the port buffer that the stitch now
  adds, in a path that sign-off's timing of the top by the partition views passes at +22.2 ps.
- Skew across both levels, 107.7 ps at SS, from the partition register on a branch net
  (437.7 ps) to the top's result head registers (545.4 ps).
- `levels` at the top follows the partition's run.
- Partition port budgets. With the split of this build the inputs pass, but every partition's
  `scan_out[0]` misses setup (-54.0 ps in `func`, -234.2 ps in `shift`), since the top carries
  chain 0 on across the die, and the result and status outputs miss their 70 ps hold by up to
  13.6 ps, which the top's repair cannot see because it times the partitions by their views.
- The second mutant draw (`--seed 2`) of the partition stays at 25 of 30 over all modules,
  under the bar, with its survivors explained in the specification. The partition testbench
  catches three more control mutants of that draw.
- The partition's clock tree stage inserted 1,878 hold buffers on this build against 290 on
  `corr_route_2`, most of them at scan inputs of the ingest registers; the cause is not traced.
- The partition is twice its planned size, because the two butterflies' multipliers and the
  16-lane ingest are larger than the plan assumed. Nothing was cut or added to change that.
- CI took 1,791 s in a copy of the repository at commit `bdcd86b` on this machine, with a
  partition build running beside it, against the 20 minutes it aims at. The partition's
  synthesis and placement (about 20 minutes) are its longest chain.
- The whole build takes about five hours on this machine: the partition about two, its ECO
  stage about half an hour more, the top about two with its ECO, and sign-off about one.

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
by side. It took 1,791 s in a copy of the repository on a busy machine, against the 20 minutes
it aims at. The partition's synthesis and placement (about 20 minutes) are its longest chain,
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
