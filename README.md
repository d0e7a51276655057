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

The routed top (`top_route_3`): the four partitions above and below the spine, the three
snapshot SRAMs and the result table in the spine, the PLL with its keep-out in the lower-left
corner. In red, the clock tree is drawn as straight lines from each clock driver to the buffers
and gates it drives: the trunk from the bypass mux up the west column to the spine centre, the
legs from their root south of the middle SRAM to the four partition clock pins, the delay line
and the spine's own tree. `runs/acq_top_final.png` shows the routed top and
`runs/acq_top_place.png` and `runs/acq_corr_place.png` the placed cells of each level.

## Status

The design is **not signed off**: only SIGNOFF PASS from `signoff` at every level counts, and
neither level has it. The partition's only open item is its sequential check against the RTL,
listed as a fault of the command (`tool:`). At the top, the new ECO stage closed timing in
every mode and corner, and clocks, slew, static drop and channels now pass, but the ECO's
detailed route left the wires without the router's patches: sign-off's DRC finds 14,305 V1
enclosure and 1,492 corner-spacing errors, its routing check the matching min-area markers,
and LVS three M2 shapes missing from the GDS. The route stage's database before the ECO has
the patches, but its timing misses by 27 ps (setup) and 14 ps (fast hold); the second pass's
top, routed by the route stage alone, was DRC-clean. One scan input has no port buffer, and `levels` is open on the partition. The
project's own checks pass except the partition port budgets. Every miss stands in
`signoff/pending` with its figure and cause.

Figures come from the partition of `runs/corr_route_2.rst` (flow files of `1462c17`) and the
top of `runs/top_route_3.rst`, built on the routed partition's final views with the flow files
of commit `c1590d0` (`make acq_top-final`: synthesis to routing, the ECO stage, the final
stage). Later commits add records, pending rows and documents only. A single `make signoff`
from a clean checkout has not been run. The partition's sign-off is its run of the last
session (`build/signoff/acq_corr`, SIGNOFF OPEN on `rtl`), on the same database; its `rtl`
check alone was run again with signoff 1.6d and is unchanged. The top's sign-off ran in parts
side by side: sources and mutants (`acq_top_src3`), layout and timing with `--record`
(`acq_top_layout3`), DRC and LVS (`acq_top_drc3`), and, after the pending rows were brought up
to date, slack, clocks, macros, electrical and ir again (`acq_top_recheck3`). The RTL is
frozen at `52a5431`, with one change since: the partitions' unread `st_idle` output was removed
(commit `29f6697`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,957 | top sign-off, size | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | +15.5 ps, +5.9 ps | partition sign-off, slack | met |
| Top setup and hold, partitions by their views, `func` and `shift` | at least 0 | setup +8.2 ps (SS), hold +5.9 ps (FF); all 36 items pass | top sign-off, slack (`acq_top_recheck3`) | met |
| Flat timing, both levels | at least 0 | setup +8.2 ps, hold +18.2 ps (SS, `func`); hold +4.6 ps (FF, `func`); hold +26.0 ps and +8.8 ps (`shift`) | `flat_timing.tcl` | met |
| Insertion delay | at most 595 ps | 510.9 ps at SS, 350.3 ps at FF | `clock_tree.py` | met |
| Skew across both levels | at most 100 ps | 85.1 ps at SS, 68.8 ps at FF | `clock_tree.py` | met |
| Clocks at the top (slew, port skew) | sign-off's limits | 28 of 28 items pass | top sign-off, clocks | met |
| SLVT share | at most 35 % | 23.45 % | `slvt_share.tcl` on both routed levels | met |
| Partition utilization | 54 % | 53.4 % | `utilization.tcl`, partition sign-off | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 11.21 um (PLL to `u_corr2`) | `utilization.tcl`, `check_floorplan.tcl` | met |
| Static IR drop, partition | 1 % of the 3 % | 0.32 % | partition sign-off, ir | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD 1.61 %, VSS 1.59 %, `VDD_PLL` 0.65 %; with the partition's 0.32 %, at most 1.93 % per core rail against 3 % | top sign-off, ir | met |
| Electrical (slew, capacitance, port buffers) | sign-off's limits | slew and capacitance pass; `scan_in[18]` has no port buffer | top sign-off, electrical | pending |
| Routing | no marker | router: none at either level; sign-off's rule check on the top: 14,291 M2 and 1,069 M3 min-area, 2,160 corner-spacing markers (no patches after the ECO's route) | sign-off, routing | pending at the top |
| DRC, LVS | clean | partition clean; top DRC: V1.M2.EN.2 14,305, M3.S.6 1,247, M2.S.6 245, V1.S.3 7, M4.S.2 2; top LVS: no short, three M2 shapes of the database missing from the GDS | sign-off, drc and lvs | pending at the top |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 %, partition 99.6 % and 99.4 % (99.4 % and 99.2 % by the shared bench) | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20, partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` | met |
| Partition port budgets | every port of every instance within its budget | 35 misses over four sessions, worst -335.4 ps (scan input, `shift`), -140.0 ps (command input, `func`), -34.5 ps hold (status output) | `make port-budgets` | pending |

Open, each with its cause in `signoff/pending` and the run records:

- Top port buffer. `scan_in[18]` drives the scan input of chain 18's first flop directly. The
  scan stitch joins each top chain to its `scan_in` port after the port buffers are placed, and
  on the earlier builds a hold buffer happened to stand there. The stitch has to place a buffer
  of its own, as it does for every `scan_out`.
- Top DRC, routing rules and LVS. After the ECO stage's detailed route the top's final DEF has
  no routing patch (157 lines with `RECT`, all in the via definitions, against 31,415 in the
  route stage's database before the ECO), although that router reported no violation. The
  missing patches give 14,305 V1 enclosure errors, 1,492 corner-spacing errors and the
  min-area markers of the routing check, and LVS misses three M2 shapes. The route stage's own
  run of the same router made them, so the next step is to route the ECO's changes through the
  route stage's script.
- The partition's sequential check against the RTL (`rtl`) leaves 239 of 5,005 registers
  unproved on the routed netlist. It passes on the synthesized and floorplan netlists and fails
  only once the scan chains are stitched, with scan enable held at 0 and the logic unchanged,
  so the row is listed as a fault of the command (`tool:`). Sign-off's `equiv` (routed netlist
  equal to the synthesized one) stands in. At the top `rtl` passes.
- `levels` at the top is open because the partition's own run is open on that row.
- Partition port budgets. The partitions' scan inputs are fed from the top's `scan_in` pins
  across the die, so with 20 % of the period on the top's pin and 20 % (`shift`) or 40 %
  (`func`) on the partition's pin the wire between has no share left; the specification's
  budgets need a split for these feed-through ports. The east partitions' command inputs miss
  by up to 140 ps in `func`, and the status and result outputs miss their 30 ps hold budget by
  up to 34.5 ps, which the top's repair cannot see, since it times the partitions by their
  views, where every path passes.
- The second mutant draw (`--seed 2`) of the partition stays at 25 of 30 over all modules,
  under the bar, with its survivors explained in the specification. The partition testbench
  catches three more control mutants of that draw.
- The partition's SRAM clock pins still arrive 30 to 60 ps after its flops; the cross-level
  skew passes with that.
- The partition is twice its planned size, because the two butterflies' multipliers and the
  16-lane ingest are larger than the plan assumed. Nothing was cut or added to change that.
- CI took 1,517 s at the last landing, against the 20 minutes it aims at.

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
by side. The last landing's CI took 1,517 s, against the 20 minutes it aims at. The partition's
synthesis and placement (about 20 minutes) are its longest chain, so it stays above that goal.

Other targets:

| Target | What it does |
|---|---|
| `make acq_corr-place`, `make acq_top-place` | place a level |
| `make acq_corr-final`, `make acq_top-final` | take a level to GDS (the top through its ECO stage) |
| `make acq_top-eco` | the top's timing ECO on its routed database (`flow/common/eco.tcl`) |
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
