Clean sign-off runs (clean-a-1, clean-a-2, clean-a-3)
=====================================================

clean-a-1 rebuilt both levels from RTL on an empty build folder. clean-a-2
is the second ``make signoff`` in the same clean checkout and build folder,
after the finish ECO was rewritten; it redid the top's finish ECO and
everything after it, and both revisions' sign-off. clean-a-3, the third
``make signoff`` there (2026-12-25), rebuilt no stage of revision A, ran
revision B's rounds again without a change, and ran every sign-off run and
own check again, beside the last release run. Their records are at
the end.

``make -j2 signoff`` was started at 15:02 on a fresh clone of commit
``0f55a3f`` with an empty build folder and an empty ``HOME``, eight threads a
stage (``LANE_CORES``, ``TOP_CORES``, ``SIGNOFF_CORES`` and ``ECO_CORES`` at 8).
It rebuilt the lane from RTL to GDS (15:02 to 16:23, of which detailed routing
took 50 minutes), wrote the lane's abstract and views, and ran the lane's
whole sign-off (lane-a-clean-1) beside the top's flow. The top went from
synthesis to a routed database by 19:07. Its detailed route took 2 hours 15
minutes, on a machine that was also running the revision B lane work and an
ECO test.

The checkout was moved forward twice while the run went on. Neither change
touches a stage that had started:

- ``1ecb0ad``, before the top's finish ECO: the round extracts each database
  in a session of its own (runs/eco_b.rst, Extraction and the GDS of a round).
- ``3a56710`` and ``174740c``, after the finish ECO stopped with RSZ-0074 (a
  rebuffered net whose incremental global route reached one of its two pins):
  setup is mended by Vt swap and sizing only, and sign-off's ``func`` mode no
  longer times the setup of the scan ports. The flow's own constraints are
  unchanged by the second, so every layout stage stands. The make was started
  again at 19:16 on the targets after the lane's sign-off
  (``make -o signoff-lane signoff-a``), which reran only the finish ECO and
  what follows it.

Lane (lane-a-clean-1)
---------------------

``SIGNOFF PASS dec_lane-a: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The rebuilt lane equals lane-a-route-3 in
every figure of runs/signoff.csv (44,411 cells, 261,620 um of wire) except
``bench_round_cycles``, which is now the sustained rate (320 cycles) instead
of the sparse mean (13.5).

======================================  ===================
Figure                                  lane-a-clean-1
======================================  ===================
setup, ``func`` SS / FF                 +181.5 / +548.4 ps
hold, ``func`` SS / FF                  +36.3 / +10.8 ps
clock latency, skew                     270.0 ps, 41.0 ps
static IR drop                          0.96%
power (TT, workload)                    16.08 mW
placed cells, utilization               44,411, 50.8%
coverage, lines / branches              99.4% / 99.4%
mutants, all / control                  93.3% / 90.0%
DRC, LVS                                0 judged, pass
======================================  ===================

Top (top-a-clean-1)
-------------------

The finish ECO (eco.txt of the run) found setup short of its margin in the
flow's mode, where the scan feeds carry 100 ps of lead, and hold at FF at
2.85 ps. It added 4 hold buffers, resized 5 cells and swapped 8 to another
Vt, 17 of 18,539 cells (0.09%), and routed every signal net again in 91
minutes on ten threads with no violation::

  setup SS worst slack                    -100.50    -105.41
  hold FF worst slack                       2.85       6.84
  total       17  of 18539 standard cells, 0.09% (limit 3%, 556 cells)

The whole run of the top then gave, line by line as the checks ended:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 39 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 52 s
  PASS  parasitics   3 of 3 items passed, 102 s
  PASS  electrical   13 of 13 items passed, 102 s
  PASS  slack        36 of 36 items passed, 104 s
  PASS  corners      11 of 11 items passed, 105 s
  PASS  macros       7 of 7 items passed, 145 s
  FAIL  crossings    5 of 6 items passed, 160 s
  PASS  constrained  19 of 19 items passed, 440 s
  FAIL  clocks       14 of 16 items passed, 442 s
  PASS  exceptions   3 of 3 items passed, 443 s
  PASS  sdc          21 of 21 items passed, 463 s
  PASS  routing      6 of 6 items passed, 553 s
  PASS  bench        16 of 16 items passed, 563 s
  PASS  gatesim      24 of 24 items passed, 627 s
  PASS  power        4 of 4 items passed, 662 s
  PASS  rtl          6 of 6 items passed, 717 s
  PASS  ir           2 of 2 items passed, 792 s
  PASS  coverage     3 of 3 items passed, 875 s
  PASS  lvs          7 of 7 items passed, 962 s
  PASS  mutants      2 of 2 items passed, 2632 s

The run was still in DRC, with ``routing``, ``levels``, ``goals`` and ``record``
still to report, when this record was committed, so it has no verdict, no
report.json and no figures in runs/signoff.csv.

The failures, with their causes:

- ``clocks``: the two APB reset synchronizer flops see a clock slew of
  101.8 ps at TT against 60 ps. The slew is the same on the flow's finished
  database before the ECO (101.9 ps on
  ``clknet_2_0__leaf_clock_apb_channel_clk``, 10 loads), so it comes from the
  APB channel's tree and not from the ECO. top-a-route-3 passed this item
  with the same scripts, so the tree's leaf clustering on this rebuild is
  the next thing to read.
- ``crossings``: with the scan ports' setup no longer timed in ``func``, the
  tool takes ``scan_in`` as an asynchronous input and found 32 crossings into
  the lanes' scan inputs with no entry. The configuration now lists
  ``scan_in`` as a static crossing with its reason; no run has read it yet.

Sign-off's worst slacks, from its timing reports:

=========  ===========  ==========
Mode       Setup SS     Hold FF
=========  ===========  ==========
``func``   +34.3 ps     +6.7 ps
``shift``  +4,398.8 ps  +6.7 ps
=========  ===========  ==========

Own checks (checks-clean-1)
---------------------------

The own checks were run by hand beside the top's whole run, on its
``layout`` and ``parasitics`` folders and on the final databases, with the
targets and scripts of the commit (``make flat-timing clock-insertion
port-check slvt-share`` with ``TOP_SIGNOFF`` and ``LANE_SIGNOFF`` set to the
two runs), since the make's own checks would have started only after the
top's DRC::

  func  SS  setup     34.3 ps  hold     29.4 ps  PASS
  func  FF  setup    233.0 ps  hold      5.8 ps  PASS
  shift SS  setup   4398.8 ps  hold     29.4 ps  PASS
  shift FF  setup   4612.4 ps  hold      5.8 ps  PASS
  SS  insertion  542.8 ps (at most 595)  skew   81.4 ps (at most 100)  PASS
  FF  insertion  343.9 ps (at most 595)  skew   62.7 ps (at most 100)  PASS
  SS  ports  setup   -17.9 ps  hold    81.4 ps  outside latency 595.0 ps  FAIL
  FF  ports  setup   191.9 ps  hold    20.3 ps  outside latency 376.9 ps  PASS
  SLVT 19.27% of 373831 standard cells (at most 28%), lane utilization 50.4%  PASS

Flat timing passes at every mode and corner for the first time. The port
check's miss is ``corr_ready`` into ``u_frame_tracker.corr_logical[6]``
through eleven cells, with the outside register at 595 ps. The flow's 60 ps
lead on that input was not enough on this layout, and the finish ECO, whose
setup repair worked on the scan feeds first, did not reach it.

The lane's four-state runs on its synthesized and final netlists and the
flush of its four chains passed (1,123 shift cycles). The flush of the die's 36 chains (59 to 1,279 flops, 1,367 shift cycles)
passed on the top's final netlist with the lane's in all eight lanes. The
four-state runs on the die's netlists were still running when this record
was committed. The IR sum
reads the top's report.json, which the run writes at its end, so it has not
run. The top's own ``ir`` check passed.


Second clean sign-off (clean-a-2)
---------------------------------

``make -j3 signoff`` (``LANE_CORES=8 TOP_CORES=8 SIGNOFF_CORES=5
ECO_CORES=10``, empty ``HOME``) ran from 23:24 to about 04:00 in the clean
checkout of clean-a-1, moved to commit ``965a818``, on clean-a-1's build
folder. make reran what the new commit changed: the top's finish ECO
(eco/round.tcl and its new scripts, runs/top_closure_a.rst, Clean rebuild),
revision B's rounds of both levels, and every sign-off run and own check.
The lane's stages are content-stamped and were kept, and its finish step
wrote the same GDS again. The top's stages up to the finished layout are
date-based: the SDC's change of ``174740c`` touches only sign-off's ``func``
mode and not the flow's, so its date in the checkout was set back to that of
the clone before the run, which kept clean-a-1's top layout. The pending list
was emptied at commit ``5c9068b`` while the top's whole run was going on; the
run had read the old list.

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
lane-a-clean-2 (lane-full)             ``SIGNOFF PASS dec_lane-a: 28 passed``
lane-b-2 (lane-b-full)                 ``SIGNOFF PASS dec_lane-b: 29 passed``
top-a-clean-2 (top-full)               ``SIGNOFF FAIL daffodil_dec-a: 28 passed; failed: clocks``
top-b-2 (top-b-full)                   ``SIGNOFF PASS daffodil_dec-b: 30 passed``
lane-a-release (``--release``)         ``SIGNOFF PASS dec_lane-a: 29 passed``
top-a-release (``--release``)          ``SIGNOFF PASS daffodil_dec-a: 30 passed``
=====================================  ==========================================================

top-a-clean-2 failed ``clocks`` on one item only::

  fail pending/slew/*: nothing fails under the pending row daffodil_dec:clocks:slew/*: remove the row

The clock slew item itself passed: the finish ECO's two clock buffers took
the APB reset synchronizer's clock pins under 60 ps at TT. The row was
removed (``5c9068b``), and the release run of the top, a whole run on the
same databases from that commit, gave SIGNOFF PASS with every check,
``clocks``, DRC (0 judged) and ``levels`` among them. Both revisions' lane
runs and revision B's top run passed whole.

Sign-off's figures (report.json of each run):

=================================  ==============  ==============
Figure                             Revision A      Revision B
=================================  ==============  ==============
top setup, ``func`` SS             +48.1 ps        +6.4 ps
top hold, FF                       +6.5 ps         +6.5 ps
top clock latency, skew            483.4, 72.1 ps  483.4, 72.1 ps
top static IR drop                 1.76%           1.80%
top power (TT, workload)           134.2 mW        137.6 mW
top placed cells                   18,545          18,545
top cells changed for revision B   -               0 (limit 556)
lane setup, ``func`` SS            +181.5 ps       +139.8 ps
lane hold, FF                      +10.8 ps        +10.8 ps
lane cells changed for revision B  -               0 (limit 1,332)
DRC, LVS                           0, pass         0, pass
=================================  ==============  ==============

The top's setup and hold in report.json are sign-off's worst over the die,
lane views included; its own timing reports read +131.0 ps (A) and +89.4 ps
(B) at SS on the top's paths. Revision B's worst path is the ingress head
register into ``u_rec_ingress.gen_lane[5].u_dispatch_control.q[0]``, the
class that top-b-estimate missed by 11.0 ps before the finish ECO.

Own checks of clean-a-2 (checks-clean-2 for revision A, checks-b-2 for B),
the make's own runs on the whole runs' layouts and parasitics::

  revision A
  func  SS  setup     48.1 ps  hold     28.0 ps  PASS
  func  FF  setup    255.2 ps  hold      5.9 ps  PASS
  shift SS  setup   4401.1 ps  hold     28.0 ps  PASS
  shift FF  setup   4613.8 ps  hold      5.9 ps  PASS
  SS  insertion  543.5 ps (at most 595)  skew   81.2 ps (at most 100)  PASS
  FF  insertion  344.2 ps (at most 595)  skew   62.9 ps (at most 100)  PASS
  SS  ports  setup    46.3 ps  hold    84.0 ps  outside latency 595.0 ps  PASS
  FF  ports  setup   214.5 ps  hold    21.5 ps  outside latency 376.8 ps  PASS
  SLVT 19.31% of 373833 standard cells (at most 28%), lane utilization 50.4%  PASS
  IR sum 19.03 mV = 2.72% (at most 3%), top 12.31 mV = 1.76% (at most 2%), lane 6.72 mV = 0.96% (at most 1%) of 700 mV  PASS

  revision B
  func  SS  setup      6.4 ps  hold     28.0 ps  PASS
  func  FF  setup    213.6 ps  hold      5.9 ps  PASS
  SS  ports  setup     4.6 ps  hold    84.0 ps  outside latency 595.0 ps  PASS
  FF  ports  setup   172.8 ps  hold    21.5 ps  outside latency 376.8 ps  PASS
  IR sum 19.53 mV = 2.79% (at most 3%), top 12.61 mV = 1.80% (at most 2%), lane 6.92 mV = 0.99% (at most 1%) of 700 mV  PASS

(Revision B's shift, insertion and SLVT lines equal revision A's, the layout
being the same.) The four-state runs pass on the RTL and on the synthesized
and final netlists of both levels (revision B: both final netlists), and the
lane's four chains flush at both revisions (1,123 shift cycles). The flush of
the die's 36 chains at both revisions was still running when this record was
committed. The port check at 595 ps now passes at both revisions; the
revision A top's ``corr_ready`` path, 17.9 ps short in checks-clean-1, reads
+46.3 ps.


Third pass (clean-a-3) and the release runs
-------------------------------------------

``make signoff SIGNOFF_CORES=5`` was started at 04:53 on 2026-12-25 in the same clean
checkout, moved to commit ``75890fc``, on the same build folder. Since
``965a818`` the checkout had changed only records, docs and the pending list
(emptied at ``5c9068b``), so no stage of either level ran again, and make
redid the four whole sign-off runs and the own checks.

The make was started without ``-j``, so it took revision A's half first and
would have started revision B's only after revision A's checks. At 05:53,
with lane-a-clean-3 passed and the top's whole run under way, the two outer
make processes were stopped by their ids and that sign-off run left to go on.
Revision B's half was started as ``make -o signoff-lane -o lane-views
signoff-b SIGNOFF_CORES=5``: the two ``-o`` keep make from copying revision
A's lane files again while revision A's top run reads them. Revision A's own
checks were started once top-a-clean-3 ended, as ``make -k checks-sta
four-state scan-flush lane-check``, and at 07:14 again with ``-j3`` so that
the flat timing sessions and simulations run side by side. At 07:13 revision
B's make was stopped the same way while top-b-3 ran on, its simulations were
started at once (``make -k four-state-lane-final four-state-top-final
scan-flush`` with revision B's settings) and its flat timing after top-b-3
(``make -k checks-sta`` with revision B's settings). Each of these is a part
of the recipe of ``signoff-a`` or ``signoff-b``, with the same settings.

The lane's finish step copies its database at every make, which made the
revision A lane database newer than revision B's rounds, so both rounds ran
again. The lane's round and the top's round found nothing short, changed no
cell and routed nothing; the lane's three Liberty views and the top's final
netlist they wrote are byte-equal with the hand-off copies of clean-a-2, and
both levels' GDS differ from those copies only in the dates of the library
and structure headers (every other GDS record equal, compared record by
record with a short Python script run by hand, not committed).

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
lane-a-clean-3 (lane-full)             ``SIGNOFF PASS dec_lane-a: 28 passed``
top-a-clean-3 (top-full)               ``SIGNOFF PASS daffodil_dec-a: 29 passed``
lane-b-3 (lane-b-full)                 ``SIGNOFF PASS dec_lane-b: 29 passed``
top-b-3 (top-b-full)                   ``SIGNOFF PASS daffodil_dec-b: 30 passed``
lane-a-release (``--release``)         ``SIGNOFF PASS dec_lane-a: 29 passed``, release true
top-a-release (``--release``)          ``SIGNOFF PASS daffodil_dec-a: 30 passed``, release true
lane-b-release (``--release``)         ``SIGNOFF PASS dec_lane-b: 30 passed``, release true
top-b-release (``--release``)          ``SIGNOFF PASS daffodil_dec-b: 31 passed``, release true
=====================================  ==========================================================

The whole runs list ``record`` as not applicable, since they write the
figures (``--record``) rather than compare them; the release runs compare
them and pass. Every figure that the four whole runs wrote to runs/signoff.csv
equals clean-a-2's, so the file is unchanged. The first three release runs
ran after clean-a-2 from a checkout at ``5c9068b``; the first try of
top-b-release stopped with the machine's session after its ``rtl`` check, and
it was run again whole from 04:54 to 06:41 beside clean-a-3, at ``-j 5``. Its
``drc`` check cuts the GDS into windows at its start; revision B's top round
wrote the GDS again at about 06:10 with the same content apart from the
dates in its headers, and the run's recorded input hashes match the files as they
are now.

Own checks of clean-a-3 (checks-clean-3 for revision A, checks-b-3 for B)::

  revision A (make -j3 -k checks-sta four-state scan-flush lane-check)
  SLVT 19.31% of 373833 standard cells (at most 28%), lane utilization 50.4%  PASS
  IR sum 19.03 mV = 2.72% (at most 3%), top 12.31 mV = 1.76% (at most 2%), lane 6.72 mV = 0.96% (at most 1%) of 700 mV  PASS
  FOUR STATE PASS
  FOUR STATE PASS
  FOUR STATE PASS
  FOUR STATE PASS
  SCAN FLUSH PASS dec_lane: 4 chains of 1034 to 1035 flops, 1123 shift cycles
  FOUR STATE PASS
  func  SS  setup     48.1 ps  hold     28.0 ps  PASS
  func  FF  setup    255.2 ps  hold      5.9 ps  PASS
  shift SS  setup   4401.1 ps  hold     28.0 ps  PASS
  shift FF  setup   4613.8 ps  hold      5.9 ps  PASS
  SS  insertion  543.5 ps (at most 595)  skew   81.2 ps (at most 100)  PASS
  FF  insertion  344.2 ps (at most 595)  skew   62.9 ps (at most 100)  PASS
  SS  ports  setup    46.3 ps  hold    84.0 ps  outside latency 595.0 ps  PASS
  FF  ports  setup   214.5 ps  hold    21.5 ps  outside latency 376.8 ps  PASS
  SCAN FLUSH PASS daffodil_dec: 36 chains of 59 to 1279 flops, 1367 shift cycles

  revision B (checks-sta, four-state-lane-final, four-state-top-final, scan-flush)
  SLVT 19.31% of 373833 standard cells (at most 28%), lane utilization 50.4%  PASS
  IR sum 19.53 mV = 2.79% (at most 3%), top 12.61 mV = 1.80% (at most 2%), lane 6.92 mV = 0.99% (at most 1%) of 700 mV  PASS
  func  SS  setup      6.4 ps  hold     28.0 ps  PASS
  func  FF  setup    213.6 ps  hold      5.9 ps  PASS
  shift SS  setup   4401.1 ps  hold     28.0 ps  PASS
  shift FF  setup   4613.8 ps  hold      5.9 ps  PASS
  SS  insertion  543.5 ps (at most 595)  skew   81.2 ps (at most 100)  PASS
  FF  insertion  344.2 ps (at most 595)  skew   62.9 ps (at most 100)  PASS
  SS  ports  setup     4.6 ps  hold    84.0 ps  outside latency 595.0 ps  PASS
  FF  ports  setup   172.8 ps  hold    21.5 ps  outside latency 376.8 ps  PASS
  FOUR STATE PASS
  FOUR STATE PASS
  SCAN FLUSH PASS dec_lane: 4 chains of 1034 to 1035 flops, 1123 shift cycles
  SCAN FLUSH PASS daffodil_dec: 36 chains of 59 to 1279 flops, 1367 shift cycles

Each four-state run's log (run.log in its folder) ends ``FOUR STATE
PASS``: revision A's RTL run (220 records, 176 of 176 correction words, 6,463
core and 676 APB cycles), the lane's synthesized and final netlists (12
records, 2 of 2 steps, 8 of 8 correction words each) and the die's
synthesized and final netlists (96 records, 64 of 64 correction words, 1,530
core and 162 APB cycles each), and revision B's lane and die final netlists
with the same counts. Every own check passes at both revisions, the flush of
the die's 36 chains among them: it took 39 minutes at
each revision (07:30 to 08:09 and 07:22 to 08:01), under the simulation
time-out of 60 minutes. The lane check ended with
``check_floorplan: all passed``. Every figure equals clean-a-2's.

clean-a-3 took 3 hours 20 minutes, from 04:53 to 08:13. The top's whole
runs, at five threads each beside the other work, ended their DRC 5,567 s
(revision A) and 5,096 s (revision B) after they started; the lanes' runs ended theirs at 2,010 s and 1,952 s.
