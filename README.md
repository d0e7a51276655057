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

The design is **not signed off**. The partition has SIGNOFF PASS from `signoff` (one whole run,
28 checks passed). The top does not have it: every check that was run on its final layout
passes, DRC included, but its run was split into parts and so gives no verdict of its own, and
the project's own flat timing and port budget checks still fail.

The partition's ECO stage fixed the two misses of `corr_route_3` (setup -10.0 ps and one clock
pin at 92.3 ps), and setup is now +16.8 ps at SS. The stage took four starts on this build,
each of which found a fault of the stage that is now fixed (`runs/corr_route_4.rst`). Its last
start left 46 markers of the detailed router's own rules around two rerouted clock branch
nets; sign-off's routing, DRC and LVS checks find nothing there, and the stage's new last step
cleared them in a trial on that database.

At the top (`runs/top_route_5.rst`), setup and hold pass in both modes at every corner, and the
clock slew and the data slew that failed on `top_route_4` now pass: the reference-clock
registers have a buffer of their own, and the ECO times changed nets by their global-route
estimate. The skew across both levels now passes (78.8 ps at SS), because the spine is
balanced to the partition's mean register latency. The static drop is 1.62 % on VDD, 1.59 % on
VSS and 0.65 % on `VDD_PLL`, and `levels` passes on the partition's run. Open: flat hold at one
scan input and the partitions' scan output budgets. The specification's corrected split of the
scan output budgets is in the commit after these figures and needs a rebuild of both levels,
as does the clock plan's finer balance, which was tried at the clock tree stage only.

Figures come from the partition of `runs/corr_route_4.rst` (the routed partition of
`corr_route_3` through the ECO stage of commit `d54714d`) and the top of `runs/top_route_5.rst`
(flow files of commit `d54714d`, built on the partition's views after the ECO's third start;
its sign-off reads the views after the fourth, whose mean latency differs by 0.3 ps). The
partition's sign-off is one whole run (`build/signoff/acq_corr`, signoff 1.6d). The top's ran
in parts: layout and timing (`acq_top_layout6`), gate-level simulation (`acq_top_gatesim6`),
routing and LVS (`acq_top_route6`), power, IR and levels once the partition's run was in place
(`acq_top_ir6`), and DRC (`acq_top_drc6`). Sources and mutants of the top were not run again,
because the top's RTL and bench are those of `acq_top_src4`; for the same reason the top's
`goals` item on the cycle count had no figure in the layout part. A single `make signoff` from a
clean checkout has not been run. The RTL is frozen at `52a5431`, with one change since: the
partitions' unread `st_idle` output was removed (commit `29f6697`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,957 | top sign-off, size | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | setup +16.8 ps (SS), hold +7.6 ps (FF) | partition sign-off, slack | met |
| Top setup and hold, partitions by their views, `func` and `shift` | at least 0 | setup +7.3 ps (SS), hold +2.2 ps (SS) and +6.1 ps (FF); 36 of 36 items pass | top sign-off, slack (`acq_top_layout6`) | met |
| Flat timing, both levels | at least 0 | setup +7.3 ps (`func` SS); hold -15.5 ps (`func` SS) and -6.8 ps (`shift` SS) at `scan_in[18]`, +2.6 ps (`func` FF), +7.6 ps (`shift` FF) | `flat_timing.tcl` | pending |
| Insertion delay | at most 595 ps | 554.4 ps at SS, 395.8 ps at FF | `clock_tree.py` | met |
| Skew across both levels | at most 100 ps | 78.8 ps at SS, 86.6 ps at FF | `clock_tree.py` | met |
| Clocks (slew, port skew) | sign-off's limits | partition passes; top: clock slew at most 29.0 ps (TT, limit 60), every port skew item passes | sign-off, clocks | met |
| SLVT share | at most 35 % | 23.18 % | `slvt_share.tcl` on both routed levels | met |
| Partition utilization | 54 % | 53.6 % | `utilization.tcl` | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 11.21 um (PLL to `u_corr2`) | `utilization.tcl`, `check_floorplan.tcl` | met |
| Static IR drop, partition | 1 % of the 3 % | VDD 0.31 %, VSS 0.28 % | partition sign-off, ir | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD 1.62 %, VSS 1.59 %, `VDD_PLL` 0.65 % at 265.4 mW (`acq_top_ir6`); with the partition's 0.31 %, at most 1.93 % per core rail against 3 % | top sign-off, ir | met |
| Electrical (slew, capacitance, port buffers) | sign-off's limits | both levels pass | sign-off, electrical | met |
| Routing | no marker | sign-off's rule check passes at both levels; the partition's router left 46 markers of its own rules after the ECO (see above); top router: none | sign-off, routing | met |
| DRC, LVS | clean | both levels: DRC finds nothing outside the rules that stock blocks break too, LVS clean | sign-off, drc and lvs (`acq_top_drc6`, `acq_top_route6`) | met |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 % (`acq_top_src4`), partition 99.6 % and 99.4 % | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20 (`acq_top_src4`), partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` | met |
| Partition port budgets | every port of every instance within its budget | setup at the scan outputs, -79.2 ps in `func` and down to -201.3 ps in `shift`; hold at `u_corr3` `res_tag[5]` -3.4 ps; inputs pass | `make port-budgets` | pending |

Open, each with its cause in `signoff/pending` and the run records:

- Flat hold at `scan_in[18]`: -15.5 ps at SS in `func`, -6.8 ps in `shift`. The path is the
  port buffer and 44 ps of wire to the first flop of chain 18. In the flat design the port's
  input delay counts from the mean arrival over all registers, which the partitions' 19,872
  registers set 20 ps before the top's own (491 against 512 ps at SS), while sign-off's top
  timing counts from the top's registers and passes.
- Partition port budgets. The scan outputs miss setup (-79.2 ps in `func`, down to -201.3 ps
  in `shift`), because the split gave them the same share as the registered outputs although
  the top carries them on to its own `scan_out` pins, which have a budget of their own. The
  split is corrected in the specification and the partition's SDC in the next commit, which
  needs a rebuild of both levels. One result output misses its 70 ps hold by 3.4 ps (13.6 ps
  on `top_route_4`).
- The top's sign-off ran in parts. Each part passes, but a whole run, which alone gives SIGNOFF
  PASS, has not been made on this build; its `goals` item needs the bench in the same run.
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
- The whole build takes about five hours on this machine: the partition about two, its ECO
  stage up to an hour more, the top about two with its ECO, and sign-off about one and a half.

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
