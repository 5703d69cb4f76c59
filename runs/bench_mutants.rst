Testbench and mutants on the RTL
================================

First run (function-a-1)
------------------------

``signoff run signoff/daffodil_dec.toml -j 8 --only lock,design,bench,mutants``
on the RTL at W = 8.

========================  =================================================
Item                      Result
========================  =================================================
bench                     12 runs, all pass, 5.8 s of simulation in all
FIGURE round_cycles       13.5 (goal at most 320)
FIGURE step_cycles        94 (goal at most 1,920)
FIGURE latency_cycles     110 (goal at most 1,960)
mutants                   90% of 30 caught, 95% of 20 control mutants caught
mutants run time          818 s on eight cores
========================  =================================================

The first bench run failed one item, from the bench's own check::

    fail run/test=backpressure: BENCH FAIL backpressure: rec_ready never fell while
    corr_ready was held low: every record was accepted

The vectors sent 156 rounds per lane. A lane keeps loading steps until its
64-word correction buffer is full, about 16 steps, so its store fills only at
about 322 rounds and ``rec_ready`` never fell. The generator now sends 360
rounds per lane, and the run passes with ``rec_ready`` low for the stretch that
the bench requires.

Four mutants survived. A run on two cores of the same RTL and bench
(function-a-2, 1,993 s for the mutants) drew the same four and named them in
full::

    survivor 3 (all): rtl/uf_compare.sv:23: u_lane7.u_array.corner_row[5].corner[10].anti.u_compare.equal[24] stuck at 0
    survivor 29 (all): rtl/uf_node.sv:82: u_lane7.u_array.row[5].node[15].u_node.cross_order[0] stuck at 0
    survivor 31 (all): rtl/uf_compare.sv:22: u_lane5.u_array.corner_row[8].corner[9].main.u_compare.greater[24] stuck at 0
    survivor 97 (control): rtl/lane_ingress.sv:122: u_lane3.u_ingress.count_next[0] stuck at 1 in 'fence <= count_next;'

Better tests for the survivors (function-a-3, function-a-4)
-----------------------------------------------------------

None of the four is equivalent. Each changes a correction word or withholds
one, given the right stimulus.

Survivor 3 is bit 0 of the first level of a label compare (the top byte of
the flattened array is level 0), as it enters the AND that forms the next
level. Stuck at 0, the compare never finds two labels equal. This compare
orders the UP and RIGHT neighbours of node (9, 4), so a tie between their
labels goes to UP instead of RIGHT. The label taken is the same, but the
parent edge is not, so the tree and the peeled edges change, and with them a
committed mask whenever the cluster's path to its root passes through rows 0
to 3.

Survivor 29 makes node (15, 5) take its DOWN neighbour whenever LEFT and DOWN
are each the lesser of their pair, even when LEFT holds the lower label. Such
a node takes a label above the least, which may split a cluster, change its
parity and, in some windows, run the step to its cap.

Survivor 31 is the same bit of the compare between the LEFT label of node
(9, 7) and the boundary above it (label 0), as it enters the mux of the next
level. Stuck at 0, the compare ignores bit 0, so it finds label 1 no greater
than 0. A node (9, 7) whose LEFT neighbour holds label 1, which only a cluster
rooted at node (0, 0) gives, then takes that label instead of joining the
boundary through its grown UP edge, and its cluster stays odd.

No vector reached these cases. Random and constructed windows rarely give a
tie, or a close choice between two grown edges, at one given node with an odd
subtree behind it. A new vector set, ``order``, decodes nine constructed
windows, each as the first step of a new stream in every lane, at the reset
weights. In each window the choice of one or more nodes decides a committed
mask: RIGHT and UP tied in column 9 (rows 0 to 4), LEFT against DOWN in
column 15 (rows 1 to 7) and LEFT against UP in column 9 (rows 0 to 7). The
last window has a cluster rooted at node (0, 0) that reaches node (9, 7). The
windows were found by decoding random windows with the model, once as it is
and once with the ROOT choice of one node altered as each of these compares
alters it, and keeping those whose committed masks differ. The search itself
is not kept in the repository. The windows are stored in the generator
(``ORDER_WINDOWS``), and their words come from the unaltered model. The
``dense`` run decodes them after its cap windows, from a core reset, before
its mirror traffic. Every lane gets the same windows, so the test does not
depend on which lane a mutant lands in.

Survivor 97 loads the step fence with an odd count. At a step issue the fence
takes the number of records in the lane's four-entry FIFO, the issuing one
included, and the step waits until that many have been written or merged. The
count is even when one record still waits ahead of the issuing record, which
is always so when a merged late flag is followed at once by the record that
issues a step: the flag's read-modify-write takes three cycles, and the next
record for the lane arrives two cycles after it. With bit 0 stuck at 1 the
fence is one record longer, so the step waits for a record that may never come.
The old vectors always sent further rounds to the lane, so the step only
started a few cycles late and no word changed. The ``late`` vectors now end the
stream of every lane with a merged flag, then at once the record that issues a
step, and nothing more. The bench requires every expected word to leave.

Each new stimulus was first run on hand-made copies of the RTL outside the
repository, with the survivor's change made in every lane, and once on
expected words spoiled by hand:

==============================  ==========  ==========================================================
Change                          Run         First failure
==============================  ==========  ==========================================================
survivor 3                      ``dense``   lane 0 word 12: got 03ce1031 (mask 1ce10), expected
                                            020e1031 (mask 00e10)
survivor 29                     ``dense``   lane 0 word 8: got 02000828 (mask 00008), expected
                                            03000828 (mask 10008)
survivor 31, first reading      ``dense``   lane 0 word 2: got 0004001d (mask 00400), expected
(LEFT always before UP)                     003c001d (mask 03c00)
survivor 31, bit 0 ignored      ``dense``   lane 0 word 33: got 00060044 (mask 00600), expected
                                            00040044 (mask 00400)
survivor 97                     ``late``    lane 3: 4 words never left, the first is 3000002f
mask bit 13 of lane 5 word 10   ``dense``   lane 5 word 10: got 50800016 (mask 08000), expected
in order.exp.hex                            50a00016 (mask 0a000)
mask bit 13 of the last word    ``late``    lane 3 word 24: got 32000032 (mask 00000), expected
of lane 3 in late.exp.hex                   32200032 (mask 02000)
==============================  ==========  ==========================================================

With survivor 97 in every lane the ``dense`` run failed too, in its mirror
traffic, where one lane's step waited for the next batch.

The first set of eight windows was made with survivor 31 read as forcing LEFT
before UP at node (9, 7). It killed a hand-made copy of that change, but the
tool's mutant survived the next run (function-a-3), since it differs only when
LEFT holds label 1. The ninth window was then searched for with a compare that
ignores bit 0, and the run after it (function-a-4) caught all four::

    signoff run signoff/daffodil_dec.toml -j 2 --only lock,design,bench,mutants --out build/signoff/mut-top

    PASS  mutants      2 of 2 items passed, 1519 s
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

=========================  ==============  ==============  ==============
Item                       function-a-2    function-a-3    function-a-4
=========================  ==============  ==============  ==============
mutants, all               27 of 30        29 of 30        30 of 30
mutants, control           19 of 20        20 of 20        20 of 20
survivors                  3, 29, 31, 97   31              none
mutants run time, 2 cores  1,993 s         1,625 s         1,519 s
bench simulation           6.6 s           not noted       7.8 s
=========================  ==============  ==============  ==============

The four are caught in ``dense`` (3, 29, 31) and ``late`` (97). The same draw
set aside mutants 19, 94 and 95 by rule (idle SRAM pins), and mutants 16 and 17
were proved equivalent. Bench simulation is the tool's wall-clock sum over the
runs and moves with the machine's load: the old bench gave 6.6 s here and
8.7 s in the lane's coverage run. The bench figures are unchanged
(``round_cycles`` 13.5, ``step_cycles`` 94, ``latency_cycles`` 110).

Lane draw
---------

The lane's own whole run (lane-a-route-1) drew 30 mutants over ``dec_lane``
with the same bench, and seven survived (24 of 30 caught, against 26). They
were drawn before the ``order`` and ``late`` changes above and have not been
run against them:

=====  ===================================================================
No.    Change
=====  ===================================================================
1      rtl/uf_control.sv:274: ``step_start`` stuck at 0 in the array clock
       gate enable ``step_start | array_busy``
3      rtl/uf_compare.sv:22: ``row[1].node[13]`` time compare, ``greater[2]``
       stuck at 0
8      rtl/lane_ingress.sv:104: ``access`` stuck at 1
16     rtl/uf_compare.sv:23: ``row[7].node[3]`` space compare, ``equal[28]``
       stuck at 1
17     rtl/uf_compare.sv:14: one input bit of the compare of corner (2, 6)
       inverted
25     rtl/uf_node.sv:84: ``row[0].node[12]``, ``time_valid`` inverted in
       ``take_space``
97     rtl/lane_ingress.sv:107: ``access & ~odd_bank`` stuck at 1 in the even
       SRAM enable
=====  ===================================================================

Numbers 3, 17 and 25 change a node's ROOT choice, like the three above, and
can be met the same way with windows for those nodes. Numbers 8 and 97 add
SRAM reads at the ingress address while the store is idle, and number 1 holds
the array clock off in the one cycle of a step start. Whether any output sees
these was not worked out. They have no better test yet.

Better tests for the lane draw (lane-function-a-1, lane-function-a-2)
---------------------------------------------------------------------

The lane draw was first rerun with the bench as it stood, ``order`` and the
new ending of ``late`` included (lane-function-a-1). The same seven survived::

    signoff run signoff/dec_lane.toml -j 3 --only lock,design,bench,mutants --out build/signoff/mut-lane

    OPEN  mutants      1 of 2 items passed, 461 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The vectors of the next step were written while the last mutants of that run
were still being simulated, since the bench reads them at run time. The seven
survivors are the same as in lane-a-route-1, so the figure stands for the old
vectors.

Numbers 3, 16, 17 and 25 change the ROOT choice of one node, and the bench now
catches all four. Numbers 1, 8 and 97 change no output, as argued below, and
stay as survivors.

Number 3 is the level-1 greater bit over bits 3 and 2 in the DOWN against UP
compare of node (13, 1). The tool names it by greater[2], the level-3 alias of
the same net. Stuck at 0, the compare finds DOWN no greater than UP when the
two labels agree in bits 7 to 4 and DOWN is higher in bits 3 and 2, so the node
takes the higher DOWN label.

Number 16 holds the level-0 equal bit 4 of the LEFT against RIGHT compare of
node (3, 7) at 1. When the two labels agree in bits 7 to 5 and differ in bit 4,
the low four bits decide instead, so the node can take the higher label.

Number 17 is named by the label of node (1, 5) as input ``b`` of corner (1, 5),
but the cell it changes is the ``a & ~b`` of corner (2, 6), where the same net
is input ``a``. With bit 4 inverted there, a label of node (1, 5) that is
above the label of node (2, 6), with bits 7 to 5 equal and bit 4 deciding, is
found no greater. This compare orders LEFT against UP at node (2, 5) and
DOWN against RIGHT at node (1, 6).

Number 25 inverts ``time_valid`` where it enters ``take_space`` at node
(12, 0), which has no DOWN edge. With its UP edge grown the node always takes
a grown space neighbour before UP. With it not grown, the node takes a space
neighbour only when that neighbour's label is below the UP label, so it can
stay out of its cluster for good.

The windows were found as before, by decoding random windows with the model
and again with the node's ROOT choice computed bit by bit as the RTL computes
it, with the mutant's change, and keeping those whose committed masks differ.
The unaltered bit-level choice was checked against the model on every window
tried. Random windows gave a window for numbers 3 and 25 within a few hundred
tries, but none for 16 and 17 in several thousand, because the two labels must
agree in their top three bits at the moment of the choice. An annealed search
that scores a window by how often the altered compare gives another answer
found one for each within a few minutes. The search is not kept in the
repository. The four windows are added to ``ORDER_WINDOWS``, so the ``order``
vectors decode 13 windows in every lane instead of 9 (834 items instead of
578). The number of runs is unchanged.

Each new window was first run in ``dense`` on hand-made copies of the RTL
outside the repository, with the survivor's change made in the one node or
corner in every lane, and once on an expected word spoiled by hand:

==============================  ==========  ==========================================================
Change                          Run         First failure
==============================  ==========  ==========================================================
number 3                        ``dense``   lane 0 word 37: got 0000004d (mask 00000), expected
                                            0020004d (mask 02000)
number 16                       ``dense``   lane 0 word 48: got 02202262 (mask 02022), expected
                                            02242262 (mask 02422)
number 17                       ``dense``   lane 0 word 50: got 00000069 (mask 00000), expected
                                            0001c069 (mask 001c0)
number 25                       ``dense``   lane 0 word 41: got 00100056 (mask 01000), expected
                                            00000056 (mask 00000)
mask bit 10 of lane 5 word 48   ``dense``   lane 5 word 48: got 52242269 (mask 02422), expected
in order.exp.hex                            52202269 (mask 02022)
==============================  ==========  ==========================================================

The unchanged RTL passed ``dense`` in the same build, in 46 us of simulated
time against 44 us before. The lane draw then caught all four, each in
``dense`` (lane-function-a-2)::

    signoff run signoff/dec_lane.toml -j 3 --only lock,design,bench,mutants --out build/signoff/mut-lane2

    PASS  bench        15 of 15 items passed, 175 s
    FAIL  mutants      2 of 3 items passed, 330 s
            fail pending/*: nothing fails under the pending row dec_lane:mutants: remove the row

    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The one failing item is the pending row of the lane's mutants, which is now
met and must be removed from signoff/pending.

Survivors that change no output
-------------------------------

Number 1 holds the array clock off in the step start cycle, so the node array
takes its first edge of a step one cycle later. That edge changes nothing that
is used. The array clock last ran in the PEEL cycle of the step before, whose
edge loaded every per-row command register with zero (the next phase is COMMIT)
and cleared the node change flags. In the step start cycle the commands are
still zero and ``ld_shift`` is low, so every node, edge and peel register keeps
or reloads the value it holds. Only ``row_change`` differs: after a step forced
to PEEL at its cap it still holds the change flags of the last update, and
keeps them one cycle longer. The controller reads it only to end a ROOT, UP,
DOWN or GROW phase at update 3, from cycle 13 of the step on, while the
loader's shifts end in cycle 8. After reset the array takes no clock until the
first step, so its first edge acts on the same unreset state either way, and
the loader's shifts and INIT overwrite all of it before it is used.

Number 8 enables the SRAM of the head record's bank in every cycle, and
number 97 enables the even SRAM in every cycle. Neither changes a write. The
extra accesses are reads at the head record's address, or at the loader's
address while the loader reads that bank. The loader uses its read data
registers only in the shifts of its own reads, two cycles after each read, and
in a first step the one read that it skips feeds only the reference row,
which then comes from the frame. A late flag merge reads in one cycle and
writes back two cycles later. The extra read between them is of the same
address with no write in between, and the loader cannot read in that cycle,
because a step start blocks the merge's own read and the loader's first read
comes two cycles after the start. These are the reads that no output uses,
which the tool sets aside by rule, but its analysis did not finish on the
lane.

The top's draw and coverage were rerun with the new vectors (function-a-5)::

    signoff run signoff/daffodil_dec.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/mut-top2

    PASS  bench        16 of 16 items passed, 396 s
    PASS  coverage     3 of 3 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 1385 s
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

Coverage is 703 of 705 lines and 309 of 313 branches (99.7% and 98.7%), the
same places uncovered as in the top's last coverage run before these vectors. The bench figures are unchanged (``round_cycles`` 13.5,
``step_cycles`` 94, ``latency_cycles`` 110).

The bench's simulated time rose from 277 us to 279 us over the twelve runs
(``dense`` from 44 us to 46 us). Bench simulation, the tool's sum of CPU time
over the runs, moved with the machine's load more than with the vectors: the
same old bench gave 7.8 s in function-a-4 and 10.0 s in lane-function-a-1.

==================  ===================  ===================  ============  ============
Item                lane-function-a-1    lane-function-a-2    function-a-4  function-a-5
==================  ===================  ===================  ============  ============
draw                lane                 lane                 top           top
mutants, all        24 of 30             28 of 30             30 of 30      30 of 30
mutants, control    19 of 20             19 of 20             20 of 20      20 of 20
survivors           1, 3, 8, 16, 17,     1, 8, 97             none          none
                    25, 97
coverage            not run              not run              not run       99.7%, 98.7%
bench simulation    10.0 s               8.1 s                7.8 s         9.7 s
mutants run time    461 s, 3 cores       330 s, 3 cores       1,519 s,      1,385 s,
                                                              2 cores       3 cores
==================  ===================  ===================  ============  ============

Numbers 1, 8 and 97 remain as survivors of the lane draw, with the reasons
above. No gate-level simulation was run with the new vectors.

Sustained throughput run (function-a-6, function-a-7)
-----------------------------------------------------

``round_cycles`` used to be the mean rate of each lane on sparse windows offered
back to back, 13.5 cycles a round. Those steps took 94 cycles at most, so the
figure said nothing about the requirement of one round per 320 cycles on every
lane when every step runs as long as it may. The ``throughput`` run now
measures the rate in a sustained run first, and then, after a core reset,
prints the sparse rate as a plain line.

A step is bounded by the step cycle cap of the design specification
(Parameters), C = 160 W - 40, which is 1,240 cycles at W = 8. ``uf_control``
forces PEEL at cycle D_END = 1,233 and the commit ends at cycle 1,240, 40 cycles
inside the step period of 1,280 cycles. No step can be longer, so windows that
run to the cap are the heaviest load that the specification allows.

Random errors, however dense, end far below the cap (design specification,
Commit), so the new vector set, ``sustained``, is built from a constructed
block of four rounds (events, erasures and low-confidence flags) at weight
0xFF. Every round of the stream repeats the block, so every window decodes the
block twice. That decode has not reached PEEL at D_END and selects no time edge
across the commit line, so the carry stays clear and every step decodes the
same window as the first. The block was found by an annealed search on the
model, which is kept in the generator (``gen_cases.py --search-sustained 60000
--seed 12``, about 9 minutes of CPU, and it gives the stored block again). The
block is stored as ``SUSTAINED_BLOCKS``. The vector files are generated by
``tests/cases/gen_cases.py`` from the reference model and committed with it.
Every word comes from the model, and the generator asserts that all 136 steps
(17 a lane) overrun at 1,240 cycles.

The vectors first write weight 0xFF to every lane, then send 72 rounds to
each of the eight lanes at exactly one record per 320 cycles, with the lanes
40 cycles apart. The bench compares every word and register with the model's
and checks the following while the run lasts, from the weight writes to the
last register read:

======================  ==============================================================
Check                   Rule
======================  ==============================================================
record pace             each round is accepted exactly 320 cycles after the lane's
                        previous round
``rec_ready``           high in every cycle
store never full        rounds accepted + 1 - 4 x steps whose last word has left
                        stays below 255 on every lane
rate                    from each lane's first step-ending word to its 17th, over 64
                        rounds; the slowest lane is ``FIGURE round_cycles``, at most
                        320
latency                 each step's last word within 1,960 cycles of the record that
                        issued it
step length             the longest step in ``CYCLES`` equals the cap on every lane
======================  ==============================================================

The store occupancy is visible neither at the ports nor in the registers, so
the bench bounds it from above. A step whose last word has left has loaded,
and the store holds at most the rounds from the next step's reference round
on. No internal signal is read.

The run was checked on the unchanged RTL in both configurations::

    signoff run signoff/daffodil_dec.toml -j 4 --only design,bench --out build/h-bench/top
    signoff run signoff/dec_lane.toml -j 4 --only design,bench --out build/h-bench/lane

    lane 0: 17 steps, 17 overran, a round every 320.00 cycles
    FIGURE round_cycles 320.0
    FIGURE step_cycles 1240
    FIGURE latency_cycles 1254
    sustained run: at most 12 rounds in a store, rec_ready low for 0 cycles, 0 rounds off the record pace
    sparse windows back to back: lane 3, the slowest, commits a round every 13.5 cycles

The column before is the same bench at its last commit, run the same way
(build/h-bench/base). Run times are the simulator's wall clock, which moved
with the machine's load from 4.0 s to 6.4 s over five runs of the same
``throughput`` run.

==========================  ===============  ====================================
Item                        before           function-a-6
==========================  ===============  ====================================
``round_cycles``            13.5 (sparse)    320.0 (every lane the same)
sparse rate                 figure           13.5, plain line
steps a lane                14               17 (16 step periods measured)
longest step                94               1,240, every step (cap 1,240)
worst latency               110 (workload)   1,254 in this run, against 1,292 in the
                                             cycle budget and the goal of 1,960
rounds in a store           not checked      at most 12 (bound)
``throughput`` run time     0.25 s, 6 us     4.4 s (top), 4.0 s (lane), 38 us
bench simulation, 12 runs   8.9 s            11.9 s (top), 11.0 s (lane)
==========================  ===============  ====================================

The throughput run prints ``FIGURE step_cycles`` and ``FIGURE latency_cycles``
too. The goals read ``bench_step_cycles`` and ``bench_latency_cycles`` from
the workload run (94 and 110), so these appear only as ``bench_max_step_cycles``
1,240 and ``bench_max_latency_cycles`` 1,254. A separate run with the goals
check (build/h-bench/goals) read ``320 (at most 320)`` for
``bench_round_cycles``. The bench's own step goal is now W/2 x 320 cycles,
1,280, instead of 1,920.

Each new check was seen to fail once. The bad vectors were written by the
generator into build/h-bench (``--pace`` and ``--steps`` apply to the
sustained set only) and run with the bench built by function-a-6 and
``+cases=``. The slow lane is a hand-made copy of the RTL outside the
repository in which a lane starts a step only after 100 idle cycles.

=================================  ==========================================================
Bad input                          What the bench printed
=================================  ==========================================================
one record per 200 cycles a lane   lane 0: a round was accepted 200 cycles after the one
(``--pace 200``)                   before, not 320; a step's last word left 8294 cycles after
                                   its issuing record, over the goal of 1960
records back to back, 66 steps a   lane 0: a round was accepted 8 cycles after the one
lane (``--pace 1 --steps 66``)     before, not 320; lane 0: the store may be full (258 rounds
                                   accepted, 1 steps sent); rec_ready fell in the sustained
                                   run; then the watchdog
a step starts 100 cycles late      lane 0 commits a round every 335.00 cycles, over the goal
(RTL copy, real vectors)           of 320; a step's last word left 2214 cycles after its
                                   issuing record, over the goal of 1960
=================================  ==========================================================

At 200 cycles a record the rate check alone passes (310.0), because a lane
whose steps all run to the cap still takes a round every 310 cycles. The lane
falls behind that pace but not the requirement, and the latency check is what
shows it. With records back to back, the store bound fired 42 cycles before
``rec_ready`` fell, because a step that has loaded but not yet sent its words
is still counted. A copy with the cap raised to 1,400 cycles was tried as well.
The block then decodes by itself before the cap, so the words lose the overrun
bit (``lane 0 word 1: got 0022c809 ... expected 0422c809``) and the bench stops
at 25 failed checks before it measures the rate.

The mutants were run again with the new run (function-a-7)::

    signoff run signoff/daffodil_dec.toml -j 3 --only design,bench,mutants --out build/h-bench/mut

    PASS  mutants      2 of 2 items passed, 1143 s
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

No kill was lost. None of the 50 was first caught by the ``throughput`` run.
The mutants ran before the wording of the store message was last changed,
and the final bench was run again in both configurations. Coverage, the
lane's mutant draw and gate-level simulation were not run with the new
vectors.

Equivalence checks of the lane survivors (lane-equiv-a-1)
---------------------------------------------------------

Numbers 1, 8 and 97 of the lane draw were checked against the lane RTL by a
formal equivalence run instead of a test. Each mutant is written as a patch
of one line in scripts/mutant_equiv, made exactly as mutants.csv of
build/signoff/mut-lane2 describes it, and applied to a copy of rtl/ under
build/h-mutants. ``make mutant-equiv`` (fragment flow/mutant_equiv.mk) runs
scripts/mutant_equiv/run.sh on the three cases, one after another on one
thread. The runs below called run.sh directly with the same arguments, since
the fragment is not yet included in the Makefile.

=====  ================================  ===========================================================
No.    Patch                             Change
=====  ================================  ===========================================================
1      ``lane1_array_gate.patch``        rtl/uf_control.sv:274, clock gate enable of the node array
                                         ``step_start | array_busy`` becomes ``1'b0 | array_busy``
8      ``lane8_ingress_access.patch``    rtl/lane_ingress.sv:104, ``access`` becomes ``1'b1``
97     ``lane97_even_enable.patch``      rtl/lane_ingress.sv:107, ``even_enable`` becomes
                                         ``load_even_enable | 1'b1``
=====  ================================  ===========================================================

Method
~~~~~~

The original and the mutated lane are read by ``read_slang`` and flattened.
The node array's clock gate is modelled as a latch and an AND
(``icg_model.sv``), and ``formalff -declockgate`` turns the gated registers
into registers on ``clk`` with the gate's enable. Only registers and ports
keep their names. ``equiv_make`` matches them by name, and every matched bit
becomes a cut point (``cut_point.v``). It is compared in every cycle, and the
logic after it in both copies reads the original's value, so a difference is
reported at the first matched register that it reaches. Registers that a
mutant is expected to change are left unmatched (``CASE.unmatched``) and exist
twice.

The SRAM contents are left out (``sram_models.sv``). A read returns a free
value that both copies share, and the address, write strobe and write word of
each SRAM are compared in every cycle. Equal writes keep equal contents, and
equal addresses make a read of both copies in one cycle return one word, so the
check holds for every content, although it never uses what was written.

Both copies start in one arbitrary state. ``write_aiger -zinit`` gives every
register an input for its first value, and ``tie_init.py`` joins each input of
the mutant to the original's input of the same register. The lane's reset
register starts asserted and ``rst_n`` is low in the first cycle
(``harness.sv``). After that every input is free except for the rules of the
lane ports in the design specification (Lane ports): at most four records in
flight, a word credit only for a word that has left, and no record or step
while the reset is seen.

abc then runs ``bmc3`` for 12 cycles to look for a counterexample, which is
replayed in Yosys into a VCD and printed as a table. Without one, the proof
is ``&scorr``, gate-level abstraction (``&gla``, 600 s) and ``pdr``. Only
``Property proved`` counts as a proof. A counterexample of the abstraction, a
time-out or any other end is a failure. The bounded mode runs ``bmc3`` to a
stated depth instead, and passes only when abc reports that depth.

Results
~~~~~~~

=====  ================================  ==================================  =======
No.    Unmatched registers               Verdict                             Time
=====  ================================  ==================================  =======
97     ``rd_out`` of both record         proved, unbounded from reset        730 s
       SRAMs, ``even_data``,
       ``odd_data`` and ``held`` of
       the loader
8      the same five                     proved, unbounded from reset        759 s
1      all 1,344 of ``uf_array``,        no unbounded proof, no difference   1,038 s
       ``change_all``, ``odd_all``       in the first 24 cycles from reset
=====  ================================  ==================================  =======

Of the 1,417 registers of the lane, numbers 8 and 97 leave 5 unmatched and
compare 4,286 bits a cycle (registers, ports and SRAM pins). The times are the
whole run of each case, and about 600 s of each proof is the abstraction. The
closing lines::

    mutant-equiv: lane97_even_enable: No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =    44.37 sec
    mutant-equiv: lane97_even_enable: Invariant F[15] : 3404 clauses with 0 flops (out of 733) (cex = 0, ave = 7.93)
    mutant-equiv: lane97_even_enable: Property proved.  Time =    19.18 sec
    mutant-equiv: lane97_even_enable: PROVED, 730 s
    mutant-equiv: lane8_ingress_access: No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =    19.39 sec
    mutant-equiv: lane8_ingress_access: Invariant F[15] : 9728 clauses with 0 flops (out of 930) (cex = 0, ave = 11.08)
    mutant-equiv: lane8_ingress_access: Property proved.  Time =    71.76 sec
    mutant-equiv: lane8_ingress_access: PROVED, 759 s
    mutant-equiv: lane1_array_gate: No output asserted in 24 frames. Resource limit reached (conf limit 0). Time =   974.80 sec
    mutant-equiv: lane1_array_gate: BOUNDED (24 cycles from reset, not a full proof), 1038 s

The "conf limit 0" lines are abc's normal end of a run that reached its frame
count. In an earlier run of the same method (build/h-mutants/early-runs), ``pdr``
on the full model of number 8 without abstraction (4,598 registers after
``&scorr``) had not closed after 36 minutes and was stopped.

Numbers 8 and 97 are therefore equivalent to the RTL at the lane's ports, from
reset, for every input that keeps to the port rules and for every SRAM
content. This holds only under the record credit rule. A first run without it
found a counterexample to number 97 in 10 cycles
(build/h-mutants/early-runs). The run sent a fifth record while four were in
flight, the FIFO's tail wrote over its head between a late flag's read and
its write-back, and the write-back then took the even bank's read register,
which only the mutant had loaded since. The record written to
the store differed in bits 0, 41, 44, 46, 47 and 48. The top never sends that
fifth record, so the argument above stands, with that rule added.

Number 1 is not proved. With every register matched, the run fails in cycle 1
(build/h-mutants/match-all). In the reset cycle the power-up state holds a
step count of 16 and ``phase`` IDLE, so ``step_start`` is high and opens the
original's array clock, and a power-up ``ld_shift`` loads ``grown`` into the
space edges of rows 0 and 1. The mutant's array keeps its state::

    cycle                                              0 1 2
    u_miter.u_array.row[0].space[0].u_edge.grown_gold  0 1 1
    u_miter.u_array.row[0].space[0].u_edge.grown_gate  0 0 0

This is the edge that number 1 removes at every step start, so the array's
registers cannot be matched. With them unmatched, ``pdr`` without abstraction
had not closed after 26 minutes (build/h-mutants/early-runs). With abstraction (``MUTANT_EQUIV_MODE=prove``,
build/h-mutants/prove-attempt, 715 s) ``pdr`` returned a counterexample of the
abstraction in cycle 18, which the concrete model does not have, since
``bmc3`` finds none in 24 cycles. An unbounded proof would need an invariant
that relates the two arrays in the cycle after a step start, which neither
engine found.

The bounded check covers every input sequence for 24 cycles from reset
(cycles 0 to 23). A step can start in cycle 4 at the earliest, after a
``seq_step`` in cycle 2. Its load ends in cycle 12, INIT is cycle 13, and the
earliest ends of ROOT and UP, where ``change_all`` is read, are cycles 17 and
21, all within the bound. The array state after the missing edge is
therefore checked through those reads. The end of
DOWN (cycle 25, where ``odd_all`` is read), PEEL and the commit of the first
step, any second step and a step that follows a PEEL forced at the cap (cycle
1,233) lie beyond it and are not checked. A run to 28 cycles
(build/h-mutants/bounded28) found no difference in 26 cycles but stopped at
its limit of 7,200 s, and counts as failed. Number 1 stays a survivor, argued
as above and checked to 24 cycles.

The check was seen to fail on a bad input, ``bad_fence_compare.patch``, which
inverts the comparison that lets the step fence count down
(``pop & (fence == 3'd0)`` for ``pop & (fence != 3'd0)`` in
rtl/lane_ingress.sv:123). ``scripts/mutant_equiv/run.sh bad_fence_compare``,
which is what ``make mutant-equiv MUTANT_EQUIV_CASES=bad_fence_compare`` runs,
failed in 37 s. A record and a step enter in cycle 2, the fence takes 1 in
cycle 4 and the record's write pops it. The original counts down to 0 and the
bad input keeps 1 (inputs that stayed 0 are left out of the table)::

    mutant-equiv: bad_fence_compare: Output 3021 of miter "joined" was asserted in frame 5. Time =     1.91 sec
    mutant-equiv: bad_fence_compare: unequal signals: u_ingress.fence[0]
    cycle                        0 1 2 3 4 5 6
    u_miter.rec_valid            0 0 1 0 0 0 0
    u_miter.seq_step             0 0 1 0 0 0 0
    u_miter.u_ingress.fence_gold 0 0 0 0 1 0 0
    u_miter.u_ingress.fence_gate 0 0 0 0 1 1 1
    mutant-equiv: bad_fence_compare: FAIL (counterexample), 37 s

Some things are not checked. The SRAM models' own read and write behaviour is
not used, because the contents are left out. ``scan_en`` and ``test_mode`` are
free inputs, but the RTL has no scan chains, so shift is not covered. The
proofs are of the RTL as Yosys reads it with ``read_slang``, not of a netlist.
The signoff tool's mutants check was not run again, so its figures above are
unchanged and numbers 1, 8 and 97 still count there as survivors.

Equivalence check of the top's control survivor 95 (equiv-95-1)
---------------------------------------------------------------

Number 95 of the top's control draw makes ``peel`` of row 2's commit logic in
``u_lane6.u_array`` stuck at 1 as the load condition of ``sel_space``
(rtl/uf_array.sv:335), so that row's selection loads at every edge of the
array clock instead of only at the edge that ends PEEL. It lies inside the
lane, so it was checked at the lane's ports by the method above:
``top95_peel_row2.patch`` changes ``if (peel)`` to ``if (peel | (i == 2))``,
which is the mutant in row 2 of every lane, and ``top95_peel_row2.unmatched``
leaves ``u_array.sel_space`` unmatched in both copies.

Argument. ``sel_space`` is clocked by the gated array clock, whose enable is
``step_start | array_busy``. ``array_busy`` falls at the edge that ends PEEL,
and ``step_start`` needs ``phase`` IDLE. ``lane_commit`` reads row 2 of
``sel_space`` in the fourth of the ten COMMIT cycles, which follow PEEL, so
between the last load of the original and that read the array clock stops
and neither copy loads again. With ``test_mode`` at 1 the array clock runs
on, and the mutant loads again during COMMIT.

==============  ==========================  ==================================  =======
Run             ``scan_en``, ``test_mode``  Verdict                             Time
==============  ==========================  ==================================  =======
equiv-95-0      free                        FAIL (undecided): ``pdr`` reached   3,070 s
                                            its 2,400 s limit in frame 24
equiv-95-1      held at 0                   proved, unbounded from reset        694 s
bad-fence-func  held at 0                   FAIL (counterexample in frame 5),   88 s
                                            as it must
==============  ==========================  ==================================  =======

equiv-95-0 was the first try, without the functional-mode switch; its folder
was not kept. A case with a ``CASE.func`` file (or ``MUTANT_EQUIV_FUNC_ONLY=1``) reads the
harness with ``FUNC_ONLY`` defined, which ties the lane's ``scan_en`` and
``test_mode`` to 0; run.sh fails if it cannot mark the harness line. The
closing lines of equiv-95-1::

    mutant-equiv: top95_peel_row2: 1417 registers, 1 unmatched, 4492 bits checked, mode prove, functional mode only
    mutant-equiv: top95_peel_row2: No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =     6.33 sec
    mutant-equiv: top95_peel_row2: Invariant F[12] : 176 clauses with 0 flops (out of 92) (cex = 0, ave = 6.50)
    mutant-equiv: top95_peel_row2: Property proved.  Time =     0.22 sec
    mutant-equiv: top95_peel_row2: PROVED, 694 s

bad-fence-func is ``bad_fence_compare.patch`` run with
``MUTANT_EQUIV_FUNC_ONLY=1``: it fails with a counterexample as in every
mode, so the functional-mode harness still finds a difference.

Number 95 is therefore equivalent to the RTL at the lane's ports in the
functional mode, from reset, for every input that keeps to the port rules and
every SRAM content; lane 6 of the top is that lane. It is not proved with
``test_mode`` free, and the RTL has no scan chains, so shift is not covered.
The signoff tool's mutants check still counts it as a survivor (control 19 of
20, 95%, in top-a-rel11 and top-b-rel11).

``make mutant-equiv`` with the functional-mode switch (equiv-all-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the switch was added to harness.sv and run.sh, ``make mutant-equiv``
(commit ``4b8195f``'s scripts, work folder outside the build) ran all four
cases one after another on one thread. The three earlier cases read the
harness without ``FUNC_ONLY``, as before, and gave their earlier verdicts::

    mutant-equiv: lane1_array_gate: BOUNDED (24 cycles from reset, not a full proof), 1554 s
    mutant-equiv: lane8_ingress_access: PROVED, 788 s
    mutant-equiv: lane97_even_enable: PROVED, 736 s
    mutant-equiv: top95_peel_row2: PROVED, 670 s

Its exit status was not captured; the log holds no make error line. run.sh
counts a bounded verdict as passing, so
number 1 stays a survivor checked to 24 cycles, as above.
