Revision B timing ECO
=====================

Revision B moves ``clk`` from 1.04167 ns to 1.000 ns at SS. Each round is a
make target of flow/eco.mk that runs eco/round.tcl on the database of the
round before it, starting from the frozen revision A databases of the lane
master and the top. A round extracts the database, reads the SDC at the
revision's period in the flow's mode (``scan_en`` and ``test_mode`` free, so
``func`` and ``shift`` paths are timed together), and repairs only what is
short of its margin: slew and capacitance, then setup by Vt swap, sizing and
buffers, then hold. Unchanged cells are locked while the new and resized
cells are legalized, and the round stops before routing when its changes
since the frozen database exceed 3% of that database's standard cells.

Lane master (lane-b-round1)
---------------------------

The lane's round started from the revision A lane of the clean run
(clean-a-1) and found nothing short of its 5 ps margins at 1.0 ns, so
its database, netlist and GDS are those of revision A::

  round1 of dec_lane, revision b, clk period 1000.00 ps
  nothing short of its margin: the outputs are copies of the start database
  total   0  of 44411 standard cells, 0.00% (limit 3%, 1332 cells)
  SLVT 9003 of 44411 standard cells, 20.27%

=====================================  ==========  ==========
Flow extraction, flow mode (ps)        Before      After
=====================================  ==========  ==========
setup SS worst slack                   +81.94      +81.94
hold SS worst slack                    +36.28      +36.28
setup FF worst slack                   +240.41     +240.41
hold FF worst slack                    +10.79      +10.79
TNS, every corner and check            0           0
slew and capacitance misses            0           0
=====================================  ==========  ==========

The lane's whole sign-off at revision B (lane-b-1, signoff/dec_lane_eco.toml)
gives ``SIGNOFF PASS dec_lane-b: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``, with sign-off's own extraction:

=====================  ==============  ==============
Sign-off slack (ps)    Setup           Hold
=====================  ==============  ==============
``func`` SS            +139.8          +36.3
``func`` FF            +510.3          +10.8
``shift`` SS           +4,765.5        +36.3
``shift`` FF           +4,871.3        +10.8
=====================  ==============  ==============

TNS is 0 at every corner. The check ``frozen`` counts 0 cells added, removed,
resized or moved and 0 nets routed again, against the revision A layout, and
the goals hold the period at 1.0 ns and the changes under 1,332 cells (3%
of 44,411). The lane's clock latency is 270.0 ps at SS with 41.0 ps of skew,
and its SLVT share 20.27%. Equivalence with the RTL passes. Power at the
workload is 16.48 mW at 1.0 ns and the static drop 0.99%.

Two settings of signoff/dec_lane_eco.toml follow from the unchanged
database. Sign-off does not compare a layout with an identical file
(``error run: frozen.start is the final layout itself``), so the frozen
start is the flow's DEF of the same revision A layout. The workload run is
given ``+period_ns=1.0``, since power is judged at the signed-off period.

Extraction and the GDS of a round
---------------------------------

The first whole run of the lane at revision B failed LVS on
``gds/wires``::

  fail gds/wires: 54497 wires, vias or pins of the database are missing from the GDS

The round had extracted its own block before writing the DEF that the GDS is
streamed from. The extractor rewrites every wire of the block in its own
order, and a DEF written after it was half the size of the flow's (27.7 MB
against 54.9 MB for the same lane, read and written with nothing else done).
KLayout streamed that DEF with only warnings. The same rewrite explains the
hundreds of thousands of misplaced markers that the detailed router had met
on wires that a round kept, which is why the round had routed every signal
net again. Each database is now extracted by a session of its own
(eco/extract.tcl), and the round writes its database and DEF before the
final extraction. The lane's revision B GDS is then the same size as
revision A's (66,150,136 bytes) and LVS passes.

Incremental routing
-------------------

With the wires left as the router wrote them, a round can keep the wires of
every net whose pins did not change. A test round on the lane at revision B
with the hold margin raised to 14 ps (so that it had work to do) added 24
buffers and freed 52 nets. With guides left only on those nets, the router
kept every other wire and met 45 violations after its first pass, where the
same round with the block extracted in place had met 661,964 at 30% of that
pass. Every pass still visits the whole die, though: pin access took 12
minutes and the first pass 21 minutes on four threads, and the second pass
had brought the count to 39 when the test was stopped at 50% of it to free
the machine for the clean run. A round of this kind takes about as long as
routing the lane again, so the rounds keep routing every signal net from its
guides, with the extraction fixed as above. The test's script is not part of
the flow.

Top (top-b-round1)
------------------

Before the round, the top's finished database of the clean run
(``finish.odb`` of clean-a-1, before its finish ECO) was timed at 1.0 ns in
sign-off's ``func`` mode at SS with the flow's extraction (top-b-estimate):

=========================================================  ========
Endpoint class at 1.0 ns                                   Endpoints
=========================================================  ========
``u_rec_ingress`` dispatch control (``q[0]``, ``q[1]``)    12
``u_egress_arbiter.corr_data``                             1
=========================================================  ========

WNS was -11.0 ps and TNS -86.1 ps. Every failing path starts at the ingress
head registers, runs through five levels of wide AND and OR gates and an
INVx1 that drives 15.6 fF at a 180 ps slew, and crosses the spine to a
dispatch register whose clock arrives 87 ps before the launching one. One
cause repeats, so it is mended in revision A's finish ECO, which repairs
setup to a margin of 47 ps at revision A's period (1,041.67 ps less 1,000 ps
is 41.7 ps, plus 5 ps) and launches the link inputs from the neighbours'
registers at 595 ps (runs/top_closure_a.rst, Clean rebuild). That round, on
clean-a-2's checkout, routed the top again in 122 minutes with no violation::

  setup SS worst slack                     -17.35      46.29
  hold FF worst slack                        2.85       7.39
  total   198  of 18539 standard cells, 1.07% (limit 3%, 556 cells)
  SLVT 173 of 18545 standard cells, 0.93%

Revision B's round then started from that database at 1.0 ns and found no
setup or hold miss in the flow's extraction, which equals sign-off's, so it
kept the database as it is (``make top-eco-b`` in clean-a-2, 86 s)::

  round1 of daffodil_dec, revision b, clk period 1000.00 ps
  nothing short of its margin: the outputs are copies of the start database
  setup SS worst slack                       4.62       4.62
  hold FF worst slack                        7.57       7.57
  total     0  of 18545 standard cells, 0.00% (limit 3%, 556 cells)

Its worst setup path at SS is ``corr_ready`` into
``u_frame_tracker.corr_logical[6]`` against the outside registers at 595 ps.
The record's line ``misses left after the round: setup at FF`` (-45.3 ps) is
the same virtual clock at FF, where the round keeps the 595 ps latency; the
flat port check scales it to the die's FF insertion ratio (about 377 ps) and
judges FF setup there. The round's revision B triggers are 0 ps for setup and
hold (flow/eco.mk), so a round routes the die again only for a real miss;
at the usual 5 ps it would have spent 90 minutes routing for paths that are
SLVT all through and take no further upsizing.

The top's changes for revision B, counted by the round and by sign-off's
``frozen`` check against revision A's DEF, are 0 of 556, and the lane's 0 of
1,332.

Revision B's sign-off (clean-a-2)
---------------------------------

=================================  ==================================================
Run                                Verdict
=================================  ==================================================
lane-b-2 (lane-b-full)             ``SIGNOFF PASS dec_lane-b: 29 passed``
top-b-2 (top-b-full)               ``SIGNOFF PASS daffodil_dec-b: 30 passed``
lane-b-release (``--release``)     ``SIGNOFF PASS dec_lane-b: 30 passed``
=================================  ==================================================

Both runs' ``frozen`` checks pass against revision A's DEF (0 cells added,
removed, resized or moved, 0 nets routed again), equivalence with the RTL
passes, and the goals hold the period at 1.0 ns and the changes under 1,332
(lane) and 556 (top) cells. The top's ``levels`` check reads lane-b-2.

=====================================  ===============  ===============
Flat checks at 1.0 ns (checks-b-2)     SS               FF
=====================================  ===============  ===============
``func`` setup / hold                  +6.4 / +28.0 ps  +213.6 / +5.9 ps
``shift`` setup / hold                 +4,401.1 / +28.0 +4,613.8 / +5.9
ports at 595 ps (FF 376.8 ps) setup    +4.6 ps          +172.8 ps
ports output hold                      +84.0 ps         +21.5 ps
insertion, skew                        543.5, 81.2 ps   344.2, 62.9 ps
=====================================  ===============  ===============

SLVT is 19.31% of 373,833 cells, the IR sum 2.79% (top 1.80%, lane 0.99%),
and the four-state runs on the lane's and the die's final netlists pass.
The worst flat setup path at SS runs from ``u_rec_ingress.head_lane[6]`` to
``u_rec_ingress.gen_lane[5].u_dispatch_control.q[0]`` (+6.4 ps), the class
that missed by 11.0 ps before revision A's finish ECO.

Revision B again in clean-a-3, and its release
----------------------------------------------

clean-a-3 (runs/signoff_clean_a.rst, Third pass) ran both rounds again,
since the lane's finish step had dated them out. Neither found a path short
at its triggers, changed a cell or routed a net, and the netlists and lane
views they wrote equal clean-a-2's byte for byte.

=================================  ==================================================
Run                                Verdict
=================================  ==================================================
lane-b-3 (lane-b-full)             ``SIGNOFF PASS dec_lane-b: 29 passed``
top-b-3 (top-b-full)               ``SIGNOFF PASS daffodil_dec-b: 30 passed``
lane-b-release (``--release``)     ``SIGNOFF PASS dec_lane-b: 30 passed``, release true
top-b-release (``--release``)      ``SIGNOFF PASS daffodil_dec-b: 31 passed``, release true
=================================  ==================================================

top-b-release reads the same figures as top-b-2 (setup +6.4 ps, hold
+6.5 ps, 137.6 mW, 0 cells changed, 17,270 timed endpoints), and its
``frozen`` check passes against revision A's DEF. The flat checks of
checks-b-3 are in runs/signoff_clean_a.rst.
