Daffodil-DEC integration notes
==============================

Daffodil-DEC is delivered to chip integration as one hard block,
``daffodil_dec``, with its own power mesh up to M9 and its pins on three
edges. It is built at two levels. The top level holds the record ingress, the
round sequencer, the egress arbiter, the frame tracker, the APB registers and
eight instances of one hardened lane partition, ``dec_lane`` (``u_lane0`` to
``u_lane7``). Each lane is placed, routed and signed off once, and the top is
built and signed off against the lane's abstract (its LEF and one Liberty
view a corner). Chip integration sees only the top, but the lane's views,
netlist and parasitics are handed over too, for flat analysis.

Two revisions share one RTL, outline and pin map. Revision A runs ``clk``
at 960 MHz (1.04167 ns) and revision B at 1.0 GHz (1.000 ns), reached by
timing ECO on the routed revision A databases with the outline, pins, clock
tree and power grid frozen. Everything below holds for both revisions unless a
figure names its run, and every run named is one of revision A. What is seen
at the ports and registers is specified in the interface specification, and
the floorplan, clocking and power grid are derived in the design
specification.

Outline and placement
---------------------

The block is a rectangle of 505.008 x 264.060 um (133,352 um2), fixed at RTL
freeze. It is placed in R0, with the record input facing the readout front end
on the west, the correction output facing the feedback controller on the
east, and the clocks, resets, APB and scan ports on the south edge. A mirrored
or rotated placement moves those edges away from their neighbours and is not
supported. The block's origin must also sit on the chip's bump lattice, as
given under Power below.

===========================  ==================================================
Item                         Value (um)
===========================  ==================================================
Die                          0 0 505.008 264.060
Core                         3.456 3.240 501.552 260.820
Lane outline                 116.992 x 116.640
Lane pitch, channel          127.008, so the channels between lanes are 10.016
Spine of top logic           y = 119.880 to 144.180 (24.3 high)
Margins                      3.456 west, 3.536 east, 3.240 north and south
===========================  ==================================================

The lanes stand in two rows of four about the spine, each with its pin edge
on the spine. The north row is in R0 and the south row in MX.

=============  ======  ===================  =====================
Instance       Orient  Lower left (um)      Row
=============  ======  ===================  =====================
``u_lane0``    R0      3.456, 144.180       north, west end
``u_lane1``    R0      130.464, 144.180     north
``u_lane2``    R0      257.472, 144.180     north
``u_lane3``    R0      384.480, 144.180     north, east end
``u_lane4``    MX      3.456, 3.240         south, west end
``u_lane5``    MX      130.464, 3.240       south
``u_lane6``    MX      257.472, 3.240       south
``u_lane7``    MX      384.480, 3.240       south, east end
=============  ======  ===================  =====================

Signals route on M2 to M7 at the top and on M2 to M6 inside the lanes. M8 and
M9 carry only the block's power mesh. The top's abstract obstructs every
layer from M1 to M9 from the south edge up to y = 260.843 um, so the chip
routes no signal across the block.

The routed top of run top-a-route-1 holds 19,413 standard cells of its own
(2,933 um2) beside the eight lanes of 44,411 cells each (lane-a-route-1).
The kit's DRC deck judged no error class beyond a stock block's in the top's
GDS (top-a-route-1-signoff), and LVS traced the metal to every pin without a
device deck.

Pins
----

Every signal pin sits on the die edge, at the positions placed in
top-a-route-1 and written in the top's LEF. The tables give each group's
layer and span. The order of the bits within a group is the placer's and is
not monotonic, so a chip route must take each bit's position from the LEF.

West edge (x = 0), within the spine's height:

================  ===  =====  =====  ==================
Port              Dir  Width  Layer  y span (um)
================  ===  =====  =====  ==================
``rec_data``      in   72     M6     127.312 to 136.528
``rec_valid``     in   1      M6     135.888
``rec_ready``     out  1      M6     136.656
================  ===  =====  =====  ==================

East edge (x = 505.008), within the spine's height:

================  ===  =====  =====  ==================
Port              Dir  Width  Layer  y span (um)
================  ===  =====  =====  ==================
``corr_valid``    out  1      M6     133.328
``corr_ready``    in   1      M6     130.640
``corr_data``     out  32     M6     129.360 to 134.608
``corr_logical``  out  8      M6     129.488 to 133.200
================  ===  =====  =====  ==================

South edge (y = 0), all 159 pins within the 9 um mouth of the channel between
``u_lane5`` and ``u_lane6`` (x = 247.456 to 257.472):

=================  ===  =====  ========  ==================
Port               Dir  Width  Layer     x span (um)
=================  ===  =====  ========  ==================
``clk``            in   1      M5        248.796
``rst_n``          in   1      M5        254.748
``apb_clk``        in   1      M5        249.660
``apb_rst_n``      in   1      M5        250.044
``apb_psel``       in   1      M5        251.580
``apb_penable``    in   1      M5        255.324
``apb_pwrite``     in   1      M5        253.884
``apb_paddr``      in   12     M5        251.772 to 254.844
``apb_pwdata``     in   32     M5        248.124 to 256.188
``apb_prdata``     out  32     M5        250.140 to 255.132
``apb_pready``     out  1      M5        249.948
``apb_pslverr``    out  1      M5        249.852
``scan_en``        in   1      M5        248.028
``test_mode``      in   1      M7        253.136
``scan_in``        in   36     M7 (28),  248.272 to 256.956
                               M5 (8)
``scan_out``       out  36     M7        248.016 to 255.952
=================  ===  =====  ========  ==================

Pins on M5 are 0.024 x 0.084 um and those on M6 and M7 0.069 x 0.032 um or
0.032 x 0.069 um, at least two tracks apart. The supply pins are the M9
straps described under Power.

Clocks
------

``clk`` and ``apb_clk`` enter on the south edge and are asynchronous to each
other. The block defines no generated clock.

=============  =======================================  =============
Clock          Period                                   Use
=============  =======================================  =============
``clk``        1.04167 ns (A), 1.000 ns (B), 10 ns in   core, lanes
               ``shift``
``apb_clk``    10 ns                                    APB completer
=============  =======================================  =============

Inside the block, ``clk`` climbs the channel between ``u_lane5`` and
``u_lane6`` through two buffers to the spine centre. A placed trunk then
drives the eight lane clock pins through equal paths, and a second trunk
feeds the top's registers through taps that are delayed until their mean
arrival meets the lanes' registers. The whole tree from the ``clk`` port to
any flop is held to 595 ps, because both neighbouring blocks balance their
own trees to that figure, and the skew across all flops of the block to
100 ps.

===========================================  ===============  ================
Measured                                     Figure           Run
===========================================  ===============  ================
Insertion to any flop, skew, SS (flat)       506.8 ps, 77.0   checks-sta-2
Insertion to any flop, skew, FF (flat)       323.1 ps, 57.7   checks-sta-2
Top's own registers, SS                      428 to 475 ps    checks-sta-2
Lanes' registers, SS                         about 460 to     checks-sta-2
                                             505 ps
Lane clock pins, SS (flow's extraction)      228 to 236 ps    top-a-route-1
Lane's own insertion, mean SS / TT / FF      270 / 197 /      lane-a-route-1
                                             156 ps
Port registers from their mean, top          18.7 ps          top-a-route-1-
                                                              signoff
===========================================  ===============  ================

The block's registers are therefore clocked earlier than the neighbours'
registers, which sit at 595 ps. At SS the top's registers, the port
registers among them, lie 120 to 167 ps before them. A record launched by
the readout front end thus has that much less time to reach a ``rec_`` pin
register than its 400 ps budget suggests, and a correction word launched on
``corr_`` reaches the feedback controller that much earlier, which its hold
check must absorb. The block's
port budgets count from its own mean register arrival (see Port budgets), so
its sign-off does not see this offset. Chip timing must be closed with the
block's propagated clock and the neighbours' at 595 ps. The repository holds
no check of the ports against outside registers at 595 ps, and no hold delay
has been added at the outputs for it.

Power
-----

The block is fed from the chip's bump array above it. Each rail has a pad
every 43.2 um in x and y, which is two M9 strap pitches, and the VSS pads sit
half a pitch off the VDD pads in both directions. Every pad is 16 um wide and
lands on one M9 strap of its own rail. Relative to the block's origin:

======  ========================================  ====  ===========
Rail    Pad centres (um)                          Pads  Feed points
======  ========================================  ====  ===========
VDD     x = 10.656 + 43.2 i, y = 21.6 + 43.2 j    72    216
VSS     x = 29.056 + 43.2 i, y = 43.2 + 43.2 j    66    187
======  ========================================  ====  ===========

A pad feeds its strap at three points 6 um apart, and these points are the
power sources of the top's sign-off (``[power]`` of its sign-off
configuration, written by flow/daffodil_dec/bumps.tcl). The top row of VSS
pads overhangs the north edge, so 11 of their points fall off the die. The
chip must place the block so that its bump lattice meets these centres, or
the block's IR drop figures no longer hold.

The grid of flow/daffodil_dec/pdn.tcl is listed from the top down:

======  ===========================================================  ==========
Layer   Shapes                                                       Pitch (um)
======  ===========================================================  ==========
M9      1.6 um straps, VDD at x = 10.656 + 21.6 k and VSS at         21.6
        x = 7.456 + 21.6 k (k = 0 to 22), from y = 3.231 to
        260.829; these are the block's supply pins
M8      1.6 um straps across them                                    21.6
M7      0.544 um straps over the whole die, joined to the lanes' M6  10.8
        supply pins
M5, M6  straps in the spine and the channels only                    5.4
M1, M2  rails in the spine and the channels                          0.54
======  ===========================================================  ==========

The via arrays from M6 to M7 and from M8 to M9 are set to wider cut pitches
(80 nm and 114 nm) to meet the kit's cut spacing rules.

Static IR drop is limited to 3% of the supply per rail, shared as 2% for the
top and 1% inside a lane, judged at the typical corner.

================================  ====================  =====================
Figure                            Value                 Run
================================  ====================  =====================
Top's own drop                    1.76% (12.3 mV, VSS)  top-a-route-1-signoff
Lane's own drop                   0.96% (6.72 mV, VDD)  lane-a-route-2
Sum over both levels              2.72% of 700 mV       checks-sta-2
Power on the workload, TT         134.2 mW              top-a-route-1-signoff
Of which the eight lanes          128.6 mW              top-a-route-1-signoff
One lane, of which in its SRAMs   16.1 mW, 14.1 mW      lane-a-route-1
================================  ====================  =====================

The SRAMs' share of these figures rests on their typical-only views and on
the specification's 2.5 mW per 128x64 macro and 1.0 mW per 64x28 macro, so
every drop and power figure is an estimate.

Port budgets
------------

Every synchronous port is timed against the mean clock arrival at the
block's registers. The outside gets the budgets below, and the block meets
the rest of the period. The minimum delay outside is 0 on every port, so hold
is closed inside the block against a path with no outside delay. Inputs are
driven by ``BUFx4_ASAP7_75t_R``.

=================================  ========  =============  =============  ======
Ports                              Clock     ``func``       ``shift``      Load
=================================  ========  =============  =============  ======
``rec_valid``, ``rec_data``        clk       400 ps in      5 ns in
``rec_ready``                      clk       400 ps out     5 ns out       5 fF
``corr_ready``                     clk       500 ps in      5 ns in
``corr_valid``, ``corr_data``,     clk       500 ps out     5 ns out       10 fF
``corr_logical``
APB inputs                         apb_clk   5 ns in        5 ns in
``apb_prdata``, ``apb_pready``,    apb_clk   5 ns out       5 ns out       5 fF
``apb_pslverr``
``scan_in``, ``scan_out`` but 34   clk       hold only      5 ns           5 fF
``scan_in[34]``, ``scan_out[34]``  apb_clk   5 ns           5 ns           5 fF
=================================  ========  =============  =============  ======

A budget of 400 ps in means that the data may arrive up to 400 ps after the
clock edge at the block's mean register arrival. A budget of 500 ps out means
that the outside needs the data 500 ps before the next edge. In ``func`` the
scan ports are not used: no register takes ``scan_in`` while ``scan_en`` is
0, so only their hold is timed there.

``rst_n`` and ``apb_rst_n`` are asynchronous. Their paths are bounded by the
shorter clock period (1.04167 ns at A, 1.000 ns at B, 10 ns in ``shift``)
without clock latency and have no hold check. ``scan_en`` and ``test_mode``
are static in each mode, 0 in ``func`` and 1 in ``shift``, and are timed by
case analysis. The specification's budgets stand in the top's locked limits,
and its constraints (constraints/daffodil_dec.sdc) carry them with a written
reason for every exception.

Reset
-----

Both clocks must run while either reset is asserted. Each reset is asserted
asynchronously, active low, and released through its own reset synchronizer.
The sequence at power-up is:

1. Start ``clk`` and ``apb_clk`` with ``scan_en`` and ``test_mode`` held at
   0.
2. Assert ``rst_n`` and ``apb_rst_n`` for at least 100 ns each.
3. Release both. Their order is free.
4. Read the ID register until the transfer ends without ``apb_pslverr``.
   Until the core's release has crossed into the APB domain, every transfer
   ends at once with ``apb_pslverr``, returns zero and changes nothing.
5. Offer records. A record is taken at a ``clk`` edge where ``rec_valid``
   and ``rec_ready`` are both high, and ``rec_ready`` stays low until the
   core is out of reset. After reset every lane is enabled (LANE_EN = 0xFF)
   and every weight is 0x44.

While the core is in reset, ``rec_ready`` and ``corr_valid`` are low and
``corr_logical`` is zero from the fourth ``clk`` edge after ``rst_n`` falls.
A core reset alone during traffic loses the records and words in flight, and
an APB reset alone leaves the core decoding. The design specification (APB
and resets) derives the 100 ns, and the interface specification (Where
requests meet) gives the outcome of each reset alone. ``test_mode`` bypasses
both reset synchronizers and must never be 1 in functional use.

Test
----

Every flop is a scan flop except the stages of the two reset synchronizers
and the three two-flop synchronizers of the top, ten flops in all, which are
kept plain so that no chain passes through a crossing. The kit's scan flop
has only an inverted output, so the data inverts at every flop of a chain,
and a chain of an odd number of flops delivers its pattern inverted.
Clock gates are opened by ``scan_en`` or ``test_mode``. Shift runs both clocks
at 10 ns, with ``scan_en`` and ``test_mode`` held at 1.

============  =======================  =========  ======================
Chains        Holds                    Clock      Flops per chain
============  =======================  =========  ======================
4 i + j       lane i, its chain j      ``clk``    1,034 (j = 0 to 2),
(0 to 31)     (j = 0 to 3)                        1,035 (j = 3)
32, 33, 35    top, core domain         ``clk``    1,279
34            top, APB domain          apb_clk    59
============  =======================  =========  ======================

The lengths are those of run checks-sim-2, in which a shift simulation of the
flat final netlists passed a pattern through all 36 chains (36,992 flops) in
1,367 shift cycles. Each lane's chains are stitched by location in four
vertical stripes that start and end at its pin edge
(flow/dec_lane/scan_chains.tcl), and the top's chains likewise across the
spine (flow/daffodil_dec/scan_chains.tcl). No chain crosses a clock domain.

The timed modes are ``func`` and ``shift``. A capture cycle with
``test_mode`` at 1 and ``scan_en`` at 0 is not timed, and no ATPG patterns or
fault coverage figures are delivered.

Views and the lane abstract
---------------------------

The top was placed, routed and signed off with each lane as a hard macro,
read through the lane's LEF (built with ``write_abstract_lef
-bloat_occupied_layers``) and its Liberty at each corner. A lane's Liberty is
written by ``write_timing_model`` from its routed database, one corner in a
session of its own, because with several corners loaded the fast view takes
the slow clock-to-output. It holds only the lane's own clock latency, and is
written from constraints without a driving cell on ``clk``, which the model
would otherwise count into every arc. The top's Liberty is written the same
way, with the lanes inside it timed by their Liberty.

The top's sign-off times the lanes only through their Liberty. The lane's
ports keep 35% of the period on each side, and the two budgets meet on the
spine relay registers. The scan feeds have no relay, so their setup is timed
in ``shift`` only. The project's own flat timing reads the top's and the
lane's final netlists and parasitics together, and is the preferred form for
chip timing: read both netlists, link ``daffodil_dec``, read the top's SPEF
and the lane's SPEF once for each instance with ``-path u_laneN``.

Hand-off views
--------------

``make handoff`` writes both revisions, ``make handoff-a`` and ``make
handoff-b`` one each, into build/handoff/REVISION/. They read the final
databases, GDS, netlists and lane views in build/dec_lane/REVISION/ and
build/daffodil_dec/REVISION/, and fail, naming each file, when any input is
missing. Each view is made again only when an input or a script changes.
Sessions run one at a time on two threads (``HANDOFF_THREADS``), with logs in
build/h-handoff/REVISION/.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``LEVEL.gds``               final layout; the top's holds the lanes' layout
``LEVEL.v``                 final netlist, without taps and fill
``LEVEL.lef``               abstract; the top's by ``write_abstract_lef`` from
                            its final database, the lane's as the top was
                            built with it
``LEVEL_CORNER.lib``        timing view at ``slow``, ``fast`` and ``typical``;
                            the top's written as above, the lane's as the top
                            was built with them
``LEVEL_CORNER.spef``       parasitics by OpenRCX from the final database
``LEVEL_MODE.sdc``          constraints of ``func`` and ``shift``
``manifest.txt``            size and sha256 of every file
==========================  ===================================================

LEVEL is ``daffodil_dec`` or ``dec_lane``, each in a folder of its own. The
kit ships one set of extraction rules, so the three SPEF files of a level
hold the same parasitics and differ only in their date line.

Each SDC is the committed constraint file as the sign-off tool reads it with
the mode set, on the final database with the tree built, written out by
``write_sdc``. It is self-contained but refers every port delay to the clock
pin of one register near the mean clock arrival (``-reference_pin``), chosen
with the slow and fast corners loaded. It suits only the netlist that it was
written with, and it holds none of the written reasons for the exceptions,
which stay in the committed files.

Estimates
---------

The kit ships the two SRAMs with a typical-only Liberty view, so every timing
path through an SRAM is derated by 10% at every corner and carries that
derate into the lanes' Liberty and the top's. Every timing figure through
them, and the lane and top views made from them, are therefore estimates, as
are the power and IR figures under Power.

Not found
---------

The following could not be settled from the repository:

- the chip's clock source and the corner at which the neighbours' 595 ps
  holds, so the offset under Clocks is given at SS only;
- any keep-out or halo that the chip needs around the block, and any chip
  rule for routing over it;
- figures of revision B, whose ECO has not run, so ``make handoff-b`` fails
  on its missing inputs;
- a flat check of the ports against outside registers at 595 ps.
