Lane placement at W = 8 (lane-a-place-w8)
=========================================

The lane was taken from RTL through global and detailed placement with
``make lane-place`` at ``WINDOW_ROUNDS`` = 8, revision A constraints and six
threads, from an empty build folder. It took 662 s through ``lane-abstract``.

============================  =========================================
Item                          Value
============================  =========================================
Synthesized cells             44,834 (4,137 flops)
Core                          114.912 x 114.48 um
Utilization                   53.3% at floorplan, 52.2% placed (macro
                              keep-outs counted), 48.8% without them
Scan chains                   4, of 1,034 / 1,034 / 1,034 / 1,035 flops
SLVT cells                    0%
Setup slack at 1.0 ns         +120.3 ps global, +108.0 ps detailed
============================  =========================================

The placed lane meets the 1.0 ns period with margin at the slow corner, with
ideal clocks and the placement parasitics estimate, so review finding 6 is
met at this stage and no RTL change was made for timing. The worst paths are
root-propagation hops inside the node array. The worst one, from the flow's
timing report::

    13   12.2  155.0  123.0  123.0 ^ u_array.row[0].node[2].u_node.label[1]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
     9    7.6  112.6   98.5  221.5 v _49628_/Y (INVx1_ASAP7_75t_R)
    11    8.2  153.5   83.0  533.1 v _49772_/Y (AOI221x1_ASAP7_75t_L)
    20   19.9  244.7  136.1  724.6 ^ _49778_/Y (AND3x1_ASAP7_75t_L)
                             833.5   data arrival time
                             941.5   data required time
                             108.0   slack (MET)

The high-fanout nets on this path (label bits with fanout 13, the select with
fanout 20) are the first candidates for sizing in the revision B ECO.

The first mapping allowed SLVT cells and gave 30.3% of them with 135 ps of
slack, above the 25% that revision A may use. SLVT was then barred from
synthesis and left to timing repair and the ECO, which cost 27 ps of slack.

.. image:: dec_lane_placed.png

Blue cells are node-array flops, green the ingress and loader flops, orange
the commit flops, grey the rest of the logic, red the SRAMs (the two record
SRAMs at the south-west, the correction buffer at the south-east).

Not as planned: the placer put array row 0 at the north end and row 7 next to
the SRAMs, where the plan puts row 0 next to the pins. The load bus into rows 0
and 1 is registered at both ends and met timing, so no region constraint was
added. Clock tree, routing and sign-off were not run.

A supply check added to ``lane-check`` afterwards failed on this database::

    FAIL 4978 supply pins unconnected, first place5389/VDD place5389/VSS ...

The buffers that repair adds during placement were never connected to VDD and
VSS. The flow now runs ``global_connect`` before detailed placement
(flow/dec_lane/connect_supplies.tcl), and the check passes on a database with
that step applied.

A second run (lane-a-place-w8-2) from an empty build folder, with that step
and the commit's reset value of ``cm_room`` changed in the RTL, gave at
detailed placement::

    worst slack max 60.8      (1.0 ns, make lane-timing TIMING_STAGE=3_place TIMING_REV=b)
    worst slack max 102.5     (1.04167 ns, the flow's own report)

The worst path is again a root-propagation hop (row 5 to row 6, column 8). The
47 ps lost against the first run were not traced; the lane still meets 1.0 ns
at placement, with less margin for the clock tree and routing.
