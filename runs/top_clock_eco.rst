The top's clock balance and hold repair on its routed wires
===========================================================

The whole sign-off run of commit 7b98613 failed the top's clocks check on
the port registers of core_clk (114.5 ps from their mean at SS against
35.45 ps) and its slack check on the crossbar inputs (setup -99.1 ps at SS)
and on hold at every corner. The flow had balanced the top's taps on the
router's own extraction, which reads the clock trunk about 90 ps sooner
than the sign-off extraction (runs/top_clock_balance.rst). This record
covers three stages that now follow detailed routing at the top and work
from the sign-off's reading of the wires: ``11_eco`` and ``11_eco2``
(``flow/eco_clock.tcl``) and ``11_repair`` (``flow/eco_repair.tcl``), each
on an extraction of the stage before (``flow/extract.tcl``).

Every figure below was read in sessions of the layout tool on
``flow/setup.tcl`` with the committed constraints, one corner and mode a
session, on a SPEF written by ``flow/extract.tcl``. The SPEF is read before
the constraints, because the port budgets take their reference register
from the arrivals at the time the constraints are read. All figures rest
on the SRAMs' typical-only Liberty and are estimates.

The extraction
--------------

``flow/extract.tcl`` reads the stage's DEF in OpenROAD, sets the cut
resistances of the platform's wire settings on the database and runs
OpenRCX with the kit's rules. On the trunk net
``core_trunk_1_repeater1_out`` of commit 7b98613's routed top it gives
3,066.5 ohm, as the sign-off SPEF of that run does, where the layout tool's
extraction gives 1,191.3 ohm with the same rules and cut resistances. It
takes about two minutes for the top. On commit 7b98613's routed top it
gave setup at SS of -98.0 ps on the crossbar inputs against sign-off's
-99.1 ps, and the port register of the clocks check 125.5 ps early against
sign-off's 114.5 ps.

Causes
------

* The port budgets count from the register nearest the mean arrival of all
  23,966 of the top's core_clk registers. More than half of them are the
  link registers behind the slice gates (two taps of 6,903 and 6,204
  registers at 801 and 826 ps on average at SS), so the mean lies at
  761.5 ps, while the ingress registers came at 636 to 764 ps.
* Moving whole taps (a first trial of ``11_eco``) brought the port
  registers within 22 to 31 ps of the mean at SS, TT and FF, but those
  taps also clock the read arbiter and the SRAM clock buffers, and setup
  at SS fell to -101.1 ps on the read arbiter's paths into the link slice
  gates. The stage therefore works on the leaves of the tree: every leaf
  buffer that clocks port registers gets a chain of BUFx2 delay cells after
  it and a copy of itself at the end, and the chain's length is the one
  that leaves its port registers nearest the mean.
* Delay cells that the legalizer placed apart added 28 to 33 ps each where
  the estimate before placement gave 19 ps, and the first leaf trial
  overshot by up to 106 ps. The chains are now read again on their placed
  cells and cut or lengthened, and ``11_eco2`` does the same on the wires
  that ``11_eco`` routed.
* The flow's hold repair at the tree had put three hold buffers on each
  crossbar input (7,292 in all), sized on the router's extraction. With
  the ingress registers at the mean these take the setup budget:
  ``xbar1_data[5]`` had 217 ps of input path against about 194 ps
  allowed. ``11_repair`` takes them off and repairs hold again with the slow
  and fast corners loaded together, so that the repair keeps setup at SS
  (10,474 hold buffers).

The input window
----------------

The crossbar inputs still miss both setup at SS and hold at FF after the
repair, and they cannot be mended by hold buffers alone. The input delay
counts from the reference register's late arrival, while the ingress
register captures on its early arrival, and the 5% derates on each side
of a clock path of about 770 ps at SS cost about 77 ps of the setup budget
there, and about 51 ps of hold at FF, with no common-path credit. On
``xbar0_data[611]`` after the repair (trial run, build of commit
7b98613's flow with the leaf balance and the repair), the capture clock
came 104.5 ps before the reference at SS and 90.0 ps after it at FF, so
the path needed at most about 190 ps at SS and at least about 100 ps at
FF. The repair's buffers give about 16 ps each at FF and 42 to 66 ps at SS,
a third as much, so a path long enough for hold at FF is too long for
setup at SS. Wire delay, which the corners share, or a shorter clock path
to the ingress registers and the reference register would widen the
window; neither is in this flow.

Shift mode
----------

In shift mode the cfg multiplexer took scan_clk from the copy of the trunk
that feeds the partitions' scan_clk pins, so the cfg registers came 166 ps
before the core registers at SS, where in the functional mode they come
103 ps after them, and ``u_regs`` into ``u_regs.g_settings[*].u_port_ctrl``
missed hold by up to 136.6 ps (review row C4). Commit 62a4e8a fed the
multiplexer from the cfg divider's leaf of the core trunk behind eleven
BUFx2 cells, about the divider's 215 ps from its clock pin to its buffer's
output at SS. Those paths then met hold, but the cfg registers came about
100 ps after the mean of the core registers in shift mode, and the
AXI4-Lite inputs into ``u_regs`` missed hold by 93.9 ps at SS (sign-off,
below). That feed also carried core_clk to the multiplexer in the
functional mode, and ``make clock-report`` then stopped on a cfg register
without a core_clk arrival. Commit 9e0c5ae takes scan_clk from the copy's
leaf again, behind nine BUFx2 cells (about 165 ps at SS), so that the cfg
registers come near the mean of the core registers in shift mode. On its
build neither the cfg registers' paths nor the AXI4-Lite ports are among
the shift-mode misses, and ``make clock-report`` runs again and gives
cfg_clk at 649.7 to 748.8 ps at SS, inside the 765 ps of the specification
(778.4 ps at commit f63d2ca).

Sign-off
--------

``signoff run signoff/ewc_top.toml --only slack,clocks --out
build/check/top_slack`` on the routed top of commit 62a4e8a, and ``--only
slack --out build/check/top_slack9`` on that of commit 9e0c5ae (``make
routed`` at 8 threads). Each slack check took about 38 minutes; the clocks
check of the first run had not reported after a further hour in its timing
audits and was stopped.

.. list-table::
   :header-rows: 1

   * - sign-off slack, ps (ends)
     - commit 7b98613
     - commit 62a4e8a
     - commit 9e0c5ae
   * - setup, func, SS
     - -99.1 (2,067)
     - -79.9 (835), crossbar inputs
     - -58.5 (1,182), crossbar inputs
   * - hold, func, SS
     - -15.7 (4)
     - -25.3 (58), crossbar inputs
     - -23.1 (23), crossbar inputs
   * - hold, func, TT
     - -42.3 (270)
     - -35.2 (1,130), crossbar inputs
     - -38.5 (755), crossbar inputs
   * - hold, func, FF
     - -57.5 (1,978)
     - -52.1 (1,982), crossbar inputs
     - -58.2 (1,861), crossbar inputs
   * - hold, shift, SS
     - -58.2 (182)
     - -93.9 (1,372), AXI4-Lite inputs into ``u_regs``
     - -55.6 (692), crossbar inputs
   * - hold, shift, TT
     - -65.6 (1,278)
     - -70.1 (2,144), same
     - -70.2 (2,139), crossbar inputs
   * - hold, shift, FF
     - -66.7 (3,365)
     - -78.7 (2,205), crossbar inputs
     - -87.7 (2,221), crossbar inputs
   * - lane outputs through the partition's view, SS
     - -21.8 setup, -18.1 hold
     - -21.9 setup, -18.1 hold
     - -21.9 setup, -18.1 hold

``make eqcheck-ewc_top`` proved the routed top of commit 62a4e8a equivalent
to the RTL, and ``make route-gate-ewc_top`` passed its layout and
constraint checks with the slack misses listed as pending.

Results
-------

``make routed`` at 8 threads on the flows of commits 62a4e8a and 9e0c5ae,
read as above. The columns give the worst slack in ps and, for the port
registers, the farthest from the mean and the count over 35.45 ps.

.. list-table::
   :header-rows: 1

   * - own reading on the sign-off extraction
     - commit 7b98613
     - commit 62a4e8a
     - commit 9e0c5ae
   * - setup, func, SS
     - -98.0 (crossbar inputs)
     - -82.8 (crossbar inputs; read arbiter -69.6)
     - -53.2 (crossbar inputs; ACK/NAK pipeline -44.8)
   * - hold, func, SS
     - -50.2
     - -28.6
     - -18.2
   * - hold, func, TT
     - -44.0
     - -34.7
     - -36.4
   * - hold, func, FF
     - -57.4 (read arbiter into the links)
     - -51.4 (crossbar inputs only)
     - -59.5 (crossbar inputs only)
   * - hold, shift, SS
     - -88.3 (``u_regs`` to ``s_axi_rdata``)
     - -92.9 (AXI4-Lite inputs into ``u_regs``)
     - -58.7 (crossbar and ACK/NAK inputs)
   * - hold, shift, FF
     - -91.9
     - -78.2 (crossbar inputs)
     - -85.1 (crossbar inputs)
   * - port registers from the mean, SS
     - -125.5 (1,630)
     - 34.4 (0)
     - 19.9 (0)
   * - same, TT
     - -96.2 (1,415)
     - 41.2 (31)
     - 28.5 (0)
   * - same, FF
     - -80.4 (1,203)
     - 45.7 (89)
     - 38.8 (112)

On commit 9e0c5ae's build every miss in both modes lies on an input port's
path into its first register, the crossbar inputs above all, which is the
window described above. ``make eqcheck-ewc_top`` proved that build
equivalent to the RTL, ``make route-gate-ewc_top`` passed with the misses
listed as pending, and ``make scan-shift`` shifted a pattern through all 80
chains.

Not run or not met
------------------

* The port registers still miss the 35.45 ps at FF by up to 3.4 ps (112
  registers) on commit 9e0c5ae's build, and by up to 10 ps at TT and FF on
  commit 62a4e8a's:
  the delay cells scale between the corners about as the ingress leaves
  do, but not as the gated link registers that set the mean. A balance
  that holds at both corners needs delay that scales as those do; the
  two-corner form of the chain choice that was tried (the larger of the
  two corners' distances) gave 46.1, 38.7 and 42.7 ps and was not taken.
* The crossbar inputs' window (above), the read arbiter's internal setup
  at SS and the AXI4-Lite inputs' hold in shift mode stay open.
* The three stages and their extractions took 39 minutes in the build of
  commit 62a4e8a (``11_eco`` alone 29 minutes, most of it in the timing
  updates after each delay cell), which lengthens CI by about as much.
* The flat timing and the lane report were not run on these builds; their
  figures in signoff/pending and the README are those of commit 7b98613.
