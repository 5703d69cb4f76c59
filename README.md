# Daffodil-DEC

Daffodil-DEC is an erasure-aware repetition-code decoder for an eight-qubit
cat-qubit controller. Each of eight identical lane partitions (`dec_lane`)
decodes one distance-17 repetition code by weighted union-find over a sliding
window of syndrome rounds, and the top (`daffodil_dec`) steers round records to
the lanes, merges their corrections and keeps the Pauli frame. It is built on
ASAP7 with OpenROAD-flow-scripts, revision A at 960 MHz and revision B at
1.0 GHz by timing ECO (SS, 0.63 V, 100 C).

![Placed lane](runs/dec_lane_placed.png)

The placed lane at `WINDOW_ROUNDS` = 8: node-array flops in blue, record and
correction SRAMs in red (run lane-a-place-w8).

**Status: not signed off.** The design is at the trial netlist: every unit
exists at full size, the testbench runs on the RTL, the lane is placed on its
floorplan and the top is synthesized and floorplanned. No level has a clock
tree, routing or GDS yet. Each figure below names its run (runs/index.rst).
The bench and mutants figures come from commit `0597e6f` and the placed lane's
timing from commit `1c9b910`. The lane picture is of the first placed run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, revision A / B | 960 MHz / 1.0 GHz | lane placed: +61 ps at 1.0 ns, ideal clock | lane-a-place-w8-2 |
| Throughput per lane | one round per 320 cycles | 13.5 cycles per round | bench `throughput` (function-a-1) |
| Step length | at most 1,920 cycles | 94 cycles (longest in the workload) | bench `workload` |
| Latency, last record to last word | at most 1,960 cycles | 110 cycles | bench `workload` |
| Cells per lane | about 26,000 (limit 52,000) | 44,834 at W = 8 | trial_synthesis |
| Top's own cells | about 12,000 (limit 24,000) | about 16,200 after mapping | top-a-floorplan-w8 |
| SLVT cells | at most 28% (25% at revision A) | 0% in the placed lane | lane-a-place-w8 |
| Lane utilization | 53% at start | 53.3% floorplan, 52.2% placed | lane-a-place-w8 |
| Insertion delay, skew | 595 ps, 100 ps | not reached (no clock tree) | |
| Static IR drop | 3% (2% top, 1% lane) | not reached | |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the reference model and its tests; the RTL of
every unit of both levels; the self-checking testbench with twelve runs; the
constraints of both levels by mode; the lane's flow through placement with its
scan chains and floorplan check; the top's synthesis and floorplan; the window
depth, set to 8 from counted cells (runs/trial_synthesis.rst).

Open, each listed in signoff/pending where the sign-off tool judges it:

- No level has a clock tree, routing, GDS, parasitics or a whole sign-off run,
  so timing, power, IR drop, DRC and LVS are not judged.
- Even at W = 8 the lane is 44,834 cells, 1.7 times the plan's 26,000, so the
  die is larger than the plan's 430 x 220 um. No window depth from 8 to 16
  comes near 26,000 (counts in runs/trial_synthesis.rst).
- The array rows are placed in reverse order of the plan (row 0 at the far
  end), with timing met.
- The lane's slack at placement fell from +108 ps to +61 ps between two runs,
  not yet traced (runs/lane_placement_w8.rst).
- Four mutants survive the bench (runs/bench_mutants.rst) and have no better
  test yet.
- Coverage, gate-level simulation, equivalence and the project's own flat
  timing, insertion delay, IR sum and scan flush scripts are not written or
  not run yet.

## Building

Tools needed on PATH: the `signoff` sign-off command, Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with numpy and pytest. Only SIGNOFF PASS from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants` on the top and `lock,design` on the lane, the lane through placement with `lane-check`, and `signoff run --early` on the placed lane and the synthesized top |
| `make model-test` | the reference model's tests |
| `make cases` | writes the testbench vectors in tests/cases/ from the model |
| `make lane-place`, `make lane-check`, `make lane-abstract` | the lane through placement, its floorplan and scan check, its LEF |
| `make top-synth`, `make top-floorplan` | the top with the lanes as black boxes |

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
| scripts/ | floorplan check and layout pictures |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, review table |
| runs/ | the table of runs and their records |
