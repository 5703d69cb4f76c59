Top through routing at W = 8 (top-a-route-dev, top-a-route-1)
==============================================================

The top was taken from its floorplan through placement, clock tree, global
and detailed routing to GDS with ``make top-floorplan top-final`` on four
threads, twice. The first run (top-a-route-dev) used provisional lane views,
the LEF and the slow and fast Liberty that ``make top-lane-views-dev`` writes
from the placed lane, whose unbuilt tree they model by the lane's insertion
budget (300 ps slow, 150 ps fast). The second run (top-a-route-1) used the
routed lane's own views (run lane-a-route-1) and the changes that the first
run asked for. Every timing figure here comes from the flow's parasitics and
the lanes' Liberty, not from sign-off, and is an estimate.

Scan enable in the flow
-----------------------

The first placement failed setup by 490 ps, all of it on ``scan_en``::

    scan_en (in)                     524.8
    place3413/Y (BUFx5_ASAP7_75t_R) 1439.1
    u_core_regs.gen_lane_count[1].count[4]$_DFF_P_/SE   -489.7 (VIOLATED)

The flow leaves ``scan_en`` and ``test_mode`` free so that shift paths get
hold repair, and so timed their fan-out trees (3,900 SE pins) against the
1.04 ns func clock, although both only change at the 10 ns shift pace. The
placer and the repair spent their effort on that tree. The flow's part of the
constraints now bounds paths from both ports by the 10 ns shift period, and
placement ended at -56 ps before any repair. Sign-off holds both ports by
case analysis in either mode and never sees the bound.

Clock tree
----------

The stock tree builder put 11 delay buffers in series in the channel ahead of
the register tree, to make up for the lanes' insertion, and built one H-tree
over the whole spine, whose 500 by 25 um extent it split badly: one leaf net
ran 233 um from the spine centre to the west end through two long-wire
buffers. With the platform's clock wire estimate (51 ohm/um) the top's
registers spread from 569 to 921 ps, with M5's values from 560 to 707 ps.

The tree is now built as the design specification's clock section describes:
a placed trunk up the channel and along the spine, the tree builder only under
the taps, and a balance step that delays each tap to the lanes' registers
(flow/daffodil_dec/clock_trunk.tcl and clock_balance.tcl). A first version
put two delay buffers ahead of the register trunk and balanced in two passes
from a fixed estimate of one buffer's delay. With the final views, whose
mean lane insertion (257 ps) is below the provisional 300 ps, the clock-gate
taps then came out 30 ps late and the channel tap 43 ps early. The chain was
removed and the balance now takes each buffer's delay from the pass before,
in up to four passes.

==============================================  ===============  ===============
Slow corner, placement parasitics               Stock tree       Trunk and taps
==============================================  ===============  ===============
Lane clock pins                                 271 to 316 ps    250 ps (1 ps)
Top's registers                                 560 to 707 ps    491 to 527 ps
Lanes' registers, pins plus their Liberty       571 to 616 ps    482 to 533 ps
                                                (300 ps)         (232 to 283 ps)
Clock buffers                                   535              537, of them 31
                                                                 trunk and 50
                                                                 balance buffers
==============================================  ===============  ===============

The stock column is from the provisional views and the other from the final
ones. Both use M5's wire values for the clock nets. Since the tree builder
grows only the local trees, the lane pins come off the trunk within 1 ps of
each other.

Placement and global route
--------------------------

==================================  ===================  ===================
Flow's own figures, slow corner     top-a-route-dev      top-a-route-1
==================================  ===================  ===================
Setup after the tree's repair       +10.3 ps             +10.2 ps
Hold after the tree's repair        +10.0 ps             +10.0 ps
Hold buffers after the tree         2,386                2,204
Global route overflow               0                    0
Setup after global route repair     +9.9 ps              -15.7 ps
Hold after global route repair      +10.0 ps             +10.0 ps
Top cells after global route        19,802, 2,961 um2    19,406, 2,933 um2
==================================  ===================  ===================

The repairs work to a 10 ps margin on both checks. Most hold buffers sit on
scan-in pins between registers under different taps, where the 5% derate
applies to nearly the whole tree. The setup miss of top-a-route-1 is the two
paths from the south ``scan_in`` ports to the scan inputs of lane 3, which
the constraints time in ``func`` too, with half a period outside. With the
final views the lane asks 116 ps of setup at those pins, and 300 um of wire
lie between the port and the pin::

    u_lane3/scan_in[2]   -15.7 ps

The trial global route's 913 overflow at the south feed did not come back in
either run, and its database was not kept, so its cause is not known. In the
first run the middle of the channel between lanes 5 and 6 is crossed by 127
to 136 nets (83 to 89 on M3, 34 to 37 on M5, 10 on M7, counted from the route
guides), against about 270, 200 and 150 tracks of those layers in the 10 um
channel.

Routing and GDS of top-a-route-dev
----------------------------------

Detailed routing took 75 minutes on four threads of a shared machine. It
started at 7,325 markers after its first pass and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 207640 um.

The GDS was written with the lane cell left empty, since the provisional
views have no layout. Timing was read again on the routed database with the
flow's extraction (one extraction corner for both timing corners), both
corners loaded and propagated clocks:

==============================  ==================  ==================
Routed top-a-route-dev          Provisional views   Final lane views
==============================  ==================  ==================
Setup, slow                     -12.2 ps            -61.9 ps
Setup TNS, slow                 -12.2 ps            -167.1 ps
Hold, fast                      -2.6 ps (4 ends)    -2.6 ps (4 ends)
Lane clock pins                 242 ps              249 ps
Top's registers                 495 to 562 ps       495 to 562 ps
Clock pin slew, slow            29 ps               29 ps
==============================  ==================  ==================

The provisional miss is ``scan_out[29]``, from lane 7's scan chain to the
south port under the half-period output budget. Read with the final views,
the same layout misses on the ``scan_in`` paths into lanes 3 and 4, which the
second run was placed and repaired against.

Sign-off's ``placement``, ``grid`` and ``routing`` checks pass on this
database, each failing only on its row in the pending list, which can now go.
``macros`` fails on the lane LEF, since the layout was made with the
provisional one, whose obstructions end 0.167 um short of the final LEF's.

Routing and GDS of top-a-route-1
--------------------------------

Detailed routing took 94 minutes on a machine shared with two other routing
jobs, from 7,599 markers after its first pass to none::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 202880 um.

.. image:: daffodil_dec_routed.png

The picture is now the routed top of the later clean run (clean-a-1), from
its GDS with the lanes' own layout (scripts/gds_png.py).

The GDS holds the lane's own layout. Timing read again as above, with the
lane's final views:

==============================  ==================
Routed top-a-route-1            Final lane views
==============================  ==================
Setup, slow                     +30.6 ps
Hold, slow                      +15.6 ps
Setup, fast                     +206.6 ps
Hold, fast                      -6.3 ps (3 ends, -16.2 ps in all)
Lane clock pins                 228 to 236 ps
Top's registers                 461 to 513 ps, mean 482 ps
Lanes' registers                about 460 to 519 ps
Clock pin slew, slow            27 ps
Top cells, area                 19,406, 2,933 um2
Hold buffers, clock buffers     2,260, 537
==============================  ==================

The lanes' registers are the lane pins' arrival plus the lane's shortest and
longest clock path in its Liberty, so all registers of the die lie within
about 60 ps and at most about 520 ps from ``clk``, against 100 ps and 595 ps.
The ``scan_in`` paths that missed at global route pass after routing
(+31.4 ps into lane 0), and the three hold misses are scan-in and
synchronized-data pins at the fast corner.

Sign-off's ``placement``, ``grid``, ``macros`` and ``routing`` checks pass on
this database, each failing only on its row in the pending list::

    FAIL  routing      6 of 7 items passed, 177 s
            fail pending/*: nothing fails under the pending row daffodil_dec:routing: remove the row
    figures: die_area_um2=1.3335e+05 core_area_um2=1.283e+05 cell_area_um2=2933.2 wire_length_um=2.0288e+05

Scan swap check
---------------

The common scan swap counted the reset synchronizers' flops, which have an
asynchronous reset and no scan twin, as flops left without one, and printed
FLW-0804 at every top floorplan. It now counts the plain flops left against
the skip list by name, so the top's floorplan gives only::

    [INFO FLW-0803] scan swap: 3896 flops replaced, 6 skipped, 10 plain flops left

The lane calls it without a skip list, so its result is unchanged. Called on
the top's synthesized database without the skip list, it fails as it should::

    [INFO FLW-0803] scan swap: 3902 flops replaced, 0 skipped, 4 plain flops left
    [ERROR FLW-0804] scan swap: 4 flops have no scan twin

Sign-off of top-a-route-1
-------------------------

The routed top was judged whole with ``signoff run signoff/daffodil_dec.toml
--record`` (eight threads, 47 minutes, of which DRC took 46). It failed on
one check and was open on three::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00765 ns (at least 0), ... to u_core_regs.gen_lane_count[4].count[4]$_DFF_P_/SI; 5 of 8554 endpoints miss, by 0.01739 ns in all
    OPEN  electrical   slew/func/SS: 5 pins over; worst _15138_/Y 0.4108 ns (at most 0.32)
    OPEN  clocks       slew/func/TT: 70.532 ps (at most 60), u_apb_reset_sync.stage1_n$_DFF_PN0_/CLK; 2 of 3906 pins over
    OPEN  levels       dec_lane: build/signoff/lane-full/report.json says FAIL
    SIGNOFF FAIL daffodil_dec-a (not signed off): 25 passed; failed: slack; open: clocks, electrical, levels

=============================  =====================================
Item                           top-a-route-1, sign-off
=============================  =====================================
Setup, SS, 1.0417 ns           +9.4 ps
Hold, FF                       -7.65 ps on 5 endpoints
Clock latency, skew (top)      449 ps, 46.6 ps
DRC (276 of 1,377 windows)     0 judged, 132,013 stock markers
LVS                            pass (metal traced to cell pins)
IR drop                        1.76% (12.3 mV, VSS)
Power, workload, TT            134.2 mW, 128.6 mW of it in the SRAMs
Cells, area                    19,413 placed, 2,933 um2
Mutants, coverage              30 of 30, 99.7% lines
=============================  =====================================

The slew misses are the five ``lane_weight`` configuration nets, each driven
by an INVx1 across the spine, and the APB reset synchronizer's two clock
pins, whose cause has not been traced. The hold misses are
at the fast corner on scan and synchronized-data inputs. None was repaired:
each is a small change to the routed database and is left to an ECO stage,
which has not been written. ``levels`` read the lane's run lane-a-route-2,
whose verdict was FAIL only on two pending rows removed since, so it needs a
new whole lane run.

Not run or not judged
---------------------

- The GDS of top-a-route-dev has no lane layout and was not judged.
- The trial's 913 overflow was not reproduced, so its cause is not known.
- An earlier top layout, built while the clock scripts still had a delay
  chain ahead of the register trunk, was judged whole too as a trial (its
  DRC took 87 minutes and passed). It is not kept and no figure here comes
  from it.
