Partition port budgets
======================

Every core_clk signal between the top and a partition runs from a register in
one level to a register in the other, so the core period is shared between the
two levels at the partition pin. The top's share covers the clock-to-output of
its register, the wire along the band and the skew between the two levels'
trees. The partition's share covers the pin buffer and the setup time of its
input register or clock gate, or the clock-to-output of its output register.
Each budget is written as a port delay that counts from the mean clock arrival
at the registers of the level that is being timed, as the specification
requires of all port budgets.

Figures
-------

The budgets rest on these figures at the slow corner. The wire delay is an
estimate for buffered wire on M5 to M7 with LVT buffers every 200 um, and is
replaced by the top's placed timing once that exists.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk period
     - 709 ps
   * - core_clk setup uncertainty
     - 21.3 ps
   * - tx_clk period
     - 1,000 ps
   * - tx_clk setup uncertainty
     - 30 ps
   * - clock-to-output of a top register
     - 80 ps
   * - buffered wire
     - 55 ps per 100 um
   * - clock skew between the levels
     - 120 ps
   * - longest run from the link pipeline register to a partition
     - 350 um
   * - longest run from an ACK/NAK or settings pipeline register
     - 400 um

The link pipeline register sits at the middle of the longest run, so no
partition lies more than half that run (about 350 um) from it. The ACK/NAK,
settings and counter signals are registered at least every 400 um.

Derivation
----------

A link input needs 80 + 3.5 x 55 + 120 = 393 ps on the top's side, and an
ACK/NAK or settings input needs 80 + 4 x 55 + 120 = 420 ps. Both are given an
input delay of 460 ps, which leaves the top 67 ps and 40 ps of margin and the
partition 709 - 21.3 - 460 = 228 ps from the pin to its first register. The
link's ready output returns the same way, so it has an output delay of 460 ps
and the partition keeps 228 ps for the clock-to-output and the pin buffer.

The handshake answers (``cfg_ack``, ``stat_ack``, ``stat_data`` and
``stat_tx_reset``) are launched on tx_clk and captured by the top's
synchronizers on core_clk. Every crossing is bounded to 709 ps, the shorter of
the two periods, at both levels. The partition's outputs have an output delay
of 650 ps against tx_clk, which leaves 1,000 - 30 - 650 = 320 ps in the
partition and at least 389 ps for the wire to the top's synchronizer. The
top's synchronizers for these signals must therefore be placed within about
400 um of their partition.

The settings and counter requests enter on core_clk and are captured on
tx_clk inside the partition. Their 460 ps input delay counts toward the
709 ps bound of that crossing, so 249 ps are left from the pin to the first
synchronizer stage. The input delay counts from the mean core_clk arrival at
the partition's registers, and ``-ignore_clock_latency`` takes the latency off
the capturing register only, so a bound that starts at a port is raised by the
mean arrival (``mean_clock_arrival``) to keep those 249 ps.

Held words
----------

The settings (``cfg_replay_timer``, ``cfg_skp_interval``, ``cfg_scramble``)
and the counter select (``stat_sel``) are not synchronized. The top launches
each word on the same core_clk edge as its request (``stat_sel``) or one edge
earlier (the settings), through the same pipeline, and holds it until the
acknowledge returns. The transmit side samples a word only when the
synchronized request is high, in ``ewc_port_cfg`` at a flit boundary and in
``ewc_port_stat`` through the clock gate of ``stat_data``. The worst phase is
a request that reaches the first synchronizer stage by its shortest path,
taken as no delay at all, just before a tx_clk edge. Counting from the core
edge T that launches both:

.. list-table::
   :header-rows: 1

   * - tx edge
     - time
     - state
   * - E0
     - T at the earliest
     - first stage takes the request
   * - E1
     - E0 + 1,000 ps
     - second stage high, so the take term is high before E2
   * - E2
     - E0 + 2,000 ps
     - the held register (or the gated ``stat_data``) takes the word

A word therefore has at least 2,000 ps from its launch to the edge that takes
it, less the tx_clk skew between the synchronizer and the held register, at
most 60 ps within a partition. Its bound is 1,940 ps from the launch, raised by
the mean core_clk arrival as above. The check also takes off the 30 ps setup
uncertainty and the register's setup time, which covers a first stage that goes
metastable and resolves high at E0. A later flit boundary only adds time. The
top withdraws a request without an acknowledge only for a transmit reset,
after which the transmit side takes no request until it has seen the request
low, or for a cfg reset, whose minimum length keeps the new words back until
the old request has left the synchronizer.

The lane pins face the die's lane pins across the core margin. The top adds
short wires of equal length to each lane's data and forwarded clock, so the
partition is held to the same window as the die pins, 50 ps either side of the
forwarded clock's falling edge, measured against that clock at the pin. The
top's skew check at the die pins confirms that this holds.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``link_valid``, ``link_data``, ``link_sop``, ``link_eop``,
       ``link_bytes``
     - core_clk
     - 0 to 460
     -
   * - ``link_ready``
     - core_clk
     -
     - 0 to 460
   * - ``acknak_valid``, ``acknak_nak``, ``acknak_seq``
     - core_clk
     - 0 to 460
     -
   * - ``cfg_req``, ``cfg_replay_timer``, ``cfg_skp_interval``,
       ``cfg_scramble``, ``stat_req``, ``stat_sel``
     - core_clk
     - 0 to 460
     -
   * - ``cfg_ack``, ``stat_ack``, ``stat_data``, ``stat_tx_reset``
     - tx_clk
     -
     - 0 to 650
   * - ``laneL_data``
     - ``laneL_fwd_clk``, falling edge, at the pin
     -
     - 50 to -50
   * - ``scan_in``, ``scan_out`` (shift)
     - scan_clk
     - 0 to 2,500
     - 0 to 2,500
   * - ``scan_in``, ``scan_out`` (functional)
     - core_clk and tx_clk
     - 0 to 355
     - 0 to 355

A minimum delay of 0 ps means that hold is checked with the data changing at
the mean clock arrival of the other level. In shift mode every other data pin
has 2,500 ps each way against scan_clk, as the scan ports do. In functional
mode ``scan_en`` is held low, so no scan input decides a register's next
state and no scan output is sampled. The scan ports keep their port delays
against each clock of the partition, since a chain may lie in either tree, and
their paths are bounded to 2,500 ps, the shift-mode budget, as at the top.

``core_rst_n`` and ``tx_rst_n`` are asynchronous. They are bounded to 709 ps
from the pin to the first stage of each reset synchronizer and have no hold
check. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF, at both levels.
