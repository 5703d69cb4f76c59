Four-state simulation and scan flush (checks-sim-1)
===================================================

Two of the project's own checks were written and run: ``make four-state``,
an Icarus run of the top RTL with the SRAM models starting unknown, and
``make scan-flush``, a shift simulation through every scan chain of both
levels' netlists. Both are defined in flow/checks_sim.mk, with their scripts
in scripts/four_state/ and scripts/scan_flush/. The runs were made on the
working tree after commit ``a45b60f``, with Icarus Verilog 13.0 on one thread
each.

Four-state simulation
---------------------

The run compiles every file of rtl/, the two SRAM models of models/ and the
kit's ``ICGx1`` model (read from the platform's Verilog folder) with
``iverilog -g2012``. The testbench (scripts/four_state/four_state_tb.sv)
holds both resets for at least 130 ns, reads ``ID``, writes and reads back a
weight, reads ``LANE_EN``, replays the record and register items of the
bench's ``clean`` vectors (tests/cases/clean.stim.hex), waits until no word
has left for 1,500 cycles, and reads the eight ``STEPS`` registers.
``corr_ready`` is low one cycle in four.

The SRAM models declare their arrays without an initial value, so in a
four-state simulator every word starts unknown, while the sign-off bench
(two-state) keeps its own behaviour. The models were therefore not changed.
The testbench checks at reset release that all 320 words of lane 0's three
macros are unknown, so an initializer added later would fail the run instead
of emptying it.

Outputs are checked as follows. Control and status outputs must be 0 or 1 at
every cycle of their own clock after their reset is released. Data outputs
are read by the receiver only when qualified, so they are checked only then.

======================  =======  ============================================
Output                  Class    Checked
======================  =======  ============================================
``rec_ready``           control  every ``clk`` cycle after ``rst_n`` rises
``corr_valid``          control  every ``clk`` cycle after ``rst_n`` rises
``corr_logical[7:0]``   status   every ``clk`` cycle after ``rst_n`` rises;
                                 the feedback controller reads it as a level
``apb_pready``          control  every ``apb_clk`` cycle after ``apb_rst_n``
                                 rises
``apb_pslverr``         status   every ``apb_clk`` cycle after ``apb_rst_n``
                                 rises
``corr_data[31:0]``     data     every cycle with ``corr_valid`` high
``apb_prdata[31:0]``    data     in the completing cycle of every read
``scan_out[35:0]``      test     not checked: tied low in the RTL, and in
                                 ``func`` the last flop of each chain
======================  =======  ============================================

The run also fails if it does not send every record or does not draw every
correction word that the vectors expect, since a stalled run proves nothing.
Result::

    four-state run: 220 records, 176 of 176 correction words, 6463 core cycles and 676 APB cycles checked
    four-state run: corr_data unknown in 0 cycles without corr_valid, apb_prdata unknown in 0 APB cycles outside a read
    four-state run: 320 of lane 0's 320 SRAM words unknown at reset release, 268 still unknown at the end
    FOUR STATE PASS

The whole target took 2 min 22 s, of which about 2 min is elaboration and
12 s is simulation.

Icarus 13 elaborates a generate loop in time that grows with the square of
the number of instances of its module (``PGenerate::elaborate_sig`` walks every
scope ever made from the loop, as a profile of the compiler showed). The eight
lanes had not finished elaborating after 32 minutes, against 18 s for one.
scripts/four_state/prepare_rtl.sh therefore writes a copy of rtl/ into the
build folder in which each lane instance has its own renamed copy of
``dec_lane``, ``uf_array``, ``uf_node`` and ``uf_compare``. Only module names
change. Icarus also reports that it ignores specify paths in the kit's cell
models and wakes two ``always_comb`` blocks of ``core_regs`` on every address
bit. Neither changes a value; any other line in a compile log fails the check.

Bad inputs
~~~~~~~~~~

``make four-state FOUR_STATE_BAD=NAME`` applies one of two edits to the build
copy before compiling.

==================  ================================================  ==========
Bad input           Edit                                              Result
==================  ================================================  ==========
none                                                                  PASS
``unreset_frame``   the Pauli frame register loses its reset          FAIL
``stream_start``    every step is loaded as if it continued a         PASS (miss)
                    stream, so the first step of a stream reads the
                    never-written round before it (review finding 1)
==================  ================================================  ==========

The first fails from the first cycle after reset::

    four-state: bad input unreset_frame applied to frame_tracker.sv
    FOUR STATE FAIL: corr_logical is xxxxxxxx in core cycle 1 after reset (at 150.048 ns)
    ...
    FOUR STATE FAIL: 6463 failed checks

The second is not caught, and stands as a known limit of the check. A probe
compiled beside the testbench showed the unknown round reaching the node
array, and no unknown value at any output::

    probe: lane 0 ld_event 0000xxxx at 1116000
    probe: 24 load shifts in lane 0, 1 with an unknown event
    FOUR STATE PASS

The event bits of row 0 are unknown for one load, but the array's ``if`` and
``case`` statements take an unknown condition as false, so the decode goes on
with known, possibly wrong, values. The run took 7,039 cycles instead of
6,463. RTL simulation is optimistic about unknown values in this way, so the
check proves only that no unknown reaches a control output, not that no
unknown is read. Whether the two-state bench catches this edit was not tried.
A four-state run of the synthesized netlist, where gates pass unknown values
on, was not made.

Scan flush
----------

scripts/scan_flush/trace_chains.py reads a gate netlist, follows each chain
from ``scan_in[i]`` through buffers, inverters, scan flops (``SI`` to
``QN``) and, at the top, the lanes' scan ports down into the lane netlist,
until it reaches ``scan_out[i]``. It fails on a chain that ends, forks,
loops or reaches another port, and on a scan flop that is on no chain. It
writes each chain's length and its number of inversions (every ``SDFH``
flop inverts, as do inverters). The testbench
(scripts/scan_flush/scan_flush_tb.sv) then holds ``test_mode`` and
``scan_en`` high, clocks ``clk`` (and ``apb_clk`` at the top, from the same
source) at 10 ns, and shifts the pattern 0011 0101 with a marker, a run of
eight ones that the pattern never holds, into every chain. Each output bit
from the cycle of the chain's length on must equal the bit shifted in that
many cycles before, inverted if the inversion count is odd, and the marker
must arrive after exactly that many cycles.

The cells are the kit's Verilog models, which exist only for RVT. The target
writes a copy for each flavour in use (R, L, SL) into the build folder and
gives flop outputs a delay of 10 ps. Without it a zero-delay flop on a short
branch of the clock tree could update before a neighbour on a longer branch
has sampled it. The SRAMs use models/. The top runs flat, with the lane
netlist in all eight lane instances, so the lanes' chains are also flushed
through the top's ports and buffers.

The netlists were written by ``write_verilog -remove_cells {TAPCELL* FILLER*
DECAP*}`` from the lane's placed, routed and final databases and from the
top's database after clock tree synthesis. The lane's final netlist is the
same as its routed one. The netlist that the sign-off tool wrote from the
lane's final database (build/signoff/lane-full/layout/final.v) was flushed as
well. The top had no final database yet.

=====================  =======  ==============================  ============  ========
Netlist                Chains   Flops per chain                 Shift cycles  Time
=====================  =======  ==============================  ============  ========
lane, placed           4        1,034 / 1,034 / 1,034 / 1,035   1,123         1 min 30 s
lane, routed           4        1,034 / 1,034 / 1,034 / 1,035   1,123         1 min 3 s
lane, final (tool's)   4        1,034 / 1,034 / 1,034 / 1,035   1,123         1 min 34 s
top with lanes, flat   36       lanes 1,034 or 1,035; top       1,367         25 min
                                1,279 / 1,279 / 59 / 1,279
=====================  =======  ==============================  ============  ========

Each chain's inversion count equals its length. No chain holds an inverter,
so chains of an odd number of flops (1,035, 1,279 and 59) deliver the pattern
inverted. The top's chain 34 is the APB chain. All 36,992 scan flops of the
flat top (3,896 of the top and 4,137 in each lane) lie on a chain. Result of
the top::

    daffodil_dec chain 31: length 1035, inversions 1035, marker after 1035 cycles, 0 mismatches
    daffodil_dec chain 32: length 1279, inversions 1279, marker after 1279 cycles, 0 mismatches
    daffodil_dec chain 33: length 1279, inversions 1279, marker after 1279 cycles, 0 mismatches
    daffodil_dec chain 34: length 59, inversions 59, marker after 59 cycles, 0 mismatches
    daffodil_dec chain 35: length 1279, inversions 1279, marker after 1279 cycles, 0 mismatches
    SCAN FLUSH PASS daffodil_dec: 36 chains of 59 to 1279 flops, 1367 shift cycles

The flat top (with the lane's final netlist) took 2.1 GB and 22 to 25
minutes in two runs on one thread of a machine loaded with other work, against 1 to 1.5 minutes for a lane alone. Icarus spends
the time in the lanes' logic, which toggles with every shift.

Bad inputs
~~~~~~~~~~

Two copies of the routed lane netlist were made by hand and run with
``make scan-flush-lane LANE_NETLIST=FILE SCAN_WORK=FOLDER``.

==============================================  ===================================
Bad input                                       Result
==============================================  ===================================
``SI`` of the 501st flop of chain 2 moved to a  FAIL in the trace, no simulation
new, undriven net (one link cut)
``SE`` of the 300th flop of chain 1 tied low    FAIL in the simulation
==============================================  ===================================

The cut link::

    SCAN FLUSH FAIL dec_lane: chain 2: ends at net u_array.corner_row[8].corner[8].anti.u_compare.equal[11] after 500 flops
    dec_lane: 3103 of 4137 scan flops on the 4 chains

The flop with its scan enable tied low traces as a whole chain, but takes its
functional input in every shift, so nothing of the pattern passes it::

    SCAN FLUSH FAIL dec_lane: chain 1: scan_out[1] is x in shift cycle 1034, expected 0 (bit 0 shifted in)
    dec_lane chain 1: length 1034, inversions 1034, marker after no cycles, 89 mismatches
    SCAN FLUSH FAIL dec_lane: chain 1: the marker never arrived, the netlist gives 1034 flops

Not checked
-----------

* The top was flushed at its clock-tree netlist, not its final one, which
  does not exist yet. ``LANE_NETLIST`` and ``TOP_NETLIST`` point the target at
  the final netlists (defaults build/dec_lane/a/final.v and
  build/daffodil_dec/a/final.v, which the flow does not write yet).
* The flush is a zero-delay simulation. Shift timing and hold on the chains
  are judged by sign-off in mode ``shift``, not here. Capture is not
  simulated, and no ATPG was run.
* The four-state run misses an unknown value that the RTL's ``if`` and
  ``case`` statements turn into a known one (the ``stream_start`` bad input
  above). It uses one vector set, ``clean``, and resets only at the start;
  resets in mid-traffic are covered by the bench, in two-state simulation.
* The four-state run checks outputs after reset release, not in the cycles
  from the fourth ``clk`` edge of a reset, where the specification also
  states their values.

Scan flush on the final netlists (checks-sim-2)
-----------------------------------------------

``make scan-flush`` then ran on the final netlists of lane-a-route-1
(build/dec_lane/a/final.v) and top-a-route-1 (build/daffodil_dec/a/final.v,
with the lane netlist in all eight lanes). Both passed::

    SCAN FLUSH PASS dec_lane: 4 chains of 1034 to 1035 flops, 1123 shift cycles
    SCAN FLUSH PASS daffodil_dec: 36 chains of 59 to 1279 flops, 1367 shift cycles

All 36,992 scan flops of the die lie on a chain, and every chain delivered
its pattern and its marker after exactly its length.

Four-state simulation of the netlists (checks-sim-3)
----------------------------------------------------

The RTL run passes on the ``stream_start`` bad input, because the ``if`` and
``case`` statements of the RTL take an unknown condition as false. The
four-state check therefore also runs on the gate netlists of both levels, in
which every gate passes an unknown on unless another input decides its output.
``make four-state`` now runs the RTL (``four-state-rtl``, as before) and the
synthesized and final netlists of the lane (``four-state-lane``) and of the die
(``four-state-top``). The runs were made on the working tree after commit
``4ecf2a3`` with Icarus Verilog 13.0, on the netlists of lane-a-route-1 and
top-a-route-1 (build/dec_lane/a/synth.v and final.v, build/daffodil_dec/a/synth.v
and final.v).

Netlist runs
~~~~~~~~~~~~

scripts/four_state/prepare_netlist.py writes a copy of each netlist into the
work folder and gives every cell the kit's RVT model, which the compiler reads
from the platform's Verilog folder as a library. The kit has no LVT or SLVT
models, and the threshold voltage changes no function. Every flop is wrapped in
a module that delays its output by 10 ps, so that a flop behind a deeper branch
of the clock tree cannot sample its neighbour's new value in zero-delay
simulation. The SRAMs are models/ with their contents unknown. Specify blocks
are off and the timescale is the kit's (1 ns / 10 ps). ``scan_en`` and
``test_mode`` are held low, so every ``SDFH`` flop takes its ``D`` input and
every clock gate follows its enable. The die runs the top netlist with the
lane netlist in all eight lane instances, since the top's netlist holds the
lane as a black box.

The lane runs alone with scripts/four_state/four_state_lane_tb.sv, which takes
the top's part of the lane ports. It keeps the four ingress and four egress
credits, sends 12 rounds from reset starting at round number 0x17 (no error but
data qubit 5 flipped from the third round on), and issues the first step of the
stream with the eighth round and the next step with the twelfth. ``rec_credit``,
``corr_valid``, ``stat_loaded`` and ``stat_done`` are checked in every cycle
after reset, ``corr_word`` with ``corr_valid``, and ``stat_overrun`` and
``stat_cycles`` with ``stat_done``. The run fails unless both steps load and
end, eight words leave and every credit returns.

The die runs scripts/four_state/four_state_tb.sv, the RTL run's testbench,
with the same output checks. Its vectors come from
scripts/four_state/short_case.py, which builds them with the reference model
as the bench's vector sets are built: 12 rounds on every lane, back to back
from reset, with the sparse noise of the workload (96 records, 16 steps, 64
words). The first step of every lane
opens its stream from reset, which is the case of review finding 1.
``FOUR_STATE_TOP_CASE=clean`` runs the bench's ``clean`` vectors instead.

Flop start state
~~~~~~~~~~~~~~~~

The first netlist runs started every flop unknown, as the RTL run does
(``prepare_netlist.py --flops unknown``). The lane's synthesized and final
netlists then failed on the clean input::

    FOUR STATE FAIL: stat_done is x in cycle 24 after reset (at 58.352 ns)
    FOUR STATE FAIL: stat_done is x in cycle 25 after reset (at 59.394 ns)
    FOUR STATE FAIL: corr_valid is x in cycle 26 after reset (at 60.436 ns)

and the die's synthesized netlist failed from core cycle 433
(``corr_valid is x``). A trace of the lane's waveform back through the netlist
showed the cause. ``change_all`` in ``uf_control`` is a register without a
reset, fed from the clock-gated node array, and is unknown until the array is
first loaded. In the first step the phase register went unknown while its
value was ``LOAD`` with ``init_due`` low, where the RTL's next phase is
``LOAD`` whatever ``change_all`` holds. The unknown therefore comes from the
gate models, which cannot see that the next-phase gates do not depend on
``change_all`` in that state. It is not a read of an unknown value.

Every flop is therefore clocked once at time 0 with a random value, as it
powers up in silicon (Icarus's ``$urandom`` with its fixed seed, so every run
starts alike). Only the SRAM contents start unknown, so an unknown output now
means that an unknown SRAM word reached it. A write enable can power up high
as well. In the die runs the odd record SRAM and the correction buffer of
lane 0 are each written once at the first clock edge, before the reset
reaches the lane, so two of their words hold known values at reset release.
The testbenches therefore count the unknown words before the first clock edge
(all 320 must be unknown) and print the count at reset release for
information.

Bad input
~~~~~~~~~

``make four-state FOUR_STATE_BAD=stream_start`` makes the same edit on the
netlists as on the RTL: the ``D`` input of the loader's first-step flag
(``u_loader.first``) is tied low, so every step is loaded as if it continued a
stream and the first step reads the never-written round before it. The edit is
made on the lane netlist, not by synthesizing the edited RTL.
``unreset_frame`` has no netlist form, so with it the netlist runs fail at
once with ``four-state: bad input unreset_frame has no netlist form``.

A comparison of the waveforms of the lane's synthesized netlist with and
without the edit shows the first difference at 58.9 ns, where the read data of
the even record SRAM goes unknown in the read of round 0x16, which was never
written. The unknown word then reaches every control output of the lane.

==========  ============  ============  ==============================  ============================
Level       Netlist       Bad input     Result                          Compile, run
==========  ============  ============  ==============================  ============================
top         RTL           none          PASS, 6,463 core cycles         2 min, 12 s (checks-sim-1)
top         RTL           stream_start  PASS, a miss                    not timed
lane        synthesized   none          PASS, 120 cycles                4 s, 4 s
lane        synthesized   stream_start  FAIL in cycle 42                4 s, 3 s
lane        final         none          PASS, 120 cycles                7 s, 6 s
lane        final         stream_start  FAIL in cycle 42                4 s, 5 s
die         synthesized   none          PASS, 1,530 core cycles         29 s, 1 min 11 s
die         synthesized   stream_start  FAIL in core cycle 451          33 s, 49 s
die         final         none          PASS, 1,530 core cycles         45 s, 1 min 51 s
die         final         stream_start  FAIL in core cycle 451          37 s, 1 min 13 s
==========  ============  ============  ==============================  ============================

The netlist times were taken one run after another on one thread, with the
machine's load average near 14 from other work.

The die's clean runs printed::

    four-state run: 96 records, 64 of 64 correction words, 1530 core cycles and 162 APB cycles checked
    four-state run: corr_data unknown in 0 cycles without corr_valid, apb_prdata unknown in 0 APB cycles outside a read
    four-state run: 320 of lane 0's 320 SRAM words unknown before the first clock edge, 318 at reset release, 298 at the end
    FOUR STATE PASS

and the lane's::

    four-state lane run: 12 records, 2 of 2 steps loaded and done, 8 of 8 correction words, 120 cycles checked
    four-state lane run: 320 of the lane's 320 SRAM words unknown before the first clock edge, 320 at reset release, 300 at the end
    FOUR STATE PASS

The bad input fails at both levels and both stages, at the lane with::

    four-state: bad input stream_start applied to \u_loader.first$_DFFE_PP_ pin D
    FOUR STATE FAIL: corr_valid is x in cycle 42 after reset (at 77.108 ns)
    FOUR STATE FAIL: stat_done is x in cycle 42 after reset (at 77.108 ns)
    FOUR STATE FAIL: corr_valid is x in cycle 43 after reset (at 78.150 ns)
    FOUR STATE FAIL: stat_loaded is x in cycle 43 after reset (at 78.150 ns)
    ...
    FOUR STATE FAIL: stopped at 20 failed checks

and at the die with::

    FOUR STATE FAIL: corr_valid is x in core cycle 451 after reset (at 618.948 ns)
    ...
    FOUR STATE FAIL: corr_logical is xxxxxxxx in core cycle 454 after reset (at 622.074 ns)
    ...
    FOUR STATE FAIL: stopped at 20 failed checks

Both testbenches now stop at the 20th failed check, so a failing netlist run
ends early. The RTL run on ``unreset_frame`` still fails from core cycle 1
(``corr_logical is xxxxxxxx``) and now ends with ``FOUR STATE FAIL: stopped at
20 failed checks``. A missing netlist fails its run before compiling
(``four-state: no netlist build/.../synth.v``).

``make four-state`` runs its five runs one after another on one thread. It
took 7 min 51 s on the clean input and 6 min 53 s on the bad input, the two
side by side.

The bench's ``clean`` vectors, which also open streams after a re-enable and
after a gap, were run once on each netlist of the die, and both passed with
176 of 176 words: 2 min 27 s of simulation for 6,463 core cycles on the
synthesized netlists, and 3 min 41 s for 3,862 core cycles on the final ones
with ``+quiet=200``, which shortens the final drain from 1,500 quiet cycles to
200.

Not checked
~~~~~~~~~~~

* A register that lacks its reset cannot show as unknown in the netlist runs,
  since every flop starts at a random value. The RTL run covers that case
  (``unreset_frame``).
* The runs use one random power-up state. A word written during reset, like
  the two of lane 0 above, is known, so the stream-start case would be missed
  in a lane whose round before the first was among them.
* The short vectors open streams only from reset. Streams after a re-enable
  and after a gap are checked at gate level only when ``FOUR_STATE_TOP_CASE``
  is ``clean``, as in the two runs above.
* The bad input was made by editing the netlists. The edited RTL was not
  synthesized.
* Outputs are not checked in the cycles of a reset, and resets in mid-traffic
  are not run.

Scan flush of the die in six runs (checks-sim-4)
------------------------------------------------

The flush of the die's 36 chains in one simulation took 39 minutes beside
other jobs in clean-a-3, against the 60-minute
``SIM_TIMEOUT``. The bench now takes ``+chain_first=`` and ``+chain_count=``:
it drives the pattern into those chains only, checks and reports only them,
and shifts zeros through the others. scripts/scan_flush/run_flush.py runs six
such simulations of one compiled bench side by side, each under the time-out,
and passes only if the chain table lists every chain once, every run ends
with exactly one pass verdict for its own chains and reports each of them, and
no log holds a fail line or a line it does not recognize. The lane's flush
uses the same driver with one run.

A chain of zeros stops toggling once its start-up unknowns are shifted out,
so a run costs a fixed part for clocking all 37,000 flops and a small part
for each chain that it drives. The runs were made on the final netlists of
clean-a-2 (the databases of release 1.0), on the working tree after commit
``29550e1``:

==========================  ==================  ===============  ==============  ===========
Run                         Machine             Each run (s)     Peak per run    Whole make
==========================  ==================  ===============  ==============  ===========
A, one simulation           beside other jobs   2,340            -               39 min
A, four runs                other jobs partway  518 to 660       2.05 GB         -
A, six runs                 idle                361 to 435       2.05 GB         -
A, six runs                 load about 6        448 to 494       2.05 GB         9:12
B, six runs                 load 8 to 13        420 to 489       2.05 GB         9:03
lane A, one run             mostly idle         94               0.25 GB         1:43
==========================  ==================  ===============  ==============  ===========

The compile takes 44 s and 4.76 GB. Six runs need 12.3 GB together. Every
chain reports the same length, inversions and marker arrival as in the single
simulation at both revisions. The six runs were not timed beside the whole
load of ``make signoff``; the clean run of release 1.0.1 times them there
(runs/clean_101.rst).

Bad inputs, each failing the check:

* chain 3's length written as 1,034 instead of 1,035: run 0 ends with
  ``chain 3: the marker arrived after 1035 cycles, the netlist gives 1034
  flops`` and the driver with ``8 failed checks``;
* chain 17 left out of the table: ``chain 17 is missing``;
* chain 5 listed twice: ``chain 5 appears twice``;
* a time-out of 10 s on the lane: ``vvp timed out after 10 s`` and
  ``no result for chain 0``;
* one run killed: ``vvp ended on signal 9``.

Not checked: a chain is checked only in the run that drives it, and the held
chains' outputs are not compared (a chain that reads another chain's data
still fails, since it receives that chain's zeros). The six runs are split by
chain count, not by cost, so the run that holds the top's three 1,279-flop
chains is usually the last to end. Under ``make signoff`` both revisions'
flushes may run at once, twelve simulations and about 25 GB.
