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
tree and power grid frozen. Revision B's rounds changed no cell, so both
revisions share one layout. Measured figures are those of run relay-1, each
with the run that measured it. Runs named with ``-b-`` are of revision B, and
all others of revision A. What is seen at the ports and registers is
specified in the interface specification, and the floorplan, clocking and
power grid are derived in the design specification.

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
M9 carry only the block's power mesh. The top's abstract is written with
``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer
that the block occupies (M1 to M9) as a whole, so the chip routes no signal
across the block.

===========================================  ===============  ================
Figure                                       Value            Run
===========================================  ===============  ================
Top's own standard cells, placed             18,512           top-a-relay
Top's own cell area                          2,925 um2        top-a-relay
Standard cells of each lane, placed          44,411           lane-a-relay
DRC violations judged, both levels           0                top-a-relay,
                                                              lane-a-relay
===========================================  ===============  ================

Sign-off's DRC runs the kit's deck on each level's GDS, and its LVS, which
passed at both levels, finds every pin and port in the GDS on the net that
the database gives it. Revision B's runs (top-b-relay, lane-b-relay) give the same
figures.

Pins
----

Every signal pin sits on the die edge, in a region that the floorplan sets
for its group. The flow's pin placer places the pins within it, at least two
tracks apart, and chooses each pin's layer among those below. The order of
the bits within a group is the placer's and is not monotonic, so a chip route
must take each pin's position, layer and shape from the top's LEF.

=====================  ======  ======================  ==========================================
Edge                   Layers  Region (um)             Ports
=====================  ======  ======================  ==========================================
west (x = 0)           M4, M6  y = 120.880 to 143.180  ``rec_data``, ``rec_valid``, ``rec_ready``
east (x = 505.008)     M4, M6  y = 120.880 to 143.180  ``corr_data``, ``corr_valid``,
                                                       ``corr_ready``, ``corr_logical``
south (y = 0)          M5, M7  x = 247.956 to 256.972  ``clk``, ``rst_n``, ``apb_clk``,
                                                       ``apb_rst_n``, the APB ports, ``scan_en``,
                                                       ``test_mode``, ``scan_in``, ``scan_out``
=====================  ======  ======================  ==========================================

The west and east regions lie within the spine's height, 1 um inside its
edges. The south region holds all 159 south pins in the mouth of the channel
between ``u_lane5`` and ``u_lane6`` (x = 247.456 to 257.472), 0.5 um inside
the lanes' edges. The supply pins are the M9 straps described under Power.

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
``u_lane6`` through four buffers to a buffer at the spine centre. A placed
trunk then drives the eight lane clock pins through equal paths, and a second
trunk feeds the top's registers through taps that are delayed until their
mean arrival meets the lanes' registers. The whole tree from the ``clk`` port
to any flop is held to 595 ps, because both neighbouring blocks balance their
own trees to that figure, and the skew across all flops of the block to
100 ps. The tree is the same at both revisions.

===========================================  ==================  ==============
Measured                                     Figure              Run
===========================================  ==================  ==============
Insertion to any flop and skew, SS (flat)    542.3 ps, 79.0 ps   checks-relay
Insertion to any flop and skew, FF (flat)    344.9 ps, 60.9 ps   checks-relay
Top's clock latency and skew (sign-off)      483.9 ps, 77.1 ps   top-a-relay
Lane's own clock latency and skew (SS)       270.0 ps, 41.0 ps   lane-a-relay
===========================================  ==================  ==============

The block's port budgets count from its own mean register arrival (see Port
budgets), while the neighbours clock their link registers at 595 ps, later
than the block's registers. The flow therefore repairs the links with 60 ps
more input delay on ``rec_valid``, ``rec_data`` and ``corr_ready`` and 110 ps
of output hold on ``rec_ready`` and the ``corr_`` outputs, and the top's
finish ECO also repairs the link inputs' setup against outside registers
clocked at 595 ps.
These margins belong to the flow alone and are not in the hand-off SDC. The
project's flat port check (scripts/port_check.tcl) times the four links
against outside registers clocked at 595 ps at SS, and at FF at 595 ps scaled
by the ratio of the block's insertion delay at FF to that at SS. Its worst
slacks over the links are:

======  ===================  ==============  ==============  ==============
Corner  Outside registers    Setup, A        Setup, B        Hold, A and B
======  ===================  ==============  ==============  ==============
SS      595.0 ps             +46.6 ps        +4.9 ps         +86.1 ps
FF      378.4 ps             +206.8 ps       +165.2 ps       +16.9 ps
======  ===================  ==============  ==============  ==============

The figures are those of checks-relay (revision A) and checks-b-relay
(revision B). The least margins are revision B's input setup from ``rec_data`` to the
record classification (+4.9 ps) and from ``corr_ready`` (+5.6 ps).
Chip timing must be closed with the block's propagated clock and the
neighbours' registers at 595 ps.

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

====================================  ===================  ===================  ===========================
Figure                                Revision A           Revision B           Runs
====================================  ===================  ===================  ===========================
Top's own drop                        1.76% (12.30 mV)     1.80% (12.61 mV)     checks-relay, checks-b-relay
Lane's own drop                       0.96% (6.72 mV)      0.99% (6.92 mV)      checks-relay, checks-b-relay
Sum over both levels, of 700 mV       2.72% (19.03 mV)     2.79% (19.53 mV)     checks-relay, checks-b-relay
Power on the workload, TT, block      134.3 mW             137.7 mW             top-a-relay, top-b-relay
Power on the workload, TT, one lane   16.08 mW             16.48 mW             lane-a-relay, lane-b-relay
====================================  ===================  ===================  ===========================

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

================================================  ========  =============  =============  ======
Ports                                             Clock     ``func``       ``shift``      Load
================================================  ========  =============  =============  ======
``rec_valid``, ``rec_data``                       clk       400 ps in      5 ns in
``rec_ready``                                     clk       400 ps out     5 ns out       5 fF
``corr_ready``                                    clk       500 ps in      5 ns in
``corr_valid``, ``corr_data``, ``corr_logical``   clk       500 ps out     5 ns out       10 fF
APB inputs                                        apb_clk   5 ns in        5 ns in
``apb_prdata``, ``apb_pready``, ``apb_pslverr``   apb_clk   5 ns out       5 ns out       5 fF
``scan_in``, ``scan_out`` but 34                  clk       hold only      5 ns           5 fF
``scan_in[34]``, ``scan_out[34]``                 apb_clk   5 ns           5 ns           5 fF
================================================  ========  =============  =============  ======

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

Both clocks must run while either reset is asserted. ``apb_clk`` may stop
while no transfer is in progress and neither reset is asserted. Each reset is
asserted asynchronously, active low, and released through its own reset
synchronizer.
The sequence at power-up is:

1. Start ``clk`` and ``apb_clk`` with ``scan_en`` and ``test_mode`` held at
   0.
2. Assert ``rst_n`` and ``apb_rst_n`` for at least 100 ns each.
3. Release both. Their order is free.
4. Read the ID register until the transfer ends without ``apb_pslverr``.
   Until the core's release has crossed into the APB domain, every transfer
   ends with ``apb_pslverr``, returns zero and changes nothing.
5. Offer records. A record is taken at a ``clk`` edge where ``rec_valid``
   and ``rec_ready`` are both high, and ``rec_ready`` stays low until the
   core is out of reset. After reset every lane is enabled (LANE_EN = 0xFF)
   and every weight is 0x44.

While the core is in reset, ``rec_ready`` and ``corr_valid`` are low and
``corr_logical`` is zero at every ``clk`` edge from the fifth after ``rst_n``
falls, and ``apb_pready`` is low at every ``apb_clk`` edge from the third
after ``apb_rst_n`` falls.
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
34            top, APB domain          apb_clk    60
============  =======================  =========  ======================

A shift simulation of the flat final netlists passed a pattern through all 36
chains (36,993 flops) in 1,367 shift cycles at both revisions (checks-relay,
checks-b-relay). Each lane's chains are stitched by location in four vertical
stripes that start and end at its pin edge (flow/dec_lane/scan_chains.tcl),
and the top's chains likewise across the spine
(flow/daffodil_dec/scan_chains.tcl). No chain crosses a clock domain.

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
build/daffodil_dec/REVISION/, and any of these that is missing is built first
by the flow. Each view is made again only when the content of an input, a
hand-off script or a constraint file changes. Each session runs on two
threads (``HANDOFF_THREADS``), with its log in build/h-handoff/REVISION/.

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

- the chip's clock source, and how the neighbours' 595 ps changes with the
  corner, which the port check under Clocks takes to scale as the block's own
  insertion delay does;
- any keep-out or halo that the chip needs around the block, and any chip
  rule for routing over it.
