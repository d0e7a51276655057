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

The routed top of the 2.1 candidate (`signoff_11`): the four partitions above and below the
spine, the three snapshot SRAMs and the result table in the spine, and the PLL in the lower-left
corner, as outlines. The clock tree is drawn as straight lines from each clock driver to the
buffers, gates and macros it drives (a line to a macro ends at its origin corner, not at its
clock pin): the trunk from the bypass mux up the west column to the spine centre, the legs to
the four partition clock pins, the delay line and the spine's own tree. SRAM branches are blue.
`runs/acq_corr_clock.png` shows the partition's tree in the same way, with its SRAM clock
buffers fed from higher taps, and `runs/acq_corr_final.png` the routed partition.
`runs/acq_top_final.png` (release 2.0) and `runs/acq_top_place.png` and
`runs/acq_corr_place.png` show the cells of each level.

## Status

**The design at commit `241c8db` is signed off** (`runs/signoff_13.rst`). It is release 2.0's
design and flow with two mends of the top's RTL: each register bridge keeps its own copy of the
fields its far end reads, so a `reg_rst_n` pulse during a `PLL_CTRL` access can no longer let
the next access reprogram the PLL, and `STATUS` shows `search_done` from the cycle in which
`searching` falls. The top bench checks both in its `pll` and `conflicts` runs. The change was
laid out by a new run of the flow, not by an ECO patch, so `eco/` holds nothing.
**The partition gives SIGNOFF PASS** (28 checks, its layout and figures are release 2.0's),
**the top gives SIGNOFF PASS** (29 checks), and every own check passes: flat timing of both
levels, insertion delay and skew across both levels, the partition port budgets in all eight
sessions, scan shift, the four-state simulation, SLVT share, utilization and channels.

This is not one clean run of one commit. On a new machine with an empty `build/`, the
partition was built at `bf99ee3`, whose partition inputs are those of `241c8db`. `make signoff
SIGNOFF_ARGS=--record` ran at `518415d` (flat timing then failed hold at SS on `scan_in[18]`), at
`fc72363` after the top's third ECO round was mended, giving the partition's sign-off and every
own check, and the top's sign-off ran alone at `241c8db`, whose only change is a waiver name in
`signoff/acq_top.toml`. No stage ran again between the last two. `runs/signoff.csv` holds the
figures of the last partition and top sign-off runs. The commits after `241c8db` change
documents and records only, so these figures hold for the current commit's design.

Release 2.0 (`7c17fe4`, `runs/signoff_9.rst`) was the signed-off design before this change.

**Release 2.1 was not reached, and the flow at the current commit is that of release 2.0**,
with the third ECO round's repair of the top's own input ports described in
`runs/signoff_13.rst`. The 2.1 candidate's flow
is that of commit `3134dac`, with the partition's clock plan
(`flow/acq_corr/clock_plan.tcl`: SRAM clock buffers fed through a BUFx4 at a higher tap, scan
chains ordered by clock leaf), its leakage stage (`flow/acq_corr/power.tcl`), the latency
window in its views, the top's spine aimed by that window, and a third ECO round that repairs
the port budgets at FF as well as SS and buffers hold endpoints left short.

| Figure (release 2.1 job) | Release 2.0 (`signoff_9`) | Best of the 2.1 attempts | From | Status |
|---|---|---|---|---|
| Partition hold buffers, tree stage + global route + ECO | 1,878 + 193 + 6 | 961 + 10 + 2 (973) | `signoff_11` | met, not released |
| Partition router markers after the ECO | 46 | 0 | `signoff_11` | met, not released |
| Partition cell area (sign-off) | 7,093.8 um2 | 7,013.6 um2 | `signoff_11` | met, not released |
| Partition power (sign-off): total; internal, switching, leakage | 54.333; 27.367, 1.703, 1.262 mW (rebuilt, see `signoff_11`) | 54.250; 27.335, 1.740, 1.175 mW | `signoff_11` | met, not released |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | `signoff_11`, `signoff_12` | met |
| Top hold buffers, tree stage + global route | 2,380 + 131 | 1,707 + 73 (`signoff_11`), 1,947 + 96 (`signoff_12`) | tree stage and global route logs | reported, below 2.0 |
| Top sign-off | SIGNOFF PASS | slack 36 of 36 and every other check pass; drc had not ended at this commit | `signoff_12` | open |
| Own checks other than skew (flat timing, port budgets, scan shift, four-state, SLVT 11.78 %, utilization, channels) | pass | pass | `signoff_12` | met |
| Skew across both levels, SS and FF | 90.2, 89.5 ps | 103.8, 73.5 ps (`signoff_11`); 107.3, 75.5 ps (`signoff_12`) | `clock_tree.py` | **not met** |
| Insertion from the PLL pin, SS | 570.2 ps | 542.5 ps | `signoff_12` | met |

Three attempts at the top's balance to the new partition missed the skew at SS: `signoff_10`
balanced the spine to the partition's mean as before (122.1 ps), `signoff_11` aimed it 25 ps
after the partition's earliest clock pin (103.8 ps) and `signoff_12` 13 ps after it
(107.3 ps). The partition's own sinks spread over 71 ps at SS, with its SRAMs first, and the
top's over 65 to 69 ps, so the two windows must overlap within about 30 ps. The legs to the
partition clock pins routed 22 ps apart on two builds with the same estimate, which is more
than that. The records are `runs/signoff_10.rst`, `runs/signoff_11.rst` and
`runs/signoff_12.rst`. `signoff_11` and `signoff_12` ran on one build in three legs
(`b620d75`, resumed at `c2a493d` and `3134dac`), not as a clean run of one commit.

The table below gives the signed-off figures, each with its run. The RTL is frozen at `52a5431`,
with two changes since: the partitions' unread `st_idle` output was removed (commit
`29f6697`), and the register port and `STATUS` mends above (commit `23710de`).

| Target | Requirement | Measured | From | Status |
|---|---|---|---|---|
| Cycles per hypothesis | at most 6,500 | 5,563 | bench run `workload`, `FIGURE hypothesis_cycles` | met |
| Cycles across a window change | recorded (review R3) | 7,068 | bench run `workload` | recorded |
| Partition cells | 26,000 planned | 52,322 | partition sign-off, size | estimate corrected |
| Top's own cells | 15,000 planned | 15,883 | top sign-off, size (`signoff_13`) | near plan |
| Partition setup and hold, SS and FF, extracted | at least 0 | setup +16.8 ps (SS), hold +7.0 ps (FF) | partition sign-off, slack (`signoff_13`, as `signoff_9`) | met |
| Top setup and hold, partitions by their views, `func` and `shift` | at least 0 | setup +11.1 ps (SS), hold +8.5 ps (FF); every item passes | top sign-off, slack (`signoff_13`) | met |
| Flat timing, both levels | at least 0 | setup +11.0 ps (`func` SS), hold +7.0 ps (`func` FF), +24.0 ps (`func` SS), +27.2 ps (`shift` SS), +7.0 ps (`shift` FF) | `flat_timing.tcl` (`signoff_13`) | met |
| Insertion delay | at most 595 ps | 556.8 ps at SS, 406.8 ps at FF | `clock_tree.py` (`signoff_13`) | met |
| Skew across both levels | at most 100 ps | 77.1 ps at SS, 96.0 ps at FF (release 2.0: 90.2 and 89.5 ps) | `clock_tree.py` (`signoff_13`) | met |
| Clocks (slew, port skew) | sign-off's limits | both levels pass; clock slew at most 25.2 ps in the partition and 30.3 ps at the top (TT, limit 60), every port skew item passes | sign-off, clocks (`signoff_13`) | met |
| SLVT share | at most 35 % | 23.13 % | `slvt_share.tcl` on both routed levels (`signoff_13`) | met |
| Partition utilization | 54 % | 53.6 % | `utilization.tcl` (`signoff_13`) | met |
| Top outline, channels | 1.25:1, at most 12 um | 1.250:1, widest 11.21 um (PLL to `u_corr2`) | `utilization.tcl`, `check_floorplan.tcl` (`signoff_13`) | met |
| Static IR drop, partition | 1 % of the 3 % | VDD 0.31 %, VSS 0.28 % | partition sign-off, ir (`signoff_13`, as `signoff_9`) | met |
| Static IR drop, top | 2 % per rail and on `VDD_PLL` | VDD 1.61 %, VSS 1.59 %, `VDD_PLL` 0.65 % at 265.4 mW; with the partition's 0.31 %, at most 1.92 % per core rail against 3 % | top sign-off, ir (`signoff_13`) | met |
| Electrical (slew, capacitance, port buffers) | sign-off's limits | both levels pass; worst slew at the top 319.9 ps at SS on `place4933/Y` (limit 320 ps), which the third ECO round's slew margin of 10 % did not reach | sign-off, electrical (`signoff_13`) | met |
| Routing | no marker | sign-off's rule check passes at both levels; the partition's router left 46 markers of its own rules after the ECO (`signoff_9`, the same partition as `signoff_13`), where sign-off's routing, DRC and LVS find nothing; top router: none | sign-off, routing | met |
| DRC, LVS | clean | both levels: DRC finds nothing outside the rules that stock blocks break too, LVS clean | sign-off, drc and lvs (`signoff_13`) | met |
| Coverage | 90 % lines and branches | top 99.2 % and 98.9 % (`signoff_13`), partition 99.6 % and 99.4 % | sign-off, coverage | met |
| Mutants | 85 % and 70 % | top 28 of 30 and 19 of 20 (`signoff_13`), partition 29 of 30 and 18 of 20 | sign-off, mutants | met |
| Gate-level simulation | bench passes | both levels, 24 of 24 (`signoff_13`) | sign-off, gatesim | met |
| Scan shift, routed netlists | every chain passes | partition 4 of 4, top 22 of 22 | `scan_shift.py --stage 6_final` (`signoff_13`) | met |
| Four-state simulation | no unknown control output after reset | both levels pass | `make xstate` (`signoff_13`) | met |
| Partition port budgets | every port of every instance within its budget | every session passes; worst hold +8.4 ps (`u_corr0` `st_ref_free`, SS `func`), worst setup +18.3 ps (`u_corr1` `cmd_block[5]`, SS `func`) | `make port-budgets` (`signoff_13`) | met |

Closed by `signoff_8`: the top's slew miss, the port budgets at SS and the doubled shapes in
the assembled GDS (`runs/signoff_8.rst`). Closed by `signoff_9`: a clean `make signoff` at one
commit that passes at both levels. Closed by `signoff_13`: the register port's fault after a
`reg_rst_n` pulse during a `PLL_CTRL` access, the `STATUS` cycle with neither `searching` nor
`search_done`, and the flat-timing hold miss at `scan_in[18]` that the new top first had.
`signoff/pending` is empty.

Open, and weaknesses found along the way:

- Two figures of `signoff_13` are close to their limits: the skew at FF is 96.0 ps against
  100 ps, with a snapshot register as its earliest pin, and the top's worst slew is 319.9 ps
  against 320 ps at `place4933/Y`.
- The third ECO round places the partitions' registers for the top's input ports by an
  estimate (each partition clock pin's early arrival plus the views' mean latency, scaled),
  12.7 ps before the register that flat timing chose on `signoff_13`. It reads the port delays
  from the flow's written SDC, and a line in another form is not lowered, which the round's
  count of ports (21) and flat timing would show.
- The `conflicts` run meets the end of a search at a fixed read offset in every core cycle with
  high probability, not with certainty: a read lands on one of two neighbouring core cycles
  depending on the core clock's phase at the start, which the bench cannot see. It relies on
  each step of `CODE_START` moving the end by one core cycle, which holds for this RTL from
  about 4,200 up. In 60 runs on the faulty RTL with varied starts, every run caught 4 to 9 bad
  reads. The `pll` run cannot see at the ports that the reference side took the cut request,
  and an illegal PLL setting shows only as the PLL model's error, which stops the run.

- The skew across both levels is the 2.1 job's open item. A further attempt needs the legs'
  routing held (fixed layers, or the spine aimed again after global route with the legs
  measured), or a partition whose SRAM clock pins stand no earlier than its earliest
  registers, which costs part of the hold-buffer gain.
- The 2.1 partition's leakage stage judges each batch against the ECO's margins, less 1 ps of
  hold, because a slower data edge raised one flop's hold time by 0.07 ps. It took the
  partition from 54.358 mW (`signoff_10`, the same partition without the stage) to 54.250 mW.
- The top's clock plan aims by the placement estimate and a routing correction measured on an
  earlier build (41 ps on `top_route_6`). On `signoff_11` the routed spine came out about 30 ps
  later than that predicted, so the aim is a measured constant, not a derived one.
- Release 2.0's third ECO round gives the partitions' ports their budgets by assigned delays
  and checks at the slow corner only, and counts port delays from the register that the tree
  stage chose as nearest the clock's mean, while sign-off chooses again on the routed design
  (on `signoff_10` this left `scan_in[18]` 2.8 ps short of hold at the top). The 2.1 flow
  (`3134dac`) repairs at both corners and reads the SDC again in that round.
- A run of the shared ECO script on the third round's edited database stopped with RSZ-0074 on
  a net that the round had not touched. The cause was not traced; the round does its own
  repair and hands its changed nets to the routing steps that both ECO scripts share
  (`flow/common/eco_route.tcl`).
- The second mutant draw (`--seed 2`) of the partition stays at 25 of 30 over all modules,
  under the bar, with its survivors explained in the specification. The partition testbench
  catches three more control mutants of that draw.
- The partition is twice its planned size, because the two butterflies' multipliers and the
  16-lane ingest are larger than the plan assumed. Nothing was cut or added to change that.
- CI aims at 20 minutes and its last run took 720 s. In clones of this repository, `.ci/run`
  took 1,728 s before the steps after placement ran side by side, and 1,359 s at `95a381b`,
  both beside other work. On a newly started machine with nothing else running, a clone at
  `d736ef0` took 816 s, of which the partition's synthesis, floorplan and placement took
  703 s. So the time of a real CI run depends on the machine it gets. No check that CI must run
  was dropped.
- A clean `make signoff` takes about 3 h 15 min on a newly started machine of this kind: the
  partition about 1 h to its views, the top about 1 h 10 min beside the partition's sign-off,
  and the top's sign-off about 1 h beside the own checks (`signoff_10`, `signoff_11`).

## Tools

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage` and the mutants at both levels, the
partition's flow through placement with its checks, the partition's views, the top's
synthesis, `signoff run --early` at both levels, the floorplan check and the bump feed point
check, side by side. The partition's synthesis and placement are its longest chain.

Other targets:

| Target | What it does |
|---|---|
| `make acq_corr-place`, `make acq_top-place` | place a level |
| `make acq_corr-final`, `make acq_top-final` | take a level to GDS through its ECO stage |
| `make acq_corr-eco`, `make acq_top-eco` | a level's timing ECO on its routed database (`flow/common/eco.tcl`) |
| `make acq_top-eco-ports` | the top's third ECO round: slew resize and repair to the partitions' port budgets (`flow/acq_top/eco_ports.tcl`) |
| `make VIEW_STAGE=final acq_corr-views` | the partition's timing views and abstract, one corner a session (`place`, `cts` or `grt` while it is not yet routed) |
| `make signoff` | every level from its sources to GDS, then `signoff run` on both levels and all own checks (hours, outside CI); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make ownchecks` | flat timing, insertion delay and skew, SLVT share, utilization and channels |
| `make SCAN_STAGE=6_final scan-shift-corr scan-shift-top` | scan shift simulation through every chain of the routed netlists (the placed ones by default) |
| `make xstate` | four-state simulation of both levels under Icarus |
| `make port-budgets` | the top's timing at every partition port of every instance against the partition's SDC |
| `make handoff` | the views for chip integration, with a manifest, in `build/handoff/` |
| `make signoff-figures` | sign-off's main figures of both levels into `runs/signoff.csv`, which the next run's record check compares |
| `make pictures` | the layout pictures |
| `make ownchecks-tests` | each own check fed a broken input, where it must fail |

The unit benches are listed in the specification under Verification. The bench cases are
regenerated with `python3 -m model.gen_cases` and `python3 -m model.gen_partition_cases`.

Build output goes to `build/`, which a clean checkout creates empty. Stages rerun when the
content of their inputs changes.
