Choice of the assembler width
=============================

The partition was synthesized at both ends of the ``BEAT_W`` range, and the
testbench was run on the RTL at each. The rule was to take the width whose
partition count lies nearest 36,000 cells.

.. list-table::
   :header-rows: 1

   * - BEAT_W
     - cells
     - registers
     - cut_through_ns
     - bench
   * - 512
     - 47,309
     - 16,453
     - 13.087
     - all runs pass but resets (stale settings, fixed since)
   * - 256
     - 43,449
     - 15,972
     - 14.508
     - bound and resets fail

Counts are from synthesis with the hierarchy kept (SS corner, LVT and RVT).
The link FIFO (16 beats of 520 bits, 9,376 registers) and the transmit side do
not depend on ``BEAT_W``, so the width moves the count by only 3,900 cells.

At 256 bits the aligner takes two core cycles for each link beat, and the
second cell of a TLP reaches the crossing FIFO later. The bound run then showed
NOPs inside 144-byte TLPs on ports 1 and 6::

  [1153.195 ns] ERROR port 6: NOP at DW 32 of TLP s0 p6 #134 (144 bytes)
  [1170.730 ns] ERROR port 1: NOP at DW 32 of TLP s0 p1 #136 (144 bytes)

and the resets run showed the same in a 92-byte TLP on port 5. The transmit
side ran dry inside a TLP, which the interface forbids. ``BEAT_W`` therefore
stays at 512, and the planned partition size is corrected to about 47,000
cells. The start rule at 256 bits was not reworked.

Start rule at 256 bits
----------------------

The latency at 256 bits was derived again with the reworked SKP schedule,
before any change to the start rule. At 512 bits the first cell of a TLP
reaches the crossing FIFO as two 64-byte entries, 11 core cycles after the
crossbar word is sampled. At 256 bits the aligner cuts each link beat into
two 32-byte pieces, one a core cycle, so the first cell takes four entries
and its last piece is written 2 core cycles later. The measured figures
agree, since ``cut_through_ns`` rose by 1.421 ns (two core cycles) from 512
to 256 in the table above.

.. list-table::
   :header-rows: 1

   * - BEAT_W
     - first cell in the crossing FIFO
     - transmit side, worst phase
     - worst latency
     - with an SKP ordered set put off once more
   * - 512
     - 11 core cycles, 7.80 ns
     - 7 tx cycles
     - 14.8 ns
     - 16.8 ns (traffic ahead)
   * - 256
     - 13 core cycles, 9.22 ns
     - 7 tx cycles
     - 16.2 ns
     - 18.2 ns (traffic ahead)

The transmit side's 7 cycles are 3 for the crossing, at most 1 to wait for
a DW slot and 3 to the output register. A due SKP ordered set no longer adds
to them at an idle port (Jesi-EWC specification, Cut-through latency).

The present rule starts a TLP once its whole first cell is visible, and the
bench showed that this does not cover the worst cell gap at 256 bits, since
the transmit side ran dry at DW 32, the first DW of the second cell. A rule
that covers the gap must therefore hold more than the first cell before the
start. Any such rule starts a TLP no earlier than 13 core and 7 tx cycles
after its first word, 16.2 ns against the specification's 15.9 ns. The
start rule was not reworked, because no rule that keeps the transmit side
from running dry inside a TLP meets the latency limit at 256 bits.
