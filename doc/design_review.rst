Jesi-EWC design review
======================

The plan was reviewed against the requirements before any design work, by
reading only. The first review worked concrete cases through ordinary
operation, limits, errors and mode changes, and the budgets, then through
the plan as a whole (rows R1 to R15, serious, and M1 to M5, minor). A second
review of the corrected plan gave rows S1 to S5. The floorplan and clock
revision made at closure (a die of about 7:1, a strip of rows for the top's
lane buffers, and the clock budget) had one review of its own, rows C1 to
C5. Every row gives the failing
case, the fix now in the Jesi-EWC specification or the Jesi-EWC interface,
and the test or run that covers it. No requirement was eased. A row stays
open until its test or run has passed. The status column gives the result of
the testbench runs on the RTL, as the sign-off command's bench check ran them,
and of the Murphi models, and of the four-state reset simulation for R9.

Rows F1 to F16 are faults that testbench runs and reading found after the
RTL was written. The revision of the read arbiter that fixes F8 and F9 had a
review of its own, which worked cases through the RTL in simulation, and
its findings stand in rows S4 and F9 and in the runs record "Read arbiter".

The testbench runs named below are workload, latency, contention, bound,
replay, resets, axi, sizes, gap, cellgap, admission and oneport, and the
sixports, sustained, sixth, restart and lending runs that only the
project's bench checks take. The Murphi models are the cell ownership
model and the replay model (Jesi-EWC protocol models).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - status
   * - R1
     - The latency budget had no wait for a flit boundary. An idle port
       sends idle flits back to back, so a TLP that just missed a boundary
       waited 7 tx cycles, 21.5 ns against 15.9 ns, and six of eight arrival
       phases failed.
     - serious
     - The transmit side decides each flit 32 bytes at a time, so a TLP
       starts at any DW of the current TLP field. DLP, CRC and FEC moved to
       the transmit side. Worst case 11 core and 7 tx cycles, 14.8 ns,
       with the crossbar input register of F7.
     - latency run over arrival phases covering a whole flit,
       ``FIGURE cut_through_ns``
     - passed, 13.799 ns
   * - R2
     - Every port began its turns on group 0. With long TLPs to all eight
       ports, group 0 was asked for 1.34 reads a cycle and every port ran at
       74.5% of line rate while group 1 stood idle. Six ports on a group,
       as planned, also need more than one read a cycle.
     - serious
     - Even ports begin on group 0 and odd ports on group 1. A port starts a
       TLP from a group only while fewer than five ports stream from it.
     - contention run from reset, long TLPs to all eight ports from both
       streams, every port's flit rate checked
     - passed, 8.000
   * - R3
     - A link FIFO of 6 beats was shorter than the ready loop, so ports lost
       turns: 89.7% of line rate for one port at ``BEAT_W`` 256 and 91.5%
       with five ports on a group at 512.
     - serious
     - The link FIFO holds 16 beats, derived from the top's pledge of 12
       beats after ``link_ready`` falls at the partition pin.
     - workload run, contention run
     - passed
   * - R4
     - Short TLPs were capped by the FIFO's entry count. With 20-byte TLPs
       the rule that gathered TLPs before a flit filled 42 to 51% of the TLP
       field while 32 cells waited.
     - serious
     - The gathering rule is gone (R1). The aligner packs several TLPs into
       one entry, and the specification states the bound of one TLP a core
       cycle per port. The read arbiter, however, grants a port at most every
       second core cycle, so one port alone with one-beat TLPs gets one TLP
       in two cycles: 20 bytes / (2 × 0.709 ns) = 14.1 GB/s against the
       bound of 28.2 GB/s.
       Groups and full-load traffic are not affected. A trial arbiter that
       grants a port again after a one-beat cell reached 20.3 GB/s, and the
       aligner then limits it, because it closes a crossing FIFO entry after
       two short TLPs (runs record "Trial of follow-on grants").
     - bound run, one port alone with 20-byte TLPs
     - open, 14.1 GB/s over a steady window
   * - R5
     - The forwarded clock led its data by 46 to 76 ps at SS (56 to 86 ps
       with OCV), because a register's clock-to-output far exceeds an
       inverter's. The window is ±50 ps.
     - serious
     - ``ewc_fwd_clk`` holds a delay matched to the lane register, with the
       same threshold voltage and output buffer, kept with ``dont_touch``.
     - per-lane skew report at SS and FF, sign-off slack on the lane window
     - passed in the partition's sign-off slack check and flat at the die
       pins at SS and FF (``make reports``, commit f63d2ca); open at the
       top through the partition's view, -21.8 ps setup and -18.1 ps hold
       at SS (review row C2).
   * - R6
     - Replay slots were addressed by the sequence number, which is known
       only in beat 7. Numbers wrap at 1023, not a multiple of 16, so after
       a wrap a new flit overwrote an outstanding one and a NAK replayed the
       wrong flit for ever.
     - serious
     - The replay buffer has its own 4-bit slot pointers, and the
       specification gives the sequence range and wrap.
     - Murphi replay model through a wrap, replay run with NAKs on both
       sides of a wrap
     - passed
   * - R7
     - Numbering ran on ``core_clk`` and replay state on ``tx_clk``. A core
       reset in mid-flit sent a corrupt flit and left a slot with mixed
       rows. A transmit reset alone left a gap in the numbers that could
       never be replayed.
     - serious
     - Numbering, DLP, CRC and FEC are in the transmit domain, and a core
       reset also holds every transmit side in reset.
     - resets run, a core reset and a transmit reset alone in mid-traffic,
       with the link partner model checking the sequence after each
     - passed
   * - R8
     - With no replay timer a lost NAK left 16 flits outstanding and the
       port stopped for good, with its credits. With no range check an ACK
       still in flight when a transmit reset ended freed flits from an empty
       buffer.
     - serious
     - A replay timer set by a register. ACK and NAK outside the outstanding
       range are dropped and counted, and all are ignored in a transmit
       reset.
     - replay run with a dropped NAK and a stale ACK after a transmit reset,
       Murphi replay model with a lossy channel and a reset
     - passed
   * - R9
     - The ``cfg_clk`` divider stops in a core reset while the cfg reset was
       synchronized on ``cfg_clk``. With both resets at their minimum length
       the cfg domain saw at most one cycle of reset and kept its random
       start state.
     - serious
     - The cfg reset is synchronized on ``core_clk`` and held for 4 more
       ``cfg_clk`` edges after the pin rises. The divider stops only in a
       core reset.
     - resets run, both resets together at minimum length from a random
       start, four-state reset simulation
     - passed
   * - R10
     - An AXI4-Lite read of a port in transmit reset sent its snapshot
       request to a responder held in reset, so RVALID never rose and every
       later access hung.
     - serious
     - Each transmit reset reaches the register block, a read of a port in
       reset completes at once with reset values, and a waiting handshake
       is cleared.
     - axi run, a read during a transmit reset and in the first cycle after
       it
     - passed
   * - R11
     - A replay starting at the boundary right after a new flit had to read
       the single-port SRAM on the edge that wrote that flit's last row.
     - serious
     - The write is taken one stage ahead of the replay select.
     - replay run with a NAK timed to start a replay right after a new flit
     - passed
   * - R12
     - The top's power grid used M8 and M9, but the top routes on M1 to M7.
     - serious
     - The top's grid uses M1 to M7 with its supply pins on M7, and its
       2% IR-drop share is taken on that grid.
     - sign-off routing and ir checks of ``ewc_top``
     - open: the whole sign-off run of the routed top of commit 7b98613
       gave 2.374% on VDD at a cell buffer SRAM and 2.927% on VSS near the
       clock taps east of the centre, against the top's 2%; a trial grid
       with the memory grid's halo a row shorter and more M7 over the groups
       read 1.458% at the SRAMs and 1.13% at the tap in the check, but
       2.786% on VDD and 2.650% on VSS in the gap between the groups, lost
       setup and left router violations, so no trial grid is in the flow
       (runs/top_ir_grid.rst)
   * - R13
     - A stream that sent cells of TLPs for ports 0 to 7 in turn gave each
       port one cell in 8 cycles, 180 Gb/s, and a port part way through a
       TLP could not switch.
     - serious
     - A stream sends a TLP's cells in order, with no other TLP's cells
       between them and at most three idle cycles between two of them.
     - the testbench's crossbar keeps the rule and an ingress assertion
       checks it, workload run
     - passed
   * - R14
     - The partition was too small at 64%. 12,000 scan registers take
       4,374 um², which left 0.064 um² for each of 24,000 other cells
       against 0.10 to 0.13 um² for the XOR and AO cells that most are.
     - serious
     - A first partition of 162 by 84 um and a die of 1,424 by 204 um,
       corrected from the first synthesis.
     - first synthesis count, placed utilization check of the floorplan
       script
     - passed: 222.9 by 84.2 um, 60.1% placed and 63.1% routed
   * - R15
     - The read rate assumed full cells. A cell holds one TLP's bytes and a
       group reads one cell a cycle, so 144-byte TLPs give 203 GB/s for both
       groups against 236 GB/s, and idle flits go out while queues hold
       data.
     - serious
     - No fix within the required cell buffer (one 1,024-bit read per group
       and cycle, 128-byte cells). The specification derives the bound for
       each TLP size and defines the full-load traffic at which throughput
       is measured.
     - workload run at full load, bound run with short TLPs and with every
       port fed from one group
     - measured
   * - M1
     - The ``tx_clk`` scan multiplexer could not sit in the top, because the
       die's and the partition's ``tx_clk`` pins are both on the south edge
       under the partition.
     - minor
     - The multiplexer is inside the partition, with a ``scan_clk`` pin on
       its north edge.
     - pin-side check of the floorplan script, scan shift simulation
     - passed
   * - M2
     - An SKP ordered set ranked behind replay, so repeated NAKs could hold
       off a due SKP without bound.
     - minor
     - A due SKP ordered set goes first at every flit boundary.
     - replay run with an SKP ordered set falling due during a replay
     - passed
   * - M3
     - Six bits cannot code 0 to 64 bytes, nor seven bits 128.
     - minor
     - ``xbarI_bytes`` and ``link_bytes`` give the valid bytes minus one, and
       only beats that hold bytes are sent.
     - sizes run with TLPs of 1, 64, 65 and 128 bytes and TLPs that end on a
       cell boundary
     - passed
   * - M4
     - Settings crossed into ``tx_clk`` with no scheme, so a write or cfg
       reset in mid-traffic could show the transmit side a value never
       written.
     - minor
     - Shadow registers and a handshake, taken at a flit boundary.
     - axi run with settings written in mid-traffic, sign-off crossings check
     - passed: the axi run, and the crossings check of the partition's whole
       sign-off run on the routed partition of commit 198ac3a
   * - M5
     - Settings, counters and ACK/NAK ran about 1,300 um from the east edge
       to port 0 within one 709 ps cycle.
     - minor
     - Such signals are registered at least every 400 um, with a half step
       into the partition. On the die of 1,588 um ports 0 to 7 pass 4, 4, 3,
       3, 2, 2, 1 and 1 band registers, counted from the east edge to each
       partition's west edge plus the band's height (Jesi-EWC
       specification, Band).
     - placed and routed timing of ``ewc_top``, sign-off slack
     - open: placed timing of the band met at SS; in flat timing the
       band's ``stat_sel`` into port 4 missed its 709 ps bound by 91.6 ps
       (commit f63d2ca), through a chain of weak inverters from the band's
       last stage, and at commit 68c99ad the settings from the band's last
       stage into the tx-side registers of ports 3 and 4 miss it by 23.2
       and 18.5 ps
   * - S1
     - A streaming port passed over because its next cell had not yet
       arrived waited a whole round, up to 8 core cycles (5.7 ns) between
       cells, while the 128 bytes ahead lasted 4 tx cycles. The transmit
       side then had to place a NOP inside the TLP.
     - serious
     - Such a port keeps its turn and is granted first when the cell
       arrives. The worst gap is 5 core cycles, seen as at most 4 tx
       cycles.
     - gap run, testbench assertion that no NOP falls inside a TLP in every
       run
     - passed
   * - S2
     - A NAK naming the last acknowledged flit, which asks for everything
       outstanding, fell outside the accepted range and was dropped, so the
       replay waited for the timer, or never came with the timer off.
     - serious
     - ACK and NAK are accepted from ``AckD`` up to the newest flit sent.
       NAK(``AckD``) frees nothing and replays every outstanding flit.
     - replay run with the timer off, Murphi replay model
     - passed
   * - S3
     - A TLP longer than a port's 16 credits could start without credits for
       its later cells. The stream then stalled inside the TLP beyond the
       three idle cycles that streaming relies on, and blocked every other
       port on that stream.
     - serious
     - A TLP has at most 16 cells (2,048 bytes), and the crossbar starts a
       TLP for a port only when it holds credits for all its cells.
     - sizes run with 2,048-byte TLPs, assertion on the crossbar's credit
       rule
     - passed
   * - S4
     - A port that stalls while streaming (a replay, 16 flits outstanding)
       keeps one of its group's five places, and a port whose turn fell on a
       group with five streaming ports waited although its other group held
       a TLP. With five ports stalled, a port whose TLPs were all in that
       group sent only idle flits for as long as their links were down.
     - serious
     - The port takes a TLP from its other group. A group admits a sixth
       streaming port beside five unless two of them are starting (Group
       admission, rule 4), every port keeps its place from one TLP to the
       next in the same group (rule 6), and beside six settled places of
       which one is parked a seventh place is lent to a whole TLP of at
       most four cells (rule 8). A longer TLP of a seventh port is not
       admitted, because six ports that resume together need 0.98 of the
       group's reads and a seventh long TLP would leave one of them short
       inside a TLP.
     - admission run, five ports stalled and a sixth fed from their group;
       sixports run, end and seventh phases and the resume sweep beside
       the seventh; cell ownership model
     - passed for TLPs of up to four cells: beside six stalled ports the
       seventh delivers four 512-byte TLPs at 8.000 tx cycles a flit with
       no idle flit on four seeds, and no NOP falls inside a TLP when the
       six resume around it (runs record "Read arbiter", Starting ports and
       lent places). Open for longer TLPs, which a seventh port holds until
       a place is given up, without bound while the six links are down
   * - S5
     - After a transmit reset the settings handshake could restart in a state
       that depended on how many writes had gone before, so the port ran
       with settings other than the registers'.
     - serious
     - After every transmit reset and every cfg reset the current settings
       are sent again, and the port sends only zeros until it has loaded
       them.
     - resets run and axi run, after odd and even numbers of writes
     - passed
   * - F1
     - A settings write followed within two core cycles by a transmit reset
       left the request carrying the previous settings open across the reset.
       The port took it after the reset and sent its first three flits
       scrambled although scrambling had been turned off.
     - serious
     - The top withdraws an open request when the port enters reset, and the
       port takes only a request raised after its own reset.
     - resets run, tx reset at each core cycle after a settings write
     - passed
   * - F2
     - An ACK waiting to cross into the transmit clock when a transmit reset
       came was accepted after the reset and freed a new flit with the same
       number that the partner never received (replay model).
     - serious
     - A transmit reset drops the message waiting to cross, and the partner
       restarts its numbering with the reset.
     - replay model, replay run (stale ACK after a tx reset)
     - passed
   * - F3
     - A grant that takes the only cell of a port's queue in the cycle that the
       port's next cell is enqueued read the next-cell entry being written and
       lost the cell (cell ownership model).
     - serious
     - The enqueued cell becomes the head directly in that cycle.
     - cell ownership model, gap run phase ``queue_head_bypass``, workload
       run
     - passed
   * - F4
     - At a ``BEAT_W`` of 256 the aligner takes two cycles a link beat, and the
       transmit side ran dry inside 92- and 144-byte TLPs.
     - serious
     - ``BEAT_W`` stays at 512, and the planned partition size is corrected
       instead.
     - bound and resets runs at 256 bits
     - fixed by choice
   * - F5
     - An SKP ordered set that falls due at the boundary ahead of a TLP's first
       DW adds 2 tx cycles, so the worst latency becomes 11 core and 9 tx
       cycles, 16.8 ns against 15.9 ns.
     - minor
     - A due set whose boundary has the first DW of a TLP waiting on a
       drained port follows that flit, once, so it waits at most one flit
       and sets stay at most ``SKP_INTERVAL`` + 1 flits apart. A TLP at
       the boundary after one that put a set off finds the set first.
     - latency run, SKP case (``SKP_INTERVAL`` 4, arrival swept across the
       boundary, and the directed trials at the exact phase)
     - passed at ``BEAT_W`` 512: 14.799 ns at the exact phase of the
       directed trials (11 core and 7 tx cycles), and 15.291 ns for a TLP
       at the boundary after one that put a set off. With the set always
       first it gave 15.799 ns at that phase (11 core and 8 tx cycles), and
       17.217 ns at 256. The RTL places a first DW in the cycle in which it
       becomes visible, so the derived wait for a DW slot does not add to
       the set's 2 cycles.
   * - F6
     - A one-cell TLP of two beats whose tail was carried to be packed with the
       next TLP ended up in that TLP's first entry, which is held until the
       next TLP's first cell is in. With three idle cycles between that TLP's
       cells, the transmit side placed a NOP inside the first TLP.
     - serious
     - The carried tail of an ended TLP goes out in an entry of its own ahead
       of a TLP that starts with more than one piece.
     - gap run (third phase)
     - passed
   * - F7
     - After the top's first clock tree each wide clock gate took the clock
       about 360 ps ahead of its registers. The crossbar words, captured
       behind the cell gate, missed hold by 136 ps at SS against their
       0 ps minimum input delay, and the enable of each link's pipeline gate
       missed setup by 684 ps.
     - serious
     - The crossbar word goes into a plain input register every cycle and is
       written from it, and the descriptor reaches the queue a cycle later
       (one more core cycle of latency). The link's beat, hold and pipeline
       registers are gated in 64-bit slices, a gate beside each slice.
     - all testbench runs, placed and routed timing of ``ewc_top``
     - open: testbench passed; in the top's sign-off slack check the
       crossbar inputs into the ingress registers miss setup by 34.7 ps at
       SS and hold by 27.3 ps at FF, and shift mode meets them (build of
       commit 369a450; 61.3 ps of setup at commit 68c99ad and 99.1 ps at
       commit f63d2ca). Their budget counts from the late arrival
       of the register nearest the mean and the ingress register captures
       on its early arrival, about 14% of the insertion apart, which closes
       the window between setup at SS and hold in shift mode (runs record
       of the crossbar inputs' window)
   * - F8
     - A streaming port's next cell waited behind start grants. One round
       robin served starts and next cells alike, and a one-cell TLP never
       made its port streaming, so up to seven starts passed a streaming
       port. A 2,048-byte TLP got a cell every 8 core cycles and carried
       NOPs from byte 1,536, 1,664 or 1,792, and two-cell TLPs from byte
       128.
     - serious
     - A streaming port's next cell goes ahead of every start, and streaming
       ports are served least recently granted first, a port waiting for
       its cell keeping its place (Group admission, rules 1 and 2). The
       cell gap is derived again for five and six streaming ports (Cell
       gap).
     - cellgap run, the grant bound checker in every run, the cell
       ownership model's cell gap check
     - passed
   * - F9
     - A port sent idle flits while its only TLP waited in a group where
       five other ports streamed at full rate (three idle flits in 24 us of
       the test traffic, worst port 8.011 tx cycles a flit).
     - minor
     - A group admits a sixth streaming port when its five are settled,
       the sixth port's second to fourth cells are due within five cycles,
       and settled ports keep their places between back-to-back TLPs
       (Group admission, rules 4 to 6).
     - admission run (test traffic, five ports and a sixth), sustained run
       (both over 24 us), the sixports phases, the sixth run
     - passed: the sixth run's port with TLPs of 256 to 512 bytes beside
       five ports with 2,048-byte TLPs runs at 8.000 to 8.003 tx cycles a
       flit over 12 us, the six-port sustained phase at 8.000 to 8.008, and
       the test and concentrated traffic at 8.001 and 8.039 at worst over
       24 us, with no idle flit while a TLP waited on four seeds (runs
       record "Read arbiter", Starting ports and lent places)
   * - F10
     - The AXI4-Lite handshake outputs could fall one core period before a
       ``cfg_clk`` edge in a cfg reset, because ``cfg_run`` loaded at any
       core edge while the reset was held, and the exception that timed
       them over two core periods did not hold (69 ps against 640 ps).
     - serious
     - ``cfg_run`` loads only while ``cfg_phase`` is high or the divider's
       reset is held, so it changes only where the next ``cfg_clk`` edge is
       a whole ``cfg_clk`` period away (Other timing exceptions).
     - axi run with a cfg reset at 12 offsets, the output edge check in
       every run, four-state reset simulation
     - passed
   * - F11
     - The crossing FIFO published its write pointer several Gray steps at
       once when a TLP's held first entry was released, so a transmit edge
       inside the bits' skew could read a pointer that was never written.
     - serious
     - The published pointer moves one entry a core cycle towards the held
       entry or the write pointer (Clocks and modes, crossings).
     - the Gray pointer checker in every run, latency run
     - passed
   * - F12
     - A counter snapshot could change while the top captured it, because
       a transmit reset cleared ``stat_data`` at the edge that dropped
       ``stat_ack``.
     - serious
     - The snapshot is loaded only as ``stat_ack`` rises and held through a
       transmit reset, so the read returns the snapshot or the reset value.
     - resets run, a transmit reset at 40 offsets around a counter read
     - passed in zero-delay simulation, which cannot show the race itself
   * - F13
     - The interface promised that ``xbarI_ready`` falls within three core
       cycles of ``core_rst_n``, but the reset pin is bounded to three core
       periods and the ingress synchronizer takes three more.
     - minor
     - The interface gives the figure that the design keeps, eight core
       cycles (Other timing exceptions).
     - the ready check in every run
     - passed in zero-delay simulation, which cannot show the pin's delay
   * - F14
     - The cell gap derivation does not cover two cases: a port that is
       neither settled nor starting, with six places, which keeps 0.9 ns of
       margin beyond its fourth cell while a due grant of a second starting
       port that passes it can cost a whole tx cycle; and the balance of
       short TLPs started one after another beside five ports at full rate.
       A third case, a kept TLP after a short last cell, placed NOPs inside
       TLPs and is mended.
     - serious
     - A port keeps its place only after a full last cell (Group admission,
       rule 6). For the two cases, none in the design: the specification
       states them (Cell gap), and the testbench's link partner asserts in
       every run that no NOP falls inside a TLP.
     - every run; the sixports run's phase of 1,052-byte TLPs beside a
       2,048-byte sixth; the admission, sixports, sixth and sustained runs
       hold six ports of a group at full rate
     - open for the two cases: no run places a NOP inside a TLP on four
       seeds; the short-last-cell phase placed 33 to 65 NOPs before the
       mend and none after
   * - F15
     - A place is lent (Group admission, rule 8) beside settled ports that
       are still starting, since a port is settled as soon as its link has
       been full. The lent port's second cell then waits behind the due
       cells of two starting ports, and the bound for seven places assumes
       the lent port is the only starting one.
     - serious
     - A place is lent only while no port of the group is starting (rule 8).
     - cell ownership model, runs cell_pipeline_lend and
       cell_pipeline_lend_beside_starting; testbench run lending, phase
       of starting ports
     - passed on commit a65c561: the model's lend run passes and its run
       with the lend beside starting ports is caught; the lending run's
       phase reaches the case in 5 of 13 trials on seeds 1 to 4 with no
       place lent beside a starting port, where the RTL of commit 03b810d
       lent one in 3 of 13; the RTL of commit fd3aaf2, with the admission
       terms registered, gives the same logs on seeds 1 to 4
   * - F16
     - A port whose turn group can only lend it a place also asks to start
       in its other group, which sees the turn group as full, so both
       groups can grant it in one cycle. The link register keeps one cell
       and drops the other after it has been freed and its credit
       returned, and a TLP loses a cell.
     - serious
     - A place is lent only to a port with no cell in its other group
       (rule 8).
     - cell ownership model, runs cell_pipeline_two_groups and
       cell_pipeline_lend_either_group; testbench run lending, phase of two
       groups
     - passed on commit a65c561: the lending run's phase grants port 5 by
       both groups in no cycle and delivers every TLP on seeds 1 to 4, where
       the RTL of commit 03b810d granted it by both four times and lost a
       TLP; the model's fault run is caught (model run: see Protocol
       models, Results); the RTL of commit fd3aaf2 gives the same logs
   * - C1
     - The clock budget of the closure outline gave the trunk 380 ps, below
       any trunk built. The farthest partition clock pin lies about 818 um
       from a core_clk pin at the north centre, and the best trunk so far ran
       0.54 ps/um, so with 240 ps inside the partition the registers would
       see 660 to 808 ps against 645 ps.
     - serious
     - The trunk is budgeted at about 440 ps and the partition's inner
       latency at about 180 ps, with the core-clock registers placed round
       the partition's core_clk pin. A trunk-only trial on the new outline
       settles the split first.
     - trunk-only trial, clock report through the hierarchy at SS and FF
     - open: the trunk-only trial and three rounds of the trunk are
       recorded (runs records of the top's clock trunk, its hierarchy and
       its balance). On the build of commit 369a450 the partitions'
       registers are reached 496.5 to 617.3 ps after the die's pin at SS,
       inside 645 ps, but the top's own registers reach 717.3 ps and the
       spread through the hierarchy is 329.2 ps at SS and 216.2 ps at FF
       (``make clock-report``). The
       clock report reads the router's extraction, which credits the wide
       trunk with its width; in the sign-off extraction, which reads every
       wire at least-width resistance, the partition pins come at 445 to
       465 ps and the top's last register at 889 ps, so the budget of
       about 440 ps to the pins is met by neither (runs record of the
       top's clock balance, trials 7 and 8)
   * - C2
     - The lane window could not hold through the partition's timing view.
       The flat window at SS was -40.4 to +18.5 ps, and the view, with no
       common-path credit, loses about a tenth of the 231 to 259 ps
       clock-to-output arc to the 5% derates, moving the early edge to about
       -65 ps.
     - serious
     - Each lane's registers form one compact cluster on one clock leaf at
       its pins, the clock-to-output arcs are short, and the view carries
       the derate once. The top buffers a lane's data and its forwarded
       clock with the same cell, load and matched wire.
     - sign-off slack of the top's lane outputs, lane skew report at the die
       pins at SS and FF
     - open: flat at the die pins the lanes and the forwarded-clock
       spread pass at SS and FF (``make reports``); through the view they
       miss by -21.8 ps setup and -18.1 ps hold at SS, because the shared
       tx clock path of about 180 ps is counted early on one arc and late
       on the other. The lane stage was redesigned and a tx tree of the
       flow's own was tried (runs records of the lanes through the view
       and of the partition's tx tree)
   * - C3
     - The top's IR drop worsens with taller partitions, which draw their
       current over longer M7 ties, against a top already at 2.95% of its 2%
       share.
     - serious
     - Supply pins on the south edge between the lane pin groups as well as
       the north, and the grid over the partitions and SRAM groups sized from
       their current on the new outline, with static IR run at placement.
     - static IR at placement, sign-off ir check of ``ewc_top``
     - open: the whole sign-off run of the routed top of commit 7b98613
       gave 2.374% on VDD at a cell buffer SRAM and 2.927% on VSS near the
       clock taps east of the centre, against the top's 2%; a trial grid
       with the memory grid's halo a row shorter and more M7 over the groups
       read 1.458% at the SRAMs and 1.13% at the tap in the check, but
       2.786% on VDD and 2.650% on VSS in the gap between the groups, lost
       setup and left router violations, so no trial grid is in the flow
       (runs/top_ir_grid.rst)
   * - C4
     - In shift mode a partition's two trees got scan_clk up to 1 ns apart
       (port 0's transmit registers about 0.3 ns after the pin, its core
       registers 1.1 to 1.4 ns), which fits the shift-mode hold misses of
       -551 ps in sign-off and -1.8 ns in flat timing.
     - serious
     - scan_clk takes one balanced distribution to every clock multiplexer,
       and a chain that passes between trees takes a lockup latch.
     - flat timing in shift mode at SS and FF, scan shift simulation
     - open: the scan shift simulation passes all 80 chains, and the
       chain through the cfg divider takes a lockup latch; flat timing in
       shift mode misses hold by 32.8 ps at SS (77 endpoints) and 64.3 ps
       at FF (3,719), against 61.4 and 96.8 ps before the wide trunk
       (``make flat-timing``, commit f63d2ca). In sign-off the cfg
       registers came 166 ps before the core registers in shift mode; fed
       from the cfg divider's leaf (commit 62a4e8a) they came about 100 ps
       after them and the AXI4-Lite inputs missed hold by 93.9 ps at SS
       instead; commit 9e0c5ae feeds the cfg multiplexer from the scan
       trunk's leaf behind nine delay cells, and its sign-off shift-mode
       hold misses (-55.6 ps at SS, -87.7 ps at FF; -41.0 and -59.1 ps at
       commit 68c99ad) are all on the crossbar inputs, none between the
       trees (runs records of the top's clock balance after routing and of
       the crossbar inputs' window). Flat timing in shift mode on the build
       of commit 369a450 misses hold by 35.0 ps at SS (28 endpoints) and
       54.9 ps at FF (203) on paths between the partitions' core and
       transmit registers, and by 6.9 ps at FF into port 7's request
       synchronizers
   * - C5
     - The gaps between ports 3 and 4 and the keep-out are 10.368 um, so a
       channel check that counts them reads over the 10 um limit.
     - minor
     - They are the keep-out's gaps, not channels between partitions, and
       the layout check names them so.
     - layout check
     - passed: the layout check reads "keep-out gaps 10.424 um west and
       10.424 um east" apart from the channels of 9.50 um (``make
       signoff`` in a clean clone of commit 34516ef)
