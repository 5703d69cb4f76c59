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
