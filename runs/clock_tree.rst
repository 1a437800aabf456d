Clock tree on the placed design
===============================

Run 5 built the clock tree of ``flow/cts.tcl`` on the placed design of run 4
(``191e806``). Figures are on placement parasitics, so they are estimates until
the design is routed and extracted.

The clock enters at (107.7, 136.0) µm on the north edge and its root buffer
stands at (105.9, 98.3) µm. The forward pipe's always-enabled gate keeps a
branch of its own with 27 buffers and 512 registers. The SRAM clock pins are
taken off ``clk`` before the tree is built and each SRAM pair is then fed from
the register-tree net that brings it nearest the mean register arrival. The
tree builder would otherwise give the SRAMs a separate macro tree, clocked well
ahead of the flops, and hold repair at the SRAM inputs would grow.

.. code-block:: text

   clk at ss: latency 226.2 to 256.1 ps, mean 239.9 ps, skew 29.9 ps, port registers within 12.1 ps of the mean, clock slew up to 56.1 ps
   clk at tt: latency 164.7 to 192.0 ps, mean 177.0 ps, skew 27.3 ps, port registers within 9.7 ps of the mean, clock slew up to 48.8 ps
   clk at ff: latency 130.0 to 157.7 ps, mean 142.0 ps, skew 27.8 ps, port registers within 8.5 ps of the mean, clock slew up to 46.7 ps
   pclk at tt: latency 79.6 to 84.1 ps, mean 82.6 ps, skew 4.5 ps, port registers within 2.9 ps of the mean, clock slew up to 28.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After setup and hold repair
   * - Setup at SS, WNS / TNS (ps)
     - −17.6 / −341
     - +23.7 / 0
   * - Hold at FF, WNS / TNS (ps)
     - −43.3 / −18,739
     - +4.6 / 0
   * - Hold at SS, WNS (ps)
     - −66.0
     - +7.2

Hold repair added 3,953 cells, most of them HB delay cells, which the platform
bars from synthesis and which the script allows for hold repair alone. With
plain buffers the repair ran out of room by the west edge and left −41.5 ps.
The design then holds 75,010 cells with 13,001 µm² of logic, and 5.57% of the
cells are SLVT. The worst setup path runs through the derotation multiplier
(``u_derotation.input_data[1]`` to ``g_stream[0].u_multiplier.i_cos[18]``) and
the worst hold path is a scan shift path between two gated branches of a lane's
accumulators.

Not run here: routing, extraction and the sign-off timing. ``flow/eco.tcl`` was
run only on a scratch-routed copy of this database, where it repaired the five
scan paths that missed hold by up to 2.5 ps.
