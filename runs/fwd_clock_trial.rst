Forwarded clock output cell
===========================

Placing the top with a buffer on every lane and forwarded-clock pin, which
sign-off's electrical check asks for at each port, made the top's lane paths
miss by about 50 ps at SS through the partition's view (placement estimate,
build of commit 2b9ccb8)::

  u_port4/lane3_data[6] (ewc_port)          406.2   511.1 ^
  phy4_lane3_data_6__output_buffer/Y          56.6   567.7 ^
  clock phy4_lane3_fwd_clk (fall edge)       508.1
  slack (VIOLATED)                           -46.7

The partition's slow view shows the cause. Its forwarded clock leaves through
the wrapper's last ``HB1xp67``, whose arc grows by about 7 ps a femtofarad
(292 ps at 1.44 fF, 366 ps at 11.52 fF), while each data bit leaves through
an ``INVx4``, whose arc grows by under 2 ps a femtofarad (339 ps at 5.76 fF,
349 ps at 11.52 fF). The two match at the specification's 10 fF pin load, at
which the partition is signed off, and a top buffer's input of 1 to 2 fF
speeds the clock by about 70 ps more than its data. The same would happen in
silicon, so the top keeps the lanes unbuffered and lists the electrical
check's miss.

Two wrappers whose last stage is the data's own ``INVx4`` were tried in a
scratch build of the partition (the layout then swaps that stage to the
LVT cell, as it does for the data). The lane report of the routed partition
gave:

.. list-table::
   :header-rows: 1

   * - wrapper
     - data against the clock edge at SS, ps
     - at FF, ps
     - result
   * - ``INVx2``, ``HB1xp67``, ``HB1xp67`` (as signed off)
     - -40.4 to +18.5
     - -17.0 to +11.1
     - pass
   * - ``INVx2``, two ``HB1xp67``, ``INVx2``, ``INVx4``
     - -6.9 to +54.3
     - not run
     - fail, clock 35 ps early
   * - ``INVx2``, three ``HB1xp67``, ``INVx2``, ``INVx4``
     - -37.8 to +29.8
     - -18.0 to +15.4
     - fail at SS: setup side over +20 ps

The room at SS is -42 to +20 ps (the ±50 ps window less 8 ps of hold and
30 ps of setup uncertainty), 62 ps in all, and the bits of a lane span 54 to
56 ps with the present wrapper and 61 to 64 ps with the longer one, whose
extra cells add to the derated part of the clock path. No wrapper of these
cells fits both ends, so the change was not made. A stronger last stage with
fewer delay cells before it is what remains to try; the wrapper and the lane
cells are unchanged in this round.
