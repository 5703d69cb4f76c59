Top floorplan at W = 8 (top-a-floorplan-w8)
===========================================

The top was synthesized with the lanes as black boxes and floorplanned with
the LEF of the placed lane (run lane-a-place-w8), by ``make top-synth`` and
``make top-floorplan`` on four threads.

==========================  ================================================
Item                        Value
==========================  ================================================
Top's own cells             16,187 (2,247 um2), synthesis report
Lane outline                116.992 x 116.640 um
Lane pitch                  127.008 um (10 um channel, snapped to 0.432 um)
Spine                       24.3 um high
Die                         505.008 x 264.060 um
North row, lanes 0 to 3     R0, pins on their south edge
South row, lanes 4 to 7     MX, pins facing the spine
==========================  ================================================

The first floorplan run stopped with the flow's own message::

    [ERROR MPL-0034] Cannot place u_lane3 at (384.48, 144.18) (501.472, 260.82),
    outside of the core (3.456, 3.24) (501.444, 260.82).

The core width was the sum of the lane pitches and one lane width, and the
flow trims the core to whole sites, which cut 28 nm off the east end. The core
width is now rounded up to the 0.432 um placement grid, and the next run placed
all eight lanes.

The top's own logic is 16,187 cells against the plan's 12,000, mainly the
counters and read multiplexer of the register file (about 5,400) and the
egress buffers (about 2,900). The die is 505 x 264 um against the plan's
430 x 220 um, because the lane is 117 um square at W = 8 rather than 92 um.

.. image:: daffodil_dec_floorplan.png

Not run: placement, clock tree and routing of the top.
