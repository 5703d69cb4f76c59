Testbench and mutants on the RTL (function-a-1)
===============================================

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

Four mutants survived, each named by the tool::

    survivor 3 (all): rtl/uf_compare.sv:23: ...corner[10].anti.u_compare.equal[24] stuck at 0
    survivor 29 (all): rtl/uf_node.sv:82: ...node[15].u_node.cross_order[0] stuck at 0
    survivor 31 (all): rtl/uf_compare.sv:22: ...corner[9].main.u_compare.greater[24] stuck at 0
    survivor 97 (control): rtl/lane_ingress.sv:122: ...u_ingress.count_next[0] stuck at 1 in 'fence <= count_next;'

The first three are label comparisons at one place of the array that no vector
reaches with equal upper label bits on both sides. The fourth lengthens the
ingress fence by one record, which delays a step start but changes no word.
None has a better test yet; they stand as open work. Coverage was not run.
