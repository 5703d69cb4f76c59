Clean run of release 1.0.1 (clean-101)
======================================

Release 1.0 rests on databases that three makes built in one build folder
(runs/signoff_clean_a.rst). On a fresh clone, ``make signoff`` could not run
revision B at all, since the lane's final database had no rule of its own, and
several stages depended on file dates. The makefiles were therefore rebuilt
around file rules and content stamps (README, Building), with no change to the
RTL, the constraints, the floorplans or any flow setting that shapes a layout:

* Every stage writes its files through its own rule and takes every file that
  it reads as a prerequisite through a stamp (scripts/stage_stamp.py), which
  holds the SHA-256 of each input and the stage's settings and is written
  again only when one of them changes. The stock flow's stages run through
  their ``do-`` targets, which check no dates.
* The layout stages and the ECO rounds take the constraints as the flow reads
  them (scripts/sdc_view.tcl), so a change that only sign-off reads restarts
  no layout stage.
* The sign-off runs, the own checks and the hand-off views are files too, so a
  stopped make goes on from the last finished stage. Stage files are copied
  through a temporary name, so a cut copy is never taken as made.
* ``make signoff`` runs three jobs at a time by itself, and the thread counts
  of the released layouts are the makefiles' defaults (``LANE_CORES=8``,
  ``TOP_CORES=8``, ``ECO_CORES=10``, ``SIGNOFF_CORES=5``).
* The die's scan flush runs as six simulations side by side
  (runs/checks_sim.rst, checks-sim-4).

Before the run
--------------

``make -n signoff`` on a fresh clone of ``bbd85ee`` with an empty build folder
ends with status 0 and no error, and lists every stage of both revisions: the
lane's six stages, its three views and abstract, the top's six stages and
finish ECO, revision B's lane round, final and views, its top round and
final, the four whole sign-off runs, and the two makes of own checks.

Lane synthesis through the ``do-`` targets writes the same netlist as
release 1.0's, up to the checkout path in the ``src`` attributes. A second
``make lane-synth`` in the same checkout, and one in a fresh clone on the same
build folder, print ``stamp synth: unchanged`` and run nothing. ``make ci``
on a fresh clone with an empty HOME passes in 20 minutes 43 seconds.

The run
-------

A fresh clone of ``bbd85ee``, an empty build folder linked as ``build`` and an
empty HOME, on a machine of 15 cores and 47 GB:

.. code-block:: none

   make signoff

with each output line timed (the log is not committed). The starts:

=====  ===================  ===================================================
Start  Time                 Began with
=====  ===================  ===================================================
1      2026-12-25 16:09:09  lane synthesis, on the empty build folder
=====  ===================  ===================================================
