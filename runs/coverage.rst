Coverage of the RTL by the testbench
====================================

Coverage was measured by the sign-off tool on both configurations, with the
bench's twelve runs, on two cores::

    signoff run signoff/daffodil_dec.toml -j 2 --only lock,design,bench,coverage --out build/signoff/cov-top
    signoff run signoff/dec_lane.toml -j 2 --only lock,design,bench,coverage --out build/signoff/cov-lane

The tool counts lines and branches (both arms of every ``if`` and ``?:``, every
case item) over the RTL, with all instances of a module counted as one. The
top's figure covers every module. The lane's covers the lane's modules as
instantiated in the top, tested through all eight copies.

The existing bench already met the 90% bars on both configurations. The
coverage check failed only on its pending rows, which the tool wants removed
once nothing fails under them::

    fail pending/*: nothing fails under the pending row daffodil_dec:coverage: remove the row
    fail pending/*: nothing fails under the pending row dec_lane:coverage: remove the row

Both rows were removed from signoff/pending. No exclusion was added.

========================  =====================  =====================
Configuration             Before                 After
========================  =====================  =====================
top, lines                99.7% (703 of 705)     99.7% (703 of 705)
top, branches             98.7% (309 of 313)     98.7% (309 of 313)
lane, lines               99.4% (339 of 341)     99.4% (339 of 341)
lane, branches            99.4% (173 of 174)     99.4% (173 of 174)
========================  =====================  =====================

"Before" is the bench of commit ``ec1072f``. "After" adds the ``order`` vectors
to the ``dense`` run and the new end of the ``late`` vectors
(runs/bench_mutants.rst), which kill the surviving mutants but reach no new
line or branch. With the pending rows gone, both runs end::

    PASS  coverage     3 of 3 items passed, 491 s    (top)
    PASS  coverage     3 of 3 items passed, 460 s    (lane)

What stays uncovered
--------------------

======================================  ==================================================
Place                                   Reason
======================================  ==================================================
rtl/uf_control.sv:176, the ``default``  ``phase`` is loaded only from ``phase_next``, which
of the phase case, and line 177         is always one of the nine named codes, so no input
                                        reaches the seven unused ones
rtl/core_regs.sv:32, the saturated arm  the dropped-round count of a lane saturates only
of ``saturating_add``                   after 65,535 rounds dropped at stream ends, which
                                        takes thousands of gaps
rtl/core_regs.sv:231, the saturated     a per-lane counter saturates after 65,535 events,
arm of ``update_next``                  for duplicates about 130,000 cycles, half
                                        the simulated time of all runs together
rtl/reset_sync.sv:22, the bypass arm    ``test_mode`` is held at 0 in ``func``, and the
of ``test_mode``                        bypass belongs to the scan shift simulation
======================================  ==================================================

Not checked: no run saturates a counter, so the (s) behaviour of the counters
in the interface specification is not tested, and no run raises
``test_mode``.
