Daffodil-DEC interface specification
====================================

This is what is seen at the ports and registers of ``daffodil_dec``. The
decoding rules that give the correction words are in the design specification
(doc/plan.rst).

Ports
-----

=====================  ===  =====  ===========  ======  ===============================================
Port                   Dir  Width  Clock        Edge    Use
=====================  ===  =====  ===========  ======  ===============================================
``clk``                in   1                   south   core clock
``rst_n``              in   1      async        south   core reset, active low
``rec_valid``          in   1      clk          west    round record offered
``rec_ready``          out  1      clk          west    round record accepted when high with
                                                        ``rec_valid``
``rec_data``           in   72     clk          west    lane [71:69], stamp [68:64], record [63:0]
``corr_valid``         out  1      clk          east    correction word offered
``corr_ready``         in   1      clk          east    correction word taken when high with
                                                        ``corr_valid``
``corr_data``          out  32     clk          east    zero [31], lane [30:28], word [27:0]
``corr_logical``       out  8      clk          east    logical flip of each qubit
``apb_clk``            in   1                   south   APB clock
``apb_rst_n``          in   1      async        south   APB reset, active low
``apb_psel``           in   1      apb_clk      south   APB select
``apb_penable``        in   1      apb_clk      south   APB enable
``apb_pwrite``         in   1      apb_clk      south   APB write
``apb_paddr``          in   12     apb_clk      south   APB byte address
``apb_pwdata``         in   32     apb_clk      south   APB write data
``apb_prdata``         out  32     apb_clk      south   APB read data
``apb_pready``         out  1      apb_clk      south   APB ready
``apb_pslverr``        out  1      apb_clk      south   APB error
``scan_en``            in   1                   south   held 0 in ``func``, 1 in ``shift``
``test_mode``          in   1                   south   held 0 in ``func``, 1 in ``shift``
``scan_in``            in   36     clk/apb_clk  south   scan chain inputs
``scan_out``           out  36     clk/apb_clk  south   scan chain outputs
=====================  ===  =====  ===========  ======  ===============================================

A transfer on either valid/ready pair happens at a rising edge of ``clk`` where
both are high. The source may change or withdraw a record that has not been
taken. ``corr_valid`` and ``corr_data`` hold while ``corr_ready`` is low.
``rec_ready`` does not depend on ``rec_valid`` or ``rec_data`` in the same
cycle. Scan chains 0 to 31 are the lanes' (lane i, chain j is chain 4i+j) and
are clocked by ``clk``, chains 32 and 33 are the top's core chains, chain 34
its APB chain on ``apb_clk``, and chain 35 a further core chain.

Round record
------------

=======  ====================================================================
Bits     Field
=======  ====================================================================
[15:0]   stabilizer outcomes, detector 0 to 15
[32:16]  erasure flags, data qubit 0 to 16
[48:33]  low-confidence readout flags, detector 0 to 15
[49]     late erasure: the record carries erasure flags only, for the most
         recent earlier round with this stamp
[63:50]  reserved, must be zero
=======  ====================================================================

Detector d compares data qubits d and d+1. A record with a reserved bit set is
accepted, dropped and counted, and is checked before anything else. A record
for a disabled lane is accepted, dropped and counted.

Correction word
---------------

=======  ====================================================================
Bits     Field
=======  ====================================================================
[7:0]    round number; its low five bits are the round's stamp
[24:8]   phase-flip mask, data qubit 0 to 16
[25]     last word of its step
[26]     overrun: the step reached its cycle cap
[27]     reserved, zero
=======  ====================================================================

Each lane gives one word for every committed round, in round order, mask zero
or not. ``corr_data`` is {1'b0, lane, word}.

Registers
---------

Addresses are byte addresses. Accesses are 32-bit. A read of an unused or
unaligned address returns zero, and a write to it or to a read-only register is
ignored and completes without ``apb_pslverr``. Bits above a register's fields
read as zero. A transfer takes four to eight wait states, and exactly eight
when its setup phase starts in the ``apb_clk`` cycle in which ``apb_rst_n``
rises and it does not end with ``apb_pslverr``. A transfer that ends
with ``apb_pslverr`` takes one wait state, or up to four when ``rst_n`` falls
while it is in progress or in the three ``apb_clk`` cycles before its setup
phase, or when it starts within three ``apb_clk`` cycles of the release of
``apb_rst_n``. Counters marked (s) saturate at their largest value,
the others wrap. Every register is reset by ``rst_n``.

=================  =======  =======  =========  ==================================================
Address            Name     Access   Reset      Fields
=================  =======  =======  =========  ==================================================
0x000              ID       RO       see field  [31:16] 0xDAF0, [15:8] 0x01, [7:0] W
0x004              LANE_EN  RW       0xFF       [7:0] lane enables
0x008              GAP      RW1C     0          [7:0] sticky gap bit of each lane
0x00C              DROPPED  RO       0          [15:0] reserved-bit records (s), [31:16] records
                                                for disabled lanes (s)
0x040 + 4 n        WEIGHT   RW       0x44       [3:0] space weight, [7:4] time weight, in half
                                                units, lane n
0x100 + 0x20 n     STEPS    RO       0          [15:0] steps ended, [31:16] overrun steps (s)
0x104 + 0x20 n     CYCLES   RO       0          [11:0] length of the last step, [27:16] longest
                                                step since reset
0x108 + 0x20 n     ROUNDS   RO       0          [15:0] rounds stored, [31:16] rounds dropped at
                                                stream ends (s)
0x10C + 0x20 n     LATE     RO       0          [15:0] late flags merged (s), [31:16] late flags
                                                dropped (s)
0x110 + 0x20 n     DUPS     RO       0          [15:0] duplicate records (s)
=================  =======  =======  =========  ==================================================

A weight of 0 makes every edge of that kind start grown.

Where requests meet
-------------------

=====================================================  ============================================
Case                                                   Outcome
=====================================================  ============================================
A late flag and the record that issues the step        Decided by their order at ``rec_data``: a
committing its round                                   flag before it is merged, one after it is
                                                       dropped and counted.
A late flag and a step issued before it that has not   The step loads without the flag. The flag
loaded yet                                             is held at the sequencer until the step has
                                                       loaded.
A weight write and a step start                        The step uses the old or the new weights for
                                                       all its edges. The order is free within 16
                                                       cycles of the write's acknowledge. A step
                                                       issued by a record that enters after the
                                                       write's transfer has completed uses the new
                                                       weights.
A lane enable write and a record for that lane         The record sees the enable value that the
                                                       sequencer holds when it handles the record.
                                                       The order is free within 16 cycles of the
                                                       write's acknowledge. A record that enters
                                                       after the write's transfer has completed
                                                       sees the new value.
A counter read and an event that changes it            Either value. The order is free.
A GAP write-one-to-clear and a new gap on that lane    The new gap is kept.
A full store and a new round for that lane             The record and every record behind it are
                                                       held with ``rec_ready`` low until the lane
                                                       has loaded a step.
``rst_n`` alone during traffic                         Records and words in flight are lost.
                                                       ``rec_ready``, ``corr_valid`` and
                                                       ``corr_logical`` are low at every ``clk``
                                                       edge from the fifth after ``rst_n`` falls.
                                                       APB transfers complete with ``apb_pslverr``
                                                       until the release has crossed. Registers
                                                       return to their reset values.
``apb_rst_n`` alone during traffic                     The core keeps decoding. A write in
                                                       progress is done entirely or not at all.
                                                       ``apb_pready`` is low at every ``apb_clk``
                                                       edge from the third after ``apb_rst_n``
                                                       falls. A transfer whose ``apb_pready`` rose
                                                       at the edge before the fall completes at
                                                       the next edge with its correct data.
=====================================================  ============================================
