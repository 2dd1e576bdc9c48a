Top timing from placement to global route
=========================================

The first placement of ``ewc_top`` missed core_clk by 2.5 ns (runs record
"Top placement misses core_clk"). This record follows the changes that
closed placed timing and what the first clock trees and global routes of the
top showed. Every figure is setup at SS with 5% OCV and the specification's
uncertainty, from the flow's own report of the stage (``8_placed``,
``9_cts``, ``10_groute``), with the SRAMs' typical-only Liberty.

Placement
---------

The band pipelines were the largest group. Their stage registers now sit in
generate blocks of their own (``g_stage[k]``), and the placement holds each
stage in a region at its share of the run from the east-edge registers to
the partition's control pins, with a half step into the partition. Ports 0
to 7 pass 4, 4, 3, 3, 2, 1, 1 and 0 band registers. The synchronized core
reset passes one register per unit. The functional-mode scan ports are
bounded at the shift-mode budget, and the free list works out its next
state for both values of the crossbar's late take. Placement repairs timing.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS
     - core_clk TNS
     - failing endpoints
     - worst remaining group
   * - commit ea3ec6a
     - -2,491.8 ps
     - -1,208,543 ps
     - 6,930
     - scan ports, band stages, reset fan-out
   * - band regions, reset per unit, repair (e06c9d6)
     - -66.2 ps
     - -5,948 ps
     - 280
     - SRAM read into the beat registers, grant into the queue heads
   * - input register, gate slices, routed partition's views, input buffers
       (5092a2b and later)
     - met
     - 0
     - 0
     -

Clock tree
----------

The stock tree of the top reaches its registers between 540 and 890 ps
after the pin, against the specification's 645 ps. It is 13 to 22 buffers
deep, because it splits the 1.8 mm band in two at every level. A trunk of
the project's own, an H-tree of BUFx24 from the multiplexer to 16 taps with
repeaters every 113 um, was tried on the same placement and came out slower
(612 to 969 ps, 590 ps to the taps alone), so the stock tree stays.

The first tree showed that each wide clock gate took the clock about 360 ps
ahead of its registers. The enable of a link's pipeline gate then missed by
684 ps, and the crossbar data, captured behind the cell gate, missed hold by
136 ps. The crossbar word now goes into a plain input register every cycle,
and the beat, hold and link registers are gated in 64-bit slices (review row
F7). After that the tree's own setup miss fell from -807 ps to -166 ps.

Hold
----

The port budgets count from the mean clock arrival, about 800 ps into the
tree, and 5% OCV on either side of that latency costs about 85 ps. The
crossbar inputs, whose minimum input delay is 0, therefore miss hold by
about 139 ps at SS and 80 ps at FF, and the ACK/NAK inputs by 30 to 40 ps at
FF. Scan hops between registers under different clock gates miss by up to
53 ps at FF.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - global-route overflow
     - core_clk WNS at global route
   * - hold repair at SS and in three sessions (func FF, shift SS, shift FF)
     - 45,600 to the clock tree stage
     - 66,801 on incremental routing
     - -997.9 ps, 8,099 endpoints
   * - shift mode at FF left out for the top
     - 21,800 to the clock tree stage and 40,300 more at global route
     - 57,258 on incremental routing
     - -908.4 ps, 8,254 endpoints

The hold buffers crowd the ingress and SRAM channels, and the clock nets
themselves detour there: the mean register latency rose from 799 to 937 ps
between the clock tree and global route. The top's timing is therefore open,
and its cause is the length of the tree. A shorter tree, with its hold
margin on the ports, is the next work.
