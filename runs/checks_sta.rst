Flat timing, insertion delay, SLVT share and IR sum (checks-sta)
================================================================

Four of the project's own checks cover what the sign-off tool does not judge
across the hierarchy. Each is a make target that prints a short report, writes
it to ``build/checks/sta/`` and exits nonzero on a miss or on any input that it
cannot read. ``make checks-sta`` runs all four.

=====================  ==========================================================  =====================
Target                 Judges                                                      Limit
=====================  ==========================================================  =====================
``flat-timing``        worst setup and hold slack of both levels together, in      no negative slack
                       ``func`` and ``shift`` at SS and FF
``clock-insertion``    latest arrival from the ``clk`` port at any flop or         595 ps, 100 ps
                       SRAM clock pin, and skew across all flops, at SS and FF
``slvt-share``         SLVT share of the standard cells over the top and           28%
                       eight lanes, with the lane's utilization reported
``ir-sum``             top's worst static drop plus the lane's, and each           3%, 2% top, 1% lane
                       level's own share, of the supply that the tool used
=====================  ==========================================================  =====================

Every input is a make variable. The defaults are the whole sign-off runs in
``build/signoff/lane-full`` and ``build/signoff/top-full`` (``LANE_SIGNOFF``,
``TOP_SIGNOFF``) and the final databases in ``build/dec_lane/a`` and
``build/daffodil_dec/a`` (``LANE_FINAL``, ``TOP_FINAL``).

How the checks work
-------------------

Flat timing runs one OpenSTA session for each mode and corner (four in all,
two threads each). A session reads the top's ``layout/final.v`` and the lane's,
links ``daffodil_dec``, reads the top's ``parasitics/CORNER.spef`` and the
lane's with ``-path`` for each of ``u_lane0`` to ``u_lane7``, and then the
top's SDC with ``SIGNOFF_MODE`` and ``REVISION`` set, clocks propagated and
on-chip variation. A session fails when an instance other than a tap, filler
or decap has no timing view, when the eight lanes are not all found and
filled, when any driver that has a load lacks parasitics, or when a register
is reached by no clock. The worst path of each path group follows the summary.

The kit's sequential libraries are read through copies in
``build/checks/sta/liberty/``. With ``test_mode`` and ``scan_en`` held at 1,
OpenSTA passes no rising edge through an ``ICG`` cell, because the condition
on its falling-only arc disables the default arc. With the kit's files, 29,528
of 36,937 flops had no clock in ``shift``::

    shift SS  setup   4282.1 ps  hold   -260.9 ps  FAIL (5048 loaded drivers without full parasitics)
    registers without a clock: 29528

With the condition removed in the copies, every register is clocked and the
worst shift hold moved from -260.9 to -284.4 ps on the same data.

The insertion delay check runs in the ``func`` sessions. A pin's insertion
delay is its nominal arrival, midway between the early and late arrival under
the SDC's 5% derates. The report breaks the figures down by level and lane and
gives the late figure beside them.

The SLVT check counts the standard cells of each final database (no fill,
decap or tap) in openroad. Its lane figures equal the sign-off tool's:
44,411 cells, 5,818.0 um2 of cells, 810.1 um2 of macros and a core of
13,155.1 um2 in the lane's whole run.

The IR sum reads each level's ``report.json`` (figures ``ir_drop_mv`` and
``ir_drop_pct``, whose ratio gives the supply) and every
``ir/NET.voltage.csv``. A level counts the larger of the tool's figure and the
worst drop found in its voltage files. The two levels must have been judged at
the same supply.

What ran on what data
---------------------

No top-level whole run existed during this work, so no check has yet run on
the final data of both levels. The runs used these stand-ins:

* top: the clock-tree database ``build/daffodil_dec/a/cts.odb`` of 01:38,
  written out as a netlist and SPEF by ``write_verilog`` and
  ``estimate_parasitics -placement`` (no routing);
* lane: the lane's whole sign-off run (``build/signoff/lane-full``, verdict
  FAIL) with its ``layout/final.v``, extracted ``SS.spef`` and ``FF.spef``,
  ``ir/`` files and ``build/dec_lane/a/final.odb``.

Flat timing at SS, 3 min 44 s and 5.3 GB a session, 15 minutes for all four::

    func  SS  setup   -123.4 ps  hold   -207.4 ps  FAIL
    func  FF  setup     49.3 ps  hold   -240.6 ps  FAIL
    shift SS  setup   4355.8 ps  hold   -207.4 ps  FAIL
    shift FF  setup   4528.5 ps  hold   -240.6 ps  FAIL

Every loaded driver was annotated, so the top's SPEF and the eight copies of
the lane's joined across the lane pins. The worst setup path runs from
``scan_in[0]`` into ``u_lane0``'s scan input through 356 ps at one hold
buffer, and the worst hold path ends at a ``rec_`` pin register of the
top. Both rest on the top's placement estimate and its clock tree from before
routing, so they only show that the check works.

Insertion delay and skew on the same data::

    SS  insertion  849.6 ps (at most 595)  skew  317.8 ps (at most 100)  FAIL
    FF  insertion  635.9 ps (at most 595)  skew  285.1 ps (at most 100)  FAIL

=============  =======  ==========  =========  ========
Group (SS)     Pins     Earliest    Latest     Spread
=============  =======  ==========  =========  ========
Top flops      3,841    531.8 ps    849.6 ps   317.8 ps
Lane flops     33,096   573.0 ps    742.2 ps   169.2 ps
Each lane      4,137    -           -          40 to 42 ps
SRAMs          24       602.6 ps    743.5 ps   140.9 ps
=============  =======  ==========  =========  ========

Inside a lane the tree spreads about 41 ps, as the lane's own run reports
(``clock_skew_ns`` 0.041). The miss is at the top: its own flops spread over
318 ps, the latest being the ``rec_`` pin registers (``u_rec_ingress.pin_data``).
The lane flops arrive at 573 to 742 ps, and with the lane's own latency of
270 ps (``clock_latency_ns`` of its run) the lane clock pins are reached at
about 300 to 470 ps, against the plan's 250 ps. This was not measured at the
pins themselves. The top's tree is the one from before routing and is not
final.

SLVT share with the lane's final database and the top's clock-tree database::

    SLVT 18.92% of 380652 standard cells (at most 28%), lane utilization 50.4%  PASS

The lane holds 20.27% SLVT cells (9,003 of 44,411) and the top none. The
lane's utilization is 50.4% with cells and macros over the core, 44.2% for the
cells alone and 47.1% over the core less the macros.

IR sum with the lane's run in place of both levels (the top has no run yet)::

    IR sum 13.44 mV = 1.92% (at most 3%), top 6.72 mV = 0.96% (at most 2%), lane 6.72 mV = 0.96% (at most 1%) of 700 mV  PASS

The lane alone drops 6.72 mV (0.96%) on VDD at ``u_corr_ram.u_macro``,
which leaves 0.28 mV of its 1% share.

Seen to fail
------------

==================  ==========================================================  =========================================================
Check               Input                                                       Result
==================  ==========================================================  =========================================================
flat-timing         default paths, before the whole runs                        ``cannot read file build/signoff/lane-full/layout/final.v``
flat-timing         a lane parasitics folder without ``SS.spef``                ``cannot read build/checks/sta/bad/SS.spef``
flat-timing         the lane's port stub as the lane netlist                    ``u_lane0 holds no cells, so the lane netlist did not link``
flat-timing         both parasitics folders empty (a dry run)                   ``FAIL (no parasitics read)``
flat-timing         placement-estimated lane SPEF, which has no clock nets      ``FAIL (5048 loaded drivers without full parasitics)``
flat-timing         the kit's sequential libraries in ``shift``                 29,528 registers without a clock
flat-timing         the data above                                              FAIL on negative setup and hold slack
clock-insertion     the data above                                              FAIL, 849.6 ps and 317.8 ps at SS
slvt-share          the lane's database given as the top's                      ``the top holds 0 instances of dec_lane, expected 8``
slvt-share          default paths, before the final databases                   ``cannot read build/dec_lane/a/final.odb``
slvt-share          ``SLVT_LIMIT=25`` on floorplan and synthesis data (27.64%)  FAIL
ir-sum              default paths, before the top's run                         ``cannot read build/signoff/top-full/report.json``
ir-sum              one lane node at 0.6925 V, with the tool's figure to match  lane 1.07% (at most 1%), FAIL
ir-sum              a voltage file with '-' in place of a voltage               ``line 101: '-' is not a number``
ir-sum              an ``ir/`` folder without voltage files                     ``no NET.voltage.csv``
ir-sum              a ``report.json`` from a run that left ``ir`` out           ``the run left out the check ir``
==================  ==========================================================  =========================================================

The bad inputs were written under ``build/checks/sta/`` and are not kept.

Notes
-----

The lane's floorplan database of 01:13 held 12,980 SLVT cells (28.9%),
though ``lane-synth`` bars SLVT from mapping: ``lane-floorplan`` ran the
flow's synthesis again with ``DONT_USE_CELLS`` that allows SLVT, as its log
shows. The lane's final database holds 20.27%.

``make flat-timing clock-insertion`` stops after the first target fails:
use ``make -k`` for both reports. With ``make -j2``, set ``STA_THREADS=1``.

Not yet checked: any check on the top's whole run (its final netlist, its
extracted SPEF joined to the lanes', its IR report and final database), and
so every figure at the top level above. The top's SPEF may name lane pins
differently from the estimate used here, which the annotation count will
show.

Results on both levels' whole runs (checks-sta-2)
-------------------------------------------------

The checks then ran on the whole sign-off runs lane-a-route-2 and
top-a-route-1 (build/signoff/lane-full and build/signoff/top-full) and the
final databases, with ``make -k flat-timing clock-insertion slvt-share``.

==========================  ==================================  ======
Check                       Figure                              Result
==========================  ==================================  ======
flat timing, func, SS       setup -41.6 ps, hold +15.6 ps       FAIL
flat timing, func, FF       setup +134.6 ps, hold -7.7 ps       FAIL
flat timing, shift, SS      setup +4,437.5 ps, hold +15.6 ps    PASS
flat timing, shift, FF      setup +4,613.8 ps, hold -7.7 ps     FAIL
insertion and skew, SS      506.8 ps, 77.0 ps                   PASS
insertion and skew, FF      323.1 ps, 57.7 ps                   PASS
SLVT share                  19.22% of 374,701 cells             PASS
lane utilization            50.4% (cells and macros)            report
==========================  ==================================  ======

The setup miss at SS is two endpoints on the scan-in ports: ``scan_in[18]``
reaches ``u_lane4/u_ingress.entry[2][4]`` through the top's port buffers and
a 246 ps hold buffer inside the lane that drives a 45 fF net. Each level
meets its own port budget alone, and the miss appears only when both are
added. The hold miss at FF is the one that sign-off also reports at the top
(5 endpoints, worst -7.65 ps), from the egress relays to the scan inputs of
``u_core_regs`` counters, so flat timing adds no new hold miss. The top's own
registers are clocked from 428 to 475 ps at SS and each lane's from about
460 to 505 ps, so the spread of 77 ps is mostly between the top and the
lanes.

Gated registers in shift without edited Liberty
-----------------------------------------------

The flat sessions now read the kit's sequential libraries where they lie. To
keep the registers behind the clock gates timed in ``shift``, each session
sets ``SE`` to 0 at the ``ICG`` cells alone after reading the SDC
(scripts/flat_timing.tcl). With ``ENA`` free, the gate passes the clock
through the same arc as when ``SE`` holds it open. The bad input is the one
recorded above: with the kit's libraries and no such constraint, 29,528
registers had no clock in ``shift``. On top-a-route-2 with the constraint,
both ``shift`` sessions report ``registers without a clock: 0``. In a lane
session of its own (the lane's final netlist, no parasitics), the same
constraint took the unclocked count from 3,458 to 0.

Link ports against the neighbours (port-check)
----------------------------------------------

``make port-check`` summarizes ``port_SS.rpt`` and ``port_FF.rpt``, which the
flat ``func`` sessions write after the insertion check. The session adds a
virtual clock ``clk_outside`` with the period of ``clk`` and a latency of
595 ps at SS, and at FF 595 ps times the ratio of this die's insertion delay
at FF to that at SS (read from ``clock_SS.rpt``, so the FF session waits for
the SS one). The link budgets of the specification are added against it with
``-add_delay`` (the budgets against the mean arrival cannot be replaced, since
they carry a reference pin), and the paths launched or captured by
``clk_outside`` are sorted to their link by port. A link without such a path
fails the session.

On top-a-route-1 (checks-sta-3, the bad input) the check fails at both
corners; runs/top_closure_a.rst gives its table. On top-a-route-2, after the
climb's two stages and the flow's 60 ps link margins (checks-sta-4)::

    SS  ports  setup    26.9 ps  hold   -18.3 ps  outside latency 595.0 ps  FAIL
    FF  ports  setup   218.2 ps  hold   -40.4 ps  outside latency 377.8 ps  FAIL

The same run gave::

    func  SS  setup    -59.2 ps  hold     29.5 ps  FAIL
    func  FF  setup     92.5 ps  hold      9.3 ps  PASS
    shift SS  setup   4424.5 ps  hold     29.5 ps  PASS
    shift FF  setup   4572.5 ps  hold      9.3 ps  PASS
    SS  insertion  534.7 ps (at most 595)  skew   75.7 ps (at most 100)  PASS
    FF  insertion  339.5 ps (at most 595)  skew   55.0 ps (at most 100)  PASS

Both remaining misses had a cause in the flow, which top-a-route-3 addresses
(runs/top_closure_a.rst).

Clean run
---------

On the layouts of the clean make signoff (checks-clean-1, record in
signoff_clean_a.rst) flat timing passes at every mode and corner, with the
scan ports' setup no longer timed in ``func``, where ``scan_en`` is held at 0
(doc/plan.rst, Clocks and timing). Insertion delay and skew pass at both
corners, the SLVT share passes, and the port check misses input setup by
17.9 ps at SS on ``corr_ready``.
