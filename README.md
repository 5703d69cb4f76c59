# Daffodil-DEC

Daffodil-DEC is an erasure-aware repetition-code decoder for an eight-qubit
cat-qubit controller. Each of eight identical lane partitions (`dec_lane`)
decodes one distance-17 repetition code by weighted union-find over a sliding
window of syndrome rounds, and the top (`daffodil_dec`) steers round records to
the lanes, merges their corrections and keeps the Pauli frame. It is built on
ASAP7 with OpenROAD-flow-scripts, revision A at 960 MHz and revision B at
1.0 GHz by timing ECO (SS, 0.63 V, 100 C).

![Placed die](runs/daffodil_dec_placed.png)

The placed die of release 1.0 (`build/daffodil_dec/a/final.odb` of
clean-a-2, drawn by scripts/placement_dump.tcl and scripts/layout_png.py):
two rows of four lanes, each with its three SRAMs (red) towards the spine,
the top's logic (grey) and clock buffers (green) in the 24.3 um spine and in
the channel between the middle lanes of the lower row, and the power mesh on M8 and M9 left out. The routed die,
metal M2 to M9, is runs/daffodil_dec_routed.png (scripts/gds_png.py).

**Status: release 1.0.** Both revisions are signed off at both levels, and
`signoff run --release` gives SIGNOFF PASS with `release: true` on every
level of both revisions. The figures below come from the clean run
clean-a-3 (checkout at commit `75890fc`, runs/signoff_clean_a.rst), the
third `make signoff` in the clean checkout whose first pass (clean-a-1)
rebuilt both levels from RTL on an empty build folder and whose second
(clean-a-2, commit `965a818`) rebuilt the top's finish ECO and revision B's
rounds. clean-a-3 was started as one `make signoff` and split by hand into
its revision A and revision B parts, so that they ran side by side (the
commands are in the record):

- revision A: SIGNOFF PASS at the lane (lane-a-clean-3, 28 checks passed)
  and the top (top-a-clean-3, 29 passed), both whole runs with `--record`.
- revision B at 1.0 GHz: SIGNOFF PASS at the lane (lane-b-3, 29 passed) and
  the top (top-b-3, 30 passed), with no cell changed against revision A at either
  level, since revision A's finish ECO already repaired the top to revision
  B's period.
- the own checks of both revisions (checks-clean-3, checks-b-3): flat timing
  at every mode and corner, flat insertion and skew, the port check at
  595 ps, SLVT share, IR sum, scan flush of every chain at both levels and
  the four-state runs (figures below).
- the release runs lane-a-release, top-a-release, lane-b-release (checkout
  at `5c9068b`, which differs from `75890fc` only in records and docs) and
  top-b-release (`75890fc`), all on clean-a-2's databases.

Release 1.0 rests on commit `75890fc` and the runs clean-a-3,
lane-a-release, top-a-release, lane-b-release and top-b-release. What stays
open is listed under Closed and open.

Release 1.0.1 is under way: the same design, constraints and layouts, built
and signed off by one `make signoff` from a fresh clone. The makefiles were
rebuilt for it (Building). Its clean run, clean-101, ran `make signoff` in a
fresh clone of commit `c786577` on an empty build folder with an empty HOME,
in two starts (the first stopped with a session during the top's routing,
the second went on from there), with no date edit, hand split or target
named by hand (runs/clean_101.rst). It gave SIGNOFF PASS at both levels of
both revisions (lane-a-101, top-a-101, lane-b-101, top-b-101) and every own
check passing (checks-101, checks-b-101), with every figure of the table
below equal to release 1.0's but lane-b-101's control mutants (90% against
95%, the record gives the cause), and databases equal to release 1.0's byte
for byte (the GDS up to its dates). A second `make signoff` straight after
ran no stage (11 seconds). `make release` in that clone is not finished: its
lane-release run was ended by the kernel for want of memory, since it was
started beside the own checks (the record gives the cause), and must run
again; `make handoff` has not run there yet. Release 1.0.1 is not declared
yet.

## RTL and netlist freeze

The RTL is frozen at commit `a45b60f`. No run since the trial netlist has
called for an RTL change: coverage is 99.7% of lines and 98.7% of branches
with no exclusion, and the bench catches every mutant of the top's draw. The
outlines are fixed with the freeze:

| Outline | Size | Derivation |
|---|---|---|
| Lane die | 116.992 x 116.640 um | core 114.912 x 114.48 um plus a 1.08 um ring, on the row and M4 track grid |
| Lane core | 114.912 x 114.48 um | 5,445 um2 of cells, 302 um2 of scan flops, 45 um2 of taps and 1,208 um2 of macros with keep-outs, at 53%; routed at 50.8% (lane-a-route-1) |
| Die | 505.008 x 264.060 um | four lanes at a 127.008 um pitch (10.016 um channels) and two rows about a 24.3 um spine |

The netlist of revision A is frozen at commit `965a818`, with the routed
databases of the clean run clean-a-2 (`build/dec_lane/a/final.odb` and
`build/daffodil_dec/a/final.odb`), signed off by lane-a-clean-2 and
top-a-release, and again whole by lane-a-clean-3 and top-a-clean-3 with
every own check passing (checks-clean-3). Revision B starts from them, and
its rounds changed no cell (doc/plan.rst, Floorplan).

Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from clean-a-3 (checkout at commit `75890fc`,
runs/signoff_clean_a.rst): the whole runs lane-a-clean-3, top-a-clean-3,
lane-b-3 and top-b-3, the release runs, and the own checks checks-clean-3
(revision A) and checks-b-3 (revision B). clean-a-3 ran on the databases of
clean-a-2 (commit `965a818`): the lane's layout and the top's layout up to
its finish ECO are those that clean-a-1 built from RTL on an empty folder
(commit `0f55a3f`), and the top's finish ECO and revision B's rounds are
clean-a-2's. Every sign-off figure of clean-a-3 equals clean-a-2's
(runs/signoff.csv is written again unchanged). The clean run clean-101 (commit `c786577`,
runs/clean_101.rst) gave every figure of the table again, from RTL on an
empty build folder, except lane-b-101's control mutants (90%, the record
gives the cause).

| Target | Specification | Revision A (960 MHz) | Revision B (1.0 GHz) | Runs |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | lane PASS, top PASS, whole and in the release runs | lane PASS, top PASS, whole and in the release runs | lane-a-clean-3, top-a-clean-3, lane-a-release, top-a-release; lane-b-3, top-b-3, lane-b-release, top-b-release |
| Core clock, setup | 0 ps at SS | top +48.1 ps over the die (+131.0 ps on the top's own paths); lane +181.5 ps | top +6.4 ps over the die (+89.4 ps own); lane +139.8 ps | top-a-clean-3, lane-a-clean-3; top-b-3, lane-b-3 |
| Hold, every corner | 0 ps | top +6.5 ps, lane +10.8 ps (FF) | top +6.5 ps, lane +10.8 ps (FF) | same |
| Flat timing, both levels | every mode and corner | func +48.1 ps setup (SS), +5.9 ps hold (FF); shift +4,401.1 ps, +5.9 ps | func +6.4 ps (SS), +5.9 ps hold (FF); shift +4,401.1 ps, +5.9 ps | checks-clean-3, checks-b-3 |
| Ports against the neighbours' 595 ps | no negative slack | SS setup +46.3 ps, hold +84.0 ps; FF setup +214.5 ps, hold +21.5 ps | SS setup +4.6 ps, hold +84.0 ps; FF setup +172.8 ps, hold +21.5 ps | checks-clean-3, checks-b-3 |
| Insertion delay, skew (flat) | 595 ps, 100 ps | 543.5 ps, 81.2 ps at SS; 344.2 ps, 62.9 ps at FF | the same layout: 543.5 ps, 81.2 ps at SS; 344.2 ps, 62.9 ps at FF | checks-clean-3, checks-b-3 |
| ECO changes per partition | at most 3% | finish ECO of the top: 198 of 18,539 (1.07%) | 0 at the lane (limit 1,332) and 0 at the top (limit 556) | top-a-eco-2; lane-b-3, top-b-3 |
| Throughput per lane | one round per 320 cycles | 320 cycles a round sustained, steps at most 1,240 cycles | same RTL | lane-a-clean-3 |
| Step length, latency | 1,920 and 1,960 cycles | 94 and 110 cycles in the workload | same RTL | lane-a-clean-3 |
| Cells per lane | about 26,000 (limit 52,000) | 44,905 synthesized, 44,411 placed | 44,411 | lane-a-clean-3, lane-b-3 |
| Top's own cells | about 12,000 (limit 24,000) | 16,179 synthesized, 18,545 placed | 18,545 | top-a-clean-3, top-b-3 |
| SLVT cells | at most 28% | lane 20.27%; both levels 19.31% of 373,833 | the same layout | checks-clean-3, checks-b-3 |
| Lane utilization | 53% at start | 50.8% routed | 50.8% | lane-a-clean-3 |
| Static IR drop | 3% (2% top, 1% lane) | sum 2.72%: top 1.76%, lane 0.96% | sum 2.79%: top 1.80%, lane 0.99% | checks-clean-3, checks-b-3 |
| Power (TT, workload) | - | top 134.2 mW with 8 lanes at 16.08 mW | 137.6 mW, lanes at 16.48 mW | top-a-clean-3, top-b-3 |
| Coverage | 90% lines and branches | lane 99.4% / 99.4%; top 99.7% / 98.7% | same RTL | lane-a-clean-3, coverage-1 |
| Mutants | 85% (control 70%) | lane 28 of 30 (93.3%, control 90%); top 30 of 30 | same RTL | lane-a-clean-3, function-a-4 |
| DRC, LVS | no judged violation | 0 at both levels, LVS passes | 0 at both levels, LVS passes | all four sign-off runs |
| Scan flush, four-state | every chain; bad input rejected | lane: 4 chains flush (1,123 shift cycles); die: 36 chains flush (1,367 shift cycles); four-state passes on the RTL and on both levels' synthesized and final netlists | lane and die: every chain flushes; four-state passes on both final netlists | checks-clean-3, checks-b-3 |
| Hand-off views | both revisions | `make handoff` wrote GDS, LEF, Liberty and SPEF at three corners, netlist and both modes' SDC of both levels | the same for revision B | clean-a-2 |

## Closed and open

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the integration notes
  (doc/integration.rst) and the review table (doc/design_review.rst), cases
  4 and 5 of the second review included.
- The reference model, the RTL of every unit (frozen), and the testbench at
  99% coverage and above the mutant bars at both levels, with the sustained
  throughput run at one record per 320 cycles.
- Revision A at both levels: SIGNOFF PASS whole at the lane and the top
  (lane-a-clean-3, top-a-clean-3) and in the release runs, with every own
  check passing, the port check at 595 ps and the flush of every chain among
  them (runs/signoff_clean_a.rst). The two misses of clean-a-1 are mended in
  the top's finish ECO and recorded by class in runs/top_closure_a.rst: the
  APB reset synchronizer's clock slew (two clock buffers of its own,
  eco/clock_reach.tcl) and `corr_ready`'s port setup (the link inputs
  repaired against the outside registers at 595 ps, SLVT along the short
  paths, eco/budgets.tcl and eco/path_vt.tcl).
- The netlist freeze of revision A (above).
- Revision B at 1.0 GHz: both levels SIGNOFF PASS whole (lane-b-3, top-b-3)
  and in the release runs, with no cell changed against revision A, the
  `frozen` check and equivalence passing, and every own check passing at
  1.0 ns (runs/eco_b.rst).
- The hand-off views of both revisions (`make handoff`, build/handoff/,
  built in the clean checkout after clean-a-2).
- Release 1.0 (above).
- The pending list is empty.

Open:

- Release 1.0.1 is not declared. One `make signoff` from a fresh clone now
  rebuilds and signs off both revisions (clean-101, commit `c786577`, two
  starts, runs/clean_101.rst), which up to release 1.0 (commit `29550e1`)
  it could not: revision B's rounds needed the lane's final database, which
  only the phony `lane-final` wrote; the top took the lane's views
  order-only and the SDC by date; the lane's finish copied its database at
  every make; and the revisions ran side by side only with `-j2`. What is
  left: `make release` in the clean-101 clone, whose lane-release run ran
  out of memory beside the own checks and must run again alone, and
  `make handoff` there. Release 1.0 rests on databases that three makes built
  in one folder, with the SDC's date set back by hand once and the last run
  split by hand (runs/signoff_clean_a.rst); clean-101 rebuilt the same
  databases.
- The die's scan flush runs as six simulations side by side: in clean-101,
  beside the other revision's flush, the flat timing and two release runs (a
  load of 22 to 29 on 15 cores), each run took at most 1,113 s against its
  3,600 s time-out (`SIM_TIMEOUT`). Both revisions' flushes take about
  12 GB each; beside them, the flat timing and two release runs took the
  machine's 47 GB to its end once (above).
- The top's finish ECO repairs to revision B's period where the flow's
  extraction reads it, and revision B's rounds route again only for a real
  miss (triggers at 0 ps). Revision B's worst margins are thin: +6.4 ps of
  setup over the die and +4.6 ps on `corr_ready` against the 595 ps
  registers, whose path is SLVT all through; the rest of it is the pin's
  drive and the wire to the frame tracker.
- In the ECO's own record the FF setup line reads negative (-3.7 ps at A,
  -45.3 ps at B), because the round keeps the outside registers at 595 ps at
  FF; the flat port check scales that latency and passes at FF.
- A round routes every signal net again (122 minutes on the top in
  clean-a-2). Routing only the changed nets works once the wires are no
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
- The SRAM macros have typical views only; their slow and fast timing is
  estimated (doc/integration.rst).

## Building

Tools needed on PATH: the `signoff` sign-off command, Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with numpy and pytest. Only SIGNOFF PASS from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,coverage` on the lane, the lane through placement with `lane-check`, and `signoff run --early` on the placed lane and the synthesized top |
| `make`, `make signoff` | revision A: both levels to GDS, the top's finish ECO, `signoff` whole on the lane and then the top with `--record`, and the own checks; revision B: ECO rounds on the lane and the top from revision A's final databases, their whole runs and the own checks at 1.0 ns. Both revisions go side by side where their files allow, three jobs at a time |
| `make release` | `signoff run --release` on both levels of both revisions, two runs at a time; fails unless every run passes with `release: true` |
| `make lane-eco-b`, `make top-eco-b` | revision B's ECO rounds (eco/round.tcl) on the revision A databases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and revisions in build/handoff/ |
| `make checks-sta` | flat timing, flat insertion delay and skew, SLVT share and IR sum over both levels' whole runs |
| `make four-state`, `make scan-flush` | the four-state RTL run and the shift simulation through every chain |
| `make model-test`, `make cases` | the reference model's tests, and the testbench vectors it writes |
| `make lane-final`, `make lane-views` | the lane to GDS, then its LEF and one Liberty view a corner, each in a session of its own |
| `make lane-timing TIMING_STAGE=6_final TIMING_REV=b` | the routed lane's setup at the revision B period |
| `make top-final` | the top to GDS against the lane's views |

Every stage writes its files through a rule of its own, and every file that
it reads is a prerequisite, through a stamp (scripts/stage_stamp.py). A
stamp lists the SHA-256 of each input and the stage's settings (thread count,
barred cells, margins), and is written again only when one of them changes,
so a stage runs again for a change of content and never for a file's date,
and a fresh clone on a finished build folder has nothing to run. The constraints enter the
layout stages and the ECO rounds as the flow reads them, without
`SIGNOFF_MODE` (scripts/sdc_view.tcl), so a change that only sign-off reads
restarts no layout stage. Files are copied whole through a temporary name, so
a `make signoff` that is stopped at any point and started again goes on from
the last finished stage. A simulation check that fails leaves no result file
and runs again at the next make; a timing check keeps its report, pass or
fail, until its inputs change. `make -n` cannot tell which stamps would
change, so it lists every stage of a finished build as well.

The thread counts are set in the makefiles to those that built the released
layouts: `LANE_CORES=8`, `TOP_CORES=8`, `ECO_CORES=10` and
`SIGNOFF_CORES=5`, with `SIGNOFF_JOBS=3` jobs at a time. A stage gives the
same layout only at the same thread count, and a changed count runs the stage
again. `make signoff` needs a machine of 15 cores and 47 GB. In clean-101
it ran 7 hours 48 minutes in two starts (the top's routing, started in the
first, ran again whole in the second), with at most 24.8 GB used while
nothing else ran; with two release runs beside its own checks the machine's
memory ran out once (runs/clean_101.rst). Its longest stages are the lane's
routing (55 minutes), the top's routing (81), the top's finish ECO (89) and
the top's two sign-off runs (94 side by side).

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
