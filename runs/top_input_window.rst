The crossbar inputs' window at the top
======================================

Every remaining miss of the top's own paths in the sign-off slack check of
commit 9e0c5ae lies on an input port's path into its first register, the
crossbar data inputs into the ingress registers above all: setup at SS,
hold at every corner in the functional mode and hold at every corner in
shift mode. This record derives the window that those paths have, records
a third round of repair after routing, and gives the cause that stays.

The budget
----------

An input's delay counts from the register nearest the mean clock arrival
of all 23,966 of the top's core_clk registers, named as the input delay's
reference pin. The reference register's path and the ingress register's
path share the trunk, but the timer gives a reference pin no common-path
credit, so the early and late arrivals of both paths apart from each other
come into every input path. The late arrival exceeds the early one by about
14% of the insertion delay at each corner: 10% from the derates and the
rest from the slower edges that the late tables give along the tree. Read
on the routed top of commit 9e0c5ae (own sessions, one corner and mode a
session, sign-off extraction, the mid-point of early and late arrival):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - mean arrival, ps
     - late less early, ps
     - ingress registers from the mean, ps
   * - func, SS
     - 706.0
     - 101.8
     - -11.8 to 20.2
   * - func, TT
     - 576.8
     - 80.9
     - -7.8 to 26.3
   * - func, FF
     - 506.1
     - 69.3
     - -8.8 to 35.6
   * - shift, SS
     - 993.4
     - 137.6
     - -11.8 to 20.1
   * - shift, FF
     - 723.7
     - 96.9
     - -8.6 to 35.8

In shift mode scan_clk reaches the root multiplexer from its pin on the
west edge through the scan feed, about 290 ps at SS, so the insertion and
its spread are larger than in the functional mode.

For an ingress register at the mean, with the SDFHx1 register's setup
time of about 20 ps and hold time of about 10 ps at SS:

* setup, func, SS: the input path's late delay must stay under
  709 - 21.3 - 390 - 20 - 101.8 = 175.9 ps;
* hold, shift, SS: its early delay must reach 137.6 + 8 + 10 = 155.6 ps.

Both are the same path at the same corner, and its late delay is at least
1.105 times its early delay from the derates alone, so the early delay of
155.6 ps needs a late delay of at least 171.9 ps: 4 ps of window before any
difference in edges, wires or the registers' own offsets from the mean. An
ingress register 20 ps later than the mean moves both bounds by 20 ps and
leaves the same 4 ps. At FF the functional hold needs about 69.3 + 16 = 85
ps and the shift hold about 113 ps of early delay, against the 175.9 ps of
late delay at SS. The window is therefore closed in practice, whatever
cells pad the paths, while the core clock's insertion is about 700 ps and
scan_clk's about 990 ps. The specification's 645 ps for core_clk and a
scan_clk feed that does not cross half the die would each give back a part
of the spread (about 14% of the insertion removed).

Repair after routing, third round
---------------------------------

``flow/eco_repair.tcl`` (stage ``11_repair``) now loads every corner of
both modes in one session, each corner as a mode of its own (``set_mode``,
``define_scene``), so that each corner's input delays count from the
register that the sign-off picks in its own session of that corner, and
pads with SLVT buffers only (BUFx2 and BUFx4), whose delay at FF is a
larger part of their delay at SS (about 1.7 times, against 1.9 to 2.1 for
RVT). The first repair with the three corners of both modes had the two
modes only, so each mode's reference register was chosen over all three
corners, and its idea of setup at SS was 14 ps better than the sign-off's.

Trials, each the repair stage alone on the routed top of the build of
commit 110cdcd (``make routed`` at 8 threads), then the extraction and one
session a corner and mode as the sign-off runs them (own reading on the
sign-off extraction, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - trial
     - setup func SS
     - hold func TT
     - hold func FF
     - hold shift SS
     - hold shift TT
     - hold shift FF
   * - flow of commit 9e0c5ae, sign-off run (top_clock_eco.rst)
     - -58.5
     - -38.5
     - -58.2
     - -55.6
     - -70.2
     - -87.7
   * - three corners of both modes, one reference a mode, SLVT
     - -60.3
     - -20.4
     - -42.0
     - -33.0
     - -48.5
     - -67.9
   * - clock balance with the slow and fast corner together, then one
       mode a corner, SLVT
     - -67.5
     - -5.7
     - -30.4
     - -29.3
     - -37.8
     - -56.9
   * - as the last, with every input buffer restored to BUFx4 and kept
     - -71.1
     - -44.9
     - -52.8
     - -82.6
     - -76.1
     - -81.6
   * - one mode a corner, SLVT (the flow from commit 0695c94)
     - -55.6
     - -19.5
     - -40.4
     - -32.6
     - -50.5
     - -67.3

The repair inserted 14,838 to 16,507 hold buffers in these trials, against
10,474 in the flow of commit 9e0c5ae, after taking 6,558 off the input
paths. Balancing the leaves at the slow and the fast corner together
gained hold at every corner but lost 12 ps of setup at SS and put 57 port
registers more than 35.45 ps from the mean at FF (15 in the flow), so the
clock balance stays at the slow corner. The hold repair at the tree had
sized 1,249 crossbar input buffers down to BUFx2 or RVT, but restoring them
made hold worse everywhere, because the stronger buffer shortens the path
at FF as much as at SS. The repair's own estimate of setup at SS after its
buffers were 9 to 14 ps better than the routed wires gave, since the new
nets are timed on estimates until they are routed.

The clock balance at both corners
---------------------------------

The balance after routing (``11_eco`` and ``11_eco2``) had read the slow
corner alone, and the port registers came up to 37.4 ps from the mean at
FF on the build above, 57 of them over the clock check's 35.45 ps. Five
leaves of group 0's ingress registers stood out: a copy of the leaf
buffer at the end of each chain drives their 40 registers over the leaf's
own wires, which add less delay at SS than at FF, so with no delay cell
they came 1.8 ps from the aim at SS but 25.7 ps at FF, against -21.8 ps
and 9.5 ps with the leaf alone. From commit 68c99ad the stage reads each
port register at the middle of its early and late arrival at SS and FF,
each corner a mode of its own, as the clock check and the port budgets do,
and takes out a new chain with no delay cell that leaves its registers
farther from the aim than the leaf did (five of 119 on that build). The
trial (the balance, the repair, the extraction and one session a corner
and mode, on CPUs 8 to 10 at 3 threads, from the detailed route of the
build of commit a193b37) read:

.. list-table::
   :header-rows: 1

   * - figure, ps
     - balance at SS (commit a193b37)
     - balance at SS and FF (commit 68c99ad)
   * - setup, func, SS
     - -55.6
     - -61.0
   * - hold, func, TT and FF
     - -19.5 and -40.4
     - -21.5 and -30.4
   * - hold, shift, SS, TT and FF
     - -32.6, -50.5 and -67.3
     - -43.6, -52.3 and -59.0
   * - port registers from the mean, SS, TT and FF
     - -11.6 to 20.1, -17.8 to 27.7, -24.6 to 37.4 (57 over)
     - -23.7 to 18.4, -14.8 to 22.3, -20.4 to 30.9 (none over)

Sign-off
--------

``make ewc_top-gds`` at 8 threads with the flows of commits a193b37 and
68c99ad (the stages before the ones that changed are those of commit
110cdcd's build and were not run again), then ``signoff run
signoff/ewc_top.toml --only slack`` on each (``--out build/check/top_slack10``
and ``top_slack11``, 35 and 33 minutes). The excerpt of the first:

.. code-block:: text

   OPEN  slack        25 of 36 items passed, 2088 s
     fail setup/func/SS: -0.054104 ns, xbar0_data[734] to g_group[0].u_ingress.word_data[734]$_DFF_P_/D; 1398 of 56271 endpoints miss
     fail hold/func/TT: -0.020081 ns, xbar0_data[565] to g_group[0].u_ingress.word_data[565]$_DFF_P_/D; 89 of 55763 endpoints miss
     fail hold/func/FF: -0.040402 ns, xbar0_data[565] to g_group[0].u_ingress.word_data[565]$_DFF_P_/D; 634 of 55763 endpoints miss
     fail hold/shift/SS: -0.033611 ns, xbar0_data[303] to g_group[0].u_ingress.word_data[303]$_DFF_P_/D; 523 of 55763 endpoints miss
     fail hold/shift/TT: -0.050771 ns, xbar0_data[565] to g_group[0].u_ingress.word_data[565]$_DFF_P_/D; 1147 of 55763 endpoints miss
     fail hold/shift/FF: -0.070235 ns, xbar0_data[565] to g_group[0].u_ingress.word_data[565]$_DFF_P_/D; 2066 of 55763 endpoints miss

.. list-table::
   :header-rows: 1

   * - sign-off slack, ps (ends)
     - commit 9e0c5ae
     - commit a193b37
     - commit 68c99ad
   * - setup, func, SS
     - -58.5 (1,182)
     - -54.1 (1,398)
     - -61.3 (1,199)
   * - hold, func, SS
     - -23.1 (23)
     - met
     - -7.3 (5)
   * - hold, func, TT
     - -38.5 (755)
     - -20.1 (89)
     - -19.0 (93)
   * - hold, func, FF
     - -58.2 (1,861)
     - -40.4 (634)
     - -33.4 (1,054)
   * - hold, shift, SS
     - -55.6 (692)
     - -33.6 (523)
     - -41.0 (443)
   * - hold, shift, TT
     - -70.2 (2,139)
     - -50.8 (1,147)
     - -52.7 (1,477)
   * - hold, shift, FF
     - -87.7 (2,221)
     - -70.2 (2,066)
     - -59.1 (1,963)

The second run's worst paths are the same ports:

.. code-block:: text

   OPEN  slack        24 of 36 items passed, 1994 s
     fail setup/func/SS: -0.061252 ns, xbar0_data[782] to g_group[0].u_ingress.word_data[782]$_DFF_P_/D; 1199 of 56271 endpoints miss
     fail hold/func/FF: -0.033387 ns, xbar1_data[428] to g_group[1].u_ingress.word_data[428]$_DFF_P_/D; 1054 of 55763 endpoints miss
     fail hold/shift/FF: -0.059111 ns, xbar1_data[428] to g_group[1].u_ingress.word_data[428]$_DFF_P_/D; 1963 of 55763 endpoints miss

Every miss of the top's own paths is still a crossbar input into an
ingress register. The flow keeps the balance at both corners (commit
68c99ad): its worst miss is 11 ps smaller and its port registers meet
35.45 ps at every corner in the project's reading, at the cost of 7 ps of
setup at SS. The lane outputs through the partition's view read as
before (-21.9 ps setup and -18.1 ps hold at SS). The repair added 16,241
SLVT hold buffers at commit a193b37 and 15,477 at commit 68c99ad, and the
SLVT share of the top's cells rose from 0.1% to 14.0% and 13.4% (``make
clock-report``), against the specification's 25%. On each build the equivalence check of the top (``make
eqcheck``) proved the routed netlist equivalent to the
RTL, ``make scan-shift`` shifted a pattern through all 80 chains, ``make
route-gate-ewc_top`` passed with its misses listed as pending, and ``make
reports`` gave every lane of every port within ±50 ps and every port's
forwarded clocks within 80 ps at SS and FF, flat at the die pins
(-32.6 to +15.6 ps at SS). The sign-off clocks check was started on
the builds of commits a193b37 and 68c99ad and stopped after 75 and 42
minutes, in its timing audits, before it gave a verdict, so the port
registers' figures here are the project's own reading only.

Not run or not met
------------------

* The window stays closed, so the crossbar inputs miss setup at SS and
  hold at TT and FF and in shift mode. The
  three rounds (the leaves balanced to the mean at commit 62a4e8a, the
  repair at both corners at commit 62a4e8a, and this one) each narrowed
  the misses but none can open a window that the derates close. The row
  stays in signoff/pending with its figures and this cause.
* No trial moved the ingress or reference registers' clock path, changed
  the scan_clk pin's side or the input delays.
* The trials' figures are the project's own sessions and may differ from
  the sign-off's by a few ps (the flow of commit 9e0c5ae read -53.2 ps of
  setup at SS there, -58.5 ps in the sign-off).
