Trial of follow-on grants
=========================

Review row R4 is open: one port fed 20-byte TLPs gets 14.4 GB/s against the
specification's bound of one TLP a core cycle (28.2 GB/s), because the read
arbiter masks every port that either group granted in the cycle before. The
mask covers three real hazards: the requests are registered a cycle ahead
and do not see that cycle's grant or turn change, the queue's head register
is refreshed only in the cycle after a grant, and after a two-beat cell the
link's hold register still holds the second beat.

A trial on a branch replaced the mask for one-beat cells. After a one-beat
grant the port gets a new start request built from the current registers,
and a port granted again by the same group takes its next cell from the
next-cell entry of the cell just granted. Two-beat cells still wait a cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - main (commit ea3ec6a)
     - trial
   * - bound run, one port, 20-byte TLPs
     - 14.4 GB/s
     - 20.3 GB/s
   * - other bound phases, workload, latency, contention
     - 28.4, 100.8, 204.0 GB/s, 8.000, 13.087 ns, 8.000
     - unchanged
   * - synthesis estimate, worst core_clk register path
     - +13.0 ps
     - +9.7 ps
   * - cells, registers (top)
     - 56,950, 23,650
     - 57,467, 23,668
   * - mutants of the top (caught of 30)
     - 26
     - 25

All nine testbench runs passed in the trial. The mutant check fell below its
bar, because a mutant that holds the new one-beat flag low only lowers the
bound figure (to 19.2 GB/s), and the bound run prints its figures without
checking them. The rest of the gap lies in the partition: the aligner closes
a crossing FIFO entry after two short TLPs, and the read side takes a tx
cycle for each 256-bit half, so a 10-DW entry moves 40 bytes in 2 tx
cycles, 20 GB/s.

The trial was not merged. Closing R4 needs the aligner's packing rule
reworked in the partition, and a bound run that checks its figures, before
the arbiter change is worth its risk.
