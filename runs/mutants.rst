First mutant run
================

``signoff run signoff/ewc_top.toml --only mutants`` on commit 475e64a, with
``-j 4``, took 18 minutes. The control draw passed. The draw over all modules
caught 24 of 30 mutants (one more was proved equivalent), against the bar of
26::

  FAIL  mutants      1 of 2 items passed, 1090 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - survivor
     - what the bench missed
   * - ``u_port2.u_cdc_fifo.rd_rst_n`` stuck at 1
     - no transmit reset of port 2 while its crossing FIFO holds data
   * - bit 8 of ``u_port7.u_flit_tx.skp_count`` stuck at 0
     - SKP spacing at the default interval of 256 is not checked on port 7
   * - ``u_port6.u_stat.drops[1]`` stuck at 0
     - no exact DROPS count of 2 or more on port 6
   * - ``u_port2.u_acknak.msg_nak`` stuck at 1
     - a replay with no NAK or timer behind it is not flagged
   * - ``u_port0.u_aligner.piece_sop`` stuck at 1
     - no test reaches the aligner's piece start mark on port 0
   * - ``wd_in[61]`` of lane 2's replay SRAM of port 7 stuck at 1
     - no replay on port 7

Mutants are drawn per instance, so checks that touch only some ports leave
survivors. The fix is to spread each check over all eight ports.

Second run
----------

The bench then checked SKP spacing past 256 flits, replayed random data and
read NAKS, REPLAYS and DROPS exactly on every port, and its gap run found the
aligner fault of review row F6, fixed in commit e36807c. On commit 4c75e41
both levels pass, with ``-j 5``::

  ewc_top   PASS  mutants      2 of 2 items passed, 866 s
  ewc_port  PASS  mutants      2 of 2 items passed, 313 s

In a scratch copy without the gap case the draw over all modules of
``ewc_top`` caught 27 of 30. Survivors of ``ewc_top``'s draw, with what was
found when each was applied by hand:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
   * - ``u_port2.u_cdc_fifo.rd_rst_n`` stuck at 1
     - only ``rd_gray`` keeps its value, and the write side is in reset
       whenever it could differ, at the specified clocks; no test found
   * - ``u_port2.u_acknak.msg_nak`` stuck at 1
     - the stuck value lies on the hold path, in cycles with no valid
       message, and the replay logic reads the flag only with one; no
       output changes in the runs
   * - ``u_port0.u_aligner.piece_sop`` stuck at 1 in ``mark``
     - needs a carried tail ahead of a slow second cell, the case that the
       F6 fix now sends apart; not reached with legal traffic
   * - ``u_port4.u_aligner.drop`` stuck at 0
     - not yet examined
   * - ``head_valid`` hold term of group 1's free list stuck at 1
     - not yet examined

These stay listed as weaknesses of the bench.

Third run
---------

The top's crossbar input register, its per-unit resets and the cfg_run
change moved the draws: both levels then caught 25 of 30, below the bar.
The testbench gained checks for an ACK and a NAK 64 flits past AckD across
the sequence wrap, for the forwarded clocks in test mode, and for the four
cfg_clk edges that the cfg reset is held for. On commit ccec44d the top
passes (``--only mutants``, ``-j 8``, 852 s), and the partition passed on
commit f64a5bc::

  ewc_top   PASS  mutants      2 of 2 items passed, 852 s
  ewc_port  PASS  mutants      2 of 2 items passed, 335 s

Survivors of the top's draw are the three of the table above that show no
difference at the ports (``rd_rst_n``, ``msg_nak``, ``piece_sop``) and
``u_port4.u_aligner.drop`` stuck at 0. The partition's survivors are
``u_aligner.tlp_dws_next[3]`` and ``u_aligner.mark`` stuck at 1, which at
BEAT_W 512 change neither data nor order at the pins by a reading of the
RTL, and the counter snapshot's data gate enable, whose effect the
specification gives no exact time to observe.

The partition's whole sign-off run of commit 8e9be65's layout (see
port_signoff.rst) drew its mutants again, and the check passed with five
survivors: the three above, and two of the control draw that no test of the
bench kills yet, ``u_replay.held_valid`` stuck at 0 as the select of
``take_seq`` (``rtl/port/ewc_replay.sv``, line 79) and ``u_cfg.take`` stuck
at 1 in the load of the replay timer (``rtl/port/ewc_port_cfg.sv``, line 50).
The resets run now kills the second: port 0 runs with its timer, SKP and
scrambling off and its ACKs withheld, and the cfg reset then sends the
defaults, which the specification puts into use together at one flit
boundary. With the mutant the timer replays in a flit still scrambled as
before the reset, and the bench fails (``ERROR port 0: replay from 76 with
no NAK, 85 slots since the last ACK, in a flit scrambled as before the cfg
reset``, ``--only bench`` on a copy of the RTL with the mutant by hand);
the real RTL passes all 14 bench items. The first cannot be seen at the
pins, by a reading of the RTL: ``msg_q_seq`` copies ``msg_seq`` every cycle,
and the crossing changes ``msg_seq`` only once per delivery, several cycles
apart, so in the cycle that ``held_valid`` is high both inputs of the select
are equal. A copy of the RTL with that equality as an assertion passed every
bench run, with ``held_valid`` high five times (all in the replay run).

The top's whole sign-off run drew its mutants too and passed, with the four
survivors above (``rd_rst_n``, ``msg_nak``, ``piece_sop``, ``drop``) and
one of the control draw, ``g_group[1].u_free_list.head_valid``'s load
condition stuck at 1 (``rtl/top/ewc_free_list.sv``, line 55), for which a
test is still to be written.

With the new resets run, the mutant check of a clean clone of commit
6c973d7 (the CI steps, ``make mutants``) passed at both levels. The
partition's survivors were 5, 9, 24 and 93, so 105 is killed; the top's were
1, 11, 15 and 106.

Survivors of the clean clone
----------------------------

The mutant check has no way to run one mutant alone, so each survivor of the
clean clone of commit 6c973d7 was applied by hand to a copy of the RTL and the
nine bench runs were simulated on it (Verilator, seed 1, as the bench check
builds them). Partition mutants were applied to all eight ports.

The top's control survivor 106 (``g_group[1].u_free_list.head_valid``'s load
stuck at 1) shows only when group 1's free list runs empty and a cell is then
released, which no run reached. The contention run now withholds every port's
ACKs while 20-byte TLPs flow until the crossbar holds no credit, so both
groups are full, and then lets the ports go. With the mutant the released
cell goes into the list behind a stale head, a new cell overwrites one still
queued, and the run fails::

  ERROR port 1: TLP s1 p1 #60 (20 bytes) expected next from stream 1, first DW 64cb1e03 seen instead of a7ef047d

The real RTL passes, with the buffer full 266.6 ns after the ACKs stop.

The other survivors change no pin under the specified clocks and traffic, by
a reading of the RTL. tests/cases/mutant_survivors_shadow.patch adds to a copy
of the RTL each mutant's logic beside the original, fed from the same
signals, with assertions on the condition that the reading rests on. All nine
runs passed on that copy, with no assertion failing. Totals are over the nine
runs and eight ports.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no pin changes
     - assertion run
   * - top 1, ``u_cdc_fifo.rd_rst_n`` stuck at 1 in ``rd_gray``
     - ``rd_gray`` keeps its value for the first tx cycle of a reset only.
       The read side's reset comes at least 3.0 ns after the pin and the
       write side's at most 2.84 ns after it, so the write side is already
       in reset when the value differs.
     - the write side never samples a differing ``rd_gray`` out of reset;
       it differs in 75 tx cycles
   * - top 11, ``u_acknak.msg_nak`` stuck at 1 while no message crosses
     - the replay logic uses the flag only with a valid message
     - the flag behind every accepted message is the original's (19,761
       messages); ``msg_nak`` differs in 268,791 tx cycles
   * - partition 5, ``tlp_dws_next[3]`` stuck at 1 into ``tlp_dws``
     - at ``BEAT_W`` 512 a TLP of more than one piece starts with nothing
       carried, and its first cell is two full pieces, so the first-cell
       test reads 32 or 40 and decides the same
     - every aligner output equal to the original's in 411,242 core cycles
   * - top 15, ``piece_sop`` stuck at 1 in ``mark``
     - at 512 a piece that does not start a TLP always completes its first
       cell or ends it, so ``mark`` cannot rise for it
     - the marks never differ
   * - partition 24, ``u_aligner.mark`` stuck at 1
     - every entry is held until the next cycle without a write, so the
       crossing FIFO publishes each entry after a TLP's first one core cycle
       late. The first entry is published at the original time, so the next
       cell is published at most 5 core cycles (3.55 ns) after it, the gap
       that the specification's cell gap bound already allows
     - data, counts and takes equal to the original's, the published
       pointer never more than one entry behind (behind in 66,350 of
       411,081 differing cycles); the whole bench also passes with the
       mutant applied
   * - partition 9, the counter data gate enabled in every cycle
     - the partition's counter data follows the counter while ``stat_ack``
       is high, so a read returns a value taken a few cycles after the
       snapshot. The specification fixes no snapshot time within the read,
       so both values are correct at the pins.
     - the data differs in 162 of 908 tx cycles with ``stat_ack`` high; the
       whole bench passes with the mutant applied

Not run: the mutant check itself after these changes, and the mutants 1, 5,
11 and 15 applied alone to the whole bench (their shadows show the
original's outputs).

Merged SKP schedule
-------------------

``signoff run signoff/ewc_port.toml -j 2 --only mutants`` on commit e114de8,
after the SKP put-off rule was merged, passed in 526 s::

  PASS  mutants      2 of 2 items passed, 526 s

Its survivors were 5, 9, 25 (the ``mark`` survivor above, renumbered), the
control survivor 93, and 24, the put-off rule's ``!replay_due`` stuck at 1
(``rtl/port/ewc_flit_tx.sv``, line 59). The replay run now ends with a set due
at almost every boundary while replays start and short TLPs wait, and a copy
of the RTL with that mutant fails it (``ERROR port 5: SKP put off behind a
replayed flit``). The mutant check was not run again after that test, and the
top's mutant check was not run on the merged RTL.

Mended admission
----------------

``make mutants`` (``-j 3``) on commit 03b810d passed at both levels::

  PASS  mutants      2 of 2 items passed, 1191 s    (ewc_port)
  PASS  mutants      2 of 2 items passed, 2886 s    (ewc_top)

Three of the top's survivors lie in the logic of the mended admission, and
none has a better test yet:

- 11, bit 0 of ``complete + added`` inverted in the whole-TLP count of group
  1, port 4 (``rtl/top/ewc_queue.sv``, line 100). The bench's twelve runs
  give that port no TLP whose place rule 8 would lend.
- 92, ``run[1]`` of group 0 stuck at 1 (``rtl/top/ewc_queue.sv``, line 65),
  which counts every TLP of two cells or more as longer than four. It only
  takes lent places away, which the twelve runs never need.
- 99, the saturation of ``waited`` stuck at 1 (``rtl/top/ewc_read_arb.sv``,
  line 206), which lets the count wrap. A start then waits longer for rule
  7, which no run of the twelve measures.

The sixports run exercises rule 8 and rule 7 with the checkers bound, but
it is not one of the runs that the mutant check takes.

Lent places and starts beside streaming ports
---------------------------------------------

The admission run now ends with two phases of Group admission. In the
first, six ports of a group stop with their links full and their ACKs
held, and each of the two open ports gets two whole 512-byte TLPs, which
only a lent place can take (rule 8), and then a 1,024-byte TLP with three
idle cycles between its cells, which must wait. The short TLPs must be
delivered with no idle flit while one waits, and the long one must get no
credit in 150 ns. Group 0 is tried with ports 0 to 3 open and group 1 with
ports 4 to 7. In the second, five ports of a group stream 1,024-byte TLPs
at full rate and keep their places, and a sixth port gets 48 single
512-byte TLPs 37 to 44 cycles apart, so that its starts meet the five
ports' link refills. It must send no idle flit while one of them waits,
which holds only while rule 7 passes a start that has asked for eight
cycles.

Each mutant was applied by hand to a copy of the RTL, and the admission
run was simulated without the checkers, as the sign-off bench runs it:

.. list-table::
   :header-rows: 1

   * - mutant
     - seeds that fail
     - first failure on seed 1
   * - 11, group 1, port 4's whole-TLP count
     - 1 and 2 (of 1 and 2), and 3 and 4 with a 300 ns wait
     - ``ERROR admission, lent place in group 1: port 4 granted 8 cells of
       a TLP of eight cells beside six stalled ports``
   * - 92, group 0's ``run[1]`` stuck at 1
     - 1 and 2 (of 1 and 2)
     - ``ERROR port 0: idle flit at 7523.137 ns while TLP s0 p0 #141 (512
       bytes), accepted at 7502.838 ns, waits``
   * - 99, group 0's ``waited`` never counting
     - 1, 2 and 6 (of 1, 2, 3 and 6)
     - ``ERROR port 6: idle flit at 11924.695 ns while TLP s0 p6 #87 (512
       bytes), accepted at 11906.437 ns, waits``
   * - none
     - none of 1 to 4, with and without the checkers
     -

On seed 2 mutant 11 fails the other way: port 4's short TLPs are never
lent (``ERROR port 4: idle flit at 9171.509 ns while TLP s1 p4 #48 (512
bytes), accepted at 9139.210 ns, waits``).

``signoff run signoff/ewc_top.toml --only bench`` on a scratch copy of the
project with each mutant in its RTL failed only the admission run, with 23
of 24 items passed::

  fail run/test=admission: BENCH FAIL, after: [9417.847 ns] ERROR admission, lent place in group 1: port 4 granted 8 cells of a TLP of eight cells beside six stalled ports
  fail run/test=admission: BENCH FAIL, after: [7570.637 ns] ERROR port 0: idle flit at 7563.137 ns while TLP s0 p0 #138 (512 bytes), accepted at 7543.251 ns, waits
  fail run/test=admission: BENCH FAIL, after: [11676.195 ns] ERROR port 6: idle flit at 11668.695 ns while TLP s0 p6 #76 (512 bytes), accepted at 11648.361 ns, waits

for mutants 11, 92 and 99 in that order. On the clean RTL bench and
coverage pass::

  PASS  bench        24 of 24 items passed, 681 s
  PASS  coverage     3 of 3 items passed, 708 s

Mutant 92 makes TLPs of 7, 8, 11, 12, 15 and 16 cells look short, so the
long count of every port that has sent one of them wraps below zero, and
group 0 then lends no place at all. Mutant 11 keeps port 4's count of
whole TLPs wrong, so group 1 either lends port 4 nothing or lends it a
place for a TLP that is still arriving.

Mutant 99 is caught only where a start meets two or more streaming ports
whose refills overlap, which the random phases of the traffic decide, so
its kill is not certain on every seed. A first form of the test, in which
five idle ports started 2,048-byte TLPs beside the start, held the start
for 11 cycles on the clean RTL and 14 with the mutant, inside the bound of
rule 7, and was replaced. Five ports released together from a stall ask
at line rate and held no start at all.

.. list-table::
   :header-rows: 1

   * - sign-off bench
     - before
     - after
   * - admission run, simulated
     - 7.1 us
     - 14.8 us
   * - admission run, wall time
     - 2.0 s
     - 5.6 s
   * - twelve runs, wall time
     - 24.0 s
     - 31.0 s

The wall times are from two runs on a loaded machine, so the other eleven
runs also moved by up to a second each.

The mutant check of the whole sign-off run of the top on commit 5959636
(``--out build/check/ewc_top.whole2``, -j 6), with this testbench, passed
both draws in 2,479 s. Mutant 11 is now caught by the admission run. Mutants
92 and 99 still survive, with the same survivors as before otherwise (2,
12, 15, 98 and 106)::

  PASS  mutants      2 of 2 items passed, 2479 s

Repeating the check's own mutants 92 and 99 through its admission script
(``mutants/bench0/test=admission.sh ... +signoff_mutant=92``) passed the run:
port 0 took its two 512-byte TLPs in 53.1 ns beside six stalled ports with
no idle flit, so the check's mutant 92 leaves the lend in place where the
hand-applied form above does not. For mutant 99 the check names the
condition inside the loop over the ports without the port, and the
hand-applied form stuck it for all eight, so the check's mutant probably
holds the wait count of one port only, which need not be port 6 or port 1
of the phase. Neither difference was traced further, and both mutants
still need a better test.

The mutant check of the whole sign-off run of the top on the build of
commit 369a450 (``--out build/check/ewc_top.whole``, -j 6), whose RTL
registers the admission terms (commit fd3aaf2), passed both draws in
2,556 s. It drew 51 mutants, caught 43, proved one equivalent and left the
same seven survivors as before (2, 12, 15, 92, 98, 99 and 106). Two of its
mutants fell in the read arbiter, neither in the logic that loads the new
registers; that logic is checked in every cycle by the arbiter checker of
``make bench-checks`` (runs/grant_path_layout.rst)::

  PASS  mutants      2 of 2 items passed, 2556 s
