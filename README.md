# Daffodil-DEC

Daffodil-DEC is an erasure-aware repetition-code decoder for an eight-qubit
cat-qubit controller. Each of eight identical lane partitions (`dec_lane`)
decodes one distance-17 repetition code by weighted union-find over a sliding
window of syndrome rounds, and the top (`daffodil_dec`) steers round records to
the lanes, merges their corrections and keeps the Pauli frame. It is built on
ASAP7 with OpenROAD-flow-scripts, revision A at 960 MHz and revision B at
1.0 GHz by timing ECO (SS, 0.63 V, 100 C).

![Routed lane](runs/dec_lane_routed.png)

The routed lane at `WINDOW_ROUNDS` = 8, metal layers M2 to M6, with the two
record SRAMs at the south-west and the correction RAM at the south-east (run
lane-a-route-1).

**Status: not signed off.** The lane is signed off (SIGNOFF PASS,
lane-a-route-3). The top was rebuilt with the closure fixes of
runs/top_closure_a.rst (top-a-route-3, flow of commit `7b43572` plus the
constraint and ECO settings of the next commit): after its finish ECO,
sign-off's timing groups all pass (setup +19.8 ps at SS, hold +4.5 ps,
slew, capacitance and clock slew clean), in a run limited to parasitics and
timing. Its whole run, flat timing, the port check and a clean `make signoff`
have not run on it; the earlier rebuild (top-a-route-2) passed 28 checks of
its whole run, DRC and LVS among them. Open items are in signoff/pending.

## RTL freeze

The RTL is frozen at commit `a45b60f`. No run since the trial netlist has
called for an RTL change: the routed lane has no failing endpoint at the
revision B period of 1.0 ns (+79 ps at SS, so no endpoint of revision A needs
a change for the ECO, review finding 6), coverage is 99.7% of lines and 98.7%
of branches with no exclusion, and the bench catches every mutant of the
top's draw. The outlines are fixed with the freeze:

| Outline | Size | Derivation |
|---|---|---|
| Lane die | 116.992 x 116.640 um | core 114.912 x 114.48 um plus a 1.08 um ring, on the row and M4 track grid |
| Lane core | 114.912 x 114.48 um | 5,445 um2 of cells, 302 um2 of scan flops, 45 um2 of taps and 1,208 um2 of macros with keep-outs, at 53%; routed at 50.8% (lane-a-route-1) |
| Die | 505.008 x 264.060 um | four lanes at a 127.008 um pitch (10.016 um channels) and two rows about a 24.3 um spine |

Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, revision A / B | 960 MHz / 1.0 GHz | lane: +181 ps at 1.0417 ns, +79 ps at 1.0 ns; top: +9.4 ps at 1.0417 ns; flat: -41.6 ps on 2 scan-in endpoints (SS) | lane-a-route-1, top-a-route-1, checks-sta-2 |
| Hold, every corner | 0 ps | lane: +10.8 ps (FF); top: -7.65 ps (FF, 5 endpoints) | lane-a-route-1, top-a-route-1 |
| Throughput per lane | one round per 320 cycles | 13.5 cycles per round | bench `throughput` (function-a-4) |
| Step length | at most 1,920 cycles | 94 cycles (longest in the workload) | bench `workload` |
| Latency, last record to last word | at most 1,960 cycles | 110 cycles | bench `workload` |
| Cells per lane | about 26,000 (limit 52,000) | 44,905 synthesized, 44,411 placed | lane-a-route-1 |
| Top's own cells | about 12,000 (limit 24,000) | 16,179 synthesized, 19,413 placed | top-a-route-1 |
| SLVT cells | at most 28% (25% at revision A) | 19.2% of 374,701 cells over both levels (lane 20.3%, top 0%) | checks-sta-2 |
| Lane utilization | 53% at start | 50.8% routed | lane-a-route-1 |
| Insertion delay, skew (flat) | 595 ps, 100 ps | 506.8 ps, 77.0 ps at SS; 323.1 ps, 57.7 ps at FF | checks-sta-2 |
| Static IR drop | 3% (2% top, 1% lane) | 2.72% in all: top 1.76%, lane 0.96% | checks-sta-2 (top-a-route-1, lane-a-route-2) |
| Coverage | 90% lines and branches | 99.7% / 98.7% top, 99.4% / 99.4% lane | coverage-1 |
| Mutants | 85% (control 70%) | top 30 of 30 (100% again in top-a-route-1), lane 28 of 30 | function-a-4, lane-function-a-2 |
| DRC, LVS | no judged violation | 0 at both levels; LVS passes (metal traced to pins, no device deck) | lane-a-route-2, top-a-route-1 |
| Scan flush | every chain | 4 lane chains and 36 die chains pass on the final netlists | checks-sim-2 |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the reference model and its tests; the RTL of
every unit of both levels, now frozen; the self-checking testbench, at 90%
coverage and above the mutant bars at both levels; the lane from RTL to GDS
with its scan chains, clock tree, abstract and per-corner timing views, and a
whole sign-off run in which every check passes; the project's own checks,
each seen to fail on a bad input (runs/checks_sim.rst, runs/checks_sta.rst).

Open, each listed in signoff/pending with its figure:

- The top's whole run (top-a-route-1) fails on hold at the fast corner, by
  7.65 ps on 5 endpoints, and is open on the slew of five configuration nets
  (411 ps against 320) and of the APB reset synchronizer's clock pins
  (70.5 ps against 60). An ECO on the routed top, which has not been run, is
  the next step.
- Flat timing fails: -41.6 ps of setup on two scan-in endpoints at SS, where
  the top's and the lane's port budgets add up, and the same hold miss as
  the top's run (runs/checks_sta.rst).
- The top's check `levels` read the lane's earlier run, whose verdict was
  FAIL on two pending rows since removed. The lane's run now says PASS, so a
  new whole run of the top is needed.

- The lane is 44,905 cells, 1.7 times the plan's 26,000, so the die is larger
  than the plan's 430 x 220 um. No window depth from 8 to 16 comes near
  26,000 (runs/trial_synthesis.rst).
- Three mutants of the lane's draw survive and are argued to change no
  output (runs/bench_mutants.rst); the arguments are not proofs.
- The four-state run does not catch the stream-start case of review finding
  1, since the RTL's if and case statements turn the unknown SRAM word into
  known values before any output (runs/checks_sim.rst).
- The array rows are placed in reverse order of the plan (row 0 at the far
  end), with timing met.

## Building

Tools needed on PATH: the `signoff` sign-off command, Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with numpy and pytest. Only SIGNOFF PASS from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,coverage` on the lane, the lane through placement with `lane-check`, and `signoff run --early` on the placed lane and the synthesized top |
| `make signoff` | rebuilds both levels to GDS and runs `signoff` whole on the lane, then on the top (several hours) |
| `make checks-sta` | flat timing, flat insertion delay and skew, SLVT share and IR sum over both levels' whole runs |
| `make four-state`, `make scan-flush` | the four-state RTL run and the shift simulation through every chain |
| `make model-test`, `make cases` | the reference model's tests, and the testbench vectors it writes |
| `make lane-final`, `make lane-views` | the lane to GDS, then its LEF and one Liberty view a corner |
| `make lane-timing TIMING_STAGE=6_final TIMING_REV=b` | the routed lane's setup at the revision B period |
| `make top-final` | the top to GDS against the lane's views |

A lane stage runs again when the content of its inputs changes, not their
dates (scripts/stage_stamp.py).

Results go to `build/`, which CI and a release run start empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | behavioural models of the two SRAM macros |
| tb/ | the top-level testbench |
| model/ | the Python reference model and its tests |
| tests/cases/ | testbench vectors and their generator |
| constraints/ | SDC of each level, both modes |
| flow/ | flow settings and Tcl hooks of each level |
| scripts/ | the project's own checks, floorplan check, stage stamps and layout pictures |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, review table |
| runs/ | the table of runs and their records |
