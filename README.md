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

The routed top (`top_route_2`): the four partitions above and below the spine, the three
snapshot SRAMs and the result table in the spine, the PLL with its keep-out in the lower-left
corner. In red, the clock tree is drawn as straight lines from each clock driver to the buffers
and gates it drives: the trunk from the bypass mux up the west column to the spine centre, the
legs to the four partition clock pins, the delay line and the spine's own tree.
`runs/acq_top_place.png` and `runs/acq_corr_place.png` show the placed cells of each level.

## Status

The design is **not signed off**: only SIGNOFF PASS from `signoff` at every level counts, and
neither level has it. Both levels were rebuilt from their sources on the outlines of RTL freeze
(partition 192.24 x 127.44 um, top 453.30 x 362.64 um), both routed with no router marker, and
`signoff run` ran on both. Every remaining miss stands in `signoff/pending` with its figure and
cause. A single `make signoff` from a clean checkout has not been run: the top was built on the
partition's global-route views while the partition was still routing
(`make VIEW_STAGE=grt acq_top-final`), and sign-off and the own checks then read the routed
partition's views.

Figures come from the partition of `runs/corr_route_2.rst` and the top of
`runs/top_route_2.rst`, both built with the flow files of commit `1462c17` (later
commits add records, pictures and documents), and from their sign-off runs: the partition in
one run (`build/signoff/acq_corr`, recorded in `runs/signoff.csv`, SIGNOFF OPEN on `rtl`), the
top in four parts run side by side (sources and mutants, gate-level checks, layout and timing with `--record`, DRC
and LVS). The RTL is frozen at `52a5431`, with one change since: the partitions' unread
`st_idle` output was removed (commit `29f6697`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,957 | top sign-off, size | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | +15.5 ps, +5.9 ps | partition sign-off, slack | met |
| Top setup and hold, partitions by their views | at least 0 | -20.2 ps, -12.5 ps (FF); shift output hold -87.5 ps | top sign-off, slack | pending |
| Flat timing, both levels | at least 0 | setup -20.2 ps, hold -10.2 ps (SS, func), -12.5 ps (FF); -86.1 ps in shift | `flat_timing.tcl` | pending |
| Insertion delay | at most 595 ps | 505.4 ps at SS, 353.0 ps at FF | `clock_tree.py` | met |
| Skew across both levels | at most 100 ps | 90.2 ps at SS, 88.4 ps at FF | `clock_tree.py` | met |
| SLVT share | at most 35 % | 23.53 % | `slvt_share.tcl` on both routed levels | met |
| Partition utilization | 54 % | 53.4 % | `utilization.tcl`, partition sign-off | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 19.85 um (PLL to `u_corr2`) | `utilization.tcl` | pending |
| Static IR drop, partition | 1 % of the 3 % | 0.32 % | partition sign-off, ir | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD and `VDD_PLL` pass, VSS 2.02 % | top sign-off, ir | pending |
| Routing | no marker | none at either level | sign-off, routing | met |
| DRC, LVS | clean | partition clean; top DRC clean, top LVS one short into `u_corr2` | sign-off, drc and lvs | pending at the top |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 %, partition 99.6 % and 99.4 % (99.4 % and 99.2 % by the shared bench) | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20, partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` | met |
| Partition port budgets | every port of every instance within its budget | 13 misses at SS in `func`, worst -169.7 ps setup, -46.0 ps hold | `make port-budgets` | pending |

Open, each with its cause in `signoff/pending` and the run records:

- Top timing. Setup misses by 20 ps on the register read path (`u_regport/bus_addr[2]` to
  `u_csr/bus_rdata`). At FF, 106 snapshot SRAM data inputs miss hold by up to 12.5 ps. In shift,
  `scan_out[19]` misses its output hold by 87.5 ps and `rst_n` into the reset synchronizers by
  up to 39 ps. The flow repairs hold in `func` only, so shift-only paths were never repaired.
  An ECO stage on the routed top is the next step.
- Top clocks in shift. The reference domain's reset synchronizers are clocked about 500 ps
  before the core flops that `ref_clk` also reaches in shift, so the port skew check fails.
- Top slew. Ten pins on long repaired nets reach 362 ps against 320 ps.
- Top VSS drop 2.02 % against 2 %, down from 2.41 % with the M7 power pairs at half the M8 and
  M9 pitch.
- Top channel 19.85 um between the PLL and `u_corr2`: the outline of RTL freeze leaves a 55.86
  um west column with the partitions flush east.
- The top was built on the partition's global-route abstract, which differs from the routed
  one in 12 obstruction layers, so sign-off's macro check fails on it. That abstract left the
  partition's signal layers open, and the top's LVS finds one top net shorted into `u_corr2`.
  The next top build starts from the routed partition's views.
- The partition's sequential check against the RTL (`rtl`) leaves 239 of 5,005 registers
  unproved on the routed netlist (394 before). It passes on the synthesized and floorplan
  netlists and fails only once the scan chains are stitched, with scan enable held at 0 and the
  logic unchanged, so the row is listed as a fault of the command (`tool:`). Sign-off's `equiv`
  (routed netlist equal to the synthesized one) stands in. At the top `rtl` now passes.
- `levels` at the top is open because the partition's own run is open. A second full run of
  the partition with the pending rows brought up to date (`build/signoff/acq_corr`) ends in
  SIGNOFF OPEN: 28 checks pass and only `rtl` is open.
- The top's paths at the partition ports use more than the top's share of the port budgets
  (`make port-budgets`, described in `doc/integration.rst`), although sign-off through the
  partition views meets them. The east column's clock legs are 17 ps longer than the west's.
- The second mutant draw (`--seed 2`) of the partition stays at 25 of 30 over all modules,
  under the bar, with its survivors explained in the specification. The partition testbench
  catches three more control mutants of that draw.
- The partition is twice its planned size, because the two butterflies' multipliers and the
  16-lane ingest are larger than the plan assumed. Nothing was cut or added to change that.
- CI took 1,735 s at the last landing, against the 20 minutes it aims at.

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
by side. The last landing's CI took 1,735 s, against the 20 minutes it aims at. The partition's
synthesis and placement (about 20 minutes) are its longest chain, so it stays above that goal.

Other targets:

| Target | What it does |
|---|---|
| `make acq_corr-place`, `make acq_top-place` | place a level |
| `make acq_corr-final`, `make acq_top-final` | take a level to GDS |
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
