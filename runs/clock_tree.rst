Clock tree
==========

Release 1.4 builds the ``clk`` distribution from the placed design. The
figures are those of the layout of ``fcc57a2`` (run 28), read by ``make
clock-structure`` and ``make clock-report`` on sign-off's extraction. The
rules are in the *Sculptor-BSE specification*, section Clock distribution,
and the trials that led to them in ``runs/release_1.4.rst``.

.. image:: ../doc/images/clock_tree.png
   :alt: Free-running part of clk: the trunk from the north pin, the spine, the taps of each unit and the first clock gates, coloured by unit

The clock enters at the middle of the north edge. The root buffer, a drop
with one repeater and the centre node take it to the spine at 64 µm, whose
nodes stand at 52.7, 107.7 and 162.7 µm. Eighteen taps hang from the nodes.
``runs/clock_taps.csv`` (written by ``make clock-map``) lists them; the
derotation's Zadoff-Chu generator has a tap of its own by the register file,
and the forward pipe's gate takes the leg from the centre node.

.. list-table::
   :header-rows: 1

   * - Tap
     - Place (µm)
     - Gates
     - Ungated registers
   * - Lanes 0 to 5
     - (38, 46), (85, 89), (57, 83), (104, 93), (32, 49), (122, 111)
     - 27, 11, 13, 13, 14, 14
     - 0, 0, 0, 0, 0, 5
   * - Banks 0 to 3
     - (190, 32), (170, 47), (150, 48), (174, 18)
     - 5, 11, 26, 15
     - 0, 0, 4, 0
   * - Derotation, Zadoff-Chu generator
     - (27, 112), (164, 72)
     - 7, 8
     - 0, 26
   * - Selector, register file, control, APB bridge
     - (200, 90), (173, 100), (179, 79), (178, 123)
     - 5, 10, 3, 2
     - 7, 7, 22, 3
   * - Spares' root, forward pipe
     - (124, 72), (107, 51)
     - 8, 1
     - 2, 0

Gate counts include the gates of other units that hang on a tap because their
registers stand more than 60 µm from their own unit's centre: 39 gates, most
of them a lane's copies, frame, flags and slot gates and a bank's SRAM hold
gates. Ungated registers that stand that far from their unit hang on the
nearest tap too (33 of the 76).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Free-running buffers
     - 222, 11 levels
     - 98, 12 levels: 10 trunk and leg buffers, 25 tap and register
       buffers, 29 of the builder, 26 delay cells and buffers below the
       registers' buffers, 4 SRAM buffers and their 4 delay cells
   * - Free-running wire
     - 3,490 µm
     - 3,655 µm
   * - Sinks of the free-running part
     - 187 gates, 197 registers
     - 193 gates, 76 registers
   * - Balancing buffers above the gates
     - 156
     - none by the builder; 45 chain links are the register branches' delay
       cells and repeaters
   * - Gated branches
     - 1,003 buffers, 42,298 µm
     - 1,598 buffers and delay cells, 46,113 µm

.. code-block:: text

   trunk at ss: taps at 108.1 to 240.9 ps, port registers at 195.2 to 204.5 ps
   trunk at tt: taps at 79.1 to 172.4 ps, port registers at 141.6 to 150.8 ps
   trunk at ff: taps at 62.5 to 134.2 ps, port registers at 110.0 to 121.0 ps

The trunk report (``5_cts_trunk.rpt``) is read before the builder runs. The
taps spread over 133 ps at SS, because their legs differ in length, and the
delay cells below the gates take that up: after the tree every register
arrives within the skew below.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, earliest / mean / latest (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - SRAMs, mean (ps)
     - Largest slew in the tree (ps)
   * - SS
     - 338.9 / 362.0 / 381.3
     - 42.4
     - 14.5
     - 342.1
     - 59.1
   * - TT
     - 245.9 / 265.4 / 279.2
     - 33.3
     - 9.7
     - 251.1
     - 47.1
   * - FF
     - 193.4 / 210.9 / 223.7
     - 30.3
     - 9.8
     - 199.8
     - 45.6

The mean arrival rose from 285.6 to 362.0 ps at SS, because every branch now
waits below its gate for the latest ones. The delay cells below the gates take
no power while their gates are shut.

Release 1.0: the tree on the placed design
------------------------------------------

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
