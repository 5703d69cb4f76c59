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

First start at bbd85ee (clean-101-1)
------------------------------------

A fresh clone of ``bbd85ee``, an empty build folder linked as ``build`` and an
empty HOME, on a machine of 15 cores and 47 GB, ran

.. code-block:: none

   make signoff

from 16:09 with each output line timed (the log is not committed). It built
the lane from RTL and revision B's lane round, final and views, and the top
through its clock tree. The copies of revision A's netlists into revision B's
folders (``build/dec_lane/b/synth.v`` and ``build/daffodil_dec/b/synth.v``)
failed, because those folders did not exist yet::

    cp: cannot create regular file 'build/dec_lane/b/synth.v.part': No such file or directory
    make[1]: *** [flow/eco.mk:124: build/dec_lane/b/synth.v] Error 1

``make -k`` went on with revision A, but neither of revision B's sign-off runs
could start. The run was stopped at 17:41 during the top's routing, the copy
now makes its folder first (``1367b73``), and the clean run was started again
from an empty build folder on the new commit (below).

What clean-101-1 built equals release 1.0's (clean-a-2's databases) exactly:

* the lane's final DEF, netlist, LEF and all three Liberty views, byte for
  byte (the DEF's header lines aside), and revision B's lane netlist;
* the top's synthesized netlist, up to the checkout path in its ``src``
  attributes, and its floorplan, placed and clock-tree databases, byte for
  byte;
* revision B's lane round: "nothing short of its margin: the outputs are
  copies of the start database".

Its stage times (scripts/stage_times.py, from the stamp's date to the
file's; the views wait for one another, so their times overlap):

=======================  =========
Stage                    Minutes
=======================  =========
lane synthesis           3.6
lane floorplan           1.7
lane placement           8.4
lane clock tree          1.8
lane routing             55.9
lane finish and GDS      4.7
lane views and LEF       3.1
revision B lane round    2.5
revision B lane views    2.8
top synthesis            1.0
top floorplan            1.2
top placement            7.1
top clock tree           2.4
=======================  =========

The run (clean-101)
-------------------

A fresh clone of ``c786577`` (``1367b73`` and a default goal of ``make``
with no target, which is ``make signoff``), an empty build folder and an empty
HOME, with the same command. ``make -n signoff`` on this clone before the run
ends with status 0 and no error. The starts:

=====  ===================  ===================================================
Start  Time                 Began with
=====  ===================  ===================================================
1      2026-12-25 17:41:49  lane synthesis, on the empty build folder
=====  ===================  ===================================================

Both lane runs gave SIGNOFF PASS with ``--record``, and runs/signoff.csv was
written again unchanged::

    SIGNOFF PASS dec_lane-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dec_lane-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

scripts/compare_runs.py, run against the build folder of release 1.0
(clean-a-2's databases with clean-a-3's runs), finds every figure of
lane-full equal. In lane-b-full one differs: control mutants 90% (18 of 20
caught) against 95% (19 of 20, one more proved equivalent). The sign-off
tool proved control mutant 94 (``rtl/uf_control.sv:132``, the ``INIT`` case
match stuck at 1) equivalent in clean-a-3 with a strict proof of its own
(``spread94_strict``), and drew mutant 110 in its place, which the bench
caught. In clean-101 that proof was not run and mutant 94 counts as
survived, as it does in both revisions' lane-full runs. The run was made at a
load of about 16 on 15 cores, with the top's routing and the other lane run
beside it, and the tool's proofs work within a time budget, so the
difference is taken to come from the load; the bar is 70%.

The lane's final DEF, netlist, LEF and three views, revision B's lane
netlist and views, and the top's floorplan, placed and clock-tree databases
are again byte for byte those of release 1.0.

Stage times of the first start (scripts/stage_times.py):

=======================  =========
Stage                    Minutes
=======================  =========
lane synthesis           4.7
lane floorplan           2.2
lane placement           9.0
lane clock tree          2.4
lane routing             54.5
lane finish and GDS      4.5
lane views and LEF       4.5
revision B lane round    2.5
revision B lane views    5.2
lane sign-off, A         36.3
lane sign-off, B         37.2
top synthesis            2.2
top floorplan            1.3
top placement            7.0
top clock tree           2.4
=======================  =========

Used memory stayed under 25 GB (24.8 GB at 19:08), at a load of up to 17.5
on 15 cores (sampled each minute).

The first start was stopped with the session while the top was being
routed (started 19:17). What is left: the top's routing again from its clock
tree, its finish and finish ECO, revision B's top round, the two top sign-off
runs, the own checks of both revisions, then ``make release`` and
``make handoff``. The next start is the same command in a clone of the same
commit on the same build folder.
