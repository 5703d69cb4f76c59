Release 1.1 (relay-2)
=====================

Release 1.1 is the design with the APB reset register (commit ``d0d91c5``)
as relay-1 built it (runs/apb_reset_relay.rst), judged with the testbench of
commit ``ae4fcdc``. relay-2 ran the four release runs and the four whole runs
with ``--record`` again on relay-1's databases, and every own check.

What was run
------------

A fresh clone of commit ``3ea363d`` with relay-1's build folder as ``build``
and an empty ``HOME``, on 2026-12-26, in three steps of one script:

=====  ======================================================  ===============  =======
Step   Targets                                                 Time (UTC)       Minutes
=====  ======================================================  ===============  =======
1      ``make -j3`` the reports of lane-full, lane-b-full and  19:10 to 19:43   33
       lane-release
2      ``make -j3`` the reports of top-release, top-b-release  19:43 to 20:57   74
       and lane-b-release, then ``make release-runs``
3      ``make signoff`` (top-full, top-b-full and the own      20:57 to 22:21   84
       checks of both revisions), then ``make signoff`` again
=====  ======================================================  ===============  =======

Each step kept to 15 threads (three sign-off runs of 5), with at most two
top runs at a time. Every layout stage's stamp was unchanged, so no layout
stage ran. The sign-off runs ran again because the testbench and the order
vectors changed in ``ae4fcdc``, which their stamps list. Memory was not
sampled.

The files that any stage reads are the same at ``3ea363d`` and at the commit
that records this run, which changes documents, this record and the mutant
equivalence scripts (``make mutant-equiv``), which no stage reads. With the
clone moved forward to that commit (``8401ece``), ``make signoff`` and then
``make release-runs`` on the same build folder ran no stage, ended with status
0 and printed the eight verdicts (runs/relay_2_landing_make.log).

Verdicts
--------

runs/release_11_verdicts.log holds the lines::

    20:57:32 lane-release: dec_lane-a PASS, release
    20:57:32 top-release: daffodil_dec-a PASS, release
    20:57:32 lane-b-release: dec_lane-b PASS, release
    20:57:32 top-b-release: daffodil_dec-b PASS, release

==============  ===========================  =========================================================
Run             Command                      Verdict
==============  ===========================  =========================================================
lane-a-rel11    ``--release``                SIGNOFF PASS dec_lane-a: 29 passed, release true
top-a-rel11     ``--release``                SIGNOFF PASS daffodil_dec-a: 30 passed, release true
lane-b-rel11    ``--release``                SIGNOFF PASS dec_lane-b: 30 passed, release true
top-b-rel11     ``--release``                SIGNOFF PASS daffodil_dec-b: 31 passed, release true
lane-a-relay-2  ``--record``                 SIGNOFF PASS dec_lane-a: 28 passed
lane-b-relay-2  ``--record``                 SIGNOFF PASS dec_lane-b: 29 passed
top-a-relay-2   ``--record``                 SIGNOFF PASS daffodil_dec-a: 29 passed
top-b-relay-2   ``--record``                 SIGNOFF PASS daffodil_dec-b: 30 passed
==============  ===========================  =========================================================

The release runs judge ``record`` as well, which the ``--record`` runs leave
out, hence one check more. ``make signoff`` passed every own check of both
revisions (checks-relay-2, checks-b-relay-2).

Figures
-------

Every figure that runs/signoff.csv holds came out equal to relay-1's in all
eight runs, and the ``--record`` runs wrote the file again without a change.
The own checks' figures equal relay-1's too: flat ``func`` setup +59.3 ps (A)
and +17.6 ps (B) at SS, hold +2.0 ps at FF; ports +46.6 / +86.1 ps (A, SS)
and +4.9 ps (B, SS setup); insertion and skew 542.3 and 79.0 ps at SS; IR sum
2.72% (A) and 2.79% (B); SLVT 19.31% of 373,800 cells.

Only the mutant figures changed:

=====================  =======================================  =======================================
Draw                   relay-1                                  relay-2 (every run of the level)
=====================  =======================================  =======================================
top, all               28 of 30 (survivors 15, 32)              30 of 30, 2 proved equivalent, 1 set
                                                                aside
top, control           19 of 20 (survivor 95)                   19 of 20 (survivor 95), 1 set aside
lane A, control        95% (one proved equivalent)              90% (survivors 94 and 97)
lane B, control        90% (survivor 94)                        95% (94 set aside by rule in
                                                                lane-b-relay-2, proved equivalent in
                                                                lane-b-rel11; survivor 97)
lane, all              28 of 30 (survivors 1, 8)                the same
=====================  =======================================  =======================================

The tests of ``ae4fcdc`` catch the top's survivors 15 and 32 in the whole
runs. The lane's control figure moves between 90% and 95% from run to run
on one draw, since the tool settles mutant 94 in some runs and not in others;
the cause was not examined. Survivor 95 of the top's control draw was
checked by a formal equivalence run at the lane's ports (equiv-95-1,
runs/bench_mutants.rst): equivalent in the functional mode, undecided with
``test_mode`` free.

Second make
-----------

A second ``make signoff`` straight after step 3 ran no stage in 11 seconds,
ended with status 0 and printed the four verdicts
(runs/relay_2_second_make.log, whole).

Stage times of the sign-off runs
--------------------------------

The lane's runs took 28 to 33 minutes and the top's 71 to 74, side by side as
above; the longest checks were the top's DRC (4,231 to 4,428 s) and mutants
(3,124 to 3,434 s).
