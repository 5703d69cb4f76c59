Top closure at revision A
=========================

The top's first whole run (top-a-route-1) passed 25 checks and missed on hold
at FF, on the slew of five nets and on the clock slew of the APB reset
synchronizer. Flat timing over both levels (checks-sta-2) also missed setup
on two scan-in paths, and a new flat port check against the neighbours'
595 ps registers (checks-sta-3, on the same layouts) missed by 40 to 56 ps.
Each class was traced to its cause in the layout of top-a-route-1, fixed in
the flow, and the top was built again from placement (top-a-route-2).

Hold buffers on the scan chains
-------------------------------

Sign-off's hold miss at FF was 7.65 ps on five endpoints, and behind it the
flow had inserted 2,204 hold buffers at the top (4_1_cts.log). Tracing each
scan input back to the flop before it in top-a-route-1's final database gave:

=================================  =======  =============
Neighbouring flops of a chain      Pairs    Hold buffers
=================================  =======  =============
on the same clock leaf             1,571    0
on two leaves of one tap           1,954    1,443
under two taps                     367      426
=================================  =======  =============

The chains had been stitched by placement before the tree existed, so a
chain ran across leaf boundaries about 2,300 times. The chains are now
stitched again in the tree's post hook, ahead of timing repair
(flow/daffodil_dec/scan_reorder.tcl): taps west to east, leaves of a tap
west to east, and inside a leaf the nearest flop next. The chains keep their
ports, their domain and their lengths (1,279 three times and 59). The chain
then changes leaf 315 times, and the flow's hold repair after the tree
inserted 629 buffers instead of 2,204::

  [INFO FLW-0863] scan chains by clock leaf: lengths 1279 1279 1279 59, leaf changes 80 127 99 9, 9 idle buffers removed
  [INFO RSZ-0032] Inserted 629 hold buffers.

Slew on the configuration nets
------------------------------

Sign-off read 411 ps of slew against 320 at SS on ``lane_weight[26]`` and
four other configuration nets, each driven by an INVx1 in the spine (the
inverter that follows an ``SDFH`` relay flop's QN) across up to 93 um to a
lane pin. No net was marked dont_touch, and repair at global route had found
and fixed nine other slew violations: these five were under the limit in the
flow's estimate and over it in sign-off's extraction. The flow's repair now
keeps a 20% margin on slew and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``),
and after the tree every signal net longer than 80 um gets repeaters
(``repair_design -max_wire_length 80`` in flow/daffodil_dec/cts_repair.tcl),
which split 677 long nets with 720 buffers::

  [INFO RSZ-0037] Found 677 long wires.
  [INFO RSZ-0038] Inserted 720 buffers in 677 nets.

APB reset synchronizer clock slew
---------------------------------

The ``apb_clk`` tree of top-a-route-1 was one small H-tree at the spine
centre. Its leaf buffer ``clkbuf_3_4__f_apb_clk`` at y = 81.5 um drove three
registers at y = 114 um and the two reset synchronizer stages at y = 8.4 um,
beside the south pins, so those two clock pins saw 70.5 ps of slew at TT
against the limit of 60. The trunk script now splits the port's sinks into
those in the channel and those in the spine, and gives each group a placed
tap at its centre (``clock_apb_channel``, ``clock_apb_spine``), under which
the tree builder grows the local trees.

Scan-in paths in flat timing
----------------------------

Flat timing missed setup by 41.6 ps at SS from ``scan_in[18]`` into
``u_lane4``'s first chain flop. The port takes half the period in ``func``
(the specification's default for ports without a budget), and the path then
crossed 300 um from the south pins to the lane behind one BUFx6f: 245.8 ps of
wire and buffer before the lane's own hold buffers. The top's sign-off saw
the same path with 64.5 ps to spare, because it counts the port from the
top's mean register arrival and the lane pin from the lane's Liberty view,
which together are about 106 ps kinder than the flat netlist. The same class
was the only top endpoint to fail at 1.0 ns (``u_lane4/scan_out`` to
``scan_out``, -11.6 ps at SS on top-a-route-1 with sign-off's parasitics).
The long-net repeaters above cover these feeds, and the scan ports' budget
across the levels is settled in the plan (Clocks and timing).

Link ports against the neighbours
---------------------------------

The flat port check (scripts/port_check.tcl, run inside the flat ``func``
sessions) clocks the outside registers at 595 ps at SS and at 595 ps scaled by
the die's own insertion ratio at FF (379.4 ps for top-a-route-1). On
top-a-route-1 it failed at both corners (checks-sta-3)::

  SS  ports  setup   -40.7 ps  hold   -43.6 ps  outside latency 595.0 ps  FAIL
  FF  ports  setup   179.9 ps  hold   -55.8 ps  outside latency 379.4 ps  FAIL

=================  ======  =========  =========  =========  =========
Link               Dir     SS setup   SS hold    FF setup   FF hold
=================  ======  =========  =========  =========  =========
record_in          input   +39.2      +222.1     +301.0     +120.0
record_ready       output  +553.5     -43.6      +601.9     -49.3
correction_ready   input   -40.7      +241.3     +179.9     +145.4
correction_out     output  +252.5     -42.7      +390.6     -55.8
=================  ======  =========  =========  =========  =========

The misses are the 120 to 167 ps by which the top's registers were clocked
before the neighbours'. The climb from the clock port now has two more
stages, which lift every register of the die by about 55 ps at SS and leave
the latest register under the 595 ps cap, and the flow repairs the links
with 60 ps more input delay and 60 ps of output hold than sign-off's budgets
(constraints/daffodil_dec.sdc, flow mode only).

First rebuild (top-a-route-2)
-----------------------------

The top was built again from its placement with the fixes above (8 threads:
tree 5 min, detailed route 57 min to 0 violations, global route with no
overflow) and judged whole by sign-off. 28 checks passed, among them clocks,
electrical, levels (against lane-a-route-3), DRC (0 judged, 52 min) and LVS.
It failed on two counts::

  FAIL  slack        35 of 36 items passed
  FAIL  record       16 of 18 items passed

The record miss is the new throughput figure (320 against the recorded 13.5)
and the wire length, which a run with ``--record`` renews. The slack miss is
setup at SS, -5.0 ps from ``u_lane4/scan_out[3]`` to ``scan_out[19]`` and
-1.0 ps on ``scan_out[0]``: the feeds from the lanes' scan outputs to the
south pins, which detailed routing left a few ps short of global route's
estimate. Hold now passes at both corners (+9.3 ps at FF), with 629 hold
buffers in place of 2,204.

Flat timing and the port check on the same run (checks-sta-4, in
runs/checks_sta.rst) showed two more causes:

* ``scan_in[13]`` reached ``u_lane3`` through one BUFx16f and 307 ps of wire
  (-59.2 ps flat at SS). After the tree the feed had two repeaters; timing
  repair's buffer removal took them off, since the top's view of the lane
  passed the path. The flow now sets ``SKIP_BUFFER_REMOVAL``, and in flow mode
  the scan inputs carry 100 ps and the scan outputs 30 ps more delay than
  their budget, the difference seen between the flat view and the top's.
* The links still missed output hold by 18.3 ps at SS and 40.4 ps at FF. The
  neighbours' registers are about 100 ps after this die's mean arrival at SS
  and 70 ps at FF, more than the 60 ps of output hold that the flow gave. It
  now gives 110 ps.

The finish ECO repairs setup too, to its 5 ps margin, and repairs whatever
is short of its margin rather than only what fails.

Clean rebuild (clean-a-1) and its misses
----------------------------------------

The clean run rebuilt the top from RTL (runs/signoff_clean_a.rst). Its whole
run (top-a-clean-1) and its own checks (checks-clean-1) left two classes:

``clocks``, APB reset synchronizer again::

  fail slew/func/TT: 101.84 ps (at most 60), u_apb_reset_sync.stage2_n$_DFF_PN0_/CLK; 2 of 3906 pins over

The trunk script's split by spine gives the two synchronizer flops (y = 5.4
and 5.7 um, beside the south pins) the same tap as the APB registers of the
channel (y = 94 to 119 um), since both lie below the spine. The tree builder
put the tap at their centre of gravity and clustered each flop with a leaf of
the registers: ``clkbuf_2_0__f_clock_apb_channel_clk`` and
``clkbuf_2_1__f_clock_apb_channel_clk`` at y = 91 um each drive one flop
86 um away, at the end of a leaf wire that also serves nine registers
(read from clean-a-1's final database).

Fix: the finish ECO now gives every register clock pin that lies more than
40 um from its leaf driver a buffer of its own (eco/clock_reach.tcl,
BUFx8, half way between the driver and the pins), before the data repair.
On clean-a-1's finished top it finds exactly these two pins, on two leaf nets,
and places ``clock_reach_0`` and ``clock_reach_1`` at (251, 48) um. The trunk
script stays as it is, since a new split there would rebuild the tree and
route the top again; the clock tree structure of revision B is the one with
these two buffers.

Port check, ``corr_ready``::

  SS  ports  setup   -17.9 ps  hold    81.4 ps  outside latency 595.0 ps  FAIL

The path runs from the pin through two long-wire buffers (``wire4235``,
``input36``), an OR3x1, two more wire buffers and four gates into
``u_frame_tracker.corr_logical[6]``, every cell LVT. The flow repairs the link
inputs with a 60 ps lead on the budget counted from the mean register
arrival, which is 113 ps short of the outside registers at 595 ps on this
layout, and the finish ECO read only the flow's constraints.

Fix, in the finish ECO (eco/budgets.tcl, eco/path_vt.tcl):

- the link inputs are also launched from a virtual clock at 595 ps with their
  budgets, as the port check launches them (the same latency at FF, which is
  stricter there than the port check);
- the scan feeds carry no setup check in the round, as in sign-off's ``func``
  mode, so that the flow's 100 ps scan lead no longer holds the round's worst
  slack at -105 ps;
- paths still short of the setup margin after ``repair_timing`` get their
  cells swapped to SLVT of the same footprint, and then upsized one drive
  where that improves the path. ``repair_timing`` swapped no cell of this
  path: the top's flow loads only LVT and RVT, and the SLVT cells that the
  round reads afterwards stay barred to it (ORD-2056);
- setup is repaired to a margin of 47 ps, revision B's period plus 5 ps, so
  that the paths that miss at 1.0 ns (13 endpoints in top-b-estimate, among
  them the ``u_dispatch_control`` registers behind INVx1 ``_15046_``) are
  mended in revision A's finish, where routing is done anyway.

A trial of the round on clean-a-1's finished top (stopped before routing,
flow extraction, SS)::

  before   setup SS -17.35 ps (outside clock at 595 ps), hold FF 2.85 ps
  path Vt pass 1: 172 cells to SLVT on 70 paths, worst SS setup -17.4 to 42.2 ps
  path sizing pass 1: 1 cells upsized on 6 paths, worst SS setup 44.6 ps
  after    setup SS +44.62 ps, hold FF +5.76 ps; 6 added, 11 resized, 181 Vt-swapped

The worst path after the trial is still ``corr_ready`` into
``u_frame_tracker.corr_logical[6]``, SLVT all through; its remaining delay is
the pin's drive and the long wires to the frame tracker.

The round itself, in clean-a-2 (eco.txt of that run, flow extraction, after
routing every signal net again in 122 minutes on ten threads with no
violation)::

  setup SS worst slack                     -17.35      46.29
  hold FF worst slack                        2.85       7.39
  total   198  of 18539 standard cells, 1.07% (limit 3%, 556 cells)
  clock pins over 40 um from their leaf driver got 2 buffers of their own (BUFx8_ASAP7_75t_L)
  cells swapped to SLVT along paths left short by setup repair: 173
