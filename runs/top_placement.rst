Top placement misses core_clk
=============================

The first placement of ``ewc_top`` (commit 13bfb3a, ``make placed`` in a clean
clone) reached detailed placement with no global-route overflow, but core_clk
missed by 2.6 ns over 6,250 endpoints. The partition, placed in the same run,
met core_clk and missed tx_clk by 14.5 ps.

The worst paths were read in the placement log and the per-clock path
reports. They fall into four groups.

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - cause
   * - scan ports in functional mode
     - -3,131
     - scan_in at the west edge reaches the first register of a chain that
       starts at the east edge, 1.8 mm away, through 40 slew buffers
   * - settings and counter band
     - -1,360
     - ``g_band[*].u_ctrl_pipe`` stage registers are placed near the register
       block, not spread along the band, so ``stat_data`` from ``u_port0``
       crosses the die in one cycle
   * - ACK/NAK band
     - -730
     - the same for the ACK/NAK pipeline stages
   * - reset fan-out and link
     - -580 to -430
     - the core reset synchronizer drives the whole top, and the SRAM read to
       the beat and hold registers has no margin

A path from the worst group::

  Startpoint: scan_in[15] (input port clocked by core_clk_ports)
  Endpoint: u_regs.toggle[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by cfg_clk)
   355.00 1064.00 ^ input external delay
    52.32 1129.94 ^ load_slew104883/Y (BUFx3_ASAP7_75t_R)
   ...

Taking the functional-mode scan paths as false was tried and dropped: the
early check then found the paths from scan_in to the first register of a
tx_clk chain unbounded, because the input is timed against core_clk and the
false path overrides the crossing's max delay::

  fail crossings/func: core_clk to tx_clk: no bound on the paths to u_stat.stat_data[19]$_DFF_P_/SI

The chains must instead start and end near the west edge. The band pipelines need their
stages placed at fixed points along the band. Their stage registers leave
synthesis as flattened bits (``stage[N]``), so the placement scripts cannot yet
tell one stage from another. Both band fixes, a reset tree with its own
pipeline, and the chain order are still to be done. The top was not taken further than placement.
