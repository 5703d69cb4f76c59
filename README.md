# Daffodil-DEC

Daffodil-DEC is an erasure-aware repetition-code decoder for an eight-qubit
cat-qubit controller. Each of eight identical lane partitions (`dec_lane`)
decodes one distance-17 repetition code by weighted union-find over a sliding
window of syndrome rounds, and the top (`daffodil_dec`) steers round records to
the lanes, merges their corrections and keeps the Pauli frame. It is built on
ASAP7 with OpenROAD-flow-scripts, revision A at 960 MHz and revision B at
1.0 GHz by timing ECO (SS, 0.63 V, 100 C).

![Routed die](runs/daffodil_dec_routed.png)

The routed die of the clean run (clean-a-1, before its finish ECO), metal
layers M2 to M9 drawn by scripts/gds_png.py: two rows of four lanes about the
spine, the power mesh on M8 and M9 over all of it.

**Status: not signed off.** The lane gives SIGNOFF PASS at both revisions
(lane-a-clean-1 at 960 MHz, lane-b-1 at 1.0 GHz with no cell changed). The
top was rebuilt from RTL by one clean `make signoff` (clean-a-1), and its
whole run (top-a-clean-1) had not ended when this commit was made: 24 checks had passed, DRC, routing and levels were still running, and `clocks` (clock slew on the APB reset synchronizer) and `crossings` (the scan inputs, listed since) had failed. Its timing passes at every mode and
corner (setup +34.3 ps, hold +6.7 ps), as does flat timing over both levels,
the flat insertion delay (542.8 ps against 595) and skew (81.4 ps against
100). The port check against the neighbours' 595 ps registers misses by
17.9 ps on `corr_ready`. Revision B's top round has not run, so the netlist
freeze and release 1.0 are not declared. Figures are from the runs named in
the table, on commit `174740c` (the clean run's checkout at its sign-off); open items are in signoff/pending.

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

Revision A figures come from one `make signoff` started on an empty build
folder at commit `0f55a3f` (run clean-a-1, runs/signoff_clean_a.rst), whose
checkout was moved forward during the run as that record says. Its lane run
is lane-a-clean-1, its top run top-a-clean-1 and its own checks
checks-clean-1. Revision B's lane run is lane-b-1 (runs/eco_b.rst).

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| Core clock | 960 MHz / 1.0 GHz | lane +181.5 ps setup; top +34.3 ps | lane +139.8 ps; top -11.0 ps on 13 endpoints before its round (not run) | lane-a-clean-1, top-a-clean-1; lane-b-1, top-b-estimate |
| Hold, every corner | 0 ps | lane +10.8 ps (FF); top +6.7 ps (FF) | lane +10.8 ps (FF) | lane-a-clean-1, top-a-clean-1, lane-b-1 |
| Flat timing, both levels | every mode and corner | func +34.3 ps setup (SS), +5.8 ps hold (FF); shift +4,398.8 ps, +5.8 ps | not run | checks-clean-1 |
| Ports against the neighbours' 595 ps | no negative slack | input setup -17.9 ps at SS on `corr_ready`; output hold +81.4 ps (SS), +20.3 ps (FF) | not run | checks-clean-1 |
| Insertion delay, skew (flat) | 595 ps, 100 ps | 542.8 ps, 81.4 ps at SS; 343.9 ps, 62.7 ps at FF | not run | checks-clean-1 |
| ECO changes per partition | at most 3% | - | lane 0 of 44,411 (0%); top not run | lane-b-1 |
| Throughput per lane | one round per 320 cycles | 320 cycles a round sustained, steps at most 1,240 cycles | same RTL | lane-a-clean-1 |
| Step length, latency | 1,920 and 1,960 cycles | 94 and 110 cycles in the workload | same RTL | lane-a-clean-1 |
| Cells per lane | about 26,000 (limit 52,000) | 44,905 synthesized, 44,411 placed | 44,411 | lane-a-clean-1, lane-b-1 |
| Top's own cells | about 12,000 (limit 24,000) | 16,179 synthesized, 18,543 in the final database | - | top-a-clean-1 |
| SLVT cells | at most 28% | lane 20.27%; both levels 19.27% of 373,831 | lane 20.27% | lane-b-1, checks-clean-1 |
| Lane utilization | 53% at start | 50.8% routed | 50.8% | lane-a-clean-1 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.96%; top `ir` passes, IR sum not run | lane 0.99% | lane-a-clean-1, lane-b-1, top-a-clean-1 |
| Coverage | 90% lines and branches | lane 99.4% / 99.4%; top 99.7% / 98.7% | same RTL | lane-a-clean-1, coverage-1 |
| Mutants | 85% (control 70%) | lane 28 of 30 (93.3%, control 90%); top 30 of 30 | same RTL | lane-a-clean-1, function-a-4 |
| DRC, LVS | no judged violation | lane 0, LVS passes; top LVS passes, DRC not ended | lane 0, LVS passes | lane-a-clean-1, lane-b-1, top-a-clean-1 |
| Scan flush, four-state | every chain; bad input rejected | lane 4 and die 36 chains flush; lane four-state runs pass, the die's not ended | lane: 4 chains and the four-state run pass on the same netlist | checks-clean-1 |

## Closed and open

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the integration notes
  (doc/integration.rst) and the review table (doc/design_review.rst), cases
  4 and 5 of the second review included.
- The reference model, the RTL of every unit (frozen), and the testbench at
  99% coverage and above the mutant bars at both levels, with the sustained
  throughput run at one record per 320 cycles.
- The lane of revision A, rebuilt from RTL by the clean run and signed off
  whole (lane-a-clean-1, SIGNOFF PASS), with the four-state runs on its
  synthesized and final netlists and the flush of its four chains passing.
- The lane of revision B: its ECO round finds nothing short of margin at
  1.0 ns, and its whole run gives SIGNOFF PASS (lane-b-1), with no cell
  changed against the 3% limit, equivalence and the frozen check passing,
  and the four-state run and scan flush passing on its netlist.
- The ECO stage: each database is extracted apart from the round's block,
  which had cost the rounds' GDS 54,497 wires and vias, and setup is mended
  by Vt swap and sizing (runs/eco_b.rst).

Open:

- The top's whole run top-a-clean-1 fails `clocks`: 101.8 ps of clock slew at
  TT on the two APB reset synchronizer flops (limit 60 ps), already in the
  flow's finished database. It also failed `crossings` on the scan inputs,
  which the configuration now lists as static, unread in `func`. Its DRC,
  routing and levels checks had not ended, so it has no verdict.
- The flat port check misses input setup by 17.9 ps at SS on `corr_ready`
  into the frame tracker (checks-clean-1). The finish ECO spent its setup
  repair on the scan feeds, which the flow times with 100 ps of lead, and
  left this path. Output hold, which missed by 40.4 ps before, passes.
- Revision B's top round (`make top-eco-b`) has not run. At 1.0 ns the top
  of the clean run misses setup by 11.0 ps on 13 endpoints of the ingress
  dispatch control and the egress (runs/eco_b.rst), well inside the 3% of
  556 cells. Revision B's top sign-off, flat checks, hand-off views and the
  release follow it.
- A round routes every signal net again (91 minutes on the top at ten
  threads). Routing only the changed nets works once the wires are no
  longer rewritten by an extraction in the round's session, but every pass
  of the router still visits the whole die (runs/eco_b.rst).
- The lane is 44,905 cells, 1.7 times the plan's 26,000, so the die is larger
  than the plan's 430 x 220 um. No window depth from 8 to 16 comes near
  26,000 (runs/trial_synthesis.rst).
- One mutant of the lane's draw survives: its equivalence proof is bounded to
  24 cycles (runs/bench_mutants.rst). Two more were proved equivalent from
  reset.
- The array rows are placed in reverse order of the plan (row 0 at the far
  end), with timing met.
- The netlist freeze of revision A is not declared, since the top has not
  yet given SIGNOFF PASS in a whole run, and release 1.0 is not made.

## Building

Tools needed on PATH: the `signoff` sign-off command, Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with numpy and pytest. Only SIGNOFF PASS from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,coverage` on the lane, the lane through placement with `lane-check`, and `signoff run --early` on the placed lane and the synthesized top |
| `make signoff` | revision A: both levels to GDS, the top's finish ECO, `signoff` whole on the lane and then the top with `--record`, and the own checks; then revision B: ECO rounds on the lane and the top, their whole runs and the own checks at 1.0 ns (several hours) |
| `make release` | `signoff run --release` on both levels of both revisions, after `make signoff` |
| `make lane-eco-b`, `make top-eco-b` | revision B's ECO rounds (eco/round.tcl) on the revision A databases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and revisions in build/handoff/ |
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
