The top's clock trunk and tap balance on the closure outline
============================================================

The routed top of commit 34516ef reached its own core_clk registers 379.9 to
878.6 ps after the pin at SS, and the partitions' registers 557.7 to
718.2 ps, against the specification's 645 ps. cfg_clk reached 725.8 to
836.6 ps against 765 ps. This record follows the trunk and its taps to the
causes and gives the trials that went into the flow (trials 1 and 2, commit
f63d2ca) and those that did not. Every figure is a late arrival at SS with 5% OCV and
rests on the SRAMs' typical-only Liberty, so all are estimates.

The trials ran ``make ewc_top-gds`` (8 threads) in a work tree of their own
from the placed top of commit 34516ef, each from the clock tree stage, and
were read with ``scripts/clock_report.tcl`` (``make clock-report``) and a
walk of the tree on each routed database.

Causes
------

* The trunk's rule asked for twice the least width on M6 and M7, which
  their width tables do not hold, so the router drew the whole trunk at
  the least width (runs record "The top's clock through the hierarchy").
  The partition pins came 430 to 476 ps after the die's pin.
* The taps are balanced to the mean partition pin plus the partition's
  inner latency of 219 ps. On global routes, from which the balance read
  both, the wide trunk read its pins at 525 to 646 ps, 170 to 280 ps later
  than its routed wires gave them, so with the wide trunk the balance aimed
  every tap too late.
* The link's 64-bit slice gates (``g_beat_slice``, ``g_hold_slice``) stand
  together near the SRAM groups, while each slice's registers follow the
  data across up to 130 x 90 um. Behind one tap of the east half, 193 gates
  drove 6,204 registers four to seven buffer levels down, and that tap's
  registers came 185 ps after the balance's target.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - partition pins, ps
     - partitions' registers, ps
     - top's registers, ps
     - cfg_clk, ps
     - flow setup at SS, ps
     - hold buffers at the tree stage
   * - commit 34516ef
     - 430.4 - 475.9
     - 557.7 - 718.2
     - 379.9 - 878.6
     - 725.8 - 836.6
     - -2.9 (2 ends)
     - 7,890
   * - 1: trunk rule 0.16 um wide
     - 356.2 - 370.0
     - not run
     - 317.3 - 781.1
     - 668.0 - 768.7
     - -11.3 (13 ends)
     - not read
   * - 2: and the balance reads the trunk on the placement estimate (in the
       flow)
     - 355.0 - 375.1
     - not run
     - link registers' means up to 732.2
     - not run
     - -5.3 (3 ends)
     - 7,683
   * - 3: and each slice gate copied for its registers within 30 um
     - as trial 2
     - 488.7 - 617.7
     - 310.8 - 726.2
     - 663.9 - 764.4
     - -8.2 (17 ends)
     - 6,857
   * - 4: and the gates' taps one trunk stage earlier
     - 360.7 - 416.4
     - 498.6 - 658.6
     - 320.6 - 693.2
     - 671.6 - 773.1
     - -12.1 (49 ends)
     - 3,460
   * - 5: and the cfg divider as SDFHx4 SLVT with an SLVT INVx4
     - 360.6 - 450.5
     - not run
     - 322.9 - 706.5
     - 565.9 - 652.9
     - -21.4 (134 ends)
     - 12,270 in three rounds

Every trial routed with no router violation. The lowest figure of the top's
registers is the cfg divider, which takes the clock at a trunk leaf so that
cfg_clk meets 765 ps. Without it, the top's registers' mean arrivals in
trial 3 lie between 495.4 and 676.4 ps, and in trial 4 between 523.8 and
645.7 ps.

Trial 3 copied 166 gates into 494 more. The copies share their gate's
inputs. The sign-off command's equiv, rtl and structure checks passed with
them, but the equivalence check left the routed top undecided (exit 2, its search budget
spent, 495 registers without a partner), also with its job allowing copied
clock gates (``cloned_gates: allow``), with clock gates read as enables, and
with registers paired by name. CI passes only an equivalent verdict, so the
copies were taken out of the flow again (commit f63d2ca), and trial 3's
figures stand as the gain that a form of the split which the equivalence
check can follow would bring.

Trial 4 fed the gates' taps from the trunk buffer above their leaf. Their
registers came up to 120 ps sooner, but the taps' wires loaded the trunk
in the middle of the die, and the pins of ports 3 and 4 came 40 ps later, so
that port 4's registers reached 658.6 ps. A buffer beside the trunk for each
such tap was written but not routed in time, because the tree stage did
not list the trunk script among its inputs and the run took the old tree
(mended in commit 85eca23). Trial 5 cut the cfg divider's clock-to-output
and inverter from 172 to 66 ps, and cfg_clk came 120 ps sooner, but the
tree stage then inserted 12,270 hold buffers in three rounds, the trunk's
middle pins came later again and setup fell to -21.4 ps; the cause was not
found in this round. Neither is in the flow.

Trial 6: every tap and partition pin delayed to the latest tap
----------------------------------------------------------------

No delay cell makes a gated tap earlier, so trial 6 (branch commit d3133a6,
``make ewc_top-gds`` at 8 threads from the power grid stage, with the grid of
runs/top_ir_grid.rst) moved the balance's target from the partitions'
registers (537.3 ps) up to the latest tap's mean (740.4 ps), and gave each
partition pin 11 or 12 delay cells (89 in all) on top of 592 at the taps.
The tree stage needed 3,474 hold buffers, against 7,683 in the flow. The
router left no violation.

.. list-table::
   :header-rows: 1

   * - flow report after detailed routing, SS
     - flow (commit f63d2ca)
     - trial 6
   * - core_clk registers, ps (min, mean, max)
     - 344.8, 618.4, 731.5
     - 341.6, 698.8, 776.7
   * - cfg_clk registers, ps
     - 723.6 - 729.0
     - 680.3 - 692.6
   * - core_clk setup
     - -5.3 ps, 3 ends
     - -110.4 ps, 835 ends
   * - core_clk hold
     - +4.4 ps
     - +2.6 ps

The worst path ran from the read arbiter's ``grant_last[3]`` to the credit
output ``xbar0_credit[3]``. That register's tap got seven delay cells, and
the first of them, which stands at the tap and so drives the whole wire from
the trunk leaf, took 105 ps instead of the 18 ps step, so the tap came about
50 ps after the target and the output lost its budget. The taps overshoot in
this way wherever a tap lies far from its leaf, and the minimum stays at the
cfg divider, so the spread grew to 435.1 ps. The trial is not in the flow.
A next form would put the delay cells at the leaf, ahead of the tap's wire,
and count the wire in the step.

The trunk in the sign-off extraction
-----------------------------------

On the routed top of commit f63d2ca the flow's own report gave setup at SS of
-5.3 ps, and ``signoff run --only`` gave -99.1 ps on the same database. Both
read the same constraints, so the two were compared stage by stage on the
clock path of ``xbar1_data[5]`` into the ingress register, once on the
router's extraction and once on the sign-off command's SPEF of that run
(sessions of the layout tool on ``flow/setup.tcl``, SS, functional mode).

.. list-table::
   :header-rows: 1

   * - stage, SS
     - router's extraction, ps
     - sign-off extraction, ps
   * - ``core_trunk_1_repeater1``
     - 61.0
     - 103.8
   * - ``core_trunk_1``
     - 77.9
     - 101.1
   * - ``core_trunk_1_1``
     - 60.7
     - 88.3
   * - partition ``core_clk`` pins
     - 353.8 - 368.2
     - 445.2 - 465.4
   * - top's core_clk registers (10th, 50th, 90th percentile, last)
     - 572.3, 665.1, 744.9, 785.2
     - 668.9, 763.7, 847.4, 889.3

The net ``core_trunk_1_repeater1_out`` holds 190 um of M6 at the trunk rule's
0.16 um and 14 um at the least width. Its resistance in the sign-off SPEF is
3,066 ohm, which is the whole length at M6's least-width resistance
(11.88 ohm/um) plus the cut resistances, while the router's extraction gives
1,191 ohm. The kit's extraction rules hold one width a layer, so the sign-off
extraction reads every wire at its layer's least-width resistance, and a wide
wire adds capacitance and takes away no resistance there. Setting the cut
resistances in the database before the router's extraction changed none of
its figures. So the flow balanced its taps and repaired its paths on a trunk
about 90 ps faster than the one that sign-off times.

Trial 7: the trunk at the least width
-------------------------------------

Trial 7 (branch commit 814b350, ``make routed`` at 8 threads) kept the trunk
rule's double spacing and dropped its width. The router's extraction then
read the partition pins at 397.4 to 420.9 ps and the sign-off extraction at
448.1 to 465.0 ps, so the two came within about 45 ps, and the trunk itself
was no faster in sign-off than before. The flow's report after detailed
routing gave setup at SS of -91.1 ps on 88 ends (read arbiter's
``read_select`` through eight hold buffers into a link register).

Trial 8: leaf buffers of the clock gates' own
---------------------------------------------

Below each clock gate the tree builder had built up to five levels for 32 to
64 registers. Trial 8 (branch commit e62d79d, on trial 7) splits each gate's
registers by location into groups of at most 16, gives each group a
BUFx12f leaf at its centre, and drives the leaves from an ICGx4 where a gate
has more than one (1,344 leaves, 202 stronger gates). The gates' taps came 20
to 30 ps sooner in the balance; the two taps with about 200 gates each
round the cell buffer stayed at 837 and 898 ps on global routes, since the
delay lies in their trees to the gates. The tree stage needed 9,757 hold
buffers against 10,964. The flow's report after detailed routing gave setup
at SS of -9.8 ps on 8 ends and hold of -0.9 ps on 6.

Both trials were judged by ``signoff run --only slack`` on their routed
databases, each with its own --out. The figures leave out the 2,048 lane
outputs, which follow the partition's view (runs/port_lane_view.rst) and
were the same in every run.

.. list-table::
   :header-rows: 1

   * - sign-off slack, ps (ends)
     - commit f63d2ca
     - trial 7
     - trial 8
   * - setup, func, SS
     - -99.1 (2,067)
     - -83.9 (300)
     - -100.2 (2,074)
   * - hold, func, SS
     - -15.7 (4)
     - -0.6 (1)
     - -0.4 (1)
   * - hold, func, TT
     - -42.3 (270)
     - -25.6 (1,207)
     - -18.1 (83)
   * - hold, func, FF
     - -57.5 (1,978)
     - -42.8 (3,338)
     - -41.2 (1,097)
   * - hold, shift, SS
     - -58.2 (182)
     - -69.9 (1,671)
     - -72.4 (216)
   * - hold, shift, TT
     - -65.6 (1,278)
     - -74.3 (2,599)
     - -78.5 (806)
   * - hold, shift, FF
     - -66.7 (3,365)
     - -73.7 (3,858)
     - -80.7 (2,912)
   * - top's core_clk registers in the sign-off extraction (10th, 50th, 90th percentile, last)
     - 668.9, 763.7, 847.4, 889.3
     - 661.0, 755.6, 834.3, 875.1
     - 648.6, 751.8, 789.3, 818.9

The setup misses in every run are the crossbar inputs into the ingress
registers. Their port budget counts from the register nearest the mean
arrival, and at SS the ingress registers come about 125 ps before that
register, while at FF they come within 50 ps of it, because the gated
branches that set the mean hold more cells and less wire than the ingress
taps and so scale more between the corners. At FF the same inputs miss hold
by up to 18.5 ps with their hold buffers (commit f63d2ca), so the window
cannot be met by the input paths alone. Trial 7 moved the mean so that most
of the crossbar inputs met at SS, and lost hold elsewhere; trial 8 took the
gated registers sooner, which brought the mean back and with it the
crossbar misses.

The project's own checks on trial 8's build read the router's extraction,
in which trial 7's trunk is slower than commit f63d2ca's, so they lean
against both trials where sign-off does not.

.. list-table::
   :header-rows: 1

   * - own check, trial 8 against commit f63d2ca
     - commit f63d2ca
     - trial 8
   * - core_clk through the hierarchy at SS (``make clock-report``)
     - 323.6 - 786.5 ps, skew 386.8 ps
     - 348.3 - 773.2 ps, skew 348.6 ps
   * - core_clk skew through the hierarchy at FF
     - 269.2 ps
     - 236.2 ps
   * - cfg_clk at SS
     - 676.5 - 778.4 ps
     - 683.9 - 790.0 ps
   * - flat timing, func setup at SS (``make flat-timing``)
     - -29.7 ps (30 core_clk ends)
     - -53.9 ps (899)
   * - flat timing, the band's stat_sel into port 4
     - -91.6 ps
     - -106.8 ps
   * - flat timing, func hold at FF
     - -45.4 ps (2,836)
     - -37.6 ps (2,415)
   * - flat timing, shift hold at SS
     - -32.8 ps (77)
     - -86.8 ps (139)
   * - ``make eqcheck``
     - equivalent
     - equivalent

Neither trial is in the flow. Trial 8 gained hold in functional mode at every
corner and about 70 ps on the top's last register, but lost setup in flat
timing and shift-mode hold in both, left the sign-off setup misses where
they were, and no whole sign-off run could be made on it in this round. The
next form keeps trial 8's leaves and treats the two causes that it left: the
crossbar inputs' window between the corners, for which the ingress taps
need the same mix of cells and wire as the gated branches, and the gates'
own taps round the cell buffer, whose trees to about 200 gates each take
200 ps from the trunk leaf.

Trial 9: hold repair in shift mode on the routed top
----------------------------------------------------

Trial 9 (``make routed`` on commit f63d2ca's flow, with the layout make
include changed to take hold sessions of a stage's own and
``ewc_top_11_droute_HOLD_SESSIONS = slow:shift fast:shift``, so two hold
sessions in shift mode after detailed routing; the change is not kept) brought the shift-mode hold
of the router's extraction from -54.7 to +4.0 ps with about 8,800 buffers,
but the flow's report then gave functional setup at SS of -449.0 ps on 1,775
ends. Of the sign-off's shift-mode hold misses at FF, 2,031 end on a D pin
and 1,081 on a scan input, because the scan register's D pin is timed in
shift mode as well, so the buffers went into functional paths. Its sign-off
run was stopped, and the trial is not in the flow. The shift-mode misses
come from the skew between the core and cfg trees under scan_clk (the worst,
``u_regs.replay_timer[53]`` into ``u_regs.g_settings[5]...cfg_settings[16]``),
which review row C4 names.

Not run or not met
------------------

* The top's own registers still reach past 645 ps (726.2 ps in trial 3,
  and the link registers' means up to 732.2 ps in trial 2, which is the
  flow), and core_clk skew through the hierarchy is far over 120 ps, set at
  the low end by the cfg divider and at the high end by the taps of the
  gates round the SRAM groups. runs/README.rst gives the rebuilt flow's
  figures.
* The trials were read with the clock report at SS only; FF, flat timing
  and the sign-off command ran on the rebuilt flow (runs/README.rst).
