Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second set of cases was worked through the plan
later. Each finding below states the failing case, its severity, the fix taken
in the specification and the test or run that covers it. Test names are the
testbench runs (``+test=NAME``) and the reference model's tests
(model/test_model.py).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. After reset, a step issued after six rounds loads seven slots that
       were never written, commits words for rounds that never existed and
       puts a random mask into the frame. A gap or a re-enable does the same.
     - high
     - Every lane keeps a stream. The first step of a stream has the
       stream's first round as its base, the reference round before it is
       taken from the lane's committed frame, and the carry starts clear.
     - bench ``clean`` (zero masks and an unchanged frame from reset, after
       a re-enable and after a gap); the four-state simulation of the lane
       and die netlists with the SRAM models unknown, which rejects the
       stream-start bad input (the RTL run does not, runs/checks_sim.rst)
   * - 2. A late erasure flag for a round whose step has already loaded is
       accepted but never decoded, and the cut-over depends on relay latency.
     - medium
     - The sequencer decides in record order: a flag is merged only if it
       enters before the record that issues the step committing its round.
       Later flags are dropped and counted.
     - bench ``late``; model test of the cut-over
   * - 3. Round, mask, last, overrun and two reserved bits make 29 bits, one
       more than the 64x28 buffer holds.
     - medium
     - One reserved bit. The word is 28 bits and ``corr_data`` is zero, lane
       and word.
     - every bench run checks every field of every word, bit 31 included
   * - 4. At W = 16, node 256 wraps to label 0 and is taken for the boundary.
     - medium
     - Labels are ceil(log2(16 W + 1)) bits wide.
     - model test with a defect beside the highest-numbered node at W = 8,
       12 and 16
   * - 5. A single-domain reset breaks a toggle handshake: a core reset alone
       loses a write, an APB reset alone makes the core perform an access
       that was never issued.
     - high
     - Four-phase level handshake. Each reset returns its own side to idle,
       reset states cross both ways, accesses during a core reset complete
       with ``apb_pslverr``, and each side waits for the other's level to
       fall before starting again.
     - bench ``reset_core``, ``reset_apb`` and ``reset_both``
   * - 6. Revision A closed at +20 ps leaves every root-propagation hop about
       22 ps short at 1.0 GHz, far more changes than 3% of a lane allows.
     - high
     - The RTL is pipelined until placed timing of the lane at SS meets
       1.0 ns within 5%. Revision A closes with about 20 ps of margin and at
       most 25% SLVT cells.
     - placed timing of the lane at 1.0 ns (runs/)
   * - 7. At W = 12 the node array alone is about 32,000 cells, so the
       26,000-cell lane estimate and the outline derived from it are too
       small.
     - medium
     - ``uf_array`` is synthesized before the floorplan is drawn, and W is
       set within 8 to 16 from the counted cells.
     - trial synthesis (runs/trial_synthesis.rst)
   * - Not taken. The 2% and 1% IR shares add to 21 mV, above 3% of 0.63 V.
     - none
     - Both levels are judged at the typical corner as a share of that
       corner's supply, so the two shares add to 3% of the same supply.
     - the project's IR sum script adds both levels' drops

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A qubit flipped and corrected before a lost record. The new stream
       compares its first round against zero outcomes, so the flip shows as
       two new events, is corrected a second time and the frame is undone.
     - high
     - Each lane keeps the XOR of every mask it has committed (its frame).
       A stream's first round compares against the outcomes that this frame
       implies, which are zero only after reset, when the frame is clear too.
     - bench ``gaps``; model test of the gap case
   * - The newest window row has no time edge toward later rounds. With nine
       erasures and one readout error in the newest row, the lone event is
       matched across the window and, with the next step, all 17 qubits end
       up flipped.
     - high
     - Every node of the newest row has a time edge to the boundary, with the
       time weight and that round's readout confidence, so such an event is
       matched in a later step.
     - bench ``boundary``; model test of the boundary case
   * - A late flag accepted while an earlier step waits behind output
       back-pressure is merged before that step loads, so the step's result
       depends on timing and not only on record order.
     - medium
     - The sequencer holds a flag that is to be merged until every step
       issued for its lane has loaded, and the lane completes the merge
       before it loads any later step.
     - bench ``late`` (with output back-pressure while the flags arrive)
   * - The port registers are clocked at about 450 ps at SS while both
       neighbours capture and launch at 595 ps. Output hold is then about
       85 ps short in silicon, and the link inputs lose as much setup, while
       sign-off, which counts the port budgets from this die's mean register
       arrival, reports both met.
     - high
     - The clock climb lifts every register of the die by two buffer stages,
       and the flow repairs the links against the neighbours with 60 ps more
       input delay and 60 ps of output hold. Insertion stays under 595 ps and
       skew under 100 ps (plan, Clocking).
     - the flat port check with the outside registers at 595 ps at SS and at
       the scaled figure at FF (``make port-check``, runs/checks_sta.rst)
   * - Root-propagation paths closed at revision A with little margin fail at
       1.0 ns, and their repair needs more changes than 3% of a lane allows.
     - high
     - The lane is pipelined for 1.0 ns; revision A keeps margin at 960 MHz.
     - the routed lane keeps +79 ps at 1.0 ns at SS (lane-a-route-1,
       runs/lane_route_a.rst), so no lane endpoint needs an ECO change; the
       top's endpoints at 1.0 ns are counted on the routed top
       (runs/top_route_a.rst)
