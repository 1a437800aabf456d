Power grid straps
=================

Run 6 failed the deck and the drop limit on the power grid alone. The grid
joined the M5 straps straight to the M8 straps. Every via stack between them
left an M6 and an M7 landing pad as long as the M8 strap was wide (1.536 µm),
and M6 may be at most 0.64 µm wide. The SRAMs drew their 2 mW each through the
one or two core M5 straps that cross an SRAM's 8.36 µm width, so the worst drop
sat at an SRAM.

``flow/pdn.tcl`` at ``1bdae3c`` gives M6 and M7 straps of their own (0.288 µm
and 0.544 µm wide, pairs every 10.8 µm), joins each layer to its neighbours
only, and runs M8 and M9 every 10.8 µm. Each SRAM gets M5 straps every
1.536 µm over its M4 rails, which the core M6 straps collect.

Run 8 built the layout of ``1bdae3c`` from the power grid on, with the netlist
and floorplan of run 7, and ran the sign-off checks grid, routing, drc, ir and
slack on it (about 11 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - Deck markers outside the stock classes
     - 126 (M6.W.2 107, V7.M7.EN.1 19)
     - 0
   * - Static drop on VDD
     - 2.37% (16.6 mV)
     - 0.83% (5.8 mV)
   * - Worst point
     - SRAM of bank 2, set B
     - the same SRAM, 0.6941 V
   * - Worst standard cell
     - 0.6892 V
     - 0.6955 V
   * - Signal wire length
     - 486,852 µm
     - 485,483 µm
   * - Router violations
     - 0
     - 0
   * - Setup at SS, func
     - +38.4 ps
     - +26.8 ps
   * - Hold at FF
     - −2.2 ps
     - −2.5 ps (5 endpoints, SRAM data inputs)

.. code-block:: text

   PASS  grid         7 of 7 items passed, 104 s
   PASS  routing      6 of 6 items passed, 550 s
   drc   note: the deck ran on 62 of the die's 308 windows; --seed draws others
   ir    Worstcase IR drop: 5.80e-03 V
         Percentage drop  : 0.83 %

The M6 straps take about 7% of the M6 tracks over the SRAM band, where the
forward bus crosses the block, and routing needed no more passes than in run 6.
The deck checked 62 windows of 10 µm, as sign-off does on a die of this size,
so a marker outside them would not have been seen. VSS rises by at most 5.0 mV,
also at an SRAM.

The hold misses were left to the ECO stage. The routing stage read the same
wires 1.1 ps more optimistically than sign-off (−1.4 against −2.5 ps at FF).
From ``bbdd08f`` it extracts with the platform's cut resistances and reads the
parasitics for each corner apart, and the ECO stage repairs every endpoint
within 2 ps of failing. On the run 8 layout that added 26 delay cells and left
+2.1 ps at FF on the routing stage's own extraction.
