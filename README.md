# Daffodil-DEC

Daffodil-DEC is an erasure-aware repetition-code decoder for an eight-qubit
cat-qubit controller. Each of eight identical lane partitions (`dec_lane`)
decodes one distance-17 repetition code by weighted union-find over a sliding
window of syndrome rounds, and the top (`daffodil_dec`) steers round records to
the lanes, merges their corrections and keeps the Pauli frame. It is built on
ASAP7 with OpenROAD-flow-scripts, revision A at 960 MHz and revision B at
1.0 GHz by timing ECO (SS, 0.63 V, 100 C).

![Placed die](runs/daffodil_dec_placed.png)

The placed die of relay-1 (`build/daffodil_dec/a/final.odb`, drawn by
scripts/placement_dump.tcl and scripts/layout_png.py): two rows of four
lanes, each with its three SRAMs (red) towards the spine, the top's logic
(grey) and clock buffers (green) in the 24.3 um spine and in the channel
between the middle lanes of the lower row, and the power mesh on M8 and M9
left out. The routed die, metal M2 to M9, is runs/daffodil_dec_routed.png
(scripts/gds_png.py, from the same run's GDS).

**Status: release 1.1, both revisions signed off with the release bars on
the RTL with the APB reset register.** Release 1.0 (commit `75890fc`) was
signed off on an RTL in which
an `apb_rst_n` fall at the `apb_clk` edge that starts a transfer could make
the core perform a write that nobody issued. The RTL is mended (commit
`d0d91c5`: one plain `apb_clk` register, `u_apb_reset_relay`, after the APB
reset synchronizer, runs/apb_reset_relay.rst), and one `make signoff` in a
fresh clone, on an empty build folder with an empty HOME, rebuilt both levels
of both revisions from it (run relay-1, at commit `b26d09e`, whose files
that any stage reads equal those of the clone):

- revision A: SIGNOFF PASS at the lane (lane-a-relay, 28 checks passed) and
  the top (top-a-relay, 29 passed), whole runs with `--record`;
- revision B at 1.0 GHz: SIGNOFF PASS at the lane (lane-b-relay, 29 passed)
  and the top (top-b-relay, 30 passed), with no cell changed
  against revision A at either level;
- every own check of both revisions (checks-relay, checks-b-relay): flat
  timing at every mode and corner, flat insertion and skew, the port check
  at 595 ps, SLVT share, IR sum, the scan flush of every chain at both
  levels, the four-state runs and the reset-path check.

Commit `ae4fcdc` then added the better tests for two survivors of the top's
mutant draw (testbench and vectors only). Run relay-2 (runs/release_11.rst),
in a fresh clone of commit `3ea363d` on relay-1's build folder, ran no layout
stage and judged relay-1's databases with those tests:

- release 1.1: `make release-runs` passed, with SIGNOFF PASS and release
  true at the lane and the top of both revisions (lane-a-rel11 29 passed,
  top-a-rel11 30, lane-b-rel11 30, top-b-rel11 31);
- `make signoff`: the four whole runs with `--record` (lane-a-relay-2,
  top-a-relay-2, lane-b-relay-2, top-b-relay-2) and every own check of both
  revisions passed again, and a second `make signoff` ran no stage in 11
  seconds.

Every figure below comes from relay-1, and relay-2 gave each again on the
same databases, except the mutant figures, which come from relay-2. `make handoff` built both
revisions' views from the same databases. The files that any stage reads are
the same at `3ea363d` and at the commit that landed relay-2's record. What
stays open is listed under Closed and open.

## RTL and netlist freeze

The RTL was frozen at commit `a45b60f` and changed once since, at commit
`d0d91c5`, for the APB reset fault (runs/apb_reset_relay.rst): one register
added in the top, none in the lane. The project's reset-path check fails on
the RTL before that commit. The outlines are fixed with the freeze:

| Outline | Size | Derivation |
|---|---|---|
| Lane die | 116.992 x 116.640 um | core 114.912 x 114.48 um plus a 1.08 um ring, on the row and M4 track grid |
| Lane core | 114.912 x 114.48 um | 5,445 um2 of cells, 302 um2 of scan flops, 45 um2 of taps and 1,208 um2 of macros with keep-outs, at 53%; routed at 50.8% (lane-a-route-1) |
| Die | 505.008 x 264.060 um | four lanes at a 127.008 um pitch (10.016 um channels) and two rows about a 24.3 um spine |

The netlist of revision A is frozen at commit `b26d09e`, with the routed
databases of relay-1 (`build/dec_lane/a/final.odb` and
`build/daffodil_dec/a/final.odb`), signed off whole by lane-a-relay and
top-a-relay with every own check passing (checks-relay). Revision B starts
from them, and its rounds changed no cell.

Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from relay-1 (commit `b26d09e`, runs/apb_reset_relay.rst): the
whole runs lane-a-relay, top-a-relay, lane-b-relay and top-b-relay, and the
own checks checks-relay (revision A) and checks-b-relay (revision B). The
lane's figures equal release 1.0's; the top's come from its new layout.
relay-2 (commit `3ea363d`, runs/release_11.rst) gave every one of them again
on the same databases, and the mutant figures come from it.

| Target | Specification | Revision A (960 MHz) | Revision B (1.0 GHz) | Runs |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | lane PASS (28 passed), top PASS (29 passed), whole; with the release bars lane 29, top 30 passed | lane PASS (29 passed), top PASS (30 passed), whole; with the release bars lane 30, top 31 passed | lane-a-relay, top-a-relay, lane-b-relay, top-b-relay; relay-2's lane-a-rel11, top-a-rel11, lane-b-rel11, top-b-rel11 |
| Core clock, setup | 0 ps at SS | top +59.3 ps over the die; lane +181.5 ps | top +17.6 ps over the die; lane +139.8 ps | top-a-relay, lane-a-relay; top-b-relay, lane-b-relay |
| Hold, every corner | 0 ps | top +2.0 ps, lane +10.8 ps (FF) | top +2.0 ps, lane +10.8 ps (FF) | same |
| Flat timing, both levels | every mode and corner | func +59.3 ps setup (SS), +2.0 ps hold (FF); shift +4,371.2 ps, +2.0 ps | func +17.6 ps (SS), +2.0 ps hold (FF); shift +4,371.2 ps, +2.0 ps | checks-relay, checks-b-relay |
| Ports against the neighbours' 595 ps | no negative slack | SS setup +46.6 ps, hold +86.1 ps; FF setup +206.8 ps, hold +16.9 ps | SS setup +4.9 ps, hold +86.1 ps; FF setup +165.2 ps, hold +16.9 ps | checks-relay, checks-b-relay |
| Insertion delay, skew (flat) | 595 ps, 100 ps | 542.3 ps, 79.0 ps at SS; 344.9 ps, 60.9 ps at FF | the same layout | checks-relay, checks-b-relay |
| ECO changes per partition | at most 3% | finish ECO of the top: 183 of 18,496 (0.99%) | 0 at the lane (limit 1,332) and 0 at the top (limit 555) | relay-1; lane-b-relay, top-b-relay |
| Throughput per lane | one round per 320 cycles | 320 cycles a round sustained, steps at most 1,240 cycles | same RTL | lane-a-relay |
| Step length, latency | 1,920 and 1,960 cycles | 94 and 110 cycles in the workload | same RTL | lane-a-relay |
| Cells per lane | about 26,000 (limit 52,000) | 44,905 synthesized, 44,411 placed | 44,411 | lane-a-relay, lane-b-relay |
| Top's own cells | about 12,000 (limit 24,000) | 16,191 synthesized, 18,512 placed | 18,512 | top-a-relay, top-b-relay |
| SLVT cells | at most 28% | both levels 19.31% of 373,800 | the same layout | checks-relay, checks-b-relay |
| Lane utilization | 53% at start | 50.8% routed | 50.8% | lane-a-relay |
| Static IR drop | 3% (2% top, 1% lane) | sum 2.72%: top 1.76%, lane 0.96% | sum 2.79%: top 1.80%, lane 0.99% | checks-relay, checks-b-relay |
| Power (TT, workload) | - | top 134.3 mW with 8 lanes at 16.08 mW | 137.7 mW, lanes at 16.48 mW | top-a-relay, top-b-relay |
| Coverage | 90% lines and branches | lane 99.4% / 99.4%; top 99.7% / 98.7% | same RTL | lane-a-relay, top-a-relay |
| Mutants | 85% (control 70%) | lane 28 of 30 (93.3%, control 90%); top 30 of 30 (100%, control 95%) | lane 28 of 30 (control 95%); top the same as A | relay-2: every whole and release run |
| DRC, LVS | no judged violation | 0 at both levels, LVS passes | 0 at both levels, LVS passes | all four sign-off runs |
| Scan flush, four-state | every chain; bad input rejected | lane: 4 chains flush (1,123 shift cycles); die: 36 chains of 60 to 1,279 flops flush (1,367 shift cycles); four-state passes on the RTL and on both levels' synthesized and final netlists | lane and die: every chain flushes; four-state passes on both final netlists | checks-relay, checks-b-relay |
| Reset paths | every register reset on its own clock | 0 faults, 2 retiming registers | same RTL | checks-relay, `make ci` |
| Hand-off views | both revisions | `make handoff` wrote GDS, LEF, Liberty and SPEF at three corners, netlist and both modes' SDC of both levels from relay-1's databases | the same for revision B | relay-1 |

The top's hold margin is thinner than release 1.0's (+2.0 ps against +6.5 ps
at FF, on a path that the flow's own timing read at +2.0 ps after the finish
ECO) and its setup margins wider (+59.3 and +17.6 ps against +48.1 and
+6.4 ps).

## Closed and open

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the integration notes
  (doc/integration.rst) and the review table (doc/design_review.rst), cases
  4 and 5 of the second review included. The interface specification states
  the reset edges at the ports, the wait states of every transfer and the
  port-side order of a register write and a record, and the testbench checks
  each.
- The reference model, the RTL of every unit, and the testbench at 99%
  coverage and above the mutant bars at both levels, with the sustained
  throughput run at one record per 320 cycles.
- The APB reset fault: the APB registers take `apb_rst_n` through
  `u_apb_reset_relay` on an `apb_clk` edge, and scripts/reset_paths.py holds
  every register to a reset retimed by its own clock (in CI and among the own
  checks). `make signoff` ends with an error naming each run whose verdict is
  not SIGNOFF PASS, and `make -k` still runs the other levels and the own
  checks (runs/apb_reset_relay.rst).
- Revision A at both levels on the mended RTL: SIGNOFF PASS whole at the lane
  and the top (lane-a-relay, top-a-relay), with every own check passing.
- Revision B at 1.0 GHz on the mended RTL: both levels SIGNOFF PASS whole
  (lane-b-relay, top-b-relay), with no cell changed against revision A, the
  `frozen` check and equivalence passing, and every own check passing at
  1.0 ns.
- The hand-off views of both revisions from relay-1's databases (`make
  handoff`, build/handoff/).
- Release 1.1 (relay-2, runs/release_11.rst): `make release-runs` passed on
  both levels of both revisions, on relay-1's databases with the testbench of
  `ae4fcdc`, which catches 30 of 30 of the top's mutant draw in every run.
- Release 1.0 (commit `75890fc`, runs/signoff_clean_a.rst), on the RTL
  before the APB reset fix, superseded by release 1.1.
- Survivor 95 of the top's control draw is equivalent to the RTL at the
  lane's ports in the functional mode: a formal equivalence run proved it
  unbounded from reset (equiv-95-1, `make mutant-equiv`,
  runs/bench_mutants.rst). The signoff tool still counts it as a survivor
  (control 95%).
- The pending list is empty.

Open:

- Survivor 95 of the top's control draw has no test that catches it, and
  its equivalence is not proved with `test_mode` free (that run was
  undecided after 3,070 s), since with the clock gates open the mutant loads
  again during COMMIT.
- The testbench's check of an error transfer's wait states allows more
  than one when the transfer starts within 40 ns of the fall of `rst_n`,
  which covers the interface specification's count from the port (three
  `apb_clk` cycles before the setup phase), but its comment still speaks of
  the core reset arriving while the transfer waits. The comment is left
  as it is, since any testbench change runs every sign-off run again.
- A probe without the `!acknowledge_sync` term of `start` in `apb_regs`
  passed the APB reset and register tests, since the core acknowledges
  within one `apb_clk` period at these clocks. No test covers that guard.
- Release 1.1 rests on relay-1's databases judged in relay-2, not on one
  `make signoff` and `make release` from an empty build folder at one
  commit: relay-1 built them at `b26d09e`, and only the testbench and
  vectors changed before relay-2. Release 1.0.1 (runs/clean_101.rst) was
  not declared.
- Thin margins: revision B's port setup on the links is +4.9 ps (`rec_data`
  into the record classification) and +5.6 ps (`corr_ready`) against the
  595 ps registers, and the top's hold +2.0 ps at FF at both revisions. The
  finish ECO repairs to revision B's period where the flow's extraction reads
  it, and revision B's rounds route again only for a real miss (triggers at
  0 ps).
- In the ECO's own record the FF setup line reads negative (-9.8 ps after
  relay-1's finish ECO), because the round keeps the outside registers at
  595 ps at FF; the flat port check scales that latency and passes at FF.
- A round routes every signal net again (the finish ECO's detailed route took
  58 minutes in relay-1 for 37 changed nets). Routing only the changed nets
  works once the wires are no longer rewritten by an extraction in the
  round's session, but every pass of the router still visits the whole die
  (runs/eco_b.rst).
- The lane is 44,905 cells, 1.7 times the plan's 26,000, so the die is larger
  than the plan's 430 x 220 um. No window depth from 8 to 16 comes near
  26,000 (runs/trial_synthesis.rst).
- Mutants 1 and 8 of the lane's draw (and 97 of its control draw) survive
  and change no output, as argued in runs/bench_mutants.rst: 8 and 97 are
  proved equivalent at the lane's ports, and 1 is checked only to 24 cycles
  from reset (`make mutant-equiv`). The lane's control figure is 95%
  in lane-a-relay, which proved one control mutant equivalent, and 90% in
  lane-b-relay, where mutant 94 survived instead, as in lane-b-101. The
  cause was not examined further than runs/clean_101.rst. In relay-2 the
  figures swapped: 90% in lane-a-relay-2 and lane-a-rel11 (94 and 97
  survive), 95% in lane-b-relay-2 and lane-b-rel11 (97 survives).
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
| `make ci` | the test command: model tests, the reset-path check (`make reset-paths`), `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,coverage` on the lane, the lane through placement with `lane-check`, and `signoff run --early` on the placed lane and the synthesized top |
| `make`, `make signoff` | revision A: both levels to GDS, the top's finish ECO, `signoff` whole on the lane and then the top with `--record`, and the own checks; revision B: ECO rounds on the lane and the top from revision A's final databases, their whole runs and the own checks at 1.0 ns. Both revisions go side by side where their files allow, three jobs at a time. It ends with an error naming each run whose verdict is not SIGNOFF PASS (scripts/signoff_verdicts.py), after the other runs and the own checks |
| `make release` | `signoff run --release` on both levels of both revisions, two runs at a time; fails unless every run passes with `release: true` |
| `make lane-eco-b`, `make top-eco-b` | revision B's ECO rounds (eco/round.tcl) on the revision A databases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and revisions in build/handoff/ |
| `make checks-sta` | flat timing, flat insertion delay and skew, SLVT share and IR sum over both levels' whole runs |
| `make four-state`, `make scan-flush` | the four-state RTL run and the shift simulation through every chain |
| `make mutant-equiv` | formal equivalence runs of the mutants that the benches leave alive, at the lane's ports (scripts/mutant_equiv, runs/bench_mutants.rst), one after another on one thread, about an hour |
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
again. `make signoff` needs a machine of 15 cores and 47 GB. In relay-1 it
ran 4 hours 47 minutes in one start from an empty build folder (13:14 to
18:01), at most 31.8 GB used with two scan flushes beside the two top
sign-off runs, and a second `make signoff` straight after ran no stage in
15 seconds and printed the four verdicts (runs/relay_1_second_make.log).
Its longest stages are the lane's routing (34 minutes), the top's routing
(77), the top's finish ECO (60) and the top's two sign-off runs (73 and 76
side by side).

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
