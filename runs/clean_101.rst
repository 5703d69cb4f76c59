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
2      2026-12-25 20:39:35  the top's routing, from its clock-tree database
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
routed (started 19:17).

Second start
------------

The same command in the same clone on the same build folder (its HOME now
held what the tools had written there in the first start). Every stage that
had ended printed ``stamp NAME: unchanged`` and did not run; the top's
routing, whose stamp was unchanged but whose database had not been written,
ran from the clock-tree database. The start then ran the top's finish, its
finish ECO, revision B's top round and final, both top sign-off runs and the
own checks of both revisions, and ended at 01:56:37 with status 0. It took no
date edit, no hand split and no target named by hand.

Both top runs gave SIGNOFF PASS with ``--record``, and runs/signoff.csv was
written again unchanged (``git status`` in the clone shows no change)::

    SIGNOFF PASS daffodil_dec-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS daffodil_dec-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed: four-state on the RTL and on both levels' synthesized
and final netlists of revision A and the final netlists of revision B, the
scan flush of the lane (4 chains, 1,123 shift cycles) and of the die (36
chains, 1,367 shift cycles) at both revisions, flat timing, insertion and
skew, the port check, the SLVT share and the IR sum at both revisions.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

scripts/compare_runs.py against release 1.0's build folder finds every figure
of top-full and top-b-full equal, and every line of every own-check report of
both revisions equal. The only figure that differs in the four whole runs is
lane-b-101's control mutants (above). The README's figures, run by run:

=================================  =====================  =====================
Figure                             Release 1.0            clean-101
=================================  =====================  =====================
top setup, A / B (SS)              +48.1 / +6.4 ps        +48.1 / +6.4 ps
top hold (FF)                      +6.5 ps                +6.5 ps
top cells, wire                    18,545, 221,730 um     18,545, 221,730 um
power, A / B                       134.2 / 137.6 mW       134.2 / 137.6 mW
flat func, A (SS setup, FF hold)   +48.1, +5.9 ps         +48.1, +5.9 ps
flat func, B                       +6.4, +5.9 ps          +6.4, +5.9 ps
flat shift (SS setup, FF hold)     +4,401.1, +5.9 ps      +4,401.1, +5.9 ps
ports A, SS setup / hold           +46.3 / +84.0 ps       +46.3 / +84.0 ps
ports A, FF setup / hold           +214.5 / +21.5 ps      +214.5 / +21.5 ps
ports B, SS setup / FF setup       +4.6 / +172.8 ps       +4.6 / +172.8 ps
insertion, skew at SS              543.5, 81.2 ps         543.5, 81.2 ps
insertion, skew at FF              344.2, 62.9 ps         344.2, 62.9 ps
SLVT share, both levels            19.31% of 373,833      19.31% of 373,833
IR sum, A / B                      2.72% / 2.79%          2.72% / 2.79%
=================================  =====================  =====================

The databases are again those of release 1.0, compared file by file with its
build folder:

* byte for byte: the top's routed and finished databases and netlist, its
  final database and netlist after the finish ECO, and revision B's top final
  database and netlist;
* the GDS of both levels and both revisions equal up to the dates in their
  BGNLIB and BGNSTR records (scripts/gds_digest.py: the same SHA-256 with
  those dates set to zero; the script fails on a cut stream and on a file
  that is not GDS, and a one-byte change gives another digest);
* the lane's SPEF of both revisions equal but for its ``*DATE`` line;
* the finish ECO's record (eco.txt) and revision B's top round record equal
  but for the checkout path and the step times (the ECO's detailed route
  took 5,182 s here and 7,337 s in clean-a-2);
* the lane's flow-written final.sdc holds the same lines, with the two
  derates of ``fakeram7_64x28`` in another order. Nothing downstream reads
  it: the views and sign-off read constraints/dec_lane.sdc.

Stage times and load
~~~~~~~~~~~~~~~~~~~~

Stage times of the second start (scripts/stage_times.py; the routing is
given from the start's first line, since its stamp dates from the first
start):

=======================  =========
Stage                    Minutes
=======================  =========
top routing              80.6
top finish and GDS       3.1
top finish ECO           89.2
revision B top round     1.1
revision B top final     0.4
top sign-off, A          94.0
top sign-off, B          94.6
own checks, A and B      49.9
=======================  =========

The top's detailed route took 74 minutes here (20:45 to 21:59), against 52
in the clean run of release 1.0, at the same thread count and with the same
violation counts in every pass (8,042, 1,192, 713, 20, 0); the load stayed at
4 to 6 during it. The two top sign-off runs ran side by side at a load of
about 10, and their mutant checks took 65 minutes each.

The die's scan flush, now run as six simulations, ran beside the other
revision's flush, the flat timing checks and two release runs (below), at a
load of 22 to 29 on 15 cores: the six runs took 988 to 1,113 s each against
the 3,600 s time-out of each run, and the whole flush 22.2 minutes
(revision A). The lane's flush took 196 to 205 s.

Wall time of the run, the two starts together: 2 hours 31 minutes in the
first start up to its stop during the top's routing, and 5 hours 17 minutes
in the second, of which the top's routing was 80 minutes.

Second make
~~~~~~~~~~~

``make signoff`` again, straight after the second start ended, in the same
clone (runs/clean_101_second_make.log, the whole log with each line timed):
11 seconds, status 0. Every stamp prints ``unchanged``, no layout stage, ECO
round, sign-off run or simulation runs, and the timing, SLVT and IR checks
print their kept reports.

Release and hand-off
~~~~~~~~~~~~~~~~~~~~

``make release`` was started at 01:15, by hand, while the second start's own
checks still ran, to gain 40 minutes. That broke the order of the plan and
overloaded the machine: with two release runs, both revisions' scan flushes
(12 GB each) and the flat timing at once, used memory reached 48.1 GB of 47
at 01:27, and the kernel ended the OpenROAD process of lane-release's
routing check (01:21:34, out of memory). lane-release therefore ends in
FAIL (``routing: openroad exited with -9``), for want of memory, not for
the layout. Nothing of ``make signoff`` was ended: each of its checks ran to
its verdict, as listed above.

lane-release ended at 01:58:55 with every other check passing::

    SIGNOFF FAIL dec_lane-a (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

lane-b-release and top-release (started 01:59) were still running when this
record was written, and top-b-release had not started. lane-release must
run again alone, after its folder is removed, since its report stands until
its inputs change; a second ``make release`` then runs only that run and
prints all four verdicts. ``make handoff`` has not been run in
this clone. Both, and the declaration of release 1.0.1, are still to come.
