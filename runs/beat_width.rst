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
