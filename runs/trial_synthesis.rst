Trial synthesis of the node array and the lane
==============================================

The node array (``uf_array``) was synthesized alone at three window depths,
and the whole lane (``dec_lane``) at 8 and 12 rounds, to set the window depth
and the lane outline. Every run used the lane's synthesis settings: the slow
corner (SS, 0.63 V, 100 C), mapping for 1,000 ps, LVT and RVT cells only, no
adder map and ``-noabc`` in the coarse synthesis. Cell counts include flops
and buffers. Areas are the Liberty areas of the mapped netlist, before the
scan flops are swapped in (0.073 um2 more each). The lane's area includes
763 um2 of SRAM macros.

===  ============  =======  =====  ==========  =============================================
W    Module        Cells    Flops  Area (um2)  Command
===  ============  =======  =====  ==========  =============================================
8    ``uf_array``  42,210   3,458  5,045       ``make lane-trial TRIAL_TOP=uf_array TRIAL_W=8``
12   ``uf_array``  63,609   5,184  7,585       ``make lane-trial TRIAL_TOP=uf_array TRIAL_W=12``
16   ``uf_array``  91,837   7,166  10,975      ``make lane-trial TRIAL_TOP=uf_array TRIAL_W=16``
8    ``dec_lane``  44,834   4,137  6,208       ``make lane-synth`` (``WINDOW_ROUNDS`` = 8)
12   ``dec_lane``  67,004   5,864  8,878       ``make lane-synth`` (``WINDOW_ROUNDS`` = 12)
===  ============  =======  =====  ==========  =============================================

The array grows slightly faster than W, because the label width rises from 8
to 9 bits at W = 16. At W = 12 the array alone is 2.4 times the 26,000 cells
that the plan allowed a lane, and about 330 cells a node against the estimate
of 130. W = 8 is the nearest to that figure and is the depth the lane is built
at. Its outline follows from the W = 8 row.

A first round mapped with SLVT cells as well. It gave 70,014 cells
(8,151 um2) for the array at W = 12 and 30.3% SLVT cells for the lane, above
the 25% cap, while the placed lane met 1.0 ns with 135 ps to spare. SLVT was
therefore taken out of the mapping and left to timing repair and the
revision B ECO. The same array with the platform's own settings (RVT only,
stock adder map) came to 63,606 cells (7,470 um2).

The runs took 123 s (W = 8), 148 s (W = 12) and 248 s (W = 16) for the array
alone, on six threads.
