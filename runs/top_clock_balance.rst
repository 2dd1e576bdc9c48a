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
them, but eqcheck left the routed top undecided (exit 2, its search budget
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
