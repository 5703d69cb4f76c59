Lane to GDS, revision A (lane-a-route-1)
========================================

The lane was built from an empty build folder through synthesis, placement,
clock tree, global and detailed routing, fill and GDS with ``make
lane-views`` (eight threads), and then judged whole with ``signoff run
signoff/dec_lane.toml`` into build/signoff/lane-full. Flow scripts and RTL
are those of commit ``a45b60f``. The run took 40 minutes of flow, of which
detailed routing was 27, and 13 minutes of sign-off.

Clock tree
----------

The tree is built with ``set_wire_rc -clock -layer M5`` and BUFx4 to BUFx12
in LVT. The three SRAM clock pins are taken off ``clk`` before the tree is
built and then joined to the nearest leaf of the ungated register tree, so
the memories are clocked with the flops and not ahead of them. A first try
picked the nearest leaf of any tree and hung the SRAMs behind the node
array's clock gate. The hook now follows each leaf up to its root net and
takes only leaves of the net that the SRAM left. The SDC is read again after
the tree, so the port delays count from the mean register arrival, and
timing is repaired only then.

============================  ==================================
Item                          Value
============================  ==================================
Sinks                         4,137 flops, 3 SRAMs, ICGs
Leaf buffers                  69 ungated, 466 under the array gate
Insertion, mean (SS / TT / FF) 270 / 197 / 156 ps
Skew (sign-off)               41 ps
Clock slew at TT              47.7 ps (at most 60)
Port register skew at SS      13.8 ps (at most 52)
Hold buffers                  764 after the tree, 36 at global route
============================  ==================================

Results
-------

======================  ===============  ==========================
Item                    Clock tree        Routed (sign-off)
======================  ===============  ==========================
Setup, SS, 1.0417 ns    not timed         +181 ps
Setup, SS, 1.0 ns       +158 ps (ideal)   +79 ps (propagated)
Hold, worst corner      not reached       +10.8 ps (FF)
Global route overflow   not reached       0
Router violations       not reached       0
DRC (deck, 36 windows)  not reached       0 judged, 11,200 stock markers
IR drop                 not reached       0.96% VDD, 0.95% VSS (at most 1%)
Power, workload, TT     not reached       16.1 mW (14.1 mW in the SRAMs)
Cell area               not measured      5,818 um2, utilization 50.8%
SLVT cells              20.3%             20.3% (at most 25% at A)
======================  ===============  ==========================

The worst setup path at SS is the root-propagation hop from
``u_array.row[7].root`` to ``u_array.row[0].node[12].u_node.label[2]``. The
worst hold path is at the fast corner, from the array's space selects to the
correction RAM's write data (``u_corr_ram.u_macro/wd_in[19]``). At 1.0 ns the
routed lane has no failing endpoint, so review finding 6 needs no change to
the revision A netlist inside the lane (``make lane-timing TIMING_STAGE=6_final
TIMING_REV=b``).

Synthesis was meant to leave SLVT out, but the floorplan stage mapped again
with the general list of cells, so the SLVT share comes from synthesis. The
flow now gives every stage the same list and the share is counted on the
routed lane against the revision's cap. It is 20.3%, within the 25% of
revision A.

Sign-off
--------

Every layout, timing, power, equivalence and crossing check passed. The
remaining items were:

- ``coverage`` did not run, since the bench was being extended and one of
  its vector files did not exist yet.
- ``mutants``: 80% of the lane's draw of 30 caught, against at least 85.
  The survivors are in runs/bench_mutants.rst.
- ``record``: runs/signoff.csv has no row yet.

The deck ran on 36 of the die's 144 windows, as the tool draws them. The
SRAMs have no layout and are taken as their LEF pins in DRC and LVS, and
their timing is a typical view with a 10% derate.

Second whole run (lane-a-route-2)
---------------------------------

The same routed lane was judged again with ``--record`` after the bench
gained the ``order`` vectors, which wrote the lane's row of
runs/signoff.csv. Coverage passed (99.4% of lines and branches) and the
mutants reached 28 of 30 (93%, at least 85), so every check passed but
``record`` and ``mutants``, which failed only on their pending rows. Those
rows were then removed. The run's figures equal those above.

Third whole run (lane-a-route-3)
--------------------------------

With no lane row left in the pending list, the same routed lane was judged
whole again (14 threads, 10 minutes)::

    SIGNOFF PASS dec_lane-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane partition is signed off at revision A.
